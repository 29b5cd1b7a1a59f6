// Frame totals

module vqm_totals
  import vqm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // frame start from the pixel input
  input  logic                  frame_start,
  input  logic [7:0]            frame_tag,
  output logic                  totals_free,

  // fidelity terms of the lane, all four scales
  input  logic                  vif_valid,
  input  logic [1:0]            vif_scale,
  input  logic [TERM_BITS-1:0]  vif_num,
  input  logic [TERM_BITS-1:0]  vif_den,

  // detail-loss and motion terms
  input  logic                  dlm_valid,
  input  logic [15:0]           dlm_num,
  input  logic [15:0]           dlm_den,
  input  logic                  motion_valid,
  input  logic [15:0]           motion_diff,

  // last terms of the frame
  input  logic [3:0]            settle_vif,
  input  logic                  settle_dlm,
  input  logic                  settle_motion,
  input  logic                  frame_close,

  // fusion side
  input  logic                  fusion_idle,
  output logic [FEATURES-1:0]   total_ready,
  output logic                  total_moved,
  input  logic                  total_take,
  input  logic [2:0]            total_feature,
  output logic [TOTAL_BITS-1:0] total_num,
  output logic [TOTAL_BITS-1:0] total_den,
  output logic [7:0]            total_tag,

  // register bus
  input  logic                  rb_valid,
  input  logic [12:2]           rb_addr,
  output logic                  rb_done,
  output logic [31:0]           rb_rdata
);

  localparam int LOW_BITS = TOTAL_BITS / 2;
  localparam int HIGH_BITS = TOTAL_BITS - LOW_BITS;

  // registered inputs
  logic                                fidelity_valid;
  logic [1:0]                          fidelity_scale;
  logic [TERM_BITS-1:0]                fidelity_num;
  logic [TERM_BITS-1:0]                fidelity_den;
  logic                                dlm_term_valid;
  logic [15:0]                         dlm_term_num;
  logic [15:0]                         dlm_term_den;
  logic                                motion_term_valid;
  logic [15:0]                         motion_term_diff;
  logic [FEATURES-1:0]                 settle;
  logic [FEATURES-1:0]                 settle_late;
  logic                                start;
  logic [7:0]                          tag;

  // accumulating side, each total as a low half, a high half and the carry into the high half
  logic [FEATURES-1:0]                 term_valid;
  logic [TERM_BITS-1:0]                term_num [FEATURES];
  logic [TERM_BITS-1:0]                term_den [FEATURES];
  logic [LOW_BITS-1:0]                 base_num [FEATURES];
  logic [LOW_BITS-1:0]                 base_den [FEATURES];
  logic [LOW_BITS:0]                   sum_num [FEATURES];
  logic [LOW_BITS:0]                   sum_den [FEATURES];
  logic [LOW_BITS-1:0]                 low_num [FEATURES];
  logic [LOW_BITS-1:0]                 low_den [FEATURES];
  logic [FEATURES-1:0]                 carry_num;
  logic [FEATURES-1:0]                 carry_den;
  logic [HIGH_BITS-1:0]                high_num [FEATURES];
  logic [HIGH_BITS-1:0]                high_den [FEATURES];
  logic [HIGH_BITS-1:0]                next_high_num [FEATURES];
  logic [HIGH_BITS-1:0]                next_high_den [FEATURES];
  logic [FEATURES-1:0]                 open;
  logic [FEATURES-1:0]                 waiting;
  logic                                moving;
  logic [FEATURES-1:0]                 move;

  // fusion side
  logic [TOTAL_BITS-1:0]               settled_num [FEATURES];
  logic [TOTAL_BITS-1:0]               settled_den [FEATURES];
  logic [FEATURES-1:0]                 settled_valid;
  logic [TOTAL_BITS-1:0]               read_num;
  logic [TOTAL_BITS-1:0]               read_den;

  // Register the terms at the unit's edge
  always_ff @(posedge clk) begin
    if (reset) begin
      fidelity_valid <= 1'b0;
      dlm_term_valid <= 1'b0;
      motion_term_valid <= 1'b0;
      settle <= '0;
      settle_late <= '0;
      start <= 1'b0;
    end else begin
      fidelity_valid <= vif_valid;
      dlm_term_valid <= dlm_valid;
      motion_term_valid <= motion_valid;
      settle <= {settle_motion || frame_close, settle_dlm || frame_close, settle_vif};
      settle_late <= settle;
      start <= frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (vif_valid) begin
      fidelity_scale <= vif_scale;
      fidelity_num <= vif_num;
      fidelity_den <= vif_den;
    end
    if (dlm_valid) begin
      dlm_term_num <= dlm_num;
      dlm_term_den <= dlm_den;
    end
    if (motion_valid) begin
      motion_term_diff <= motion_diff;
    end
    if (frame_start) begin
      tag <= frame_tag;
    end
  end

  // Route each term to its feature
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      term_valid[s] = fidelity_valid && fidelity_scale == 2'(s);
      term_num[s] = fidelity_num;
      term_den[s] = fidelity_den;
    end
    term_valid[FEATURE_DLM] = dlm_term_valid;
    term_valid[FEATURE_MOTION] = motion_term_valid;

    term_num[FEATURE_DLM] = TERM_BITS'(dlm_term_num);
    term_den[FEATURE_DLM] = TERM_BITS'(dlm_term_den);
    term_num[FEATURE_MOTION] = TERM_BITS'(motion_term_diff);
    term_den[FEATURE_MOTION] = TERM_BITS'(1);
  end

  // Add each term to the low half of its total. The lane sends one term a cycle, so the four scales share one
  // adder.
  always_comb begin
    for (int i = 0; i < FEATURES; i++) begin
      base_num[i] = low_num[i];
      base_den[i] = low_den[i];
    end
    base_num[0] = '0;
    base_den[0] = '0;
    for (int s = 0; s < 4; s++) begin
      if (fidelity_scale == 2'(s)) begin
        base_num[0] |= low_num[s];
        base_den[0] |= low_den[s];
      end
    end
  end

  for (genvar i = 0; i < FEATURES; i++) begin : g_adder
    if (i == 0 || i >= FEATURE_DLM) begin : g_sum
      assign sum_num[i] = (LOW_BITS + 1)'(base_num[i]) + (LOW_BITS + 1)'(term_num[i]);
      assign sum_den[i] = (LOW_BITS + 1)'(base_den[i]) + (LOW_BITS + 1)'(term_den[i]);
    end else begin : g_alias
      assign sum_num[i] = sum_num[0];
      assign sum_den[i] = sum_den[0];
    end
  end

  // Add the carry of the low half into the high half a cycle later
  for (genvar i = 0; i < FEATURES; i++) begin : g_high
    assign next_high_num[i] = high_num[i] + HIGH_BITS'(carry_num[i]);
    assign next_high_den[i] = high_den[i] + HIGH_BITS'(carry_den[i]);
  end

  // Move a settled total to the fusion side a cycle after its last term, once that term's carry has reached the
  // high half, unless the fusion side still holds an earlier frame. It then waits on this side, where no term can
  // reach it because the next frame cannot start.
  for (genvar i = 0; i < FEATURES; i++) begin : g_move
    assign move[i] = open[i] && (settle_late[i] || waiting[i]) && (fusion_idle || moving);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= '0;
      waiting <= '0;
      moving <= 1'b0;
    end else if (start) begin
      open <= '1;
      waiting <= '0;
      moving <= 1'b0;
    end else begin
      open <= open & ~move;
      waiting <= (waiting | settle_late) & open & ~move;
      moving <= moving || move != '0;
    end
  end

  assign totals_free = open == '0;

  // Accumulate the terms, and clear a total as it moves
  always_ff @(posedge clk) begin
    for (int i = 0; i < FEATURES; i++) begin
      if (start || move[i]) begin
        low_num[i] <= '0;
        low_den[i] <= '0;
        carry_num[i] <= 1'b0;
        carry_den[i] <= 1'b0;
        high_num[i] <= '0;
        high_den[i] <= '0;
      end else begin
        if (term_valid[i]) begin
          low_num[i] <= sum_num[i][LOW_BITS-1:0];
          low_den[i] <= sum_den[i][LOW_BITS-1:0];
        end
        carry_num[i] <= term_valid[i] && sum_num[i][LOW_BITS];
        carry_den[i] <= term_valid[i] && sum_den[i][LOW_BITS];
        if (carry_num[i]) begin
          high_num[i] <= next_high_num[i];
        end
        if (carry_den[i]) begin
          high_den[i] <= next_high_den[i];
        end
      end
    end
  end

  // Take a moved total with its last carry
  always_ff @(posedge clk) begin
    for (int i = 0; i < FEATURES; i++) begin
      if (move[i]) begin
        settled_num[i] <= {next_high_num[i], low_num[i]};
        settled_den[i] <= {next_high_den[i], low_den[i]};
      end
    end
  end

  // Read zero for a total that has not settled since reset
  always_ff @(posedge clk) begin
    if (reset) begin
      settled_valid <= '0;
    end else begin
      settled_valid <= settled_valid | move;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total_ready <= '0;
      total_moved <= 1'b0;
    end else begin
      total_moved <= move != '0;
      for (int i = 0; i < FEATURES; i++) begin
        total_ready[i] <= move[i] || (total_ready[i] && !(total_take && total_feature == 3'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move != '0) begin
      total_tag <= tag;
    end
  end

  // Hand one total to the formation pipeline
  always_ff @(posedge clk) begin
    if (total_take) begin
      total_num <= settled_num[total_feature];
      total_den <= settled_den[total_feature];
    end
  end

  // Read back TOTAL[i]
  always_comb begin
    read_num = '0;
    read_den = '0;
    for (int i = 0; i < FEATURES; i++) begin
      if (rb_addr[6:4] == 3'(i) && settled_valid[i]) begin
        read_num |= settled_num[i];
        read_den |= settled_den[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rb_done <= 1'b0;
    end else begin
      rb_done <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_valid) begin
      case (rb_addr[3:2])
        2'd0: rb_rdata <= read_num[31:0];
        2'd1: rb_rdata <= 32'(read_num[TOTAL_BITS-1:32]);
        2'd2: rb_rdata <= read_den[31:0];
        default: rb_rdata <= 32'(read_den[TOTAL_BITS-1:32]);
      endcase
    end
  end

endmodule
