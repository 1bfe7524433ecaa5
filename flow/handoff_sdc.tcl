source flow/kit.tcl
source flow/settings.tcl
set_thread_count $threads
set mode $env(FLOW_MODE)
set corner $env(FLOW_CORNER)
set handoff_dir $build_dir/handoff
set sdc_file constraints/mre_$mode.sdc

# LAYOUT AT ONE CORNER
foreach lef $lef_files { read_lef $lef }
foreach library [corner_libraries $corner] { read_liberty $library }
read_db $build_dir/final.odb
read_spef $handoff_dir/[expr {$corner eq "FF" ? "mre_min.spef" : "mre_max.spef"}]

# RECORDED COMMANDS
# Each constraint command is wrapped, so that a call made from the constraint files themselves is
# kept with its source line and its objects by name. Calls from inside procedures are not kept.
set recorded {}
set reference {}

proc object_words {value} {
  set types {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells Instance get_cells Net get_nets}
  set names {}
  set getter ""
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type] || ![dict exists $types $type]} { return "" }
    if {$getter ne "" && $getter ne [dict get $types $type]} { error "mixed objects in one argument: $value" }
    set getter [dict get $types $type]
    lappend names [get_full_name $item]
  }
  if {$getter eq ""} { return "" }
  if {$getter eq "get_ports"} { set names [bus_names $names] }
  return "\[$getter [list [join $names]]\]"
}

# A whole bus is written as name[*].
proc bus_names {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict incr bits $bus }
  }
  set written {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $bits $bus] == [llength [get_ports -quiet $bus\[*\]]]} {
      if {"$bus\[*\]" ni $written} { lappend written $bus\[*\] }
    } else {
      lappend written $name
    }
  }
  return $written
}

# REFERENCE REGISTER
# {pin early late}: the register that the committed constraints take as their -reference_pin, and
# the early and late arrival of the clock's rising edge there, with the derates in place. It is
# found as sign-off finds it. Every register that the clock reaches counts on its own active edge,
# latches and falling-edge registers too, at the midpoint of its early and late arrival. Macros
# and cells with a clock output are left out. The rising-edge register nearest the mean of those
# midpoints wins, and the first by name among equals.
proc reference_arrival {clock_name} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} { set_propagated_clock $clock }
  }
  set macro_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} { lappend macro_masters [$master getName] }
    }
  }

  set clock [lindex [get_clocks $clock_name] 0]
  set edge_times [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  set sinks {}
  foreach {source mark edge_time} [list rise ^ [lindex $edge_times 0] fall v [lindex $edge_times 1]] {
    foreach pin [all_registers -${source}_clock $clock -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell ref_name] in $macro_masters} continue
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
      with_output_to_variable text [list report_arrival -digits 6 $pin]
      set head "($clock_name $mark) r "
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] {%[^:]:%s f %[^:]:%s} \
            rise_early rise_late fall_early fall_late] != 4} {
        error "no arrival of $clock_name $source at [get_full_name $pin]: $text"
      }
      set times [lmap time [list $rise_early $rise_late $fall_early $fall_late] {
        expr {[string is double -strict $time] ? $time - $edge_time : ""}
      }]
      lassign $times rise_early rise_late fall_early fall_late
      if {($rise_early ne "") == ($fall_early ne "")} {
        error "$clock_name $source reaches [get_full_name $pin] on no single edge: $text"
      }
      set upright [expr {$source eq "rise" && $rise_early ne ""}]
      set early [expr {$rise_early ne "" ? $rise_early : $fall_early}]
      set late [expr {$rise_late ne "" ? $rise_late : $fall_late}]
      dict set sinks [get_full_name $pin] [list [expr {($early + $late) / 2}] $early $late $upright]
    }
  }
  if {![dict size $sinks]} { error "$clock_name reaches no register" }

  set mean [expr {[tcl::mathop::+ {*}[lmap entry [dict values $sinks] { lindex $entry 0 }]] / [dict size $sinks]}]
  set ranked {}
  dict for {name entry} $sinks {
    lassign $entry midpoint early late upright
    if {$upright} { lappend ranked [list [expr {abs($midpoint - $mean)}] $name $early $late] }
  }
  if {![llength $ranked]} { error "$clock_name reaches no register on its rising edge" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name early late
  puts [format "%s: %d registers, mean %.3f ps, reference %s at %.3f:%.3f ps" \
    $clock_name [dict size $sinks] $mean $name $early $late]
  return [list $name $early $late]
}

