// Pyramid and lane scheduler

module vqm_pyramid (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // window means of the lane
  input  logic        mu_valid,
  input  logic [1:0]  mu_scale,
  input  logic [17:0] mu_sx,
  input  logic [17:0] mu_sy,
  input  logic [7:0]  mu_column,
  input  logic        mu_first_row,
  input  logic        mu_last_row,
  input  logic        mu_odd_row,
  input  logic        mu_last_column,

  // scale-0 beats from the pixel input
  output logic        coarse_slot,
  input  logic        beat_valid,
  input  logic [9:0]  beat_x,
  input  logic [9:0]  beat_y,
  input  logic [7:0]  beat_column,
  input  logic        beat_first_row,
  input  logic        beat_flush,

  // beats to the lane
  output logic        lane_valid,
  output logic [1:0]  lane_scale,
  output logic [9:0]  lane_x,
  output logic [9:0]  lane_y,
  output logic [7:0]  lane_column,
  output logic        lane_first_row,
  output logic        lane_flush,

  // stripe end and settling
  input  logic        stripe_ends_frame,
  input  logic        frame_close,
  output logic        stripe_done,
  output logic [3:0]  settle_vif
);

  import vqm_pkg::*;

  // Settle a scale in the cycle after its last fidelity term reaches the totals unit. The last row's right apron
  // (16 >> s windows) and the two beats that finish the row carry no term, so that term comes from a window mean
  // that left the lane that many beats ahead of the scale's last one.
  function automatic logic [4:0] settle_delay(int scale);
    return 5'(LANE_VIF_LATENCY - LANE_MU_LATENCY - ((16 >> scale) + 2));
  endfunction

  logic        pyramid_clk;
  logic        pyramid_active;

  // coarse entry: the next scale's pixel {first row, column, y, x}
  logic        arrival_next;
  logic        arrival_valid;
  logic [1:0]  arrival_scale;
  logic [27:0] arrival_pixel;
  logic        last_window [4];
  logic [6:0]  last_window_column;

  // flush beats
  logic        flush_active;
  logic        flush_next;
  logic        flush_start;
  logic        flush_step;
  logic        flush_end;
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
    .enable      (mu_valid || pyramid_active || frame_close || rst),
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

  assign arrival_next = mu_valid && mu_scale != 2'd3 && !mu_odd_row && !mu_column[0];

  always_ff @(posedge pyramid_clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        last_window[s] <= 1'b0;
      end
    end else begin
      arrival_valid <= arrival_next;
      for (int s = 0; s < 4; s++) begin
        last_window[s] <= mu_valid && mu_scale == 2'(s) && mu_last_row && mu_last_column;
      end
    end
  end

  always_ff @(posedge pyramid_clk) begin
    arrival_scale <= mu_scale + 2'd1;
    arrival_pixel <= next_pixel(mu_sx, mu_sy, mu_column, mu_first_row);
    last_window_column <= mu_column[7:1];
  end

  // Step through the flush beats of the next scale once a scale's last window is out. The lane sends at most one
  // window mean a cycle, so at most one coarse pixel arrives a cycle, and it always takes the next lane slot. Flush
  // beats fill the slots that no pixel claims.
  assign flush_start = last_window[0] || last_window[1] || last_window[2];
  assign flush_step = flush_active && !arrival_valid;
  assign flush_end = flush_step && flush_row == 2'd2 && flush_column[0];
  assign flush_next = flush_start || (flush_active && !flush_end);

  always_ff @(posedge pyramid_clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_scale <= '0;
      flush_row <= '0;
      flush_column <= '0;
    end else if (flush_start) begin
      flush_active <= 1'b1;
      flush_scale <= last_window[0] ? 2'd1 : last_window[1] ? 2'd2 : 2'd3;
      flush_row <= '0;
      flush_column <= '0;
    end else if (flush_step) begin
      flush_active <= !flush_end;
      if (flush_column == flush_last_column) begin
        flush_row <= flush_row + 2'd1;
        flush_column <= '0;
      end else begin
        flush_column <= flush_column + 8'd1;
      end
    end
  end

  always_ff @(posedge pyramid_clk) begin
    if (flush_start) begin
      flush_last_column <= {1'b0, last_window_column};
    end
  end

  // Claim the next lane slot one cycle ahead, so that the pixel input sees a register
  always_ff @(posedge pyramid_clk) begin
    if (rst) begin
      coarse_slot <= 1'b0;
    end else begin
      coarse_slot <= arrival_next || flush_next;
    end
  end

  // Register the lane's beat: a coarse pixel, else a flush beat in a claimed slot, else the pixel input's beat
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= coarse_slot || beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!coarse_slot) begin
      lane_scale <= 2'd0;
      lane_x <= beat_x;
      lane_y <= beat_y;
      lane_column <= beat_column;
      lane_first_row <= beat_first_row;
      lane_flush <= beat_flush;
    end else if (arrival_valid) begin
      lane_scale <= arrival_scale;
      lane_x <= arrival_pixel[9:0];
      lane_y <= arrival_pixel[19:10];
      lane_column <= {1'b0, arrival_pixel[26:20]};
      lane_first_row <= arrival_pixel[27];
      lane_flush <= 1'b0;
    end else begin
      lane_scale <= flush_scale;
      lane_x <= arrival_pixel[9:0];
      lane_y <= arrival_pixel[19:10];
      lane_column <= flush_column;
      lane_first_row <= 1'b0;
      lane_flush <= 1'b1;
    end
  end

  // Report the stripe's end and settle each scale of a frame's last stripe. A frame closed after its last stripe
  // has ended settles every scale as late as that stripe's last window would have.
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
        if ((last_window[s] && stripe_ends_frame) || frame_close) begin
          settle_pending[s] <= 1'b1;
          settle_count[s] <= settle_delay(s);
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
    pyramid_active = arrival_valid || flush_active || stripe_done || settle_vif != 4'd0;
    for (int s = 0; s < 4; s++) begin
      pyramid_active = pyramid_active || last_window[s] || settle_pending[s];
    end
  end

  // Check the slot rules: a coarse pixel never waits, a claimed slot always carries a coarse beat, and the pixel
  // input never takes a claimed slot
  coarse_pixel_taken: assert property (@(posedge clk) disable iff (rst) !arrival_valid || coarse_slot);
  flush_beat_taken: assert property (@(posedge clk) disable iff (rst) !flush_active || coarse_slot);
  claim_has_beat: assert property (@(posedge clk) disable iff (rst) !coarse_slot || arrival_valid || flush_active);
  slot_not_shared: assert property (@(posedge clk) disable iff (rst) !(coarse_slot && beat_valid));

endmodule
