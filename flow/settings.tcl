# SETUP
set design mre
set build_dir [expr {[info exists env(FLOW_BUILD)] ? $env(FLOW_BUILD) : "build/mre"}]
set netlist [expr {[info exists env(FLOW_NETLIST)] ? $env(FLOW_NETLIST) : "$build_dir/synth.v"}]
set unscanned_list [file join [file dirname $netlist] unscanned.txt]
set flow_sdc constraints/mre_flow.sdc
set threads 4

# FLOORPLAN
# The outline and the macro places are frozen. The specification's Floorplan section derives them
# from the first scan-size netlist at 62% utilization.
set die_area {0 0 388.152 259.470}
set core_area {1.080 1.080 387.072 258.390}
set sample_row_bottom 91.760
set sample_macro_left {9.080 29.410 57.740 78.070 106.400 126.730 155.060 175.390 203.720 224.050 252.380 272.710 301.040 321.370 349.700}
set param_row_bottom 1.104
set param_macro_left {39.395 108.385 185.375 254.365 331.355}
set channel_width 8.0               ;# pin channel west of each macro pair
set macro_halo_x 4.0                ;# half a channel, so channels hold no rows
set macro_halo_y 2.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set row_min_width 14.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_places views/$design.pins   ;# release 1.0's pins, placed before global placement
set signal_layers M2-M7

# SCAN
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_column_width 6.0           ;# serpentine column across a chain's slab

# POWER GRID
set bump_pitch 50.0
set bump_pad 16.0
set bump_point_step 2.0             ;# feed points along each M9 strap under a pad

# PLACEMENT
set placement_density 0.40
set port_buffer BUFx3_ASAP7_75t_L

# CLOCK TREE
set clock_layers M5-M7
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40               ;# ps, for the tree alone; routing and macros take the rest of 60
set clock_max_slew 50               ;# ps at SS, for 60 at TT
set hold_margin 10                  ;# ps, for extraction and the flat sign-off view

# ROUTING
set routing_adjustment 0.25         ;# share of each layer's tracks held back in global routing
set fill_cells {}                   ;# both thresholds, since a gap takes the fill of its neighbours' implant
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