# PORT DELAYS
# -reference_pin PIN counts the delay from the clock's arrival at PIN, and the timer takes that
# arrival late for every -max delay and early for every -min delay, on outputs as on inputs. A plain
# number can't follow the derate, so each side takes the reference register's own arrival. The
# midpoint left the ports up to 26 ps off the committed constraints at SS.
proc port_delay {command words} {
  global reference
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} { return [list $words] }
  set words [lreplace $words $index [expr {$index + 1}]]
  set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
  if {![dict exists $reference $clock]} { dict set reference $clock [reference_arrival $clock] }
  lassign [dict get $reference $clock] pin early late

  # One delay for both sides becomes two, since each side takes its own arrival
  set sides [lmap side {-max -min} { if {$side ni $words} continue; set side }]
  if {[llength $sides] == 1} {
    set commands [list $words]
  } else {
    set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
    set sides {-max -min}
    set commands [list [linsert $words 1 -max] [linsert $words 1 -min]]
  }

  set resolved {}
  foreach side $sides command_words $commands {
    set position 1
    while {[string match -* [lindex $command_words $position]] && ![string is double [lindex $command_words $position]]} {
      incr position [expr {[lindex $command_words $position] in {-clock} ? 2 : 1}]
    }
    set delay [lindex $command_words $position]
    if {$command eq "set_input_delay"} {
      set delay [expr {$delay + ($side eq "-max" ? $late : $early)}]
    } else {
      set delay [expr {$delay - ($side eq "-max" ? $late : $early)}]
    }
    lappend resolved [lreplace $command_words $position $position [format %.1f $delay]]
  }
  return $resolved
}

proc record {command real args} {
  global recorded
  if {[info level] == 1} {
    set site {}
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source"} {
        set site [list [dict get $frame file] [dict get $frame line]]
        break
      }
    }
    set words [list $command]
    foreach argument $args {
      set objects [object_words $argument]
      lappend words [expr {$objects ne "" ? $objects : $argument}]
    }
    set commands [list $words]
    if {$command in {set_input_delay set_output_delay}} { set commands [port_delay $command $words] }
    foreach command_words $commands { lappend recorded [list $site $command_words] }
  }
  uplevel 1 [list $real {*}$args]
}

set sdc_commands {
  set_units create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_propagated_clock set_clock_gating_check set_input_delay set_output_delay
  set_load set_driving_cell set_input_transition set_max_transition set_max_capacitance set_max_fanout
  set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_disable_timing
  set_timing_derate set_sense set_clock_sense set_logic_zero set_logic_one set_ideal_network group_path
}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::real_$command
  interp alias {} ::$command {} record $command ::real_$command
}

# CONSTRAINTS AFTER THE TREE
# The file is sourced rather than read by read_sdc, whose own lines run past any Tcl wrapper.
# The views are timed with the kit's Liberty as it stands, under which the clock gates need a case
# of their own in shift, set ahead of the constraints so that the mean arrivals that the port
# delays take count the registers behind the gates. The layout tool and sign-off pass the rising
# edge through a gate held open, so the committed constraints leave it out.
set ::handoff_view 1
set ::clock_tree_built 1
if {$mode eq "shift"} { source flow/handoff_gates.sdc }
source $sdc_file

# WRITING
# A comment block right above a command goes with it, and so does the label at the head of its
# paragraph, each written once.
proc source_lines {file} {
  global source_text
  if {![info exists source_text($file)]} {
    set channel [open $file]
    set source_text($file) [split [read $channel] \n]
    close $channel
  }
  return $source_text($file)
}

proc comments_above {lines line} {
  set comments {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match #* $text]} break
    set comments [linsert $comments 0 $text]
  }
  return $comments
}

proc paragraph_start {lines line} {
  set index [expr {$line - 1}]
  while {$index > 0 && [string trim [lindex $lines [expr {$index - 1}]]] ne ""} { incr index -1 }
  return [expr {$index + 1}]
}

proc written_word {word} {
  if {[regexp {^\[get_\w+ .*\]$} $word]} { return $word }
  return [list $word]
}

set output [open $handoff_dir/mre_${mode}_$corner.sdc w]
puts $output "# Generated by flow/handoff_sdc.tcl from $sdc_file, for the $corner corner alone."
set written_lines {}
set paragraph {}
set sdc_body {}
foreach entry $recorded {
  lassign $entry site words
  lassign $site file line
  set lines [source_lines $file]
  set start [paragraph_start $lines $line]
  if {[list $file $start] ne $paragraph} {
    set paragraph [list $file $start]
    append sdc_body \n
    set own [comments_above $lines $line]
    set head {}
    for {set index [expr {$start - 1}]} {[string match #* [string trim [lindex $lines $index]]]} {incr index} {
      lappend head [string trim [lindex $lines $index]]
    }
    if {[llength $head] && [lindex $own 0] ne [lindex $head 0]} { append sdc_body [join $head \n] \n }
  }
  if {[list $file $line] ni $written_lines} {
    lappend written_lines [list $file $line]
    foreach comment [comments_above $lines $line] { append sdc_body $comment \n }
  }
  append sdc_body [join [lmap word $words { written_word $word }]] \n
}

puts $output "# Port delays count from the clock ports and include the clock arrival at the reference register"
puts $output "# of the committed constraints at $corner, so another corner needs its own file. Every -max delay"
puts $output "# takes the late arrival and every -min delay the early one. Arrivals in ps:"
puts $output [format "#   %-10s %7s %7s  %s" clock early late register]
dict for {clock entry} $reference {
  lassign $entry pin early late
  puts $output [format "#   %-10s %7.1f %7.1f  %s" $clock $early $late $pin]
}
puts -nonewline $output $sdc_body

puts $output "\n# CLOCK TREES"
puts $output "# The trees are built, so every clock is timed through its own."
puts $output "set_propagated_clock \[get_clocks [list [lmap clock [all_clocks] { get_name $clock }]]\]"
close $output
