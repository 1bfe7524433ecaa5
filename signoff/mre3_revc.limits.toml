# Revision C of the three-read derivative, a metal-only change on its base: the derivative's limits and outline.
kind = "block"
kit = "asap7"
cells = 104000                      # ceiling: twice the planned 52,000 cells at READS = 3

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25 times the peak, so 2.4% at the workload's power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
macro_mw = { fakeram7_2048x39 = 3.0, fakeram7_256x32 = 0.8 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_scan*"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "mrg_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_sector_cycles"
max = 12799

# Outline fixed at the first routed layout: the 62% starting utilization at 3:2 gave a 304.290 x 203.580 um die.
[[goal]]
figure = "die_area_um2"
min = 61940
max = 61955
