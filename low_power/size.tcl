set multi_corner 1
source flow/setup.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set report [open $build_dir/size.rpt w]

proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc slack_line {label} {
  global report
  set line [format "%-22s setup SS %6.1f ps, hold SS %6.1f ps, hold FF %6.1f ps" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  puts $line
  puts $report $line
}

# Hold repair names every buffer it inserts hold<number>, in each stage.
proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
  }
  return $names
}

# STANDING LAYOUT
remove_fillers
set before [snapshot]
set pin_nets [dict create]
foreach inst [$block getInsts] {
  dict set pin_nets [$inst getName] [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
}
slack_line routed
global_route -start_incremental

# POWER RECOVERY
# Cells on paths with setup slack above the margin take a smaller drive or LVT. The margin covers
# the difference between this extraction and sign-off's, and the routing of the changed nets.
set setup_margin 20                 ;# ps at SS
repair_timing -recover_power 100 -setup_margin $setup_margin
slack_line "power recovered"

# HOLD BUFFERS
# The tree and routing stages pad hold on estimated parasitics, so on the extracted layout many
# buffers hold more than the margin. One goes where every hold path through it keeps the margin
# at both corners without its delay: the least delay at the fast corner and the largest at the
# slow one. Each removal is timed before the next buffer is judged, since buffers in a chain share
# their paths. A joined net is timed on estimated wires until it is routed, and with the flow's
# margin alone the worst hold slack fell by 2 ps, so the margin here is 5 ps above it. Buffers in
# front of a macro stay: their joined nets are long, and once routed the hold slack at a macro's
# data pin read 10 ps under the estimate, where sign-off's worst hold path already ends.
set removal_margin [expr {$hold_margin + 5}]
set hold_count [llength [hold_buffers]]
foreach name [hold_buffers] {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay [dict create slow 0.0 fast Inf]
  foreach edge [get_timing_edges -from $input -to $output] {
    dict set delay slow [expr {max([dict get $delay slow], [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    dict set delay fast [expr {min([dict get $delay fast], [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
  }
  set needed 0
  foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set needed 1 }
  }
  foreach corner {slow fast} {
    set paths [find_timing_paths -through $input -path_delay min -corner $corner]
    if {[llength $paths] == 0} continue
    if {[get_property [lindex $paths 0] slack] - [dict get $delay $corner] < $removal_margin} { set needed 1 }
  }
  if {$needed} continue
  remove_buffers [get_cells $name]
}
puts $report "hold buffers removed  [expr {$hold_count - [llength [hold_buffers]]}] of $hold_count"
slack_line "hold buffers removed"

# LEGALIZATION
# Cells that kept their master are locked, so only resized and new cells move.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    dict set changed $name 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# WIRES TO ROUTE AGAIN
# Every net on a new, resized or moved cell, or on a pin of a removed one.
set after [snapshot]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} { dict set changed $name 1 }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} { incr resized }
}
set nets [dict create]
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
foreach name [dict keys $before] {
  if {[dict exists $after $name]} continue
  foreach net_name [dict get $pin_nets $name] {
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} { dict set nets $net_name $net }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report "cells resized         $resized"
puts $report "nets routed again     [dict size $nets]"
global_route -end_incremental

# ROUTING AND FILL
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/size_drc.rpt -verbose 1
check_antennas -report_file $build_dir/size_antenna.rpt

close $report

save_stage size
save_stage final
