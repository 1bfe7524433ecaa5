# Settings of the three-read derivative mre3, in place of flow/settings.tcl in its build tree.
# SETUP
set design mre3
set build_dir [expr {[info exists env(FLOW_BUILD)] ? $env(FLOW_BUILD) : "build/mre3"}]
set netlist [expr {[info exists env(FLOW_NETLIST)] ? $env(FLOW_NETLIST) : "$build_dir/synth.v"}]
set unscanned_list [file join [file dirname $netlist] unscanned.txt]
set flow_sdc constraints/mre_flow.sdc
set threads 4

# FLOORPLAN
# The derivative's own outline and macro places, fixed since its first placement. The specification
# derives them from the first netlist with its flops at their scan size, at 62% and 3:2: a core of
# 746 rows by 5,595 sites. The nine sample macros stand flush with the north edge in back-to-back
# pairs. Each read's parameter macro stands within its read's sample macros, between two pin
# channels, with its south edge level with theirs, so that its pins face the logic strip.
set die_area {0 0 304.290 203.580}
set core_area {1.080 1.080 303.210 202.500}
set sample_row_bottom 35.888
set sample_macro_left {9.080 29.410 74.100 94.430 139.120 159.450 187.780 208.110 252.800}
set param_row_bottom 35.880             ;# mirrored, with its pins on the M4 tracks
set param_macro_left {57.740 122.760 236.440}
set channel_width 8.0               ;# pin channel west of each macro pair
set macro_halo_x 4.0                ;# half a channel, so channels hold no rows
set macro_halo_y 2.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set row_min_width 17.0              ;# the 16.4 um above each parameter macro, between two halos, holds no row
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_places views/$design.pins   ;# the first routed layout's pins, placed before global placement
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
set placement_density 0.60
set port_buffer BUFx3_ASAP7_75t_L
set spare_pitch 25.0                 ;# um between spare clusters
set spare_offset 4.0                 ;# um from the core's corner, for two cluster rows in the 32.8 um logic strip

# CLOCK TREE
set clock_layers M5-M7
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40               ;# ps, for the tree alone; routing and macros take the rest of 60
set clock_max_slew 40               ;# ps at SS, for 50 on the extracted tree
set macro_trunk_buffer BUFx8_ASAP7_75t_L
set hold_margin 10                  ;# ps, for extraction and the flat sign-off view

# ROUTING
set routing_adjustment 0.20         ;# share of each layer's tracks held back in global routing; the strip carries every west-east net
set fill_cells {}                   ;# both thresholds, since a gap takes the fill of its neighbours' implant
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}

# TIMING ECO
set eco_hold_margin 5               ;# ps, on extracted wires; sign-off's extraction reads hold up to 4.7 ps lower at FF

# METAL-ONLY ECO
set eco_layers M2-M4                ;# the changed nets' layers; V4 and above stay as in the base
