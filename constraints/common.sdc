set_units -time ps -capacitance fF

# SPEED GRADE
# GRADE names the speed grade, whose settings file gives the core period. Without it the
# constraints are those of the 1.40 GHz grade.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "standard"}]
source flow/grade_$grade.tcl

# PORT ELECTRICAL
# The hand-off timing views leave the driver out, since the integration's own drivers take its place.
if {![info exists ::handoff_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros come with a typical view only, so their delays carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
