// Kit cells of the RTL

`timescale 1ns/1ps

// Map the clock gate onto the kit's model, which exists only for RVT cells of the same function
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );
endmodule
