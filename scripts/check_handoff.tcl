source scripts/check_common.tcl
suppress_message STA 1212
set views $env(CHECK_HANDOFF)
set output $env(CHECK_OUTPUT)
set step $env(CHECK_STEP)
file mkdir $output

# A hand-off view's slack may be at most this much better than the slack of the same port under
# what it stands for: the model against the flat netlist, the stand-alone SDC against the committed
# one. The bar is ours: it stays under a third of the 21 ps setup uncertainty.
set optimism_margin 5.0

proc view {name} {
  global views
  set path $views/$name
  if {![file exists $path]} {
    check 0 "$name is in the hand-off folder"
    finish
  }
  return $path
}

# Runs a command and returns what it printed, which is also printed unless echo is 0.
proc quoted {command {echo 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$echo} { puts -nonewline $text }
  if {$failed} { append text "ERROR $message\n"; puts "ERROR $message" }
  return $text
}

proc read_constraints {file label} {
  set text [quoted [list read_sdc $file]]
  set complaints [regexp -all -line {WARNING|ERROR} $text]
  check [expr {$complaints == 0}] "$label: read without a warning or error ($complaints)"
}

proc link_netlist {file top} {
  read_verilog $file
  set text [quoted [list link_design $top]]
  check [expr {![regexp {WARNING|ERROR} $text]}] "[file tail $file] links as $top without a warning or error"
}

proc bus_base {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

# {clock {reached timed}}: the register clock pins that each clock reaches, and those of them at which
# both of its edges arrive. A clock gate that passes one edge alone leaves its registers untimed.
proc registers_by_clock {} {
  set counts {}
  foreach clock [all_clocks] {
    set reached 0
    set timed 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      incr reached
      if {[get_property $pin arrival_max_rise] > -1e30 && [get_property $pin arrival_max_fall] > -1e30} { incr timed }
    }
    dict set counts [get_name $clock] [list $reached $timed]
  }
  return $counts
}

# {name direction} of every bit of the Liberty cell's ports.
proc liberty_pins {cell} {
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} { dict set pins [get_name [$members next]] $direction }
      $members finish
    } else {
      dict set pins [get_name $port] $direction
    }
  }
  $ports finish
  return $pins
}

# Port slacks in ps: {port {input_setup input_hold output_setup output_hold bound}}, with "-" where
# unconstrained. Clock ports and ports held by case analysis are left out. bound is 1 where the
# worst setup path ends at a set_max_delay rather than at a clocked check.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} continue
    set direction [get_property $port direction]
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      lappend values [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : "-"}]
    }
    set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    set ends [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]]
    set bound [expr {[llength $ends] && [[lindex $ends 0 1] is_path_delay]}]
    # A port without a timed path (an input that nothing reads) has no slack to compare, whatever
    # the timer reports at the pin itself.
    if {![llength $ends]} { set values {- -} }
    dict set slacks $name [expr {$direction eq "input" ? [list {*}$values - - $bound] : [list - - {*}$values $bound]}]
  }
  return $slacks
}

proc read_slacks {file what} {
  if {![file exists $file]} {
    check 0 "$what are present"
    finish
  }
  set source [open $file]
  set slacks [read $source]
  close $source
  return $slacks
}

