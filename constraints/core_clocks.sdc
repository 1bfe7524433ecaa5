# CORE AND REGISTER PORT CLOCKS
create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk_core]
create_clock -name clk_cfg -period 5000 -waveform {0 2500} [get_ports clk_cfg]
set_clock_uncertainty -setup 21 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# CLOCK DOMAIN CROSSINGS
# Register port to core: two-flop synchronizers and words held under a synchronized request,
# so one core period bounds the path and hold has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Core to register port: two-flop synchronizers and results held under a synchronized done,
# so one register port period bounds the path.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The clocks are asynchronous, so hold between them has no meaning; the bound keeps setup.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The clocks are asynchronous, so hold between them has no meaning; the bound keeps setup.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
