// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 5.0;
  localparam int MARGIN = 64;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  int                invert [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  logic              first_seen [CHAINS];
  logic              first_expected [CHAINS];
  logic [15:0]       lfsr [CHAINS];
  int                run_left [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] earlier;
  logic [CHAINS-1:0] pattern = '0;
  int                value;
  int                longest;
  int                cycles;
  int                failed;
  logic              expected;

  // Run clk and hclk on one 200 MHz waveform
  always #(PERIOD_NS / 2) clk = ~clk;

`ifdef SCAN_TOP
  murau_vqm dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .s_axis_pix_tdata   (32'd0),
    .s_axis_pix_tuser   (16'd0),
    .s_axis_pix_tlast   (1'b0),
    .s_axis_pix_tvalid  (1'b0),
    .s_axis_pix_tready  (),
    .s_axis_prev_tdata  (16'd0),
    .s_axis_prev_tlast  (1'b0),
    .s_axis_prev_tvalid (1'b0),
    .s_axis_prev_tready (),
    .m_axis_blur_tdata  (),
    .m_axis_blur_tlast  (),
    .m_axis_blur_tvalid (),
    .m_axis_blur_tready (1'b0),
    .m_score_data       (),
    .m_score_valid      (),
    .m_score_ready      (1'b0),
    .hclk               (clk),
    .hresetn            (1'b1),
    .hsel               (1'b0),
    .haddr              (13'd0),
    .htrans             (2'd0),
    .hwrite             (1'b0),
    .hsize              (3'd0),
    .hwdata             (32'd0),
    .hready             (1'b0),
    .hreadyout          (),
    .hrdata             (),
    .hresp              (),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  vqm_lane dut (
    .clk              (clk),
    .rst              (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in_valid         (1'b0),
    .in_scale         (2'd0),
    .in_x             (10'd0),
    .in_y             (10'd0),
    .in_column        (8'd0),
    .in_first_row     (1'b0),
    .in_flush         (1'b0),
    .mu_valid         (),
    .mu_scale         (),
    .mu_sx            (),
    .mu_sy            (),
    .mu_column        (),
    .mu_first_row     (),
    .mu_last_row      (),
    .mu_odd_row       (),
    .mu_last_column   (),
    .mu_interior      (),
    .mu_last_interior (),
    .vif_valid        (),
    .vif_scale        (),
    .vif_num          (),
    .vif_den          ()
  );
`endif

  initial begin
    // Read each chain's length and inversion, as traced in the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("BENCH FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("BENCH FAIL: no +invert%0d", chain);
        $finish;
      end
      invert[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 16'hace1 ^ (16'h1357 * (chain + 1));
      run_left[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Shift a pattern longer than the longest chain through all chains at once
    cycles = 2 * longest + MARGIN;
    sent = new[cycles];
    $display("scan_shift_tb: shifting %0d cycles with scan_en high", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Check what left each chain, which entered it exactly its length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          earlier = sent[cycle - length[chain]];
          expected = earlier[chain] ^ (invert[chain] != 0);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
              first_seen[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
            mismatches[chain]++;
          end
        end
      end

      // Drive the next bit of each chain's pattern, in runs of 1 to 16 equal bits
      // Every toggle ripples through the logic behind the flops, and runs halve the top level's simulation time.
      // Each run's edge still shows a chain that is one flop too long or too short.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (run_left[chain] == 0) begin
          pattern[chain] = ~pattern[chain];
          run_left[chain] = 1 + lfsr[chain][3:0];
          repeat (4) begin
            lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
          end
        end
        run_left[chain]--;
      end
      sent[cycle] = pattern;
      scan_in = pattern;
      if (cycle % 500 == 499) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // Report every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan_shift_tb: chain %0d: %0d flops, %0s, %0d bits out as sent", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", compared[chain]);
      end else begin
        $display("scan_shift_tb: chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d (%b, expected %b)",
                 chain, length[chain], mismatches[chain], compared[chain], first_mismatch[chain],
                 first_seen[chain], first_expected[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $write("BENCH FAIL: pattern lost on chain");
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] != 0) begin
          $write(" %0d", chain);
        end
      end
      $write("\n");
    end
    $finish;
  end

endmodule
