// Pixel input

module vqm_pix_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // pixel stream
  input  logic [31:0] s_axis_pix_tdata,
  input  logic [15:0] s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,
  input  logic        s_axis_pix_tvalid,
  output logic        s_axis_pix_tready,

  // scale-0 beats to the lane scheduler, which registers them
  input  logic        coarse_slot,
  output logic        beat_valid,
  output logic [9:0]  beat_x,
  output logic [9:0]  beat_y,
  output logic [7:0]  beat_column,
  output logic        beat_first_row,
  output logic        beat_flush,

  // pixel bus to detail loss
  output logic        px_valid,
  output logic [9:0]  px_x,
  output logic [9:0]  px_y,
  output logic [7:0]  px_col,
  output logic        px_first_row,
  output logic        px_last_col,
  output logic        px_eos,
  output logic        px_eof,
  input  logic        dlm_flush_done,

  // stripe turnaround with the pyramid
  input  logic        stripe_done,
  output logic        stripe_ends_frame,

  // blurred-luma credits and previous-luma reservation
  input  logic        blur_credit,
  input  logic        prev_arrived,
  output logic        interior_taken,

  // frame control
  input  logic        totals_free,
  input  logic        hold_eof,
  output logic        frame_start,
  output logic [7:0]  frame_tag,
  output logic        frame_first,
  output logic        eof_taken,
  output logic        frame_close
);

  localparam logic [1:0] SEEK = 2'd0;
  localparam logic [1:0] STRIPE = 2'd1;
  localparam logic [1:0] FLUSH = 2'd2;
  localparam logic [1:0] TURN = 2'd3;

  localparam int SKID_DEPTH = 4;
  localparam logic [5:0] BLUR_CREDITS = 6'd32;

  // pin registers
  logic        pin_valid;
  logic [32:0] pin_pair;
  logic        data_clk;

  // skid buffer behind the pins: {tlast, eof, eos, first, sof, tag, y, x}
  logic [32:0] skid [SKID_DEPTH];
  logic [1:0]  skid_write;
  logic [1:0]  skid_read;
  logic [2:0]  skid_count;
  logic [2:0]  skid_count_next;
  logic        skid_pop;

  // stripe geometry and state
  logic [1:0]  state;
  logic [7:0]  column;
  logic [1:0]  row;
  logic [3:0]  rows_done;
  logic [7:0]  last_column;
  logic [7:0]  blur_last_column;
  logic [1:0]  flush_row;
  logic [7:0]  flush_column;
  logic        dlm_done;
  logic        pyramid_done;
  logic        stopped;
  logic        stopped_next;

  // flow control
  logic [5:0]  blur_credits;
  logic [5:0]  prev_unpromised;
  logic        eof_held;
  logic        totals_moved;

  // head pair
  logic [9:0]  head_x;
  logic [9:0]  head_y;
  logic [7:0]  head_tag;
  logic        head_sof;
  logic        head_first;
  logic        head_eos;
  logic        head_eof;
  logic        head_last;
  logic        head_valid;

  assign head_valid = skid_count != 3'd0;
  assign {head_last, head_eof, head_eos, head_first, head_sof, head_tag, head_y, head_x} =
    skid[skid_read];

  // Sample the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_axis_pix_tvalid && s_axis_pix_tready;
    end
  end

  // Clock the pair registers only while pairs arrive
  vqm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (s_axis_pix_tvalid || pin_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pin_pair <= {s_axis_pix_tlast, s_axis_pix_tuser[12:9], s_axis_pix_tuser[7:0], s_axis_pix_tdata[25:16],
                 s_axis_pix_tdata[9:0]};
  end

  // Keep room for the pair in the pin register, one taken at this edge and one at the next
  assign skid_count_next = skid_count + 3'(pin_valid) - 3'(skid_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_pix_tready <= 1'b0;
      stopped <= 1'b0;
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      s_axis_pix_tready <= !stopped_next && skid_count_next + 3'(s_axis_pix_tready) < 3'(SKID_DEPTH);
      stopped <= stopped_next;
      skid_count <= skid_count_next;
      if (pin_valid) begin
        skid_write <= skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= skid_read + 2'd1;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (pin_valid) begin
      skid[skid_write] <= pin_pair;
    end
  end

  // Check that a pair in the pin register always finds room
  skid_room: assert property (@(posedge clk) disable iff (rst)
                              !(pin_valid && !skid_pop && skid_count == 3'(SKID_DEPTH)));

  // Register the controls of the far units beside the input, since their wires cross the die. The fusion unit
  // counts a taken eof pair a cycle later to match.
  always_ff @(posedge clk) begin
    if (rst) begin
      eof_held <= 1'b0;
      totals_moved <= 1'b0;
    end else begin
      eof_held <= hold_eof;
      totals_moved <= totals_free;
    end
  end

  // Decide what moves this cycle
  logic pair_blur;
  logic flush_blur;
  logic blur_room;
  logic eof_pair;
  logic take_pair;
  logic take_flush;
  logic discard;
  logic drop;
  logic pad;
  logic row_full;
  logic short_stripe;
  logic row_end;
  logic stripe_end;
  logic flush_end;
  logic starts_frame;
  logic stripe_start;
  logic close;
  logic [7:0] width_end;
  logic [7:0] width_limit;

  assign pair_blur = row == 2'd2 && column >= 8'd18 && column <= blur_last_column;
  assign flush_blur = flush_row != 2'd2 && flush_column >= 8'd18 && flush_column <= blur_last_column;
  assign blur_room = blur_credits != 6'd0 && (frame_first || prev_unpromised != 6'd0);
  assign eof_pair = head_last && head_eos && head_eof;

  // Hold every row to the first row's width. The first row is padded to a multiple of 16 of at least 64 and cut at
  // 256. A shorter row repeats its last pair, and a longer one loses the pairs before its last beyond the width, so
  // that the lane, which ends each row at its own length, returns exactly the credits taken here. A stripe of fewer
  // than 16 rows repeats its last pair for whole rows up to 16, since the coarse scales need rows to end a stripe.
  assign width_end = row != 2'd0 ? last_column : column < 8'd63 ? 8'd63 : column | 8'd15;
  assign width_limit = row != 2'd0 ? last_column : 8'd255;
  assign row_full = column == width_end;
  assign short_stripe = rows_done != 4'd15;
  assign pad = head_last && (!row_full || (head_eos && short_stripe));
  assign stripe_start = row == 2'd0 && column == 8'd0;

  // Leave the lane slot to a coarse beat whenever the scheduler claims it
  always_comb begin
    take_pair = 1'b0;
    take_flush = 1'b0;
    discard = 1'b0;
    drop = 1'b0;
    close = 1'b0;
    case (state)
      SEEK: begin
        take_pair = head_valid && head_sof && totals_moved && !coarse_slot;
        discard = head_valid && !head_sof;
      end
      STRIPE: begin
        // A stripe that starts with sof starts a new frame, so close the open one as if its last stripe had eof
        close = head_valid && head_sof && stripe_start && !eof_held;
        drop = head_valid && !head_last && column == width_limit;
        take_pair = head_valid && (!pair_blur || blur_room) && !(eof_pair && eof_held) && !coarse_slot && !drop
                    && !(head_sof && stripe_start);
      end
      FLUSH: begin
        take_flush = (!flush_blur || blur_room) && !coarse_slot;
      end
      default: begin
      end
    endcase
  end

  assign skid_pop = (take_pair && !pad) || discard || drop;
  assign row_end = take_pair && head_last && row_full;
  assign stripe_end = row_end && head_eos && !short_stripe;
  assign flush_end = take_flush && flush_row == 2'd2 && flush_column[0];
  assign starts_frame = take_pair && state == SEEK;

  // Stop taking pairs from the edge that takes a stripe's last pair until its turnaround ends. The pins are decoded
  // here, ahead of their register, so that no pair of the next stripe slips into the skid buffer.
  logic turnaround_done;
  logic eos_taken;
  logic eos_dropped;

  assign turnaround_done = state == TURN && dlm_done && pyramid_done;
  assign eos_taken = s_axis_pix_tvalid && s_axis_pix_tready && s_axis_pix_tlast && s_axis_pix_tuser[11];
  assign eos_dropped = discard && head_last && head_eos;
  assign stopped_next = eos_taken || (stopped && !turnaround_done && !eos_dropped);

  // Step through the stripe
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEEK;
      column <= '0;
      row <= '0;
      rows_done <= '0;
      flush_row <= '0;
      flush_column <= '0;
      dlm_done <= 1'b0;
      pyramid_done <= 1'b0;
      stripe_ends_frame <= 1'b0;
    end else begin
      case (state)
        SEEK, STRIPE: begin
          if (close) begin
            state <= SEEK;
          end
          if (take_pair) begin
            state <= stripe_end ? FLUSH : STRIPE;
            column <= row_end ? 8'd0 : column + 8'd1;
            if (row_end && row != 2'd2) begin
              row <= row + 2'd1;
            end
            if (row_end && short_stripe) begin
              rows_done <= rows_done + 4'd1;
            end
          end
          if (stripe_end) begin
            stripe_ends_frame <= head_eof;
            dlm_done <= 1'b0;
            pyramid_done <= 1'b0;
          end
        end
        FLUSH: begin
          if (take_flush) begin
            if (flush_end) begin
              state <= TURN;
            end
            if (flush_column == last_column) begin
              flush_row <= flush_row + 2'd1;
              flush_column <= '0;
            end else begin
              flush_column <= flush_column + 8'd1;
            end
          end
        end
        default: begin
          if (turnaround_done) begin
            state <= stripe_ends_frame ? SEEK : STRIPE;
            column <= '0;
            row <= '0;
            rows_done <= '0;
            flush_row <= '0;
            flush_column <= '0;
            stripe_ends_frame <= 1'b0;
          end
        end
      endcase
      if (dlm_flush_done && state != SEEK && state != STRIPE) begin
        dlm_done <= 1'b1;
      end
      if (stripe_done && state != SEEK && state != STRIPE) begin
        pyramid_done <= 1'b1;
      end
    end
  end

  // Measure the stripe on its first row
  always_ff @(posedge clk) begin
    if (row_end && row == 2'd0) begin
      last_column <= column;
      blur_last_column <= column - 8'd14;
    end
  end

  // Count blurred-luma credits and unpromised previous-luma samples
  logic promise;

  assign promise = ((take_pair && pair_blur) || (take_flush && flush_blur)) && !frame_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      blur_credits <= BLUR_CREDITS;
      prev_unpromised <= '0;
    end else begin
      blur_credits <= blur_credits + 6'(blur_credit) - 6'((take_pair && pair_blur) || (take_flush && flush_blur));
      prev_unpromised <= prev_unpromised + 6'(prev_arrived) - 6'(promise);
    end
  end

  // Offer the scale-0 beat to the scheduler
  assign beat_valid = take_pair || take_flush;
  assign beat_x = head_x;
  assign beat_y = head_y;
  assign beat_column = take_flush ? flush_column : column;
  assign beat_first_row = row == 2'd0 && !take_flush;
  assign beat_flush = take_flush;

  // Send pairs to detail loss
  always_ff @(posedge clk) begin
    if (rst) begin
      px_valid <= 1'b0;
      interior_taken <= 1'b0;
      frame_start <= 1'b0;
      eof_taken <= 1'b0;
      frame_close <= 1'b0;
    end else begin
      px_valid <= take_pair;
      interior_taken <= take_pair && !frame_first && column >= 8'd32;
      frame_start <= starts_frame;
      eof_taken <= (stripe_end && head_eof) || close;
      frame_close <= close;
    end
  end

  always_ff @(posedge clk) begin
    px_x <= head_x;
    px_y <= head_y;
    px_col <= column;
    px_first_row <= row == 2'd0;
    px_last_col <= head_last && row_full;
    px_eos <= head_last && row_full && head_eos && !short_stripe;
    px_eof <= head_last && row_full && head_eos && !short_stripe && head_eof;
  end

  // Open a frame on its sof pair
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_first <= 1'b1;
      frame_tag <= '0;
    end else if (starts_frame) begin
      frame_first <= head_first;
      frame_tag <= head_tag;
    end
  end

endmodule