# Sets the port slacks of a hand-off view (trial) beside those of what it stands for (reference),
# worst of each port group, and fails where a port's trial slack is better by more than the margin.
# With skip_bounds, a setup check whose worst path ends at a set_max_delay is listed but not held
# to the margin.
proc compare_slacks {title reference reference_label trial trial_label {skip_bounds 0}} {
  global optimism_margin
  set checks {input_setup input_hold output_setup output_hold}
  set groups {}
  set differences {}
  set optimistic {}
  set bounded {}
  dict for {port reference_values} $reference {
    if {![dict exists $trial $port]} {
      check 0 "$title: $port is timed on the $trial_label"
      continue
    }
    set trial_values [dict get $trial $port]
    set bound [expr {[lindex $reference_values 4] || [lindex $trial_values 4]}]
    foreach check_name $checks reference_value [lrange $reference_values 0 3] trial_value [lrange $trial_values 0 3] {
      if {$reference_value eq "-" && $trial_value eq "-"} continue
      set key [list [bus_base $port] $check_name]
      foreach {side value} [list reference $reference_value trial $trial_value] {
        if {$value ne "-" && (![dict exists $groups $key $side] || $value < [dict get $groups $key $side])} {
          dict set groups $key $side $value
        }
      }
      if {$reference_value eq "-"} continue
      set difference [expr {$trial_value eq "-" ? 1e9 : $trial_value - $reference_value}]
      if {$skip_bounds && $bound && $check_name in {input_setup output_setup}} {
        lappend bounded [format "%s %s %+.1f" $port $check_name $difference]
        continue
      }
      if {![dict exists $groups $key most] || $difference > [dict get $groups $key most]} { dict set groups $key most $difference }
      if {![dict exists $groups $key least] || $difference < [dict get $groups $key least]} { dict set groups $key least $difference }
      lappend differences [list $difference $port $check_name $reference_value $trial_value]
      if {$difference > $optimism_margin} { lappend optimistic "$port $check_name" }
    }
  }

  puts "\nport slacks in ps, $title: worst of each group, $reference_label and $trial_label"
  puts [format "%-10s %-13s %9s %9s %10s %10s %10s" group check $reference_label $trial_label difference "most bit" "least bit"]
  foreach key [lsort [dict keys $groups]] {
    set row [lmap side {reference trial} { expr {[dict exists $groups $key $side] ? [format %.1f [dict get $groups $key $side]] : "-"} }]
    lappend row [expr {"-" in $row ? "-" : [format %+.1f [expr {[lindex $row 1] - [lindex $row 0]}]]}]
    foreach extreme {most least} {
      lappend row [expr {[dict exists $groups $key $extreme] ? [format %+.1f [dict get $groups $key $extreme]] : "-"}]
    }
    puts [format "%-10s %-13s %9s %9s %10s %10s %10s" {*}$key {*}$row]
  }

  puts "\nmost optimistic ports of the $trial_label, $trial_label minus $reference_label"
  foreach entry [lrange [lsort -real -decreasing -index 0 $differences] 0 7] {
    lassign $entry difference port check_name reference_value trial_value
    set trial_value [expr {$trial_value eq "-" ? "-" : [format %.1f $trial_value]}]
    puts [format "  %-16s %-13s %s %9.1f  %s %9s  %+.1f" $port $check_name $reference_label $reference_value $trial_label $trial_value $difference]
  }
  foreach entry $bounded { puts "NOTE  set_max_delay bound, not compared: $entry" }
  if {[llength $differences]} {
    set sorted [lsort -real -index 0 $differences]
    lassign [lindex $sorted end] most most_port most_check
    lassign [lindex $sorted 0] least least_port least_check
    puts [format "NOTE  range, %s: %s minus %s from %+.1f ps (%s %s) to %+.1f ps (%s %s), positive is optimistic" \
      $title $trial_label $reference_label $least $least_port $least_check $most $most_port $most_check]
  }
  check [expr {![llength $optimistic]}] \
    "$title: no $trial_label slack more than $optimism_margin ps better than $reference_label ([llength $optimistic] over: [lrange $optimistic 0 5])"
}

# check_setup's findings as {heading name}, with the counts left out.
proc setup_findings {} {
  set findings {}
  set heading ""
  foreach line [split [quoted {check_setup -verbose} 0] \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      puts $line
      regsub {There (are|is) \d+ } $heading {} heading
    } elseif {[regexp {^\s+(\S.*)$} $line -> name]} {
      lappend findings [list $heading $name]
    } elseif {[string trim $line] ne ""} {
      lappend findings [list $line ""]
    }
  }
  return $findings
}

