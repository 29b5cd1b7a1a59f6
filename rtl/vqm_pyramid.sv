// Pyramid and lane 1 scheduler

module vqm_pyramid (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // window means of lane 0 (scale 0)
  input  logic        lane0_mu_valid,
  input  logic [17:0] lane0_mu_sx,
  input  logic [17:0] lane0_mu_sy,
  input  logic [7:0]  lane0_mu_column,
  input  logic        lane0_mu_first_row,
  input  logic        lane0_mu_last_row,
  input  logic        lane0_mu_odd_row,
  input  logic        lane0_mu_last_column,

  // window means of lane 1 (scales 1 to 3)
  input  logic        lane1_mu_valid,
  input  logic [1:0]  lane1_mu_scale,
  input  logic [17:0] lane1_mu_sx,
  input  logic [17:0] lane1_mu_sy,
  input  logic [7:0]  lane1_mu_column,
  input  logic        lane1_mu_first_row,
  input  logic        lane1_mu_last_row,
  input  logic        lane1_mu_odd_row,
  input  logic        lane1_mu_last_column,

  // beats to lane 1
  output logic        lane_valid,
  output logic [1:0]  lane_scale,
  output logic [9:0]  lane_x,
  output logic [9:0]  lane_y,
  output logic [7:0]  lane_column,
  output logic        lane_first_row,
  output logic        lane_flush,

  // stripe end and settling
  input  logic        stripe_ends_frame,
  output logic        stripe_done,
  output logic [3:0]  settle_vif
);

  import vqm_pkg::*;

  // Settle a scale a few cycles after its last term has left the lane
  localparam logic [4:0] SETTLE_DELAY = 5'(LANE_VIF_LATENCY - LANE_MU_LATENCY + 2);

  logic        pyramid_clk;
  logic        pyramid_active;

  // registered pixels of the next scale: {first row, column, y, x}
  logic        arrival_valid [1:3];
  logic [27:0] lane0_pixel;
  logic [27:0] lane1_pixel;
  logic        last_window [4];
  logic [6:0]  last_window_column;

  // queues of scales 1 to 3, entry 0 first
  logic [27:0] queue_head [1:3];
  logic [27:0] queue_tail [1:3];
  logic [1:0]  queue_count [1:3];

  // flush beats
  logic        flush_active;
  logic [1:0]  flush_scale;
  logic [1:0]  flush_row;
  logic [7:0]  flush_column;
  logic [7:0]  flush_last_column;

  // settle counters
  logic        settle_pending [4];
  logic [4:0]  settle_count [4];

  // Run the clock while anything is in flight
  vqm_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane0_mu_valid || lane1_mu_valid || pyramid_active || rst),
    .test_enable (scan_en),
    .gated_clk   (pyramid_clk)
  );

  // Round the window means at even rows and columns into the next scale's pixels
  function automatic logic [27:0] next_pixel(input logic [17:0] sum_x, input logic [17:0] sum_y,
                                             input logic [7:0] column, input logic first_row);
    logic [9:0] x;
    logic [9:0] y;
    x = sum_x[17:8] + 10'(sum_x[7]);
    y = sum_y[17:8] + 10'(sum_y[7]);
    return {first_row, column[7:1], y, x};
  endfunction

  always_ff @(posedge pyramid_clk) begin
    if (rst) begin
      for (int s = 1; s <= 3; s++) begin
        arrival_valid[s] <= 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        last_window[s] <= 1'b0;
      end
    end else begin
      arrival_valid[1] <= lane0_mu_valid && !lane0_mu_odd_row && !lane0_mu_column[0];
      arrival_valid[2] <= lane1_mu_valid && lane1_mu_scale == 2'd1 && !lane1_mu_odd_row && !lane1_mu_column[0];
      arrival_valid[3] <= lane1_mu_valid && lane1_mu_scale == 2'd2 && !lane1_mu_odd_row && !lane1_mu_column[0];
      last_window[0] <= lane0_mu_valid && lane0_mu_last_row && lane0_mu_last_column;
      for (int s = 1; s < 4; s++) begin
        last_window[s] <= lane1_mu_valid && lane1_mu_scale == 2'(s) && lane1_mu_last_row && lane1_mu_last_column;
      end
    end
  end

  always_ff @(posedge pyramid_clk) begin
    lane0_pixel <= next_pixel(lane0_mu_sx, lane0_mu_sy, lane0_mu_column, lane0_mu_first_row);
    lane1_pixel <= next_pixel(lane1_mu_sx, lane1_mu_sy, lane1_mu_column, lane1_mu_first_row);
    last_window_column <= (lane0_mu_valid && lane0_mu_last_column) ? lane0_mu_column[7:1] : lane1_mu_column[7:1];
  end

  // Choose the beat for lane 1: scale 1 first, then scales 2 and 3, then flush beats. A scale's pixels are
  // written at most every second cycle, since they come from alternate items of one lane, and scale 1 is issued in
  // the cycle after its write. A scale-2 pixel therefore waits at most one cycle and a scale-3 pixel at most four,
  // less than the spacing of their writes, so no queue holds more than one pixel.
  logic [3:1] queue_ready;
  logic [3:1] issue;
  logic       issue_flush;

  always_comb begin
    for (int s = 1; s <= 3; s++) begin
      queue_ready[s] = queue_count[s] != 2'd0;
    end
    issue[1] = queue_ready[1];
    issue[2] = queue_ready[2] && !queue_ready[1];
    issue[3] = queue_ready[3] && !queue_ready[1] && !queue_ready[2];
    issue_flush = flush_active && queue_ready == 3'b000;
  end

  // Keep two entries per scale
  for (genvar s = 1; s <= 3; s++) begin : g_queue
    logic [27:0] pixel;
    logic [1:0]  remaining;

    assign pixel = (s == 1) ? lane0_pixel : lane1_pixel;
    assign remaining = queue_count[s] - 2'(issue[s]);

    always_ff @(posedge pyramid_clk) begin
      if (rst) begin
        queue_count[s] <= '0;
      end else begin
        queue_count[s] <= remaining + 2'(arrival_valid[s]);
      end
    end

    always_ff @(posedge pyramid_clk) begin
      if (issue[s]) begin
        queue_head[s] <= queue_tail[s];
      end
      if (arrival_valid[s] && remaining == 2'd0) begin
        queue_head[s] <= pixel;
      end
      if (arrival_valid[s] && remaining != 2'd0) begin
        queue_tail[s] <= pixel;
      end
    end
  end

  // Step through the flush beats of the next scale once a scale's last window is out
  always_ff @(posedge pyramid_clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_scale <= '0;
      flush_row <= '0;
      flush_column <= '0;
    end else if (last_window[0] || last_window[1] || last_window[2]) begin
      flush_active <= 1'b1;
      flush_scale <= last_window[0] ? 2'd1 : last_window[1] ? 2'd2 : 2'd3;
      flush_row <= '0;
      flush_column <= '0;
    end else if (issue_flush) begin
      if (flush_row == 2'd2 && flush_column[0]) begin
        flush_active <= 1'b0;
      end
      if (flush_column == flush_last_column) begin
        flush_row <= flush_row + 2'd1;
        flush_column <= '0;
      end else begin
        flush_column <= flush_column + 8'd1;
      end
    end
  end

  always_ff @(posedge pyramid_clk) begin
    if (last_window[0] || last_window[1] || last_window[2]) begin
      flush_last_column <= {1'b0, last_window_column};
    end
  end

  // Register the beat for lane 1
  logic [27:0] issued;

  always_comb begin
    if (issue[1]) begin
      issued = queue_head[1];
    end else if (issue[2]) begin
      issued = queue_head[2];
    end else begin
      issued = queue_head[3];
    end
  end

  always_ff @(posedge pyramid_clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= issue != 3'b000 || issue_flush;
    end
  end

  always_ff @(posedge pyramid_clk) begin
    lane_x <= issued[9:0];
    lane_y <= issued[19:10];
    if (issue == 3'b000) begin
      lane_scale <= flush_scale;
      lane_column <= flush_column;
      lane_first_row <= 1'b0;
      lane_flush <= 1'b1;
    end else begin
      lane_scale <= issue[1] ? 2'd1 : issue[2] ? 2'd2 : 2'd3;
      lane_column <= {1'b0, issued[26:20]};
      lane_first_row <= issued[27];
      lane_flush <= 1'b0;
    end
  end

  // Report the stripe's end and settle each scale of a frame's last stripe
  always_ff @(posedge pyramid_clk) begin
    if (rst) begin
      stripe_done <= 1'b0;
      settle_vif <= '0;
      for (int s = 0; s < 4; s++) begin
        settle_pending[s] <= 1'b0;
        settle_count[s] <= '0;
      end
    end else begin
      stripe_done <= last_window[3];
      for (int s = 0; s < 4; s++) begin
        settle_vif[s] <= settle_pending[s] && settle_count[s] == 5'd0;
        if (last_window[s] && stripe_ends_frame) begin
          settle_pending[s] <= 1'b1;
          settle_count[s] <= SETTLE_DELAY;
        end else if (settle_pending[s]) begin
          settle_count[s] <= settle_count[s] - 5'd1;
          if (settle_count[s] == 5'd0) begin
            settle_pending[s] <= 1'b0;
          end
        end
      end
    end
  end

  // Report activity
  always_comb begin
    pyramid_active = flush_active || lane_valid || stripe_done || settle_vif != 4'd0;
    for (int s = 1; s <= 3; s++) begin
      pyramid_active = pyramid_active || arrival_valid[s] || queue_count[s] != 2'd0;
    end
    for (int s = 0; s < 4; s++) begin
      pyramid_active = pyramid_active || last_window[s] || settle_pending[s];
    end
  end

endmodule
