// Fusion unit

module vqm_fusion
  import vqm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // frame control with the pixel input
  output logic                  hold_eof,
  input  logic                  eof_taken,

  // totals
  output logic                  fusion_idle,
  input  logic [FEATURES-1:0]   total_ready,
  input  logic                  total_moved,
  output logic                  total_take,
  output logic [2:0]            total_feature,
  input  logic [TOTAL_BITS-1:0] total_num,
  input  logic [TOTAL_BITS-1:0] total_den,
  input  logic [7:0]            total_tag,

  // score out
  output logic [39:0]           m_score_data,
  output logic                  m_score_valid,
  input  logic                  m_score_ready,

  // register bus
  input  logic                  rb_valid,
  input  logic                  rb_write,
  input  logic [12:2]           rb_addr,
  input  logic [31:0]           rb_wdata,
  output logic                  rb_done,
  output logic [31:0]           rb_rdata,
  output logic                  rb_error
);

  // register indices below 0x080
  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_STATUS = 5'd1;
  localparam logic [4:0] INDEX_WINDOW = 5'd2;
  localparam logic [4:0] INDEX_NUM_VECTORS = 5'd3;
  localparam logic [4:0] INDEX_BIAS = 5'd4;
  localparam logic [4:0] INDEX_FRAME_COUNT = 5'd5;
  localparam logic [4:0] INDEX_LAST_SCORE = 5'd6;
  localparam logic [4:0] INDEX_LAST_TAG = 5'd7;
  localparam logic [4:0] INDEX_LATENCY = 5'd8;

  // registers
  logic                      request;
  logic [1:0]                request_held;
  logic                      window_open;
  logic [1:0]                in_flight;
  logic [8:0]                num_vectors;
  logic [31:0]               bias;
  logic [FEATURES-1:0][15:0] scale;
  logic [FEATURES-1:0][15:0] offset;
  logic [31:0]               frame_count;
  logic [31:0]               last_score;
  logic [7:0]                last_tag;
  logic [15:0]               latency;
  logic [95:0]               staging;

  // register access decode
  logic [4:0]                index;
  logic                      model_access;
  logic                      scale_access;
  logic                      offset_access;
  logic                      window_register;
  logic                      access_denied;
  logic                      register_write;
  logic                      model_read;
  logic                      model_store;
  logic [1:0]                model_read_stage;
  logic [31:0]               register_value;
  logic [31:0]               model_word;

  // evaluation
  logic                      evaluation_clk;
  logic                      evaluating;
  logic [2:0]                form_position;
  logic                      last_take;
  logic                      launch;
  logic [8:0]                vectors;
  logic [FEATURES-1:0][15:0] features;
  logic                      ratio_valid;
  logic signed [18:0]        log_ratio;
  logic signed [22:0]        kernel_exponent;
  logic signed [22:0]        exponent;
  logic [15:0]               power;
  logic [15:0]               latency_count;
  logic                      finish;
  logic [31:0]               score;
  logic                      score_sent;

  // model memory
  logic                      first_read;
  logic                      read_request;
  logic [7:0]                read_vector;
  logic                      model_enable;
  logic                      model_write;
  logic [7:0]                model_address;
  logic                      model_for_loop;
  logic                      word_load;
  logic [127:0]              model_data;

  // Decode the register bus address
  assign index = rb_addr[6:2];
  assign model_access = rb_addr[12];
  assign scale_access = index[4:3] == 2'b10 && index[2:0] < 3'd6;
  assign offset_access = index[4:3] == 2'b11 && index[2:0] < 3'd6;
  assign window_register = index == INDEX_NUM_VECTORS || index == INDEX_BIAS || scale_access || offset_access;
  assign access_denied = !window_open && (model_access || (rb_write && window_register));
  assign register_write = rb_valid && rb_write && !model_access && !access_denied;
  assign model_read = rb_valid && model_access && !rb_write && window_open;
  assign model_store = rb_valid && model_access && rb_write && window_open;

  // Write the window request and the registers that change only while the window is open
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      num_vectors <= '0;
      bias <= '0;
      scale <= '0;
      offset <= '0;
    end else if (register_write) begin
      if (index == INDEX_WINDOW) begin
        request <= rb_wdata[0];
      end
      if (index == INDEX_NUM_VECTORS) begin
        num_vectors <= rb_wdata[8:0];
      end
      if (index == INDEX_BIAS) begin
        bias <= rb_wdata;
      end
      if (scale_access) begin
        scale[index[2:0]] <= rb_wdata[15:0];
      end
      if (offset_access) begin
        offset[index[2:0]] <= rb_wdata[15:0];
      end
    end
  end

  assign hold_eof = request;

  // Stage words 0 to 2 of a support vector
  always_ff @(posedge clk) begin
    if (model_store) begin
      case (rb_addr[3:2])
        2'd0: staging[31:0] <= rb_wdata;
        2'd1: staging[63:32] <= rb_wdata;
        2'd2: staging[95:64] <= rb_wdata;
        default: ;
      endcase
    end
  end

  // Count frames between their eof pair and their score
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else if (eof_taken && !score_sent) begin
      in_flight <= in_flight + 2'd1;
    end else if (score_sent && !eof_taken) begin
      in_flight <= in_flight - 2'd1;
    end
  end

  // Open the window only after the request has held back eof for a full cycle. The pixel input registers the
  // request and reports a taken eof pair one cycle after it saw the request low, so wait two cycles for that pair
  // to be counted.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_held <= '0;
      window_open <= 1'b0;
    end else begin
      request_held <= {request_held[0], request};
      window_open <= request && request_held == 2'b11 && in_flight == '0;
    end
  end

  // Read the registers
  always_comb begin
    register_value = '0;
    case (index)
      INDEX_ID: register_value = ID_VALUE;
      INDEX_STATUS: register_value = {30'd0, in_flight != '0, window_open};
      INDEX_WINDOW: register_value = {31'd0, request};
      INDEX_NUM_VECTORS: register_value = {23'd0, num_vectors};
      INDEX_BIAS: register_value = bias;
      INDEX_FRAME_COUNT: register_value = frame_count;
      INDEX_LAST_SCORE: register_value = last_score;
      INDEX_LAST_TAG: register_value = {24'd0, last_tag};
      INDEX_LATENCY: register_value = {16'd0, latency};
      default: ;
    endcase
    if (scale_access) begin
      register_value = 32'($signed(scale[index[2:0]]));
    end
    if (offset_access) begin
      register_value = 32'($signed(offset[index[2:0]]));
    end
  end

  // Pick the addressed word of a model read
  always_comb begin
    case (rb_addr[3:2])
      2'd0: model_word = model_data[31:0];
      2'd1: model_word = model_data[63:32];
      2'd2: model_word = model_data[95:64];
      default: model_word = model_data[127:96];
    endcase
  end

  // Answer in the next cycle, or two cycles later for a model read
  always_ff @(posedge clk) begin
    if (reset) begin
      model_read_stage <= '0;
      rb_done <= 1'b0;
      rb_error <= 1'b0;
    end else begin
      model_read_stage <= {model_read_stage[0], model_read};
      rb_done <= (rb_valid && !model_read) || model_read_stage[1];
      rb_error <= rb_valid && access_denied;
    end
  end

  always_ff @(posedge clk) begin
    if (model_read_stage[1]) begin
      rb_rdata <= model_word;
    end else if (rb_valid) begin
      rb_rdata <= register_value;
    end
  end

  // Take the totals in the order 5, 4, 0, 1, 2, 3
  assign total_feature = (form_position < 3'd2) ? 3'd5 - form_position : form_position - 3'd2;
  assign total_take = form_position != 3'd6 && total_ready[total_feature];
  assign last_take = total_take && form_position == 3'd5;
  assign fusion_idle = !evaluating && !m_score_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      form_position <= '0;
      evaluating <= 1'b0;
      launch <= 1'b0;
    end else begin
      launch <= last_take;
      if (finish) begin
        form_position <= '0;
        evaluating <= 1'b0;
      end else if (total_take) begin
        form_position <= form_position + 3'd1;
        evaluating <= 1'b1;
      end
    end
  end

  assign vectors = (num_vectors > 9'(MAX_VECTORS)) ? 9'(MAX_VECTORS) : num_vectors;

  // Count the score latency from the last total settling, two cycles before it reaches this side
  always_ff @(posedge clk) begin
    if (total_moved) begin
      latency_count <= 16'd3;
    end else if (evaluating || total_ready != '0) begin
      latency_count <= latency_count + 16'd1;
    end
  end

  // Gate the formation and loop pipelines between evaluations
  vqm_clock_gate u_evaluation_gate (
    .clk         (clk),
    .enable      (reset || evaluating || total_take),
    .test_enable (scan_en),
    .gated_clk   (evaluation_clk)
  );

  vqm_fusion_form u_form (
    .clk         (evaluation_clk),
    .reset       (reset),
    .take        (total_take),
    .feature     (total_feature),
    .total_num   (total_num),
    .total_den   (total_den),
    .scale       (scale),
    .offset      (offset),
    .ratio_valid (ratio_valid),
    .log_ratio   (log_ratio),
    .ratio       (power),
    .features    (features)
  );

  // Share exp2 between formation and kernel. Their uses never overlap, because the last formation leaves it before
  // the loop's first kernel arrives.
  assign exponent = ratio_valid ? 23'(log_ratio) : kernel_exponent;

  vqm_exp2 #(
    .VALUE_BITS    (23),
    .FRACTION_BITS (12),
    .RESULT_BITS   (16)
  ) u_exp2 (
    .clk    (evaluation_clk),
    .value  (exponent),
    .result (power)
  );

  vqm_fusion_loop u_loop (
    .clk             (evaluation_clk),
    .reset           (reset),
    .launch          (launch),
    .vectors         (vectors),
    .bias            (bias),
    .features        (features),
    .kernel_exponent (kernel_exponent),
    .kernel          (power),
    .read_request    (read_request),
    .read_vector     (read_vector),
    .word_load       (word_load),
    .word            (model_data),
    .finish          (finish),
    .score           (score)
  );

  // Share the model memory between the loop and the register bus. The bus reaches it only while the window is
  // open, and the window stays shut while any frame is being evaluated.
  assign first_read = total_take && form_position == 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      model_enable <= 1'b0;
      model_write <= 1'b0;
      model_for_loop <= 1'b0;
      word_load <= 1'b0;
    end else begin
      model_enable <= first_read || read_request || model_read || (model_store && rb_addr[3:2] == 2'd3);
      model_write <= model_store && rb_addr[3:2] == 2'd3;
      model_for_loop <= first_read || read_request;
      word_load <= model_for_loop;
    end
  end

  always_ff @(posedge clk) begin
    if (first_read) begin
      model_address <= '0;
    end else if (read_request) begin
      model_address <= read_vector;
    end else if (rb_valid) begin
      model_address <= rb_addr[11:4];
    end
  end

  vqm_sram_256x128 u_model (
    .clk        (clk),
    .enable     (model_enable),
    .write      (model_write),
    .address    (model_address),
    .write_data ({rb_wdata, staging}),
    .read_data  (model_data)
  );

  // Hold the score until the rate controller takes it
  always_ff @(posedge clk) begin
    if (finish) begin
      m_score_data <= {total_tag, score};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_score_valid <= 1'b0;
      score_sent <= 1'b0;
    end else begin
      score_sent <= m_score_valid && m_score_ready;
      if (finish) begin
        m_score_valid <= 1'b1;
      end else if (m_score_ready) begin
        m_score_valid <= 1'b0;
      end
    end
  end

  // Record the score that was sent
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_count <= '0;
      last_score <= '0;
      last_tag <= '0;
      latency <= '0;
    end else if (score_sent) begin
      frame_count <= frame_count + 32'd1;
      last_score <= m_score_data[31:0];
      last_tag <= m_score_data[39:32];
      latency <= latency_count;
    end
  end

endmodule
