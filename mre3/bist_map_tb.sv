`timescale 1ns/1ps

module bist_map_tb;

  localparam real CORE_PERIOD = 0.714;
  localparam real CFG_PERIOD = 5.0;
  localparam int POLLS = 4000;            // about 40 us of polling, over twice the March C- time
  localparam int MACROS = 12;

  localparam logic [7:0] ADDR_COMMAND = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h05;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_103F;
  localparam logic [31:0] STATUS_PASSED = 32'h0000_1012;   // DONE, BIST_PASS, LAST_BIST
  localparam logic [31:0] STATUS_FAILED = 32'h0000_1002;   // DONE, LAST_BIST
  localparam int BUSY = 0;
  localparam int CORE_RESET = 5;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         smp_ready;
  wire         mrg_valid;
  wire  [47:0] mrg_data;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [15:0] scan_out;

  mre3 dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_valid  (1'b0),
    .smp_ready  (smp_ready),
    .smp_data   (36'd0),
    .smp_read   (3'd0),
    .smp_start  (1'b0),
    .mrg_valid  (mrg_valid),
    .mrg_ready  (1'b1),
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
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #1.37;
    forever #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;
  end

  // REGISTER PORT
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value,
                        output logic [31:0] data);
    int waited;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = value;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 64);
    data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    if (waited >= 64) begin
      $display("FAIL  no acknowledge for address %h", address);
      $display("0 passed, 1 failed");
      $fatal(1, "register port silent");
    end
  endtask

  task automatic run_bist(output logic [31:0] status, output logic [31:0] fail_bits);
    logic [31:0] unused;
    int polls;
    access(1'b1, ADDR_COMMAND, 32'h0000_0002, unused);
    polls = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'h0, status);
      polls++;
    end while (status[BUSY] === 1'b1 && polls < POLLS);
    access(1'b0, ADDR_BIST_FAIL, 32'h0, fail_bits);
  endtask

  // FAULTS
  // Bit 0 of the wrapper's read-data net is held at 1. The macro model's rd_out is a variable,
  // and a bit of a variable can't be forced. The flat netlist keeps no wrapper, so its tasks
  // force the net on each macro's rd_out[0] pin instead, from a file written from the netlist.
`ifdef BIST_MAP_NETLIST
`include "bist_map_forces.svh"
`else
  task automatic break_macro(input int index);
    case (index)
      0: force dut.g_read[0].u_slice.u_sample0.rdata[0] = 1'b1;
      1: force dut.g_read[0].u_slice.u_sample1.rdata[0] = 1'b1;
      2: force dut.g_read[0].u_slice.u_sample2.rdata[0] = 1'b1;
      3: force dut.g_read[1].u_slice.u_sample0.rdata[0] = 1'b1;
      4: force dut.g_read[1].u_slice.u_sample1.rdata[0] = 1'b1;
      5: force dut.g_read[1].u_slice.u_sample2.rdata[0] = 1'b1;
      6: force dut.g_read[2].u_slice.u_sample0.rdata[0] = 1'b1;
      7: force dut.g_read[2].u_slice.u_sample1.rdata[0] = 1'b1;
      8: force dut.g_read[2].u_slice.u_sample2.rdata[0] = 1'b1;
      9: force dut.g_read[0].u_slice.u_param.rdata[0] = 1'b1;
      10: force dut.g_read[1].u_slice.u_param.rdata[0] = 1'b1;
      11: force dut.g_read[2].u_slice.u_param.rdata[0] = 1'b1;
      default: ;
    endcase
  endtask

  task automatic mend_macro(input int index);
    case (index)
      0: release dut.g_read[0].u_slice.u_sample0.rdata[0];
      1: release dut.g_read[0].u_slice.u_sample1.rdata[0];
      2: release dut.g_read[0].u_slice.u_sample2.rdata[0];
      3: release dut.g_read[1].u_slice.u_sample0.rdata[0];
      4: release dut.g_read[1].u_slice.u_sample1.rdata[0];
      5: release dut.g_read[1].u_slice.u_sample2.rdata[0];
      6: release dut.g_read[2].u_slice.u_sample0.rdata[0];
      7: release dut.g_read[2].u_slice.u_sample1.rdata[0];
      8: release dut.g_read[2].u_slice.u_sample2.rdata[0];
      9: release dut.g_read[0].u_slice.u_param.rdata[0];
      10: release dut.g_read[1].u_slice.u_param.rdata[0];
      11: release dut.g_read[2].u_slice.u_param.rdata[0];
      default: ;
    endcase
  endtask
`endif

  // Sample macros 0 to 8 map to bits 8:0, parameter macros 9 to 11 to bits 17:15.
  function automatic int fail_bit(input int index);
    return index < 9 ? index : index + 6;
  endfunction

  function automatic string macro_name(input int index);
    if (index < 9)
      return $sformatf("read %0d sample macro %0d", index / 3, index % 3);
    return $sformatf("read %0d parameter macro", index - 9);
  endfunction

  // RESULT LINES
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS  %s", what);
    end else begin
      failed++;
      $display("FAIL  %s", what);
    end
  endtask

  // FAIL MAP
  initial begin
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] wanted;
    int polls;
    real started;
    started = $realtime;

    repeat (4) @(posedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    polls = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'h0, status);
      polls++;
    end while (status[CORE_RESET] !== 1'b0 && polls < 64);

    run_bist(status, fail_bits);
    check(fail_bits === 32'h0, $sformatf("no macro broken: BIST_FAIL %h (0 wanted)", fail_bits));
    check((status & STATUS_FIELDS) === STATUS_PASSED,
          $sformatf("no macro broken: STATUS %h (DONE, BIST_PASS and LAST_BIST wanted)", status));

    for (int index = 0; index < MACROS; index++) begin
      wanted = 32'h1 << fail_bit(index);
      break_macro(index);
      run_bist(status, fail_bits);
      mend_macro(index);
      check(fail_bits === wanted,
            $sformatf("%s broken: BIST_FAIL %h (%h wanted)", macro_name(index), fail_bits, wanted));
      check((status & STATUS_FIELDS) === STATUS_FAILED,
            $sformatf("%s broken: STATUS %h (DONE and LAST_BIST without BIST_PASS wanted)",
                      macro_name(index), status));
    end

    $display("NOTE  %0d BIST runs in %0.1f us", MACROS + 1, ($realtime - started) / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "BIST fail map wrong");
    $finish;
  end

endmodule