switch $step {

  reference {
    # COMMITTED CONSTRAINTS ON THE SAME NETLIST
    # Whatever check_setup finds under the committed constraints belongs to them. The hand-off SDC
    # must add nothing, and its port slacks are set beside theirs. In shift the committed
    # constraints take the clock gates' case of the views, as the SDC writer adds it. A step that
    # names no corner times SS.
    set mode $env(CHECK_MODE)
    set corner [expr {[info exists env(CHECK_CORNER)] && $env(CHECK_CORNER) ne "" ? $env(CHECK_CORNER) : "SS"}]
    foreach lef $lef_files { read_lef $lef }
    foreach library [corner_libraries $corner] { read_liberty $library }
    link_netlist [view mre.v] mre
    read_spef [view [expr {$corner eq "FF" ? "mre_min.spef" : "mre_max.spef"}]]
    set ::handoff_view 1
    set ::clock_tree_built 1
    if {$mode eq "shift"} { read_sdc flow/handoff_gates.sdc }
    read_sdc constraints/mre_$mode.sdc
    set_propagated_clock [all_clocks]
    set file [open $output/reference_$mode.setup w]
    puts $file [setup_findings]
    close $file
    set file [open $output/reference_${mode}_$corner.slacks w]
    puts $file [port_slacks]
    close $file
    check 1 "committed constraints of $mode timed at $corner"
  }

  views {
    # LEF AND LIBERTY TOGETHER
    foreach lef $lef_files { read_lef $lef }
    read_lef [view mre.lef]
    set master [[ord::get_db] findMaster mre]
    check [expr {$master ne "NULL"}] "mre.lef gives the macro mre"
    if {$master eq "NULL"} finish
    set width [$master getWidth]
    set height [$master getHeight]
    set lef_pins {}
    set placement {}
    set supplies {}
    foreach terminal [$master getMTerms] {
      set name [$terminal getName]
      set layers {}
      set sides {}
      foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $layers} { lappend layers $layer }
          if {[$box xMin] == 0} { lappend sides W }
          if {[$box xMax] == $width} { lappend sides E }
          if {[$box yMin] == 0} { lappend sides S }
          if {[$box yMax] == $height} { lappend sides N }
        }
      }
      if {[$terminal getSigType] in {POWER GROUND}} {
        dict set supplies $name [list [$terminal getSigType] [llength [$terminal getMPins]] $layers]
        continue
      }
      dict set lef_pins $name [string tolower [$terminal getIoType]]
      dict set placement $name [list [lsort -unique $sides] $layers]
    }

    foreach {net type} {VDD POWER VSS GROUND} {
      check [expr {[dict exists $supplies $net] && [lindex [dict get $supplies $net] 0] eq $type
                   && [lindex [dict get $supplies $net] 2] eq "M9" && [lindex [dict get $supplies $net] 1] > 0}] \
        "$net is a $type pin on M9 alone: [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : "missing"}]"
    }

    set one_side 1
    set counts {}
    dict for {name where} $placement {
      lassign $where sides layers
      if {[llength $sides] != 1 || [llength $layers] != 1} {
        set one_side 0
        puts "pin $name: sides {$sides} layers {$layers}"
      }
      dict incr counts "$sides $layers"
    }
    check $one_side "every signal pin lies on one edge and one layer"
    puts "signal pins by side and layer"
    dict for {where count} $counts { puts [format "  %-2s %-3s %4d" {*}$where $count] }

    # Side of each interface as the floorplan places it
    set sides_wanted {smp_ W mrg_ E cfg_ S scan_ S}
    set misplaced {}
    dict for {name where} $placement {
      dict for {prefix side} $sides_wanted {
        if {[string match $prefix* $name] && [lindex $where 0] ne $side} { lappend misplaced $name }
      }
    }
    check [expr {![llength $misplaced]}] "sample pins west, merged east, register port and scan south ([llength $misplaced] off)"

    # Every model names its cell mre, so the timer takes the later ones for corners of the first
    # and reports each arc that a mode lacks. That is expected here.
    suppress_message STA 1111
    foreach run {func_SS func_TT func_FF shift_SS shift_TT shift_FF} {
      read_liberty [view mre_$run.lib]
      set cell [get_lib_cells -quiet mre_$run/mre]
      check [expr {[llength $cell] == 1}] "mre_$run.lib gives the cell mre"
      if {![llength $cell]} continue
      set pins [liberty_pins [lindex $cell 0]]
      set differ [lmap name [lsort -unique [concat [dict keys $pins] [dict keys $lef_pins]]] {
        if {[dict exists $pins $name] && [dict exists $lef_pins $name]
            && [dict get $pins $name] eq [dict get $lef_pins $name]} continue
        set name
      }]
      check [expr {![llength $differ]}] "mre_$run.lib and mre.lef have the same pins and directions ([dict size $pins] pins, [llength $differ] differ [lrange $differ 0 9])"
    }

    # NETLIST PORTS AND CELLS
    foreach library $slow_libraries { read_liberty $library }
    link_netlist [view mre.v] mre
    set netlist_pins {}
    foreach port [get_ports *] { dict set netlist_pins [get_full_name $port] [get_property $port direction] }
    set differ [lmap name [lsort -unique [concat [dict keys $netlist_pins] [dict keys $lef_pins]]] {
      if {[dict exists $netlist_pins $name] && [dict exists $lef_pins $name]
          && [dict get $netlist_pins $name] eq [dict get $lef_pins $name]} continue
      set name
    }]
    check [expr {![llength $differ]}] "mre.v and mre.lef have the same ports and directions ([dict size $netlist_pins] ports, [llength $differ] differ [lrange $differ 0 9])"
    set without_liberty [lmap instance [get_cells *] { if {[$instance liberty_cell] ne "NULL"} continue; get_full_name $instance }]
    check [expr {![llength $without_liberty]}] "every instance in mre.v has a Liberty cell ([llength [get_cells *]] instances, [llength $without_liberty] without [lrange $without_liberty 0 4])"
    set physical [get_cells -quiet -filter "ref_name =~ TAPCELL* || ref_name =~ FILLER* || ref_name =~ DECAP*" *]
    check [expr {![llength $physical]}] "mre.v holds no physical cells ([llength $physical])"
  }

  lvs {
    # LVS NETLIST
    # Taps, fill and decaps have a LEF view only, so the netlist links against the LEF masters.
    foreach lef $lef_files { read_lef $lef }
    foreach library $slow_libraries { read_liberty $library }
    read_verilog [view mre_lvs.v]
    set text [quoted {link_design mre}]
    # The macros' Liberty has no supply pins, so their VDD and VSS connections are not found there.
    regsub -all -line {^\[WARNING ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)\S* has no liberty cell\.$} $text {} text
    regsub -all -line {^\[WARNING STA-0201\] .* instance \S+\.u_macro  port (VDD|VSS) not found\.$} $text {} text
    check [expr {![regexp {WARNING|ERROR} $text]}] "mre_lvs.v links as mre, with only physical cells lacking Liberty"
    set block [ord::get_db_block]
    set physical 0
    foreach instance [$block getInsts] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$instance getMaster] getName]]} { incr physical }
    }
    check [expr {$physical > 0}] "mre_lvs.v holds the physical cells ($physical)"
    set supply_ports {}
    foreach name {VDD VSS} {
      if {[$block findBTerm $name] ne "NULL"} { lappend supply_ports $name }
    }
    check [expr {[llength $supply_ports] == 2}] "mre_lvs.v has the supply ports VDD and VSS: $supply_ports"
    # The reader drops those macro supply connections, so the connections are counted in the text.
    set source [open [view mre_lvs.v]]
    set text [read $source]
    close $source
    set instances [llength [$block getInsts]]
    foreach net {VDD VSS} {
      set connected [regexp -all "\\.$net\\($net\\)" $text]
      check [expr {$connected == $instances}] "$net reaches every instance in mre_lvs.v ($connected of $instances)"
    }
  }

  timing {
    # FLAT NETLIST AT ONE CORNER
    set mode $env(CHECK_MODE)
    set corner $env(CHECK_CORNER)
    foreach lef $lef_files { read_lef $lef }
    foreach library [corner_libraries $corner] { read_liberty $library }
    link_netlist [view mre.v] mre

    # Parasitics
    # A driver whose net has no load has no wire and so no parasitics, and is left out.
    set spef [view [expr {$corner eq "FF" ? "mre_min.spef" : "mre_max.spef"}]]
    read_spef $spef
    set text [quoted {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      check 0 "[file tail $spef]: annotation report read"
      finish
    }
    set loaded {}
    foreach line [split $text \n] {
      if {![regexp {^\s+(\S+/\S+)\s*$} $line -> driver]} continue
      set pin [get_pins -quiet $driver]
      if {![llength $pin]} { lappend loaded $driver; continue }
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
      if {[llength $loads] || [llength $ports]} { lappend loaded $driver }
    }
    check [expr {![llength $loaded] && $partial == 0}] \
      "[file tail $spef]: every loaded net annotated ($unannotated drivers without a load, [llength $loaded] loaded unannotated, $partial partial)"

    # Constraints
    set sdc [view mre_${mode}_$corner.sdc]
    read_constraints $sdc [file tail $sdc]

    # Constants
    # In shift the SDC holds SE of every clock gate at 0 against the 1 from scan_en, and the timer
    # warns once for each such pin as it propagates the constants. No other warning may come.
    set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter is_clock_gate *] -filter "name == SE"]
    set values {}
    set text [quoted {foreach pin $gate_enables { lappend values [sta::pin_sim_logic_value $pin] }}]
    set held [llength [lsearch -all $values 0]]
    set overrides [regexp -all -line {STA-1521\] propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$} $text]
    set others [expr {[regexp -all -line {WARNING|ERROR} $text] - $overrides}]
    check [expr {$others == 0 && $overrides == ($mode eq "shift" ? $held : 0)}] \
      "[file tail $sdc]: SE at 0 on $held of [llength $gate_enables] clock gates, $overrides warnings for them and $others others"

    set findings [setup_findings]
    set reference_file $output/reference_$mode.setup
    if {![file exists $reference_file]} {
      check 0 "check_setup findings of constraints/mre_$mode.sdc are present"
      finish
    }
    set source [open $reference_file]
    set reference {}
    foreach finding [read $source] { dict set reference $finding 1 }
    close $source
    set added {}
    foreach finding $findings {
      if {![dict exists $reference $finding]} { lappend added $finding }
    }
    check [expr {![llength $added]}] \
      "[file tail $sdc]: check_setup finds nothing beyond the committed constraints ([llength $findings] findings, [llength $added] new [lrange $added 0 4])"

    # Registers and endpoints
    # Every register that a clock reaches must see both of its edges, and in shift no endpoint may go
    # unconstrained. In func the committed constraints leave the D pins of the two reset
    # synchronizers' first flops unconstrained, and the findings above hold the SDC to those.
    set unconstrained [llength [lsearch -all -glob -index 0 $findings "unconstrained endpoint*"]]
    if {$mode eq "shift"} {
      check [expr {$unconstrained == 0}] "[file tail $sdc]: no unconstrained endpoint ($unconstrained)"
    }
    set untimed 0
    dict for {clock counts} [registers_by_clock] {
      lassign $counts reached timed
      puts [format "NOTE  %-10s %5d register clock pins, %5d with both edges" $clock $reached $timed]
      incr untimed [expr {$reached - $timed}]
    }
    check [expr {$untimed == 0}] "[file tail $sdc]: every register sees both edges of its clock ($untimed do not)"
    puts [format "NOTE  worst slack in %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    set slacks [port_slacks]
    set file [open $output/flat_${mode}_$corner.slacks w]
    puts $file $slacks
    close $file
    puts "NOTE  port slacks written to $output/flat_${mode}_$corner.slacks"

    # Stand-alone against committed
    # The timer takes a reference pin's late arrival for every -max delay and its early arrival for
    # every -min delay, and the hand-off SDC writes the same two arrivals of the same reference
    # register as numbers. The two should therefore match, apart from where the router's arrivals
    # differ from this timer's. Both SDCs are held to each other at SS and FF, the corners of the
    # setup and hold limits. The set_max_delay bounds are compared too, because a bound from a port
    # counts that port's input delay in the same way under both.
    if {$corner in {SS FF}} {
      set reference [read_slacks $output/reference_${mode}_$corner.slacks \
        "port slacks under constraints/mre_$mode.sdc at $corner"]
      compare_slacks "$mode at $corner" $reference committed $slacks hand-off
    }
  }

  model {
    # LIBERTY MODEL IN A WRAPPER
    set mode $env(CHECK_MODE)
    set corner $env(CHECK_CORNER)
    foreach lef $lef_files { read_lef $lef }
    read_lef [view mre.lef]
    foreach library [corner_libraries $corner] { read_liberty $library }
    read_liberty [view mre_${mode}_$corner.lib]
    set cell [lindex [get_lib_cells mre_${mode}_$corner/mre] 0]

    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set name [get_name $port]
      set range [expr {[$port is_bus] ? [regsub {^[^\[]*} [$port bus_name] {}] : ""}]
      lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
      lappend connections ".$name\($name\)"
    }
    $ports finish
    set wrapper $output/wrapper_${mode}_$corner.v
    set file [open $wrapper w]
    puts $file "module mre_wrapper ([join [lmap connection $connections { regsub {^\.(\w+).*} $connection {\1} }] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  mre u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    link_netlist $wrapper mre_wrapper

    # The model carries no inner pins, so exceptions on them are left out of its copy of the SDC.
    set sdc [view mre_${mode}_$corner.sdc]
    set source [open $sdc]
    set lines [split [read $source] \n]
    close $source
    set model_sdc $output/model_${mode}_$corner.sdc
    set file [open $model_sdc w]
    foreach line $lines {
      if {![string match *get_pins* $line]} { puts $file $line }
    }
    close $file
    read_constraints $model_sdc "[file tail $sdc] on the model"

    set model [port_slacks]

    # COMPARISON WITH THE FLAT NETLIST
    # A set_max_delay -ignore_clock_latency bound counts the path alone, while the model's setup arc
    # from the same port also holds the clock latency inside the block. Where the worst setup path
    # of a port ends at such a bound (the resets, and in func the chain input that enters the
    # register port's chain), the two slacks differ by about that latency, so the port is listed
    # but not held to the margin.
    set flat [read_slacks $output/flat_${mode}_$corner.slacks "flat port slacks of $mode at $corner"]
    compare_slacks "$mode at $corner" $flat flat $model model 1
  }
}

finish
