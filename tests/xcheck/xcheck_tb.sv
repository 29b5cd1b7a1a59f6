// Four-state reset testbench
// From unknown registers: reset, idle, one frame, register reads; then every control output, blurred sample,
// score and read must be known.

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HIGH_NS = 0.417;
  localparam real CLK_LOW_NS = 0.416;
  localparam real CLK_NS = CLK_LOW_NS + CLK_HIGH_NS;
  localparam real HCLK_HALF_NS = 1.0;
  localparam real HCLK_START_NS = 0.371;
  localparam real RESET_NS = 8.0;
  localparam real DRIVE_NS = 0.1;
  localparam real SAMPLE_NS = 0.05;
  localparam int HRESET_CYCLES = 2;
  localparam int IDLE_CYCLES = 2000;
  localparam int PAIRS = 12288;
  localparam int SCORE_CYCLES = 20000;
  localparam int AHB_WAIT_CYCLES = 64;
  localparam int OUTPUTS = 8;
  localparam int READS = 37;
  localparam int DATA = 2 + READS;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        released = 1'b0;

  // pixel stream and sinks
  logic [51:0] pairs [PAIRS];
  logic [31:0] pix_tdata = 32'd0;
  logic [15:0] pix_tuser = 16'd0;
  logic        pix_tlast = 1'b0;
  logic        pix_tvalid = 1'b0;
  logic        sinks_ready = 1'b0;

  // AHB master
  logic        ahb_sel = 1'b0;
  logic [12:0] ahb_addr = 13'd0;
  logic [1:0]  ahb_trans = 2'd0;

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

  // control outputs
  string       names [OUTPUTS];
  logic [7:0]  values [OUTPUTS];
  realtime     first_unknown [OUTPUTS];

  // data seen in the frame and the reads: the blurred samples, the score, then each register read
  string       data_names [DATA];
  logic        data_unknown [DATA];
  logic [12:0] read_addresses [READS];
  int          pairs_sent;
  int          samples;
  int          scores;
  logic [39:0] score;
  logic [31:0] read_data;
  string       shown;
  string       unreadable = "";
  int          reads_unknown = 0;
  logic        has_unknown_data = 1'b0;
  string       failures = "";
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

  // Idle inputs at zero; the one slave's hreadyout is the bus's hready
  murau_vqm dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_pix_tdata   (pix_tdata),
    .s_axis_pix_tuser   (pix_tuser),
    .s_axis_pix_tlast   (pix_tlast),
    .s_axis_pix_tvalid  (pix_tvalid),
    .s_axis_pix_tready  (s_axis_pix_tready),
    .s_axis_prev_tdata  (16'd0),
    .s_axis_prev_tlast  (1'b0),
    .s_axis_prev_tvalid (1'b0),
    .s_axis_prev_tready (s_axis_prev_tready),
    .m_axis_blur_tdata  (m_axis_blur_tdata),
    .m_axis_blur_tlast  (m_axis_blur_tlast),
    .m_axis_blur_tvalid (m_axis_blur_tvalid),
    .m_axis_blur_tready (sinks_ready),
    .m_score_data       (m_score_data),
    .m_score_valid      (m_score_valid),
    .m_score_ready      (sinks_ready),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (ahb_sel),
    .haddr              (ahb_addr),
    .htrans             (ahb_trans),
    .hwrite             (1'b0),
    .hsize              (3'd2),
    .hwdata             (32'd0),
    .hready             (hreadyout),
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
      #(CLK_NS - SAMPLE_NS);
      sample(0, {7'd0, s_axis_pix_tready});
      sample(1, {7'd0, s_axis_prev_tready});
      sample(2, {7'd0, m_axis_blur_tvalid});
      sample(3, {7'd0, m_axis_blur_tlast});
      sample(4, {7'd0, m_score_valid});
      sample(7, scan_out);
      // Blurred samples and scores taken at this edge
      if (m_axis_blur_tvalid === 1'b1 && sinks_ready) begin
        samples++;
        data_unknown[0] |= $isunknown(m_axis_blur_tdata);
      end
      if (m_score_valid === 1'b1 && sinks_ready) begin
        scores++;
        score = m_score_data;
        data_unknown[1] |= $isunknown(m_score_data);
      end
    end
  end

  // Sample the AHB outputs 50 ps before each hclk edge
  always @(posedge hclk) begin
    if (released) begin
      #(2 * HCLK_HALF_NS - SAMPLE_NS);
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

  // Name a register read, after the two data outputs
  task automatic add_read(input int index, input string name, input logic [12:0] address);
    data_names[2 + index] = name;
    read_addresses[index] = address;
  endtask

  // Add a part to the verdict
  task automatic add_failure(input string part);
    failures = {failures, failures.len() > 0 ? "; " : "", part};
  endtask

  // Send the first frame of the small case, which needs no previous luma
  task automatic send_frame();
    logic taken;
    $readmemh("tests/cases/small/pairs.hex", pairs);
    @(posedge clk);
    #DRIVE_NS;
    sinks_ready = 1'b1;
    pairs_sent = 0;
    while (pairs_sent < PAIRS) begin
      pix_tdata = pairs[pairs_sent][31:0];
      pix_tuser = pairs[pairs_sent][47:32];
      pix_tlast = pairs[pairs_sent][48];
      pix_tvalid = 1'b1;
      #(CLK_NS - DRIVE_NS - SAMPLE_NS);
      taken = (s_axis_pix_tready === 1'b1);
      @(posedge clk);
      #DRIVE_NS;
      if (taken) begin
        pairs_sent++;
        if (pix_tuser[12]) begin
          break;
        end
      end
    end
    pix_tvalid = 1'b0;
    pix_tdata = 32'd0;
    pix_tuser = 16'd0;
    pix_tlast = 1'b0;
  endtask

  // One AHB read; hrdata and hresp are taken at the edge that ends the data phase
  task automatic ahb_read(input logic [12:0] address, output logic [31:0] data, output logic ended);
    @(posedge hclk);
    #DRIVE_NS;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    // Address phase, taken at the next edge with hready high
    ended = 1'b0;
    for (int cycle = 0; cycle < AHB_WAIT_CYCLES && !ended; cycle++) begin
      #(2 * HCLK_HALF_NS - DRIVE_NS - SAMPLE_NS);
      ended = (hreadyout === 1'b1);
      @(posedge hclk);
      #DRIVE_NS;
    end
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    if (!ended) begin
      return;
    end
    // Data phase
    ended = 1'b0;
    for (int cycle = 0; cycle < AHB_WAIT_CYCLES && !ended; cycle++) begin
      #(2 * HCLK_HALF_NS - DRIVE_NS - SAMPLE_NS);
      ended = (hreadyout === 1'b1);
      data = hrdata;
      @(posedge hclk);
      #DRIVE_NS;
    end
  endtask

  initial begin
    names = '{"s_axis_pix_tready", "s_axis_prev_tready", "m_axis_blur_tvalid", "m_axis_blur_tlast", "m_score_valid",
              "hreadyout", "hresp", "scan_out"};
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1.0;
    end

    // Registers read after the score: status, masking coefficients and every total word
    data_names[0] = "m_axis_blur_tdata";
    data_names[1] = "m_score_data";
    add_read(0, "ID", 13'h000);
    add_read(1, "STATUS", 13'h004);
    add_read(2, "WINDOW", 13'h008);
    add_read(3, "NUM_VECTORS", 13'h00C);
    add_read(4, "BIAS", 13'h010);
    add_read(5, "FRAME_COUNT", 13'h014);
    add_read(6, "LAST_SCORE", 13'h018);
    add_read(7, "LAST_TAG", 13'h01C);
    add_read(8, "LATENCY", 13'h020);
    for (int level = 0; level < 4; level++) begin
      add_read(9 + level, $sformatf("MASK[%0d]", level), 13'h080 + 13'(4 * level));
    end
    for (int word = 0; word < 24; word++) begin
      add_read(13 + word, $sformatf("TOTAL[%0d]+0x%0h", word / 4, 4 * (word % 4)), 13'h100 + 13'(4 * word));
    end
    for (int index = 0; index < DATA; index++) begin
      data_unknown[index] = 1'b0;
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
        #DRIVE_NS;
        hresetn = 1'b1;
      end
    join
    released = 1'b1;
    $display("xcheck_tb: both resets released at %0.3f ns, idle for %0d clk cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk);

    // One frame, its score and its registers
    send_frame();
    $display("xcheck_tb: %0d pairs of one frame taken by %0.3f ns", pairs_sent, $realtime);
    for (int cycle = 0; cycle < SCORE_CYCLES && scores == 0; cycle++) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    $display("xcheck_tb: %0d blurred samples and %0d score taken, score %h", samples, scores, score);
    for (int index = 0; index < READS; index++) begin
      logic ended;
      ahb_read(read_addresses[index], read_data, ended);
      if (!ended) begin
        unreadable = {unreadable, " ", data_names[2 + index]};
      end
      data_unknown[2 + index] = $isunknown(read_data);
      $display("read %-14s %h", data_names[2 + index], read_data);
      if (data_unknown[2 + index]) begin
        reads_unknown++;
      end
    end
    $display("xcheck_tb: %0d registers read over AHB, %0d of them unknown", READS, reads_unknown);
    repeat (10) @(posedge clk);
    #DRIVE_NS;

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

    // Verdict: control outputs first, then the frame and the data
    if (failed > 0) begin
      add_failure("unknown after reset:");
      for (int index = 0; index < OUTPUTS; index++) begin
        if (first_unknown[index] >= 0) begin
          failures = {failures, " ", names[index]};
        end
      end
    end
    if (scores != 1) begin
      add_failure($sformatf("%0d scores for one frame", scores));
    end
    if (unreadable.len() > 0) begin
      add_failure({"no end of the read of", unreadable});
    end
    for (int index = 0; index < DATA; index++) begin
      if (data_unknown[index]) begin
        if (!has_unknown_data) begin
          add_failure("unknown data:");
          has_unknown_data = 1'b1;
        end
        failures = {failures, " ", data_names[index]};
      end
    end
    if (failures.len() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0s", failures);
    end
    $finish;
  end

endmodule
