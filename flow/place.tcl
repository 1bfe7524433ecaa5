source flow/setup.tcl
read_db $build_dir/floorplan.odb
read_sdc $flow_sdc
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# PINS
# Every signal pin stands where release 1.0 put it, so that a new netlist never moves a pin that
# the chip is already wired to. A port missing from the file, or a row naming no port, stops here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source [open $pin_places]
set places [dict create]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 7} { error "pins: $pin_places: cannot read the row '$line'" }
  if {[dict exists $places [lindex $line 0]]} { error "pins: $pin_places names [lindex $line 0] twice" }
  dict set places [lindex $line 0] [lrange $line 1 end]
}
close $source

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
set unplaced [lmap name $ports { if {[dict exists $places $name]} continue; set name }]
set unknown [lmap name [dict keys $places] { if {$name in $ports} continue; set name }]
if {[llength $unplaced] || [llength $unknown]} {
  error "pins: $pin_places has no place for [llength $unplaced] ports ([lrange $unplaced 0 9]) and names [llength $unknown] ports that the netlist lacks ([lrange $unknown 0 9])"
}

dict for {name place} $places {
  lassign $place direction layer x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {[string tolower [$bterm getIoType]] ne $direction} {
    error "pins: $name is [string tolower [$bterm getIoType]] in the netlist and $direction in $pin_places"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set placed [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / double($dbu)}] }]]
  if {[llength [$bterm getBPins]] != 1 || $placed ne [list $layer {*}[lmap value [lrange $place 2 end] { format %.3f $value }]]} {
    error "pins: $name stands at {$placed}, not at {$layer [lrange $place 2 end]} as $pin_places gives"
  }
}
puts "pins: [dict size $places] signal pins placed from $pin_places"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

# SCAN CHAINS
# The chains are numbered by where their flops stand and never by the scan ports, which stay
# where release 1.0 put them.
source flow/scan_stitch.tcl

# ELECTRICAL REPAIR
# Until the stitch, each SI pin read its own flop's QN, and timing-driven placement buffered those
# loops like any other load. The stitch moved every SI pin onto its chain, which left the inverters
# that fed them driving nothing, so they are removed here, and any driver that then drives nothing.
set block [ord::get_db_block]
set removed {}
while 1 {
  set unloaded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
    }
    if {$outputs && !$used} { lappend unloaded $inst }
  }
  if {[llength $unloaded] == 0} break
  foreach inst $unloaded {
    lappend removed [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets { odb::dbNet_destroy $net }
  }
}
puts "place: [llength $removed] cells without loads removed after the stitch: [join $removed]"

# Every switching port gets a buffer of its own, which sign-off asks for.
buffer_ports
estimate_parasitics -placement
repair_design

# PORT BUFFERS
# Later repair may take out a port's buffer as a step in rebuilding its path, so every signal
# port ends up with exactly one buffer, which is then left alone by every later step. An input
# that nothing reads (cfg_wdata[31:11]) gets none, because that buffer would drive nothing.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_name $source] }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} continue
  set buffer ""
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
    }
  } else {
    set drivers [$net getITerms]
    if {[llength $drivers] == 1 && [string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $drivers 0] getInst]
    }
  }
  if {$buffer eq ""} {
    set name "port_[regsub -all {[][]} [$bterm getName] _]"
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $name -net_name $name]
    set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  }
  $buffer setDoNotTouch 1
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place
