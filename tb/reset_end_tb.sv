`timescale 1ns/1ps

`ifndef RESET_END_TOP
`define RESET_END_TOP mre
`endif
`ifndef RESET_END_READS
`define RESET_END_READS 5
`endif

module reset_end_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_COMMAND   = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_CYCLES    = 8'h04;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h05;
  localparam logic [7:0] ADDR_CAPTURE   = 8'h06;
  localparam logic [7:0] ADDR_ERASED    = 8'h07;
  localparam logic [7:0] ADDR_COUNT     = 8'h08;
  localparam logic [7:0] ADDR_MASKED    = 8'h10;
  localparam logic [7:0] ADDR_SEGMAP    = 8'h20;

  localparam int BUSY       = 0;
  localparam int DONE       = 1;
  localparam int ABORTED    = 3;
  localparam int BIST_PASS  = 4;
  localparam int CORE_RESET = 5;
  localparam int LAST_BIST  = 12;

  localparam logic [31:0] OP_START = 32'h1;
  localparam logic [31:0] OP_BIST  = 32'h2;

  localparam int READS = `RESET_END_READS;
  localparam int WORDS = 6144;

  // TRIALS
  // The reset's edge 0 falls k edges after edge L, which takes word 6,143 of
  // a run, or after edge S, the first that samples smp_ready high after a BIST.
  localparam int LAST_GAP     = 40;       // edges from word 6,142 to edge L
  localparam int RUN_FIRST_K  = -3;
  localparam int RUN_LAST_K   = 6;
  localparam int RUN_TAKEN_K  = -2;       // word 6,143 taken from here on
  localparam int BIST_FIRST_K = -5;
  localparam int BIST_LAST_K  = 3;
  localparam int BIST_DONE_K  = -4;       // BIST ends before the reset from here on
  localparam int LISTED       = 6;        // differing registers named per line

  // PORTS
  logic        clk_core;
  logic        rst_core_n;
  logic        smp_valid;
  logic        smp_ready;
  logic [35:0] smp_data;
  logic [2:0]  smp_read;
  logic        smp_start;
  logic        mrg_valid;
  logic        mrg_ready;
  logic [47:0] mrg_data;
  logic        clk_cfg;
  logic        rst_cfg_n;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;

  `RESET_END_TOP #(
    .READS (READS)
  ) dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_read   (smp_read),
    .smp_start  (smp_start),
    .mrg_valid  (mrg_valid),
    .mrg_ready  (mrg_ready),
    .mrg_data   (mrg_data),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .clk_scan0  (1'b0),
    .clk_scan1  (1'b0),
    .clk_scan2  (1'b0),
    .clk_scan3  (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // MISSES
  string misses;                           // what differed in the current trial

  task automatic note_miss(input string what);
    misses = misses == "" ? what : {misses, "; ", what};
  endtask

  // CLOCKS
  // Every edge is placed at a whole picosecond from time 0, so that the time of
  // any clk_core edge is known in advance. A real half period of 0.357 ns
  // drifts instead.
  localparam longint CFG_FIRST_PS = 100;
  localparam longint CFG_PERIOD_PS = 5000;

  real    period_ns    = 0.714;
  real    cfg_phase_ns = 0.1;              // edge L or S after the last rising edge of clk_cfg
  real    core_skew    = 0.18;
  real    cfg_skew     = 1.0;
  longint period_ps;
  longint cfg_rise_ps  = CFG_FIRST_PS;     // the last rising edge, or the next one while clk_cfg is low
  longint cfg_stretch_ps = 0;              // added once to a low phase of clk_cfg
  longint phase_ps;

  // The 0.4 ps lands the delay on the whole picosecond whether the simulator
  // rounds a real delay or truncates it.
  task automatic wait_until_ps(input longint target_ps);
    #((real'(target_ps - longint'($realtime * 1000.0)) + 0.4) / 1000.0);
  endtask

  function automatic longint core_edge_ps(input longint number);
    return period_ps / 2 + (number - 1) * period_ps;
  endfunction

  initial begin
    longint edge_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    core_skew = period_ns / 4.0;
    clk_core = 1'b0;
    edge_ps = period_ps / 2;
    forever begin
      wait_until_ps(edge_ps);
      clk_core = 1'b1;
      wait_until_ps(edge_ps + period_ps / 2);
      clk_core = 1'b0;
      edge_ps = edge_ps + period_ps;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    forever begin
      wait_until_ps(cfg_rise_ps);
      clk_cfg = 1'b1;
      wait_until_ps(cfg_rise_ps + CFG_PERIOD_PS / 2);
      clk_cfg = 1'b0;
      cfg_rise_ps = cfg_rise_ps + CFG_PERIOD_PS + cfg_stretch_ps;
      cfg_stretch_ps = 0;
    end
  end

  // The start of a command fixes the clk_cfg phase of every core edge of the
  // command to within one clk_core period, so the bench stretches one low phase
  // of clk_cfg, while the register port waits for the end, to put a rising edge
  // of clk_cfg at target_ps. Asynchronous clocks can meet at any phase.
  task automatic place_cfg_edge(input longint target_ps);
    longint first_ps;
    first_ps = cfg_rise_ps + CFG_PERIOD_PS;
    cfg_stretch_ps = (target_ps - first_ps) % CFG_PERIOD_PS;
    if (cfg_stretch_ps < 0)
      cfg_stretch_ps = cfg_stretch_ps + CFG_PERIOD_PS;
    if (first_ps + cfg_stretch_ps > target_ps)
      note_miss("no time left to place clk_cfg");
  endtask

  task automatic core_ticks(input int count);
    repeat (count) @(posedge clk_core);
    #(core_skew);
  endtask

  task automatic cfg_ticks(input int count);
    repeat (count) @(posedge clk_cfg);
    #(cfg_skew);
  endtask

  // EDGE MONITOR
  longint core_edge      = 0;
  real    cfg_rise_ns    = 0.0;
  int     merge_count    = 0;
  longint last_take_edge = -1;
  longint watch_edge     = -1;
  real    watch_phase_ns = 0.0;            // clk_cfg phase of the watched edge
  logic   watch_valid;
  bit     bist_watch     = 1'b0;
  longint bist_start_edge;
  longint bist_ready_edge;

  always @(posedge clk_cfg)
    cfg_rise_ns = $realtime;

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    if (mrg_valid === 1'b1 && mrg_ready === 1'b1) begin
      merge_count = merge_count + 1;
      last_take_edge = core_edge;
    end
    if (core_edge == watch_edge) begin
      watch_phase_ns = $realtime - cfg_rise_ns;
      watch_valid = mrg_valid;
    end
    if (bist_watch) begin
      if (bist_start_edge < 0 && smp_ready === 1'b0)
        bist_start_edge = core_edge;
      else if (bist_start_edge >= 0 && bist_ready_edge < 0 && smp_ready === 1'b1)
        bist_ready_edge = core_edge;
    end
  end

  task automatic check_phase;
    if (longint'(watch_phase_ns * 1000.0) != phase_ps)
      note_miss($sformatf("clk_cfg placed at phase %0.3f ns", watch_phase_ns));
  endtask

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    cfg_ticks(1);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    rdata = 32'h0;
    waited = 0;
    do begin
      cfg_ticks(1);
      waited = waited + 1;
    end while (cfg_ack !== 1'b1 && waited < 64);
    if (cfg_ack === 1'b1)
      rdata = cfg_rdata;
    else
      note_miss($sformatf("no cfg_ack for address %h", address));
    cfg_req = 1'b0;
    cfg_we = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic poll_status(input int bit_index, input int polls, output logic [31:0] status);
    int count;
    count = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      count = count + 1;
    end while (status[bit_index] !== 1'b0 && count < polls);
    if (status[bit_index] !== 1'b0)
      note_miss($sformatf("STATUS bit %0d still set after %0d reads (%h)", bit_index, polls, status));
  endtask

  function automatic logic [31:0] status_word(input bit done, input bit aborted, input bit bist_pass,
                                             input bit last_bist, input int n);
    logic [31:0] value;
    value = 32'h0;
    value[DONE] = done;
    value[ABORTED] = aborted;
    value[BIST_PASS] = bist_pass;
    value[LAST_BIST] = last_bist;
    value[10:8] = n[2:0];
    return value;
  endfunction

  // RESULT REGISTERS
  typedef logic [31:0] result_set [32];
  logic [7:0] result_address [$];
  string      result_name [$];

  task automatic list_results(input int revision);
    for (int r = 0; r < 8; r++) begin
      result_address.push_back(ADDR_COUNT + r);
      result_name.push_back($sformatf("COUNT_%0d", r));
    end
    for (int r = 0; r < 8; r++) begin
      result_address.push_back(ADDR_MASKED + r);
      result_name.push_back($sformatf("MASKED_%0d", r));
    end
    for (int k = 0; k < 8; k++) begin
      result_address.push_back(ADDR_SEGMAP + k);
      result_name.push_back($sformatf("SEGMAP_%0d", k));
    end
    result_address.push_back(ADDR_CYCLES);
    result_name.push_back("CYCLES");
    result_address.push_back(ADDR_CAPTURE);
    result_name.push_back("CAPTURE");
    result_address.push_back(ADDR_BIST_FAIL);
    result_name.push_back("BIST_FAIL");
    if (revision >= 1) begin
      result_address.push_back(ADDR_ERASED);
      result_name.push_back("ERASED");
    end
  endtask

  task automatic read_results(output result_set values);
    for (int i = 0; i < 32; i++)
      values[i] = 32'h0;
    for (int i = 0; i < result_address.size(); i++)
      reg_read(result_address[i], values[i]);
  endtask

  function automatic string nonzero_results(input result_set values);
    string listed;
    listed = "";
    for (int i = 0; i < result_address.size(); i++)
      if (values[i] !== 32'h0)
        listed = {listed, listed == "" ? "" : ", ", $sformatf("%s %h", result_name[i], values[i])};
    return listed == "" ? "all 0" : listed;
  endfunction

  task automatic compare_results(input result_set seen, input result_set want, input string source);
    int differing;
    string listed;
    differing = 0;
    listed = "";
    for (int i = 0; i < result_address.size(); i++)
      if (seen[i] !== want[i]) begin
        differing = differing + 1;
        if (differing <= LISTED)
          listed = {listed, listed == "" ? "" : ", ",
                    $sformatf("%s %h (%s %h)", result_name[i], seen[i], source, want[i])};
      end
    if (differing > LISTED)
      listed = $sformatf("%s and %0d more", listed, differing - LISTED);
    if (differing > 0)
      note_miss(listed);
  endtask

  // SAMPLES
  // Every read holds the same codes, except a baseline shift in the last read
  // over segments 40 to 42 and an amplitude loss in read 0 over segment 200,
  // so that MASKED and SEGMAP hold more than their reset value.
  function automatic logic [35:0] sample_word(input int read, input int address);
    logic [63:0] hash;
    logic [35:0] word;
    int code;
    hash = (64'(address) + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
    hash = hash ^ (hash >> 29);
    hash = hash * 64'hBF58_476D_1CE4_E5B9;
    hash = hash ^ (hash >> 32);
    word = hash[35:0];
    for (int i = 0; i < 6; i++) begin
      code = int'(word[6*i +: 6]);
      if (read == READS - 1 && address / 24 >= 40 && address / 24 <= 42)
        code = code + 16 > 63 ? 63 : code + 16;
      if (read == 0 && address / 24 == 200)
        code = 32 + (code - 32) / 4;
      word[6*i +: 6] = code[5:0];
    end
    return word;
  endfunction

  task automatic capture;
    int waited;
    smp_valid = 1'b1;
    for (int r = 0; r < READS; r++)
      for (int a = 0; a < WORDS; a++) begin
        smp_read = r[2:0];
        smp_start = a == 0;
        smp_data = sample_word(r, a);
        waited = 0;
        while (smp_ready !== 1'b1 && waited < 100) begin
          core_ticks(1);
          waited = waited + 1;
        end
        if (smp_ready !== 1'b1) begin
          note_miss($sformatf("smp_ready low for 100 cycles at word %0d of read %0d", a, r));
          smp_valid = 1'b0;
          return;
        end
        core_ticks(1);
      end
    smp_valid = 1'b0;
    smp_start = 1'b0;
  endtask

  // TRIAL FRAME
  int    last_start_n = 0;                 // N of the last START accepted, for STATUS
  int    passed = 0;
  int    failed = 0;
  int    run_misses = 0;
  int    bist_misses = 0;

  task automatic begin_trial;
    logic [31:0] status;
    int waited;
    misses = "";
    mrg_ready = 1'b1;
    cfg_ticks(1);
    rst_cfg_n = 1'b0;
    cfg_ticks(2);
    rst_cfg_n = 1'b1;
    last_start_n = 0;
    cfg_ticks(10);
    poll_status(CORE_RESET, 20, status);
    waited = 0;
    while (smp_ready !== 1'b1 && waited < 100) begin
      core_ticks(1);
      waited = waited + 1;
    end
    if (smp_ready !== 1'b1)
      note_miss("smp_ready low at the start of the trial");
    core_ticks(1);
  endtask

  // The ports are held from edge 4 of the reset on, so smp_ready is judged from there.
  task automatic wait_reset_end(input longint edge_zero);
    logic [31:0] status;
    int waited;
    while (core_edge < edge_zero + 4)
      core_ticks(1);
    waited = 0;
    while (smp_ready !== 1'b1 && waited < 200) begin
      core_ticks(1);
      waited = waited + 1;
    end
    if (smp_ready !== 1'b1)
      note_miss("smp_ready low 200 cycles after the core reset");
    poll_status(CORE_RESET, 16, status);
  endtask

  task automatic end_trial(input string label, input logic [31:0] status, input logic [31:0] want,
                           input bit is_bist, input string facts);
    string line;
    if (status !== want)
      misses = misses == "" ? $sformatf("STATUS expected %h", want) : $sformatf("STATUS expected %h; %s", want, misses);
    line = $sformatf("phase %0.3f ns, %s: STATUS %h, %s", cfg_phase_ns, label, status, facts);
    if (misses == "") begin
      passed = passed + 1;
      $display("PASS  %s", line);
    end
    else begin
      failed = failed + 1;
      if (is_bist)
        bist_misses = bist_misses + 1;
      else
        run_misses = run_misses + 1;
      $display("FAIL  %s; %s", line, misses);
      $error("%s: %s", label, misses);
    end
  endtask

  // RUN TRIALS
  result_set run_reference;

  task automatic run_trial(input int k, input bit reference);
    result_set previous;
    result_set results;
    logic [31:0] status;
    logic [31:0] want;
    longint deadline;
    longint edge_l;
    longint last_edge;
    bit taken;
    string label;
    string facts;
    label = reference ? "run reference" : $sformatf("run k=%0d", k);

    begin_trial();
    capture();
    read_results(previous);

    merge_count = 0;
    reg_write(ADDR_COMMAND, OP_START | (READS << 4));
    last_start_n = READS;
    deadline = core_edge + 20000;
    while (merge_count < WORDS - 1 && core_edge < deadline)
      core_ticks(1);
    mrg_ready = 1'b0;
    if (merge_count != WORDS - 1)
      note_miss($sformatf("pass 2 stopped at word %0d", merge_count));

    // Word 6,143 is offered from here on and taken at edge L alone.
    edge_l = core_edge + LAST_GAP;
    watch_edge = edge_l;
    place_cfg_edge(core_edge_ps(edge_l) - phase_ps);
    last_edge = reference || k + 1 < 0 ? edge_l : edge_l + k + 1;
    while (core_edge < last_edge) begin
      core_ticks(1);
      mrg_ready = core_edge == edge_l - 1;
      if (!reference && core_edge == edge_l + k - 1)
        rst_core_n = 1'b0;
      if (!reference && core_edge == edge_l + k + 1)
        rst_core_n = 1'b1;
    end
    taken = merge_count == WORDS && last_take_edge == edge_l;

    if (reference)
      poll_status(BUSY, 40, status);
    else
      wait_reset_end(edge_l + k);
    reg_read(ADDR_STATUS, status);
    read_results(results);

    facts = $sformatf("L at clk_cfg phase %0.3f ns, word 6143 %s", watch_phase_ns, taken ? "taken" : "not taken");
    check_phase();
    if (reference || k >= RUN_TAKEN_K) begin
      want = status_word(1'b1, 1'b0, 1'b0, 1'b0, last_start_n);
      if (!taken)
        note_miss($sformatf("word 6143 not taken at edge L (mrg_valid %b)", watch_valid));
      if (reference) begin
        run_reference = results;
        $display("NOTE  phase %0.3f ns, run reference results: %s", cfg_phase_ns, nonzero_results(results));
      end
      else
        compare_results(results, run_reference, "reference");
    end
    else begin
      want = status_word(1'b0, 1'b1, 1'b0, 1'b0, last_start_n);
      if (merge_count != WORDS - 1)
        note_miss("word 6143 taken, expected not taken");
      compare_results(results, previous, "previous");
    end
    end_trial(label, status, want, 1'b0, facts);
  endtask

  // BIST TRIALS
  result_set bist_reference;
  longint    bist_length;                  // edges from smp_ready low to high again

  task automatic bist_trial(input int k, input bit reference);
    result_set previous;
    result_set results;
    logic [31:0] status;
    logic [31:0] want;
    longint anchor;
    longint edge_s;
    longint last_edge;
    string label;
    string facts;
    label = reference ? "BIST reference" : $sformatf("BIST k=%0d", k);

    begin_trial();
    read_results(previous);

    anchor = core_edge;
    bist_start_edge = -1;
    bist_ready_edge = -1;
    bist_watch = 1'b1;
    reg_write(ADDR_COMMAND, OP_BIST);
    while (bist_start_edge < 0 && core_edge < anchor + 200)
      core_ticks(1);
    if (bist_start_edge < 0)
      note_miss("smp_ready still high 200 cycles after the BIST write");
    if (reference) begin
      while (bist_ready_edge < 0 && core_edge < anchor + 25000)
        core_ticks(1);
      if (bist_ready_edge < 0)
        note_miss("smp_ready still low 25000 cycles after the BIST write");
      bist_length = bist_ready_edge - bist_start_edge;
      edge_s = bist_ready_edge;
      poll_status(BUSY, 40, status);
    end
    else begin
      edge_s = bist_start_edge + bist_length;
      watch_edge = edge_s;
      place_cfg_edge(core_edge_ps(edge_s) - phase_ps);
      last_edge = edge_s + k + 1;
      while (core_edge < last_edge) begin
        core_ticks(1);
        if (core_edge == edge_s + k - 1)
          rst_core_n = 1'b0;
        if (core_edge == edge_s + k + 1)
          rst_core_n = 1'b1;
      end
      wait_reset_end(edge_s + k);
    end
    bist_watch = 1'b0;
    reg_read(ADDR_STATUS, status);
    read_results(results);

    if (reference)
      facts = $sformatf("BIST from write+%0d for %0d edges", bist_start_edge - anchor, bist_length);
    else begin
      facts = $sformatf("S at clk_cfg phase %0.3f ns, smp_ready first high again at S%s%0d", watch_phase_ns,
                        bist_ready_edge >= edge_s ? "+" : "", bist_ready_edge - edge_s);
      check_phase();
      if (k > 0 && bist_ready_edge != edge_s)
        note_miss("BIST length differs from the reference's");
    end
    if (reference || k >= BIST_DONE_K) begin
      want = status_word(1'b1, 1'b0, 1'b1, 1'b1, last_start_n);
      if (reference)
        bist_reference = results;
      else
        compare_results(results, bist_reference, "reference");
      for (int i = 0; i < result_address.size(); i++)
        if (result_address[i] == ADDR_BIST_FAIL && results[i] !== 32'h0)
          note_miss($sformatf("BIST_FAIL %h", results[i]));
    end
    else begin
      want = status_word(1'b0, 1'b1, 1'b0, 1'b1, last_start_n);
      compare_results(results, previous, "previous");
    end
    end_trial(label, status, want, 1'b1, facts);
  endtask

  // MAIN
  initial begin
    logic [31:0] id;
    int run_trials;
    int bist_trials;

    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_read = 3'h0;
    smp_data = 36'h0;
    mrg_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 32'h0;
    misses = "";

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase_ns));
    phase_ps = longint'(cfg_phase_ns * 1000.0);
    if (phase_ps <= 0 || phase_ps >= CFG_PERIOD_PS)
      $fatal(1, "+cfg_phase_ns=%0.3f is not within the clk_cfg period", cfg_phase_ns);

    fork
      begin
        core_ticks(4);
        rst_core_n = 1'b1;
      end
      begin
        cfg_ticks(4);
        rst_cfg_n = 1'b1;
      end
    join
    cfg_ticks(10);
    core_ticks(40);
    reg_read(ADDR_ID, id);
    if (id[31:8] !== 24'h4D5245 || id[2:0] != READS) begin
      $display("FAIL  ID reads %h, expected READS = %0d", id, READS);
      $display("0 passed, 1 failed");
      $fatal(1, "ID reads %h", id);
    end
    list_results(id[7:4]);
    $display("NOTE  ID %h, clk_core %0.3f ns, edges L and S %0.3f ns after a rising edge of clk_cfg, %0d result registers",
             id, period_ns, cfg_phase_ns, result_address.size());

    run_trial(0, 1'b1);
    for (int k = RUN_FIRST_K; k <= RUN_LAST_K; k++)
      run_trial(k, 1'b0);
    bist_trial(0, 1'b1);
    for (int k = BIST_FIRST_K; k <= BIST_LAST_K; k++)
      bist_trial(k, 1'b0);

    run_trials = RUN_LAST_K - RUN_FIRST_K + 1;
    bist_trials = BIST_LAST_K - BIST_FIRST_K + 1;
    $display("NOTE  phase %0.3f ns: %0d of %0d run trials and %0d of %0d BIST trials missed, %0.1f us simulated",
             cfg_phase_ns, run_misses, run_trials, bist_misses, bist_trials, $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "%0d trials missed", failed);
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL  still running after 5 ms");
    $fatal(1, "watchdog");
  end

endmodule
