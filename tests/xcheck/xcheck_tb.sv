// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HIGH_NS = 0.417;
  localparam real CLK_LOW_NS = 0.416;
  localparam real HCLK_HALF_NS = 1.0;
  localparam real HCLK_START_NS = 0.371;
  localparam real RESET_NS = 8.0;
  localparam int HRESET_CYCLES = 2;
  localparam int CYCLES = 2000;
  localparam int OUTPUTS = 8;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        released = 1'b0;

  wire         s_axis_pix_tready;
  wire         s_axis_prev_tready;
  wire  [15:0] m_axis_blur_tdata;
  wire         m_axis_blur_tlast;
  wire         m_axis_blur_tvalid;
  wire  [39:0] m_score_data;
  wire         m_score_valid;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire  [7:0]  scan_out;

  string       names [OUTPUTS];
  logic [7:0]  values [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  string       shown;
  int          failed;

  // Run clk at 1.2 GHz and hclk at 500 MHz, apart in phase
  always begin
    #CLK_LOW_NS clk = 1'b1;
    #CLK_HIGH_NS clk = 1'b0;
  end

  initial begin
    #HCLK_START_NS;
    forever #HCLK_HALF_NS hclk = ~hclk;
  end

  // Hold every data input at zero and every ready low, so no register is loaded by a transfer
  murau_vqm dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_pix_tdata   (32'd0),
    .s_axis_pix_tuser   (16'd0),
    .s_axis_pix_tlast   (1'b0),
    .s_axis_pix_tvalid  (1'b0),
    .s_axis_pix_tready  (s_axis_pix_tready),
    .s_axis_prev_tdata  (16'd0),
    .s_axis_prev_tlast  (1'b0),
    .s_axis_prev_tvalid (1'b0),
    .s_axis_prev_tready (s_axis_prev_tready),
    .m_axis_blur_tdata  (m_axis_blur_tdata),
    .m_axis_blur_tlast  (m_axis_blur_tlast),
    .m_axis_blur_tvalid (m_axis_blur_tvalid),
    .m_axis_blur_tready (1'b0),
    .m_score_data       (m_score_data),
    .m_score_valid      (m_score_valid),
    .m_score_ready      (1'b0),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (1'b0),
    .haddr              (13'd0),
    .htrans             (2'd0),
    .hwrite             (1'b0),
    .hsize              (3'd2),
    .hwdata             (32'd0),
    .hready             (1'b1),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // Sample the core outputs 50 ps before each clk edge
  always @(posedge clk) begin
    if (released) begin
      #(CLK_LOW_NS + CLK_HIGH_NS - 0.05);
      sample(0, {7'd0, s_axis_pix_tready});
      sample(1, {7'd0, s_axis_prev_tready});
      sample(2, {7'd0, m_axis_blur_tvalid});
      sample(3, {7'd0, m_axis_blur_tlast});
      sample(4, {7'd0, m_score_valid});
      sample(7, scan_out);
    end
  end

  // Sample the AHB outputs 50 ps before each hclk edge
  always @(posedge hclk) begin
    if (released) begin
      #(2 * HCLK_HALF_NS - 0.05);
      sample(5, {7'd0, hreadyout});
      sample(6, {7'd0, hresp});
    end
  end

  task automatic sample(input int index, input logic [7:0] value);
    values[index] = value;
    if ($isunknown(value) && first_unknown[index] < 0) begin
      first_unknown[index] = $realtime;
    end
  endtask

  initial begin
    names = '{"s_axis_pix_tready", "s_axis_prev_tready", "m_axis_blur_tvalid", "m_axis_blur_tlast", "m_score_valid",
              "hreadyout", "hresp", "scan_out"};
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1.0;
    end

    // Hold both resets for their minimum length from the start, with every register unknown
    $display("xcheck_tb: rst_n low for %0.1f ns, hresetn low for %0d hclk cycles", RESET_NS, HRESET_CYCLES);
    fork
      begin
        #RESET_NS;
        rst_n = 1'b1;
      end
      begin
        repeat (HRESET_CYCLES) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
    join
    released = 1'b1;
    $display("xcheck_tb: both resets released at %0.3f ns, running %0d clk cycles", $realtime, CYCLES);

    repeat (CYCLES) @(posedge clk);
    #0.1;

    // Report every control output
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index == 7) begin
        shown = $sformatf("%b", values[index]);
      end else begin
        shown = $sformatf("%b", values[index][0]);
      end
      if (first_unknown[index] < 0) begin
        $display("xcheck_tb: %-18s %0s, known in every cycle", names[index], shown);
      end else begin
        $display("xcheck_tb: %-18s %0s, unknown from %0.3f ns", names[index], shown, first_unknown[index]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $write("BENCH FAIL: unknown after reset:");
      for (int index = 0; index < OUTPUTS; index++) begin
        if (first_unknown[index] >= 0) begin
          $write(" %0s", names[index]);
        end
      end
      $write("\n");
    end
    $finish;
  end

endmodule
