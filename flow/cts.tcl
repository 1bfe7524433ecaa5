set multi_corner 1
source flow/setup.tcl
read_db $build_dir/place.odb
read_sdc $flow_sdc
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc plain_name {object} { return [string map {\\ ""} [$object getName]] }

# CLOCK MUXES
# The four group muxes and the register port mux stand side by side at the middle of the logic
# strip, north of the clk_core pin, so every group's tree starts from the same point.
set core [$block getCoreArea]
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] > [$core yCenter]} { set strip_top [expr {min($strip_top, [$box yMin])}] }
}
set muxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks\..*u_mux\.u_cell$|^u_clocks\.u_register_mux\.u_cell$} [plain_name $inst]]} {
    lappend muxes $inst
  }
}
set muxes [lsort -command {apply {{a b} { string compare [plain_name $a] [plain_name $b] }}} $muxes]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle_y [expr {([$core yMin] + $strip_top) / 2}]
set middle_y [expr {[$core yMin] + (($middle_y - [$core yMin]) / $row_height) * $row_height}]
set clk_core_x [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clk_core_x [expr {([$clk_core_x xMin] + [$clk_core_x xMax]) / 2}]
set width 0
foreach inst $muxes { incr width [[$inst getMaster] getWidth] }
set x [expr {$clk_core_x - $width / 2}]
foreach inst $muxes {
  $inst setLocation $x $middle_y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own and clock them early, so their
# pins come off now and join the register tree of their group once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# TREE
# Clock pins must stay under 60 ps at the typical corner. Held to a tighter limit at the slow
# corner, the tree meets that at every pin, buffers and gates included, not only at registers.
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
report_cts -out_file $build_dir/cts_tree.rpt

# MACROS ONTO THE REGISTER TREE
# Each macro is clocked through buffers of its own that stand in for the last levels of its
# group's register tree where that tree comes nearest, so it sees the registers' depth.
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match ICG* [$master getName]]}]
}

proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_register_clock $iterm]} {
        set leaf 1
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc add_clock_buffer {name input_net x y} {
  global block macro_buffer_master core row_height
  set buffer [odb::dbInst_create $block $macro_buffer_master $name]
  set output_net [odb::dbNet_create $block "clknet_$name"]
  $output_net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $input_net }
    if {[$pin isOutputSignal]} { $pin connect $output_net }
  }
  $buffer setLocation $x [expr {$y - ($y - [$core yMin]) % $row_height}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

# A macro stands up to 40 um from the nearest leaf buffer, too far for a leaf net at the clock
# slew limit. Two buffers take the place of the tree's last two levels: one beside the leaf's
# parent buffer, shared by the macros that reach that parent so its input net gains one load, and
# one at each macro pin, with the long hop between them on a tree net.
set macro_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set index 0
set trunks [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net [tree_leaves [$block findNet $root_name]] {
    set driver [driver_of $net]
    lassign [$driver getAvgXY] found x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $driver] }
  }
  set leaf_buffer [[lindex $best 1] getInst]
  set parent_net [input_net $leaf_buffer]
  set parent_buffer [[driver_of $parent_net] getInst]
  set near_y [expr {max([$core yMin], min($pin_y, $strip_top - 2 * $row_height))}]
  if {[llength [input_pins $parent_buffer]] == 1 && [[$parent_buffer getMaster] getName] in $clock_buffers} {
    set parent_name [$parent_buffer getName]
    if {![dict exists $trunks $parent_name]} {
      lassign [$parent_buffer getLocation] x y
      dict set trunks $parent_name [add_clock_buffer "clkbuf_macro_trunk_[dict size $trunks]" [input_net $parent_buffer] $x $y]
    }
    set macro_net [add_clock_buffer "clkbuf_macro_$index" [dict get $trunks $parent_name] [expr {round($pin_x)}] $near_y]
  } else {
    lassign [$leaf_buffer getLocation] x y
    set macro_net [add_clock_buffer "clkbuf_macro_$index" $parent_net $x $y]
  }
  $iterm connect $macro_net
  puts [format "cts: %s on %s, nearest leaf buffer %.1f um away" [plain_name [$iterm getInst]] \
    [$macro_net getName] [expr {[lindex $best 0] / double($dbu)}]]
  incr index
}

# SCAN CLOCK ENTRY
# clk_scan0 feeds both the group-0 mux and the register port mux. The builder runs one trunk to
# the muxes, splits it there through a branch buffer and a leaf buffer, and lengthens the register
# port's side with a chain of delay buffers to meet group 0. Those two buffers put the group-0 mux
# 45 to 50 ps behind the other group muxes, so the mux is moved onto the trunk ahead of the split,
# and the register port's side gives up as many delay buffers to stay balanced with it.
proc remove_buffer {buffer} {
  set input [input_net $buffer]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

foreach inst $muxes {
  if {![regexp {g_group} [plain_name $inst]]} continue
  set pin [$inst findITerm A1]
  set net [$pin getNet]
  set trunk ""
  set skipped 0
  while {[set driver [driver_of $net]] ne ""} {
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} break
    incr skipped
    if {[llength [$net getITerms]] > 2} {
      set trunk [input_net $buffer]
      break
    }
    set net [input_net $buffer]
  }
  if {$trunk eq ""} continue

  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $trunk
  set removed {}
  while {$old_net ne "" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set buffer [[driver_of $old_net] getInst]
    set next [input_net $buffer]
    lappend removed [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $next
  }

  # Delay buffers come off the register port's side next to its mux, where the chain stands.
  set register_pin [[$block findInst u_clocks.u_register_mux.u_cell] findITerm A1]
  for {set count 0} {$count < $skipped} {incr count} {
    set net [$register_pin getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} break
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] ni $clock_buffers || [llength [[input_net $buffer] getITerms]] != 2} break
    lappend removed [$buffer getName]
    remove_buffer $buffer
  }
  puts "cts: [plain_name $inst] moved onto [$trunk getName] past $skipped buffers, removed [join $removed]"
}
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port delays count from the mean register arrival, which exists only now.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# TIMING REPAIR
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}

repair_timing -setup

# Hold is repaired in both modes at once, since scan_en and scan_mode are free in the flow SDC.
# The cells it adds are listed, so later stages can count their area.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
set hold_cells [open $build_dir/hold_cells.txt w]
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  puts $hold_cells [$inst getName]
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
}
close $hold_cells

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage cts

# TREE FIGURES
set report [open $build_dir/cts.rpt w]
puts $report [format "cell area          %10.1f um2" [cell_area]]
puts $report [format "hold cells         %10.1f um2, %.2f %% of cell area" $hold_area [expr {100 * $hold_area / [cell_area]}]]
close $report
report_clock_latency -digits 1 >> $build_dir/cts.rpt
report_clock_skew -digits 1 >> $build_dir/cts.rpt
report_worst_slack -max -digits 1 >> $build_dir/cts.rpt
report_worst_slack -min -digits 1 >> $build_dir/cts.rpt
report_tns -max -digits 1 >> $build_dir/cts.rpt
