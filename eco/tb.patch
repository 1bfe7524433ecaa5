diff --git a/tb/mre_tb.sv b/tb/mre_tb.sv
index 7924a33..59373df 100644
--- a/tb/mre_tb.sv
+++ b/tb/mre_tb.sv
@@ -10,6 +10,7 @@ module mre_tb;
   localparam logic [7:0] ADDR_CYCLES    = 8'h04;
   localparam logic [7:0] ADDR_BIST_FAIL = 8'h05;
   localparam logic [7:0] ADDR_CAPTURE   = 8'h06;
+  localparam logic [7:0] ADDR_ERASED    = 8'h07;
   localparam logic [7:0] ADDR_COUNT     = 8'h08;
   localparam logic [7:0] ADDR_MASKED    = 8'h10;
   localparam logic [7:0] ADDR_SEGMAP    = 8'h20;
@@ -26,11 +27,13 @@ module mre_tb;
   localparam int OP_BIST  = 2;
 
   localparam logic [31:0] ID_BASE        = 32'h4D52_4500;
+  localparam logic [31:0] ID_REVISION    = 32'h0000_0010;   // revision B in bits 7:4
   localparam logic [31:0] THRESHOLD_INIT = 32'h0000_040C;
   localparam logic [31:0] CAPTURE_MASK   = 32'h0003_1F1F;
   localparam logic [7:0]  ERASED_SAMPLE  = 8'hC0;
 
   localparam int WORDS    = 6144;
+  localparam int SAMPLES  = 6 * WORDS;
   localparam int SEGMENTS = 256;
   localparam int MAX_STIM = 65536;
 
@@ -187,6 +190,8 @@ module mre_tb;
   int  run_count     [8];                 // counts taken for the current run
   int  run_reads;                         // N of the current run
   logic [31:0] run_capture;               // capture flags taken for the current run
+  int  run_erased;                        // ERASED that the current run must copy
+  int  case_erased;                       // ERASED of the loaded case
   longint run_start_cycle;                // START acknowledge in clk_core cycles
   bit  capture_closed;                    // no sample word may be taken
   longint words_taken;
@@ -328,6 +333,17 @@ module mre_tb;
     return merged;
   endfunction
 
+  // A computed word is erased in all six samples exactly where no read of
+  // the run holds it.
+  function automatic int computed_erased;
+    int held;
+    held = 0;
+    for (int r = 0; r < run_reads; r++)
+      if (run_count[r] > held)
+        held = run_count[r];
+    return 6 * (WORDS - held);
+  endfunction
+
   always @(posedge clk_core) begin
     logic [47:0] want;
     if (core_acted && (core_cycle - core_last_low) > CORE_READY_BY) begin
@@ -475,6 +491,8 @@ module mre_tb;
   real    done_seen_ns      = -1.0;       // first STATUS read with DONE after its last merged word
   real    first_new_ns      = -1.0;       // request of the first result read that returned the new copy
   logic [7:0] first_new_address;
+  logic [31:0] previous_copy [256];       // previous copy of each result register
+  bit     phase_reported    = 1'b0;
 
   task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
@@ -536,6 +554,8 @@ module mre_tb;
       return 32'h0000_01FF;
     if (address == ADDR_CAPTURE)
       return CAPTURE_MASK;
+    if (address == ADDR_ERASED)
+      return 32'h0000_FFFF;
     return 32'hFFFF_FFFF;
   endfunction
 
@@ -543,13 +563,22 @@ module mre_tb;
   // word, so that an edge in the same time step as that word counts as phase 0.
   task automatic end_of_run;
     longint phase_ps;
+    string line;
     done_seen_ns = $realtime;
     phase_ps = (longint'(last_word_time * 1000.0) - longint'(cfg_rise_ns * 1000.0)) % 5000;
     if (phase_ps < 0)
       phase_ps = phase_ps + 5000;
