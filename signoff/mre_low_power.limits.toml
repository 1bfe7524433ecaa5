# Low-power layout of revision B at 1.40 GHz: revision B's limits, and the cells' power at the workload 10% below revision B's 36.7 mW.
kind = "block"
kit = "asap7"
cells = 160000                      # ceiling: twice the planned 80,000 placed cells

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

# Outline at RTL freeze: the 62% starting utilization gave a 388.152 x 259.470 um die.
[[goal]]
figure = "die_area_um2"
min = 100700
max = 100720

# Cells' power at the workload: revision B's 1.40 GHz layout gave 36.7 mW (164.31 less 127.61 mW of macros).
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 33.0
