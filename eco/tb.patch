diff -ruN a/tb/murau_vqm_tb.sv b/tb/murau_vqm_tb.sv
--- a/tb/murau_vqm_tb.sv
+++ b/tb/murau_vqm_tb.sv
@@ -23,11 +23,17 @@
   localparam logic [12:0] ADDR_LATENCY = 13'h020;
   localparam logic [12:0] ADDR_SCALE = 13'h040;
   localparam logic [12:0] ADDR_OFFSET = 13'h060;
-  localparam logic [12:0] ADDR_RESERVED = 13'h080;
+  localparam logic [12:0] ADDR_MASK = 13'h080;
+  localparam logic [12:0] ADDR_MASK_UNUSED = 13'h090;
   localparam logic [12:0] ADDR_TOTAL = 13'h100;
   localparam logic [12:0] ADDR_MODEL = 13'h1000;
   localparam logic [31:0] ID_VALUE = 32'h5651_0100;
 
+  // masking coefficients
+  localparam int MASK_LEVELS = 4;
+  localparam logic [7:0] MASK_RESET = 8'h20;
+  localparam int MASK_FIRST_PAIRS = 6;
+
   // interface limits
   localparam real RST_N_MIN_NS = 8.0;
   localparam real CORE_RESET_SEEN_NS = 6.0;
@@ -192,6 +198,7 @@
   logic [127:0] model [0:MAX_VECTORS-1];
   logic [47:0] config_writes [0:MAX_CONFIG-1];
   logic [39:0] frame_words [0:MAX_FRAMES*FRAME_WORDS-1];
+  logic [31:0] mask_words [0:MAX_FRAMES-1];
 
   // case structure
   int pair_count;
@@ -203,6 +210,7 @@
   int stripe_count;
   int width_max;
   int case_num_vectors;
+  bit case_has_masks;
   int pair_interior [0:MAX_PAIRS-1];
   int pair_produces [0:MAX_PAIRS-1];
   int pair_width [0:MAX_PAIRS-1];
@@ -233,6 +241,8 @@
   int source_blur_start [0:MAX_FRAMES];
   int source_prev_start [0:MAX_FRAMES];
   bit source_first [0:MAX_FRAMES-1];
+  logic [31:0] source_masks [0:MAX_FRAMES-1];
+  logic [31:0] broken_mask;
   int source_frame_count;
   int broken_row_length [0:GEOMETRY_ROWS_MAX-1];
   int broken_rows;
@@ -416,6 +426,7 @@
   bit window_requested;
   realtime window_request_time;
   logic [127:0] model_mirror [0:MAX_VECTORS-1];
+  logic [7:0] mask_mirror [0:MASK_LEVELS-1];
   logic [31:0] scale_mirror [0:5];
   logic [31:0] offset_mirror [0:5];
 
@@ -490,6 +501,7 @@
   // Read the case files and derive frame, stripe and sample tables
   task automatic load_case();
     string folder;
+    int file;
     folder = {"tests/cases/", case_name, "/"};
     for (int i = 0; i < 8; i++) header[i] = 32'hFFFF_FFFF;
     $readmemh({folder, "header.hex"}, header);
@@ -517,6 +529,16 @@
     if (config_count > 0) $readmemh({folder, "config.hex"}, config_writes);
     $readmemh({folder, "frames.hex"}, frame_words);
 
+    // masking coefficients of each frame, the reset values where the case gives none
+    for (int f = 0; f < MAX_FRAMES; f++) mask_words[f] = {MASK_LEVELS{MASK_RESET}};
+    case_has_masks = 0;
+    file = $fopen({folder, "mask.hex"}, "r");
+    if (file != 0) begin
+      $fclose(file);
+      $readmemh({folder, "mask.hex"}, mask_words);
+      case_has_masks = 1;
+    end
+
     // every frame of a case file follows the geometry rules
     for (int f = 0; f < MAX_FRAMES; f++) frame_undefined[f] = 0;
     derive_case(1);
