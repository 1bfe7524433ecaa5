source flow/kit.tcl
source flow/settings.tcl
set def_file $env(CHECK_DEF)
set stage [expr {[info exists env(CHECK_STAGE)] ? $env(CHECK_STAGE) : "floorplan"}]
foreach lef $lef_files { read_lef $lef }
read_def $def_file
if {[info exists env(CHECK_EDIT)]} { source $env(CHECK_EDIT) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc plain_name {object} { return [string map {\\ ""} [$object getName]] }

set passed 0
set failed 0
proc check {ok what} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $what"
  } else {
    incr failed
    puts "FAIL  $what"
  }
}

# TARGETS
set target_utilization 0.62
set target_aspect 1.5
set least_channel 8.0
set top_signal_layer M7
set tolerance 0.05

# FLOW SETTINGS
check [expr {$channel_width >= $least_channel}] "flow channel width setting $channel_width um"
check [string match "*-$top_signal_layer" $signal_layers] "flow signal layers $signal_layers"

# OUTLINE
# A DEF holds no core box, and the rows under the macros are cut, so the core is the frozen one
# of the flow's settings, around a die that must equal the frozen die.
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { microns $value }]
set die_held 1
foreach value $die_box frozen $die_area {
  if {abs($value - $frozen) > 0.001} { set die_held 0 }
}
check $die_held "die [join $die_box { }] um, frozen at [join $die_area { }]"
lassign $core_area core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set ratio [expr {$core_width / $core_height}]
check [expr {abs($ratio - $target_aspect) < 0.01 * $target_aspect}] [format "core %.2f x %.2f um, ratio %.3f" $core_width $core_height $ratio]

# INSTANCES
set sample_macros {}
set param_macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  set box [$inst getBBox]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[regexp {g_read\[(\d+)\]\.u_slice\.u_sample(\d)\.u_macro$} $name -> read sample]} {
      lappend sample_macros [list [expr {3 * $read + $sample}] $inst]
    } elseif {[regexp {g_read\[(\d+)\]\.u_slice\.u_param\.u_macro$} $name -> read]} {
      lappend param_macros [list $read $inst]
    }
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  if {[string match "DFFHQN*" [$master getName]]} { lappend plain_flops $name }
}
set sample_macros [lsort -integer -index 0 $sample_macros]
set param_macros [lsort -integer -index 0 $param_macros]
set reads [llength $param_macros]

# UTILIZATION
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
  check [expr {abs($used - $target_utilization) <= 0.01}] [format "utilization %.1f %% at the floorplan" [expr {100 * $used}]]
} else {
  check [expr {$used >= $target_utilization - 0.01}] [format "utilization %.1f %% after %s" [expr {100 * $used}] $stage]
}

# SAMPLE MACRO ROW
check [expr {$reads >= 3 && [llength $sample_macros] == 3 * $reads}] "[llength $sample_macros] sample macros for $reads reads"
set previous_right $core_left
set channels {}
foreach entry $sample_macros {
  lassign $entry index inst
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set want [expr {$index % 2 == 0 ? "MX" : "R180"}]
  set orientation [$inst getOrient]
  check [expr {$orientation eq $want}] "sample macro $index orientation $orientation"
  check [expr {abs([microns [$box yMax]] - $core_top) <= $tolerance}] "sample macro $index flush with the north edge"
  set frozen [lindex $sample_macro_left $index]
  check [expr {$frozen ne "" && abs($left - $frozen) <= 0.001 && abs([microns [$box yMin]] - $sample_row_bottom) <= 0.001}] \
    [format "sample macro %d at %.3f %.3f, frozen at %s %.3f" $index $left [microns [$box yMin]] $frozen $sample_row_bottom]
  if {$index % 2 == 0} {
    check [expr {$left - $previous_right >= $least_channel - 0.01}] [format "channel west of sample macro %d is %.2f um" $index [expr {$left - $previous_right}]]
    lappend channels [list $previous_right [microns [$box yMin]] $left $core_top]
  } else {
    check [expr {abs($left - $previous_right) <= 0.01}] "sample macro $index back to back with macro [expr {$index - 1}]"
  }
  set previous_right [microns [$box xMax]]
}
if {[llength $sample_macros] % 2 == 0 && [llength $sample_macros] > 0} {
  check [expr {$core_right - $previous_right >= $least_channel - 0.01}] "channel east of the last sample macro"
}

# PIN CHANNELS
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
foreach channel $channels {
  lassign $channel left bottom right top
  set covered 0
  foreach box $blockages {
    if {[microns [$box xMin]] <= $left + 0.01 && [microns [$box xMax]] >= $right - 0.01 &&
        [microns [$box yMin]] <= $bottom + 0.01 && [microns [$box yMax]] >= $top - 0.01} { set covered 1 }
  }
  check $covered [format "placement blockage over the channel at %.2f um" $left]
  set inside 0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[microns [$box xMax]] > $left && [microns [$box xMin]] < $right && [microns [$box yMax]] > $bottom} { incr inside }
  }
  check [expr {$inside == 0}] [format "no cell in the channel at %.2f um (%d found)" $left $inside]
}

