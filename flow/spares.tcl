# SPARE CELLS
# Clusters of spare cells for a later metal-only change, made after global placement and legalized
# with the design. Each gate has its inputs on its cluster's tie cells and is dont_touch, so no
# repair removes or sizes it. The flop stays free for the tree builder, which stops on a dont_touch
# sink: its D is tied low and its clock pin joins the ungated clock net of the flops around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_gates {NAND2x1 NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI22x1 OAI22x1 XOR2x1 BUFx2}
set spare_high_inputs {NOR2x1 OAI22x1}

proc plain_name {object} { return [string map {\\ ""} [$object getName]] }

proc box_microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x_min y_min x_max y_max
  return [expr {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max}]
}

# FREE PLACES
# A point is free where a row lies under it and no macro with its halo or placement blockage does.
set row_boxes [lmap row [$block getRows] { box_microns [$row getBBox] }]
set held_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lassign [box_microns [$inst getBBox]] x_min y_min x_max y_max
  lappend held_boxes [list [expr {$x_min - $macro_halo_x}] [expr {$y_min - $macro_halo_y}] \
    [expr {$x_max + $macro_halo_x}] [expr {$y_max + $macro_halo_y}]]
}
foreach blockage [$block getBlockages] { lappend held_boxes [box_microns [$blockage getBBox]] }

proc free_point {point} {
  global row_boxes held_boxes
  foreach box $held_boxes { if {[inside $point $box]} { return 0 } }
  foreach box $row_boxes { if {[inside $point $box]} { return 1 } }
  return 0
}

# CLUSTER PLACES
# Grid points over the core, and one cluster at the register port's status flops and one at its
# read data flops, whose change is the likeliest.
lassign [box_microns [$block getCoreArea]] core_x_min core_y_min core_x_max core_y_max
set points {}
for {set y [expr {$core_y_min + $spare_offset}]} {$y < $core_y_max} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_x_min + $spare_offset}]} {$x < $core_x_max} {set x [expr {$x + $spare_pitch}]} {
    if {[free_point [list $x $y]]} { lappend points [list grid $x $y] }
  }
}

proc centre_of {pattern} {
  global block dbu
  set count 0
  set x_sum 0.0
  set y_sum 0.0
  foreach inst [$block getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    lassign [$inst getLocation] x y
    incr count
    set x_sum [expr {$x_sum + $x / double($dbu)}]
    set y_sum [expr {$y_sum + $y / double($dbu)}]
  }
  if {$count == 0} { error "spares: no instance matches $pattern" }
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

foreach {label pattern} {status {u_regs.status_*} read {u_regs.rdata*}} {
  set point [centre_of $pattern]
  if {![free_point $point]} { error "spares: the register port's $label flops stand at {$point}, off the rows" }
  lappend points [list register_$label {*}$point]
}

# CLOCK OF THE FLOPS AROUND
# A flop's clock is traced back through buffers and clock gates to its clock mux, whose output is
# the ungated net of its domain.
proc clock_mux {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
    if {$driver eq ""} { return "" }
    set name [plain_name $driver]
    if {[regexp {^u_clocks\.(g_group\[\d\]\.u_mux|u_register_mux)\.u_cell$} $name]} { return $driver }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst findITerm CLK] eq "NULL" || [string match DLL* [$master getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

proc nearby_clock {x y} {
  global flops
  set distances [lmap flop $flops { list [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}] [lindex $flop 2] }]
  set votes [dict create]
  foreach entry [lrange [lsort -real -index 0 $distances] 0 15] {
    set mux [clock_mux [lindex $entry 1]]
    if {$mux ne ""} { dict incr votes [plain_name $mux] }
  }
  if {[dict size $votes] == 0} { error "spares: no clocked flop near {$x $y}" }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  return [[[[ord::get_db_block] findInst $best] findITerm Y] getNet]
}

# CLUSTERS
proc spare_cell {master name x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] $name]
  if {$inst eq "NULL"} { error "spares: cannot make $name of $master" }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $build_dir/spares.rpt w]
set cluster 0
set spare_count 0
foreach entry $points {
  lassign $entry label x y
  set prefix [format spare_%02d $cluster]
  set low [odb::dbNet_create $block ${prefix}_tie_low]
  set high [odb::dbNet_create $block ${prefix}_tie_high]
  set tie_low [spare_cell TIELOx1 ${prefix}_tielo $x $y]
  [$tie_low findITerm L] connect $low
  set tie_high [spare_cell TIEHIx1 ${prefix}_tiehi $x $y]
  [$tie_high findITerm H] connect $high
  set cells [list $tie_low $tie_high]

  set index 0
  foreach master $spare_gates {
    set gate [spare_cell $master ${prefix}_[string tolower [regsub {x[0-9]+$} $master ""]]_$index $x $y]
    set tie [expr {$master in $spare_high_inputs ? $high : $low}]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie }
    }
    lappend cells $gate
    incr index
  }
  set clock [nearby_clock $x $y]
  set flop [spare_cell DFFHQNx1 ${prefix}_flop $x $y]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect $clock
  foreach inst $cells { $inst setDoNotTouch 1 }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lappend cells $flop

  set mux ""
  foreach pin [$clock getITerms] { if {[$pin isOutputSignal]} { set mux [plain_name [$pin getInst]] } }
  puts $report [format "%s %-16s %8.3f %8.3f %2d cells, flop clock from %s" $prefix $label $x $y [llength $cells] $mux]
  incr spare_count [llength $cells]
  incr cluster
}
close $report
puts "spares: $cluster clusters of [expr {[llength $spare_gates] + 3}] cells, $spare_count spare cells, in $build_dir/spares.rpt"
