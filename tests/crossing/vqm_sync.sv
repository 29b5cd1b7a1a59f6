// Two-flop synchronizer with a late first stage

module vqm_sync (
  input  logic clk,
  input  logic reset,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;
  logic late;
  logic [31:0] draw;
  int changes;
  int late_changes;

  // Seed each instance from the run's seed and its own name, so that the instances draw apart
  initial begin
    int seed;
    string name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    name = $sformatf("%m");
    draw = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    foreach (name[i]) draw = (draw ^ 32'(name[i])) * 32'h0100_0193;
    if (draw == 0) draw = 1;
    changes = 0;
    late_changes = 0;
  end

  // A first stage that meets its input changing may resolve to the old value, and then takes the new one at the
  // next edge, so the output follows one edge late
  always @(posedge clk) begin
    draw = draw ^ (draw << 13);
    draw = draw ^ (draw >> 17);
    draw = draw ^ (draw << 5);
    if (reset) begin
      first_stage <= 1'b0;
      late <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      if (async_in != first_stage && !late) changes++;
      if (async_in != first_stage && !late && draw[0]) begin
        late <= 1'b1;
        late_changes++;
      end else begin
        first_stage <= async_in;
        late <= 1'b0;
      end
      sync_out <= first_stage;
    end
  end

  final $display("SYNC %m: %0d of %0d input changes taken one edge late", late_changes, changes);

endmodule
