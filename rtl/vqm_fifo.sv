// Register FIFO

module vqm_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // write side
  input  logic                       in_valid,
  input  logic [WIDTH-1:0]           in_data,
  output logic                       in_ready,

  // read side, registered
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  input  logic                       out_ready,

  // entries held, output register included
  output logic [$clog2(DEPTH+1)-1:0] level
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    push;
  logic                    load;
  logic                    fifo_clk;

  assign in_ready = stored != (POINTER_BITS + 1)'(DEPTH);
  assign push = in_valid && in_ready;
  assign load = stored != '0 && (!out_valid || out_ready);

  // Run the clock while entries move or the reset acts
  vqm_clock_gate u_gate (
    .clk         (clk),
    .enable      (push || load || (out_valid && out_ready) || rst),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  // Write the storage
  always_ff @(posedge fifo_clk) begin
    if (push) begin
      storage[write_pointer] <= in_data;
    end
  end

  // Move the pointers and the count
  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(load);
    end
  end

  // Load the output register
  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= stored != '0;
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      out_data <= '0;
    end else if (load) begin
      out_data <= storage[read_pointer];
    end
  end

  assign level = ($clog2(DEPTH + 1))'(stored) + ($clog2(DEPTH + 1))'(out_valid);

endmodule
