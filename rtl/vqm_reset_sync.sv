// Core reset synchronizer

module vqm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_stage_n;
  logic second_stage_n;

  // Assert at once, release on the second edge. These are the design's only flops with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage_n <= 1'b0;
      second_stage_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      second_stage_n <= first_stage_n;
    end
  end

  assign reset = ~second_stage_n;

endmodule
