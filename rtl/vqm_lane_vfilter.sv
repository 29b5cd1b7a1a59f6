// Lane vertical filter

module vqm_lane_vfilter (
  input  logic         clk,
  input  logic         rst,

  // items from the horizontal filter
  input  logic         item_valid,
  input  logic [1:0]   item_scale,
  input  logic [2:0]   item_class,
  input  logic [2:0]   item_bank,
  input  logic [7:0]   item_column,
  input  logic         item_odd_row,
  input  logic         item_last_column,
  input  logic         item_interior,
  input  logic         item_last_interior,
  input  logic [99:0]  item_sums,

  // line-buffer read data
  input  logic [99:0]  read_sums [5],

  // pipeline activity for the clock gate
  output logic         active,

  // window sums
  output logic         mu_valid,
  output logic [1:0]   mu_scale,
  output logic [7:0]   mu_column,
  output logic         mu_first_row,
  output logic         mu_last_row,
  output logic         mu_odd_row,
  output logic         mu_last_column,
  output logic         mu_interior,
  output logic         mu_last_interior,
  output logic [119:0] window_sums
);

  import vqm_pkg::*;

  // Source 5 of a tap is the current row, sources 0 to 4 are the banks
  localparam int CURRENT = 5;

  // stage held over the line-buffer access
  logic         access_valid;
  logic [1:0]   access_scale;
  logic [2:0]   access_class;
  logic [7:0]   access_column;
  logic         access_odd_row;
  logic         access_last_column;
  logic         access_interior;
  logic         access_last_interior;
  logic [99:0]  access_sums;
  logic [5:0]   access_select [5];

  // partial sums
  logic         partial_valid;
  logic [1:0]   partial_scale;
  logic [2:0]   partial_class;
  logic [7:0]   partial_column;
  logic         partial_odd_row;
  logic         partial_last_column;
  logic         partial_interior;
  logic         partial_last_interior;

  // Bank holding the row k rows above the item's row
  function automatic int bank_above(input logic [2:0] bank, input int k);
    return (int'(bank) + 5 - k) % 5;
  endfunction

  // Choose the tap sources for the row class, with the top and bottom mirror
  logic [5:0] select [5];

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      select[t] = '0;
    end
    case (item_class)
      ROW_THIRD: begin
        select[0][CURRENT] = 1'b1;
        select[1][bank_above(item_bank, 1)] = 1'b1;
        select[2][bank_above(item_bank, 2)] = 1'b1;
        select[3][bank_above(item_bank, 1)] = 1'b1;
        select[4][CURRENT] = 1'b1;
      end
      ROW_FOURTH: begin
        select[0][bank_above(item_bank, 2)] = 1'b1;
        select[1][bank_above(item_bank, 3)] = 1'b1;
        select[2][bank_above(item_bank, 2)] = 1'b1;
        select[3][bank_above(item_bank, 1)] = 1'b1;
        select[4][CURRENT] = 1'b1;
      end
      ROW_FLUSH0: begin
        select[0][bank_above(item_bank, 4)] = 1'b1;
        select[1][bank_above(item_bank, 3)] = 1'b1;
        select[2][bank_above(item_bank, 2)] = 1'b1;
        select[3][bank_above(item_bank, 1)] = 1'b1;
        select[4][bank_above(item_bank, 2)] = 1'b1;
      end
      ROW_FLUSH1: begin
        select[0][bank_above(item_bank, 4)] = 1'b1;
        select[1][bank_above(item_bank, 3)] = 1'b1;
        select[2][bank_above(item_bank, 2)] = 1'b1;
        select[3][bank_above(item_bank, 3)] = 1'b1;
        select[4][bank_above(item_bank, 4)] = 1'b1;
      end
      default: begin
        select[0][bank_above(item_bank, 4)] = 1'b1;
        select[1][bank_above(item_bank, 3)] = 1'b1;
        select[2][bank_above(item_bank, 2)] = 1'b1;
        select[3][bank_above(item_bank, 1)] = 1'b1;
        select[4][CURRENT] = 1'b1;
      end
    endcase
  end

  // Hold the item over the line-buffer access
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= item_valid && item_class != ROW_FIRST && item_class != ROW_SECOND;
    end
  end

  always_ff @(posedge clk) begin
    access_scale <= item_scale;
    access_class <= item_class;
    access_column <= item_column;
    access_odd_row <= item_odd_row;
    access_last_column <= item_last_column;
    access_interior <= item_interior;
    access_last_interior <= item_last_interior;
    access_sums <= item_sums;
    for (int t = 0; t < 5; t++) begin
      access_select[t] <= select[t];
    end
  end

  // Filter each quantity over the five rows
  for (genvar q = 0; q < 5; q++) begin : g_quantity
    localparam int IN_BITS = (q < 2) ? 14 : 24;
    localparam int IN_OFFSET = (q < 2) ? 14 * q : 24 * q - 20;
    localparam int OUT_BITS = IN_BITS + 4;
    localparam int OUT_OFFSET = (q < 2) ? 18 * q : 28 * q - 20;

    logic [IN_BITS-1:0]  tap [5];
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

    // Select each tap from the banks and the current row
    always_comb begin
      for (int t = 0; t < 5; t++) begin
        tap[t] = access_select[t][CURRENT] ? access_sums[IN_OFFSET +: IN_BITS] : '0;
        for (int b = 0; b < 5; b++) begin
          tap[t] = tap[t] | (access_select[t][b] ? read_sums[b][IN_OFFSET +: IN_BITS] : '0);
        end
      end
    end

    // Weights 1 4 6 4 1 as six rows, compressed to two before the read data's cycle ends
    assign row[0] = OUT_BITS'(tap[0]);
    assign row[1] = OUT_BITS'(tap[4]);
    assign row[2] = OUT_BITS'({tap[1], 2'd0});
    assign row[3] = OUT_BITS'({tap[3], 2'd0});
    assign row[4] = OUT_BITS'({tap[2], 2'd0});
    assign row[5] = OUT_BITS'({tap[2], 1'b0});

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

    // Add the two rows
    always_ff @(posedge clk) begin
      window_sums[OUT_OFFSET +: OUT_BITS] <= window_sum_q + window_carry_q;
    end
  end

  // Carry the item's flags
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      mu_valid <= 1'b0;
    end else begin
      partial_valid <= access_valid;
      mu_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_scale <= access_scale;
    partial_class <= access_class;
    partial_column <= access_column;
    partial_odd_row <= access_odd_row;
    partial_last_column <= access_last_column;
    partial_interior <= access_interior;
    partial_last_interior <= access_last_interior;
    mu_scale <= partial_scale;
    mu_column <= partial_column;
    mu_first_row <= partial_class == ROW_THIRD;
    mu_last_row <= partial_class == ROW_FLUSH1;
    mu_odd_row <= partial_odd_row;
    mu_last_column <= partial_last_column;
    mu_interior <= partial_interior;
    mu_last_interior <= partial_last_interior;
  end

  assign active = access_valid || partial_valid || mu_valid;

endmodule
