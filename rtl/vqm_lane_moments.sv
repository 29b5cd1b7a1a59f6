// Lane moments and gain

module vqm_lane_moments (
  input  logic         clk,
  input  logic         rst,

  // interior window sums
  input  logic         window_valid,
  input  logic [1:0]   window_scale,
  input  logic [119:0] window_sums,

  // pipeline activity for the clock gate
  output logic         active,

  // gain with the values that the terms need
  output logic         gain_valid,
  output logic [1:0]   gain_scale,
  output logic [19:0]  gain,
  output logic [21:0]  gain_covariance,
  output logic [21:0]  gain_variance_y,
  output logic [21:0]  gain_variance_x,
  output logic         gain_flat_y
);

  localparam int DIVIDER_LATENCY = 11;

  logic [17:0] sum_x;
  logic [17:0] sum_y;
  logic [27:0] sum_xx;
  logic [27:0] sum_yy;
  logic [27:0] sum_xy;

  assign sum_x = window_sums[17:0];
  assign sum_y = window_sums[35:18];
  assign sum_xx = window_sums[63:36];
  assign sum_yy = window_sums[91:64];
  assign sum_xy = window_sums[119:92];

  // product stage
  logic        product_valid;
  logic [1:0]  product_scale;
  logic [35:0] square_x_sum;
  logic [35:0] square_x_carry;
  logic [35:0] square_y_sum;
  logic [35:0] square_y_carry;
  logic [35:0] cross_sum;
  logic [35:0] cross_carry;
  logic [27:0] product_xx;
  logic [27:0] product_yy;
  logic [27:0] product_xy;

  // moment stage
  logic        moment_valid;
  logic [1:0]  moment_scale;
  logic [21:0] variance_x;
  logic [21:0] variance_y;
  logic [22:0] covariance;

  // Form the squares and the cross product as carry-save pairs
  logic [35:0] square_x_rows [2];
  logic [35:0] square_y_rows [2];
  logic [35:0] cross_rows [2];

  vqm_lane_product #(
    .A_BITS (18),
    .B_BITS (18),
    .SQUARE (1'b1)
  ) u_square_x (
    .a     (sum_x),
    .b     (sum_x),
    .sum   (square_x_rows[0]),
    .carry (square_x_rows[1])
  );

  vqm_lane_product #(
    .A_BITS (18),
    .B_BITS (18),
    .SQUARE (1'b1)
  ) u_square_y (
    .a     (sum_y),
    .b     (sum_y),
    .sum   (square_y_rows[0]),
    .carry (square_y_rows[1])
  );

  vqm_lane_product #(
    .A_BITS (18),
    .B_BITS (18),
    .SQUARE (1'b0)
  ) u_cross (
    .a     (sum_x),
    .b     (sum_y),
    .sum   (cross_rows[0]),
    .carry (cross_rows[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_scale <= window_scale;
    square_x_sum <= square_x_rows[0];
    square_x_carry <= square_x_rows[1];
    square_y_sum <= square_y_rows[0];
    square_y_carry <= square_y_rows[1];
    cross_sum <= cross_rows[0];
    cross_carry <= cross_rows[1];
    product_xx <= sum_xx;
    product_yy <= sum_yy;
    product_xy <= sum_xy;
  end

  // Subtract the squared means: v = (256 S2 - S1 S1') >> 12. A variance of 10-bit samples is at most 1023^2 / 4,
  // so vx, vy and |cv| stay below 2^22.
  logic [35:0] centred_xx;
  logic [35:0] centred_yy;
  logic [35:0] centred_xy;

  assign centred_xx = {product_xx, 8'd0} - square_x_sum - square_x_carry;
  assign centred_yy = {product_yy, 8'd0} - square_y_sum - square_y_carry;
  assign centred_xy = {product_xy, 8'd0} - cross_sum - cross_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      moment_valid <= 1'b0;
    end else begin
      moment_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    moment_scale <= product_scale;
    variance_x <= centred_xx[33:12];
    variance_y <= centred_yy[33:12];
    covariance <= centred_xy[34:12];
  end

  // Divide while the other values wait beside the divider
  logic [21:0] divided_variance_x;

  vqm_divider u_divider (
    .clk                  (clk),
    .numerator            (covariance[21:0]),
    .denominator          (variance_x),
    .quotient             (gain),
    .quotient_denominator (divided_variance_x)
  );

  logic        flat_x;
  logic        zero_gain;
  logic        delay_valid [DIVIDER_LATENCY];
  logic [1:0]  delay_scale [DIVIDER_LATENCY];
  logic [21:0] delay_covariance [DIVIDER_LATENCY];
  logic [21:0] delay_variance_y [DIVIDER_LATENCY];
  logic        delay_flat_x [DIVIDER_LATENCY];
  logic        delay_flat_y [DIVIDER_LATENCY];

  // Gate the flat and anti-correlated windows: vx0 = 0 when vx < T, and a zero covariance makes p = 0
  assign flat_x = variance_x < 22'd16;
  assign zero_gain = flat_x || covariance[22] || covariance == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid[0] <= 1'b0;
    end else begin
      delay_valid[0] <= moment_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_scale[0] <= moment_scale;
    delay_covariance[0] <= zero_gain ? 22'd0 : covariance[21:0];
    delay_variance_y[0] <= variance_y;
    delay_flat_x[0] <= flat_x;
    delay_flat_y[0] <= variance_y < 22'd16;
  end

  for (genvar k = 1; k < DIVIDER_LATENCY; k++) begin : g_delay
    always_ff @(posedge clk) begin
      if (rst) begin
        delay_valid[k] <= 1'b0;
      end else begin
        delay_valid[k] <= delay_valid[k-1];
      end
    end

    always_ff @(posedge clk) begin
      delay_scale[k] <= delay_scale[k-1];
      delay_covariance[k] <= delay_covariance[k-1];
      delay_variance_y[k] <= delay_variance_y[k-1];
      delay_flat_x[k] <= delay_flat_x[k-1];
      delay_flat_y[k] <= delay_flat_y[k-1];
    end
  end

  assign gain_valid = delay_valid[DIVIDER_LATENCY-1];
  assign gain_scale = delay_scale[DIVIDER_LATENCY-1];
  assign gain_covariance = delay_covariance[DIVIDER_LATENCY-1];
  assign gain_variance_y = delay_variance_y[DIVIDER_LATENCY-1];
  assign gain_variance_x = delay_flat_x[DIVIDER_LATENCY-1] ? 22'd0 : divided_variance_x;
  assign gain_flat_y = delay_flat_y[DIVIDER_LATENCY-1];

  // Report activity
  always_comb begin
    active = product_valid || moment_valid;
    for (int k = 0; k < DIVIDER_LATENCY; k++) begin
      active = active || delay_valid[k];
    end
  end

endmodule
