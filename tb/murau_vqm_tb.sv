// Murau-VQM top-level testbench

module murau_vqm_tb;

  // case memory sizes
  localparam int MAX_PAIRS = 131072;
  localparam int MAX_PREV = 65536;
  localparam int MAX_BLUR = 131072;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_VECTORS = 256;
  localparam int MAX_CONFIG = 64;
  localparam int FRAME_WORDS = 13;

  // register map
  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_STATUS = 13'h004;
  localparam logic [12:0] ADDR_WINDOW = 13'h008;
  localparam logic [12:0] ADDR_NUM_VECTORS = 13'h00C;
  localparam logic [12:0] ADDR_BIAS = 13'h010;
  localparam logic [12:0] ADDR_FRAME_COUNT = 13'h014;
  localparam logic [12:0] ADDR_LAST_SCORE = 13'h018;
  localparam logic [12:0] ADDR_LAST_TAG = 13'h01C;
  localparam logic [12:0] ADDR_LATENCY = 13'h020;
  localparam logic [12:0] ADDR_SCALE = 13'h040;
  localparam logic [12:0] ADDR_OFFSET = 13'h060;
  localparam logic [12:0] ADDR_RESERVED = 13'h080;
  localparam logic [12:0] ADDR_TOTAL = 13'h100;
  localparam logic [12:0] ADDR_MODEL = 13'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5651_0100;

  // interface limits
  localparam real RST_N_MIN_NS = 8.0;
  localparam real CORE_RESET_SEEN_NS = 6.0;
  localparam int RELEASE_EDGES = 4;
  localparam int HRESETN_MIN_CYCLES = 2;
  localparam int SCORE_LATENCY_MAX = 1550;
  localparam int TURNAROUND_MAX = 2048;
  localparam int PAIRS_PER_KCYCLE_MIN = 750;
  localparam int PACE_SLACK_CYCLES = 4;
  localparam int BLUR_FIFO_DEPTH = 32;
  localparam int PREV_FIFO_DEPTH = 32;
  localparam int INPUT_SKID_MAX = 16;
  localparam int INPUT_HELD_MAX = 5;
  localparam int STRIPE_WIDTH_MAX = 256;
  localparam int STRIPE_ROWS_MIN = 16;
  localparam real SLOW_PERIOD_NS = 2.5;

  // blurred-luma back-pressure pattern
  localparam int TOGGLE_CYCLES = 4000;
  localparam int STALL_CYCLES = 1000;
  localparam int STALL_GAP_CYCLES = 500;
  localparam int STALL_COUNT = 3;
  localparam int STALL_STOPPED_CYCLES = 200;
  localparam int RESET_HOLD_CYCLES = 900;
  localparam int RESET_WAIT_CYCLES = 600;
  localparam int HRESETN_READY_PERCENT = 60;

  // sparse pairs and source pauses
  localparam int DRAIN_CYCLES = 100;
  localparam int SPARSE_ROW = 3;
  localparam int SPARSE_GAP = 30;
  localparam int SPARSE_PAUSE = 150;
  localparam int SPARSE_PAUSE_EVERY = 4;

  // frames that break the geometry rules
  localparam int GEOMETRY_ROWS = 64;
  localparam int GEOMETRY_ROWS_MAX = 72;
  localparam int STOP_CYCLES = 20000;
  localparam int PRESSURE_LOW_CYCLES = 3000;
  localparam int PRESSURE_PERIOD_CYCLES = 5000;
  localparam int BLUR_UNDEFINED_BIT = 17;

  // bench timing
  localparam real DRIVE_NS = 0.1;
  localparam real SAMPLE_NS = 0.05;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real HCLK_OFFSET_NS = 0.371;
  localparam int IDLE_LIMIT_CYCLES = 40000;
  localparam int AHB_WAIT_LIMIT = 1000;
  localparam real WATCHDOG_US = 900.0;
  localparam real START_NS = 0.001;

  // AHB outcomes
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_CUT = 2;

  // clocks and resets
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;

  // pixel stream
  logic [31:0] s_axis_pix_tdata;
  logic [15:0] s_axis_pix_tuser;
  logic s_axis_pix_tlast;
  logic s_axis_pix_tvalid;
  logic s_axis_pix_tready;

  // previous blurred luma
  logic [15:0] s_axis_prev_tdata;
  logic s_axis_prev_tlast;
  logic s_axis_prev_tvalid;
  logic s_axis_prev_tready;

  // blurred luma
  logic [15:0] m_axis_blur_tdata;
  logic m_axis_blur_tlast;
  logic m_axis_blur_tvalid;
  logic m_axis_blur_tready;

  // score
  logic [39:0] m_score_data;
  logic m_score_valid;
  logic m_score_ready;

  // AHB-Lite
  logic hsel;
  logic [12:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  // scan
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  murau_vqm dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tuser(s_axis_pix_tuser),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tready(s_axis_pix_tready),
    .s_axis_prev_tdata(s_axis_prev_tdata),
    .s_axis_prev_tlast(s_axis_prev_tlast),
    .s_axis_prev_tvalid(s_axis_prev_tvalid),
    .s_axis_prev_tready(s_axis_prev_tready),
    .m_axis_blur_tdata(m_axis_blur_tdata),
    .m_axis_blur_tlast(m_axis_blur_tlast),
    .m_axis_blur_tvalid(m_axis_blur_tvalid),
    .m_axis_blur_tready(m_axis_blur_tready),
    .m_score_data(m_score_data),
    .m_score_valid(m_score_valid),
    .m_score_ready(m_score_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  int seed;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  bit clocks_running;
  bit reporter_ready;
  bit finish_requested;
  bit limit_noted;
  int error_count;
  int error_pending;
  string error_messages [$];
  string phase;

  // case contents
  logic [31:0] header [0:7];
  logic [51:0] pairs [0:MAX_PAIRS-1];
  logic [15:0] prev_samples [0:MAX_PREV-1];
  logic [19:0] blur_samples [0:MAX_BLUR-1];
  logic [127:0] model [0:MAX_VECTORS-1];
  logic [47:0] config_writes [0:MAX_CONFIG-1];
  logic [39:0] frame_words [0:MAX_FRAMES*FRAME_WORDS-1];

  // case structure
  int pair_count;
  int frame_count;
  int prev_count;
  int blur_count;
  int config_count;
  int vector_count;
  int stripe_count;
  int width_max;
  int case_num_vectors;
  int pair_interior [0:MAX_PAIRS-1];
  int pair_produces [0:MAX_PAIRS-1];
  int pair_width [0:MAX_PAIRS-1];
  int pair_row [0:MAX_PAIRS-1];
  int pair_position [0:MAX_PAIRS-1];
  int pair_padding [0:MAX_PAIRS-1];
  logic [15:0] pair_flags [0:MAX_PAIRS-1];
  int row_coarse_beats [0:MAX_PAIRS-1];
  int row_coarse_total [0:MAX_PAIRS-1];
  bit pair_sparse [0:MAX_PAIRS-1];
  int frame_pair_start [0:MAX_FRAMES];
  int frame_eof_pair [0:MAX_FRAMES-1];
  bit frame_first [0:MAX_FRAMES-1];
  bit frame_undefined [0:MAX_FRAMES-1];
  logic [7:0] frame_tag [0:MAX_FRAMES-1];
  int frame_interior [0:MAX_FRAMES-1];
  int frame_blur_start [0:MAX_FRAMES];
  int frame_prev_start [0:MAX_FRAMES];
  bit score_override_valid [0:MAX_FRAMES-1];
  logic [31:0] score_override [0:MAX_FRAMES-1];

  // case that composed streams take their frames from
  logic [51:0] source_pairs [0:MAX_PAIRS-1];
  logic [15:0] source_prev [0:MAX_PREV-1];
  logic [19:0] source_blur [0:MAX_BLUR-1];
  logic [39:0] source_words [0:MAX_FRAMES*FRAME_WORDS-1];
  int source_pair_start [0:MAX_FRAMES];
  int source_blur_start [0:MAX_FRAMES];
  int source_prev_start [0:MAX_FRAMES];
  bit source_first [0:MAX_FRAMES-1];
  int source_frame_count;
  int broken_row_length [0:GEOMETRY_ROWS_MAX-1];
  int broken_rows;

  // pseudo-random source
  logic [31:0] random_state;

  // core-side bookkeeping
  int core_cycle;
  int reset_edges;
  int release_edges;
  bit judging;
  int last_activity_cycle;
  realtime rst_n_fall_time;
  realtime rst_n_rise_time;

  // pixel driver
  int pix_next;
  int pix_stop;
  bit pix_valid;
  bit pix_fire;
  bit pix_fire_eof;
  int pix_valid_percent;
  int pix_gap;
  int pix_pause_after_eof;
  bit pix_pausing;
  int pix_pause_frame;
  bit pix_restart;
  bit pix_discard;
  int pix_early_pairs;
  int pix_restart_index;
  int pix_frame;
  bit pix_sparse;
  int pix_sparse_count;
  int pix_sparse_pauses;
  int interior_taken;
  int nonfirst_interior_taken;
  int blur_owed;
  int prev_owed;
  int flush_blur_owed;
  int flush_prev_owed;
  int blur_received;
  int blur_mismatch_frame;
  int blur_mismatches;
  int credit_frame;
  int credit_breaks;
  int credit_worst;
  int blur_owed_max;
  int prev_ahead_max;
  int pairs_taken;

  // stripe statistics
  int stripe_sos_index;
  int stripe_first_cycle;
  int stripe_last_cycle;
  longint stripe_pairs_total;
  longint stripe_cycles_total;
  int turnaround_max;
  int turnaround_count;

  // stripe row pace
  bit pace_strict;
  int row_first_cycle;
  int row_first_index;
  int row_in_stripe;
  bit stripe_starts_frame;
  int pace_first_cycle;
  int pace_first_index;
  int pace_owed_base;
  int pace_stalls;
  int stripe_rate_min;
  int row_count;
  int pace_excess_max;
  int pace_row_stall_max;
  int pace_row_beats;

  // frame events
  realtime eof_time [0:MAX_FRAMES-1];
  int eof_frame_last;

  // previous-luma driver
  int prev_next;
  bit prev_valid;
  bit prev_fire;
  int prev_valid_percent;
  int prev_gap;
  bit prev_restart;
  int prev_restart_index;
  int prev_taken;
  int prev_hold_until_pair;

  // blurred-luma sink
  int blur_next;
  bit blur_ready;
  int blur_ready_percent;
  bit blur_toggle;
  int blur_toggle_samples;
  int blur_toggle_waits;
  int blur_toggle_stops;
  bit blur_cleared;
  int blur_clear_resets;
  int blur_clear_cycles;
  int blur_drain;
  int blur_drains;
  int blur_drain_samples;
  int blur_hresetn_waits;
  int drain_quiet;
  int drain_checks;
  int drain_sparse_checks;
  logic [17:0] blur_port_early;
  logic [40:0] score_port_early;
  logic [1:0] ready_port_early;

  // score sink
  int score_next;
  bit score_ready;
  int score_ready_percent;
  bit score_waiting;
  logic [39:0] score_waiting_data;
  logic [39:0] scores_sent [$];
  bit score_seen_valid;
  bit latency_strict;
  int latency_max;

  // forced stalls
  int prev_hold;
  int prev_hold_request;
  int prev_hold_length;
  int prev_hold_interior;
  int blur_hold;
  int blur_hold_request;
  int blur_hold_length;
  int blur_hold_pairs;
  int blur_hold_last_pair;
  int score_hold;
  int score_hold_request;

  // AHB master
  bit ahb_go;
  bit ahb_done;
  bit ahb_request_write;
  logic [12:0] ahb_request_address;
  logic [31:0] ahb_request_data;
  logic [1:0] ahb_request_trans;
  logic [2:0] ahb_request_size;
  bit ahb_request_select;
  int ahb_request_expected;
  bit ahb_request_check;
  logic [31:0] ahb_request_value;
  int ahb_request_tries;
  string ahb_request_name;
  logic [31:0] ahb_result_data;
  int ahb_result;
  realtime ahb_drive_time;
  realtime ahb_start_time;
  realtime ahb_end_time;
  bit ahb_error_first;
  int ahb_count;
  realtime reset_change_time;
  realtime ahb_transfer_start;
  int ahb_wait_checks;
  int ahb_wait_max;

  // service process
  bit service_go;
  bit service_done;
  int service_operation;
  int service_number;
  bit service_flag;
  logic [127:0] service_vector;
  string service_text;

  // procedure process
  bit procedure_go;
  bit procedure_done;
  int procedure_operation;
  int procedure_number;
  string procedure_text;

  // model window and register mirrors
  bit window_requested;
  realtime window_request_time;
  logic [127:0] model_mirror [0:MAX_VECTORS-1];
  logic [31:0] scale_mirror [0:5];
  logic [31:0] offset_mirror [0:5];

  // clock period changes, progress and back-pressure of the composed streams
  real period_request;
  real hclk_stretch_ns;
  real rated_period_ns;
  int last_progress_cycle;
  bit pressure_on;

  // Report a failed check and keep going, so one run shows every mismatch
  function automatic void report_error(string message);
    if (finish_requested) return;
    error_count++;
    if (error_count <= 40) begin
      error_messages.push_back($sformatf("ERROR [cycle %0d, %s] %s", core_cycle, phase, message));
      error_pending++;
    end
    if (error_count >= 500) finish_requested = 1;
  endfunction

  function automatic void finish_run();
    finish_requested = 1;
  endfunction

  // Print errors as they come, and the verdict as the last line
  initial begin : reporter
    #(START_NS * 1ns);
    wait (reporter_ready);
    forever begin
      wait (error_pending > 0 || finish_requested);
      while (error_messages.size() > 0) begin
        $display("%s", error_messages.pop_front());
        error_pending--;
      end
      if (error_count > 40 && !limit_noted) begin
        $display("ERROR further errors are counted but not printed");
        limit_noted = 1;
      end
      if (finish_requested) begin
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
        $finish;
      end
    end
  end

  function automatic void progress(string message);
    $display("[cycle %0d] %s: %s", core_cycle, test_name, message);
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // Read the case files and derive frame, stripe and sample tables
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 8; i++) header[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "header.hex"}, header);
    if (header[0] == 32'hFFFF_FFFF || header[1] == 32'hFFFF_FFFF) begin
      report_error($sformatf("case %s has no readable header.hex", folder));
      finish_run();
    end
    pair_count = header[0];
    frame_count = header[1];
    prev_count = header[2];
    blur_count = header[3];
    config_count = header[4];
    vector_count = header[5];
    stripe_count = header[6];
    if (pair_count > MAX_PAIRS || frame_count > MAX_FRAMES || prev_count > MAX_PREV || blur_count > MAX_BLUR
        || config_count > MAX_CONFIG || vector_count > MAX_VECTORS || frame_count == 0) begin
      report_error($sformatf("case %s is larger than the bench holds: header %0d %0d %0d %0d %0d %0d", case_name,
                             pair_count, frame_count, prev_count, blur_count, config_count, vector_count));
      finish_run();
    end
    $readmemh({folder, "pairs.hex"}, pairs);
    if (prev_count > 0) $readmemh({folder, "prev.hex"}, prev_samples);
    $readmemh({folder, "blur.hex"}, blur_samples);
    if (vector_count > 0) $readmemh({folder, "model.hex"}, model);
    if (config_count > 0) $readmemh({folder, "config.hex"}, config_writes);
    $readmemh({folder, "frames.hex"}, frame_words);

    // every frame of a case file follows the geometry rules
    for (int f = 0; f < MAX_FRAMES; f++) frame_undefined[f] = 0;
    derive_case(1);

    // note the vector count that the configuration sets
    case_num_vectors = vector_count;
    for (int i = 0; i < config_count; i++)
      if (config_writes[i][47:32] == 16'(ADDR_NUM_VECTORS)) case_num_vectors = int'(config_writes[i][8:0]);
    for (int f = 0; f < MAX_FRAMES; f++) score_override_valid[f] = 0;
    progress($sformatf("case %s: %0d pairs, %0d frames, %0d stripes, %0d blur and %0d previous samples, %0d vectors",
                       case_name, pair_count, frame_count, stripe_count, blur_count, prev_count, vector_count));
  endtask

  // Count the columns from low to high that fall in first to last
  function automatic int columns_within(int low, int high, int first, int last);
    int from;
    int to;
    from = low > first ? low : first;
    to = high < last ? high : last;
    return to >= from ? to - from + 1 : 0;
  endfunction

  // Derive the frame, stripe and sample tables from the pairs. A stripe is as wide as its first row, cut to 256
  // pairs. A shorter row is padded with its last pair up to that width, and a longer row loses its pairs beyond it
  // but keeps its last one as the stripe's last column, so each pair covers the columns low to high. A stripe of
  // fewer than 16 rows is padded with whole rows of its last pair.
  function automatic void derive_case(bit check_header);
    int width;
    int length;
    int position;
    int low;
    int high;
    int frame;
    int blur_total;
    int prev_total;
    int row;
    int coarse_total;
    logic [15:0] user;

    // find stripes, frames and interior pairs
    frame = -1;
    width = 0;
    length = 0;
    position = 0;
    row = 0;
    coarse_total = 0;
    stripe_count = 0;
    width_max = 0;
    for (int i = 0; i < pair_count; i++) begin

      // The input reads sos, sof, first and the tag only on a stripe's first pair, which follows an eos
      user = pairs[i][47:32] & 16'h1800;
      if (i == 0 || pairs[i - 1][43]) user = pairs[i][47:32] & 16'h1FFF;
      pair_flags[i] = user;
      if (user[8]) begin
        stripe_count++;
        position = 0;
        row = 0;
        coarse_total = 0;
        width = pair_count - i;
        for (int j = i; j < pair_count; j++) begin
          if (pairs[j][48]) begin
            width = j - i + 1;
            break;
          end
        end
        if (width > STRIPE_WIDTH_MAX) width = STRIPE_WIDTH_MAX;
        if (width > width_max) width_max = width;
        if (user[9]) begin
          frame++;
          if (frame >= MAX_FRAMES) begin
            report_error("case has more frames than the bench holds");
            finish_run();
            return;
          end
          frame_pair_start[frame] = i;
          frame_first[frame] = user[10];
          frame_tag[frame] = user[7:0];
          frame_interior[frame] = 0;
          frame_eof_pair[frame] = -1;
        end
      end
      if (frame < 0) begin
        report_error($sformatf("pair %0d comes before the first pair with sof", i));
        finish_run();
        return;
      end

      // measure the row at its first pair
      if (position == 0) begin
        length = pair_count - i;
        for (int j = i; j < pair_count; j++) begin
          if (pairs[j][48]) begin
            length = j - i + 1;
            break;
          end
        end
      end

      // columns that the pair covers
      if (pairs[i][48]) begin
        low = length <= width ? position : width - 1;
        high = width - 1;
      end else if (position < width - 1) begin
        low = position;
        high = position;
      end else begin
        low = 1;
        high = 0;
      end
      pair_interior[i] = columns_within(low, high, 16, width - 17);
      pair_produces[i] = row >= 2 ? columns_within(low, high, 18, width - 15) : 0;
      pair_width[i] = width;
      pair_row[i] = row;
      pair_position[i] = position;
      pair_sparse[i] = pix_sparse && row == SPARSE_ROW;
      frame_interior[frame] += pair_interior[i];
      if (user[12]) frame_eof_pair[frame] = i;
      row_coarse_beats[i] = 0;
      row_coarse_total[i] = coarse_total;
      if (pairs[i][48]) begin
        row_coarse_beats[i] = coarse_beats_owed(row, width);
        coarse_total += row_coarse_beats[i];
        row_coarse_total[i] = coarse_total;
        row++;
      end

      // pad a short stripe after its last pair
      pair_padding[i] = 0;
      if (user[11] && row < STRIPE_ROWS_MIN)
        pair_padding[i] = (STRIPE_ROWS_MIN - row) * columns_within(0, width - 1, 16, width - 17);
      frame_interior[frame] += pair_padding[i];
      position = pairs[i][48] ? 0 : position + 1;
    end
    frame_pair_start[frame + 1] = pair_count;

    // place each frame's samples
    blur_total = 0;
    prev_total = 0;
    for (int f = 0; f <= frame; f++) begin
      frame_blur_start[f] = blur_total;
      frame_prev_start[f] = prev_total;
      blur_total += frame_interior[f];
      if (!frame_first[f]) prev_total += frame_interior[f];
      if (frame_eof_pair[f] < 0 && !frame_undefined[f])
        report_error($sformatf("frame %0d of the case has no eof pair", f));
    end
    frame_blur_start[frame + 1] = blur_total;
    frame_prev_start[frame + 1] = prev_total;
    if (frame + 1 != frame_count || blur_total != blur_count || prev_total != prev_count
        || (check_header && stripe_count != header[6]))
      report_error($sformatf("case structure mismatch: frames %0d/%0d, blur %0d/%0d, prev %0d/%0d, stripes %0d/%0d",
                             frame + 1, frame_count, blur_total, blur_count, prev_total, prev_count, stripe_count,
                             header[6]));
  endfunction

  // Keep the loaded case, so that a composed stream can take its frames
  function automatic void keep_source();
    source_frame_count = frame_count;
    for (int i = 0; i < pair_count; i++) source_pairs[i] = pairs[i];
    for (int i = 0; i < prev_count; i++) source_prev[i] = prev_samples[i];
    for (int i = 0; i < blur_count; i++) source_blur[i] = blur_samples[i];
    for (int i = 0; i < frame_count * FRAME_WORDS; i++) source_words[i] = frame_words[i];
    for (int f = 0; f <= frame_count; f++) begin
      source_pair_start[f] = frame_pair_start[f];
      source_blur_start[f] = frame_blur_start[f];
      source_prev_start[f] = frame_prev_start[f];
    end
    for (int f = 0; f < frame_count; f++) source_first[f] = frame_first[f];
  endfunction

  function automatic void compose_start();
    pair_count = 0;
    frame_count = 0;
    prev_count = 0;
    blur_count = 0;
    for (int f = 0; f < MAX_FRAMES; f++) frame_undefined[f] = 0;
  endfunction

  // Append a frame of the kept case, with another tag unless tag is negative
  function automatic void compose_case_frame(int frame, int tag);
    int start;
    start = pair_count;
    if (frame_count >= MAX_FRAMES || start + source_pair_start[frame + 1] - source_pair_start[frame] > MAX_PAIRS) begin
      report_error("composed stream is larger than the bench holds");
      finish_run();
      return;
    end
    for (int i = source_pair_start[frame]; i < source_pair_start[frame + 1]; i++)
      pairs[pair_count++] = source_pairs[i];
    if (tag >= 0) pairs[start][39:32] = 8'(tag);
    for (int i = source_blur_start[frame]; i < source_blur_start[frame + 1]; i++)
      blur_samples[blur_count++] = source_blur[i];
    if (!source_first[frame])
      for (int i = source_prev_start[frame]; i < source_prev_start[frame + 1]; i++)
        prev_samples[prev_count++] = source_prev[i];
    for (int w = 0; w < FRAME_WORDS; w++)
      frame_words[frame_count * FRAME_WORDS + w] = source_words[frame * FRAME_WORDS + w];
    if (tag >= 0) frame_words[frame_count * FRAME_WORDS][39:32] = 8'(tag);
    frame_count++;
  endfunction

  // Append a first frame of one stripe of broken_rows rows, whose rows have the lengths in broken_row_length, with
  // random samples. Its score, totals and blurred-luma values are undefined, but its samples are as many as its
  // first row sets, in at least 16 rows.
  function automatic void compose_broken_frame(int tag, bit eof);
    int width;
    int length;
    logic [15:0] user;
    logic [9:0] x;
    logic [9:0] y;
    width = broken_row_length[0] < STRIPE_WIDTH_MAX ? broken_row_length[0] : STRIPE_WIDTH_MAX;
    length = 0;
    for (int r = 0; r < broken_rows; r++) length += broken_row_length[r];
    if (frame_count >= MAX_FRAMES || pair_count + length > MAX_PAIRS) begin
      report_error("composed stream is larger than the bench holds");
      finish_run();
      return;
    end
    for (int r = 0; r < broken_rows; r++) begin
      for (int c = 0; c < broken_row_length[r]; c++) begin
        user = 0;
        if (r == 0 && c == 0) user = 16'h0700 | 16'(tag & 'hFF);
        if (r == broken_rows - 1 && c == broken_row_length[r] - 1) user = user | (eof ? 16'h1800 : 16'h0800);
        x = 10'(random_word());
        y = x ^ 10'(random_word() & 'h3F);
        pairs[pair_count++] = {4'(c == broken_row_length[r] - 1), user, 6'h0, y, 6'h0, x};
      end
    end

    // expect one undefined sample for each interior column of each row, padding rows included
    for (int r = 0; r < (broken_rows > STRIPE_ROWS_MIN ? broken_rows : STRIPE_ROWS_MIN); r++)
      for (int c = 16; c < width - 16; c++)
        blur_samples[blur_count++] = 20'(1 << BLUR_UNDEFINED_BIT) | 20'(c == width - 17 ? 1 << 16 : 0);
    for (int w = 0; w < FRAME_WORDS; w++) frame_words[frame_count * FRAME_WORDS + w] = 0;
    frame_words[frame_count * FRAME_WORDS][39:32] = 8'(tag);
    frame_undefined[frame_count] = 1;
    frame_count++;
  endfunction

  // Add flags that the input ignores to the frame from pair start on. The second pair of its first row and the first
  // pair of its second row carry sof, and other pairs between the stripe's first and last carry sof, sos, first and
  // tag bits at random. Bits 15:13 are random on every pair.
  function automatic void add_stray_flags(int start);
    int row;
    int position;
    logic [15:0] stray;
    row = 0;
    position = 0;
    for (int i = start; i < pair_count; i++) begin
      stray = 16'(random_word()) & 16'hE000;
      if (i > start && !pairs[i][43] && !pairs[i - 1][43] && chance(row == 0 ? 50 : 25))
        stray |= 16'(random_word()) & 16'h07FF;
      if ((row == 0 && position == 1) || (row == 1 && position == 0)) stray |= 16'h0200;
      pairs[i][47:32] |= stray;
      if (pairs[i][48]) begin
        row++;
        position = 0;
      end else begin
        position++;
      end
    end
  endfunction

  function automatic void compose_finish();
    derive_case(0);
    for (int f = 0; f < MAX_FRAMES; f++) score_override_valid[f] = 0;
    progress($sformatf("composed %0d frames: %0d pairs, %0d stripes, %0d blur and %0d previous samples", frame_count,
                       pair_count, stripe_count, blur_count, prev_count));
  endfunction

  // Coarse beats that the lane owes for a stripe row: scale s + 1 gets the even row and column windows of scale s,
  // whose row i leaves the lane while row i + 2 of scale s goes in. So scale-0 row r brings W/2 scale-1 pixels
  // when r is even from 2 on, W/4 scale-2 pixels when r is 2 mod 4 from 6 on, and W/8 scale-3 pixels when r is
  // 6 mod 8 from 14 on.
  function automatic int coarse_beats_owed(int row, int width);
    int beats;
    beats = 0;
    if (row >= 2 && row % 2 == 0) beats += width / 2;
    if (row >= 6 && row % 4 == 2) beats += width / 4;
    if (row >= 14 && row % 8 == 6) beats += width / 8;
    return beats;
  endfunction

  function automatic logic [39:0] expected_score(int frame);
    logic [39:0] value;
    value = frame_words[frame * FRAME_WORDS];
    if (score_override_valid[frame]) value[31:0] = score_override[frame];
    return value;
  endfunction

  function automatic logic [31:0] expected_score_value(int frame);
    logic [39:0] value;
    value = expected_score(frame);
    return value[31:0];
  endfunction

  function automatic logic [39:0] expected_total(int frame, int feature, int half);
    return frame_words[frame * FRAME_WORDS + 1 + 2 * feature + half];
  endfunction

  function automatic int frame_of_pair(int index);
    for (int f = 0; f < frame_count; f++)
      if (index >= frame_pair_start[f] && index < frame_pair_start[f + 1]) return f;
    return frame_count - 1;
  endfunction

  // Set every bench variable, since gate simulation starts them at random
  function automatic void initialize_state();
    finish_requested = 0;
    limit_noted = 0;
    error_count = 0;
    error_pending = 0;
    error_messages.delete();
    phase = "setup";
    clocks_running = 0;
    reporter_ready = 0;
    core_cycle = 0;
    reset_edges = 0;
    release_edges = 100;
    judging = 0;
    last_activity_cycle = 0;
    rst_n_fall_time = 0;
    rst_n_rise_time = 0;
    pix_next = 0;
    pix_stop = 0;
    pix_valid = 0;
    pix_fire = 0;
    pix_fire_eof = 0;
    pix_valid_percent = 100;
    pix_gap = 0;
    pix_pause_after_eof = 0;
    pix_pausing = 0;
    pix_pause_frame = -1;
    pix_restart = 0;
    pix_discard = 0;
    pix_early_pairs = 0;
    pix_restart_index = 0;
    pix_frame = 0;
    pix_sparse = 0;
    pix_sparse_count = 0;
    pix_sparse_pauses = 0;
    interior_taken = 0;
    nonfirst_interior_taken = 0;
    blur_owed = 0;
    prev_owed = 0;
    flush_blur_owed = 0;
    flush_prev_owed = 0;
    blur_received = 0;
    blur_mismatch_frame = -1;
    blur_mismatches = 0;
    credit_frame = -1;
    credit_breaks = 0;
    credit_worst = 0;
    blur_owed_max = 0;
    prev_ahead_max = -1000000;
    pairs_taken = 0;
    stripe_sos_index = 0;
    stripe_first_cycle = -1;
    stripe_last_cycle = -1;
    stripe_pairs_total = 0;
    stripe_cycles_total = 0;
    turnaround_max = 0;
    turnaround_count = 0;
    pace_strict = 0;
    row_first_cycle = -1;
    row_first_index = 0;
    row_in_stripe = 0;
    stripe_starts_frame = 0;
    pace_first_cycle = -1;
    pace_first_index = 0;
    pace_owed_base = 0;
    pace_stalls = 0;
    stripe_rate_min = 1000;
    row_count = 0;
    pace_excess_max = -1000000;
    pace_row_stall_max = 0;
    pace_row_beats = 0;
    eof_frame_last = -1;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      eof_time[f] = 0;
    end
    prev_next = 0;
    prev_valid = 0;
    prev_fire = 0;
    prev_valid_percent = 100;
    prev_gap = 0;
    prev_restart = 0;
    prev_restart_index = 0;
    prev_taken = 0;
    prev_hold_until_pair = -1;
    blur_next = 0;
    blur_ready = 0;
    blur_ready_percent = 100;
    blur_toggle = 0;
    blur_toggle_samples = 0;
    blur_toggle_waits = 0;
    blur_toggle_stops = 0;
    blur_cleared = 0;
    blur_clear_resets = 0;
    blur_clear_cycles = 0;
    blur_drain = 0;
    blur_drains = 0;
    blur_drain_samples = 0;
    blur_hresetn_waits = 0;
    drain_quiet = 0;
    drain_checks = 0;
    drain_sparse_checks = 0;
    blur_port_early = 0;
    score_port_early = 0;
    ready_port_early = 0;
    score_next = 0;
    score_ready = 0;
    score_ready_percent = 100;
    score_waiting = 0;
    score_waiting_data = 0;
    scores_sent.delete();
    score_seen_valid = 0;
    latency_strict = 1;
    latency_max = 0;
    prev_hold = 0;
    prev_hold_request = 0;
    prev_hold_length = 0;
    prev_hold_interior = 0;
    blur_hold = 0;
    blur_hold_request = 0;
    blur_hold_length = 0;
    blur_hold_pairs = 0;
    blur_hold_last_pair = -1;
    score_hold = 0;
    score_hold_request = 0;
    ahb_go = 0;
    ahb_done = 0;
    ahb_request_write = 0;
    ahb_request_address = 0;
    ahb_request_data = 0;
    ahb_request_trans = 0;
    ahb_request_size = 0;
    ahb_request_select = 0;
    ahb_request_expected = -1;
    ahb_request_check = 0;
    ahb_request_value = 0;
    ahb_request_tries = 1;
    ahb_request_name = "";
    ahb_result_data = 0;
    ahb_result = 0;
    ahb_drive_time = -1;
    ahb_start_time = 0;
    ahb_end_time = 0;
    ahb_error_first = 0;
    ahb_count = 0;
    reset_change_time = 0;
    ahb_transfer_start = -1;
    ahb_wait_checks = 0;
    ahb_wait_max = 0;
    service_go = 0;
    service_done = 0;
    service_operation = 0;
    service_number = 0;
    service_flag = 0;
    service_vector = 0;
    service_text = "";
    procedure_go = 0;
    procedure_done = 0;
    procedure_operation = 0;
    procedure_number = 0;
    procedure_text = "";
    window_requested = 0;
    window_request_time = 0;
    for (int v = 0; v < MAX_VECTORS; v++) begin
      model_mirror[v] = 0;
    end
    for (int i = 0; i < 6; i++) begin
      scale_mirror[i] = 0;
      offset_mirror[i] = 0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_undefined[f] = 0;
    end
    source_frame_count = 0;
    period_request = 0;
    hclk_stretch_ns = 0;
    rated_period_ns = 0.833;
    last_progress_cycle = 0;
    pressure_on = 0;

    // idle ports
    clk = 0;
    hclk = 0;
    rst_n = 1;
    hresetn = 1;
    s_axis_pix_tdata = 0;
    s_axis_pix_tuser = 0;
    s_axis_pix_tlast = 0;
    s_axis_pix_tvalid = 0;
    s_axis_prev_tdata = 0;
    s_axis_prev_tlast = 0;
    s_axis_prev_tvalid = 0;
    m_axis_blur_tready = 0;
    m_score_ready = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = 0;
    hready = 1;
    scan_en = 0;
    scan_in = 0;
  endfunction

  // clocks
  // Take a new period at a rising edge, before the core side reads it for that cycle
  initial begin : core_clock
    #(START_NS * 1ns);
    wait (clocks_running);
    forever begin
      #(clk_low_ns * 1ns);
      clk = 1;
      if (period_request > 0) begin
        set_clock_halves(period_request);
        period_request = 0;
      end
      #(clk_high_ns * 1ns);
      clk = 0;
    end
  end

  function automatic void set_clock_halves(real period);
    int period_ps;
    period_ns = period;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
  endfunction

  // Run clk at another period from its next rising edge on
  task automatic change_core_period(real period);
    period_request = period;
    wait (period_request == 0);
    progress($sformatf("clk period now %0.3f ns, hclk period %0.3f ns", period_ns, HCLK_PERIOD_NS));
  endtask

  // Start hclk at an odd offset, so its edges never line up with clk's. A low phase can be stretched once, which
  // moves every later edge against clk's.
  initial begin : ahb_clock
    #(START_NS * 1ns);
    wait (clocks_running);
    #(HCLK_OFFSET_NS * 1ns);
    forever begin
      #(HCLK_PERIOD_NS / 2.0 * 1ns);
      hclk = 1;
      #(HCLK_PERIOD_NS / 2.0 * 1ns);
      hclk = 0;
      if (hclk_stretch_ns > 0) begin
        #(hclk_stretch_ns * 1ns);
        hclk_stretch_ns = 0;
      end
    end
  end

  // Move hclk's edges by a random part of a clk period, so that a sweep meets the crossing at every phase
  task automatic shift_hclk_phase();
    hclk_stretch_ns = (1 + random_below(999)) * period_ns / 1000.0;
    wait (hclk_stretch_ns == 0);
  endtask

  // Drive core-side inputs after each edge and sample outputs just before the next
  initial begin : core_side
    #(START_NS * 1ns);
    wait (clocks_running);
    forever begin
      @(posedge clk);
      core_cycle++;
      reset_edges = rst_n ? 0 : reset_edges + 1;
      release_edges = !rst_n ? 0 : release_edges < 100 ? release_edges + 1 : release_edges;
      #(DRIVE_NS * 1ns);
      note_outputs();
      drive_core();
      #((period_ns - DRIVE_NS - SAMPLE_NS) * 1ns);
      sample_core();
    end
  end

  // Note the last change of either reset. Verilator never runs this block again on a plain change list, so the
  // list names both edges of each reset.
  always @(posedge rst_n or negedge rst_n or posedge hresetn or negedge hresetn) reset_change_time = $realtime;

  // hready follows the only slave's hreadyout
  initial begin : ahb_ready
    #(START_NS * 1ns);
    wait (clocks_running);
    forever begin
      @(posedge hclk);
      #(DRIVE_NS * 1ns);
      hready = hreadyout !== 1'b0;
    end
  end

  // Watchdog
  initial begin : watchdog
    #(START_NS * 1ns);
    wait (clocks_running);
    #(WATCHDOG_US * 1us);
    report_error($sformatf("watchdog: time-out after %0.0f us without a verdict", WATCHDOG_US));
    finish_run();
  end

  function automatic void drive_core();
    logic [51:0] pair;
    int fired;

    // pixel stream
    if (pix_restart) begin
      pix_next = pix_restart_index;
      pix_valid = 0;
      pix_gap = 0;
      pix_pausing = 0;
      pix_restart = 0;
    end else if (pix_fire) begin
      pix_next++;
      pix_valid = 0;
      if (pix_fire_eof && pix_pause_after_eof > 0) begin
        pix_gap = pix_pause_after_eof;
        pix_pausing = 1;
      end

      // leave a gap after each pair of a sparse row, and pause after every fourth one if it completes a window
      fired = pix_next - 1;
      if (fired >= 0 && pair_sparse[fired]) begin
        pix_sparse_count++;
        pix_gap = SPARSE_GAP;
        if (pair_produces[fired] > 0 && pix_sparse_count % SPARSE_PAUSE_EVERY == 0) begin
          pix_gap = SPARSE_PAUSE;
          pix_sparse_pauses++;
        end
      end
    end
    pix_fire = 0;
    pix_fire_eof = 0;
    if (!pix_valid) begin
      if (pix_gap > 0) begin
        pix_gap--;
        if (pix_gap == 0 && pix_pausing) end_pause();
      end else if (pix_next < pix_stop && chance(pix_valid_percent)) begin
        pix_valid = 1;
      end else if (pix_valid_percent < 100 && chance(2)) begin
        pix_gap = random_below(40);
      end
    end
    if (pix_valid) begin
      pair = pairs[pix_next];
      s_axis_pix_tdata = pair[31:0];
      s_axis_pix_tuser = pair[47:32];
      s_axis_pix_tlast = pair[48];
    end else begin
      s_axis_pix_tdata = random_word();
      s_axis_pix_tuser = 16'(random_word());
      s_axis_pix_tlast = random_word() % 2 == 1;
    end
    s_axis_pix_tvalid = pix_valid;

    // previous-luma stream
    if (prev_restart) begin
      prev_next = prev_restart_index;
      prev_valid = 0;
      prev_gap = 0;
      prev_restart = 0;
    end else if (prev_fire) begin
      prev_next++;
      prev_valid = 0;
    end
    prev_fire = 0;
    if (prev_hold_request > 0) begin
      prev_hold = prev_hold_request;
      prev_hold_length = prev_hold_request;
      prev_hold_interior = nonfirst_interior_taken;
      prev_hold_request = 0;
    end
    if (prev_hold > 0) begin
      prev_hold--;
      if (prev_hold == 0) end_prev_hold();
    end
    if (!prev_valid) begin
      if (prev_gap > 0) prev_gap--;
      else if (prev_next < prev_count && prev_hold == 0 && pix_next > prev_hold_until_pair && chance(prev_valid_percent))
        prev_valid = 1;
      else if (prev_valid_percent < 100 && chance(2)) prev_gap = random_below(60);
    end
    s_axis_prev_tvalid = prev_valid;
    s_axis_prev_tdata = prev_valid ? prev_samples[prev_next] : 16'(random_word());
    s_axis_prev_tlast = random_word() % 2 == 1;

    // blurred-luma sink
    if (blur_hold_request > 0) begin
      blur_hold = blur_hold_request;
      blur_hold_length = blur_hold_request;
      blur_hold_pairs = 0;
      blur_hold_last_pair = -1;
      blur_hold_request = 0;
    end
    if (blur_hold > 0) begin
      blur_hold--;
      blur_ready = 0;
      if (blur_hold == 0) end_blur_hold();
    end else if (blur_toggle) begin
      blur_ready = !blur_ready;
    end else begin
      blur_ready = chance(blur_ready_percent);
    end
    m_axis_blur_tready = blur_ready;

    // score sink
    if (score_hold_request > 0) begin
      score_hold = score_hold_request;
      score_hold_request = 0;
    end
    if (score_hold > 0) begin
      score_hold--;
      score_ready = 0;
    end else begin
      score_ready = chance(score_ready_percent);
    end
    m_score_ready = score_ready;
  endfunction

  // A paused pixel stream resumes: the paused frame must be complete at the outputs by now
  function automatic void end_pause();
    int frame;
    pix_pausing = 0;
    frame = pix_pause_frame;
    if (frame < 0) return;
    if (score_next <= frame)
      report_error($sformatf("frame %0d has no score after a pause of %0d cycles behind its eof pair", frame,
                             pix_pause_after_eof));
    if (blur_next < frame_blur_start[frame + 1])
      report_error($sformatf("frame %0d: only %0d of %0d blurred-luma samples after a pause of %0d cycles", frame,
                             blur_next - frame_blur_start[frame], frame_interior[frame], pix_pause_after_eof));
  endfunction

  // A long previous-luma starvation ends: the pixel input must have stopped for it
  function automatic void end_prev_hold();
    int taken;
    taken = nonfirst_interior_taken - prev_hold_interior;
    progress($sformatf("s_axis_prev starved for %0d cycles, %0d interior pairs taken meanwhile", prev_hold_length, taken));
    if (taken > PREV_FIFO_DEPTH + INPUT_SKID_MAX)
      report_error($sformatf("pixel input took %0d interior pairs while s_axis_prev was starved (at most %0d expected)",
                             taken, PREV_FIFO_DEPTH + INPUT_SKID_MAX));
  endfunction

  // A long blurred-luma back-pressure ends: the pixel input must have stopped on the full FIFO
  function automatic void end_blur_hold();
    int limit;
    limit = 2 * width_max + BLUR_FIFO_DEPTH + 64;
    progress($sformatf("m_axis_blur held for %0d cycles, %0d pairs taken meanwhile, the last %0d cycles into the hold",
                       blur_hold_length, blur_hold_pairs, blur_hold_last_pair));
    if (blur_hold_length >= 2000 && blur_hold_pairs > limit)
      report_error($sformatf("pixel input took %0d pairs while m_axis_blur was held (at most %0d expected)",
                             blur_hold_pairs, limit));

    // After a long hold with no pair taken in its last 200 cycles, the samples of every pair taken before are
    // waiting, except for the 5 pairs that the pin register and the skid buffer may still hold
    if (blur_hold_length >= STALL_CYCLES && blur_hold_length - blur_hold_last_pair >= STALL_STOPPED_CYCLES) begin
      blur_drain = blur_owed - blur_received - INPUT_HELD_MAX;
      if (blur_drain > 0) begin
        blur_drains++;
        progress($sformatf("at least %0d blurred-luma samples wait, and must leave at one a cycle while tready is high",
                           blur_drain));
      end
    end
  endfunction

  // Take the outputs before the bench drives its inputs, to compare them at the sample point
  function automatic void note_outputs();
    blur_port_early = {m_axis_blur_tvalid, m_axis_blur_tlast, m_axis_blur_tdata};
    score_port_early = {m_score_valid, m_score_data};
    ready_port_early = {s_axis_pix_tready, s_axis_prev_tready};
  endfunction

  function automatic void sample_core();
    bit score_fire;
    bit blur_fire;

    // reset holds the stream handshakes low
    if (judging && !rst_n && reset_edges > 0) begin
      if (s_axis_pix_tready || s_axis_prev_tready || m_axis_blur_tvalid || m_score_valid)
        report_error($sformatf("rst_n low for %0d edges but pix_tready %b prev_tready %b blur_tvalid %b score_valid %b",
                               reset_edges, s_axis_pix_tready, s_axis_prev_tready, m_axis_blur_tvalid, m_score_valid));
    end

    // the two synchronizer flops, the reset register and the units' own registers keep every handshake low
    // through the third clk edge after rst_n rises
    if (judging && rst_n && release_edges > 0 && release_edges < RELEASE_EDGES) begin
      if (s_axis_pix_tready || s_axis_prev_tready || m_axis_blur_tvalid || m_score_valid)
        report_error($sformatf("handshake high %0d clk edges after rst_n rose, expected low before edge %0d: pix_tready %b prev_tready %b blur_tvalid %b score_valid %b",
                               release_edges, RELEASE_EDGES, s_axis_pix_tready, s_axis_prev_tready, m_axis_blur_tvalid,
                               m_score_valid));
    end
    if (!judging) return;

    // Every output comes from a register, so no input or reset edge inside a cycle moves one
    if (blur_port_early !== {m_axis_blur_tvalid, m_axis_blur_tlast, m_axis_blur_tdata})
      report_error($sformatf("m_axis_blur changed between clk edges: tvalid %b tlast %b tdata %h after the edge, tvalid %b tlast %b tdata %h before the next, with tready %b",
                             blur_port_early[17], blur_port_early[16], blur_port_early[15:0], m_axis_blur_tvalid,
                             m_axis_blur_tlast, m_axis_blur_tdata, m_axis_blur_tready));
    if (score_port_early !== {m_score_valid, m_score_data})
      report_error($sformatf("m_score changed between clk edges: valid %b data %h after the edge, valid %b data %h before the next",
                             score_port_early[40], score_port_early[39:0], m_score_valid, m_score_data));
    if (ready_port_early !== {s_axis_pix_tready, s_axis_prev_tready})
      report_error($sformatf("s_axis_pix_tready or s_axis_prev_tready changed between clk edges: %b %b after the edge, %b %b before the next",
                             ready_port_early[1], ready_port_early[0], s_axis_pix_tready, s_axis_prev_tready));

    // after a core reset, tdata and tlast read 0 until the first sample
    if (!rst_n) begin
      blur_cleared = 1;
      blur_drain = 0;
    end else if (blur_cleared && release_edges >= RELEASE_EDGES) begin
      if (m_axis_blur_tvalid) begin
        blur_cleared = 0;
      end else begin
        if (release_edges == RELEASE_EDGES) blur_clear_resets++;
        blur_clear_cycles++;
        blur_reset_value: assert (m_axis_blur_tdata === 16'h0 && m_axis_blur_tlast === 1'b0)
          else report_error($sformatf("m_axis_blur reads tdata %h tlast %b %0d clk edges after rst_n rose, expected 0 until the first sample",
                                      m_axis_blur_tdata, m_axis_blur_tlast, release_edges));
      end
    end

    // a waiting sample stays through an hresetn pulse
    if (!hresetn && m_axis_blur_tvalid && !blur_ready) blur_hresetn_waits++;

    // the samples that waited through a long hold leave at one a cycle
    if (blur_drain > 0 && rst_n) begin
      blur_burst: assert (m_axis_blur_tvalid)
        else begin
          report_error($sformatf("m_axis_blur_tvalid low with %0d samples still waiting since the hold ended",
                                 blur_drain));
          blur_drain = 0;
        end
      if (m_axis_blur_tvalid && blur_ready) begin
        blur_drain--;
        blur_drain_samples++;
      end
    end

    // a master holds valid and data until taken
    if (rst_n && reset_edges == 0) begin
      if (score_waiting && (!m_score_valid || m_score_data !== score_waiting_data))
        report_error($sformatf("m_score changed before it was taken: valid %b data %h, was %h", m_score_valid,
                               m_score_data, score_waiting_data));
    end

    // A long blurred-luma hold must stop the pixel input at its pins, since the FIFO has no room for more samples
    if (rst_n && reset_edges == 0 && blur_hold > 0 && blur_hold_length >= STALL_CYCLES &&
        blur_hold < STALL_STOPPED_CYCLES && pix_next < pix_stop) begin
      pixel_input_stopped: assert (s_axis_pix_tvalid && !s_axis_pix_tready)
        else report_error($sformatf("m_axis_blur held for %0d of %0d cycles, but pair %0d has tvalid %b tready %b, expected the pixel input stopped",
                                    blur_hold_length - blur_hold, blur_hold_length, pix_next, s_axis_pix_tvalid,
                                    s_axis_pix_tready));
    end

    // toggle stretch statistics
    if (blur_toggle && blur_hold == 0) begin
      if (m_axis_blur_tvalid && blur_ready) blur_toggle_samples++;
      if (m_axis_blur_tvalid && !blur_ready) blur_toggle_waits++;
      if (s_axis_pix_tvalid && !s_axis_pix_tready) blur_toggle_stops++;
    end

    // score
    if (m_score_valid && !score_seen_valid) begin
      score_seen_valid = 1;
      note_score_valid();
    end
    score_fire = m_score_valid && score_ready;
    if (score_fire) handle_score();
    score_waiting = m_score_valid && !score_ready;
    score_waiting_data = m_score_data;

    // pixel pair
    pix_fire = s_axis_pix_tvalid && s_axis_pix_tready;
    if (pix_fire) handle_pair();
    else if (s_axis_pix_tvalid && pace_first_cycle >= 0) pace_stalls++;

    // previous-luma sample
    prev_fire = s_axis_prev_tvalid && s_axis_prev_tready;
    if (prev_fire) handle_prev();

    // blurred-luma sample
    blur_fire = m_axis_blur_tvalid && blur_ready;
    if (blur_fire) handle_blur();

    // Once the source has paused for 100 cycles with m_axis_blur ready and no pair short of its previous-luma
    // sample, every sample of the pairs taken has been sent
    if (rst_n && release_edges >= RELEASE_EDGES && !s_axis_pix_tvalid && blur_ready && prev_taken >= prev_owed)
      drain_quiet++;
    else
      drain_quiet = 0;
    if (drain_quiet == DRAIN_CYCLES) begin
      drain_checks++;
      if (pix_next > 0 && pair_sparse[pix_next - 1]) drain_sparse_checks++;
      blur_drained: assert (blur_received >= blur_owed)
        else report_error($sformatf("source paused for %0d cycles with m_axis_blur ready, but only %0d of the %0d blurred-luma samples owed have been sent (pair %0d next)",
                                    DRAIN_CYCLES, blur_received, blur_owed, pix_next));
    end

    if (score_fire || pix_fire || prev_fire || blur_fire) last_activity_cycle = core_cycle;
    if (score_fire || pix_fire) last_progress_cycle = core_cycle;
    if (core_cycle - last_activity_cycle > IDLE_LIMIT_CYCLES) begin
      report_error({$sformatf("no handshake on any port for %0d cycles: pair %0d valid %b ready %b, ", IDLE_LIMIT_CYCLES,
                              pix_next, s_axis_pix_tvalid, s_axis_pix_tready),
                    $sformatf("prev sample %0d valid %b ready %b, blur sample %0d valid %b ready %b, ", prev_next,
                              s_axis_prev_tvalid, s_axis_prev_tready, blur_next, m_axis_blur_tvalid, m_axis_blur_tready),
                    $sformatf("score of frame %0d valid %b ready %b", score_next, m_score_valid, m_score_ready)});
      finish_run();
    end
  endfunction

  // AXI4-Stream: a blurred-luma sample that is not taken keeps tvalid, tdata and tlast until the edge that takes it
  blur_sample_held: assert property (@(posedge clk) disable iff (!judging || !rst_n)
      m_axis_blur_tvalid && !m_axis_blur_tready |=>
        m_axis_blur_tvalid && $stable(m_axis_blur_tdata) && $stable(m_axis_blur_tlast))
    else report_error($sformatf("m_axis_blur changed before it was taken: valid %b tlast %b data %h, was tlast %b data %h",
                                m_axis_blur_tvalid, m_axis_blur_tlast, m_axis_blur_tdata, $past(m_axis_blur_tlast),
                                $past(m_axis_blur_tdata)));

  // The first cycle of a score's valid: a frame held at eof by the model window must not score yet
  function automatic void note_score_valid();
    int frame;
    frame = score_next;
    if (frame >= frame_count) return;
    if (window_requested && eof_frame_last >= frame && eof_time[frame] > window_request_time)
      report_error($sformatf("frame %0d scored while the model window was requested (its eof pair came at %0.1f ns, the request at %0.1f ns)",
                             frame, eof_time[frame] / 1ns, window_request_time / 1ns));
  endfunction

  function automatic void handle_score();
    int frame;
    logic [39:0] expected;
    frame = score_next;
    score_seen_valid = 0;
    scores_sent.push_back(m_score_data);
    if (frame >= frame_count) begin
      report_error($sformatf("unexpected score %h after the last frame", m_score_data));
      return;
    end
    expected = expected_score(frame);
    if (frame_undefined[frame]) begin
      if (m_score_data[39:32] !== expected[39:32])
        report_error($sformatf("score tag mismatch, frame %0d, whose score is undefined: got tag %h score %h, expected tag %h",
                               frame, m_score_data[39:32], m_score_data[31:0], expected[39:32]));
      else
        progress($sformatf("frame %0d, which breaks the geometry rules, scored %h, tag %h", frame, m_score_data[31:0],
                           m_score_data[39:32]));
    end else if (m_score_data !== expected)
      report_error($sformatf("score mismatch, frame %0d: got tag %h score %h, expected tag %h score %h", frame,
                             m_score_data[39:32], m_score_data[31:0], expected[39:32], expected[31:0]));
    else
      progress($sformatf("frame %0d scored %h, tag %h", frame, m_score_data[31:0], m_score_data[39:32]));
    score_next++;
  endfunction

  function automatic void handle_pair();
    logic [15:0] user;
    int turnaround;
    user = pair_flags[pix_next];
    pairs_taken++;

    // After a core reset the input takes a sof on any pair as a frame's start
    if (pix_discard && !pairs[pix_next][41]) return;
    pix_discard = 0;
    if (blur_hold > 0) begin
      blur_hold_pairs++;
      blur_hold_last_pair = blur_hold_length - blur_hold;
    end

    // start of frame: the input stops within its skid until the frame two back has sent its score
    if (user[9]) begin
      pix_frame = frame_of_pair(pix_next);
      pix_early_pairs = 0;

      // a frame whose last stripe had no eof ends at the next sof
      if (pix_frame > 0 && frame_eof_pair[pix_frame - 1] < 0 && eof_frame_last < pix_frame - 1) begin
        eof_frame_last = pix_frame - 1;
        eof_time[pix_frame - 1] = $realtime;
      end
    end
    if (pix_frame >= 2 && score_next < pix_frame - 1) begin
      pix_early_pairs++;
      if (pix_early_pairs == INPUT_SKID_MAX + 1)
        report_error($sformatf("frame %0d goes on past its first %0d pairs while the score of frame %0d is not yet taken",
                               pix_frame, INPUT_SKID_MAX, pix_frame - 2));
    end

    // stripe timing
    if (user[8]) begin
      if (stripe_last_cycle >= 0) begin
        turnaround = core_cycle - stripe_last_cycle;
        turnaround_count++;
        if (turnaround > turnaround_max) turnaround_max = turnaround;
      end
      stripe_first_cycle = core_cycle;
      stripe_sos_index = pix_next;
      stripe_starts_frame = user[9];
      row_first_cycle = -1;
      row_in_stripe = 0;
      pace_first_cycle = -1;
    end
    if (stripe_first_cycle >= 0 && row_first_cycle < 0) begin
      row_first_cycle = core_cycle;
      row_first_index = pix_next;

      // A sof pair may wait in the input's skid for the previous frame's totals, so a frame's first row is
      // left out of the pace
      if (row_in_stripe == (stripe_starts_frame ? 1 : 0)) begin
        pace_first_cycle = core_cycle;
        pace_first_index = pix_next;
        pace_owed_base = row_coarse_total[pix_next];
        pace_stalls = 0;
      end else if (pace_first_cycle >= 0) begin
        check_pace();
      end
    end
    if (pairs[pix_next][48] && stripe_first_cycle >= 0 && row_first_cycle >= 0) begin
      note_row();
      row_first_cycle = -1;
      row_in_stripe++;
    end
    if (user[11] && stripe_first_cycle >= 0) begin
      if (pace_first_cycle >= 0) begin
        check_pace();
        check_stripe_rate();
      end
      pace_first_cycle = -1;
      stripe_pairs_total += pix_next - stripe_sos_index + 1;
      stripe_cycles_total += core_cycle - stripe_first_cycle + 1;
      stripe_last_cycle = core_cycle;
      stripe_first_cycle = -1;
    end

    // interior pairs pace the previous-luma stream
    interior_taken += pair_interior[pix_next] + pair_padding[pix_next];
    if (!frame_first[pix_frame]) nonfirst_interior_taken += pair_interior[pix_next] + pair_padding[pix_next];
    check_credits(user);

    // end of frame
    if (user[12]) begin
      pix_fire_eof = 1;
      pix_pause_frame = pix_frame;
      eof_frame_last = pix_frame;
      eof_time[pix_frame] = $realtime;
    end
  endfunction

  // Inside a stripe the input stops only for the coarse cycles of the rows taken so far, plus the scheduler's
  // slack. A row's coarse beats may come late but never before the row, so the check runs as each row begins and
  // at the stripe's last pair, and counts from the stripe's first pair.
  function automatic void check_pace();
    int owed;
    int excess;
    owed = row_coarse_total[pix_next] - pace_owed_base;
    excess = pace_stalls - owed;
    if (excess > pace_excess_max) pace_excess_max = excess;
    if (pace_strict && excess > PACE_SLACK_CYCLES)
      report_error($sformatf("stripe pair %0d: tready low for %0d cycles with tvalid high since the stripe began, for %0d coarse cycles owed and %0d of slack",
                             pix_next, pace_stalls, owed, PACE_SLACK_CYCLES));
  endfunction

  function automatic void note_row();
    int row_stall;
    row_count++;
    row_stall = core_cycle - row_first_cycle - (pix_next - row_first_index);
    if (row_stall > pace_row_stall_max) begin
      pace_row_stall_max = row_stall;
      pace_row_beats = row_coarse_beats[pix_next];
    end
  endfunction

  // Over a stripe the input takes at least 750 pairs in every 1,000 cycles
  function automatic void check_stripe_rate();
    int pairs;
    int cycles;
    int rate;
    pairs = pix_next - pace_first_index + 1;
    cycles = core_cycle - pace_first_cycle + 1;
    rate = pairs * 1000 / cycles;
    if (rate < stripe_rate_min) stripe_rate_min = rate;
    if (pace_strict && rate < PAIRS_PER_KCYCLE_MIN)
      report_error($sformatf("stripe ending at pair %0d: %0d pairs in %0d cycles, %0d per 1,000, expected at least %0d",
                             pix_next, pairs, cycles, rate, PAIRS_PER_KCYCLE_MIN));
  endfunction

  // A pair two rows and two columns past an interior pixel completes that pixel's window, so it needs a
  // blurred-luma credit and, in a frame with a previous frame, a previous-luma sample in the FIFO. The flush beats
  // of the stripe's last two rows take theirs during the turnaround, so they count from the next pair on. Pairs
  // held in the pin register and the skid buffer have taken neither yet. The last pair of a short row completes
  // the windows of its padding too, and the input may still be padding with it while the next 5 pairs wait, so its
  // extra samples count as held for the 5 pairs after it.
  function automatic void check_credits(logic [15:0] user);
    int held_extra;
    int rows;
    int flush_rows;
    blur_owed += flush_blur_owed;
    prev_owed += flush_prev_owed;
    flush_blur_owed = 0;
    flush_prev_owed = 0;
    blur_owed += pair_produces[pix_next];
    if (!frame_first[pix_frame]) prev_owed += pair_produces[pix_next];
    held_extra = 0;
    for (int k = pix_next - INPUT_HELD_MAX; k <= pix_next; k++)
      if (k >= 0 && pair_produces[k] > 1) held_extra += pair_produces[k] - 1;
    if (blur_owed - blur_received > blur_owed_max) blur_owed_max = blur_owed - blur_received;
    if (prev_owed - prev_taken > prev_ahead_max) prev_ahead_max = prev_owed - prev_taken;
    if (pix_frame != credit_frame) begin
      note_credit_breaks();
      credit_frame = pix_frame;
    end
    blur_credit_rule: assert (blur_owed - blur_received <= BLUR_FIFO_DEPTH + INPUT_HELD_MAX + held_extra)
      else begin
        credit_breaks++;
        if (blur_owed - blur_received > credit_worst) credit_worst = blur_owed - blur_received;
        if (credit_breaks == 1)
          report_error($sformatf("pair %0d (frame %0d, row %0d, pair %0d of the row) taken with %0d blurred-luma samples owed, beyond the %0d credits and %0d held, so s_axis_pix_tready should have been low",
                                 pix_next, pix_frame, pair_row[pix_next], pair_position[pix_next],
                                 blur_owed - blur_received, BLUR_FIFO_DEPTH, INPUT_HELD_MAX + held_extra));
      end
    if (prev_owed - prev_taken > INPUT_HELD_MAX + held_extra)
      report_error($sformatf("pair %0d taken with %0d previous-luma samples needed and %0d taken",
                             pix_next, prev_owed, prev_taken));

    // The padding rows of a stripe of fewer than 16 rows complete their windows after its last pair, as the
    // flush beats do
    if (user[11]) begin
      rows = pair_row[pix_next] + 1;
      flush_rows = 2;
      if (rows < STRIPE_ROWS_MIN) flush_rows += STRIPE_ROWS_MIN - (rows > 2 ? rows : 2);
      flush_blur_owed = flush_rows * (pair_width[pix_next] - 32);
      flush_prev_owed = frame_first[pix_frame] ? 0 : flush_blur_owed;
    end
  endfunction

  // Report the further pairs of a frame taken beyond the credits once
  function automatic void note_credit_breaks();
    if (credit_breaks > 1)
      report_error($sformatf("frame %0d: %0d pairs taken beyond the blurred-luma credits in all, with up to %0d samples owed",
                             credit_frame, credit_breaks, credit_worst));
    credit_breaks = 0;
    credit_worst = 0;
  endfunction

  function automatic void handle_prev();
    prev_taken++;
    if (prev_taken > nonfirst_interior_taken)
      report_error($sformatf("s_axis_prev sample %0d taken ahead of its pair (%0d interior pairs of non-first frames taken)",
                             prev_next, nonfirst_interior_taken));
  endfunction

  function automatic void handle_blur();
    logic [19:0] expected;
    int frame;
    frame = blur_next < blur_count ? frame_of_blur(blur_next) : frame_count;
    if (frame != blur_mismatch_frame) begin
      note_blur_mismatches();
      blur_mismatch_frame = frame;
    end
    if (blur_next >= blur_count) begin
      blur_mismatches++;
      if (blur_mismatches == 1)
        report_error($sformatf("unexpected blurred-luma sample %h (tlast %b) after the last one", m_axis_blur_tdata,
                               m_axis_blur_tlast));
      return;
    end
    expected = blur_samples[blur_next];
    if (!expected[BLUR_UNDEFINED_BIT]
        && (m_axis_blur_tdata !== expected[15:0] || m_axis_blur_tlast !== expected[16])) begin
      blur_mismatches++;
      if (blur_mismatches == 1)
        report_error($sformatf("blurred-luma mismatch, sample %0d (frame %0d): got %h tlast %b, expected %h tlast %b",
                               blur_next, frame, m_axis_blur_tdata, m_axis_blur_tlast, expected[15:0], expected[16]));
    end
    blur_next++;
    blur_received++;
  endfunction

  // Report the count of a frame's mismatched samples once, beyond the first, since a lost or extra sample moves
  // every later one
  function automatic void note_blur_mismatches();
    if (blur_mismatches > 1 && blur_mismatch_frame >= frame_count)
      report_error($sformatf("%0d unexpected blurred-luma samples in all after the last one", blur_mismatches));
    else if (blur_mismatches > 1)
      report_error($sformatf("frame %0d: %0d blurred-luma samples mismatched in all", blur_mismatch_frame, blur_mismatches));
    blur_mismatches = 0;
  endfunction

  function automatic int frame_of_blur(int index);
    for (int f = 0; f < frame_count; f++)
      if (index < frame_blur_start[f + 1]) return f;
    return frame_count - 1;
  endfunction

  // Wait for a number of core cycles
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Hand one transfer to the AHB master process and wait for its outcome, for the same reason as the service process.
  // The master repeats a transfer that does not end OKAY up to tries times, then checks the outcome against expected
  // (unless negative) and the read data against value (if check is set).
  task automatic ahb_request(input bit write, input logic [12:0] address, input logic [31:0] write_data,
                             output logic [31:0] read_data, output int outcome, input int expected, input bit check,
                             input logic [31:0] value, input string name, input int tries,
                             input logic [1:0] trans, input logic [2:0] size, input bit select);
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = write_data;
    ahb_request_trans = trans;
    ahb_request_size = size;
    ahb_request_select = select;
    ahb_request_expected = expected;
    ahb_request_check = check;
    ahb_request_value = value;
    ahb_request_name = name;
    ahb_request_tries = tries;
    ahb_done = 0;
    ahb_go = 1;
    wait (ahb_done);
    read_data = ahb_result_data;
    outcome = ahb_result;
  endtask

  task automatic ahb_access(input bit write, input logic [12:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output int outcome,
                            input logic [1:0] trans = 2'b10, input logic [2:0] size = 3'b010, input bit select = 1);
    ahb_request(write, address, write_data, read_data, outcome, -1, 0, 0, "", 1, trans, size, select);
  endtask

  initial begin : ahb_master
    #(START_NS * 1ns);
    wait (clocks_running);
    forever begin
      wait (ahb_go);
      ahb_go = 0;
      for (int attempt = 0; attempt < ahb_request_tries; attempt++) begin
        ahb_transfer(ahb_request_write, ahb_request_address, ahb_request_data, ahb_result_data, ahb_result,
                     ahb_request_trans, ahb_request_size, ahb_request_select);
        if (ahb_result == AHB_OKAY) break;
      end
      check_transfer();
      ahb_done = 1;
    end
  end

  function automatic void check_transfer();
    if (ahb_request_tries > 1 && ahb_result != AHB_OKAY) begin
      report_error($sformatf("%s of %h still ends %s after %0d tries", ahb_request_write ? "write" : "read",
                             ahb_request_address, outcome_name(ahb_result), ahb_request_tries));
      finish_run();
    end else if (ahb_request_expected >= 0 && ahb_result != ahb_request_expected) begin
      report_error($sformatf("%s of %h%s ended %s, expected %s", ahb_request_write ? "write" : "read",
                             ahb_request_address, ahb_request_write ? $sformatf(" (data %h)", ahb_request_data) : "",
                             outcome_name(ahb_result), outcome_name(ahb_request_expected)));
    end else if (ahb_request_check && ahb_result_data !== ahb_request_value) begin
      report_error($sformatf("register %s (%h) mismatch: got %h, expected %h", ahb_request_name, ahb_request_address,
                             ahb_result_data, ahb_request_value));
    end
  endfunction

  // Give the interface guide's bound on cycles with hreadyout low
  function automatic int ahb_wait_bound(bit model_read, bit error);
    int core_cycles;
    core_cycles = model_read ? 13 : 11;
    return 7 + $rtoi(core_cycles * period_ns / HCLK_PERIOD_NS) + (error ? 1 : 0);
  endfunction

  // Run one AHB-Lite transfer: address phase, then data phase until hreadyout, an hresetn pulse or a time-out
  task automatic ahb_transfer(input bit write, input logic [12:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output int outcome,
                              input logic [1:0] trans, input logic [2:0] size, input bit select);
    bit taken;
    bit transfer;
    bit reset_long;
    bit bounded;
    int cycles;
    int bound;
    if ($realtime != ahb_drive_time) begin
      @(posedge hclk);
      #(DRIVE_NS * 1ns);
    end
    ahb_start_time = $realtime;
    read_data = 0;
    outcome = AHB_CUT;
    transfer = select && trans[1];

    // address phase
    hsel = select;
    htrans = trans;
    hwrite = write;
    haddr = address;
    hsize = size;
    hwdata = random_word();
    taken = 0;
    reset_long = 0;
    for (cycles = 0; cycles < AHB_WAIT_LIMIT; cycles++) begin
      #((HCLK_PERIOD_NS - DRIVE_NS - SAMPLE_NS) * 1ns);
      if (!hresetn) break;
      if (judging && (hreadyout !== 1'b1 || hresp !== 1'b0))
        report_error($sformatf("AHB slave not ready in an idle data phase: hreadyout %b hresp %b", hreadyout, hresp));
      if (hreadyout === 1'b1) begin
        taken = 1;
        reset_long = !rst_n && now_ns() + SAMPLE_NS - rst_n_fall_time / 1ns >= CORE_RESET_SEEN_NS;
        bounded = transfer && rst_n && hresetn && ahb_transfer_start >= 0 && reset_change_time < ahb_transfer_start;
        if (transfer) ahb_transfer_start = $realtime;
        break;
      end
      @(posedge hclk);
      #(DRIVE_NS * 1ns);
    end
    @(posedge hclk);
    #(DRIVE_NS * 1ns);
    hsel = 0;
    htrans = 2'b00;
    haddr = 13'(random_word());
    hwrite = random_word() % 2 == 1;
    hwdata = write ? write_data : random_word();
    if (!taken) begin
      ahb_end_time = $realtime;
      ahb_count++;
      ahb_drive_time = $realtime;
      return;
    end

    // data phase
    if (!transfer) begin
      #((HCLK_PERIOD_NS - DRIVE_NS - SAMPLE_NS) * 1ns);
      if (judging && hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
        report_error($sformatf("AHB slave answered a cycle that was no transfer (hsel %b htrans %b): hreadyout %b hresp %b",
                               select, trans, hreadyout, hresp));
      outcome = AHB_OKAY;
    end else begin
      ahb_error_first = 0;
      for (cycles = 0; cycles <= AHB_WAIT_LIMIT; cycles++) begin
        #((HCLK_PERIOD_NS - DRIVE_NS - SAMPLE_NS) * 1ns);
        if (hreadyout === 1'b1) begin
          outcome = hresp ? AHB_ERROR : AHB_OKAY;
          read_data = hrdata;
          if (judging && hresp && !ahb_error_first)
            report_error($sformatf("AHB ERROR response to %h without its first cycle (hreadyout low, hresp high)", address));
          break;
        end
        if (judging && ahb_error_first && hresetn)
          report_error($sformatf("AHB ERROR response to %h: second cycle missing (hreadyout %b hresp %b)", address,
                                 hreadyout, hresp));
        if (!hresetn) break;
        ahb_error_first = hresp === 1'b1;
        if (cycles == AHB_WAIT_LIMIT) begin
          report_error($sformatf("AHB transfer to %h (write %b) did not end after %0d cycles", address, write,
                                 AHB_WAIT_LIMIT));
          finish_run();
        end
        @(posedge hclk);
        #(DRIVE_NS * 1ns);
      end
      if (judging && reset_long && outcome == AHB_OKAY)
        report_error($sformatf("AHB transfer to %h taken while the core domain was in reset ended OKAY", address));

      // Hold the wait states to their bound when no reset changed since the previous transfer was taken
      if (bounded && outcome != AHB_CUT && reset_change_time < ahb_transfer_start) begin
        bound = ahb_wait_bound(address[12] && !write, outcome == AHB_ERROR);
        ahb_wait_checks++;
        if (cycles > ahb_wait_max) ahb_wait_max = cycles;
        ahb_wait_bound_met: assert (cycles <= bound)
          else report_error($sformatf("AHB transfer to %h (write %b, %s) had %0d cycles with hreadyout low, bound %0d",
                                      address, write, outcome_name(outcome), cycles, bound));
      end
    end
    ahb_end_time = $realtime;
    ahb_count++;
    last_activity_cycle = core_cycle;
    @(posedge hclk);
    #(DRIVE_NS * 1ns);
    ahb_drive_time = $realtime;
  endtask

  function automatic string outcome_name(int outcome);
    return outcome == AHB_OKAY ? "OKAY" : outcome == AHB_ERROR ? "ERROR" : "cut";
  endfunction

  task automatic reg_write(input logic [12:0] address, input logic [31:0] value, input int expected = AHB_OKAY);
    logic [31:0] unused;
    int outcome;
    ahb_request(1, address, value, unused, outcome, expected, 0, 0, "", 1, 2'b10, 3'b010, 1);
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] value, input int expected = AHB_OKAY);
    int outcome;
    ahb_request(0, address, 0, value, outcome, expected, 0, 0, "", 1, 2'b10, 3'b010, 1);
  endtask

  task automatic reg_check(input logic [12:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    int outcome;
    ahb_request(0, address, 0, value, outcome, AHB_OKAY, 1, expected, name, 1, 2'b10, 3'b010, 1);
  endtask

  // Repeat a transfer that ends ERROR while the core domain comes out of reset
  task automatic reg_write_retry(input logic [12:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int outcome;
    ahb_request(1, address, value, unused, outcome, -1, 0, 0, "", 200, 2'b10, 3'b010, 1);
  endtask

  task automatic reg_read_retry(input logic [12:0] address, output logic [31:0] value);
    int outcome;
    ahb_request(0, address, 0, value, outcome, -1, 0, 0, "", 200, 2'b10, 3'b010, 1);
  endtask

  // STATUS never shows the window open while a frame waits for its score
  task automatic read_status(output logic [31:0] value);
    reg_read_retry(ADDR_STATUS, value);
    if (value[31:2] !== 0 || value[1:0] === 2'b11)
      report_error($sformatf("STATUS reads %h: unused bits set, or the window open while a frame is busy", value));
  endtask

  // Ask for the model window and wait until it opens
  task automatic window_open_steps();
    logic [31:0] status;
    int polls;
    reg_write_retry(ADDR_WINDOW, 32'h1);
    if (!window_requested) begin
      window_requested = 1;
      window_request_time = $realtime;
    end
    status = 0;
    for (polls = 0; polls < 5000 && status[0] !== 1'b1; polls++) read_status(status);
    if (status[0] !== 1'b1) begin
      report_error("the model window did not open");
      finish_run();
    end

    // every frame whose eof pair came before the request has sent its score
    for (int f = score_next; f <= eof_frame_last && f < frame_count; f++) begin
      if (eof_time[f] < window_request_time && !(f < score_next || (f == score_next && score_seen_valid)))
        report_error($sformatf("model window opened before frame %0d sent its score", f));
    end
  endtask

  task automatic window_close();
    window_requested = 0;
    reg_write(ADDR_WINDOW, 32'h0);
  endtask

  task automatic write_vector_steps(int index, logic [127:0] value);
    for (int w = 0; w < 4; w++) reg_write(ADDR_MODEL + 13'(16 * index + 4 * w), value[32 * w +: 32]);
    model_mirror[index] = value;
  endtask

  task automatic check_vector_steps(int index, logic [127:0] expected, string what);
    logic [127:0] value;
    for (int w = 0; w < 4; w++) reg_read(ADDR_MODEL + 13'(16 * index + 4 * w), value[32 * w +: 32]);
    if (value !== expected)
      report_error($sformatf("model vector %0d %s mismatch: got %h, expected %h", index, what, value, expected));
  endtask

  task automatic load_config_steps();
    for (int i = 0; i < config_count; i++) reg_write(13'(config_writes[i][47:32]), config_writes[i][31:0]);
  endtask

  // Load the case's model and registers through the window
  task automatic load_model_steps();
    phase = "model load";
    window_open_steps();
    for (int v = 0; v < vector_count; v++) write_vector_steps(v, model[v]);
    load_config_steps();
    window_close();
    progress($sformatf("model loaded: %0d vectors, %0d register writes", vector_count, config_count));
  endtask

  // Reset both domains from a clean fall, then start judging
  task automatic initial_reset(bit shortest);
    phase = "reset";
    @(posedge clk);
    #(DRIVE_NS * 1ns);
    fork
      begin
        rst_n = 0;
        rst_n_fall_time = $realtime;
        @(posedge clk);
        judging = 1;
        #((rst_n_fall_time / 1ns + (shortest ? RST_N_MIN_NS : 24.0) - now_ns()) * 1ns);
        rst_n = 1;
        rst_n_rise_time = $realtime;
      end
      begin
        @(posedge hclk);
        #(DRIVE_NS * 1ns);
        hresetn = 0;
        repeat (shortest ? HRESETN_MIN_CYCLES : 8) @(posedge hclk);
        #(DRIVE_NS * 1ns);
        hresetn = 1;
      end
    join
    core_cycles(10);
    last_activity_cycle = core_cycle;
  endtask

  // Pulse rst_n, then restart the case at the first frame that has no score
  task automatic pulse_rst_n(real length_ns);
    rst_n = 0;
    rst_n_fall_time = $realtime;
    #(length_ns * 1ns);
    rst_n = 1;
    rst_n_rise_time = $realtime;
    restart_streams(score_next, 1);
  endtask

  // Pulse rst_n while the pixel stream goes on: the engine discards pairs up to the next sof
  task automatic pulse_rst_n_streaming(real length_ns);
    int frame;
    rst_n = 0;
    rst_n_fall_time = $realtime;
    #(length_ns * 1ns);
    rst_n = 1;
    rst_n_rise_time = $realtime;
    frame = pix_next < pair_count ? frame_of_pair(pix_next) : frame_count;
    if (pix_next < pair_count && pix_next != frame_pair_start[frame]) frame++;
    restart_streams(frame, 1);
    pix_restart = 0;
    pix_discard = pix_next < frame_pair_start[frame];
  endtask

  // Pulse hresetn from the next hclk drive point; returns at the drive point where it rises
  task automatic pulse_hresetn(int cycles);
    if ($realtime != ahb_drive_time) begin
      @(posedge hclk);
      #(DRIVE_NS * 1ns);
    end
    hresetn_low(cycles);
  endtask

  // Hold hresetn low from this drive point for a number of hclk edges
  task automatic hresetn_low(int cycles);
    hresetn = 0;
    repeat (cycles) @(posedge hclk);
    #(DRIVE_NS * 1ns);
    hresetn = 1;
    ahb_drive_time = $realtime;
  endtask

  function automatic void restart_streams(int frame, bit core_reset);
    if (frame > frame_count) frame = frame_count;
    pix_restart = 1;
    pix_restart_index = frame_pair_start[frame];
    prev_restart = 1;
    prev_restart_index = frame_prev_start[frame];
    note_blur_mismatches();
    note_credit_breaks();
    credit_frame = -1;
    blur_next = frame_blur_start[frame];
    blur_mismatch_frame = -1;
    score_next = frame;
    score_seen_valid = 0;
    score_waiting = 0;
    if (core_reset) scores_sent.delete();
    interior_taken = 0;
    nonfirst_interior_taken = 0;
    prev_taken = 0;
    blur_owed = 0;
    prev_owed = 0;
    flush_blur_owed = 0;
    flush_prev_owed = 0;
    blur_received = 0;
    pix_frame = frame;
    stripe_first_cycle = -1;
    stripe_last_cycle = -1;
    row_first_cycle = -1;
    pace_first_cycle = -1;
    eof_frame_last = frame - 1;
    window_requested = 0;
    last_activity_cycle = core_cycle;
  endfunction

  // Start the case again from its first frame, with the engine idle
  task automatic rewind_case();
    @(posedge clk);
    restart_streams(0, 0);
    pix_stop = 0;
    @(posedge clk);
  endtask

  // Stream frames and wait for their scores, reading the status and totals after each one
  task automatic run_frames_steps(int last_frame, bit read_after_score);
    phase = $sformatf("frames to %0d", last_frame);
    pix_stop = frame_pair_start[last_frame + 1];
    while (score_next <= last_frame) begin
      int frame;
      frame = score_next;
      wait_for_score(frame);
      if (read_after_score) check_after_score_steps(frame);
    end
  endtask

  task automatic wait_for_score(int frame);
    int start;
    start = core_cycle;
    while (score_next <= frame) begin
      @(posedge clk);
      if (core_cycle - start > 1000000) begin
        report_error($sformatf("no score for frame %0d after %0d cycles", frame, core_cycle - start));
        finish_run();
      end
    end
  endtask

  // Wait until every blurred-luma sample of the case has come, then make sure nothing more does
  task automatic finish_streams_steps();
    int start;
    phase = "drain";
    start = core_cycle;
    while (blur_next < frame_blur_start[frame_count] && core_cycle - start < 20000) @(posedge clk);
    note_blur_mismatches();
    note_credit_breaks();
    if (blur_next < frame_blur_start[frame_count])
      report_error($sformatf("only %0d of %0d blurred-luma samples arrived", blur_next, frame_blur_start[frame_count]));
    if (prev_next != prev_count)
      report_error($sformatf("s_axis_prev took %0d of %0d samples", prev_next, prev_count));
    core_cycles(300);
    if (m_axis_blur_tvalid || m_score_valid)
      report_error($sformatf("outputs still valid after the last frame: blur %b score %b", m_axis_blur_tvalid, m_score_valid));
  endtask

  // A register that shows the last score may have moved on to a later one
  function automatic bit score_among(logic [31:0] value, int low, int high, bit tag);
    logic [39:0] candidate;
    if (low == 0 && value == 0) return 1;
    for (int count = (low < 1 ? 1 : low); count <= high; count++) begin
      if (count <= scores_sent.size()) candidate = scores_sent[count - 1];
      else if (score_next < frame_count && frame_undefined[score_next] && !tag) return 1;
      else if (score_next < frame_count) candidate = expected_score(score_next);
      else continue;
      if (tag ? value === {24'h0, candidate[39:32]} : value === candidate[31:0]) return 1;
    end
    return 0;
  endfunction

  // Check the status registers and the six totals after a frame's score
  task automatic check_after_score_steps(int frame);
    logic [31:0] value;
    int low;
    int high;
    bit found;
    logic [39:0] total;
    phase = $sformatf("registers after frame %0d", frame);

    // count, last score and tag
    low = scores_sent.size();
    reg_read(ADDR_FRAME_COUNT, value);
    high = scores_sent.size() + (m_score_valid ? 1 : 0);
    if (value < low || value > high)
      report_error($sformatf("FRAME_COUNT mismatch: got %0d, expected %0d to %0d", value, low, high));
    low = scores_sent.size();
    reg_read(ADDR_LAST_SCORE, value);
    high = scores_sent.size() + (m_score_valid ? 1 : 0);
    if (!score_among(value, low, high, 0))
      report_error($sformatf("LAST_SCORE mismatch: got %h, expected the score of one of the sent frames %0d to %0d", value,
                             low, high));
    low = scores_sent.size();
    reg_read(ADDR_LAST_TAG, value);
    high = scores_sent.size() + (m_score_valid ? 1 : 0);
    if (!score_among(value, low, high, 1))
      report_error($sformatf("LAST_TAG mismatch: got %h, expected the tag of one of the sent frames %0d to %0d", value,
                             low, high));

    // latency from the last total to the score
    reg_read(ADDR_LATENCY, value);
    if (value[31:16] !== 0) report_error($sformatf("LATENCY reads %h: unused bits set", value));
    if (latency_strict && !frame_undefined[frame]) begin
      if (value > SCORE_LATENCY_MAX || value == 0)
        report_error($sformatf("LATENCY of frame %0d is %0d cycles, expected 1 to %0d", frame, value, SCORE_LATENCY_MAX));
      if (!score_override_valid[frame] && value < 6 * (case_num_vectors - 1))
        report_error($sformatf("LATENCY of frame %0d is %0d cycles, shorter than the loop over %0d vectors", frame, value,
                               case_num_vectors));
      if (value > latency_max) latency_max = value;
    end

    // totals, which may already belong to a later frame whose eof pair has been taken
    for (int feature = 0; feature < 6; feature++) begin
      for (int word = 0; word < 4; word++) begin
        reg_read(ADDR_TOTAL + 13'(16 * feature + 4 * word), value);
        found = frame_undefined[frame];
        for (int f = frame; f <= eof_frame_last && f < frame_count; f++) begin
          total = expected_total(f, feature, word / 2);
          if (value === (word % 2 == 0 ? total[31:0] : {24'h0, total[39:32]}) || frame_undefined[f]) found = 1;
        end
        if (!found) begin
          total = expected_total(frame, feature, word / 2);
          report_error($sformatf("TOTAL[%0d] %s mismatch, frame %0d, word %0d: got %h, expected %h", feature,
                                 word / 2 == 0 ? "numerator" : "denominator", frame, word % 2, value,
                                 word % 2 == 0 ? total[31:0] : {24'h0, total[39:32]}));
        end
      end
    end
  endtask

  // Run shared procedures in one service process. Verilator inlines every task call into its caller, and with the
  // procedures inlined at each call the bench takes minutes to build.
  localparam int SERVICE_WINDOW_OPEN = 1;
  localparam int SERVICE_WRITE_VECTOR = 2;
  localparam int SERVICE_CHECK_VECTOR = 3;
  localparam int SERVICE_LOAD_CONFIG = 4;
  localparam int SERVICE_LOAD_MODEL = 5;
  localparam int SERVICE_RUN_FRAMES = 6;
  localparam int SERVICE_CHECK_AFTER_SCORE = 7;
  localparam int SERVICE_FINISH_STREAMS = 8;

  task automatic call_service(int operation, int number = 0, bit flag = 0, logic [127:0] vector = 0, string text = "");
    service_operation = operation;
    service_number = number;
    service_flag = flag;
    service_vector = vector;
    service_text = text;
    service_done = 0;
    service_go = 1;
    wait (service_done);
  endtask

  initial begin : service
    #(START_NS * 1ns);
    wait (clocks_running);
    forever begin
      wait (service_go);
      service_go = 0;
      if (service_operation == SERVICE_WINDOW_OPEN) window_open_steps();
      else if (service_operation == SERVICE_WRITE_VECTOR) write_vector_steps(service_number, service_vector);
      else if (service_operation == SERVICE_CHECK_VECTOR) check_vector_steps(service_number, service_vector, service_text);
      else if (service_operation == SERVICE_LOAD_CONFIG) load_config_steps();
      else if (service_operation == SERVICE_LOAD_MODEL) load_model_steps();
      else if (service_operation == SERVICE_RUN_FRAMES) run_frames_steps(service_number, service_flag);
      else if (service_operation == SERVICE_CHECK_AFTER_SCORE) check_after_score_steps(service_number);
      else if (service_operation == SERVICE_FINISH_STREAMS) finish_streams_steps();
      service_done = 1;
    end
  end

  task automatic window_open();
    call_service(SERVICE_WINDOW_OPEN);
  endtask

  task automatic write_vector(int index, logic [127:0] value);
    call_service(SERVICE_WRITE_VECTOR, index, 0, value);
  endtask

  task automatic check_vector(int index, logic [127:0] expected, string what);
    call_service(SERVICE_CHECK_VECTOR, index, 0, expected, what);
  endtask

  task automatic load_config();
    call_service(SERVICE_LOAD_CONFIG);
  endtask

  task automatic load_model();
    call_service(SERVICE_LOAD_MODEL);
  endtask

  task automatic run_frames(int last_frame, bit read_after_score);
    call_service(SERVICE_RUN_FRAMES, last_frame, read_after_score);
  endtask

  task automatic check_after_score(int frame);
    call_service(SERVICE_CHECK_AFTER_SCORE, frame);
  endtask

  task automatic finish_streams();
    call_service(SERVICE_FINISH_STREAMS);
  endtask

  // Run the long procedures of the tests in a process of their own too, so that each is built once
  localparam int PROCEDURE_HRESETN_SWEEPS = 1;
  localparam int PROCEDURE_GEOMETRY_PASS = 2;

  task automatic call_procedure(int operation, int number = 0, string text = "");
    procedure_operation = operation;
    procedure_number = number;
    procedure_text = text;
    procedure_done = 0;
    procedure_go = 1;
    wait (procedure_done);
  endtask

  initial begin : procedures
    #(START_NS * 1ns);
    wait (clocks_running);
    forever begin
      wait (procedure_go);
      procedure_go = 0;
      if (procedure_operation == PROCEDURE_HRESETN_SWEEPS) hresetn_sweeps_steps(procedure_number);
      else if (procedure_operation == PROCEDURE_GEOMETRY_PASS) geometry_pass_steps(procedure_text, procedure_number);
      procedure_done = 1;
    end
  end

  task automatic hresetn_sweeps(int vector);
    call_procedure(PROCEDURE_HRESETN_SWEEPS, vector);
  endtask

  task automatic geometry_pass(string title, int pressure_from);
    call_procedure(PROCEDURE_GEOMETRY_PASS, pressure_from, title);
  endtask

  // Tests

  task automatic test_workload();
    longint rate;
    initial_reset(0);
    load_model();

    // a vector count above 256 reads back as written and is used as 256
    if (case_num_vectors == MAX_VECTORS) begin
      window_open();
      reg_write(ADDR_NUM_VECTORS, 32'h1FF);
      reg_check(ADDR_NUM_VECTORS, 32'h1FF, "NUM_VECTORS above 256");
      window_close();
      progress("NUM_VECTORS set to 511, scored as 256");
    end

    phase = "workload";
    progress("streaming the workload");
    pace_strict = 1;
    run_frames(frame_count - 1, 1);
    finish_streams();
    rate = stripe_cycles_total > 0 ? stripe_pairs_total * 1000 / stripe_cycles_total : 0;
    progress($sformatf("%0d pairs in stripes over %0d cycles, %0d turnarounds", stripe_pairs_total, stripe_cycles_total,
                       turnaround_count));
    report_pace();
    if (rate < PAIRS_PER_KCYCLE_MIN)
      report_error($sformatf("throughput %0d pairs per 1,000 cycles, expected at least %0d", rate, PAIRS_PER_KCYCLE_MIN));
    if (turnaround_max > TURNAROUND_MAX)
      report_error($sformatf("stripe turnaround of %0d cycles, expected at most %0d", turnaround_max, TURNAROUND_MAX));
    $display("FIGURE pairs_per_kcycle %0d", rate);
    $display("FIGURE turnaround_cycles %0d", turnaround_max);
    $display("FIGURE score_latency %0d", latency_max);
  endtask

  task automatic test_gain();
    initial_reset(0);
    sparse_gain_case();
  endtask

  // The gain case, whose gains of 34 to 110 over a source variance above 64 reach the second quotient digit of the
  // lane's divider from a 12-bit remainder. The fourth row of each frame comes as single pairs, with pauses after
  // which every sample of the pairs taken must have been sent.
  task automatic sparse_gain_case();
    rewind_case();
    case_name = "gain";
    pix_sparse = 1;
    load_case();
    load_model();
    phase = "gain case";
    pace_strict = 0;
    progress($sformatf("row %0d of each frame as single pairs %0d cycles apart, with a pause of %0d cycles after every %0dth pair",
                       SPARSE_ROW, SPARSE_GAP, SPARSE_PAUSE, SPARSE_PAUSE_EVERY));
    run_frames(frame_count - 1, 1);
    finish_streams();
    progress($sformatf("%0d pauses after sparse pairs, %0d of them checked for their samples", pix_sparse_pauses,
                       drain_sparse_checks));
    if (pix_sparse_pauses == 0 || drain_sparse_checks != pix_sparse_pauses)
      report_error($sformatf("%0d pauses after sparse pairs, but %0d of them checked for their samples",
                             pix_sparse_pauses, drain_sparse_checks));
    pix_sparse = 0;
  endtask

  function automatic void report_pace();
    progress($sformatf("%0d stripe rows: at most %0d stopped cycles in a row (one owing %0d coarse cycles), at most %0d beyond the coarse cycles owed",
                       row_count, pace_row_stall_max, pace_row_beats, pace_excess_max));
    progress($sformatf("slowest stripe: %0d pairs per 1,000 cycles", stripe_rate_min));
  endfunction

  task automatic test_stalls();
    int stalled_frame;
    int length;
    initial_reset(0);
    load_model();
    phase = "stalls";
    pix_valid_percent = 70;
    prev_valid_percent = 60;
    blur_ready_percent = 65;
    score_ready_percent = 50;
    latency_strict = 0;
    prev_hold_until_pair = frame_eof_pair[0];
    stalled_frame = 1;
    while (stalled_frame < frame_count - 1 && frame_first[stalled_frame]) stalled_frame++;
    length = frame_pair_start[stalled_frame + 1] - frame_pair_start[stalled_frame];
    progress($sformatf("random stalls on every stream, long stalls in frame %0d", stalled_frame));
    fork
      run_frames(frame_count - 1, 1);
      begin
        // starve s_axis_prev, then hold m_axis_blur while it is still starved
        while (pix_next < frame_pair_start[stalled_frame] + length / 4) @(posedge clk);
        prev_hold_request = 3000;
        core_cycles(1000);
        blur_hold_request = 3000;

        // hold m_axis_blur alone
        while (pix_next < frame_pair_start[stalled_frame] + 3 * length / 4 && pix_next < pair_count) @(posedge clk);
        blur_hold_request = 4000;
      end
      begin
        // hold the first score until the frame after next has to wait for it at its first pair
        while (eof_frame_last < 0) @(posedge clk);
        score_hold_request = 5 * (frame_pair_start[2] - frame_pair_start[1]) + 3000;
        if (score_hold_request > 30000) score_hold_request = 30000;
        progress($sformatf("m_score held for %0d cycles", score_hold_request));
      end
    join
    pix_valid_percent = 100;
    blur_ready_percent = 100;
    score_ready_percent = 100;
    finish_streams();
    blur_pattern_pass();
  endtask

  // Run the case again with both sources always valid, while m_axis_blur_tready toggles in every cycle for a
  // stretch and then drops in long holds. The pattern starts at a random pair of the first frame.
  task automatic blur_pattern_pass();
    int start_pair;
    rewind_case();
    phase = "blurred-luma pattern";
    pix_valid_percent = 100;
    prev_valid_percent = 100;
    blur_ready_percent = 100;
    score_ready_percent = 100;
    prev_hold_until_pair = -1;
    latency_strict = 1;
    start_pair = random_below((frame_pair_start[1] - frame_pair_start[0]) / 2);
    progress($sformatf("case again from frame 0, m_axis_blur_tready toggles from pair %0d", start_pair));
    fork
      run_frames(frame_count - 1, 1);
      begin
        // toggle m_axis_blur_tready
        while (pix_next < start_pair) @(posedge clk);
        blur_toggle = 1;
        core_cycles(TOGGLE_CYCLES);
        blur_toggle = 0;
        progress($sformatf("m_axis_blur_tready toggled for %0d cycles: %0d samples taken, %0d cycles with a sample waiting, %0d cycles with the pixel input stopped",
                           TOGGLE_CYCLES, blur_toggle_samples, blur_toggle_waits, blur_toggle_stops));
        if (blur_toggle_waits == 0)
          report_error($sformatf("no blurred-luma sample waited in %0d cycles of toggled tready", TOGGLE_CYCLES));

        // hold it low, then high again
        repeat (STALL_COUNT) begin
          blur_hold_request = STALL_CYCLES;
          core_cycles(STALL_CYCLES + STALL_GAP_CYCLES);
        end
      end
    join
    finish_streams();
  endtask

  // Frames after a core reset need the registers again
  task automatic reload_config();
    window_open();
    load_config();
    window_close();
  endtask

  // Measure a plain write, the base of the reset sweeps
  task automatic measure_write(output real duration_ns);
    logic [31:0] unused;
    int outcome;
    ahb_access(1, ADDR_BIAS, 32'h0, unused, outcome);
    duration_ns = (ahb_end_time - ahb_start_time) / 1ns;
    progress($sformatf("a register write takes %0.1f ns", duration_ns));
  endtask

  // rst_n at its minimum length over every cycle of a register write
  task automatic sweep_rst_n_write(real duration_ns);
    logic [31:0] value;
    logic [31:0] unused;
    int outcome;
    int steps;
    steps = $rtoi(duration_ns / period_ns) + 3;
    phase = "rst_n over a register write";
    for (int step = -2; step <= steps; step++) begin
      window_open();
      value = random_word();
      fork
        begin
          if (step < 0) #(-step * period_ns * 1ns);
          ahb_access(1, ADDR_BIAS, value, unused, outcome);
        end
        begin
          if (step > 0) #(step * period_ns * 1ns);
          pulse_rst_n(RST_N_MIN_NS);
        end
      join
      progress($sformatf("rst_n falls %0d clk cycles into a BIAS write, which ends %s", step, outcome_name(outcome)));

      // a core reset clears every register, and the window closes
      reg_read_retry(ADDR_BIAS, value);
      if (value !== 0) report_error($sformatf("BIAS reads %h after a core reset, expected 0", value));
      reg_check(ADDR_WINDOW, 0, "WINDOW");
      reg_check(ADDR_NUM_VECTORS, 0, "NUM_VECTORS");
      reg_check(ADDR_SCALE, 0, "SCALE[0]");
      reg_check(ADDR_STATUS, 0, "STATUS");
    end
  endtask

  // rst_n at its minimum length over every cycle of a model vector commit
  task automatic sweep_rst_n_commit(real duration_ns, int vector);
    logic [127:0] value;
    logic [127:0] old_value;
    logic [127:0] stored;
    logic [31:0] unused;
    int outcome;
    int steps;
    steps = $rtoi(duration_ns / period_ns) + 3;
    phase = "rst_n over a model commit";
    for (int step = -2; step <= steps; step++) begin
      window_open();
      old_value = model_mirror[vector];
      value = {random_word(), random_word(), random_word(), random_word()};
      for (int w = 0; w < 3; w++) reg_write(ADDR_MODEL + 13'(16 * vector + 4 * w), value[32 * w +: 32]);
      fork
        begin
          if (step < 0) #(-step * period_ns * 1ns);
          ahb_access(1, ADDR_MODEL + 13'(16 * vector + 12), value[127:96], unused, outcome);
        end
        begin
          if (step > 0) #(step * period_ns * 1ns);
          pulse_rst_n(RST_N_MIN_NS);
        end
      join
      progress($sformatf("rst_n falls %0d clk cycles into the commit of vector %0d, which ends %s", step, vector,
                         outcome_name(outcome)));

      // the memory keeps its contents over a core reset
      window_open();
      for (int w = 0; w < 4; w++) reg_read(ADDR_MODEL + 13'(16 * vector + 4 * w), stored[32 * w +: 32]);
      if (outcome == AHB_OKAY ? stored !== value : stored !== value && stored !== old_value)
        report_error($sformatf("model vector %0d after a commit that ended %s: got %h, expected %h%s", vector,
                               outcome_name(outcome), stored, value,
                               outcome == AHB_OKAY ? "" : $sformatf(" or %h", old_value)));
      model_mirror[vector] = stored;
      check_vector(vector - 1, model_mirror[vector - 1], "beside the commit");
      check_vector(vector + 1, model_mirror[vector + 1], "beside the commit");
    end
  endtask

  // A random word that no SCALE or OFFSET register can read, since those read back sign-extended
  function automatic logic [31:0] unlike_fields();
    logic [31:0] value;
    value = random_word();
    if (value[31:16] == 16'h0000 || value[31:16] == 16'hFFFF) value[31:16] = 16'h5AC3;
    return value;
  endfunction

  // Give every SCALE and OFFSET register a value of its own, so that a read can tell its answer from another's
  task automatic mark_fields();
    logic [15:0] field;
    for (int i = 0; i < 6; i++) begin
      field = 16'(random_word());
      scale_mirror[i] = {{16{field[15]}}, field};
      reg_write(ADDR_SCALE + 13'(4 * i), {16'(random_word()), field});
      field = 16'(random_word());
      offset_mirror[i] = {{16{field[15]}}, field};
      reg_write(ADDR_OFFSET + 13'(4 * i), {16'(random_word()), field});
    end
    for (int i = 0; i < 6; i++) begin
      reg_check(ADDR_SCALE + 13'(4 * i), scale_mirror[i], $sformatf("SCALE[%0d]", i));
      reg_check(ADDR_OFFSET + 13'(4 * i), offset_mirror[i], $sformatf("OFFSET[%0d]", i));
    end
  endtask

  // Take a transfer in the first cycle after an hresetn pulse, at another address than the cut one: on even steps a
  // read of SCALE[i], which must return its own value, and on odd steps a write of OFFSET[i], which must be done
  task automatic transfer_after_pulse(int step);
    logic [31:0] value;
    logic [31:0] unused;
    int outcome;
    int index;
    index = (step + 6) % 6;
    if (step % 2 == 0) begin
      ahb_access(0, ADDR_SCALE + 13'(4 * index), 0, value, outcome);
      if (outcome != AHB_OKAY || value !== scale_mirror[index])
        report_error($sformatf("read of SCALE[%0d] in the first cycle after hresetn: %s %h, expected OKAY %h", index,
                               outcome_name(outcome), value, scale_mirror[index]));
    end else begin
      value = random_word();
      ahb_access(1, ADDR_OFFSET + 13'(4 * index), value, unused, outcome);
      if (outcome != AHB_OKAY)
        report_error($sformatf("write of OFFSET[%0d] in the first cycle after hresetn ended %s", index,
                               outcome_name(outcome)));
      offset_mirror[index] = {{16{value[15]}}, value[15:0]};
      reg_check(ADDR_OFFSET + 13'(4 * index), offset_mirror[index],
                $sformatf("OFFSET[%0d] written in the first cycle after hresetn", index));
    end
  endtask

  // Start hresetn at its minimum length a number of hclk cycles into a transfer, or one cycle before it
  task automatic pulse_into_transfer(int step, bit write, logic [12:0] address, logic [31:0] write_data,
                                     output logic [31:0] read_data, output int outcome);
    logic [31:0] data;
    int result;
    shift_hclk_phase();
    fork
      begin
        if (step < 0) begin
          @(posedge hclk);
          #(DRIVE_NS * 1ns);
          ahb_drive_time = $realtime;
        end
        ahb_access(write, address, write_data, data, result);
      end
      begin
        if (step > 0) begin
          repeat (step) @(posedge hclk);
          #(DRIVE_NS * 1ns);
        end
        hresetn_low(HRESETN_MIN_CYCLES);
      end
    join
    read_data = data;
    outcome = result;
  endtask

  // hresetn at its minimum length over every cycle of a register read, then a transfer in the first cycle after
  task automatic sweep_hresetn_read(real duration_ns);
    logic [31:0] bias;
    logic [31:0] value;
    int outcome;
    int steps;
    steps = $rtoi(duration_ns / HCLK_PERIOD_NS) + 2;
    phase = "hresetn over a register read";
    bias = unlike_fields();
    reg_write(ADDR_BIAS, bias);
    for (int step = -1; step <= steps; step++) begin
      pulse_into_transfer(step, 0, ADDR_BIAS, 0, value, outcome);
      transfer_after_pulse(step);
      if (outcome == AHB_OKAY && value !== bias)
        report_error($sformatf("BIAS read that ended OKAY under hresetn returned %h, expected %h", value, bias));
      progress($sformatf("hresetn falls %0d hclk cycles into a BIAS read, which ends %s", step, outcome_name(outcome)));
    end
  endtask

  // hresetn at its minimum length over every cycle of a register write, then a transfer in the first cycle after
  task automatic sweep_hresetn_write(real duration_ns);
    logic [31:0] num_vectors;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] read_value;
    logic [31:0] unused;
    int outcome;
    int steps;
    steps = $rtoi(duration_ns / HCLK_PERIOD_NS) + 2;
    phase = "hresetn over a register write";
    reg_read(ADDR_BIAS, old_value);
    reg_read(ADDR_NUM_VECTORS, num_vectors);
    for (int step = -1; step <= steps; step++) begin
      value = unlike_fields();
      pulse_into_transfer(step, 1, ADDR_BIAS, value, unused, outcome);
      transfer_after_pulse(step);

      // the cut-off write was done or not, and done if it ended OKAY
      reg_read(ADDR_BIAS, read_value);
      if (outcome == AHB_OKAY ? read_value !== value : read_value !== value && read_value !== old_value)
        report_error($sformatf("BIAS after a write that ended %s under hresetn: got %h, expected %h%s",
                               outcome_name(outcome), read_value, value,
                               outcome == AHB_OKAY ? "" : $sformatf(" or %h", old_value)));
      progress($sformatf("hresetn falls %0d hclk cycles into a BIAS write, which ends %s", step, outcome_name(outcome)));
      old_value = read_value;
      reg_check(ADDR_WINDOW, 1, "WINDOW");
      reg_check(ADDR_NUM_VECTORS, num_vectors, "NUM_VECTORS");
      reg_check(ADDR_SCALE, scale_mirror[0], "SCALE[0]");
    end
  endtask

  // hresetn at its minimum length over every cycle of a model vector commit, then a transfer in the first cycle after
  task automatic sweep_hresetn_commit(real duration_ns, int vector);
    logic [127:0] value;
    logic [127:0] old_value;
    logic [127:0] stored;
    logic [31:0] unused;
    int outcome;
    int outcome_after;
    int steps;
    steps = $rtoi(duration_ns / HCLK_PERIOD_NS) + 2;
    phase = "hresetn over a model commit";
    for (int step = -1; step <= steps; step++) begin
      old_value = model_mirror[vector];
      value = {random_word(), random_word(), random_word(), random_word()};
      for (int w = 0; w < 3; w++) reg_write(ADDR_MODEL + 13'(16 * vector + 4 * w), value[32 * w +: 32]);
      pulse_into_transfer(step, 1, ADDR_MODEL + 13'(16 * vector + 12), value[127:96], unused, outcome);
      transfer_after_pulse(step);
      for (int w = 0; w < 4; w++) begin
        ahb_access(0, ADDR_MODEL + 13'(16 * vector + 4 * w), 0, stored[32 * w +: 32], outcome_after);
        if (outcome_after != AHB_OKAY)
          report_error($sformatf("model read after hresetn ended %s", outcome_name(outcome_after)));
      end
      progress($sformatf("hresetn falls %0d hclk cycles into the commit of vector %0d, which ends %s", step, vector,
                         outcome_name(outcome)));
      if (outcome == AHB_OKAY ? stored !== value : stored !== value && stored !== old_value)
        report_error($sformatf("model vector %0d after a commit that ended %s: got %h, expected %h%s", vector,
                               outcome_name(outcome), stored, value,
                               outcome == AHB_OKAY ? "" : $sformatf(" or %h", old_value)));
      model_mirror[vector] = stored;
      check_vector(vector - 1, model_mirror[vector - 1], "beside the commit");
      check_vector(vector + 1, model_mirror[vector + 1], "beside the commit");
    end
  endtask

  // Every hresetn sweep with the window open, then the case's model and registers back
  task automatic hresetn_sweeps_steps(int vector);
    real duration_ns;
    window_open();
    measure_write(duration_ns);
    mark_fields();
    sweep_hresetn_read(duration_ns);
    sweep_hresetn_write(duration_ns);
    sweep_hresetn_commit(duration_ns, vector);
    window_close();
    restore_model(vector);
  endtask

  // Put the case's model and registers back after a sweep
  task automatic restore_model(int vector);
    window_open();
    for (int v = vector - 1; v <= vector + 1; v++) write_vector(v, model[v]);
    load_config();
    window_close();
  endtask

  task automatic test_reset_core();
    real duration_ns;
    real length_ns;
    int target;
    logic [31:0] unused;
    int outcome;
    int vector;
    initial_reset(0);
    load_model();

    // rst_n in mid-traffic, with a transfer that must end ERROR while it is low
    phase = "rst_n in mid-traffic";
    target = frame_pair_start[1] + random_below(frame_pair_start[2] - frame_pair_start[1]);
    pix_stop = pair_count;
    while (pix_next < target) @(posedge clk);

    // hold m_axis_blur until a sample waits at the port
    blur_hold_request = RESET_HOLD_CYCLES;
    for (int cycle = 0; cycle < RESET_WAIT_CYCLES; cycle++) begin
      @(posedge clk);
      #(DRIVE_NS * 1ns);
      if (m_axis_blur_tvalid) break;
    end
    if (!m_axis_blur_tvalid)
      report_error($sformatf("no blurred-luma sample waiting %0d cycles into a hold, so rst_n meets none",
                             RESET_WAIT_CYCLES));
    length_ns = 18.0 + random_below(60) / 10.0;
    progress($sformatf("rst_n low for %0.1f ns at pair %0d, with blurred-luma sample %0d waiting", length_ns, pix_next,
                       blur_next));
    fork
      pulse_rst_n_streaming(length_ns);
      begin
        #((CORE_RESET_SEEN_NS + 0.5) * 1ns);
        ahb_access(0, ADDR_ID, 0, unused, outcome);
        progress($sformatf("read while rst_n is low ends %s", outcome_name(outcome)));
      end
    join

    // the pixel stream and the AHB slave are used in the first cycle after rst_n rises
    phase = "after rst_n";
    progress($sformatf("pairs up to %0d are discarded, and the case goes on at frame %0d", frame_pair_start[score_next],
                       score_next));
    reload_config();
    run_frames(frame_count - 1, 1);
    finish_streams();

    // sweeps without traffic
    vector = case_num_vectors > 2 ? case_num_vectors / 2 : 1;
    window_open();
    measure_write(duration_ns);
    window_close();
    sweep_rst_n_write(duration_ns);
    sweep_rst_n_commit(duration_ns, vector);
    restore_model(vector);

    // the whole case again
    phase = "case after the sweeps";
    rewind_case();
    run_frames(frame_count - 1, 1);
    finish_streams();
  endtask

  task automatic test_reset_ahb();
    logic [31:0] value;
    int outcome;
    int vector;
    initial_reset(0);
    load_model();

    // hresetn pulses among reads while frames stream on and blurred-luma samples wait
    phase = "hresetn in mid-traffic";
    pix_stop = pair_count;
    blur_ready_percent = HRESETN_READY_PERCENT;
    while (score_next < frame_count) begin
      fork
        begin
          ahb_access(0, ADDR_LAST_TAG, 0, value, outcome);
          ahb_access(0, ADDR_FRAME_COUNT, 0, value, outcome);
        end
        begin
          repeat (random_below(30)) @(posedge hclk);
          #(DRIVE_NS * 1ns);
          ahb_drive_time = $realtime;
          pulse_hresetn(HRESETN_MIN_CYCLES + random_below(4));
        end
      join
      ahb_access(0, ADDR_ID, 0, value, outcome);
      if (outcome != AHB_OKAY || value !== ID_VALUE)
        report_error($sformatf("ID read in the first cycle after hresetn: %s %h, expected OKAY %h", outcome_name(outcome),
                               value, ID_VALUE));
      core_cycles(200 + random_below(2000));
    end
    progress($sformatf("every frame scored through the hresetn pulses, %0d cycles of them with a blurred-luma sample waiting",
                       blur_hresetn_waits));
    if (blur_hresetn_waits == 0) report_error("no blurred-luma sample waited during an hresetn pulse");
    blur_ready_percent = 100;
    finish_streams();
    reg_check(ADDR_FRAME_COUNT, 32'(frame_count), "FRAME_COUNT");
    reg_check(ADDR_LAST_SCORE, expected_score_value(frame_count - 1), "LAST_SCORE");

    // sweeps at the rated clocks, then with clk slower than hclk
    vector = case_num_vectors > 2 ? case_num_vectors / 2 : 1;
    hresetn_sweeps(vector);
    change_core_period(SLOW_PERIOD_NS);
    hresetn_sweeps(vector);
    change_core_period(rated_period_ns);

    // the whole case again
    phase = "case after the sweeps";
    rewind_case();
    run_frames(frame_count - 1, 1);
    finish_streams();
  endtask

  // The hresetn sweeps alone, eight times over at other phases, for runs with another synchronizer model
  task automatic test_hresetn_sweeps();
    initial_reset(0);
    load_model();
    for (int round = 0; round < 8; round++) begin
      progress($sformatf("hresetn sweeps, round %0d", round + 1));
      hresetn_sweeps(case_num_vectors > 2 ? case_num_vectors / 2 : 1);
    end
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    int outcome;
    int offset;
    initial_reset(1);
    phase = "resets from a random start";
    reg_read_retry(ADDR_ID, value);
    if (value !== ID_VALUE) report_error($sformatf("ID mismatch after reset: got %h, expected %h", value, ID_VALUE));

    // rst_n alone, then a transfer in the first cycle after
    @(posedge clk);
    #(DRIVE_NS * 1ns);
    pulse_rst_n(RST_N_MIN_NS);
    ahb_access(0, ADDR_ID, 0, value, outcome);
    progress($sformatf("read in the first hclk cycle after rst_n ends %s", outcome_name(outcome)));
    if (outcome == AHB_OKAY && value !== ID_VALUE)
      report_error($sformatf("ID mismatch after rst_n: got %h, expected %h", value, ID_VALUE));
    reg_read_retry(ADDR_STATUS, value);

    // hresetn alone, then a transfer in the first cycle after
    pulse_hresetn(HRESETN_MIN_CYCLES);
    ahb_access(0, ADDR_ID, 0, value, outcome);
    if (outcome != AHB_OKAY || value !== ID_VALUE)
      report_error($sformatf("ID read in the first cycle after hresetn: %s %h", outcome_name(outcome), value));

    // both together, at random offsets
    for (int i = 0; i < 6; i++) begin
      offset = random_below(17) - 8;
      fork
        begin
          if (offset > 0) #(offset * 1ns);
          pulse_rst_n(RST_N_MIN_NS);
        end
        begin
          if (offset < 0) #(-offset * 1ns);
          pulse_hresetn(HRESETN_MIN_CYCLES);
        end
      join
      ahb_access(0, ADDR_ID, 0, value, outcome);
      if (outcome == AHB_OKAY && value !== ID_VALUE)
        report_error($sformatf("ID mismatch after both resets: got %h, expected %h", value, ID_VALUE));
      reg_read_retry(ADDR_FRAME_COUNT, value);
      if (value !== 0) report_error($sformatf("FRAME_COUNT after both resets: got %h, expected 0", value));
      progress($sformatf("both resets, hresetn %0d ns after rst_n", offset));
    end

    // the small case, whose first sof pair waits at the pins as rst_n ends, with its eof pair held until the
    // registers are loaded again
    load_model();
    phase = "sof at the end of a core reset";
    @(posedge clk);
    #(DRIVE_NS * 1ns);
    rst_n = 0;
    rst_n_fall_time = $realtime;
    @(posedge clk);
    restart_streams(0, 1);
    pix_stop = frame_eof_pair[0];
    #((rst_n_fall_time / 1ns + RST_N_MIN_NS - now_ns()) * 1ns);
    rst_n = 1;
    rst_n_rise_time = $realtime;
    reload_config();
    run_frames(frame_count - 1, 1);
    finish_streams();
  endtask

  // Addresses of the register map: named registers, then the reserved and unused words that read zero
  function automatic void register_table(output logic [12:0] address [0:63], output logic [31:0] reset_value [0:63],
                                         output int count, output int named);
    count = 0;
    address[count] = ADDR_ID;
    reset_value[count++] = ID_VALUE;
    for (int a = 'h4; a <= 'h20; a += 4) begin
      address[count] = 13'(a);
      reset_value[count++] = 0;
    end
    for (int i = 0; i < 6; i++) begin
      address[count] = ADDR_SCALE + 13'(4 * i);
      reset_value[count++] = 0;
      address[count] = ADDR_OFFSET + 13'(4 * i);
      reset_value[count++] = 0;
    end
    named = count;
    foreach (address[i]) if (i >= named) begin
      address[i] = 0;
      reset_value[i] = 0;
    end
    for (int i = 0; i < 4; i++) address[count++] = ADDR_RESERVED + 13'(4 * i);
    address[count++] = 13'h024;
    address[count++] = 13'h03C;
    address[count++] = 13'h058;
    address[count++] = 13'h07C;
    address[count++] = 13'h090;
    address[count++] = 13'h0FC;
    address[count++] = 13'h160;
    address[count++] = 13'h3A4;
    address[count++] = 13'h800;
    address[count++] = 13'hFFC;
  endfunction

  // W registers take writes only while the window is open
  function automatic bit window_register(logic [12:0] address);
    return address == ADDR_NUM_VECTORS || address == ADDR_BIAS || (address >= ADDR_SCALE && address < ADDR_SCALE + 24)
           || (address >= ADDR_OFFSET && address < ADDR_OFFSET + 24);
  endfunction

  // Reset values, access rules and read-back of every register
  task automatic check_register_map();
    logic [12:0] address [0:63];
    logic [31:0] reset_value [0:63];
    logic [31:0] written [0:63];
    logic [31:0] value;
    logic [31:0] unused;
    int count;
    int named;
    int outcome;
    register_table(address, reset_value, count, named);

    // reset values, with the totals
    phase = "register reset values";
    for (int i = 0; i < count; i++) reg_check(address[i], reset_value[i], $sformatf("at %h after reset", address[i]));
    for (int i = 0; i < 24; i++) reg_check(ADDR_TOTAL + 13'(4 * i), 0, $sformatf("TOTAL word %0d after reset", i));

    // the low address bits and hsize are ignored, and SEQ is taken like NONSEQ
    phase = "register access rules";
    reg_check(ADDR_ID + 13'h3, ID_VALUE, "ID at a byte address");
    ahb_access(0, ADDR_ID, 0, value, outcome, 2'b11, 3'b000);
    if (outcome != AHB_OKAY || value !== ID_VALUE)
      report_error($sformatf("SEQ byte read of ID: %s %h", outcome_name(outcome), value));

    // no transfer without hsel or with htrans IDLE or BUSY
    for (int i = 0; i < 3; i++)
      ahb_access(1, ADDR_WINDOW, 32'h1, unused, outcome, i == 0 ? 2'b10 : 2'(i - 1), 3'b010, i != 0);
    reg_check(ADDR_WINDOW, 0, "WINDOW after cycles that were no transfer");

    // with the window closed, W registers and the model answer ERROR, and nothing else takes a write
    for (int i = 1; i < count; i++)
      reg_write(address[i], address[i] == ADDR_WINDOW ? 32'hFFFF_FFFE : 32'hFFFF_FFFF,
                window_register(address[i]) ? AHB_ERROR : AHB_OKAY);
    reg_write(ADDR_ID, 32'h0);
    for (int i = 0; i < 24; i += 7) reg_write(ADDR_TOTAL + 13'(4 * i), 32'h55);
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_MODEL + 13'(i * 'h554), 32'h1234_5678, AHB_ERROR);
      reg_read(ADDR_MODEL + 13'(i * 'h554), value, AHB_ERROR);
    end
    for (int i = 0; i < count; i++)
      reg_check(address[i], reset_value[i], $sformatf("at %h after a write with the window closed", address[i]));
    for (int i = 0; i < 24; i += 7) reg_check(ADDR_TOTAL + 13'(4 * i), 0, "TOTAL after a write");
    reg_write(ADDR_WINDOW, 32'hFFFF_FFFE);
    reg_check(ADDR_WINDOW, 0, "WINDOW after a write of its unused bits");

    // with the window open, W registers keep their fields and SCALE and OFFSET read back sign-extended
    phase = "registers with the window open";
    window_open();
    reg_check(ADDR_STATUS, 1, "STATUS with the window open");
    reg_check(ADDR_WINDOW, 1, "WINDOW with the window open");
    ahb_access(1, ADDR_BIAS + 13'h3, 32'hA5A5_5A5A, unused, outcome, 2'b10, 3'b000);
    reg_check(ADDR_BIAS, 32'hA5A5_5A5A, "BIAS written with a byte size at a byte address");
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < named; i++) begin
        if (!window_register(address[i])) continue;
        value = round == 0 ? 32'h1234_8000 + i : 32'hFFFF_7FF0 + i;
        if (address[i] == ADDR_NUM_VECTORS) value = round == 0 ? 32'h0A5 : 32'h100;
        if (address[i] == ADDR_BIAS) value = round == 0 ? 32'h8000_0001 : 32'h7FFF_FFFE;
        reg_write(address[i], value);
        written[i] = address[i] == ADDR_NUM_VECTORS ? value & 32'h1FF : address[i] == ADDR_BIAS ? value
                     : {{16{value[15]}}, value[15:0]};
      end
      for (int i = 0; i < named; i++)
        if (window_register(address[i])) reg_check(address[i], written[i], $sformatf("at %h read back", address[i]));
    end

    // a read returns the stored vector, never the staging register
    write_vector(251, 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
    write_vector(252, 128'h1111_2222_3333_4444_5555_6666_7777_8888);
    write_vector(253, 128'h9999_AAAA_BBBB_CCCC_DDDD_EEEE_FFFF_0000);
    write_vector(255, 128'hDEAD_BEEF_0BAD_F00D_CAFE_D00D_FACE_B00C);
    for (int w = 0; w < 3; w++) reg_write(ADDR_MODEL + 13'(16 * 252 + 4 * w), 32'h5A5A_0000 + w);
    check_vector(252, model_mirror[252], "before its commit");
    reg_write(ADDR_MODEL + 13'(16 * 252 + 12), 32'h5A5A_0003);
    model_mirror[252] = 128'h5A5A_0003_5A5A_0002_5A5A_0001_5A5A_0000;
    for (int v = 251; v < 256; v++) if (v != 254) check_vector(v, model_mirror[v], "after a commit");

    // clear the registers again before the case's model goes in
    for (int i = 0; i < named; i++) if (window_register(address[i])) reg_write(address[i], 32'h0);
    window_close();
    reg_check(ADDR_STATUS, 0, "STATUS after the window closed");
    reg_read(ADDR_MODEL + 13'(16 * 252), value, AHB_ERROR);
  endtask

  // The model window against a frame in flight, and a frame held at its eof pair
  task automatic check_window_in_traffic();
    logic [31:0] value;
    logic [31:0] unused;
    int outcome;
    int start;
    phase = "window during frames";
    pix_stop = pair_count;

    // request the window while frame 0 waits for its score
    while (eof_frame_last < 0) @(posedge clk);
    reg_write(ADDR_WINDOW, 32'h1);
    window_requested = 1;
    window_request_time = $realtime;
    read_status(value);
    if (score_next == 0 && !score_seen_valid && value !== 32'h2)
      report_error($sformatf("STATUS with frame 0 between its eof pair and its score: got %h, expected 2", value));
    ahb_access(1, ADDR_MODEL + 13'hC, ~model[0][127:96], unused, outcome);
    if (score_next == 0 && !score_seen_valid && outcome != AHB_ERROR)
      report_error($sformatf("model write during an evaluation ended %s, expected ERROR", outcome_name(outcome)));
    ahb_access(1, ADDR_BIAS, 32'h7777_7777, unused, outcome);
    if (score_next == 0 && !score_seen_valid && outcome != AHB_ERROR)
      report_error($sformatf("BIAS write during an evaluation ended %s, expected ERROR", outcome_name(outcome)));
    window_open();
    progress("the window opened after frame 0 scored");
    check_vector(0, model[0], "after a write during an evaluation");

    // hold frame 1 at its eof pair, then change the registers that it will use
    while (pix_next < frame_eof_pair[1]) @(posedge clk);
    start = core_cycle;
    core_cycles(2000);
    if (score_next > 1 || score_seen_valid) report_error("frame 1 scored while its eof pair was held");
    reg_write(ADDR_NUM_VECTORS, 32'h0);
    reg_write(ADDR_BIAS, 32'h1357_9BDF);
    score_override_valid[1] = 1;
    score_override[1] = 32'h1357_9BDF;
    window_close();
    progress("frame 1 held at its eof pair, scored with no vectors");
    wait_for_score(1);
    check_after_score(1);

    // restore the registers for frame 2
    window_open();
    load_config();
    window_close();
    run_frames(frame_count - 1, 1);
    finish_streams();
    reg_check(ADDR_FRAME_COUNT, 32'(frame_count), "FRAME_COUNT at the end");
    reg_check(ADDR_LAST_SCORE, expected_score_value(frame_count - 1), "LAST_SCORE at the end");
    reg_check(ADDR_LAST_TAG, 32'(frame_tag[frame_count - 1]), "LAST_TAG at the end");
  endtask

  function automatic int exp2_mantissa(int index);
    return $rtoi($floor(4096.0 * $pow(2.0, index / 256.0) + 0.5));
  endfunction

  // Score the case with a model whose kernel the bench knows. OFFSET = 32767 holds every feature at 32767 whatever
  // the totals, and both vectors lie at one distance from it, where the kernel is an odd table value. Their alphas
  // are 128 and 255 * 128, so each product has bit 7 set and the bits below it clear, and the score of frame 0 is
  // BIAS plus the kernel exactly. Frame 1 takes a BIAS just below the largest score and frame 2 negative alphas and
  // a BIAS just above the smallest, so that the score saturates both ways.
  task automatic check_known_kernel();
    int delta;
    int distance;
    int kernel;
    logic [31:0] bias;
    logic [15:0] centre;
    phase = "known kernel";

    // find the shortest distance with dd from 4097 to 6144 (E(-dd, 15) is a table value) and an odd kernel
    kernel = 0;
    for (delta = 5794; delta < 7095 && kernel % 2 == 0; delta++) begin
      distance = (delta * delta) >> 13;
      kernel = exp2_mantissa(((-distance) & 2047) >> 3);
    end
    delta--;
    bias = 32'h0001_0000 + (random_word() & 32'hFFFF);
    centre = 16'(32767 - delta);
    progress($sformatf("two vectors at dd %0d, kernel %0d, BIAS %h", distance, kernel, bias));

    window_open();
    for (int i = 0; i < 6; i++) begin
      reg_write(ADDR_SCALE + 13'(4 * i), 32'h0);
      reg_write(ADDR_OFFSET + 13'(4 * i), 32'h7FFF);
    end
    reg_write(ADDR_NUM_VECTORS, 32'd2);
    reg_write(ADDR_BIAS, bias);
    write_vector(0, {32'd128, {5{16'h7FFF}}, centre});
    write_vector(1, {32'd32640, {5{16'h7FFF}}, centre});
    window_close();
    for (int f = 0; f < frame_count; f++) begin
      score_override_valid[f] = 1;
      score_override[f] = f == 0 ? bias + 32'(kernel) : f == 1 ? 32'h7FFF_FFFF : 32'h8000_0000;
    end
    rewind_case();
    run_frames(0, 1);

    // saturate upwards
    window_open();
    reg_write(ADDR_BIAS, 32'h7FFF_F800);
    window_close();
    progress("BIAS 7ffff800, the score must saturate at 7fffffff");
    run_frames(1, 1);

    // saturate downwards
    window_open();
    reg_write(ADDR_BIAS, 32'h8000_0100);
    write_vector(0, {32'(-128), {5{16'h7FFF}}, centre});
    write_vector(1, {32'(-32640), {5{16'h7FFF}}, centre});
    window_close();
    progress("BIAS 80000100 with negative alphas, the score must saturate at 80000000");
    run_frames(frame_count - 1, 1);
    finish_streams();
  endtask

  task automatic test_regs();
    initial_reset(0);
    check_register_map();
    load_model();
    check_window_in_traffic();
    check_known_kernel();
  endtask

  task automatic test_pause();
    initial_reset(0);
    load_model();
    phase = "pause after eof";
    pix_pause_after_eof = 4000;
    pace_strict = 1;
    progress($sformatf("the pixel stream pauses for %0d cycles after every eof pair", pix_pause_after_eof));
    run_frames(frame_count - 1, 1);
    finish_streams();
    report_pace();
  endtask

  // Stream a composed case and read the registers after each score. When the pixel input takes no pair and no
  // score comes for STOP_CYCLES, the engine has stopped for good: the check fails, and a core reset lets the
  // stream go on at the next frame that has not started.
  task automatic run_geometry_frames();
    int frame;
    int restart;
    string where;
    pix_stop = pair_count;
    last_progress_cycle = core_cycle;
    while (score_next < frame_count) begin
      frame = score_next;
      @(posedge clk);
      if (score_next > frame) begin
        check_after_score(frame);
        continue;
      end
      if (core_cycle - last_progress_cycle < STOP_CYCLES) continue;

      // report where the engine stopped
      if (pix_next < pix_stop && s_axis_pix_tvalid)
        where = $sformatf("s_axis_pix_tready low for %0d cycles with pair %0d waiting (frame %0d, row %0d, pair %0d of the row)",
                          core_cycle - last_progress_cycle, pix_next, frame_of_pair(pix_next), pair_row[pix_next],
                          pair_position[pix_next]);
      else
        where = $sformatf("no pair taken and no score for %0d cycles, %0d of %0d pairs sent",
                          core_cycle - last_progress_cycle, pix_next, pix_stop);
      report_error($sformatf("engine stopped for good: %s, while frame %0d waits for its score", where, frame));

      // reset the core and go on at the next frame that has not started
      restart = pix_next < pair_count ? frame_of_pair(pix_next) : frame_count;
      if (pix_next < pair_count && pix_next != frame_pair_start[restart]) restart++;
      if (restart < score_next) restart = score_next;
      progress($sformatf("rst_n pulse, frames %0d to %0d are given up, and the stream goes on at frame %0d", score_next,
                         restart - 1, restart));
      @(posedge clk);
      #(DRIVE_NS * 1ns);
      rst_n = 0;
      rst_n_fall_time = $realtime;
      #(RST_N_MIN_NS * 1ns);
      rst_n = 1;
      rst_n_rise_time = $realtime;
      restart_streams(restart, 1);
      pix_stop = pair_count;

      // Load the registers again even after the last frame, since the next pass needs them
      reload_config();
      last_progress_cycle = core_cycle;
    end
  endtask

  // Stream the composed case from its first frame, with m_axis_blur_tready low for 3,000 of every 5,000 cycles from
  // a frame on when pressure_from is not negative
  task automatic geometry_pass_steps(string title, int pressure_from);
    rewind_case();
    phase = title;
    progress(title);
    pressure_on = 0;
    fork
      begin
        run_geometry_frames();
        pressure_on = 0;
      end
      begin
        if (pressure_from >= 0) begin
          while (pix_next < frame_pair_start[pressure_from] && score_next < frame_count) @(posedge clk);
          pressure_on = score_next < frame_count;
          if (pressure_on)
            progress($sformatf("m_axis_blur_tready low for %0d of every %0d cycles from frame %0d on",
                               PRESSURE_LOW_CYCLES, PRESSURE_PERIOD_CYCLES, pressure_from));
          while (pressure_on) begin
            blur_hold_request = PRESSURE_LOW_CYCLES;
            core_cycles(PRESSURE_PERIOD_CYCLES);
          end
        end
      end
    join
    finish_streams();
  endtask

  // Heights that are not a multiple of 16, each odd at one scale: 65 rows at scale 0, 66 (33 rows) at scale 1,
  // 68 (17 rows) at scale 2 and 72 (9 rows) at scale 3
  function automatic int odd_scale_rows(int variant);
    case (variant)
      8: return 65;
      9: return 66;
      10: return 68;
      default: return 72;
    endcase
  endfunction

  // Set the rows and row lengths of a broken frame of one stripe, and say whether its last pair has eof
  function automatic bit broken_variant(int variant);
    broken_rows = variant == 6 ? 2 : variant == 7 ? 8 : variant >= 8 ? odd_scale_rows(variant) : GEOMETRY_ROWS;
    for (int r = 0; r < GEOMETRY_ROWS_MAX; r++)
      broken_row_length[r] = variant == 2 ? 240 : variant == 4 ? 272 : variant >= 6 ? 64 : 256;
    if (variant == 0) broken_row_length[5] = 240;
    if (variant == 1) broken_row_length[5] = 224;
    if (variant == 2) broken_row_length[5] = 256;
    if (variant == 3) for (int r = 20; r < 23; r++) broken_row_length[r] = 272;
    return variant != 5;
  endfunction

  // Each pass is a list of frames: broken frames (B and their variant) and frames of the small case (S, its frame
  // number and a tag that replaces the case's, unless -1, or F for the same frame with stray flags). Broken
  // variants may have two digits.
  function automatic string geometry_plan(int pass);
    case (pass)
      0: return "B0 S0 S1 B0 S2 B1 S0 S1 S2";
      1: return "B2 S0 S1 S2";
      2: return "B3 S0 S1";
      3: return "B4 S0 S1";
      4: return "B5 S0:2 S1:3";
      5: return "B6 B6 S0 B7 B7 S1";
      6: return "F0 F1 F2";
      default: return "B8 S0 B9 S0 B10 S0 B11 S0";
    endcase
  endfunction

  function automatic string geometry_title(int pass);
    case (pass)
      0: return "a row 16 pairs short twice, then a row 32 pairs short, in 256-column stripes";
      1: return "a row 16 pairs long in a 240-column stripe, then blurred-luma back-pressure";
      2: return "three consecutive rows 16 pairs longer than the stripe's first row";
      3: return "a stripe of 272 columns";
      4: return "a frame without eof, so the next sof must start a frame of its own";
      5: return "two frames of 2 rows, then two of 8 rows, in 64-column stripes";
      6: return "sof, sos, first and tags on pairs that do not start a stripe";
      default: return "frames of 65, 66, 68 and 72 rows, each with an odd number of rows at one scale";
    endcase
  endfunction

  // Build a pass's stream from its plan. Broken frames take tags from 0xB0 on, except that the frame without eof
  // takes tag 1.
  function automatic void compose_plan(int pass);
    string plan;
    byte kind;
    int number;
    int tag;
    int broken;
    int start;
    plan = geometry_plan(pass);
    compose_start();
    broken = 0;
    for (int i = 0; i < plan.len(); i++) begin
      kind = plan[i];
      number = 0;
      tag = -1;
      i++;
      while (i < plan.len() && plan[i] >= "0" && plan[i] <= "9") begin
        number = 10 * number + plan[i] - "0";
        i++;
      end
      if (i < plan.len() && plan[i] == ":") begin
        tag = plan[i + 1] - "0";
        i += 2;
      end
      if (kind == "S") begin
        compose_case_frame(number, tag);
      end else if (kind == "F") begin
        start = pair_count;
        compose_case_frame(number, tag);
        add_stray_flags(start);
      end else if (broken_variant(number)) begin
        compose_broken_frame('hB0 + 4 * pass + broken, 1);
        broken++;
      end else begin
        compose_broken_frame(1, 0);
      end
    end
    compose_finish();
  endfunction

  // Frames that break the geometry rules, each followed by frames of the small case that must come out exact
  task automatic geometry_passes();
    rewind_case();
    case_name = "small";
    load_case();
    keep_source();
    load_model();
    pace_strict = 0;
    for (int pass = 0; pass < 8; pass++) begin
      compose_plan(pass);
      geometry_pass(geometry_title(pass), pass == 1 ? 1 : -1);
    end
  endtask

  task automatic test_geometry();
    initial_reset(0);
    geometry_passes();
  endtask

  task automatic test_edge();
    initial_reset(0);
    load_model();
    phase = "edge case";
    pace_strict = 1;
    run_frames(frame_count - 1, 1);
    finish_streams();

    // the contrast case, whose gains of 4 to 6 reach every quotient digit of the lane's divider
    rewind_case();
    case_name = "contrast";
    load_case();
    load_model();
    phase = "contrast case";
    run_frames(frame_count - 1, 1);
    finish_streams();

    // the log case, whose previous luma sets each motion numerator to a log2 table entry that no other case reads
    rewind_case();
    case_name = "log";
    load_case();
    load_model();
    phase = "log case";
    run_frames(frame_count - 1, 1);
    finish_streams();

    // the gain case, with the source pausing after single pairs
    sparse_gain_case();
    report_pace();

    // frames that break the geometry rules
    geometry_passes();
  endtask

  function automatic string default_case(string test);
    if (test == "workload") return "workload";
    if (test == "edge") return "edge";
    return "small";
  endfunction

  // Set every variable at time 0 in a process of its own, which the others wait 1 ps for. Verilator turned values that
  // the main process set and other processes changed into constants.
  initial begin : setup
    initialize_state();
  end

  initial begin : main
    #(START_NS * 1ns);
    reporter_ready = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_name)) case_name = default_case(test_name);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    rated_period_ns = period_ns;
    set_clock_halves(period_ns);
    progress($sformatf("seed %0d, clk period %0.3f ns, hclk period %0.3f ns", seed, period_ns, HCLK_PERIOD_NS));
    load_case();
    clocks_running = 1;
    if (test_name == "workload") test_workload();
    else if (test_name == "stalls") test_stalls();
    else if (test_name == "reset_core") test_reset_core();
    else if (test_name == "reset_ahb") test_reset_ahb();
    else if (test_name == "hresetn_sweeps") test_hresetn_sweeps();
    else if (test_name == "reset_both") test_reset_both();
    else if (test_name == "gain") test_gain();
    else if (test_name == "regs") test_regs();
    else if (test_name == "pause") test_pause();
    else if (test_name == "edge") test_edge();
    else if (test_name == "geometry") test_geometry();
    else report_error($sformatf("unknown test %s", test_name));
    progress($sformatf("%0d AHB transfers, %0d pairs taken", ahb_count, pairs_taken));
    progress($sformatf("%0d AHB transfers held to the wait-state bound, at most %0d cycles with hreadyout low",
                       ahb_wait_checks, ahb_wait_max));
    if (ahb_wait_checks == 0) report_error("no AHB transfer was held to the wait-state bound");
    progress($sformatf("at most %0d blurred-luma samples owed, and %0d more pairs needing a previous-luma sample than samples taken",
                       blur_owed_max, prev_ahead_max));
    progress($sformatf("m_axis_blur read 0 after %0d core resets, over %0d cycles; %0d samples left at one a cycle after %0d long holds",
                       blur_clear_resets, blur_clear_cycles, blur_drain_samples, blur_drains));
    progress($sformatf("%0d source pauses of %0d cycles checked for the blurred-luma samples owed", drain_checks,
                       DRAIN_CYCLES));
    finish_run();
  end

endmodule