-    $display("END OF RUN last_word_ns=%0.3f cfg_phase_ns=%0.3f first_new_read_ns=%s done_seen_ns=%0.3f",
-             last_word_time, phase_ps / 1000.0,
-             first_new_ns < 0.0 ? "-1" : $sformatf("%0.3f", first_new_ns), done_seen_ns);
+    line = $sformatf("last_word_ns=%0.3f cfg_phase_ns=%0.3f first_new_read_ns=%s done_seen_ns=%0.3f",
+                     last_word_time, phase_ps / 1000.0,
+                     first_new_ns < 0.0 ? "-1" : $sformatf("%0.3f", first_new_ns), done_seen_ns);
+
+    // The phase sweep bins the first run of a test only, so later runs print
+    // their line under another name.
+    if (phase_reported)
+      $display("LATER RUN END %s", line);
+    else
+      $display("END OF RUN %s", line);
+    phase_reported = 1'b1;
   endtask
 
   // The copy that a computed run brings to a result register. CYCLES is
@@ -562,6 +591,8 @@ module mre_tb;
       return span - longint'(value) >= -2 && span - longint'(value) <= 30;
     end
     want = address == ADDR_CAPTURE ? run_capture : 32'h0;
+    if (address == ADDR_ERASED)
+      want = run_erased;
     for (int r = 0; r < reads; r++)
       if (address == ADDR_COUNT + r)
         want = run_count[r];
@@ -663,8 +694,8 @@ module mre_tb;
   task automatic read_id;
     logic [31:0] value;
     reg_read(ADDR_ID, value);
