`timescale 1ns/1ps

module lp_carry_harness;

  localparam int SETTLE_CYCLES = 100;
  localparam int CARRY_LIMIT   = 64;
  localparam int AFTER_CARRY   = 32;

  // CARRY DURING A RUN
  // The lower half is set 16 cycles short of its carry once a START is busy, and the run ends
  // soon after the upper half has taken the carry.
  initial begin
    wait (mre_tb.dut.u_sequencer.busy === 1'b1);
    repeat (SETTLE_CYCLES) @(negedge mre_tb.dut.u_sequencer.clk);

    // A deposit, not a force: the count runs on from here through its own logic.
    mre_tb.dut.u_sequencer.cycles_low = 16'hFFF0;
    $display("CARRY HARNESS cycles_low set to fff0 at %0.3f ns, cycles_high %0d", $realtime,
      mre_tb.dut.u_sequencer.cycles_high);

    fork
      wait (mre_tb.dut.u_sequencer.cycles_high === 16'd1);
      repeat (CARRY_LIMIT) @(posedge mre_tb.dut.u_sequencer.clk);
    join_any
    disable fork;
    if (mre_tb.dut.u_sequencer.cycles_high !== 16'd1)
      $error("carry harness: cycles_high is %0d, %0d cycles after the deposit", mre_tb.dut.u_sequencer.cycles_high,
        CARRY_LIMIT);
    else
      $display("CARRY REACHED cycles_high 1 at %0.3f ns", $realtime);

    repeat (AFTER_CARRY) @(posedge mre_tb.dut.u_sequencer.clk);
    $finish;
  end

endmodule

bind mre_tb lp_carry_harness u_carry_harness ();
