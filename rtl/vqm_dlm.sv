// Detail-loss unit

module vqm_dlm (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // pixel bus
  input  logic        px_valid,
  input  logic [9:0]  px_x,
  input  logic [9:0]  px_y,
  input  logic [7:0]  px_col,
  input  logic        px_first_row,
  input  logic        px_last_col,
  input  logic        px_eos,
  input  logic        px_eof,

  // register bus, writes ignored in this release
  input  logic        rb_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rb_write,
  input  logic [12:2] rb_addr,
  input  logic [31:0] rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rb_done,
  output logic [31:0] rb_rdata,
  output logic        rb_error,

  // detail-loss terms
  output logic        dlm_valid,
  output logic [15:0] dlm_num,
  output logic [15:0] dlm_den,
  output logic        dlm_flush_done,
  output logic        dlm_frame_done
);

  // pixel queues to Haar split
  logic               op_valid;
  logic [1:0]         op_level;
  logic               op_flush;
  logic               op_odd_row;
  logic [6:0]         op_column;
  logic [39:0]        op_pixels;
  logic               op_last;
  logic [1:0]         op_bank;
  logic [1:0]         op_rows;
  logic               op_marker;
  logic               frame_end;
  logic [3:0]         width_code;

  // Haar split to the next level
  logic               ll_valid;
  logic               ll_eos;
  logic [1:0]         ll_level;
  logic [19:0]        ll_pixel;
  logic [6:0]         ll_column;
  logic               ll_last;

  // Haar-row memories
  logic               haar0_enable;
  logic               haar1_enable;
  logic               haar_write;
  logic [7:0]         haar_address;
  logic [63:0]        haar_write_data;
  logic [63:0]        haar0_read_data;
  logic [63:0]        haar1_read_data;

  // Haar split to restoration
  logic               band_valid;
  logic [1:0]         band_level;
  logic               band_flush;
  logic [6:0]         band_column;
  logic [1:0]         band_bank;
  logic [1:0]         band_rows;
  logic               band_emit;
  logic               band_marker;
  logic signed [12:0] source_bands [3];
  logic signed [12:0] impaired_bands [3];

  // band-row memories
  logic [2:0]         row_enable;
  logic [2:0]         row_write;
  logic [7:0]         row_address;
  logic [63:0]        row_write_data;
  logic [63:0]        row_read_data [3];

  // band rows to masking
  logic               column_valid;
  logic [1:0]         column_level;
  logic               column_flush;
  logic [1:0]         column_rows;
  logic               column_emit;
  logic               column_marker;
  logic [63:0]        middle_word;
  logic [13:0]        upper_impairment;
  logic [13:0]        lower_impairment;

  // Answer register accesses with zero
  always_ff @(posedge clk) begin
    if (reset) begin
      rb_done <= 1'b0;
    end else begin
      rb_done <= rb_valid;
    end
  end

  assign rb_rdata = 32'd0;
  assign rb_error = 1'b0;

  vqm_dlm_issue u_issue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .px_valid     (px_valid),
    .px_x         (px_x),
    .px_y         (px_y),
    .px_col       (px_col),
    .px_first_row (px_first_row),
    .px_last_col  (px_last_col),
    .px_eos       (px_eos),
    .px_eof       (px_eof),
    .ll_valid     (ll_valid),
    .ll_eos       (ll_eos),
    .ll_level     (ll_level),
    .ll_pixel     (ll_pixel),
    .ll_column    (ll_column),
    .ll_last      (ll_last),
    .op_valid     (op_valid),
    .op_level     (op_level),
    .op_flush     (op_flush),
    .op_odd_row   (op_odd_row),
    .op_column    (op_column),
    .op_pixels    (op_pixels),
    .op_last      (op_last),
    .op_bank      (op_bank),
    .op_rows      (op_rows),
    .op_marker    (op_marker),
    .frame_end    (frame_end),
    .width_code   (width_code)
  );

  vqm_dlm_haar u_haar (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_level        (op_level),
    .op_flush        (op_flush),
    .op_odd_row      (op_odd_row),
    .op_column       (op_column),
    .op_pixels       (op_pixels),
    .op_last         (op_last),
    .op_bank         (op_bank),
    .op_rows         (op_rows),
    .op_marker       (op_marker),
    .width_code      (width_code),
    .haar0_enable    (haar0_enable),
    .haar1_enable    (haar1_enable),
    .haar_write      (haar_write),
    .haar_address    (haar_address),
    .haar_write_data (haar_write_data),
    .haar0_read_data (haar0_read_data),
    .haar1_read_data (haar1_read_data),
    .ll_valid        (ll_valid),
    .ll_eos          (ll_eos),
    .ll_level        (ll_level),
    .ll_pixel        (ll_pixel),
    .ll_column       (ll_column),
    .ll_last         (ll_last),
    .band_valid      (band_valid),
    .band_level      (band_level),
    .band_flush      (band_flush),
    .band_column     (band_column),
    .band_bank       (band_bank),
    .band_rows       (band_rows),
    .band_emit       (band_emit),
    .band_marker     (band_marker),
    .source_bands    (source_bands),
    .impaired_bands  (impaired_bands)
  );

  // Haar rows, level 1
  vqm_sram_256x64 u_haar_row0 (
    .clk        (clk),
    .enable     (haar0_enable),
    .write      (haar_write),
    .address    (haar_address),
    .write_data (haar_write_data),
    .read_data  (haar0_read_data)
  );

  // Haar rows, levels 2 to 4
  vqm_sram_256x64 u_haar_row1 (
    .clk        (clk),
    .enable     (haar1_enable),
    .write      (haar_write),
    .address    (haar_address),
    .write_data (haar_write_data),
    .read_data  (haar1_read_data)
  );

  vqm_dlm_band u_band (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .band_valid       (band_valid),
    .band_level       (band_level),
    .band_flush       (band_flush),
    .band_column      (band_column),
    .band_bank        (band_bank),
    .band_rows        (band_rows),
    .band_emit        (band_emit),
    .band_marker      (band_marker),
    .source_bands     (source_bands),
    .impaired_bands   (impaired_bands),
    .row_enable       (row_enable),
    .row_write        (row_write),
    .row_address      (row_address),
    .row_write_data   (row_write_data),
    .row_read_data    (row_read_data),
    .column_valid     (column_valid),
    .column_level     (column_level),
    .column_flush     (column_flush),
    .column_rows      (column_rows),
    .column_emit      (column_emit),
    .column_marker    (column_marker),
    .middle_word      (middle_word),
    .upper_impairment (upper_impairment),
    .lower_impairment (lower_impairment)
  );

  // Band rows, rotating by row
  vqm_sram_256x64 u_band_row0 (
    .clk        (clk),
    .enable     (row_enable[0]),
    .write      (row_write[0]),
    .address    (row_address),
    .write_data (row_write_data),
    .read_data  (row_read_data[0])
  );

  vqm_sram_256x64 u_band_row1 (
    .clk        (clk),
    .enable     (row_enable[1]),
    .write      (row_write[1]),
    .address    (row_address),
    .write_data (row_write_data),
    .read_data  (row_read_data[1])
  );

  vqm_sram_256x64 u_band_row2 (
    .clk        (clk),
    .enable     (row_enable[2]),
    .write      (row_write[2]),
    .address    (row_address),
    .write_data (row_write_data),
    .read_data  (row_read_data[2])
  );

  vqm_dlm_mask u_mask (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .column_valid     (column_valid),
    .column_level     (column_level),
    .column_flush     (column_flush),
    .column_rows      (column_rows),
    .column_emit      (column_emit),
    .column_marker    (column_marker),
    .frame_end        (frame_end),
    .middle_word      (middle_word),
    .upper_impairment (upper_impairment),
    .lower_impairment (lower_impairment),
    .dlm_valid        (dlm_valid),
    .dlm_num          (dlm_num),
    .dlm_den          (dlm_den),
    .dlm_flush_done   (dlm_flush_done),
    .dlm_frame_done   (dlm_frame_done)
  );

endmodule
