// Support-vector loop

module vqm_fusion_loop
  import vqm_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // evaluation start, the loop's first cycle follows
  input  logic                      launch,
  input  logic [8:0]                vectors,
  input  logic [31:0]               bias,
  input  logic [FEATURES-1:0][15:0] features,

  // exp2 converter shared with the formation, E(v, 12) two cycles later
  output logic signed [22:0]        kernel_exponent,
  input  logic [15:0]               kernel,

  // model memory
  output logic                      read_request,
  output logic [7:0]                read_vector,
  input  logic                      word_load,
  input  logic [127:0]              word,

  // score
  output logic                      finish,
  output logic [31:0]               score
);

  localparam int DISTANCE_BITS = 36;
  localparam int ACC_BITS = 57;

  // loop position, features in the order 5, 4, 0, 1, 2, 3
  logic                         looping;
  logic [5:0]                   position;
  logic [7:0]                   vector;
  logic [8:0]                   next_vector;
  logic                         last_vector;
  logic                         empty_launch;

  // model word
  logic [95:0]                  centres;
  logic signed [31:0]           alpha;
  logic signed [31:0]           alpha_hold;

  // difference
  logic signed [15:0]           feature_value;
  logic signed [15:0]           centre_value;
  logic signed [16:0]           difference;
  logic                         term_valid;
  logic                         term_first;
  logic                         term_end;
  logic                         term_final;

  // square
  logic                         negative;
  logic [15:0]                  magnitude;
  logic [17:0][31:0]            square_rows;
  logic [31:0]                  square_sum_next;
  logic [31:0]                  square_carry_next;
  logic [31:0]                  square_sum;
  logic [31:0]                  square_carry;
  logic                         square_valid;
  logic                         square_first;
  logic                         square_end;
  logic                         square_final;

  // distance, kept as 8191 + 6144 * 2^13 - dist so that its top bits are -(dist >> 13) + 3 * 2048, for which
  // E(v, 12) equals E(-(dist >> 13), 15)
  logic [DISTANCE_BITS-1:0]     distance_base;
  logic [DISTANCE_BITS-1:0]     distance_sum;
  logic [DISTANCE_BITS-1:0]     distance_carry;
  logic [DISTANCE_BITS-1:0]     distance;
  logic                         distance_end;
  logic                         distance_final;

  // kernel
  logic [1:0]                   kernel_valid;
  logic [1:0]                   kernel_final;

  // weighted kernel
  logic [15:0]                  negative_kernel;
  logic [17:0][ACC_BITS-1:0]    product_rows;
  logic [ACC_BITS-1:0]          product_sum_next;
  logic [ACC_BITS-1:0]          product_carry_next;
  logic [ACC_BITS-1:0]          product_sum;
  logic [ACC_BITS-1:0]          product_carry;
  logic                         product_valid;
  logic                         product_final;

  // accumulator, starting at BIAS << 15
  logic [ACC_BITS-1:0]          acc_sum;
  logic [ACC_BITS-1:0]          acc_carry;
  logic [ACC_BITS-1:0]          acc;

  // Step through six features of each vector
  assign next_vector = {1'b0, vector} + 9'd1;
  assign last_vector = next_vector == vectors;

  always_ff @(posedge clk) begin
    if (reset) begin
      looping <= 1'b0;
      position <= '0;
      empty_launch <= 1'b0;
    end else if (launch) begin
      looping <= vectors != '0;
      position <= 6'b000001;
      empty_launch <= vectors == '0;
    end else begin
      empty_launch <= 1'b0;
      if (looping) begin
        position <= {position[4:0], position[5]};
      end
      if (looping && position[5] && last_vector) begin
        looping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      vector <= '0;
    end else if (looping && position[5]) begin
      vector <= next_vector[7:0];
    end
  end

  // Read the next vector two cycles ahead of its first cycle
  assign read_request = looping && position[3] && !last_vector;
  assign read_vector = next_vector[7:0];

  // Hold the model word, and alpha until its kernel is ready
  always_ff @(posedge clk) begin
    if (word_load) begin
      centres <= word[95:0];
      alpha <= word[127:96];
    end
  end

  always_ff @(posedge clk) begin
    if (looping && position[5]) begin
      alpha_hold <= alpha;
    end
  end

  // Select feature and centre of this cycle
  always_comb begin
    feature_value = '0;
    centre_value = '0;
    if (position[0]) begin
      feature_value |= features[5];
      centre_value |= centres[95:80];
    end
    if (position[1]) begin
      feature_value |= features[4];
      centre_value |= centres[79:64];
    end
    if (position[2]) begin
      feature_value |= features[0];
      centre_value |= centres[15:0];
    end
    if (position[3]) begin
      feature_value |= features[1];
      centre_value |= centres[31:16];
    end
    if (position[4]) begin
      feature_value |= features[2];
      centre_value |= centres[47:32];
    end
    if (position[5]) begin
      feature_value |= features[3];
      centre_value |= centres[63:48];
    end
  end

  always_ff @(posedge clk) begin
    difference <= 17'(feature_value) - 17'(centre_value);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_end <= 1'b0;
      term_final <= 1'b0;
    end else begin
      term_valid <= looping;
      term_first <= looping && position[0];
      term_end <= looping && position[5];
      term_final <= (looping && position[5] && last_vector) || empty_launch;
    end
  end

  // Square the ones' complement magnitude m from its cross products m[i] m[j] (i < j) and its diagonal, and add
  // 2m + 1 back for a negative difference
  assign negative = difference[16];
  assign magnitude = difference[15:0] ^ {16{negative}};

  for (genvar i = 0; i < 15; i++) begin : g_square_row
    assign square_rows[i] = magnitude[i] ? (32'(magnitude[15:i+1]) << (2 * i + 2)) : '0;
  end

  for (genvar i = 0; i < 16; i++) begin : g_square_diagonal
    assign square_rows[15][2*i] = magnitude[i];
    assign square_rows[15][2*i+1] = 1'b0;
  end

  assign square_rows[16] = negative ? (32'(magnitude) << 1) : '0;
  assign square_rows[17] = 32'(negative);

  vqm_fusion_compress #(
    .ROWS  (18),
    .WIDTH (32)
  ) u_square (
    .rows  (square_rows),
    .sum   (square_sum_next),
    .carry (square_carry_next)
  );

  always_ff @(posedge clk) begin
    square_sum <= square_sum_next;
    square_carry <= square_carry_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_end <= 1'b0;
      square_final <= 1'b0;
    end else begin
      square_valid <= term_valid;
      square_first <= term_first;
      square_end <= term_end;
      square_final <= term_final;
    end
  end

  // Subtract both square rows from the distance in carry-save form and one adder
  assign distance_base = square_first ? DISTANCE_BITS'(8191 + 6144 * 8192) : distance;
  assign distance_sum = distance_base ^ ~DISTANCE_BITS'(square_sum) ^ ~DISTANCE_BITS'(square_carry);
  assign distance_carry = (distance_base & ~DISTANCE_BITS'(square_sum))
                        | (distance_base & ~DISTANCE_BITS'(square_carry))
                        | (~DISTANCE_BITS'(square_sum) & ~DISTANCE_BITS'(square_carry));

  always_ff @(posedge clk) begin
    if (square_valid) begin
      distance <= DISTANCE_BITS'(({distance_sum, 1'b1} + {distance_carry[DISTANCE_BITS-2:0], 2'b11}) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      distance_end <= 1'b0;
      distance_final <= 1'b0;
    end else begin
      distance_end <= square_end;
      distance_final <= square_final;
    end
  end

  // Hand -(dd) + 3 * 2048 to the shared exp2, which returns E(-dd, 15), zero from dd = 2^15 on
  assign kernel_exponent = distance[DISTANCE_BITS-1:13];

  always_ff @(posedge clk) begin
    if (reset) begin
      kernel_valid <= '0;
      kernel_final <= '0;
    end else begin
      kernel_valid <= {kernel_valid[0], distance_end};
      kernel_final <= {kernel_final[0], distance_final};
    end
  end

  // Multiply by alpha as alpha[30:0] * k less alpha[31] * k * 2^31, the latter as a complemented row and a constant
  assign negative_kernel = kernel & {16{alpha_hold[31]}};

  for (genvar j = 0; j < 16; j++) begin : g_product_row
    assign product_rows[j] = kernel[j] ? (ACC_BITS'(alpha_hold[30:0]) << j) : '0;
  end

  assign product_rows[16] = {10'h3ff, ~negative_kernel, 31'd0};
  assign product_rows[17] = ACC_BITS'(1) << 31;

  vqm_fusion_compress #(
    .ROWS  (18),
    .WIDTH (ACC_BITS)
  ) u_product (
    .rows  (product_rows),
    .sum   (product_sum_next),
    .carry (product_carry_next)
  );

  always_ff @(posedge clk) begin
    if (kernel_valid[1]) begin
      product_sum <= product_sum_next;
      product_carry <= product_carry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_final <= 1'b0;
      finish <= 1'b0;
    end else begin
      product_valid <= kernel_valid[1];
      product_final <= kernel_final[1];
      finish <= product_final;
    end
  end

  // Accumulate the weighted kernels
  assign acc_sum = acc ^ product_sum ^ product_carry;
  assign acc_carry = (acc & product_sum) | (acc & product_carry) | (product_sum & product_carry);

  always_ff @(posedge clk) begin
    if (launch) begin
      acc <= ACC_BITS'($signed({bias, 15'd0}));
    end else if (product_valid) begin
      acc <= acc_sum + {acc_carry[ACC_BITS-2:0], 1'b0};
    end
  end

  // Clamp acc >>> 15 to 32 bits
  always_comb begin
    if (acc[ACC_BITS-1:46] == '0 || acc[ACC_BITS-1:46] == '1) begin
      score = acc[46:15];
    end else if (acc[ACC_BITS-1]) begin
      score = 32'h8000_0000;
    end else begin
      score = 32'h7fff_ffff;
    end
  end

endmodule
