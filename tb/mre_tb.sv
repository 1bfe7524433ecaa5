`timescale 1ns/1ps

module mre_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_COMMAND   = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_CYCLES    = 8'h04;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h05;
  localparam logic [7:0] ADDR_CAPTURE   = 8'h06;
  localparam logic [7:0] ADDR_COUNT     = 8'h08;
  localparam logic [7:0] ADDR_MASKED    = 8'h10;
  localparam logic [7:0] ADDR_SEGMAP    = 8'h20;

  localparam int BUSY       = 0;
  localparam int DONE       = 1;
  localparam int REFUSED    = 2;
  localparam int ABORTED    = 3;
  localparam int BIST_PASS  = 4;
  localparam int CORE_RESET = 5;
  localparam int LAST_BIST  = 12;

  localparam int OP_START = 1;
  localparam int OP_BIST  = 2;

  localparam logic [31:0] ID_BASE        = 32'h4D52_4500;
  localparam logic [31:0] THRESHOLD_INIT = 32'h0000_040C;
  localparam logic [31:0] CAPTURE_MASK   = 32'h0003_1F1F;
  localparam logic [7:0]  ERASED_SAMPLE  = 8'hC0;

  localparam int WORDS    = 6144;
  localparam int SEGMENTS = 256;
  localparam int MAX_STIM = 65536;

  // Reset windows in edges of the domain's clock, counted from the edge that
  // first samples the pin low and from the last edge that samples it low. A
  // port that changes at edge k is judged by the value that edge k+1 samples.
  localparam int QUIET_FROM     = 4;      // low from the 3rd edge
  localparam int CORE_QUIET_TO  = 36;     // free again 35 to 36 edges after the pin is high
  localparam int CORE_READY_BY  = 38;
  localparam int CFG_QUIET_TO   = 9;      // free again 7 to 8 edges after, then one edge to take a request

  localparam int BIST_OPERATIONS = 10 * 2048;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SCRIPT = 2;
  localparam int READY_LOW    = 3;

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
  logic [3:0]  clk_scan;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  mre dut (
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
    .clk_scan0  (clk_scan[0]),
    .clk_scan1  (clk_scan[1]),
    .clk_scan2  (clk_scan[2]),
    .clk_scan3  (clk_scan[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // BENCH STATE
  string test_name = "workload";
  int    errors    = 0;
  int    reads     = 5;                   // READS from the ID register
  real   period_ns = 0.714;
  real   core_skew = 0.18;                // drive delay after a clk_core edge
  real   cfg_skew  = 1.0;                 // drive delay after a clk_cfg edge
  real   cfg_offset_ns = 1.37;            // first clk_cfg edge
  bit    core_clock_on = 1'b1;
  bit    cfg_clock_on  = 1'b1;

  // FAILURE AND END
  task automatic fail(input string what);
    errors = errors + 1;
    $display("%0.3f ns run %s: %s", $realtime, test_name, what);
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%s", what);
  endtask

  task automatic finish_bench;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_skew = period_ns / 4.0;
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = core_clock_on ? !clk_core : 1'b0;
    end
  end

  // The register port clock starts at an odd phase, so its edges never meet
  // those of clk_core and drift across the clk_core cycle by 2 ps a cycle.
  // +cfg_offset_ns moves that start, to put the result copy at another point
  // of the clk_cfg cycle.
  initial begin
    clk_cfg = 1'b0;
    void'($value$plusargs("cfg_offset_ns=%f", cfg_offset_ns));
    #(cfg_offset_ns);
    forever begin
      #2.5;
      clk_cfg = cfg_clock_on ? !clk_cfg : 1'b0;
    end
  end

  task automatic core_ticks(input int count);
    repeat (count) @(posedge clk_core);
    #(core_skew);
  endtask

  task automatic cfg_ticks(input int count);
    repeat (count) @(posedge clk_cfg);
    #(cfg_skew);
  endtask

  // CORE RESET TRACKING
  longint core_cycle          = 0;
  int     core_low_run        = 0;
  longint core_pulse_start    = -1000;
  longint core_last_low       = -1000;
  longint core_last_full_low  = -1000;
  longint core_quiet_from     = 0;
  longint core_quiet_to       = -1;
  bit     core_pulse_full     = 1'b0;
  bit     core_acted          = 1'b0;
  longint core_first_take     = -1;      // first sample word taken after the last reset

  // CAPTURE MODEL
  int  model_count   [8];
  bit  model_started [8];
  bit  model_overflow[8];
  bit  model_bad_index;
  bit  model_unstarted;
  int  run_count     [8];                 // counts taken for the current run
  int  run_reads;                         // N of the current run
  logic [31:0] run_capture;               // capture flags taken for the current run
  longint run_start_cycle;                // START acknowledge in clk_core cycles
  bit  capture_closed;                    // no sample word may be taken
  longint words_taken;

  // Drop flags restart at every accepted START, core reset and BIST.
  task automatic model_clear_flags;
    for (int r = 0; r < 8; r++)
      model_overflow[r] = 1'b0;
    model_bad_index = 1'b0;
    model_unstarted = 1'b0;
  endtask

  task automatic model_clear;
    for (int r = 0; r < 8; r++) begin
      model_count[r] = 0;
      model_started[r] = 1'b0;
    end
    model_clear_flags();
  endtask

  function automatic logic [31:0] model_capture_register;
    logic [31:0] value;
    value = 32'h0;
    for (int r = 0; r < 5; r++) begin
      value[r] = model_started[r];
      value[8 + r] = model_overflow[r];
    end
    value[16] = model_bad_index;
    value[17] = model_unstarted;
    return value;
  endfunction

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;

    if (rst_core_n !== 1'b1) begin
      core_low_run = core_low_run + 1;
      core_last_low = core_cycle;
      if (core_low_run == 1) begin
        core_pulse_start = core_cycle;
        core_pulse_full = 1'b0;
      end
      if (core_low_run == 2) begin
        core_pulse_full = 1'b1;
        if (core_cycle > core_quiet_to)
          core_quiet_from = core_pulse_start + QUIET_FROM;
      end
      if (core_low_run >= 2) begin
        core_quiet_to = core_cycle + CORE_QUIET_TO;
        core_last_full_low = core_cycle;
      end
    end
    else
      core_low_run = 0;

    if (core_pulse_full && core_cycle == core_pulse_start + QUIET_FROM) begin
      core_acted = 1'b1;
      model_clear();
      core_first_take = -1;
    end

    if (core_acted) begin
      assert ((smp_ready === 1'b0 || smp_ready === 1'b1) && (mrg_valid === 1'b0 || mrg_valid === 1'b1))
        else fail($sformatf("unknown control output after reset: smp_ready %b mrg_valid %b", smp_ready, mrg_valid));
      if (core_cycle >= core_quiet_from && core_cycle <= core_quiet_to) begin
        assert (smp_ready === 1'b0)
          else fail($sformatf("smp_ready high in core reset, edge %0d after the pin was first sampled low, %0d after the last low sample",
                              core_cycle - core_pulse_start, core_cycle - core_last_low));
        assert (mrg_valid === 1'b0)
          else fail($sformatf("mrg_valid high in core reset, edge %0d after the pin was first sampled low, %0d after the last low sample",
                              core_cycle - core_pulse_start, core_cycle - core_last_low));
      end
      if (core_low_run == 0 && core_last_low == core_last_full_low && core_cycle == core_last_low + CORE_READY_BY)
        assert (smp_ready === 1'b1)
          else fail("smp_ready still low 37 edges after the core reset pin was sampled high");
    end
  end

  // SAMPLE STREAM MONITOR
  always @(posedge clk_core) begin
    if (core_acted && smp_valid === 1'b1 && smp_ready === 1'b1) begin
      assert (!capture_closed)
        else fail($sformatf("sample word taken during a run or BIST (read %0d)", smp_read));
      words_taken = words_taken + 1;
      if (core_first_take < 0)
        core_first_take = core_cycle;
      if (smp_read >= reads)
        model_bad_index = 1'b1;
      else if (smp_start)
        begin
          model_started[smp_read] = 1'b1;
          model_count[smp_read] = 1;
        end
      else if (!model_started[smp_read])
        model_unstarted = 1'b1;
      else if (model_count[smp_read] == WORDS)
        model_overflow[smp_read] = 1'b1;
      else
        model_count[smp_read] = model_count[smp_read] + 1;
    end
  end

  // MERGED STREAM MONITOR
  logic [47:0] expected [WORDS];
  int     check_mode       = 0;           // 0 none, 1 expected array, 2 computed from the capture model
  bit     run_open         = 1'b0;
  int     merge_count      = 0;
  int     merge_mismatches = 0;
  longint last_word_cycle  = 0;
  real    first_word_time  = 0.0;
  real    last_word_time   = 0.0;
  logic   mrg_valid_last   = 1'b0;
  logic   mrg_ready_last   = 1'b0;
  logic [47:0] mrg_data_last = 48'h0;

  function automatic logic [35:0] pattern_word(input int address);
    logic [63:0] hash;
    hash = (64'(address) + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
    hash = hash ^ (hash >> 29);
    hash = hash * 64'hBF58_476D_1CE4_E5B9;
    hash = hash ^ (hash >> 32);
    return hash[35:0];
  endfunction

  // With every valid read holding the same word, the median is that word, so
  // each read gets base 0, gain 64 and weight 15, and the merged sample is
  // exactly twice the ADC code.
  function automatic logic [47:0] computed_word(input int address);
    logic [35:0] word;
    logic [47:0] merged;
    bit any;
    any = 1'b0;
    for (int r = 0; r < run_reads; r++)
      if (address < run_count[r])
        any = 1'b1;
    word = pattern_word(address);
    for (int i = 0; i < 6; i++)
      merged[8*i +: 8] = any ? {1'b0, word[6*i +: 6], 1'b0} : ERASED_SAMPLE;
    return merged;
  endfunction

  always @(posedge clk_core) begin
    logic [47:0] want;
    if (core_acted && (core_cycle - core_last_low) > CORE_READY_BY) begin
      if (mrg_valid_last === 1'b1 && mrg_ready_last !== 1'b1) begin
        assert (mrg_valid === 1'b1)
          else fail($sformatf("mrg_valid fell before word %0d was taken", merge_count));
        assert (mrg_data === mrg_data_last)
          else fail($sformatf("mrg_data changed while stalled at word %0d: %h then %h", merge_count, mrg_data_last, mrg_data));
      end
    end

    if (core_acted && mrg_valid === 1'b1 && mrg_ready === 1'b1) begin
      if (!run_open)
        fail($sformatf("merged word %h taken outside a run", mrg_data));
      else if (merge_count >= WORDS)
        fail("more than 6144 merged words in one run");
      else begin
        want = check_mode == 2 ? computed_word(merge_count) : expected[merge_count];
        if (check_mode != 0 && mrg_data !== want) begin
          merge_mismatches = merge_mismatches + 1;
          if (merge_mismatches <= 8)
            fail($sformatf("merged word %0d (segment %0d): expected %h, seen %h",
                           merge_count, merge_count / 24, want, mrg_data));
        end
        if (merge_count == 0)
          first_word_time = $realtime;
        last_word_cycle = core_cycle;
        last_word_time = $realtime;
        merge_count = merge_count + 1;
        if (merge_count == WORDS)
          capture_closed = 1'b0;
      end
    end

    mrg_valid_last = mrg_valid;
    mrg_ready_last = mrg_ready;
    mrg_data_last = mrg_data;
  end

  // MRG_READY DRIVER
  int ready_mode    = READY_HIGH;
  int ready_percent = 100;
  int stall_word   [$];
  int stall_length [$];
  int stall_left    = 0;

  task automatic add_stall(input int word, input int length);
    stall_word.push_back(word);
    stall_length.push_back(length);
  endtask

  initial begin
    mrg_ready = 1'b1;
    forever begin
      core_ticks(1);
      case (ready_mode)
        READY_HIGH:   mrg_ready = 1'b1;
        READY_LOW:    mrg_ready = 1'b0;
        READY_RANDOM: mrg_ready = $urandom_range(99) < ready_percent;
        default: begin
          if (stall_left > 0) begin
            stall_left = stall_left - 1;
            mrg_ready = 1'b0;
          end
          else if (stall_word.size() > 0 && merge_count >= stall_word[0]) begin
            stall_left = stall_length[0] - 1;
            void'(stall_word.pop_front());
            void'(stall_length.pop_front());
            mrg_ready = 1'b0;
          end
          else
            mrg_ready = $urandom_range(99) < ready_percent;
        end
      endcase
    end
  end

  // REGISTER PORT RESET TRACKING AND PROTOCOL
  longint cfg_cycle         = 0;
  int     cfg_low_run       = 0;
  longint cfg_pulse_start   = -1000;
  longint cfg_last_low      = -1000;
  longint cfg_quiet_from    = 0;
  longint cfg_quiet_to      = -1;
  bit     cfg_pulse_full    = 1'b0;
  bit     cfg_acted         = 1'b0;
  logic   cfg_req_last      = 1'b0;
  logic   cfg_ack_last      = 1'b0;
  real    cfg_rise_ns       = 0.0;       // last rising edge of clk_cfg

  always @(posedge clk_cfg) begin
    cfg_cycle = cfg_cycle + 1;
    cfg_rise_ns = $realtime;

    if (rst_cfg_n !== 1'b1) begin
      cfg_low_run = cfg_low_run + 1;
      cfg_last_low = cfg_cycle;
      if (cfg_low_run == 1) begin
        cfg_pulse_start = cfg_cycle;
        cfg_pulse_full = 1'b0;
      end
      if (cfg_low_run == 2) begin
        cfg_pulse_full = 1'b1;
        if (cfg_cycle > cfg_quiet_to)
          cfg_quiet_from = cfg_pulse_start + QUIET_FROM;
      end
      if (cfg_low_run >= 2)
        cfg_quiet_to = cfg_cycle + CFG_QUIET_TO;
    end
    else
      cfg_low_run = 0;

    if (cfg_pulse_full && cfg_cycle == cfg_pulse_start + QUIET_FROM)
      cfg_acted = 1'b1;

    if (cfg_acted) begin
      assert (cfg_ack === 1'b0 || cfg_ack === 1'b1)
        else fail("unknown cfg_ack after reset");
      if (cfg_cycle >= cfg_quiet_from && cfg_cycle <= cfg_quiet_to)
        assert (cfg_ack === 1'b0)
          else fail($sformatf("cfg_ack high in register port reset, edge %0d after the pin was first sampled low, %0d after the last low sample",
                              cfg_cycle - cfg_pulse_start, cfg_cycle - cfg_last_low));
      if (cfg_ack === 1'b1) begin
        assert (cfg_ack_last !== 1'b1)
          else fail("cfg_ack high for two cycles");
        assert (cfg_req_last === 1'b1)
          else fail("cfg_ack without a request");
        assert (cfg_we || !$isunknown(cfg_rdata))
          else fail($sformatf("unknown cfg_rdata from address %h", cfg_addr));
      end
    end

    cfg_req_last = cfg_req;
    cfg_ack_last = cfg_ack;
  end

  // REGISTER ACCESS
  longint ack_core_cycle = 0;             // clk_core cycle of the last acknowledge
  longint ack_cfg_cycle  = 0;
  bit     cfg_lock       = 1'b0;          // one access at a time from forked threads
  real    request_ns     = 0.0;           // when the last access raised cfg_req

  // RESULT COPY WINDOW
  bit     copy_expected     = 1'b0;       // a START was accepted, so the next copy brings its results
  real    done_seen_ns      = -1.0;       // first STATUS read with DONE after its last merged word
  real    first_new_ns      = -1.0;       // request of the first result read that returned the new copy
  logic [7:0] first_new_address;

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    while (cfg_lock)
      @(posedge clk_cfg);
    cfg_lock = 1'b1;
    cfg_ticks(1);
    cfg_req = 1'b1;
    request_ns = $realtime;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    waited = 0;
    rdata = 32'h0;
    forever begin
      cfg_ticks(1);
      waited = waited + 1;
      if (cfg_ack === 1'b1) begin
        rdata = cfg_rdata;
        break;
      end
      if (waited > 64) begin
        fail($sformatf("no cfg_ack for %s of address %h", write ? "write" : "read", address));
        break;
      end
    end
    ack_core_cycle = core_cycle;
    ack_cfg_cycle = cfg_cycle;
    if (!write && address == ADDR_STATUS && rdata[DONE] === 1'b1 && copy_expected && merge_count >= WORDS &&
        done_seen_ns < 0.0)
      end_of_run();
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_lock = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, address, value, unused);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] want, input logic [31:0] mask,
                                input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (want & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, want, mask));
  endtask

  function automatic logic [31:0] result_mask(input logic [7:0] address);
    if (address >= ADDR_COUNT && address < ADDR_COUNT + 8)
      return 32'h0000_1FFF;
    if (address >= ADDR_MASKED && address < ADDR_MASKED + 8)
      return 32'h0000_01FF;
    if (address == ADDR_CAPTURE)
      return CAPTURE_MASK;
    return 32'hFFFF_FFFF;
  endfunction

  // The phase is taken from the latest clk_cfg edge rather than at the last
  // word, so that an edge in the same time step as that word counts as phase 0.
  task automatic end_of_run;
    longint phase_ps;
    done_seen_ns = $realtime;
    phase_ps = (longint'(last_word_time * 1000.0) - longint'(cfg_rise_ns * 1000.0)) % 5000;
    if (phase_ps < 0)
      phase_ps = phase_ps + 5000;
    $display("END OF RUN last_word_ns=%0.3f cfg_phase_ns=%0.3f first_new_read_ns=%s done_seen_ns=%0.3f",
             last_word_time, phase_ps / 1000.0,
             first_new_ns < 0.0 ? "-1" : $sformatf("%0.3f", first_new_ns), done_seen_ns);
  endtask

  // The copy that a computed run brings to a result register. CYCLES is
  // held to the same span as check_cycles allows.
  function automatic bit new_result(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] want;
    longint span;
    if (address == ADDR_CYCLES) begin
      span = last_word_cycle - run_start_cycle;
      return span - longint'(value) >= -2 && span - longint'(value) <= 30;
    end
    want = address == ADDR_CAPTURE ? run_capture : 32'h0;
    for (int r = 0; r < reads; r++)
      if (address == ADDR_COUNT + r)
        want = run_count[r];
    for (int s = 0; s < SEGMENTS; s++)
      for (int r = 0; r < run_reads; r++)
        if (run_count[r] <= 24 * s + 20) begin
          if (address == ADDR_MASKED + r)
            want = want + 1;
          if (address == ADDR_SEGMAP + s / 32)
            want[s % 32] = 1'b1;
        end
    return (value & result_mask(address)) === (want & result_mask(address));
  endfunction

  // Judges a result read by the time of its request: the previous copy before
  // the last merged word, the new copy once DONE has been seen, and either in
  // between, but never the previous copy again after the new one was read.
  task automatic check_result(input logic [7:0] address, input logic [31:0] previous, input string what);
    logic [31:0] value;
    logic [31:0] mask;
    bit is_previous;
    bit is_new;
    reg_read(address, value);
    mask = result_mask(address);
    is_previous = (value & mask) === (previous & mask);
    is_new = copy_expected && new_result(address, value);
    if (!copy_expected || merge_count < WORDS || request_ns < last_word_time) begin
      if (!is_previous)
        fail($sformatf("%s: register %h requested at %0.3f ns, before the last merged word, reads %h, expected the previous copy %h (mask %h)",
                       what, address, request_ns, value, previous, mask));
    end
    else if (done_seen_ns >= 0.0 && request_ns > done_seen_ns) begin
      if (!is_new)
        fail($sformatf("%s: register %h requested at %0.3f ns, after DONE was seen at %0.3f ns, reads %h, not the new copy",
                       what, address, request_ns, done_seen_ns, value));
    end
    else if (!is_previous && !is_new)
      fail($sformatf("%s: register %h requested at %0.3f ns, after the last merged word at %0.3f ns, reads %h, neither copy",
                     what, address, request_ns, last_word_time, value));
    else if (!is_previous) begin
      if (first_new_ns < 0.0) begin
        first_new_ns = request_ns;
        first_new_address = address;
      end
    end
    else if (!is_new && first_new_ns >= 0.0)
      fail($sformatf("%s: register %h requested at %0.3f ns reads the previous copy %h, after register %h returned the new copy (requested at %0.3f ns)",
                     what, address, request_ns, value, first_new_address, first_new_ns));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Fields given as -1 are not checked.
  task automatic check_status(input logic [31:0] status, input int busy, input int done, input int refused,
                              input int aborted, input int bist_pass, input int n, input int last_bist,
                              input string what);
    string seen;
    seen = $sformatf("%s: STATUS %h (BUSY %b DONE %b REFUSED %b ABORTED %b BIST_PASS %b CORE_RESET %b N %0d LAST_BIST %b)",
                     what, status, status[BUSY], status[DONE], status[REFUSED], status[ABORTED], status[BIST_PASS],
                     status[CORE_RESET], status[10:8], status[LAST_BIST]);
    if ((busy >= 0 && status[BUSY] != busy[0]) || (done >= 0 && status[DONE] != done[0]) ||
        (refused >= 0 && status[REFUSED] != refused[0]) || (aborted >= 0 && status[ABORTED] != aborted[0]) ||
        (bist_pass >= 0 && status[BIST_PASS] != bist_pass[0]) || (n >= 0 && status[10:8] != n[2:0]) ||
        (last_bist >= 0 && status[LAST_BIST] != last_bist[0]))
      fail($sformatf("%s, expected BUSY %0d DONE %0d REFUSED %0d ABORTED %0d BIST_PASS %0d N %0d LAST_BIST %0d (-1: any)",
                     seen, busy, done, refused, aborted, bist_pass, n, last_bist));
  endtask

  task automatic poll_not_busy(input int max_cfg_cycles, output logic [31:0] status);
    longint deadline;
    deadline = cfg_cycle + max_cfg_cycles;
    do
      read_status(status);
    while (status[BUSY] && cfg_cycle <= deadline);
  endtask

  task automatic wait_not_busy(input int max_cfg_cycles, output logic [31:0] status);
    poll_not_busy(max_cfg_cycles, status);
    if (status[BUSY])
      fail($sformatf("BUSY still set after %0d clk_cfg cycles (STATUS %h)", max_cfg_cycles, status));
  endtask

  // A COMMAND write is refused until CORE_RESET has passed the register port's
  // synchronizer, up to two clk_cfg cycles after smp_ready rises, so a command
  // after a core reset waits for the flag rather than for a count of clk_core cycles.
  task automatic wait_core_reset_clear(input int max_cfg_cycles);
    logic [31:0] status;
    longint deadline;
    deadline = cfg_cycle + max_cfg_cycles;
    do
      read_status(status);
    while (status[CORE_RESET] && cfg_cycle <= deadline);
    if (status[CORE_RESET])
      fail($sformatf("CORE_RESET still set after %0d clk_cfg cycles (STATUS %h)", max_cfg_cycles, status));
  endtask

  task automatic read_id;
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    if (value[31:8] !== ID_BASE[31:8] || value[7:0] < 3 || value[7:0] > 5)
      fail($sformatf("ID reads %h", value));
    else
      reads = value[2:0];
  endtask

  // SAMPLE TRAFFIC
  task automatic smp_idle;
    smp_valid = 1'b0;
    smp_start = 1'b0;
  endtask

  // Offers one word and returns after the edge that takes it.
  task automatic send_word(input bit start, input int read, input logic [35:0] data, input int max_wait);
    int waited;
    smp_valid = 1'b1;
    smp_start = start;
    smp_read = read[2:0];
    smp_data = data;
    waited = 0;
    forever begin
      if (smp_ready === 1'b1) begin
        core_ticks(1);
        break;
      end
      core_ticks(1);
      waited = waited + 1;
      if (waited > max_wait) begin
        fail($sformatf("smp_ready low for %0d cycles with a word of read %0d offered", max_wait, read));
        break;
      end
    end
  endtask

  // Sends count words of one read, each at the address it is stored at, so
  // that every read holds the same word at the same address.
  task automatic send_read(input int read, input bit start, input int count, input int gap_percent);
    int address;
    for (int i = 0; i < count; i++) begin
      if (read >= reads)
        address = -1;
      else if (start && i == 0)
        address = 0;
      else if (!model_started[read] || model_count[read] >= WORDS)
        address = -1;
      else
        address = model_count[read];
      send_word(start && i == 0, read, address >= 0 ? pattern_word(address) : pattern_word(100000 + 7 * i + read), 200);
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        smp_valid = 1'b0;
        core_ticks($urandom_range(3) + 1);
      end
    end
  endtask

  // Offers the words of a started read until stop, whenever smp_ready allows.
  task automatic stream_read(input int read, ref bit stop);
    smp_valid = 1'b1;
    smp_start = 1'b0;
    smp_read = read[2:0];
    while (!stop) begin
      smp_data = pattern_word(model_count[read]);
      core_ticks(1);
    end
    smp_idle();
  endtask

  // RESETS
  task automatic core_reset_pulse(input int edges);
    core_ticks(1);
    rst_core_n = 1'b0;
    core_ticks(edges);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int edges);
    cfg_ticks(1);
    rst_cfg_n = 1'b0;
    cfg_ticks(edges);
    rst_cfg_n = 1'b1;
  endtask

  // A pulse that lies between two rising edges, so that no edge samples it.
  task automatic core_glitch;
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    core_ticks(1);
  endtask

  task automatic cfg_glitch;
    @(posedge clk_cfg);
    #1.5;
    rst_cfg_n = 1'b0;
    #2.0;
    rst_cfg_n = 1'b1;
    cfg_ticks(1);
  endtask

  task automatic wait_core_free;
    while (core_low_run != 0 || core_cycle < core_last_low + CORE_READY_BY + 1)
      core_ticks(1);
  endtask

  task automatic wait_cfg_free;
    while (cfg_low_run != 0 || cfg_cycle < cfg_last_low + CFG_QUIET_TO + 2)
      cfg_ticks(1);
  endtask

  task automatic power_on(input int core_edges, input int cfg_edges);
    fork
      begin
        core_ticks(core_edges);
        rst_core_n = 1'b1;
      end
      begin
        cfg_ticks(cfg_edges);
        rst_cfg_n = 1'b1;
      end
    join
    wait_core_free();
    wait_cfg_free();
    read_id();
  endtask

  // RUNS
  task automatic send_command(input int op, input int n);
    reg_write(ADDR_COMMAND, {25'h0, n[2:0], 2'b00, op[1:0]});
  endtask

  // Writes START and opens the merged stream. Words may still be taken until
  // the core accepts, so the counts of the run are taken once capture closes.
  task automatic start_run(input int n, input int mode);
    merge_count = 0;
    merge_mismatches = 0;
    check_mode = mode;
    run_reads = n;
    run_open = 1'b1;
    send_command(OP_START, n);
    run_start_cycle = ack_core_cycle;
    copy_expected = 1'b1;
    done_seen_ns = -1.0;
    first_new_ns = -1.0;
    core_ticks(24);
    capture_closed = 1'b1;
    for (int r = 0; r < 8; r++)
      run_count[r] = model_count[r];
    run_capture = model_capture_register();
    model_clear_flags();
  endtask

  task automatic wait_run_end(input int max_cycles);
    longint deadline;
    deadline = core_cycle + max_cycles;
    while (merge_count < WORDS && core_cycle < deadline)
      core_ticks(1);
    if (merge_count < WORDS)
      fail($sformatf("run ended with %0d of 6144 merged words after %0d cycles", merge_count, max_cycles));
    run_open = 1'b0;
    capture_closed = 1'b0;
  endtask

  // Words may still leave until the reset reaches the ports, three edges after
  // the pin is first sampled low.
  task automatic abort_run(input int edges);
    core_reset_pulse(edges);
    core_ticks(2);
    run_open = 1'b0;
    capture_closed = 1'b0;
  endtask

  task automatic check_run_status(input int n, input int refused, input string what);
    logic [31:0] status;
    wait_not_busy(40, status);
    check_status(status, 0, 1, refused, 0, 0, n, 0, what);
  endtask

  // Compares CYCLES with the span from the START acknowledge to the last word.
  task automatic check_cycles(input longint start_cycle);
    logic [31:0] value;
    longint span;
    span = last_word_cycle - start_cycle;
    reg_read(ADDR_CYCLES, value);
    if (span - longint'(value) < -2 || span - longint'(value) > 30)
      fail($sformatf("CYCLES reads %0d, the run took %0d cycles from the START acknowledge", value, span));
  endtask

  // Checks the result registers against the capture model and the pattern.
  task automatic check_computed_results(input int n, input string what);
    int masked;
    logic [31:0] map [8];
    for (int k = 0; k < 8; k++)
      map[k] = 32'h0;
    for (int r = 0; r < 8; r++) begin
      masked = 0;
      for (int s = 0; s < SEGMENTS; s++)
        if (r < n && run_count[r] <= 24 * s + 20) begin
          masked = masked + 1;
          map[s / 32][s % 32] = 1'b1;
        end
      check_register(ADDR_COUNT + r, r < reads ? run_count[r] : 0, result_mask(ADDR_COUNT), {what, " COUNT"});
      check_register(ADDR_MASKED + r, r < reads ? masked : 0, result_mask(ADDR_MASKED), {what, " MASKED"});
    end
    for (int k = 0; k < 8; k++)
      check_register(ADDR_SEGMAP + k, map[k], 32'hFFFF_FFFF, {what, " SEGMAP"});
    check_register(ADDR_CAPTURE, run_capture, CAPTURE_MASK, {what, " CAPTURE"});
  endtask

  // A START on data from send_read, run to its end and checked in full.
  task automatic computed_run(input int n, input int refused, input string what);
    start_run(n, 2);
    wait_run_end(40000);
    check_run_status(n, refused, what);
    check_cycles(run_start_cycle);
    check_computed_results(n, what);
  endtask

  // CASES
  logic [32:0] case_config [5];
  logic [40:0] case_stim   [MAX_STIM];
  logic [48:0] case_expect [WORDS];
  logic [32:0] case_status [19];
  int case_n;
  int case_threshold;
  int case_stim_count;
  int case_upset;
  string case_dir;

  task automatic load_case(input string name);
    int upset;
    bit upset_given;
    case_dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < 5; i++)
      case_config[i] = {1'b1, 32'h0};
    for (int i = 0; i < 19; i++)
      case_status[i] = {1'b1, 32'h0};
    for (int i = 0; i < WORDS; i++)
      case_expect[i] = {1'b1, 48'h0};
    $readmemh({case_dir, "config.hex"}, case_config);
    $readmemh({case_dir, "status.hex"}, case_status);
    $readmemh({case_dir, "expect.hex"}, case_expect);
    if (case_config[4][32] || case_status[18][32] || case_expect[WORDS - 1][48]) begin
      fail($sformatf("case %s is missing or short", name));
      finish_bench();
    end
    case_n = case_config[0][31:0];
    case_threshold = case_config[1][31:0];
    case_stim_count = case_config[2][31:0];
    case_upset = case_config[3][31:0];
    if (case_stim_count > MAX_STIM) begin
      fail($sformatf("case %s has %0d stimulus words", name, case_stim_count));
      finish_bench();
    end
    for (int i = 0; i < MAX_STIM; i++)
      case_stim[i] = {1'b1, 40'h0};
    if (case_stim_count > 0)
      $readmemh({case_dir, "stim.hex"}, case_stim);
    if (case_stim_count > 0 && (case_stim[case_stim_count - 1][40] || !case_stim[case_stim_count][40]))
      fail($sformatf("case %s: stim.hex does not hold %0d words", name, case_stim_count));
    if (case_config[4][31:0] != reads)
      fail($sformatf("case %s was made for READS = %0d, the block has %0d", name, case_config[4][31:0], reads));
    upset_given = $value$plusargs("sram_upset=%d", upset);
    if (case_upset != -1 && (!upset_given || upset != case_upset))
      fail($sformatf("case %s needs +sram_upset=%0d", name, case_upset));
    if (case_upset == -1 && upset_given)
      fail($sformatf("case %s has no upset, but +sram_upset is given", name));
    for (int i = 0; i < WORDS; i++)
      expected[i] = case_expect[i][47:0];
  endtask

  task automatic send_case_stimulus(input int gap_percent);
    for (int i = 0; i < case_stim_count; i++) begin
      send_word(case_stim[i][39], case_stim[i][38:36], case_stim[i][35:0], 200);
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        smp_valid = 1'b0;
        core_ticks($urandom_range(3) + 1);
      end
    end
    smp_idle();
  endtask

  task automatic check_case_results(input string name);
    for (int r = 0; r < 5; r++) begin
      check_register(ADDR_COUNT + r, case_status[r][31:0], result_mask(ADDR_COUNT), {name, " COUNT"});
      check_register(ADDR_MASKED + r, case_status[5 + r][31:0], result_mask(ADDR_MASKED), {name, " MASKED"});
    end
    for (int k = 0; k < 8; k++)
      check_register(ADDR_SEGMAP + k, case_status[10 + k][31:0], 32'hFFFF_FFFF, {name, " SEGMAP"});
    check_register(ADDR_CAPTURE, case_status[18][31:0], CAPTURE_MASK, {name, " CAPTURE"});
  endtask

  // Captures a case, runs it and checks every word and result register.
  task automatic run_case(input string name, input int gap_percent, input bit figures);
    load_case(name);
    reg_write(ADDR_THRESHOLD, case_threshold);
    send_case_stimulus(gap_percent);
    core_ticks(4);
    start_run(case_n, 1);
    wait_run_end(60000);
    if (figures) begin
      $display("FIGURE sector_cycles %0d", last_word_cycle - run_start_cycle);
      $display("FIGURE merge_start_ns %0d", $rtoi(first_word_time) + 1);
      $display("FIGURE merge_end_ns %0d", $rtoi(last_word_time));
    end
    check_run_status(case_n, 0, name);
    check_cycles(run_start_cycle);
    check_case_results(name);
  endtask

  // TESTS
  task automatic test_workload;
    ready_mode = READY_HIGH;
    run_case("full5", 0, 1'b1);
  endtask

  // Back-pressure on full3: mrg_ready falls at every position from 20 to 3
  // words before a segment boundary, with short, FIFO-filling and long
  // stalls, then random and very long stalls, and the run ends with
  // mrg_ready low. The short case follows with no reset in between.
  task automatic test_stalls;
    ready_percent = 100;
    for (int p = 20; p >= 3; p--)
      add_stall(24 * (22 - p) - p, 6);
    for (int p = 20; p >= 3; p--)
      add_stall(24 * (42 - p) - p, 40);
    for (int p = 20; p >= 3; p--)
      add_stall(24 * (62 - p) - p, 21 - p);
    for (int p = 20; p >= 3; p--)
      add_stall(24 * (85 - p) - p, 37 - p);
    add_stall(4000, 700);
    add_stall(4500, 2500);
    add_stall(WORDS - 24, 3000);
    ready_mode = READY_SCRIPT;
    fork
      run_case("full3", 0, 1'b0);
      begin
        wait (merge_count >= 2000);
        ready_percent = 50;
        wait (merge_count >= 3900);
        ready_percent = 100;
        wait (merge_count >= 4600);
        ready_percent = 85;
        wait (merge_count >= 6000);
        ready_percent = 100;
      end
    join
    if (stall_word.size() != 0)
      fail("not every scripted stall was applied");

    ready_mode = READY_RANDOM;
    ready_percent = 70;
    run_case("short", 10, 1'b0);
  endtask

  task automatic test_case(input string name, input int percent);
    ready_percent = percent;
    ready_mode = percent < 100 ? READY_RANDOM : READY_HIGH;
    run_case(name, 0, 1'b0);
  endtask

  // Every address, reset values, read-only and unlisted addresses, the
  // capture drop rules, and result registers read during capture and runs.
  function automatic logic [31:0] reset_value(input int address);
    if (address == ADDR_ID)
      return ID_BASE + reads;
    if (address == ADDR_THRESHOLD)
      return THRESHOLD_INIT;
    return 32'h0;
  endfunction

  task automatic sweep_registers(input bit written, input string what);
    logic [31:0] want;
    logic [31:0] mask;
    for (int a = 0; a < 256; a++) begin
      if (a == ADDR_COMMAND)
        continue;
      want = reset_value(a);
      mask = 32'hFFFF_FFFF;
      if (a == ADDR_THRESHOLD && written) begin
        want = 32'h0000_07FF;
        mask = 32'h0000_07FF;
      end
      check_register(a[7:0], want, mask, what);
    end
  endtask

  task automatic watch_results(input string what, ref bit stop, input logic [31:0] counts [8],
                               input logic [31:0] capture);
    while (!stop) begin
      for (int r = 0; r < 5 && !stop; r++)
        check_result(ADDR_COUNT + r, counts[r], what);
      check_result(ADDR_CAPTURE, capture, what);
    end
  endtask

  // Every result register in turn, then STATUS, from the last merged word
  // until DONE is seen. The run is the first since reset, so the previous
  // copy reads 0 throughout.
  task automatic watch_copy(input string what);
    logic [31:0] status;
    status = 32'h0;
    for (int pass = 0; pass < 4 && !status[DONE]; pass++) begin
      for (int r = 0; r < 5; r++)
        check_result(ADDR_COUNT + r, 32'h0, what);
      check_result(ADDR_CAPTURE, 32'h0, what);
      check_result(ADDR_CYCLES, 32'h0, what);
      for (int r = 0; r < 5; r++)
        check_result(ADDR_MASKED + r, 32'h0, what);
      for (int k = 0; k < 8; k++)
        check_result(ADDR_SEGMAP + k, 32'h0, what);
      read_status(status);
    end
    if (!status[DONE])
      fail($sformatf("%s: DONE not seen in four passes over the result registers", what));
  endtask

  task automatic test_registers;
    bit stop;
    logic [31:0] counts [8];
    logic [31:0] value;

    sweep_registers(1'b0, "reset value");
    for (int a = 0; a < 256; a++)
      if (a != ADDR_COMMAND)
        reg_write(a[7:0], 32'hFFFF_FFFF);
    sweep_registers(1'b1, "after writing all ones");
    reg_write(ADDR_ID, 32'h0);
    check_register(ADDR_ID, ID_BASE + reads, 32'hFFFF_FFFF, "ID after a write");
    reg_write(ADDR_THRESHOLD, THRESHOLD_INIT);

    for (int r = 0; r < 8; r++)
      counts[r] = 0;
    stop = 1'b0;
    fork
      begin
        send_read(0, 1'b1, 50, 0);
        send_read(0, 1'b1, 5461, 0);
        send_read(2, 1'b0, 20, 0);
        send_read(1, 1'b1, WORDS + 5, 5);
        for (int r = reads; r < 8; r++)
          send_read(r, 1'b1, 3, 0);
        send_read(2, 1'b1, 2730, 0);
        smp_idle();
        stop = 1'b1;
      end
      watch_results("results read during capture", stop, counts, 32'h0);
    join

    stop = 1'b0;
    fork
      computed_run(3, 0, "registers run");
      begin
        core_ticks(200);
        reg_write(ADDR_THRESHOLD, 32'h0000_0123);
        check_register(ADDR_THRESHOLD, 32'h0000_0123, 32'h0000_07FF, "THRESHOLD written during a run");
        reg_write(ADDR_COUNT, 32'h0000_0555);
        reg_write(ADDR_CYCLES, 32'h0000_0555);
        watch_results("results read during a run", stop, counts, 32'h0);
        watch_copy("results read as the copy lands");
      end
      begin
        wait (merge_count >= WORDS);
        stop = 1'b1;
      end
    join

    for (int r = 0; r < 8; r++)
      counts[r] = run_count[r];
    reg_read(ADDR_CAPTURE, value);
    stop = 1'b0;
    fork
      begin
        send_read(0, 1'b1, 30, 0);
        send_read(3, 1'b1, 30, 0);
        smp_idle();
        stop = 1'b1;
      end
      watch_results("results read during the next capture", stop, counts, value);
    join
    check_register(ADDR_THRESHOLD, 32'h0000_0123, 32'h0000_07FF, "THRESHOLD after the run");
  endtask

  // Commands at the edges of their range and colliding with a run or a reset.
  task automatic test_collisions;
    logic [31:0] status;
    bit stop;
    int n;

    ready_mode = READY_RANDOM;
    ready_percent = 90;

    send_command(0, 5);
    send_command(3, 1);
    cfg_ticks(12);
    read_status(status);
    if (status !== 32'h0 || smp_ready !== 1'b1)
      fail($sformatf("operation 0 or 3 changed something: STATUS %h smp_ready %b", status, smp_ready));

    for (int i = 0; i < 3; i++) begin
      n = i == 0 ? 0 : (i == 1 ? reads + 1 : 7);
      send_command(OP_START, n);
      wait_not_busy(16, status);
      check_status(status, 0, 0, 1, 0, 0, 0, 0, $sformatf("START with N = %0d", n));
      if (smp_ready !== 1'b1)
        fail($sformatf("START with N = %0d lowered smp_ready", n));
    end

    rst_core_n = 1'b0;
    for (int i = 0; i < 20 && !status[CORE_RESET]; i++)
      read_status(status);
    if (!status[CORE_RESET])
      fail("CORE_RESET not seen with the core reset pin held low");
    send_command(OP_START, 1);
    read_status(status);
    check_status(status, 0, 0, 1, 0, 0, 0, 0, "START while the core is in reset");
    send_command(OP_BIST, 0);
    read_status(status);
    check_status(status, 0, 0, 1, 0, 0, 0, 0, "BIST while the core is in reset");
    core_ticks(1);
    rst_core_n = 1'b1;
    wait_core_free();

    // smp_valid stays high through the run, so words go on being taken until
    // the core accepts the START and none after.
    send_read(0, 1'b1, 700, 0);
    for (int r = 1; r < reads; r++)
      send_read(r, 1'b1, r == 1 ? 1706 : (r == 2 ? 819 : (r == 3 ? 4681 : 2730)), 0);
    send_read(0, 1'b0, 10, 0);
    n = reads;
    stop = 1'b0;
    fork
      stream_read(0, stop);
      begin
        computed_run(n, 1, "run with START and BIST written during it");
        stop = 1'b1;
      end
      begin
        wait (capture_closed);
        send_command(OP_BIST, 0);
        read_status(status);
        check_status(status, 1, 0, 1, 0, 0, -1, 0, "BIST written right after START");
        core_ticks(3000);
        send_command(OP_START, 1);
        read_status(status);
        check_status(status, 1, 0, 1, 0, 0, -1, 0, "START written during a run");
        check_register(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, "CYCLES during the first run");
      end
    join

    send_command(OP_START, reads + 1);
    wait_not_busy(16, status);
    check_status(status, 0, 0, 1, 0, 0, n, 0, "START with N = READS + 1 after a run");
  endtask

  task automatic bist_duration_check(input longint start_cycle, input longint end_cycle);
    if (end_cycle - start_cycle < BIST_OPERATIONS || end_cycle - start_cycle > BIST_OPERATIONS + 600)
      fail($sformatf("BIST took %0d clk_core cycles from its acknowledge to DONE seen, expected %0d to %0d",
                     end_cycle - start_cycle, BIST_OPERATIONS, BIST_OPERATIONS + 600));
  endtask

  task automatic test_bist;
    logic [31:0] status;
    logic [31:0] result_copy [5];
    logic [31:0] cycles_copy;
    logic [31:0] masked_copy;
    longint start_cycle;
    bit stop;

    // A finished START first, whose results a BIST must leave in place.
    send_read(0, 1'b1, 2457, 0);
    send_read(1, 1'b1, 4915, 0);
    smp_idle();
    computed_run(2, 0, "run before BIST");
    for (int r = 0; r < 5; r++)
      result_copy[r] = run_count[r];
    reg_read(ADDR_CYCLES, cycles_copy);
    reg_read(ADDR_MASKED, masked_copy);

    // FULL MARCH
    send_command(OP_BIST, 0);
    start_cycle = ack_core_cycle;
    core_ticks(24);
    capture_closed = 1'b1;
    stop = 1'b0;
    fork
      stream_read(0, stop);
      begin
        core_ticks(5000);
        stop = 1'b1;
      end
    join
    wait_not_busy(6000, status);
    capture_closed = 1'b0;
    bist_duration_check(start_cycle, ack_core_cycle);
    check_status(status, 0, 1, 0, 0, 1, -1, 1, "BIST");
    check_register(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after BIST");
    for (int r = 0; r < 5; r++)
      check_register(ADDR_COUNT + r, result_copy[r], 32'h1FFF, "COUNT after BIST");
    check_register(ADDR_CYCLES, cycles_copy, 32'hFFFF_FFFF, "CYCLES after BIST");
    check_register(ADDR_MASKED, masked_copy, 32'h1FF, "MASKED_0 after BIST");
    $display("BIST took %0d clk_core cycles", ack_core_cycle - start_cycle);

    // START AFTER BIST
    model_clear();
    ready_mode = READY_HIGH;
    run_case("empty", 0, 1'b0);

    // CORE RESET DURING BIST
    send_command(OP_BIST, 0);
    core_ticks(3000);
    send_command(OP_START, 1);
    read_status(status);
    check_status(status, 1, 0, 1, 0, 0, -1, 1, "START during BIST");
    send_command(OP_BIST, 0);
    read_status(status);
    check_status(status, 1, 0, 1, 0, 0, -1, 1, "BIST during BIST");
    core_reset_pulse(2);
    wait_not_busy(30, status);
    check_status(status, 0, 0, 1, 1, 0, -1, 1, "BIST cut short by a core reset");
    check_register(ADDR_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after an aborted BIST");
    wait_core_free();
    wait_core_reset_clear(8);

    // REGISTER PORT RESET DURING BIST
    send_command(OP_BIST, 0);
    start_cycle = ack_core_cycle;
    core_ticks(2000);
    capture_closed = 1'b1;
    cfg_reset_pulse(2);
    wait_cfg_free();
    read_status(status);
    check_status(status, 0, 0, 0, 0, 0, 0, 0, "after a register port reset during BIST");
    send_command(OP_START, 1);
    wait_not_busy(16, status);
    check_status(status, 0, 0, 1, 0, 0, 0, 0, "START refused by the core during BIST");
    send_command(OP_BIST, 0);
    wait_not_busy(16, status);
    check_status(status, 0, 0, 1, 0, 0, 0, 0, "BIST refused by the core during BIST");
    while (smp_ready !== 1'b1 && core_cycle < start_cycle + BIST_OPERATIONS + 1000)
      core_ticks(1);
    capture_closed = 1'b0;
    if (smp_ready !== 1'b1)
      fail("the BIST left running after a register port reset never ended");
    cfg_ticks(8);
    read_status(status);
    check_status(status, 0, 0, 1, 0, 0, 0, 0, "after the unreported BIST ended");

    // BOTH RESETS DURING BIST
    send_command(OP_BIST, 0);
    core_ticks(1500);
    fork
      core_reset_pulse(2);
      cfg_reset_pulse(2);
    join
    wait_core_free();
    wait_cfg_free();
    read_status(status);
    check_status(status, 0, 0, 0, 0, 0, 0, 0, "after both resets during BIST");
    send_command(OP_START, 0);
    wait_not_busy(16, status);
    check_status(status, 0, 0, 1, 0, 0, 0, 0, "START with N = 0 after both resets");
  endtask

  // Resets alone in mid-capture, mid-pass and mid-run, with an access in
  // the first cycle after each.
  task automatic test_resets;
    logic [31:0] status;
    logic [31:0] value;

    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // CORE RESET IN MID-CAPTURE
    send_read(0, 1'b1, 2000, 0);
    fork
      send_read(0, 1'b0, 400, 0);
      begin
        core_ticks(100);
        core_reset_pulse(2);
      end
    join
    if (core_first_take < 0 || core_first_take > core_last_low + CORE_READY_BY)
      fail($sformatf("no sample word taken in the first free cycle after a core reset (first taken %0d edges after the last low sample)",
                     core_first_take - core_last_low));
    send_read(1, 1'b1, 3413, 0);
    send_read(2, 1'b1, 1365, 0);
    smp_idle();
    computed_run(3, 0, "run after a core reset in mid-capture");

    // CORE RESET IN PASS 1
    start_run(3, 2);
    core_ticks(3000);
    abort_run(2);
    wait_not_busy(30, status);
    check_status(status, 0, 0, 0, 1, 0, 3, 0, "run cut short in pass 1");
    check_register(ADDR_COUNT + 1, 3413, 32'h1FFF, "COUNT_1 kept after an aborted run");
    wait_core_free();

    // CORE RESET IN PASS 2
    send_read(0, 1'b1, 500, 0);
    smp_idle();
    start_run(1, 2);
    wait (merge_count >= 3000);
    abort_run(2);
    wait_not_busy(30, status);
    check_status(status, 0, 0, 0, 1, 0, 1, 0, "run cut short in pass 2");
    check_register(ADDR_COUNT + 2, 1365, 32'h1FFF, "COUNT_2 kept after an aborted run");
    check_register(ADDR_COUNT + 0, 0, 32'h1FFF, "COUNT_0 kept after an aborted run");
    wait_core_free();

    // REGISTER PORT RESET IN MID-CAPTURE
    fork
      send_read(0, 1'b1, 200, 0);
      begin
        core_ticks(40);
        fork
          cfg_reset_pulse(2);
          begin
            cfg_ticks(2);
            reg_read(ADDR_THRESHOLD, value);
            if (ack_cfg_cycle > cfg_last_low + CFG_QUIET_TO + 1)
              fail($sformatf("access held through a register port reset acknowledged %0d cycles after the last low sample",
                             ack_cfg_cycle - cfg_last_low));
            if (value !== THRESHOLD_INIT)
              fail($sformatf("THRESHOLD reads %h in the first cycle after a register port reset", value));
          end
        join
      end
    join
    smp_idle();
    if (model_count[0] != 200)
      fail($sformatf("capture during a register port reset: %0d of 200 words taken", model_count[0]));

    // REGISTER PORT RESET IN PASS 2
    // The run goes on to its end with correct words, and its result is not copied.
    start_run(1, 2);
    wait (merge_count >= 2000);
    cfg_reset_pulse(2);
    wait_cfg_free();
    check_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a register port reset in a run");
    wait_run_end(20000);
    cfg_ticks(10);
    read_status(status);
    check_status(status, 0, 0, 0, 0, 0, 0, 0, "after an unreported run");
    check_register(ADDR_COUNT, 32'h0, 32'h1FFF, "COUNT_0 after an unreported run");
    check_register(ADDR_CYCLES, 32'h0, 32'hFFFF_FFFF, "CYCLES after an unreported run");
    send_command(OP_START, 0);
    wait_not_busy(16, status);
    check_status(status, 0, 0, 1, 0, 0, 0, 0, "START with N = 0 after an unreported run");

    // BOTH RESETS IN MID-CAPTURE
    fork
      send_read(1, 1'b1, 300, 0);
      begin
        core_ticks(50);
        fork
          core_reset_pulse(2);
          cfg_reset_pulse(2);
        join
      end
    join
    smp_idle();
    wait_core_free();
    wait_cfg_free();
    check_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after both resets");
  endtask

  // A core or register port reset in every cycle of the START handshake, at
  // the minimum length, one edge, and between edges. Whatever the timing, the
  // command runs once or is reported as aborted and never runs.
  task automatic handshake_case(input int kind, input int offset);
    logic [31:0] status;
    int low_edges;

    send_command(OP_START, 1);
    run_open = 1'b1;
    merge_count = 0;
    check_mode = 0;
    core_ticks(offset);
    case (kind)
      0: core_reset_pulse(2);
      1: core_reset_pulse(1);
      default: core_glitch();
    endcase

    core_ticks(CORE_READY_BY + 4);
    poll_not_busy(40, status);
    if (status[BUSY]) begin
      // Not taken: the command must be running, and a long reset ends it.
      check_status(status, 1, 0, 0, 0, 0, -1, 0, $sformatf("core reset kind %0d at +%0d not taken", kind, offset));
      if (kind == 0)
        fail($sformatf("a core reset of minimum length %0d cycles after the START acknowledge was not taken", offset));
      core_reset_pulse(4);
      wait_not_busy(40, status);
    end
    check_status(status, 0, 0, 0, 1, 0, -1, 0, $sformatf("core reset kind %0d at +%0d into the handshake", kind, offset));
    wait_core_free();
    run_open = 1'b0;

    // The core must not take the command again after its reset.
    low_edges = 0;
    repeat (150) begin
      core_ticks(1);
      if (smp_ready !== 1'b1)
        low_edges = low_edges + 1;
    end
    if (low_edges != 0)
      fail($sformatf("the core ran the command after a reset %0d cycles into the handshake (kind %0d)", offset, kind));
  endtask

  task automatic cfg_handshake_case(input int kind, input int offset);
    logic [31:0] status;
    string what;
    what = $sformatf("register port reset kind %0d at +%0d cycles into the handshake", kind, offset);
    send_command(OP_START, 1);
    cfg_ticks(offset);
    case (kind)
      0: cfg_reset_pulse(2);
      1: cfg_reset_pulse(1);
      default: cfg_glitch();
    endcase
    wait_cfg_free();
    read_status(status);
    if (status[BUSY]) begin
      // Not taken: the command goes on and a core reset aborts it.
      if (kind == 0)
        fail({what, ": not taken"});
      check_status(status, 1, 0, 0, 0, 0, -1, 0, {what, ", not taken"});
      core_reset_pulse(4);
      wait_not_busy(40, status);
      check_status(status, 0, 0, 0, 1, 0, -1, 0, {what, ", then a core reset"});
      wait_core_free();
      wait_core_reset_clear(8);
    end
    else begin
      check_status(status, 0, 0, 0, 0, 0, 0, 0, what);

      // A command that the core accepted runs on, refuses the next one and
      // goes unreported when a core reset ends it.
      core_ticks(200);
      if (smp_ready !== 1'b1) begin
        send_command(OP_START, 1);
        wait_not_busy(16, status);
        check_status(status, 0, 0, 1, 0, 0, 0, 0, {what, ", START during the unreported run"});
        core_reset_pulse(4);
        wait_core_free();
        cfg_ticks(8);
        read_status(status);
        check_status(status, 0, 0, 1, 0, 0, 0, 0, {what, ", after a core reset ended the unreported run"});
      end
    end
    send_command(OP_START, 0);
    wait_not_busy(16, status);
    check_status(status, 0, 0, 1, 0, 0, -1, 0, {what, ", START with N = 0 afterwards"});
  endtask

  // A request left high across a core reset while clk_cfg is stopped, so the
  // register port can neither see the reset nor drop the request. The core
  // must not take it a second time, and the next core reset that the register
  // port sees ends the command as aborted.
  task automatic held_request_case;
    logic [31:0] status;
    int low_edges;

    send_command(OP_START, 1);
    @(posedge clk_cfg);
    #(cfg_skew);
    cfg_clock_on = 1'b0;
    core_ticks(16);
    if (smp_ready !== 1'b0)
      fail("START not taken by the core with clk_cfg stopped after the request");
    core_reset_pulse(2);
    wait_core_free();

    low_edges = 0;
    repeat (150) begin
      core_ticks(1);
      if (smp_ready !== 1'b1)
        low_edges = low_edges + 1;
    end
    if (low_edges != 0)
      fail("the core ran a request held high across its reset a second time");

    cfg_clock_on = 1'b1;
    read_status(status);
    check_status(status, 1, 0, 0, 0, 0, -1, 0, "request held across a core reset with clk_cfg stopped");
    core_reset_pulse(2);
    wait_core_free();
    wait_not_busy(16, status);
    check_status(status, 0, 0, 0, 1, 0, -1, 0, "held request after a core reset that the register port sees");
    send_command(OP_START, 0);
    wait_not_busy(16, status);
    check_status(status, 0, 0, 1, 0, 0, -1, 0, "START with N = 0 after the held request");
  endtask

  task automatic test_handshake;
    ready_mode = READY_HIGH;
    for (int offset = 0; offset < 48; offset++)
      handshake_case(0, offset);
    for (int offset = 0; offset < 48; offset++)
      handshake_case(1, offset);
    for (int offset = 0; offset < 48; offset++)
      handshake_case(2, offset);
    for (int offset = 0; offset < 8; offset++) begin
      cfg_handshake_case(0, offset);
      cfg_handshake_case(1, offset);
    end
    for (int offset = 0; offset < 8; offset++)
      cfg_handshake_case(2, offset);
    held_request_case();
  endtask

  // Shift with the scan clocks, then back to functional mode with no reset.
  task automatic test_shift;
    longint return_cycle;
    longint return_cfg;
    logic [31:0] value;

    core_ticks(1);
    core_clock_on = 1'b0;
    cfg_clock_on = 1'b0;
    #20;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #10;
    for (int step = 0; step < 4 * 250 + 4; step++) begin
      for (int g = 0; g < 4; g++)
        clk_scan[g] = step >= g && step < 4 * 250 + g && ((step - g) % 4) < 2;
      if (step % 4 == 2)
        scan_in = $urandom();
      #2;
    end
    clk_scan = 4'h0;
    #10;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #10;

    // The next rising edges act as the first samples of a released reset pin.
    core_last_low = core_cycle;
    core_last_full_low = core_cycle;
    core_pulse_start = core_cycle - QUIET_FROM + 2;
    core_quiet_from = core_cycle + 2;
    core_quiet_to = core_cycle + CORE_QUIET_TO;
    model_clear();
    core_first_take = -1;
    cfg_last_low = cfg_cycle;
    cfg_quiet_from = cfg_cycle + 2;
    cfg_quiet_to = cfg_cycle + CFG_QUIET_TO;
    return_cycle = core_cycle;
    return_cfg = cfg_cycle;
    core_clock_on = 1'b1;
    cfg_clock_on = 1'b1;

    fork
      begin
        send_word(1'b1, 0, pattern_word(0), 100);
        if (core_first_take - return_cycle > CORE_READY_BY)
          fail($sformatf("first sample word after shift taken %0d edges after the return", core_first_take - return_cycle));
      end
      begin
        reg_read(ADDR_STATUS, value);
        if (ack_cfg_cycle - return_cfg > CFG_QUIET_TO + 1)
          fail($sformatf("first access after shift acknowledged %0d clk_cfg cycles after the return", ack_cfg_cycle - return_cfg));
        if (value !== 32'h0)
          fail($sformatf("STATUS reads %h after shift", value));
      end
    join

    // The join follows a register access, which can end in the time step of a
    // clk_core edge. Realign first, or that edge and the next take the same word.
    core_ticks(1);
    send_read(0, 1'b0, 1022, 0);
    send_read(1, 1'b1, 3071, 0);
    smp_idle();
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    computed_run(2, 0, "run after shift");
  endtask

  // MAIN
  real watchdog_us;

  initial begin
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_read = 3'h0;
    smp_data = 36'h0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 32'h0;
    clk_scan = 4'h0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    capture_closed = 1'b0;
    words_taken = 0;
    run_reads = 0;
    model_clear();
    for (int r = 0; r < 8; r++)
      run_count[r] = 0;

    void'($value$plusargs("test=%s", test_name));
    watchdog_us = 400.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    if (test_name == "resets")
      power_on(2, 2);
    else
      power_on(8, 4);

    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "n1":         test_case("n1", 100);
      "n2":         test_case("n2", 80);
      "flat":       test_case("flat", 100);
      "upset":      test_case("upset", 95);
      "registers":  test_registers();
      "collisions": test_collisions();
      "bist":       test_bist();
      "resets":     test_resets();
      "handshake":  test_handshake();
      "shift":      test_shift();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    core_ticks(20);
    finish_bench();
  end

endmodule