-    if (value[31:8] !== ID_BASE[31:8] || value[7:0] < 3 || value[7:0] > 5)
-      fail($sformatf("ID reads %h", value));
+    if ((value & 32'hFFFF_FFF8) !== ID_BASE + ID_REVISION || value[2:0] < 3 || value[2:0] > 5)
+      fail($sformatf("ID reads %h, expected %h + READS", value, ID_BASE + ID_REVISION));
     else
       reads = value[2:0];
   endtask
@@ -813,6 +844,7 @@ module mre_tb;
     for (int r = 0; r < 8; r++)
       run_count[r] = model_count[r];
     run_capture = model_capture_register();
+    run_erased = mode == 1 ? case_erased : computed_erased();
     model_clear_flags();
   endtask
 
@@ -871,6 +903,7 @@ module mre_tb;
     for (int k = 0; k < 8; k++)
       check_register(ADDR_SEGMAP + k, map[k], 32'hFFFF_FFFF, {what, " SEGMAP"});
     check_register(ADDR_CAPTURE, run_capture, CAPTURE_MASK, {what, " CAPTURE"});
+    check_register(ADDR_ERASED, run_erased, result_mask(ADDR_ERASED), {what, " ERASED"});
   endtask
 
   // A START on data from send_read, run to its end and checked in full.
@@ -887,6 +920,7 @@ module mre_tb;
   logic [40:0] case_stim   [MAX_STIM];
   logic [48:0] case_expect [WORDS];
   logic [32:0] case_status [19];
+  logic [32:0] case_erased_file [1];
   int case_n;
   int case_threshold;
   int case_stim_count;
@@ -896,6 +930,7 @@ module mre_tb;
   task automatic load_case(input string name);
     int upset;
     bit upset_given;
+    int flags;
     case_dir = {"tests/cases/", name, "/"};
     for (int i = 0; i < 5; i++)
       case_config[i] = {1'b1, 32'h0};
@@ -906,7 +941,9 @@ module mre_tb;
     $readmemh({case_dir, "config.hex"}, case_config);
     $readmemh({case_dir, "status.hex"}, case_status);
     $readmemh({case_dir, "expect.hex"}, case_expect);
-    if (case_config[4][32] || case_status[18][32] || case_expect[WORDS - 1][48]) begin
+    case_erased_file[0] = {1'b1, 32'h0};
+    $readmemh({case_dir, "erased.hex"}, case_erased_file);
+    if (case_config[4][32] || case_status[18][32] || case_expect[WORDS - 1][48] || case_erased_file[0][32]) begin
       fail($sformatf("case %s is missing or short", name));
       finish_bench();
     end
@@ -933,6 +970,15 @@ module mre_tb;
       fail($sformatf("case %s has no upset, but +sram_upset is given", name));
     for (int i = 0; i < WORDS; i++)
       expected[i] = case_expect[i][47:0];
+
+    // erased.hex against the flags of expect.hex
+    case_erased = case_erased_file[0][31:0];
+    flags = 0;
+    for (int i = 0; i < WORDS; i++)
+      for (int k = 0; k < 6; k++)
+        flags = flags + int'(case_expect[i][8 * k + 7]);
+    if (flags != case_erased)
+      fail($sformatf("case %s: erased.hex gives %0d, expect.hex holds %0d erasure flags", name, case_erased, flags));
   endtask
 
   task automatic send_case_stimulus(input int gap_percent);
@@ -954,6 +1000,7 @@ module mre_tb;
     for (int k = 0; k < 8; k++)
       check_register(ADDR_SEGMAP + k, case_status[10 + k][31:0], 32'hFFFF_FFFF, {name, " SEGMAP"});
     check_register(ADDR_CAPTURE, case_status[18][31:0], CAPTURE_MASK, {name, " CAPTURE"});
+    check_register(ADDR_ERASED, case_erased, result_mask(ADDR_ERASED), {name, " ERASED"});
   endtask
 
   // Captures a case, runs it and checks every word and result register.
@@ -983,7 +1030,10 @@ module mre_tb;
   // Back-pressure on full3: mrg_ready falls at every position from 20 to 3
   // words before a segment boundary, with short, FIFO-filling and long
   // stalls, then random and very long stalls, and the run ends with
-  // mrg_ready low. The short case follows with no reset in between.
+  // mrg_ready low. The short case follows with no reset in between. Last,
+  // the empty case after a core reset, whose words are all erased, with
+  // mrg_ready low over its last words, so that every word offered and not
+  // taken carries six flags that ERASED must leave out.
   task automatic test_stalls;
     ready_percent = 100;
     for (int p = 20; p >= 3; p--)
@@ -1017,6 +1067,21 @@ module mre_tb;
     ready_mode = READY_RANDOM;
     ready_percent = 70;
     run_case("short", 10, 1'b0);
+
+    core_reset_pulse(2);
+    wait_core_free();
+    wait_core_reset_clear(8);
+    // The script compares its stall words with merge_count, which still holds
+    // the last run's count until the next START.
+    merge_count = 0;
+    ready_percent = 60;
+    add_stall(WORDS - 40, 30);
+    add_stall(WORDS - 6, 45);
+    add_stall(WORDS - 1, 400);
+    ready_mode = READY_SCRIPT;
+    run_case("empty", 0, 1'b0);
+    if (stall_word.size() != 0)
+      fail("not every scripted stall of the empty run was applied");
   endtask
 
   task automatic test_case(input string name, input int percent);
@@ -1029,7 +1094,7 @@ module mre_tb;
   // capture drop rules, and result registers read during capture and runs.
   function automatic logic [31:0] reset_value(input int address);
     if (address == ADDR_ID)
-      return ID_BASE + reads;
+      return ID_BASE + ID_REVISION + reads;
     if (address == ADDR_THRESHOLD)
       return THRESHOLD_INIT;
     return 32'h0;
@@ -1052,39 +1117,53 @@ module mre_tb;
   endtask
 
   task automatic watch_results(input string what, ref bit stop, input logic [31:0] counts [8],
-                               input logic [31:0] capture);
+                               input logic [31:0] capture, input logic [31:0] erased);
     while (!stop) begin
       for (int r = 0; r < 5 && !stop; r++)
         check_result(ADDR_COUNT + r, counts[r], what);
       check_result(ADDR_CAPTURE, capture, what);
+      check_result(ADDR_ERASED, erased, what);
     end
   endtask
 
   // Every result register in turn, then STATUS, from the last merged word
-  // until DONE is seen. The run is the first since reset, so the previous
-  // copy reads 0 throughout.
+  // until DONE is seen, each judged against previous_copy.
   task automatic watch_copy(input string what);
     logic [31:0] status;
     status = 32'h0;
     for (int pass = 0; pass < 4 && !status[DONE]; pass++) begin
       for (int r = 0; r < 5; r++)
-        check_result(ADDR_COUNT + r, 32'h0, what);
-      check_result(ADDR_CAPTURE, 32'h0, what);
-      check_result(ADDR_CYCLES, 32'h0, what);
+        check_result(ADDR_COUNT + r, previous_copy[ADDR_COUNT + r], what);
+      check_result(ADDR_CAPTURE, previous_copy[ADDR_CAPTURE], what);
+      check_result(ADDR_CYCLES, previous_copy[ADDR_CYCLES], what);
+      check_result(ADDR_ERASED, previous_copy[ADDR_ERASED], what);
       for (int r = 0; r < 5; r++)
-        check_result(ADDR_MASKED + r, 32'h0, what);
+        check_result(ADDR_MASKED + r, previous_copy[ADDR_MASKED + r], what);
       for (int k = 0; k < 8; k++)
-        check_result(ADDR_SEGMAP + k, 32'h0, what);
+        check_result(ADDR_SEGMAP + k, previous_copy[ADDR_SEGMAP + k], what);
       read_status(status);
     end
     if (!status[DONE])
       fail($sformatf("%s: DONE not seen in four passes over the result registers", what));
   endtask
 
+  task automatic snapshot_results;
+    for (int r = 0; r < 5; r++) begin
+      reg_read(ADDR_COUNT + r, previous_copy[ADDR_COUNT + r]);
+      reg_read(ADDR_MASKED + r, previous_copy[ADDR_MASKED + r]);
+    end
+    for (int k = 0; k < 8; k++)
+      reg_read(ADDR_SEGMAP + k, previous_copy[ADDR_SEGMAP + k]);
+    reg_read(ADDR_CAPTURE, previous_copy[ADDR_CAPTURE]);
+    reg_read(ADDR_CYCLES, previous_copy[ADDR_CYCLES]);
+    reg_read(ADDR_ERASED, previous_copy[ADDR_ERASED]);
+  endtask
+
   task automatic test_registers;
     bit stop;
     logic [31:0] counts [8];
     logic [31:0] value;
+    logic [31:0] erased;
 
     sweep_registers(1'b0, "reset value");
     for (int a = 0; a < 256; a++)
@@ -1092,7 +1171,7 @@ module mre_tb;
         reg_write(a[7:0], 32'hFFFF_FFFF);
     sweep_registers(1'b1, "after writing all ones");
     reg_write(ADDR_ID, 32'h0);
-    check_register(ADDR_ID, ID_BASE + reads, 32'hFFFF_FFFF, "ID after a write");
+    check_register(ADDR_ID, reset_value(ADDR_ID), 32'hFFFF_FFFF, "ID after a write");
     reg_write(ADDR_THRESHOLD, THRESHOLD_INIT);
 
     for (int r = 0; r < 8; r++)
@@ -1110,7 +1189,7 @@ module mre_tb;
         smp_idle();
         stop = 1'b1;
       end
-      watch_results("results read during capture", stop, counts, 32'h0);
+      watch_results("results read during capture", stop, counts, 32'h0, 32'h0);
     join
 
     stop = 1'b0;
@@ -1122,7 +1201,7 @@ module mre_tb;
         check_register(ADDR_THRESHOLD, 32'h0000_0123, 32'h0000_07FF, "THRESHOLD written during a run");
         reg_write(ADDR_COUNT, 32'h0000_0555);
         reg_write(ADDR_CYCLES, 32'h0000_0555);
-        watch_results("results read during a run", stop, counts, 32'h0);
+        watch_results("results read during a run", stop, counts, 32'h0, 32'h0);
         watch_copy("results read as the copy lands");
       end
       begin
@@ -1134,6 +1213,7 @@ module mre_tb;
     for (int r = 0; r < 8; r++)
       counts[r] = run_count[r];
     reg_read(ADDR_CAPTURE, value);
+    erased = run_erased;
     stop = 1'b0;
     fork
       begin
@@ -1142,9 +1222,32 @@ module mre_tb;
         smp_idle();
         stop = 1'b1;
       end
-      watch_results("results read during the next capture", stop, counts, value);
+      watch_results("results read during the next capture", stop, counts, value, erased);
     join
     check_register(ADDR_THRESHOLD, 32'h0000_0123, 32'h0000_07FF, "THRESHOLD after the run");
+
+    // SECOND RUN
+    // Every read of the first run held word 6,143, so it copied ERASED 0. Read 1
+    // is cut short now, so this copy changes ERASED with the other results.
+    send_read(1, 1'b1, 100, 0);
+    smp_idle();
+    snapshot_results();
+    stop = 1'b0;
+    fork
+      computed_run(4, 0, "second registers run");
+      begin
+        core_ticks(200);
+        reg_write(ADDR_ERASED, 32'hFFFF_FFFF);
+        watch_results("results read during the second run", stop, counts, value, erased);
+        watch_copy("results read as the second copy lands");
+      end
+      begin
+        wait (merge_count >= WORDS);
+        stop = 1'b1;
+      end
+    join
+    if (previous_copy[ADDR_ERASED] === run_erased)
+      fail($sformatf("the second registers run left ERASED at %0d, so its copy was not seen to change", run_erased));
   endtask
 
   // Commands at the edges of their range and colliding with a run or a reset.
@@ -1211,6 +1314,7 @@ module mre_tb;
         read_status(status);
         check_status(status, 1, 0, 1, 0, 0, -1, 0, "START written during a run");
         check_register(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, "CYCLES during the first run");
+        check_register(ADDR_ERASED, 32'h0, 32'hFFFF_FFFF, "ERASED during the first run");
       end
     join
 
@@ -1230,6 +1334,7 @@ module mre_tb;
     logic [31:0] result_copy [5];
     logic [31:0] cycles_copy;
     logic [31:0] masked_copy;
+    logic [31:0] erased_copy;
     longint start_cycle;
     bit stop;
 
@@ -1242,6 +1347,7 @@ module mre_tb;
       result_copy[r] = run_count[r];
     reg_read(ADDR_CYCLES, cycles_copy);
     reg_read(ADDR_MASKED, masked_copy);
+    reg_read(ADDR_ERASED, erased_copy);
 
     // FULL MARCH
     send_command(OP_BIST, 0);
@@ -1265,12 +1371,20 @@ module mre_tb;
       check_register(ADDR_COUNT + r, result_copy[r], 32'h1FFF, "COUNT after BIST");
     check_register(ADDR_CYCLES, cycles_copy, 32'hFFFF_FFFF, "CYCLES after BIST");
     check_register(ADDR_MASKED, masked_copy, 32'h1FF, "MASKED_0 after BIST");
+    check_register(ADDR_ERASED, erased_copy, result_mask(ADDR_ERASED), "ERASED after BIST");
     $display("BIST took %0d clk_core cycles", ack_core_cycle - start_cycle);
 
     // START AFTER BIST
+    // A second START follows at once, whose count must start again from 0.
     model_clear();
     ready_mode = READY_HIGH;
     run_case("empty", 0, 1'b0);
+    check_register(ADDR_ERASED, SAMPLES, result_mask(ADDR_ERASED), "ERASED of the START after BIST");
+    ready_mode = READY_RANDOM;
+    ready_percent = 75;
+    run_case("empty", 0, 1'b0);
+    check_register(ADDR_ERASED, SAMPLES, result_mask(ADDR_ERASED), "ERASED of the second START after BIST");
+    ready_mode = READY_HIGH;
 
     // CORE RESET DURING BIST
     send_command(OP_BIST, 0);
@@ -1285,6 +1399,7 @@ module mre_tb;
     wait_not_busy(30, status);
     check_status(status, 0, 0, 1, 1, 0, -1, 1, "BIST cut short by a core reset");
     check_register(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after an aborted BIST");
+    check_register(ADDR_ERASED, SAMPLES, result_mask(ADDR_ERASED), "ERASED after an aborted BIST");
     wait_core_free();
     wait_core_reset_clear(8);
 
@@ -1297,6 +1412,7 @@ module mre_tb;
     wait_cfg_free();
     read_status(status);
     check_status(status, 0, 0, 0, 0, 0, 0, 0, "after a register port reset during BIST");
+    check_register(ADDR_ERASED, 32'h0, 32'hFFFF_FFFF, "ERASED after a register port reset during BIST");
     send_command(OP_START, 1);
     wait_not_busy(16, status);
     check_status(status, 0, 0, 1, 0, 0, 0, 0, "START refused by the core during BIST");
@@ -1333,6 +1449,7 @@ module mre_tb;
   task automatic test_resets;
     logic [31:0] status;
     logic [31:0] value;
+    int erased;
 
     ready_mode = READY_RANDOM;
     ready_percent = 80;
@@ -1353,6 +1470,7 @@ module mre_tb;
     send_read(2, 1'b1, 1365, 0);
     smp_idle();
     computed_run(3, 0, "run after a core reset in mid-capture");
+    erased = run_erased;
 
     // CORE RESET IN PASS 1
     start_run(3, 2);
@@ -1361,6 +1479,7 @@ module mre_tb;
     wait_not_busy(30, status);
     check_status(status, 0, 0, 0, 1, 0, 3, 0, "run cut short in pass 1");
     check_register(ADDR_COUNT + 1, 3413, 32'h1FFF, "COUNT_1 kept after an aborted run");
+    check_register(ADDR_ERASED, erased, result_mask(ADDR_ERASED), "ERASED kept after a run cut short in pass 1");
     wait_core_free();
 
     // CORE RESET IN PASS 2
@@ -1373,6 +1492,7 @@ module mre_tb;
     check_status(status, 0, 0, 0, 1, 0, 1, 0, "run cut short in pass 2");
     check_register(ADDR_COUNT + 2, 1365, 32'h1FFF, "COUNT_2 kept after an aborted run");
     check_register(ADDR_COUNT + 0, 0, 32'h1FFF, "COUNT_0 kept after an aborted run");
+    check_register(ADDR_ERASED, erased, result_mask(ADDR_ERASED), "ERASED kept after a run cut short in pass 2");
     wait_core_free();
 
     // REGISTER PORT RESET IN MID-CAPTURE
@@ -1397,6 +1517,7 @@ module mre_tb;
     smp_idle();
     if (model_count[0] != 200)
       fail($sformatf("capture during a register port reset: %0d of 200 words taken", model_count[0]));
+    check_register(ADDR_ERASED, 32'h0, 32'hFFFF_FFFF, "ERASED after a register port reset");
 
     // REGISTER PORT RESET IN PASS 2
     // The run goes on to its end with correct words, and its result is not copied.
@@ -1405,12 +1526,14 @@ module mre_tb;
     cfg_reset_pulse(2);
     wait_cfg_free();
     check_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a register port reset in a run");
+    check_register(ADDR_ERASED, 32'h0, 32'hFFFF_FFFF, "ERASED after a register port reset in a run");
     wait_run_end(20000);
     cfg_ticks(10);
     read_status(status);
     check_status(status, 0, 0, 0, 0, 0, 0, 0, "after an unreported run");
     check_register(ADDR_COUNT, 32'h0, 32'h1FFF, "COUNT_0 after an unreported run");
     check_register(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, "CYCLES after an unreported run");
+    check_register(ADDR_ERASED, 32'h0, 32'hFFFF_FFFF, "ERASED after an unreported run");
     send_command(OP_START, 0);
     wait_not_busy(16, status);
     check_status(status, 0, 0, 1, 0, 0, 0, 0, "START with N = 0 after an unreported run");
@@ -1633,6 +1756,7 @@ module mre_tb;
           fail($sformatf("STATUS reads %h after shift", value));
       end
     join
+    check_register(ADDR_ERASED, 32'h0, 32'hFFFF_FFFF, "ERASED after shift");
 
     // The join follows a register access, which can end in the time step of a
     // clk_core edge. Realign first, or that edge and the next take the same word.
@@ -1669,6 +1793,8 @@ module mre_tb;
     model_clear();
     for (int r = 0; r < 8; r++)
       run_count[r] = 0;
+    for (int a = 0; a < 256; a++)
+      previous_copy[a] = 32'h0;
 
     void'($value$plusargs("test=%s", test_name));
     watchdog_us = 400.0;
