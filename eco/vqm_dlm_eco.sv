// Masking-coefficient ECO logic

module vqm_dlm_eco (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,

  // register bus
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [4:2]  rb_addr,
  input  logic [7:0]  rb_wdata,
  output logic [7:0]  rb_rdata,

  // pixel input
  input  logic        frame_start,

  // frozen masking stage, from the QN outputs of its scan flops
  input  logic [1:0]  vertical_level_n,
  input  logic        mask_valid_n,
  input  logic        mask_marker_n,
  input  logic [17:5] mask_sum_n,
  input  logic [49:0] mask_centre_n,
  input  logic        frozen_busy,

  // new stage, to the frozen subtraction in QN polarity
  output logic        scaled_valid_n,
  output logic        scaled_marker_n,
  output logic [12:0] scaled_threshold_n,
  output logic [49:0] scaled_centre_n,
  output logic        busy
);

  localparam int LEVELS = 4;
  localparam logic [7:0] MASK_RESET = 8'd32;

  logic [LEVELS-1:0][7:0] mask_written;
  logic [LEVELS-1:0][7:0] mask_coefficient;
  logic [7:0]             read_coefficient;

  logic [1:0]  vertical_level;
  logic [12:0] mask_threshold;
  logic [7:0]  mask_gain;
  logic [15:0] threshold_product;
  logic [11:0] threshold_limited;

  logic        scaled_valid;
  logic        scaled_marker;
  logic [11:0] scaled_threshold;
  logic [49:0] scaled_centre;

  // Read register
  always_ff @(posedge clk) begin
    if (rb_valid) begin
      read_coefficient <= rb_addr[4] ? 8'd0 : mask_written[rb_addr[3:2]];
    end
  end

  assign rb_rdata = read_coefficient;

  // Written coefficients
  always_ff @(posedge clk) begin
    if (reset) begin
      mask_written <= {LEVELS{MASK_RESET}};
    end else if (rb_valid && rb_write && !rb_addr[4]) begin
      mask_written[rb_addr[3:2]] <= rb_wdata;
    end
  end

  // Frame-start load
  always_ff @(posedge clk) begin
    if (frame_start) begin
      mask_coefficient <= mask_written;
    end
  end

  // Coefficient of the level in the mask-sum stage
  assign vertical_level = ~vertical_level_n;

  always_ff @(posedge gated_clk) begin
    mask_gain <= mask_coefficient[vertical_level];
  end

  // Scaled and limited threshold
  assign mask_threshold = ~mask_sum_n;
  assign threshold_product = 16'((21'(mask_threshold) * 21'(mask_gain)) >> 5);
  assign threshold_limited = (threshold_product[15:12] != 4'd0) ? 12'hFFF : threshold_product[11:0];

  // Scaled-threshold stage
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      scaled_valid <= 1'b0;
      scaled_marker <= 1'b0;
    end else begin
      scaled_valid <= !mask_valid_n;
      scaled_marker <= !mask_marker_n;
    end
  end

  always_ff @(posedge gated_clk) begin
    scaled_threshold <= threshold_limited;
    scaled_centre <= ~mask_centre_n;
  end

  assign scaled_valid_n = !scaled_valid;
  assign scaled_marker_n = !scaled_marker;
  assign scaled_threshold_n = ~{1'b0, scaled_threshold};
  assign scaled_centre_n = ~scaled_centre;

  // Keep the unit's clock running while the new stage holds a position
  assign busy = frozen_busy || scaled_valid || scaled_marker;

endmodule
