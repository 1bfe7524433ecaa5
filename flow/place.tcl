source flow/setup.tcl
read_db $build_dir/floorplan.odb
read_sdc $flow_sdc
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT
# A first pass without the pins, then the pins follow their logic and the cells settle again.
global_placement -skip_io -density $placement_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -timing_driven -routability_driven -density $placement_density

# SCAN CHAINS
# Chains are ordered by where the flops now stand, and their ports then follow them.
source flow/scan_stitch.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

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
