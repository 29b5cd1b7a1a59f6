// Lane fidelity terms

module vqm_lane_terms (
  input  logic         clk,
  input  logic         rst,

  // gain with the values that the terms need
  input  logic         gain_valid,
  input  logic [1:0]   gain_scale,
  input  logic [19:0]  gain,
  input  logic [21:0]  gain_covariance,
  input  logic [21:0]  gain_variance_y,
  input  logic [21:0]  gain_variance_x,
  input  logic         gain_flat_y,

  // pipeline activity for the clock gate
  output logic         active,

  // fidelity terms
  output logic         vif_valid,
  output logic [1:0]   vif_scale,
  output logic [16:0]  vif_num,
  output logic [16:0]  vif_den
);

  // noise N, flatness threshold T, and L(N)
  localparam logic [9:0]  NOISE = 10'd512;
  localparam logic [9:0]  NOISE_FLAT = 10'd528;
  localparam logic [16:0] LOG2_NOISE = 17'd18432;
  localparam int LOG2_LATENCY = 2;

  // product stage
  logic        product_valid;
  logic [1:0]  product_scale;
  logic [31:0] product_low;
  logic [29:0] product_high;
  logic [21:0] product_variance_y;
  logic [21:0] product_variance_x;
  logic        product_flat_y;

  // prediction stage
  logic        predict_valid;
  logic [1:0]  predict_scale;
  logic [30:0] predicted;
  logic [21:0] predict_variance_y;
  logic [21:0] predict_variance_x;
  logic        predict_flat_y;

  // residual stage
  logic        residual_valid;
  logic [1:0]  residual_scale;
  logic [31:0] residual;
  logic [31:0] clamped_total;
  logic [22:0] plain_total;
  logic [22:0] residual_noise;
  logic [22:0] variance_noise;
  logic        residual_flat_y;

  // log2 operand stage
  logic        operand_valid;
  logic [1:0]  operand_scale;
  logic [31:0] operand_total;
  logic [22:0] operand_residual;
  logic [22:0] operand_variance;

  // log2 stages
  logic        log_valid [LOG2_LATENCY];
  logic [1:0]  log_scale [LOG2_LATENCY];
  logic [16:0] log_total;
  logic [16:0] log_residual;
  logic [16:0] log_variance;

  // Multiply g by cv in halves
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= gain_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_scale <= gain_scale;
    product_low <= gain * gain_covariance[11:0];
    product_high <= gain * gain_covariance[21:12];
    product_variance_y <= gain_variance_y;
    product_variance_x <= gain_variance_x;
    product_flat_y <= gain_flat_y;
  end

  // Finish p = (g cv) >> 11
  logic [41:0] product_sum;

  assign product_sum = 42'(product_low) + {product_high, 12'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      predict_valid <= 1'b0;
    end else begin
      predict_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    predict_scale <= product_scale;
    predicted <= product_sum[41:11];
    predict_variance_y <= product_variance_y;
    predict_variance_x <= product_variance_x;
    predict_flat_y <= product_flat_y;
  end

  // Form the residual sv = vy - p and both outcomes of its clamp at T
  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= predict_valid;
    end
  end

  always_ff @(posedge clk) begin
    residual_scale <= predict_scale;
    residual <= 32'(predict_variance_y) - 32'(predicted);
    clamped_total <= 32'(predicted) + 32'(NOISE_FLAT);
    plain_total <= 23'(predict_variance_y) + 23'(NOISE);
    residual_noise <= 23'(predict_variance_y) + 23'(NOISE) - 23'(predicted);
    variance_noise <= 23'(predict_variance_x) + 23'(NOISE);
    residual_flat_y <= predict_flat_y;
  end

  // Choose A = p + sv + N and B = sv + N. Once sv >= T, A is vy + N. A flat y gives A = B.
  logic residual_above;

  assign residual_above = !residual[31] && residual[30:4] != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= residual_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_scale <= residual_scale;
    operand_variance <= variance_noise;
    if (residual_flat_y) begin
      operand_total <= 32'(NOISE_FLAT);
      operand_residual <= 23'(NOISE_FLAT);
    end else if (residual_above) begin
      operand_total <= 32'(plain_total);
      operand_residual <= residual_noise;
    end else begin
      operand_total <= clamped_total;
      operand_residual <= 23'(NOISE_FLAT);
    end
  end

  // Convert to log2
  vqm_log2 #(.WIDTH(32)) u_log2_total (
    .clk        (clk),
    .value      (operand_total),
    .log2_value (log_total)
  );

  vqm_log2 #(.WIDTH(23)) u_log2_residual (
    .clk        (clk),
    .value      (operand_residual),
    .log2_value (log_residual)
  );

  vqm_log2 #(.WIDTH(23)) u_log2_variance (
    .clk        (clk),
    .value      (operand_variance),
    .log2_value (log_variance)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid[0] <= 1'b0;
      log_valid[1] <= 1'b0;
    end else begin
      log_valid[0] <= operand_valid;
      log_valid[1] <= log_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    log_scale[0] <= operand_scale;
    log_scale[1] <= log_scale[0];
  end

  // Form num = L(A) - L(B) and den = L(C) - L(N)
  always_ff @(posedge clk) begin
    if (rst) begin
      vif_valid <= 1'b0;
    end else begin
      vif_valid <= log_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    vif_scale <= log_scale[1];
    vif_num <= log_total - log_residual;
    vif_den <= log_variance - LOG2_NOISE;
  end

  assign active = product_valid || predict_valid || residual_valid || operand_valid || log_valid[0] || log_valid[1]
                  || vif_valid;

endmodule
