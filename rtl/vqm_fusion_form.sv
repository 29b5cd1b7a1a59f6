// Feature formation

module vqm_fusion_form
  import vqm_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // total taken from the totals unit, its values one cycle later
  input  logic                            take,
  input  logic [2:0]                      feature,
  input  logic [TOTAL_BITS-1:0]           total_num,
  input  logic [TOTAL_BITS-1:0]           total_den,

  // per-feature scale and offset
  input  logic [FEATURES-1:0][15:0]       scale,
  input  logic [FEATURES-1:0][15:0]       offset,

  // exp2 converter shared with the kernel, E(v, 12) two cycles later
  output logic                            ratio_valid,
  output logic signed [18:0]              log_ratio,
  input  logic [15:0]                     ratio,

  // formed features, signed Q3.12
  output logic [FEATURES-1:0][15:0]       features
);

  logic [5:0]            valid;
  logic [2:0]            stage_feature [6];
  logic [LOG_BITS-1:0]   log_num;
  logic [LOG_BITS-1:0]   log_den;
  logic signed [15:0]    scale_q;
  logic signed [15:0]    offset_selected;
  logic signed [15:0]    offset_q;
  logic signed [16:0]    saturated_sum;
  logic [15:0]           saturated_feature;
  logic [18:0]           sum_bits;
  logic [18:0]           carry_bits;
  logic [15:0]           offset_sum;
  logic                  overflow;
  logic [15:0]           formed;

  // Track each total through the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], take};
    end
  end

  always_ff @(posedge clk) begin
    stage_feature[0] <= feature;
    for (int s = 1; s < 6; s++) begin
      stage_feature[s] <= stage_feature[s-1];
    end
  end

  // Convert numerator and denominator
  vqm_log2 #(.WIDTH(TOTAL_BITS)) u_log_num (
    .clk        (clk),
    .value      (total_num),
    .log2_value (log_num)
  );

  vqm_log2 #(.WIDTH(TOTAL_BITS)) u_log_den (
    .clk        (clk),
    .value      (total_den),
    .log2_value (log_den)
  );

  // Pick the scale while the converters run
  always_ff @(posedge clk) begin
    scale_q <= scale[stage_feature[1]];
  end

  // Add L(n), -L(d) and the scale in carry-save form, then in one carry-propagate adder
  assign sum_bits = {2'b00, log_num} ^ ~{2'b00, log_den} ^ 19'(scale_q);
  assign carry_bits = ({2'b00, log_num} & ~{2'b00, log_den}) | ({2'b00, log_num} & 19'(scale_q))
                    | (~{2'b00, log_den} & 19'(scale_q));

  always_ff @(posedge clk) begin
    log_ratio <= 19'(({sum_bits, 1'b1} + {carry_bits[17:0], 1'b0, 1'b1}) >> 1);
  end

  assign ratio_valid = valid[3];

  // Pick the offset while exp2 runs, with the feature that a saturated E (32767) would give
  assign offset_selected = offset[stage_feature[4]];
  assign saturated_sum = 17'sd32767 + 17'(offset_selected);

  always_ff @(posedge clk) begin
    offset_q <= offset_selected;
    saturated_feature <= (saturated_sum > 17'sd32767) ? 16'h7fff : saturated_sum[15:0];
  end

  // Add the offset and clamp to Q3.12. Only a positive offset can carry the sum past 32767, into bit 15.
  assign offset_sum = {1'b0, ratio[14:0]} + offset_q;
  assign overflow = !offset_q[15] && offset_sum[15];

  always_comb begin
    if (ratio[15]) begin
      formed = saturated_feature;
    end else if (overflow) begin
      formed = 16'h7fff;
    end else begin
      formed = offset_sum;
    end
  end

  // Write the feature under an enable of its stage alone. Under the clamp's branches the enable of the inferred
  // clock gate took the adder's carry, and a gate needs its enable early.
  always_ff @(posedge clk) begin
    if (valid[5]) begin
      features[stage_feature[5]] <= formed;
    end
  end

endmodule
