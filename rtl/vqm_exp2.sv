// Exp2 converter

module vqm_exp2 #(
  parameter int VALUE_BITS = 19,
  parameter int FRACTION_BITS = 12,
  parameter int RESULT_BITS = 15
) (
  input  logic                         clk,
  input  logic signed [VALUE_BITS-1:0] value,
  output logic [RESULT_BITS-1:0]       result
);

  localparam int SHIFT_BITS = VALUE_BITS - 10;
  localparam int LEFT_LIMIT = RESULT_BITS - 12;

  // round(4096 * 2^(i / 256)), entry 255 first
  localparam logic [256*13-1:0] MANTISSA = {
    13'd8170, 13'd8148, 13'd8126, 13'd8104, 13'd8082, 13'd8060, 13'd8038, 13'd8016,
    13'd7995, 13'd7973, 13'd7952, 13'd7930, 13'd7909, 13'd7887, 13'd7866, 13'd7845,
    13'd7823, 13'd7802, 13'd7781, 13'd7760, 13'd7739, 13'd7718, 13'd7697, 13'd7677,
    13'd7656, 13'd7635, 13'd7614, 13'd7594, 13'd7573, 13'd7553, 13'd7532, 13'd7512,
    13'd7492, 13'd7472, 13'd7451, 13'd7431, 13'd7411, 13'd7391, 13'd7371, 13'd7351,
    13'd7331, 13'd7311, 13'd7292, 13'd7272, 13'd7252, 13'd7233, 13'd7213, 13'd7194,
    13'd7174, 13'd7155, 13'd7135, 13'd7116, 13'd7097, 13'd7078, 13'd7059, 13'd7039,
    13'd7020, 13'd7001, 13'd6983, 13'd6964, 13'd6945, 13'd6926, 13'd6907, 13'd6889,
    13'd6870, 13'd6851, 13'd6833, 13'd6814, 13'd6796, 13'd6778, 13'd6759, 13'd6741,
    13'd6723, 13'd6705, 13'd6686, 13'd6668, 13'd6650, 13'd6632, 13'd6614, 13'd6597,
    13'd6579, 13'd6561, 13'd6543, 13'd6526, 13'd6508, 13'd6490, 13'd6473, 13'd6455,
    13'd6438, 13'd6420, 13'd6403, 13'd6386, 13'd6368, 13'd6351, 13'd6334, 13'd6317,
    13'd6300, 13'd6283, 13'd6266, 13'd6249, 13'd6232, 13'd6215, 13'd6198, 13'd6182,
    13'd6165, 13'd6148, 13'd6132, 13'd6115, 13'd6098, 13'd6082, 13'd6065, 13'd6049,
    13'd6033, 13'd6016, 13'd6000, 13'd5984, 13'd5968, 13'd5952, 13'd5936, 13'd5919,
    13'd5903, 13'd5887, 13'd5872, 13'd5856, 13'd5840, 13'd5824, 13'd5808, 13'd5793,
    13'd5777, 13'd5761, 13'd5746, 13'd5730, 13'd5715, 13'd5699, 13'd5684, 13'd5668,
    13'd5653, 13'd5638, 13'd5623, 13'd5607, 13'd5592, 13'd5577, 13'd5562, 13'd5547,
    13'd5532, 13'd5517, 13'd5502, 13'd5487, 13'd5472, 13'd5458, 13'd5443, 13'd5428,
    13'd5413, 13'd5399, 13'd5384, 13'd5370, 13'd5355, 13'd5341, 13'd5326, 13'd5312,
    13'd5297, 13'd5283, 13'd5269, 13'd5255, 13'd5240, 13'd5226, 13'd5212, 13'd5198,
    13'd5184, 13'd5170, 13'd5156, 13'd5142, 13'd5128, 13'd5114, 13'd5100, 13'd5087,
    13'd5073, 13'd5059, 13'd5045, 13'd5032, 13'd5018, 13'd5005, 13'd4991, 13'd4978,
    13'd4964, 13'd4951, 13'd4937, 13'd4924, 13'd4911, 13'd4897, 13'd4884, 13'd4871,
    13'd4858, 13'd4845, 13'd4832, 13'd4819, 13'd4805, 13'd4792, 13'd4780, 13'd4767,
    13'd4754, 13'd4741, 13'd4728, 13'd4715, 13'd4703, 13'd4690, 13'd4677, 13'd4664,
    13'd4652, 13'd4639, 13'd4627, 13'd4614, 13'd4602, 13'd4589, 13'd4577, 13'd4565,
    13'd4552, 13'd4540, 13'd4528, 13'd4515, 13'd4503, 13'd4491, 13'd4479, 13'd4467,
    13'd4455, 13'd4443, 13'd4431, 13'd4419, 13'd4407, 13'd4395, 13'd4383, 13'd4371,
    13'd4359, 13'd4347, 13'd4336, 13'd4324, 13'd4312, 13'd4301, 13'd4289, 13'd4277,
    13'd4266, 13'd4254, 13'd4243, 13'd4231, 13'd4220, 13'd4208, 13'd4197, 13'd4186,
    13'd4174, 13'd4163, 13'd4152, 13'd4141, 13'd4129, 13'd4118, 13'd4107, 13'd4096
  };

  logic signed [SHIFT_BITS-1:0] shift;
  logic [3:0]                   negated_shift;
  logic [12:0]                  mantissa_q;
  logic [3:0]                   amount_q;
  logic                         left_q;
  logic                         saturate_q;
  logic                         vanish_q;
  logic [RESULT_BITS-1:0]       shifted;

  // Split the value into table index and shift
  assign shift = SHIFT_BITS'(value >>> 11) + SHIFT_BITS'(FRACTION_BITS - 12);
  assign negated_shift = 4'(-shift);

  // Look up the mantissa and classify the shift
  always_ff @(posedge clk) begin
    mantissa_q <= MANTISSA[13*value[10:3] +: 13];
    left_q <= shift >= 0;
    amount_q <= (shift >= 0) ? shift[3:0] : negated_shift;
    saturate_q <= shift >= SHIFT_BITS'(LEFT_LIMIT);
    vanish_q <= shift <= -13;
  end

  // Shift the mantissa into place
  assign shifted = left_q ? (RESULT_BITS'(mantissa_q) << amount_q) : RESULT_BITS'(mantissa_q >> amount_q);

  // Saturate above the result range, flush below it
  always_ff @(posedge clk) begin
    if (saturate_q) begin
      result <= '1;
    end else if (vanish_q) begin
      result <= '0;
    end else begin
      result <= shifted;
    end
  end

endmodule
