`timescale 1ns/1ps

// ONE BANK
// The enable is the OR of the bank's load conditions as revision B writes them, and NAME is the
// name of the bank's clock gate without u_lp_gate_. No register of the bank may change on an edge
// at which the enable is low.
module mre_gating_bank #(
  parameter string NAME  = "bank",
  parameter int    WIDTH = 1
) (
  input             clk,
  input             enable,
  input [WIDTH-1:0] value
);

  longint low_cycles = 0;

  always @(posedge clk) begin
    if (enable === 1'b0)
      low_cycles++;
  end

  held: assert property (@(posedge clk) enable === 1'b0 |=> value === $past(value))
    else $error("gating: bank %s changed on an edge with its enable low", NAME);

  final
    $display("GATING %s %m low %0d", NAME, low_cycles);

endmodule

// SEQUENCER
bind mre_sequencer mre_gating_bank #(
  .NAME  ("seq_command"),
  .WIDTH (15)
) u_check_seq_command (
  .clk    (clk),
  .enable (rst | grant),
  .value  ({run_bist, run_n, ta_threshold, drop_fraction})
);

bind mre_sequencer mre_gating_bank #(
  .NAME  ("seq_segment"),
  .WIDTH (8)
) u_check_seq_segment (
  .clk    (clk),
  .enable (rst | (state == STATE_DRAIN) | (state == STATE_SETTLE) | (((state == STATE_FIRST) | issue) & (position == 5'd23))),
  .value  (segment)
);

bind mre_sequencer mre_gating_bank #(
  .NAME  ("seq_count_copies"),
  .WIDTH (77)
) u_check_seq_count_copies (
  .clk    (clk),
  .enable ((state == STATE_DRAIN) & ~capture_busy & ~run_bist),
  .value  ({result_counts, result_started, result_overflow, result_bad_index, result_unstarted})
);

bind mre_sequencer mre_gating_bank #(
  .NAME  ("seq_cycles_high"),
  .WIDTH (16)
) u_check_seq_cycles_high (
  .clk    (clk),
  .enable (grant | cycles_carry),
  .value  (cycles_high)
);

bind mre_sequencer mre_gating_bank #(
  .NAME  ("seq_masked"),
  .WIDTH (301)
) u_check_seq_masked (
  .clk    (clk),
  .enable ((grant & start_ok) | (|mark)),
  .value  ({masked[4], masked[3], masked[2], masked[1], masked[0], result_segmap})
);

// OUTPUT FIFO
module mre_out_fifo_gating_check (
  input        clk,
  input        in_valid,
  input [4:0]  tail,
  input [47:0] storage [0:22]
);

  for (genvar entry = 0; entry < 23; entry++) begin : g_entry
    mre_gating_bank #(
      .NAME  ("fifo_entry"),
      .WIDTH (48)
    ) u_check (
      .clk    (clk),
      .enable (in_valid & (tail == entry)),
      .value  (storage[entry])
    );
  end

endmodule

bind mre_out_fifo mre_out_fifo_gating_check u_check_fifo (
  .clk      (clk),
  .in_valid (in_valid),
  .tail     (tail),
  .storage  (storage)
);

// READ SLICES
bind mre_read_slice mre_gating_bank #(
  .NAME  ("param_data"),
  .WIDTH (32)
) u_check_param_data (
  .clk    (clk),
  .enable (bist_active | entry_write),
  .value  (param_port_data)
);

// The buffers sit behind the pass-2 gate, so their edges are those of the gated clock.
bind mre_correct mre_gating_bank #(
  .NAME  ("entry_buffers"),
  .WIDTH (54)
) u_check_entry_buffers (
  .clk    (clk),
  .enable (entry_load),
  .value  ({buffer1, buffer0})
);

// REGISTER PORT
bind mre_regs mre_gating_bank #(
  .NAME  ("result_copies"),
  .WIDTH (446)
) u_check_result_copies (
  .clk    (clk),
  .enable (rst | finish),
  .value  ({count_copy[4], count_copy[3], count_copy[2], count_copy[1], count_copy[0],
            masked_copy[4], masked_copy[3], masked_copy[2], masked_copy[1], masked_copy[0],
            started_copy, overflow_copy, bad_index_copy, unstarted_copy, segmap_copy, cycles_copy, erased_copy,
            bist_fail_copy})
);