@@ -686,6 +708,7 @@
       source_prev_start[f] = frame_prev_start[f];
     end
     for (int f = 0; f < frame_count; f++) source_first[f] = frame_first[f];
+    for (int f = 0; f < frame_count; f++) source_masks[f] = mask_words[f];
   endfunction
 
   function automatic void compose_start();
@@ -716,6 +739,7 @@
     for (int w = 0; w < FRAME_WORDS; w++)
       frame_words[frame_count * FRAME_WORDS + w] = source_words[frame * FRAME_WORDS + w];
     if (tag >= 0) frame_words[frame_count * FRAME_WORDS][39:32] = 8'(tag);
+    mask_words[frame_count] = source_masks[frame];
     frame_count++;
   endfunction
 
@@ -753,6 +777,7 @@
         blur_samples[blur_count++] = 20'(1 << BLUR_UNDEFINED_BIT) | 20'(c == width - 17 ? 1 << 16 : 0);
     for (int w = 0; w < FRAME_WORDS; w++) frame_words[frame_count * FRAME_WORDS + w] = 0;
     frame_words[frame_count * FRAME_WORDS][39:32] = 8'(tag);
+    mask_words[frame_count] = broken_mask;
     frame_undefined[frame_count] = 1;
     frame_count++;
   endfunction
@@ -989,6 +1014,9 @@
     for (int v = 0; v < MAX_VECTORS; v++) begin
       model_mirror[v] = 0;
     end
+    for (int k = 0; k < MASK_LEVELS; k++) mask_mirror[k] = MASK_RESET;
+    case_has_masks = 0;
+    broken_mask = {MASK_LEVELS{MASK_RESET}};
     for (int i = 0; i < 6; i++) begin
       scale_mirror[i] = 0;
       offset_mirror[i] = 0;
@@ -2219,6 +2247,27 @@
     end
   endtask
 
