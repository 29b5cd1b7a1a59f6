// Lane horizontal filter

module vqm_lane_hfilter (
  input  logic         clk,
  input  logic         rst,

  // beats in
  input  logic         in_valid,
  input  logic [1:0]   in_scale,
  input  logic [9:0]   in_x,
  input  logic [9:0]   in_y,
  input  logic [7:0]   in_column,
  input  logic         in_first_row,
  input  logic         in_flush,

  // pipeline activity for the clock gate
  output logic         active,

  // horizontal sums, one item a beat, with the line-buffer access
  output logic         item_valid,
  output logic [1:0]   item_scale,
  output logic [2:0]   item_class,
  output logic [2:0]   item_bank,
  output logic [7:0]   item_column,
  output logic         item_odd_row,
  output logic         item_last_column,
  output logic         item_interior,
  output logic         item_last_interior,
  output logic [99:0]  item_sums,
  output logic [4:0]   bank_enable,
  output logic [4:0]   bank_write,
  output logic [7:0]   bank_address
);

  import vqm_pkg::*;

  // Tap patterns by the beat's column: the window of column c - 2 sits on the last five samples, except near the
  // row edges, where it mirrors, and beats 0 and 1 of a row finish the previous row's last two windows.
  localparam logic [2:0] TAPS_NORMAL = 3'd0;
  localparam logic [2:0] TAPS_START0 = 3'd1;
  localparam logic [2:0] TAPS_START1 = 3'd2;
  localparam logic [2:0] TAPS_DRAIN0 = 3'd3;
  localparam logic [2:0] TAPS_DRAIN1 = 3'd4;

  // input register
  logic         beat_valid;
  logic [1:0]   beat_scale;
  logic [9:0]   beat_x;
  logic [9:0]   beat_y;
  logic [7:0]   beat_column;
  logic         beat_first_row;
  logic         beat_flush;

  // row state of each scale
  logic [2:0]   row_class [4];
  logic [2:0]   row_bank [4];
  logic         row_odd [4];
  logic [7:0]   running_column [4];
  logic [7:0]   last_column [4];

  // stage 1
  logic         product_beat;
  logic         product_item;
  logic [1:0]   product_scale;
  logic [2:0]   product_taps;
  logic [2:0]   product_class;
  logic [2:0]   product_bank;
  logic         product_odd;
  logic [7:0]   product_column;
  logic [7:0]   product_edge;
  logic [79:0]  product_sample;

  // stage 2
  logic         partial_valid;
  logic [1:0]   partial_scale;
  logic [2:0]   partial_class;
  logic [2:0]   partial_bank;
  logic         partial_odd;
  logic [7:0]   partial_column;
  logic         partial_last_column;
  logic         partial_interior;
  logic         partial_last_interior;
  logic [7:0]   partial_address;
  logic [4:0]   partial_reads;
  logic [4:0]   partial_writes;

  // Register the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_scale <= in_scale;
    beat_x <= in_x;
    beat_y <= in_y;
    beat_column <= in_column;
    beat_first_row <= in_first_row;
    beat_flush <= in_flush;
  end

  // Advance the row state at column 2, where the items of a new row begin
  logic [2:0] current_class;
  logic [2:0] current_bank;
  logic       current_odd;
  logic [7:0] current_running;
  logic [2:0] next_class;
  logic [2:0] next_bank;
  logic       row_starts;

  assign current_class = row_class[beat_scale];
  assign current_bank = row_bank[beat_scale];
  assign current_odd = row_odd[beat_scale];
  assign current_running = running_column[beat_scale];
  assign row_starts = beat_valid && beat_column == 8'd2;

  always_comb begin
    if (beat_first_row) begin
      next_class = ROW_FIRST;
    end else if (beat_flush) begin
      next_class = (current_class == ROW_FLUSH0) ? ROW_FLUSH1 : ROW_FLUSH0;
    end else if (current_class == ROW_NORMAL || current_class == ROW_FLUSH0 || current_class == ROW_FLUSH1) begin
      next_class = ROW_NORMAL;
    end else begin
      next_class = current_class + 3'd1;
    end
  end

  always_comb begin
    if (beat_first_row || current_bank == 3'd4) begin
      next_bank = 3'd0;
    end else begin
      next_bank = current_bank + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        row_class[s] <= ROW_FIRST;
        row_bank[s] <= 3'd0;
        row_odd[s] <= 1'b0;
      end else if (row_starts && beat_scale == 2'(s)) begin
        row_class[s] <= next_class;
        row_bank[s] <= next_bank;
        row_odd[s] <= !beat_first_row && !current_odd;
      end
    end
  end

  // Track the row width: the running column ends each row at W_s - 1
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (beat_valid && beat_scale == 2'(s) && beat_column >= 8'd2) begin
        running_column[s] <= beat_column;
      end
      if (row_starts && beat_scale == 2'(s)) begin
        last_column[s] <= running_column[s];
      end
    end
  end

  // Describe the item that this beat completes
  always_ff @(posedge clk) begin
    if (rst) begin
      product_beat <= 1'b0;
      product_item <= 1'b0;
    end else begin
      product_beat <= beat_valid;
      product_item <= beat_valid && (beat_column >= 8'd2 || !beat_first_row);
    end
  end

  always_ff @(posedge clk) begin
    product_scale <= beat_scale;
    product_class <= row_starts ? next_class : current_class;
    product_bank <= row_starts ? next_bank : current_bank;
    product_odd <= row_starts ? (!beat_first_row && !current_odd) : current_odd;
    product_edge <= (beat_column <= 8'd2) ? current_running : last_column[beat_scale];
    case (beat_column)
      8'd0: begin
        product_taps <= TAPS_DRAIN0;
        product_column <= current_running - 8'd1;
      end
      8'd1: begin
        product_taps <= TAPS_DRAIN1;
        product_column <= current_running;
      end
      8'd2: begin
        product_taps <= TAPS_START0;
        product_column <= 8'd0;
      end
      8'd3: begin
        product_taps <= TAPS_START1;
        product_column <= 8'd1;
      end
      default: begin
        product_taps <= TAPS_NORMAL;
        product_column <= beat_column - 8'd2;
      end
    endcase
  end

  // Form the products
  always_ff @(posedge clk) begin
    product_sample[9:0] <= beat_x;
    product_sample[19:10] <= beat_y;
    product_sample[39:20] <= beat_x * beat_x;
    product_sample[59:40] <= beat_y * beat_y;
    product_sample[79:60] <= beat_x * beat_y;
  end

  // Filter each quantity through its own taps
  for (genvar q = 0; q < 5; q++) begin : g_quantity
    localparam int IN_BITS = (q < 2) ? 10 : 20;
    localparam int IN_OFFSET = (q < 2) ? 10 * q : 20 * q - 20;
    localparam int OUT_BITS = IN_BITS + 4;
    localparam int OUT_OFFSET = (q < 2) ? 14 * q : 24 * q - 20;

    logic [IN_BITS-1:0]  history [4][4];
    logic [IN_BITS-1:0]  sample;
    logic [IN_BITS-1:0]  tap0;
    logic [IN_BITS-1:0]  tap1;
    logic [IN_BITS-1:0]  tap2;
    logic [IN_BITS-1:0]  tap3;
    logic [IN_BITS-1:0]  tap4;
    logic [OUT_BITS-1:0] row [6];
    logic [OUT_BITS-1:0] first_sum;
    logic [OUT_BITS-1:0] first_carry;
    logic [OUT_BITS-1:0] second_sum;
    logic [OUT_BITS-1:0] second_carry;
    logic [OUT_BITS-1:0] third_sum;
    logic [OUT_BITS-1:0] third_carry;
    logic [OUT_BITS-1:0] window_sum;
    logic [OUT_BITS-1:0] window_carry;
    logic [OUT_BITS-1:0] window_sum_q;
    logic [OUT_BITS-1:0] window_carry_q;

    assign sample = product_sample[IN_OFFSET +: IN_BITS];

    // Select the taps, history[s][k] holding the sample k + 1 beats back
    always_comb begin
      tap0 = history[product_scale][3];
      tap1 = history[product_scale][2];
      tap2 = history[product_scale][1];
      tap3 = history[product_scale][0];
      tap4 = sample;
      case (product_taps)
        TAPS_START0: begin
          tap0 = sample;
          tap1 = history[product_scale][0];
        end
        TAPS_START1: begin
          tap0 = history[product_scale][1];
        end
        TAPS_DRAIN0: begin
          tap4 = history[product_scale][1];
        end
        TAPS_DRAIN1: begin
          tap3 = history[product_scale][2];
          tap4 = history[product_scale][3];
        end
        default: begin
        end
      endcase
    end

    // Weights 1 4 6 4 1 as six rows, compressed to two
    assign row[0] = OUT_BITS'(tap0);
    assign row[1] = OUT_BITS'(tap4);
    assign row[2] = OUT_BITS'({tap1, 2'd0});
    assign row[3] = OUT_BITS'({tap3, 2'd0});
    assign row[4] = OUT_BITS'({tap2, 2'd0});
    assign row[5] = OUT_BITS'({tap2, 1'b0});

    assign first_sum = row[0] ^ row[1] ^ row[2];
    assign first_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign second_sum = row[3] ^ row[4] ^ row[5];
    assign second_carry = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    assign third_sum = first_sum ^ first_carry ^ second_sum;
    assign third_carry = ((first_sum & first_carry) | (first_sum & second_sum) | (first_carry & second_sum)) << 1;
    assign window_sum = third_sum ^ third_carry ^ second_carry;
    assign window_carry = ((third_sum & third_carry) | (third_sum & second_carry) | (third_carry & second_carry)) << 1;

    always_ff @(posedge clk) begin
      window_sum_q <= window_sum;
      window_carry_q <= window_carry;
    end

    // Shift the scale's history
    always_ff @(posedge clk) begin
      for (int s = 0; s < 4; s++) begin
        if (product_beat && product_scale == 2'(s)) begin
          history[s][0] <= sample;
          history[s][1] <= history[s][0];
          history[s][2] <= history[s][1];
          history[s][3] <= history[s][2];
        end
      end
    end

    // Add the two rows
    always_ff @(posedge clk) begin
      item_sums[OUT_OFFSET +: OUT_BITS] <= window_sum_q + window_carry_q;
    end
  end

  // Place the item in the line buffer and flag its column
  logic [7:0] interior_margin;
  logic [7:0] interior_last;

  assign interior_margin = 8'd16 >> product_scale;
  assign interior_last = product_edge - interior_margin;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_item;
    end
  end

  always_ff @(posedge clk) begin
    partial_scale <= product_scale;
    partial_class <= product_class;
    partial_bank <= product_bank;
    partial_odd <= product_odd;
    partial_column <= product_column;
    partial_last_column <= product_column == product_edge;
    partial_interior <= product_column >= interior_margin && product_column <= interior_last;
    partial_last_interior <= product_column == interior_last;
    case (product_scale)
      2'd0: partial_address <= product_column;
      2'd1: partial_address <= {1'b0, product_column[6:0]};
      2'd2: partial_address <= {2'b10, product_column[5:0]};
      default: partial_address <= {3'b110, product_column[4:0]};
    endcase
    for (int b = 0; b < 5; b++) begin
      partial_writes[b] <= product_bank == 3'(b) && product_class != ROW_FLUSH0 && product_class != ROW_FLUSH1;
      partial_reads[b] <= product_bank != 3'(b) && product_class != ROW_FIRST && product_class != ROW_SECOND;
    end
  end

  // Drive the line buffer from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      item_valid <= partial_valid;
      bank_enable <= partial_valid ? (partial_reads | partial_writes) : 5'd0;
      bank_write <= partial_valid ? partial_writes : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    item_scale <= partial_scale;
    item_class <= partial_class;
    item_bank <= partial_bank;
    item_column <= partial_column;
    item_odd_row <= partial_odd;
    item_last_column <= partial_last_column;
    item_interior <= partial_interior;
    item_last_interior <= partial_last_interior;
    bank_address <= partial_address;
  end

  assign active = beat_valid || product_beat || partial_valid || item_valid;

endmodule
