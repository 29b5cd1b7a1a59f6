// Detail-loss contrast masking

module vqm_dlm_mask (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        column_valid,
  input  logic [1:0]  column_level,
  input  logic        column_flush,
  input  logic [1:0]  column_rows,
  input  logic        column_emit,
  input  logic        column_marker,
  input  logic        frame_end,
  input  logic [63:0] middle_word,
  input  logic [13:0] upper_impairment,
  input  logic [13:0] lower_impairment,

  output logic        dlm_valid,
  output logic [15:0] dlm_num,
  output logic [15:0] dlm_den,
  output logic        dlm_flush_done,
  output logic        dlm_frame_done
);

  localparam int LEVELS = 4;

  logic        gated_clk;
  logic        busy;

  logic [13:0] upper_term;
  logic [13:0] lower_term;

  // stage 11, vertical sum
  logic        vertical_valid;
  logic [1:0]  vertical_level;
  logic        vertical_emit;
  logic        vertical_marker;
  logic [15:0] vertical_sum;
  logic [49:0] vertical_centre;

  // previous two columns of each level
  logic [15:0] previous_sum [LEVELS];
  logic [15:0] second_sum [LEVELS];
  logic [49:0] previous_centre [LEVELS];

  // stage 12, mask sum
  logic        mask_valid;
  logic        mask_marker;
  logic [17:0] mask_sum;
  logic [49:0] mask_centre;
  logic [12:0] mask_threshold;

  // stage 13, masked bands
  logic        masked_valid;
  logic        masked_marker;
  logic [11:0] masked [3];
  logic [13:0] masked_denominator;

  // stage 14, terms
  logic        term_marker;

  assign busy = reset | column_valid | vertical_valid | mask_valid | mask_marker | masked_valid | masked_marker | dlm_valid | term_marker | dlm_flush_done;

  vqm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Mirror rows -1 and H at the top and bottom of the level
  assign upper_term = (column_rows == 2'd1 && !column_flush) ? lower_impairment : upper_impairment;
  assign lower_term = column_flush ? upper_impairment : lower_impairment;

  // Sum three rows
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      vertical_valid <= 1'b0;
      vertical_marker <= 1'b0;
    end else begin
      vertical_valid <= column_valid;
      vertical_marker <= column_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    vertical_level <= column_level;
    vertical_emit <= column_emit;
    vertical_sum <= 16'(upper_term) + 16'(middle_word[49:36]) + 16'(lower_term);
    vertical_centre <= {middle_word[63:50], middle_word[35:0]};
  end

  // Sum three columns around the level's previous position. The first and last position of a row are never
  // interior, so no centre needs the horizontal mirror.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      mask_valid <= 1'b0;
      mask_marker <= 1'b0;
    end else begin
      mask_valid <= vertical_valid & vertical_emit;
      mask_marker <= vertical_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    mask_sum <= 18'(second_sum[vertical_level]) + 18'(previous_sum[vertical_level]) + 18'(vertical_sum);
    mask_centre <= previous_centre[vertical_level];
    if (vertical_valid) begin
      second_sum[vertical_level] <= previous_sum[vertical_level];
      previous_sum[vertical_level] <= vertical_sum;
      previous_centre[vertical_level] <= vertical_centre;
    end
  end

  // Scale the mask sum to the threshold
  assign mask_threshold = 13'(mask_sum >> 5);

  // Subtract the threshold from each restored band
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      masked_valid <= 1'b0;
      masked_marker <= 1'b0;
    end else begin
      masked_valid <= mask_valid;
      masked_marker <= mask_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 3; b++) begin
      masked[b] <= (13'(mask_centre[12 * b +: 12]) > mask_threshold) ? 12'(13'(mask_centre[12 * b +: 12]) - mask_threshold) : 12'd0;
    end
    masked_denominator <= mask_centre[49:36];
  end

  // Send the term
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      dlm_valid <= 1'b0;
      term_marker <= 1'b0;
    end else begin
      dlm_valid <= masked_valid;
      term_marker <= masked_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (masked_valid) begin
      dlm_num <= 16'(masked[0]) + 16'(masked[1]) + 16'(masked[2]);
      dlm_den <= 16'(masked_denominator);
    end
  end

  // Report the stripe end the cycle after its last term
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      dlm_flush_done <= 1'b0;
      dlm_frame_done <= 1'b0;
    end else begin
      dlm_flush_done <= term_marker;
      dlm_frame_done <= term_marker & frame_end;
    end
  end

endmodule
