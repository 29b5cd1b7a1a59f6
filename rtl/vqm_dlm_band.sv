// Detail-loss restoration and band rows

module vqm_dlm_band (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               band_valid,
  input  logic [1:0]         band_level,
  input  logic               band_flush,
  input  logic [6:0]         band_column,
  input  logic [1:0]         band_bank,
  input  logic [1:0]         band_rows,
  input  logic               band_emit,
  input  logic               band_marker,
  input  logic signed [12:0] source_bands [3],
  input  logic signed [12:0] impaired_bands [3],

  // band-row memories
  output logic [2:0]         row_enable,
  output logic [2:0]         row_write,
  output logic [7:0]         row_address,
  output logic [63:0]        row_write_data,
  input  logic [63:0]        row_read_data [3],

  // three rows of one position
  output logic               column_valid,
  output logic [1:0]         column_level,
  output logic               column_flush,
  output logic [1:0]         column_rows,
  output logic               column_emit,
  output logic               column_marker,
  output logic [63:0]        middle_word,
  output logic [13:0]        upper_impairment,
  output logic [13:0]        lower_impairment
);

  logic               gated_clk;
  logic               busy;

  // stage 6, magnitudes
  logic               magnitude_valid;
  logic [1:0]         magnitude_level;
  logic               magnitude_flush;
  logic [6:0]         magnitude_column;
  logic [1:0]         magnitude_bank;
  logic [1:0]         magnitude_rows;
  logic               magnitude_emit;
  logic               magnitude_marker;
  logic [11:0]        source_magnitude [3];
  logic [11:0]        impaired_magnitude [3];
  logic [2:0]         same_sign;

  // stage 7, restoration
  logic               restore_valid;
  logic [1:0]         restore_level;
  logic               restore_flush;
  logic [6:0]         restore_column;
  logic [1:0]         restore_bank;
  logic [1:0]         restore_rows;
  logic               restore_emit;
  logic               restore_marker;
  logic [11:0]        restored [3];
  logic [11:0]        impairment [3];
  logic [13:0]        denominator;
  logic signed [12:0] excess [3];

  // stage 8, memory request
  logic               request_valid;
  logic [1:0]         request_level;
  logic               request_flush;
  logic [1:0]         request_bank;
  logic [1:0]         request_rows;
  logic               request_emit;
  logic               request_marker;
  logic [7:0]         next_address;
  logic [2:0]         new_row;
  logic [2:0]         middle_row;
  logic [2:0]         upper_row;

  // stage 9, memory read
  logic               read_valid;
  logic [1:0]         read_level;
  logic               read_flush;
  logic [1:0]         read_bank;
  logic [1:0]         read_rows;
  logic               read_emit;
  logic               read_marker;
  logic [13:0]        read_impairment;

  assign busy = reset | band_valid | magnitude_valid | restore_valid | request_valid | read_valid | column_valid;

  vqm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Take magnitudes and compare signs
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      magnitude_valid <= 1'b0;
      magnitude_marker <= 1'b0;
    end else begin
      magnitude_valid <= band_valid;
      magnitude_marker <= band_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    magnitude_level <= band_level;
    magnitude_flush <= band_flush;
    magnitude_column <= band_column;
    magnitude_bank <= band_bank;
    magnitude_rows <= band_rows;
    magnitude_emit <= band_emit;
    for (int b = 0; b < 3; b++) begin
      source_magnitude[b] <= 12'(source_bands[b][12] ? -source_bands[b] : source_bands[b]);
      impaired_magnitude[b] <= 12'(impaired_bands[b][12] ? -impaired_bands[b] : impaired_bands[b]);
      same_sign[b] <= (source_bands[b] > 0 && impaired_bands[b] > 0) || (source_bands[b] < 0 && impaired_bands[b] < 0);
    end
  end

  // Restore each band, keeping the smaller magnitude where the signs match
  for (genvar b = 0; b < 3; b++) begin : g_excess
    assign excess[b] = $signed({1'b0, impaired_magnitude[b]}) - $signed({1'b0, source_magnitude[b]});
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      restore_valid <= 1'b0;
      restore_marker <= 1'b0;
    end else begin
      restore_valid <= magnitude_valid;
      restore_marker <= magnitude_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    restore_level <= magnitude_level;
    restore_flush <= magnitude_flush;
    restore_column <= magnitude_column;
    restore_bank <= magnitude_bank;
    restore_rows <= magnitude_rows;
    restore_emit <= magnitude_emit;
    for (int b = 0; b < 3; b++) begin
      if (!same_sign[b]) begin
        restored[b] <= 12'd0;
        impairment[b] <= impaired_magnitude[b];
      end else if (excess[b] < 0) begin
        restored[b] <= impaired_magnitude[b];
        impairment[b] <= 12'd0;
      end else begin
        restored[b] <= source_magnitude[b];
        impairment[b] <= 12'(excess[b]);
      end
    end
    denominator <= 14'(source_magnitude[0]) + 14'(source_magnitude[1]) + 14'(source_magnitude[2]);
  end

  // Place each level in its own address range
  assign next_address = (restore_level == 2'd0) ? {1'b0, restore_column} :
                        (restore_level == 2'd1) ? {2'b10, restore_column[5:0]} :
                        (restore_level == 2'd2) ? {3'b110, restore_column[4:0]} :
                                                  {4'b1110, restore_column[3:0]};

  // Rotate the rows, writing row i to memory i mod 3 and reading rows i - 1 and i - 2 from the other two
  always_comb begin
    case (restore_bank)
      2'd0: new_row = 3'b001;
      2'd1: new_row = 3'b010;
      default: new_row = 3'b100;
    endcase
  end

  assign middle_row = {new_row[0], new_row[2:1]};
  assign upper_row = {new_row[1:0], new_row[2]};

  // Write the new position and read the two rows above it
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_marker <= 1'b0;
      row_enable <= '0;
      row_write <= '0;
    end else begin
      request_valid <= restore_valid;
      request_marker <= restore_marker;
      row_enable <= {3{restore_valid}} & (({3{~restore_flush}} & new_row) | ({3{restore_rows != 2'd0}} & middle_row) | ({3{restore_rows == 2'd2}} & upper_row));
      row_write <= {3{restore_valid & ~restore_flush}} & new_row;
    end
  end

  always_ff @(posedge gated_clk) begin
    request_level <= restore_level;
    request_flush <= restore_flush;
    request_bank <= restore_bank;
    request_rows <= restore_rows;
    request_emit <= restore_emit;
    row_address <= next_address;
    row_write_data[11:0] <= restored[0];
    row_write_data[23:12] <= restored[1];
    row_write_data[35:24] <= restored[2];
    row_write_data[49:36] <= 14'(impairment[0]) + 14'(impairment[1]) + 14'(impairment[2]);
    // Keep the denominator in the spare bits, since the position's term is sent one row later.
    row_write_data[63:50] <= denominator;
  end

  // Wait for the memories
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_marker <= 1'b0;
    end else begin
      read_valid <= request_valid;
      read_marker <= request_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_level <= request_level;
    read_flush <= request_flush;
    read_bank <= request_bank;
    read_rows <= request_rows;
    read_emit <= request_emit;
    read_impairment <= row_write_data[49:36];
  end

  // Capture rows i - 1 and i - 2
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      column_valid <= 1'b0;
      column_marker <= 1'b0;
    end else begin
      column_valid <= read_valid;
      column_marker <= read_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    column_level <= read_level;
    column_flush <= read_flush;
    column_rows <= read_rows;
    column_emit <= read_emit;
    lower_impairment <= read_impairment;
    case (read_bank)
      2'd0: begin
        middle_word <= row_read_data[2];
        upper_impairment <= row_read_data[1][49:36];
      end
      2'd1: begin
        middle_word <= row_read_data[0];
        upper_impairment <= row_read_data[2][49:36];
      end
      default: begin
        middle_word <= row_read_data[1];
        upper_impairment <= row_read_data[0][49:36];
      end
    endcase
  end

endmodule
