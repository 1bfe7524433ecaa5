set "::so::activity(clk_core)" {2.80112e+09 0.5}
set "::so::activity(in_data)" {7.0028e+08 0.5}
set "::so::activity(clkbuf_0.Y)" {2.80112e+09 0.5}
set "::so::activity(u_sequencer.segment_map\[0\]\$_DFFE_PP_.CLK)" {2.80112e+09 0.5}
set "::so::activity(u_sequencer.segment_map\[0\]\$_DFFE_PP_.QN)" {0 1}
set "::so::activity(u_sequencer.segment_map\[1\]\$_DFFE_PP_.CLK)" {2.80112e+09 0.5}
set "::so::activity(u_sequencer.segment_map\[1\]\$_DFFE_PP_.QN)" {0 0}
set "::so::activity(u_fifo.storage\[0\]\[0\]\$_DFFE_PP_.CLK)" {2.80112e+09 0.5}
set "::so::activity(u_fifo.storage\[0\]\[0\]\$_DFFE_PP_.QN)" 7.0028e+08 0.5
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
