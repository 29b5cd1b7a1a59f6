// Murau-VQM top level

module murau_vqm
  import vqm_pkg::*;
(
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // pixel stream in
  input  logic [31:0] s_axis_pix_tdata,
  input  logic [15:0] s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,
  input  logic        s_axis_pix_tvalid,
  output logic        s_axis_pix_tready,

  // previous blurred luma in, tlast ignored
  input  logic [15:0] s_axis_prev_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axis_prev_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_prev_tvalid,
  output logic        s_axis_prev_tready,

  // blurred luma out
  output logic [15:0] m_axis_blur_tdata,
  output logic        m_axis_blur_tlast,
  output logic        m_axis_blur_tvalid,
  input  logic        m_axis_blur_tready,

  // score out
  output logic [39:0] m_score_data,
  output logic        m_score_valid,
  input  logic        m_score_ready,

  // AHB-Lite slave, word accesses only
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic                    reset_sync;
  logic                    reset;
  logic                    lane_reset;
  logic                    pix_in_reset;
  logic                    pyramid_reset;
  logic                    temporal_reset;
  logic                    blur_fifo_reset;
  logic                    dlm_reset;
  logic                    totals_reset;
  logic                    fusion_reset;
  logic                    regbus_reset;

  // pixel input to the scheduler and detail loss
  logic                    coarse_slot;
  logic                    beat_valid;
  logic [9:0]              beat_x;
  logic [9:0]              beat_y;
  logic [7:0]              beat_column;
  logic                    beat_first_row;
  logic                    beat_flush;
  logic                    px_valid;
  logic [9:0]              px_x;
  logic [9:0]              px_y;
  logic [7:0]              px_col;
  logic                    px_first_row;
  logic                    px_last_col;
  logic                    px_eos;
  logic                    px_eof;

  // frame and stripe control
  logic                    stripe_done;
  logic                    stripe_ends_frame;
  logic                    blur_credit;
  logic                    prev_arrived;
  logic                    interior_taken;
  logic                    totals_free;
  logic                    hold_eof;
  logic                    frame_start;
  logic [7:0]              frame_tag;
  logic                    frame_first;
  logic                    eof_taken;
  logic                    frame_close;

  // scheduler to the lane
  logic                    lane_valid;
  logic [1:0]              lane_scale;
  logic [9:0]              lane_x;
  logic [9:0]              lane_y;
  logic [7:0]              lane_column;
  logic                    lane_first_row;
  logic                    lane_flush;

  // lane outputs
  logic                    mu_valid;
  logic [1:0]              mu_scale;
  logic [17:0]             mu_sx;
  logic [17:0]             mu_sy;
  logic [7:0]              mu_column;
  logic                    mu_first_row;
  logic                    mu_last_row;
  logic                    mu_odd_row;
  logic                    mu_last_column;
  logic                    mu_interior;
  logic                    mu_last_interior;
  logic                    vif_valid;
  logic [1:0]              vif_scale;
  logic [16:0]             vif_num;
  logic [16:0]             vif_den;

  // blurred luma and motion
  logic                    blur_valid;
  logic [15:0]             blur_data;
  logic                    blur_last;
  logic                    blur_fifo_valid;
  logic [16:0]             blur_fifo_data;
  logic                    blur_fifo_ready;
  logic                    blur_sent;
  logic                    motion_valid;
  logic [15:0]             motion_diff;
  logic                    settle_motion;

  // detail loss
  logic                    dlm_valid;
  logic [15:0]             dlm_num;
  logic [15:0]             dlm_den;
  logic                    dlm_flush_done;
  logic                    dlm_frame_done;
  logic [3:0]              settle_vif;

  // totals to fusion
  logic                    fusion_idle;
  logic [FEATURES-1:0]     total_ready;
  logic                    total_moved;
  logic                    total_take;
  logic [2:0]              total_feature;
  logic [TOTAL_BITS-1:0]   total_num;
  logic [TOTAL_BITS-1:0]   total_den;
  logic [7:0]              total_tag;

  // register crossing and bus
  logic                    request;
  logic [12:2]             request_address;
  logic                    request_write;
  logic [31:0]             request_data;
  logic                    acknowledge;
  logic [31:0]             response_data;
  logic                    response_error;
  logic [UNITS-1:0]        rb_select;
  logic                    rb_write;
  logic [12:2]             rb_addr;
  logic [31:0]             rb_wdata;
  logic [UNITS-1:0]        rb_done;
  logic [UNITS-1:0][31:0]  rb_rdata;
  logic [UNITS-1:0]        rb_error;

  // stream handshakes of the units
  logic                    pix_tready;
  logic                    prev_tready;
  logic                    blur_tvalid;
  logic                    score_valid;

  // Release the core reset through the synchronizer, a reset register for the ports and the AHB side, one more
  // for the lane
  vqm_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset_sync)
  );

  // The reset register and its equal copies, one for each unit, so that each drives only its own unit's
  // registers and clock-gate enables. Kept apart in synthesis, which would merge them.
  (* keep *) always_ff @(posedge clk) reset <= reset_sync;
  always_ff @(posedge clk) lane_reset <= reset;
  (* keep *) always_ff @(posedge clk) pix_in_reset <= reset_sync;
  (* keep *) always_ff @(posedge clk) pyramid_reset <= reset_sync;
  (* keep *) always_ff @(posedge clk) temporal_reset <= reset_sync;
  (* keep *) always_ff @(posedge clk) blur_fifo_reset <= reset_sync;
  (* keep *) always_ff @(posedge clk) dlm_reset <= reset_sync;
  (* keep *) always_ff @(posedge clk) totals_reset <= reset_sync;
  (* keep *) always_ff @(posedge clk) fusion_reset <= reset_sync;
  (* keep *) always_ff @(posedge clk) regbus_reset <= reset_sync;

  vqm_pix_in u_pix_in (
    .clk                (clk),
    .rst                (pix_in_reset),
    .scan_en            (scan_en),
    .s_axis_pix_tdata   (s_axis_pix_tdata),
    .s_axis_pix_tuser   (s_axis_pix_tuser),
    .s_axis_pix_tlast   (s_axis_pix_tlast),
    .s_axis_pix_tvalid  (s_axis_pix_tvalid),
    .s_axis_pix_tready  (pix_tready),
    .coarse_slot        (coarse_slot),
    .beat_valid         (beat_valid),
    .beat_x             (beat_x),
    .beat_y             (beat_y),
    .beat_column        (beat_column),
    .beat_first_row     (beat_first_row),
    .beat_flush         (beat_flush),
    .px_valid           (px_valid),
    .px_x               (px_x),
    .px_y               (px_y),
    .px_col             (px_col),
    .px_first_row       (px_first_row),
    .px_last_col        (px_last_col),
    .px_eos             (px_eos),
    .px_eof             (px_eof),
    .dlm_flush_done     (dlm_flush_done),
    .stripe_done        (stripe_done),
    .stripe_ends_frame  (stripe_ends_frame),
    .blur_credit        (blur_credit),
    .prev_arrived       (prev_arrived),
    .interior_taken     (interior_taken),
    .totals_free        (totals_free),
    .hold_eof           (hold_eof),
    .frame_start        (frame_start),
    .frame_tag          (frame_tag),
    .frame_first        (frame_first),
    .eof_taken          (eof_taken),
    .frame_close        (frame_close)
  );

  vqm_pyramid u_pyramid (
    .clk               (clk),
    .rst               (pyramid_reset),
    .scan_en           (scan_en),
    .mu_valid          (mu_valid),
    .mu_scale          (mu_scale),
    .mu_sx             (mu_sx),
    .mu_sy             (mu_sy),
    .mu_column         (mu_column),
    .mu_first_row      (mu_first_row),
    .mu_last_row       (mu_last_row),
    .mu_odd_row        (mu_odd_row),
    .mu_last_column    (mu_last_column),
    .coarse_slot       (coarse_slot),
    .beat_valid        (beat_valid),
    .beat_x            (beat_x),
    .beat_y            (beat_y),
    .beat_column       (beat_column),
    .beat_first_row    (beat_first_row),
    .beat_flush        (beat_flush),
    .lane_valid        (lane_valid),
    .lane_scale        (lane_scale),
    .lane_x            (lane_x),
    .lane_y            (lane_y),
    .lane_column       (lane_column),
    .lane_first_row    (lane_first_row),
    .lane_flush        (lane_flush),
    .stripe_ends_frame (stripe_ends_frame),
    .frame_close       (frame_close),
    .stripe_done       (stripe_done),
    .settle_vif        (settle_vif)
  );

  // Chain each scan input through the lane first. The top's own flops are stitched in after synthesis.
  vqm_lane u_lane (
    .clk              (clk),
    .rst              (lane_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in_valid         (lane_valid),
    .in_scale         (lane_scale),
    .in_x             (lane_x),
    .in_y             (lane_y),
    .in_column        (lane_column),
    .in_first_row     (lane_first_row),
    .in_flush         (lane_flush),
    .mu_valid         (mu_valid),
    .mu_scale         (mu_scale),
    .mu_sx            (mu_sx),
    .mu_sy            (mu_sy),
    .mu_column        (mu_column),
    .mu_first_row     (mu_first_row),
    .mu_last_row      (mu_last_row),
    .mu_odd_row       (mu_odd_row),
    .mu_last_column   (mu_last_column),
    .mu_interior      (mu_interior),
    .mu_last_interior (mu_last_interior),
    .vif_valid        (vif_valid),
    .vif_scale        (vif_scale),
    .vif_num          (vif_num),
    .vif_den          (vif_den)
  );

  vqm_temporal u_temporal (
    .clk                (clk),
    .rst                (temporal_reset),
    .scan_en            (scan_en),
    .s_axis_prev_tdata  (s_axis_prev_tdata),
    .s_axis_prev_tvalid (s_axis_prev_tvalid),
    .s_axis_prev_tready (prev_tready),
    .frame_start        (frame_start),
    .frame_first        (frame_first),
    .interior_taken     (interior_taken),
    .stripe_ends_frame  (stripe_ends_frame),
    .prev_arrived       (prev_arrived),
    .blur_credit        (blur_credit),
    .mu_valid           (mu_valid),
    .mu_scale           (mu_scale),
    .mu_sx              (mu_sx),
    .mu_interior        (mu_interior),
    .mu_last_interior   (mu_last_interior),
    .mu_last_row        (mu_last_row),
    .blur_valid         (blur_valid),
    .blur_data          (blur_data),
    .blur_last          (blur_last),
    .blur_sent          (blur_sent),
    .motion_valid       (motion_valid),
    .motion_diff        (motion_diff),
    .settle_motion      (settle_motion)
  );

  // Hold blurred luma for the frame buffer. The pixel input's credits keep it from overflowing.
  vqm_fifo #(
    .WIDTH (17),
    .DEPTH (32)
  ) u_blur_fifo (
    .clk       (clk),
    .rst       (blur_fifo_reset),
    .scan_en   (scan_en),
    .in_valid  (blur_valid),
    .in_data   ({blur_last, blur_data}),
    .in_ready  (),
    .out_valid (blur_fifo_valid),
    .out_data  (blur_fifo_data),
    .out_ready (blur_fifo_ready),
    .level     ()
  );

  // Register the port behind the FIFO, so that m_axis_blur_tready reaches only this stage at the east edge. Its
  // registered record of each beat sent carries the credit back across the die.
  vqm_skid #(
    .WIDTH (17)
  ) u_blur_skid (
    .clk       (clk),
    .rst       (blur_fifo_reset),
    .scan_en   (scan_en),
    .in_valid  (blur_fifo_valid),
    .in_data   (blur_fifo_data),
    .in_ready  (blur_fifo_ready),
    .out_valid (blur_tvalid),
    .out_data  ({m_axis_blur_tlast, m_axis_blur_tdata}),
    .out_ready (m_axis_blur_tready),
    .sent      (blur_sent)
  );

  // Drop the stream handshakes from the first clk edge of a core reset, each by its unit's reset register. The
  // units' own registers clear one edge later, behind the same register.
  assign s_axis_pix_tready = pix_tready && !pix_in_reset;
  assign s_axis_prev_tready = prev_tready && !temporal_reset;
  assign m_axis_blur_tvalid = blur_tvalid && !blur_fifo_reset;
  assign m_score_valid = score_valid && !fusion_reset;

  vqm_dlm u_dlm (
    .clk            (clk),
    .reset          (dlm_reset),
    .scan_en        (scan_en),
    .px_valid       (px_valid),
    .px_x           (px_x),
    .px_y           (px_y),
    .px_col         (px_col),
    .px_first_row   (px_first_row),
    .px_last_col    (px_last_col),
    .px_eos         (px_eos),
    .px_eof         (px_eof),
    .rb_valid       (rb_select[UNIT_DLM]),
    .rb_write       (rb_write),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_done        (rb_done[UNIT_DLM]),
    .rb_rdata       (rb_rdata[UNIT_DLM]),
    .rb_error       (rb_error[UNIT_DLM]),
    .dlm_valid      (dlm_valid),
    .dlm_num        (dlm_num),
    .dlm_den        (dlm_den),
    .dlm_flush_done (dlm_flush_done),
    .dlm_frame_done (dlm_frame_done)
  );

  vqm_totals u_totals (
    .clk             (clk),
    .reset           (totals_reset),
    .frame_start     (frame_start),
    .frame_tag       (frame_tag),
    .totals_free     (totals_free),
    .vif_valid       (vif_valid),
    .vif_scale       (vif_scale),
    .vif_num         (vif_num),
    .vif_den         (vif_den),
    .dlm_valid       (dlm_valid),
    .dlm_num         (dlm_num),
    .dlm_den         (dlm_den),
    .motion_valid    (motion_valid),
    .motion_diff     (motion_diff),
    .settle_vif      (settle_vif),
    .settle_dlm      (dlm_frame_done),
    .settle_motion   (settle_motion),
    .frame_close     (frame_close),
    .fusion_idle     (fusion_idle),
    .total_ready     (total_ready),
    .total_moved     (total_moved),
    .total_take      (total_take),
    .total_feature   (total_feature),
    .total_num       (total_num),
    .total_den       (total_den),
    .total_tag       (total_tag),
    .rb_valid        (rb_select[UNIT_TOTALS]),
    .rb_addr         (rb_addr),
    .rb_done         (rb_done[UNIT_TOTALS]),
    .rb_rdata        (rb_rdata[UNIT_TOTALS])
  );

  assign rb_error[UNIT_TOTALS] = 1'b0;

  vqm_fusion u_fusion (
    .clk           (clk),
    .reset         (fusion_reset),
    .scan_en       (scan_en),
    .hold_eof      (hold_eof),
    .eof_taken     (eof_taken),
    .fusion_idle   (fusion_idle),
    .total_ready   (total_ready),
    .total_moved   (total_moved),
    .total_take    (total_take),
    .total_feature (total_feature),
    .total_num     (total_num),
    .total_den     (total_den),
    .total_tag     (total_tag),
    .m_score_data  (m_score_data),
    .m_score_valid (score_valid),
    .m_score_ready (m_score_ready),
    .rb_valid      (rb_select[UNIT_FUSION]),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_done       (rb_done[UNIT_FUSION]),
    .rb_rdata      (rb_rdata[UNIT_FUSION]),
    .rb_error      (rb_error[UNIT_FUSION])
  );

  vqm_ahb u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr[12:2]),
    .htrans_active   (htrans[1]),
    .hwrite          (hwrite),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .core_reset      (reset),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  vqm_regbus u_regbus (
    .clk             (clk),
    .reset           (regbus_reset),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .rb_select       (rb_select),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_done         (rb_done),
    .rb_rdata        (rb_rdata),
    .rb_error        (rb_error)
  );

endmodule