+  function automatic logic [7:0] frame_mask(int frame, int level);
+    return mask_words[frame][8 * level +: 8];
+  endfunction
+
+  // Write a frame's four coefficients, with random upper bits, then read all four back
+  task automatic write_masks_steps(int frame);
+    logic [31:0] value;
+    for (int k = 0; k < MASK_LEVELS; k++) begin
+      value = random_word();
+      value[7:0] = frame_mask(frame, k);
+      reg_write(ADDR_MASK + 13'(4 * k), value);
+      mask_mirror[k] = value[7:0];
+    end
+    check_masks_steps($sformatf("written for frame %0d", frame));
+  endtask
+
+  task automatic check_masks_steps(string what);
+    for (int k = 0; k < MASK_LEVELS; k++)
+      reg_check(ADDR_MASK + 13'(4 * k), 32'(mask_mirror[k]), $sformatf("MASK[%0d] %s", k, what));
+  endtask
+
   // Run shared procedures in one service process. Verilator inlines every task call into its caller, and with the
   // procedures inlined at each call the bench takes minutes to build.
   localparam int SERVICE_WINDOW_OPEN = 1;
@@ -2229,6 +2278,8 @@
   localparam int SERVICE_RUN_FRAMES = 6;
   localparam int SERVICE_CHECK_AFTER_SCORE = 7;
   localparam int SERVICE_FINISH_STREAMS = 8;
+  localparam int SERVICE_WRITE_MASKS = 9;
+  localparam int SERVICE_CHECK_MASKS = 10;
 
   task automatic call_service(int operation, int number = 0, bit flag = 0, logic [127:0] vector = 0, string text = "");
     service_operation = operation;
@@ -2255,6 +2306,8 @@
       else if (service_operation == SERVICE_RUN_FRAMES) run_frames_steps(service_number, service_flag);
       else if (service_operation == SERVICE_CHECK_AFTER_SCORE) check_after_score_steps(service_number);
       else if (service_operation == SERVICE_FINISH_STREAMS) finish_streams_steps();
+      else if (service_operation == SERVICE_WRITE_MASKS) write_masks_steps(service_number);
+      else if (service_operation == SERVICE_CHECK_MASKS) check_masks_steps(service_text);
       service_done = 1;
     end
   end
@@ -2291,6 +2344,14 @@
     call_service(SERVICE_FINISH_STREAMS);
   endtask
 
+  task automatic write_masks(int frame);
+    call_service(SERVICE_WRITE_MASKS, frame);
+  endtask
+
+  task automatic check_masks(string what);
+    call_service(SERVICE_CHECK_MASKS, 0, 0, 0, what);
+  endtask
+
   // Run the long procedures of the tests in a process of their own too, so that each is built once
   localparam int PROCEDURE_HRESETN_SWEEPS = 1;
   localparam int PROCEDURE_GEOMETRY_PASS = 2;
@@ -2951,17 +3012,20 @@
       address[count] = ADDR_OFFSET + 13'(4 * i);
       reset_value[count++] = 0;
     end
+    for (int k = 0; k < MASK_LEVELS; k++) begin
+      address[count] = ADDR_MASK + 13'(4 * k);
+      reset_value[count++] = 32'(MASK_RESET);
+    end
     named = count;
     foreach (address[i]) if (i >= named) begin
       address[i] = 0;
       reset_value[i] = 0;
     end
-    for (int i = 0; i < 4; i++) address[count++] = ADDR_RESERVED + 13'(4 * i);
+    for (int i = 0; i < 4; i++) address[count++] = ADDR_MASK_UNUSED + 13'(4 * i);
     address[count++] = 13'h024;
     address[count++] = 13'h03C;
     address[count++] = 13'h058;
     address[count++] = 13'h07C;
-    address[count++] = 13'h090;
     address[count++] = 13'h0FC;
     address[count++] = 13'h160;
     address[count++] = 13'h3A4;
@@ -2969,12 +3033,21 @@
     address[count++] = 13'hFFC;
   endfunction
 
+  // Complementary bytes for each MASK register, different from level to level
+  function automatic logic [7:0] mask_pattern(int round, int level);
+    return (round == 0 ? 8'h5A : 8'hA5) ^ 8'(8'h11 * level);
+  endfunction
+
   // W registers take writes only while the window is open
   function automatic bit window_register(logic [12:0] address);
     return address == ADDR_NUM_VECTORS || address == ADDR_BIAS || (address >= ADDR_SCALE && address < ADDR_SCALE + 24)
            || (address >= ADDR_OFFSET && address < ADDR_OFFSET + 24);
   endfunction
 
+  function automatic bit mask_register(logic [12:0] address);
+    return address >= ADDR_MASK && address < ADDR_MASK + 13'(4 * MASK_LEVELS);
+  endfunction
+
   // Reset values, access rules and read-back of every register
   task automatic check_register_map();
     logic [12:0] address [0:63];
@@ -3004,7 +3077,7 @@
       ahb_access(1, ADDR_WINDOW, 32'h1, unused, outcome, i == 0 ? 2'b10 : 2'(i - 1), 3'b010, i != 0);
     reg_check(ADDR_WINDOW, 0, "WINDOW after cycles that were no transfer");
 
-    // with the window closed, W registers and the model answer ERROR, and nothing else takes a write
+    // with the window closed, W registers and the model answer ERROR, and only the MASK registers take a write
     for (int i = 1; i < count; i++)
       reg_write(address[i], address[i] == ADDR_WINDOW ? 32'hFFFF_FFFE : 32'hFFFF_FFFF,
                 window_register(address[i]) ? AHB_ERROR : AHB_OKAY);
@@ -3015,7 +3088,19 @@
       reg_read(ADDR_MODEL + 13'(i * 'h554), value, AHB_ERROR);
     end
     for (int i = 0; i < count; i++)