# PARAMETER MACROS
foreach entry $param_macros {
  lassign $entry read inst
  set box [$inst getBBox]
  check [expr {abs([microns [$box yMin]] - $core_bottom) <= $tolerance}] "parameter macro $read flush with the south edge"
  set frozen [lindex $param_macro_left $read]
  check [expr {$frozen ne "" && abs([microns [$box xMin]] - $frozen) <= 0.001 && abs([microns [$box yMin]] - $param_row_bottom) <= 0.001}] \
    [format "parameter macro %d at %.3f %.3f, frozen at %s %.3f" $read [microns [$box xMin]] [microns [$box yMin]] $frozen $param_row_bottom]
  check [expr {[$inst getOrient] in {R0 MY}}] "parameter macro $read orientation [$inst getOrient]"
  set first [lindex $sample_macros [expr {3 * $read}] 1]
  set last [lindex $sample_macros [expr {3 * $read + 2}] 1]
  if {$first ne "" && $last ne ""} {
    set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    check [expr {$centre >= [microns [[$first getBBox] xMin]] && $centre <= [microns [[$last getBBox] xMax]]}] "parameter macro $read under its read"
  }
}

# PIN SIDES
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set sides {smp_* west mrg_* east cfg_* south scan_* south clk_* south rst_* south}
set wrong {}
set highest_pin_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set want $side; break }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set highest_pin_layer [expr {max($highest_pin_layer, $level)}]
      set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
      if {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } else {
        set side north
      }
      if {$want ne "" && $side ne $want} { lappend wrong "$name ($side)" }
      if {$name eq "clk_core"} {
        check [expr {$side eq "south" && abs($x - ($die_left + $die_right) / 2) <= 0.01 * ($die_right - $die_left)}] [format "clk_core at the south centre (x %.2f)" $x]
      }
    }
  }
}
check [expr {[llength $wrong] == 0}] "pin sides ([llength $wrong] wrong: [lrange $wrong 0 4])"

# ROUTING LAYERS
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
check [expr {$highest_pin_layer <= $top_level}] "pins on $top_signal_layer or below"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::dbWire_getShapes $wire] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires }
  }
}
check [expr {$high_wires == 0}] "signal wires above $top_signal_layer: $high_wires"
set foreign 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  if {[$net getSigType] ni {POWER GROUND}} { incr foreign }
}
check [expr {$foreign == 0}] "special wiring only on supply nets"

# SCAN
set unscanned_file [file join [file dirname $def_file] unscanned.txt]
set prefixes {u_core_reset u_cfg_reset}
if {[file exists $unscanned_file]} {
  set file [open $unscanned_file]
  set prefixes [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
}
set stray {}
set spare_flops 0
foreach name $plain_flops {
  if {[string match spare_* $name]} {
    incr spare_flops
    continue
  }
  set known 0
  foreach prefix $prefixes {
    if {[string first "$prefix." $name] == 0} { set known 1 }
  }
  if {!$known} { lappend stray $name }
}
puts "NOTE  spare flops (named spare_), on no chain by design: $spare_flops"
check [expr {[llength $stray] == 0}] "plain flops outside the synchronizers: [llength $stray] [lrange $stray 0 2]"

# SPARE CELLS NEAR THE REGISTER PORT
# A change of the register port is made on spares within 30 um of its status flops and of the
# read data flops behind its read multiplexer, so at least two clusters must stand that close.
set clusters [dict create]
foreach inst $cells {
  if {![regexp {^(spare_\d+)_} [plain_name $inst] -> cluster]} continue
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc centre_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
if {[dict size $clusters] && $stage ne "floorplan"} {
  set status {}
  set read_data {}
  foreach inst $cells {
    set box [$inst getBBox]
    set point [list [microns [$box xMin]] [microns [$box yMin]]]
    if {[string match {u_regs.status_*} [plain_name $inst]]} { lappend status $point }
    if {[string match {u_regs.rdata*} [plain_name $inst]]} { lappend read_data $point }
  }
  set status [centre_of $status]
  set read_data [centre_of $read_data]
  set near {}
  dict for {cluster points} $clusters {
    lassign [centre_of $points] x y
    set reach [expr {max(hypot($x - [lindex $status 0], $y - [lindex $status 1]), hypot($x - [lindex $read_data 0], $y - [lindex $read_data 1]))}]
    lappend near [list $cluster $reach]
  }
  set near [lsort -real -index 1 $near]
  foreach entry [lrange $near 0 3] {
    puts [format "NOTE  %s: %.1f um from the register port's status flops or read data flops, whichever is farther" {*}$entry]
  }
  set within [llength [lmap entry $near { if {[lindex $entry 1] <= 30.0} { set entry } else continue }]]
  check [expr {$within >= 2}] [format "spare clusters within 30 um of the register port: %d of %d (nearest %.1f and %.1f um)" \
    $within [dict size $clusters] [lindex $near 0 1] [lindex $near 1 1]]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
