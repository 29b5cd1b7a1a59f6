// Detail-loss Haar split

module vqm_dlm_haar (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               op_valid,
  input  logic [1:0]         op_level,
  input  logic               op_flush,
  input  logic               op_odd_row,
  input  logic [6:0]         op_column,
  input  logic [39:0]        op_pixels,
  input  logic               op_last,
  input  logic [1:0]         op_bank,
  input  logic [1:0]         op_rows,
  input  logic               op_marker,
  input  logic [3:0]         width_code,

  // Haar-row memories
  output logic               haar0_enable,
  output logic               haar1_enable,
  output logic               haar_write,
  output logic [7:0]         haar_address,
  output logic [63:0]        haar_write_data,
  // Haar words use bits 39:0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        haar0_read_data,
  input  logic [63:0]        haar1_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // next level's pixels
  output logic               ll_valid,
  output logic               ll_eos,
  output logic [1:0]         ll_level,
  output logic [19:0]        ll_pixel,
  output logic [6:0]         ll_column,
  output logic               ll_last,

  // bands of one position
  output logic               band_valid,
  output logic [1:0]         band_level,
  output logic               band_flush,
  output logic [6:0]         band_column,
  output logic [1:0]         band_bank,
  output logic [1:0]         band_rows,
  output logic               band_emit,
  output logic               band_marker,
  output logic signed [12:0] source_bands [3],
  output logic signed [12:0] impaired_bands [3]
);

  logic               gated_clk;
  logic               busy;

  // stage 1, memory request
  logic               request_valid;
  logic [1:0]         request_level;
  logic               request_flush;
  logic               request_odd_row;
  logic [6:0]         request_column;
  logic [39:0]        request_pixels;
  logic               request_last;
  logic [1:0]         request_bank;
  logic [1:0]         request_rows;
  logic               request_marker;

  // stage 2, memory read
  logic               read_valid;
  logic [1:0]         read_level;
  logic               read_flush;
  logic [6:0]         read_column;
  logic               read_last;
  logic [1:0]         read_bank;
  logic [1:0]         read_rows;
  logic               read_emit;
  logic               read_marker;
  logic [10:0]        read_sum [2];
  logic signed [10:0] read_difference [2];

  // stage 3, upper row captured
  logic               upper_valid;
  logic [1:0]         upper_level;
  logic               upper_flush;
  logic [6:0]         upper_column;
  logic               upper_last;
  logic [1:0]         upper_bank;
  logic [1:0]         upper_rows;
  logic               upper_emit;
  logic               upper_marker;
  logic [39:0]        upper_pixels;
  logic [10:0]        lower_sum [2];
  logic signed [10:0] lower_difference [2];

  // stage 4, pair sums
  logic               pair_valid;
  logic [1:0]         pair_level;
  logic               pair_flush;
  logic [6:0]         pair_column;
  logic               pair_last;
  logic [1:0]         pair_bank;
  logic [1:0]         pair_rows;
  logic               pair_emit;
  logic               pair_marker;
  logic [10:0]        top_sum [2];
  logic signed [10:0] top_difference [2];
  logic [10:0]        bottom_sum [2];
  logic signed [10:0] bottom_difference [2];

  // stage 5, bands
  logic [9:0]         low_band [2];

  logic [6:0]         centre;
  logic [3:0]         centre_group;
  logic               interior;

  assign busy = reset | op_valid | request_valid | read_valid | upper_valid | pair_valid | band_valid;

  vqm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Register the memory request
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_marker <= 1'b0;
      haar0_enable <= 1'b0;
      haar1_enable <= 1'b0;
    end else begin
      request_valid <= op_valid;
      request_marker <= op_valid & op_marker;
      haar0_enable <= op_valid & ~op_flush & (op_level == 2'd0);
      haar1_enable <= op_valid & ~op_flush & (op_level != 2'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    request_level <= op_level;
    request_flush <= op_flush;
    request_odd_row <= op_odd_row;
    request_column <= op_column;
    request_pixels <= op_pixels;
    request_last <= op_last;
    request_bank <= op_bank;
    request_rows <= op_rows;
  end

  // Place each level in its own address range
  assign haar_address = (request_level == 2'd0) ? {1'b0, request_column} :
                        (request_level == 2'd1) ? {2'b00, request_column[5:0]} :
                        (request_level == 2'd2) ? {3'b010, request_column[4:0]} :
                                                  {4'b0110, request_column[3:0]};

  // Write the even row, read it back for the odd row
  assign haar_write = ~request_odd_row;
  assign haar_write_data = {24'd0, request_pixels};

  // Find the interior of the centre that this position completes
  assign centre = request_column - 7'd1;

  assign centre_group = (request_level == 2'd0) ? centre[6:3] :
                        (request_level == 2'd1) ? centre[5:2] :
                        (request_level == 2'd2) ? centre[4:1] :
                                                  centre[3:0];

  assign interior = (centre_group != 4'd0) & (centre_group < width_code);

  // Wait for the memory, sum the lower pair
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_marker <= 1'b0;
    end else begin
      read_valid <= request_valid & (request_flush | request_odd_row);
      read_marker <= request_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_level <= request_level;
    read_flush <= request_flush;
    read_column <= request_column;
    read_last <= request_last;
    read_bank <= request_bank;
    read_rows <= request_rows;
    read_emit <= interior & (request_rows != 2'd0);
    for (int p = 0; p < 2; p++) begin
      read_sum[p] <= 11'(request_pixels[10 * p +: 10]) + 11'(request_pixels[20 + 10 * p +: 10]);
      read_difference[p] <= $signed(11'(request_pixels[10 * p +: 10])) - $signed(11'(request_pixels[20 + 10 * p +: 10]));
    end
  end

  // Capture the upper pair
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      upper_valid <= 1'b0;
      upper_marker <= 1'b0;
    end else begin
      upper_valid <= read_valid;
      upper_marker <= read_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    upper_level <= read_level;
    upper_flush <= read_flush;
    upper_column <= read_column;
    upper_last <= read_last;
    upper_bank <= read_bank;
    upper_rows <= read_rows;
    upper_emit <= read_emit;
    upper_pixels <= (read_level == 2'd0) ? haar0_read_data[39:0] : haar1_read_data[39:0];
    for (int p = 0; p < 2; p++) begin
      lower_sum[p] <= read_sum[p];
      lower_difference[p] <= read_difference[p];
    end
  end

  // Sum the upper pair
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pair_marker <= 1'b0;
    end else begin
      pair_valid <= upper_valid;
      pair_marker <= upper_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    pair_level <= upper_level;
    pair_flush <= upper_flush;
    pair_column <= upper_column;
    pair_last <= upper_last;
    pair_bank <= upper_bank;
    pair_rows <= upper_rows;
    pair_emit <= upper_emit;
    for (int p = 0; p < 2; p++) begin
      top_sum[p] <= 11'(upper_pixels[10 * p +: 10]) + 11'(upper_pixels[20 + 10 * p +: 10]);
      top_difference[p] <= $signed(11'(upper_pixels[10 * p +: 10])) - $signed(11'(upper_pixels[20 + 10 * p +: 10]));
      bottom_sum[p] <= lower_sum[p];
      bottom_difference[p] <= lower_difference[p];
    end
  end

  // Split into the low band and three detail bands
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      band_valid <= 1'b0;
      band_marker <= 1'b0;
    end else begin
      band_valid <= pair_valid;
      band_marker <= pair_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    band_level <= pair_level;
    band_flush <= pair_flush;
    band_column <= pair_column;
    band_bank <= pair_bank;
    band_rows <= pair_rows;
    band_emit <= pair_emit;
    ll_last <= pair_last;
    for (int p = 0; p < 2; p++) begin
      low_band[p] <= 10'((12'(top_sum[p]) + 12'(bottom_sum[p]) + 12'd2) >> 2);
    end
    source_bands[0] <= $signed(13'(top_sum[0])) - $signed(13'(bottom_sum[0]));
    source_bands[1] <= 13'(top_difference[0]) + 13'(bottom_difference[0]);
    source_bands[2] <= 13'(top_difference[0]) - 13'(bottom_difference[0]);
    impaired_bands[0] <= $signed(13'(top_sum[1])) - $signed(13'(bottom_sum[1]));
    impaired_bands[1] <= 13'(top_difference[1]) + 13'(bottom_difference[1]);
    impaired_bands[2] <= 13'(top_difference[1]) - 13'(bottom_difference[1]);
  end

  // Pass the low band and the end of stripe to the next level
  assign ll_valid = band_valid & ~band_flush & (band_level != 2'd3);
  assign ll_eos = band_valid & band_flush & (band_column == 7'd0) & (band_level != 2'd3);
  assign ll_level = band_level;
  assign ll_pixel = {low_band[1], low_band[0]};
  assign ll_column = band_column;

endmodule
