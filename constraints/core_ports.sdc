source /opt/signoff/sdc.tcl

# SAMPLE STREAM
set core_edge [at_mean_arrival clk_core]
set sample_inputs [get_ports {smp_valid smp_data[*] smp_read[*] smp_start}]
set_input_delay {*}$core_edge -max 250 $sample_inputs
set_input_delay {*}$core_edge -min 0 $sample_inputs
set_output_delay {*}$core_edge -max 250 [get_ports smp_ready]
set_output_delay {*}$core_edge -min 0 [get_ports smp_ready]

# MERGED STREAM
set_input_delay {*}$core_edge -max 285 [get_ports mrg_ready]
set_input_delay {*}$core_edge -min 0 [get_ports mrg_ready]
set merged_outputs [get_ports {mrg_valid mrg_data[*]}]
set_output_delay {*}$core_edge -max 285 $merged_outputs
set_output_delay {*}$core_edge -min 0 $merged_outputs

# REGISTER PORT
set register_edge [at_mean_arrival clk_cfg]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register_edge -max 2500 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 2500 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# RESETS
# rst_core_n is asynchronous and enters only its two-flop synchronizer: one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_cfg_n is asynchronous and enters only its two-flop synchronizer: one register port period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# Asynchronous reset pins have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
