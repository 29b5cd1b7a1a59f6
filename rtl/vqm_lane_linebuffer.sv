// Lane line buffer

module vqm_lane_linebuffer (
  input  logic        clk,

  // one access per bank, driven from registers
  input  logic [4:0]  bank_enable,
  input  logic [4:0]  bank_write,
  input  logic [7:0]  bank_address,
  input  logic [99:0] write_sums,

  // read data, valid in the cycle after a read
  output logic [99:0] read_sums [5]
);

  for (genvar b = 0; b < 5; b++) begin : g_bank
    logic [127:0] read_data;

    vqm_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address),
      .write_data ({28'd0, write_sums}),
      .read_data  (read_data)
    );

    assign read_sums[b] = read_data[99:0];
  end

endmodule