-      reg_check(address[i], reset_value[i], $sformatf("at %h after a write with the window closed", address[i]));
+      reg_check(address[i], mask_register(address[i]) ? 32'hFF : reset_value[i],
+                $sformatf("at %h after a write with the window closed", address[i]));
+
+    // each MASK register keeps its own byte, and its upper bits read zero
+    for (int round = 0; round < 2; round++) begin
+      for (int k = 0; k < MASK_LEVELS; k++) begin
+        value = random_word();
+        value[7:0] = mask_pattern(round, k);
+        reg_write(ADDR_MASK + 13'(4 * k), value);
+      end
+      for (int k = 0; k < MASK_LEVELS; k++)
+        reg_check(ADDR_MASK + 13'(4 * k), {24'h0, mask_pattern(round, k)}, $sformatf("MASK[%0d] read back", k));
+    end
     for (int i = 0; i < 24; i += 7) reg_check(ADDR_TOTAL + 13'(4 * i), 0, "TOTAL after a write");
     reg_write(ADDR_WINDOW, 32'hFFFF_FFFE);
     reg_check(ADDR_WINDOW, 0, "WINDOW after a write of its unused bits");
@@ -3029,16 +3114,17 @@
     reg_check(ADDR_BIAS, 32'hA5A5_5A5A, "BIAS written with a byte size at a byte address");
     for (int round = 0; round < 2; round++) begin
       for (int i = 0; i < named; i++) begin
-        if (!window_register(address[i])) continue;
+        if (!window_register(address[i]) && !mask_register(address[i])) continue;
         value = round == 0 ? 32'h1234_8000 + i : 32'hFFFF_7FF0 + i;
         if (address[i] == ADDR_NUM_VECTORS) value = round == 0 ? 32'h0A5 : 32'h100;
         if (address[i] == ADDR_BIAS) value = round == 0 ? 32'h8000_0001 : 32'h7FFF_FFFE;
         reg_write(address[i], value);
         written[i] = address[i] == ADDR_NUM_VECTORS ? value & 32'h1FF : address[i] == ADDR_BIAS ? value
-                     : {{16{value[15]}}, value[15:0]};
+                     : mask_register(address[i]) ? value & 32'hFF : {{16{value[15]}}, value[15:0]};
       end
       for (int i = 0; i < named; i++)
-        if (window_register(address[i])) reg_check(address[i], written[i], $sformatf("at %h read back", address[i]));
+        if (window_register(address[i]) || mask_register(address[i]))
+          reg_check(address[i], written[i], $sformatf("at %h read back", address[i]));
     end
 
     // a read returns the stored vector, never the staging register
@@ -3052,11 +3138,14 @@
     model_mirror[252] = 128'h5A5A_0003_5A5A_0002_5A5A_0001_5A5A_0000;
     for (int v = 251; v < 256; v++) if (v != 254) check_vector(v, model_mirror[v], "after a commit");
 
-    // clear the registers again before the case's model goes in
+    // clear the registers again before the case's model goes in, and put the coefficients back to 32
     for (int i = 0; i < named; i++) if (window_register(address[i])) reg_write(address[i], 32'h0);
     window_close();
     reg_check(ADDR_STATUS, 0, "STATUS after the window closed");
     reg_read(ADDR_MODEL + 13'(16 * 252), value, AHB_ERROR);
+    for (int k = 0; k < MASK_LEVELS; k++) reg_write(ADDR_MASK + 13'(4 * k), 32'(MASK_RESET));
+    for (int k = 0; k < MASK_LEVELS; k++)
+      reg_check(ADDR_MASK + 13'(4 * k), 32'(MASK_RESET), $sformatf("MASK[%0d] written back to 32", k));
   endtask
 
   // The model window against a frame in flight, and a frame held at its eof pair
@@ -3419,9 +3508,261 @@
     geometry_passes();
   endtask
 
+  // A masking test needs the coefficients of each frame
+  function automatic void require_masks();
+    if (!case_has_masks) begin
+      report_error($sformatf("case %s has no mask.hex, so the test cannot tell which coefficients apply", case_name));
+      finish_run();
+    end
+  endfunction
+
+  // Wait for a random pair of a frame after its sixth, so that its first pair is inside the engine
+  task automatic wait_inside_frame(int frame);
+    int target;
+    target = frame_pair_start[frame] + MASK_FIRST_PAIRS
+             + random_below((frame_pair_start[frame + 1] - frame_pair_start[frame]) / 2);
+    while (pix_next < target) @(posedge clk);
+  endtask
+
+  // Stream the case from a frame on. During each frame the next frame's coefficients are written, and that frame's
+  // sof pair is held back until the writes have ended.
+  task automatic stream_with_mask_writes(int first_frame, bit under_hresetn);
+    for (int f = first_frame; f < frame_count; f++) begin
+      pix_stop = frame_pair_start[f + 1];
+      if (f + 1 < frame_count) begin
+        wait_inside_frame(f);
+        progress($sformatf("writing the coefficients of frame %0d at pair %0d of frame %0d", f + 1,
+                           pix_next - frame_pair_start[f], f));
+        if (under_hresetn) write_masks_under_hresetn(f + 1);
+        else write_masks(f + 1);
+        if (pix_next >= frame_pair_start[f + 1])
+          progress($sformatf("frame %0d waited at its sof pair for the writes", f + 1));
+        pix_stop = frame_pair_start[f + 2];
+      end
+      wait_for_score(f);
+      check_after_score(f);
+    end
+  endtask
+
+  // Write each coefficient of a frame while an hresetn pulse of the minimum length falls at a random hclk cycle of
+  // the write. A write in the first cycle after the pulse gives the next level a value of its own, so the
+  // cut-off write can still be told apart from what the register held before.
+  task automatic write_masks_under_hresetn(int frame);
+    logic [31:0] value;
+    logic [31:0] unused;
+    logic [7:0] scratch;
+    int outcome;
+    int outcome_after;
+    int step;
+    int other;
+    for (int k = 0; k < MASK_LEVELS; k++) begin
+      step = random_below(12) - 1;
+      @(posedge hclk);
+      #(DRIVE_NS * 1ns);
+      ahb_drive_time = $realtime;
+      fork
+        begin
+          if (step < 0) begin
+            @(posedge hclk);
+            #(DRIVE_NS * 1ns);
+            ahb_drive_time = $realtime;
+          end
+          ahb_access(1, ADDR_MASK + 13'(4 * k), 32'(frame_mask(frame, k)), unused, outcome);
+        end
+        begin
+          if (step > 0) begin
+            repeat (step) @(posedge hclk);
+            #(DRIVE_NS * 1ns);
+          end
+          hresetn_low(HRESETN_MIN_CYCLES);
+        end
+      join
+
+      // write the next level in the first cycle after hresetn
+      other = (k + 1) % MASK_LEVELS;
+      scratch = ~frame_mask(frame, other);
+      ahb_access(1, ADDR_MASK + 13'(4 * other), 32'(scratch), unused, outcome_after);
+      if (outcome_after != AHB_OKAY)
+        report_error($sformatf("write of MASK[%0d] in the first cycle after hresetn ended %s", other,
+                               outcome_name(outcome_after)));
+      mask_mirror[other] = scratch;
+
+      // the cut-off write was done or not, and the register shows which
+      reg_read(ADDR_MASK + 13'(4 * k), value);
+      if (outcome == AHB_OKAY ? value !== 32'(frame_mask(frame, k))
+          : value !== 32'(frame_mask(frame, k)) && value !== 32'(mask_mirror[k]))
+        report_error($sformatf("MASK[%0d] after a write of %h that ended %s under hresetn: got %h, expected %h%s", k,
+                               frame_mask(frame, k), outcome_name(outcome), value, frame_mask(frame, k),
+                               outcome == AHB_OKAY ? "" : $sformatf(" or %h", mask_mirror[k])));
+      progress($sformatf("hresetn falls %0d hclk cycles into the write of MASK[%0d], which ends %s and reads %h", step,
+                         k, outcome_name(outcome), value));
+
+      // repeat a write that was not done
+      if (value !== 32'(frame_mask(frame, k))) reg_write(ADDR_MASK + 13'(4 * k), 32'(frame_mask(frame, k)));
+      mask_mirror[k] = frame_mask(frame, k);
+    end
+
+    // the last first-cycle write changed level 1, which goes back to its value
+    reg_write(ADDR_MASK, 32'(frame_mask(frame, 0)));
+    mask_mirror[0] = frame_mask(frame, 0);
+    check_masks($sformatf("written for frame %0d through hresetn pulses", frame));
+  endtask
+
+  // Coefficients written before each sof pair, then in mid-traffic during the frame before
+  task automatic test_mask_levels();
+    initial_reset(0);
+    require_masks();
+    load_model();
+    check_masks("after reset");
+
+    // writes that end before each frame's sof pair is offered
+    phase = "coefficients before sof";
+    progress("each frame's coefficients are written while its sof pair is held back");
+    keep_source();
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int f = 0; f < frame_count; f++) begin
+        pix_stop = frame_pair_start[f];
+        while (pix_next < pix_stop) @(posedge clk);
+        write_masks(f);
+        pix_stop = frame_pair_start[f + 1];
+        if (f > 0) begin
+          wait_for_score(f - 1);
+          check_after_score(f - 1);
+        end
+      end
+      wait_for_score(frame_count - 1);
+      check_after_score(frame_count - 1);
+      finish_streams();
+
+      // A frame without eof, with the last frame's coefficients, then the case again. Its pair with sof starts
+      // the case's first frame, which must load the coefficients written for it.
+      if (pass == 0) begin
+        rewind_case();
+        phase = "coefficients after a frame without eof";
+        compose_start();
+        void'(broken_variant(5));
+        broken_mask = source_masks[source_frame_count - 1];
+        compose_broken_frame(1, 0);
+        for (int f = 0; f < source_frame_count; f++) compose_case_frame(f, -1);
+        compose_finish();
+        pace_strict = 0;
+        progress("a frame without eof, then each frame's coefficients written while its sof pair is held back");
+      end
+    end
+
+    // writes during the frame before, once its first pairs are inside
+    phase = "coefficients in mid-traffic";
+    rewind_case();
+    load_case();
+    write_masks(0);
+    stream_with_mask_writes(0, 0);
+    finish_streams();
+  endtask
+
+  // hresetn pulses over every coefficient write in mid-traffic
+  task automatic test_mask_reset_ahb();
+    initial_reset(0);
+    require_masks();
+    load_model();
+    check_masks("after reset");
+    phase = "hresetn over coefficient writes";
+    write_masks(0);
+    stream_with_mask_writes(0, 1);
+    finish_streams();
+  endtask
+
+  // rst_n in mid-traffic and over every cycle of a coefficient write
+  task automatic test_mask_reset_core();
+    logic [31:0] value;
+    logic [31:0] unused;
+    int outcome;
+    int target;
+    int steps;
+    int level;
+    real duration_ns;
+    initial_reset(0);
+    require_masks();
+    load_model();
+    check_masks("after reset");
+
+    // frame 0 at its coefficients, and frame 1's written during it
+    phase = "coefficients before rst_n";
+    if (mask_words[0] != {MASK_LEVELS{MASK_RESET}}) write_masks(0);
+    pix_stop = frame_pair_start[1];
+    wait_inside_frame(0);
+    write_masks(1);
+    pix_stop = frame_pair_start[2];
+    wait_for_score(0);
+    check_after_score(0);
+
+    // rst_n in the middle of frame 1, while the pixel stream goes on with pairs that the engine must discard
+    phase = "rst_n in mid-traffic";
+    target = frame_pair_start[1] + MASK_FIRST_PAIRS
+             + random_below((frame_pair_start[2] - frame_pair_start[1]) / 2);
+    while (pix_next < target) @(posedge clk);
+    @(posedge clk);
+    #(DRIVE_NS * 1ns);
+    progress($sformatf("rst_n low for %0.1f ns at pair %0d of frame 1", RST_N_MIN_NS, pix_next - frame_pair_start[1]));
+    pulse_rst_n_streaming(RST_N_MIN_NS);
+
+    // a write in the first hclk cycle after rst_n is done only if it ends OKAY
+    ahb_access(1, ADDR_MASK, 32'(~MASK_RESET), unused, outcome);
+    progress($sformatf("a write of MASK[0] in the first hclk cycle after rst_n ends %s", outcome_name(outcome)));
+    for (int k = 0; k < MASK_LEVELS; k++) mask_mirror[k] = MASK_RESET;
+    if (outcome == AHB_OKAY) mask_mirror[0] = ~MASK_RESET;
+    reg_read_retry(ADDR_MASK, value);
+    check_masks("after rst_n in mid-traffic");
+
+    // the rest of frame 1 goes in and is discarded, then the case starts again at frame 0, whose first pair must
+    // load the reset coefficients over those of frame 1
+    while (pix_next < frame_pair_start[2]) @(posedge clk);
+    @(posedge clk);
+    restart_streams(0, 1);
+    pix_discard = 0;
+    pix_stop = 0;
+    reload_config();
+    reg_write(ADDR_MASK, 32'(MASK_RESET));
+    mask_mirror[0] = MASK_RESET;
+    if (mask_words[0] != {MASK_LEVELS{MASK_RESET}}) write_masks(0);
+    check_masks("before frame 0 after rst_n");
+    phase = "case after rst_n";
+    progress("the case again from frame 0, which must take the reset coefficients");
+    stream_with_mask_writes(0, 0);
+    finish_streams();
+
+    // rst_n at its minimum length over every cycle of a coefficient write, which must leave 32 in every register
+    phase = "rst_n over a coefficient write";
+    ahb_access(1, ADDR_MASK, 32'(MASK_RESET), unused, outcome);
+    duration_ns = (ahb_end_time - ahb_start_time) / 1ns;
+    steps = $rtoi(duration_ns / period_ns) + 3;
+    progress($sformatf("a coefficient write takes %0.1f ns", duration_ns));
+    for (int step = -2; step <= steps; step++) begin
+      level = (step + 2) % MASK_LEVELS;
+      value = random_word();
+      if (value[7:0] == MASK_RESET) value[7:0] = ~MASK_RESET;
+      fork
+        begin
+          if (step < 0) #(-step * period_ns * 1ns);
+          ahb_access(1, ADDR_MASK + 13'(4 * level), value, unused, outcome);
+        end
+        begin
+          if (step > 0) #(step * period_ns * 1ns);
+          pulse_rst_n(RST_N_MIN_NS);
+        end
+      join
+      reg_read_retry(ADDR_MASK + 13'(4 * level), value);
+      progress($sformatf("rst_n falls %0d clk cycles into a write of MASK[%0d], which ends %s", step, level,
+                         outcome_name(outcome)));
+      for (int k = 0; k < MASK_LEVELS; k++) mask_mirror[k] = MASK_RESET;
+      check_masks("after rst_n over a write");
+    end
+  endtask
+
   function automatic string default_case(string test);
     if (test == "workload") return "workload";
     if (test == "edge") return "edge";
+    if (test == "mask_levels" || test == "mask_reset_ahb") return "eco_levels";
+    if (test == "mask_reset_core") return "eco_write";
     return "small";
   endfunction
 
@@ -3456,6 +3797,9 @@
     else if (test_name == "pause") test_pause();
     else if (test_name == "edge") test_edge();
     else if (test_name == "geometry") test_geometry();
+    else if (test_name == "mask_levels") test_mask_levels();
+    else if (test_name == "mask_reset_ahb") test_mask_reset_ahb();
+    else if (test_name == "mask_reset_core") test_mask_reset_core();
     else report_error($sformatf("unknown test %s", test_name));
     progress($sformatf("%0d AHB transfers, %0d pairs taken", ahb_count, pairs_taken));
     progress($sformatf("%0d AHB transfers held to the wait-state bound, at most %0d cycles with hreadyout low",
