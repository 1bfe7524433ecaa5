[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the scan ports stand in the RTL with scan_out tied low"

[power]
workload = "test=workload"
from_ns = "merge_start_ns"
to_ns = "merge_end_ns"

# Ports outside their own mode: the functional ports are timed on clk_scan0
# in shift and the chain ends on clk_core in func, so that no port is left
# without a delay in either mode.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "mrg_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch between the register port's flops at the head of a group-0 chain and the first core flop, which sit on two clock trees"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "register bits above bit 10 are reserved, and writes ignore them"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first"]
reason = "the core reset pin enters its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.first"]
reason = "the register port reset pin enters its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset.level", "u_core_reset.level", "u_regs.request", "u_sequencer.acknowledge", "u_sequencer.done"]
reason = "each side's reset level, the command request, its acknowledge and the done level cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_threshold", "u_regs.command_fraction", "u_regs.command_operation", "u_regs.command_reads"]
reason = "command words are held while the request is high and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.accepted"]
reason = "the accepted bit is held while the acknowledge is high and taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.result_counts", "u_sequencer.result_started", "u_sequencer.result_overflow", "u_sequencer.result_bad_index", "u_sequencer.result_unstarted", "u_sequencer.result_segmap", "u_sequencer.masked", "u_sequencer.cycles_high", "u_sequencer.cycles_low", "u_bist.fail"]
reason = "results change only while a command runs and are copied on the synchronized done level"

# FAULTS
[[fault]]
patch = "tests/faults/early_done.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/late_capture_copy.patch"
fails = "bench:run/test=registers"
