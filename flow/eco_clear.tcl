source flow/setup.tcl
read_db $build_dir/final.odb
read_sdc $flow_sdc
set_parasitics

set eco_dir $env(ECO_BUILD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} { return [string map {\\ ""} [$object getName]] }

proc find_inst {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] { if {[string match $pattern [plain_name $inst]]} { lappend found $inst } }
  if {[llength $found] != 1} { error "eco: [llength $found] instances match $pattern" }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { return $pin } }
  return ""
}

proc input_pins {inst} {
  return [lmap pin [$inst getITerms] { if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue; set pin }]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# HELD LAYERS
# The change may rewire only nets whose wires lie on M1 to M4, since V4 and everything above
# stay as in the base.
proc upper_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set count 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set level [[$via getBottomLayer] getRoutingLevel]
      if {$level >= 4} { incr count }
    } elseif {[[$shape getTechLayer] getRoutingLevel] >= 5} {
      incr count
    }
  }
  return $count
}

set changed [dict create]
proc touch {net} {
  global changed
  if {[upper_shapes $net]} { error "eco: [plain_name $net] has wires on V4 or above, which the change must not move" }
  dict set changed [plain_name $net] $net
}

# TAPS
# A port's signal is taken after its buffers and hold buffers, where it has the most delay, on
# the last net of the chain that stays below M5.
proc port_chain {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set chain {}
  for {set depth 0} {$depth < 6} {incr depth} {
    set loads [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $loads] != 1} break
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm Y] getNet]
    lappend chain $net
  }
  return $chain
}

# Where every net of that chain reaches M5, the net nearest the port through buffers and
# inverters whose wires stay below M5, with its polarity (1 where it carries the port inverted).
proc port_tap {port} {
  global block
  foreach net [lreverse [port_chain $port]] { if {[upper_shapes $net] == 0} { return [list $net 0] } }
  set nodes [list [list [[$block findBTerm $port] getNet] 0]]
  for {set index 0} {$index < [llength $nodes] && $index < 128} {incr index} {
    lassign [lindex $nodes $index] net inverted
    if {[upper_shapes $net] == 0} { return [list $net $inverted] }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![$pin isInputSignal] || ![regexp {^(BUF|INV)} $master]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nodes [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
    }
  }
  error "eco: every net behind $port reaches M5 or above"
}

# The existing gate of the given master whose inputs are one net of each class, in any order.
proc find_gate {pattern classes} {
  set found {}
  foreach net [lindex $classes 0] {
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![regexp $pattern [[$inst getMaster] getName]]} continue
      set inputs [lmap input [input_pins $inst] { $input getNet }]
      if {[llength $inputs] != [llength $classes]} continue
      set left $inputs
      set matched 1
      foreach class $classes {
        set index -1
        foreach candidate $class {
          set index [lsearch -exact $left $candidate]
          if {$index >= 0} break
        }
        if {$index < 0} { set matched 0; break }
        set left [lreplace $left $index $index]
      }
      if {$matched} { lappend found [[$inst findITerm Y] getNet] }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} { error "eco: [llength $found] gates $pattern on [lmap class $classes { lmap net $class { plain_name $net } }]" }
  return [lindex $found 0]
}

# Every net of the buffer tree behind a port, since repair may split its fanout over buffers.
proc tree {port} {
  global block
  set nets [list [[$block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach pin [[lindex $nets $index] getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
    }
  }
  return $nets
}

# The base's gate as find_gate gives it where it is unique and its output stays below M5, or "".
proc existing {pattern classes} {
  foreach class $classes { if {[llength $class] == 0 || "" in $class} { return "" } }
  if {[catch {find_gate $pattern $classes} net] || [upper_shapes $net]} { return "" }
  return $net
}

proc flop_qn {pattern} { return [[[find_inst $pattern] findITerm QN] getNet] }


# SPARE GATES
# Every free spare gate of the base, by cluster. A function goes to the nearest gate that can
# make it, and a gate of another kind costs 15 um more than one of its own.
set spares {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![regexp {^(spare_\d+)_} $name -> cluster] || [string match *_tie* $name] || [string match *_flop $name]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} continue
  lappend spares [list $inst [regsub {_ASAP7.*} [[$inst getMaster] getName] ""] $cluster]
}
puts "eco: [llength $spares] free spare gates"

# Pins of each kind of spare for each function, and the level on its unused inputs.
set forms [dict create \
  NAND2 {{NAND2x1 {A B} {} 0} {OAI22x1 {A1 B1} {A2 B2} low}} \
  NOR2 {{NOR2x1 {A B} {} 0} {AOI22x1 {A1 B1} {A2 B2} high}} \
  INV {{INVx1 {A} {} 0} {NAND2x1 {A} {B} high} {NOR2x1 {A} {B} low} {XOR2x1 {A} {B} high}}]
set substitute_cost 15.0

set used {}
set replaced {}
set report_lines {}
proc spare_function {function name anchor inputs} {
  global block dbu spares forms substitute_cost used report_lines
  set best ""
  set best_cost 1e9
  foreach spare $spares {
    lassign $spare inst master cluster
    if {$inst in $used} continue
    set exact 1
    foreach form [dict get $forms $function] {
      if {[lindex $form 0] eq $master} {
        lassign [centre $inst] x y
        set cost [expr {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1]) / $dbu + ($exact ? 0 : $substitute_cost)}]
        if {$cost < $best_cost} { set best_cost $cost; set best [list $inst $form $cluster] }
      }
      set exact 0
    }
  }
  if {$best eq ""} { error "eco: no spare left for $function $name" }
  lassign $best inst form cluster
  lassign $form master pins unused level
  lappend used $inst
  $inst setDoNotTouch 0
  set low [$block findNet ${cluster}_tie_low]
  set high [$block findNet ${cluster}_tie_high]
  foreach tie [list $low $high] { $tie setDoNotTouch 0; touch $tie }
  foreach pin [input_pins $inst] { $pin disconnect }
  foreach pin $pins net $inputs { [$inst findITerm $pin] connect $net }
  foreach pin $unused { [$inst findITerm $pin] connect [expr {$level eq "high" ? $high : $low}] }
  set output [odb::dbNet_create $block eco_$name]
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  foreach tie [list $low $high] { $tie setDoNotTouch 1 }
  foreach net $inputs { touch $net }
  touch $output
  lassign [centre $inst] x y
  lappend report_lines [format "%-14s %-5s %-24s %-8s at %7.2f %7.2f, %5.1f um from its anchor" \
    eco_$name $function [plain_name $inst] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1]) / $dbu}]]
  return $output
}

proc anchor_of {nets {extra {}}} {
  set points $extra
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver ne ""} { lappend points [centre [$driver getInst]] }
  }
  set x 0
  set y 0
  foreach point $points { incr x [lindex $point 0]; incr y [lindex $point 1] }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc gate {function name args} {
  return [spare_function $function $name [anchor_of $args] $args]
}

# A port's level at a tap, through a spare inverter where the tap carries it inverted.
proc port_level {port} {
  lassign [port_tap $port] net inverted
  if {!$inverted} { return $net }
  return [gate INV [string map {[ _ ] {}} $port] $net]
}

# ACCESS AND ADDRESS DECODES
# The register port's own gates where they can be found below M5, otherwise spares on taps of the
# ports, since the timing repair of a base may remap or rebuffer a decode.
set write_enable [port_level cfg_we]
set data_0 [port_level cfg_wdata\[0\]]
set data_1 [port_level cfg_wdata\[1\]]
set ack_n [flop_qn {u_regs.ack$*}]

set access [existing {^AND2} [list [list $ack_n] [tree cfg_req]]]
if {$access eq ""} { set access [gate INV access [gate NAND2 access_n [port_level cfg_req] $ack_n]] }
set read_enable [existing {^AND2} [list [list [existing {^INV} [list [tree cfg_we]]]] [list $access]]]
if {$read_enable eq ""} { set read_enable [gate NOR2 read_enable [gate INV access_inverted $access] $write_enable] }
set address_32_zero [existing {^NOR2} [list [tree cfg_addr\[3\]] [tree cfg_addr\[2\]]]]
if {$address_32_zero eq ""} {
  set address_32_zero [gate NOR2 address_32_zero [port_level cfg_addr\[3\]] [port_level cfg_addr\[2\]]]
}
set address_74_any [existing {^OR4} [list [tree cfg_addr\[4\]] [tree cfg_addr\[5\]] [tree cfg_addr\[6\]] [tree cfg_addr\[7\]]]]
if {$address_74_any eq ""} {
  set address_74_any [gate NAND2 address_74_any [gate NOR2 address_54_zero [port_level cfg_addr\[5\]] [port_level cfg_addr\[4\]]] \
    [gate NOR2 address_76_zero [port_level cfg_addr\[7\]] [port_level cfg_addr\[6\]]]]
}
set address_74_zero [existing {^INV} [list [list $address_74_any]]]
if {$address_74_zero eq ""} { set address_74_zero [gate INV address_74_zero $address_74_any] }
set address_1_n [existing {^INV} [list [tree cfg_addr\[1\]]]]
if {$address_1_n eq ""} { set address_1_n [gate INV address_1_n [port_level cfg_addr\[1\]]] }
set address_01 [existing {^AND2} [list [tree cfg_addr\[0\]] [list $address_1_n]]]
if {$address_01 eq ""} { set address_01 [gate NOR2 address_01 [gate INV address_0_n [port_level cfg_addr\[0\]]] [gate INV address_1_decode $address_1_n]] }

# CLEAR WRITE
# A COMMAND write (address 1) with operation 3.
set write_n [gate NAND2 write_n $write_enable $access]
set upper_n [gate NAND2 upper_n $address_74_zero $address_32_zero]
set low_data_n [gate NAND2 low_data_n $address_01 $data_0]
set data_1_n [gate INV data_1_n $data_1]
set write_upper [gate NOR2 write_upper $write_n $upper_n]
set low_data [gate NOR2 low_data $low_data_n $data_1_n]
set clear_n [gate NAND2 clear_n $write_upper $low_data]
set clear [gate INV clear $clear_n]

# STATUS FLAGS
# Each flag's own value enters its next state as the value held back from a CLEAR, so that an
# event of the same edge still sets it. Where an inverter turns QN into the flag for that cone
# alone, the inverter is replaced and left unloaded.
proc cone {net depth} {
  set cells {}
  set driver [driver_of $net]
  if {$driver eq "" || $depth == 0} { return $cells }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} { return $cells }
  lappend cells $inst
  foreach pin [input_pins $inst] { lappend cells {*}[cone [$pin getNet] [expr {$depth - 1}]] }
  return [lsort -unique $cells]
}

foreach flag {done refused aborted bist_pass} {
  set flop [find_inst "u_regs.status_$flag\$*"]
  set qn [[$flop findITerm QN] getNet]
  set next_state [cone [[$flop findITerm D] getNet] 6]
  set entries [lmap pin [$qn getITerms] { if {[$pin isInputSignal] && [$pin getInst] in $next_state} { set pin } else continue }]
  if {[llength $entries] != 1} { error "eco: status_$flag enters its next state at [llength $entries] pins" }
  set entry [lindex $entries 0]
  set kept [spare_function NOR2 ${flag}_kept [anchor_of [list $qn] [list [centre $flop]]] [list $qn $clear]]
  set inverter [$entry getInst]
  set inverter_output [$inverter findITerm Y]
  if {[string match INV* [[$inverter getMaster] getName]] && [$inverter_output getNet] ne "NULL"} {
    set flag_net [$inverter_output getNet]
    set loads [lmap pin [$flag_net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength [lmap pin $loads { if {[$pin getInst] in $next_state} continue; set pin }]] == 0} {
      touch $flag_net
      foreach pin $loads { $pin disconnect; $pin connect $kept }
      lappend replaced [plain_name $inverter]
      continue
    }
  }
  set kept_n [spare_function INV ${flag}_kept_n [anchor_of [list $kept]] [list $kept]]
  touch $qn
  $entry disconnect
  $entry connect $kept_n
}

# ID REVISION 2
# A read of address 0 loads read data bit 4 low and bit 5 high, at the flops' inputs.
set address_1 [gate INV address_1 $address_1_n]
set low_zero [gate NOR2 low_zero $address_1 $address_01]
set read_low_n [gate NAND2 read_low_n $read_enable $low_zero]
set id_read [gate NOR2 id_read $upper_n $read_low_n]

foreach bit {4 5} {
  set flop [find_inst "u_regs.rdata\\\[$bit\\\]\$*"]
  set data_pin [$flop findITerm D]
  set data [$data_pin getNet]
  touch $data
  set data_n [spare_function INV data_${bit}_n [anchor_of [list $data] [list [centre $flop]]] [list $data]]
  if {$bit == 4} {
    set next [spare_function NOR2 data_$bit [anchor_of [list $data_n $id_read] [list [centre $flop]]] [list $data_n $id_read]]
  } else {
    set id_read_n [spare_function INV id_read_n [anchor_of [list $id_read] [list [centre $flop]]] [list $id_read]]
    set next [spare_function NAND2 data_$bit [anchor_of [list $data_n $id_read_n] [list [centre $flop]]] [list $data_n $id_read_n]]
  }
  $data_pin disconnect
  $data_pin connect $next
}

# WIRES OF THE CHANGED NETS
# Only nets whose pins changed lose their wires, and the router lays them again on M1 to M4.
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

write_db $eco_dir/eco_edit.odb
write_def $eco_dir/eco_edit.def

set file [open $eco_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $file $name }
close $file

set file [open $eco_dir/eco_replaced.txt w]
foreach name $replaced { puts $file $name }
close $file

set file [open $eco_dir/eco_spares.txt w]
foreach line $report_lines { puts $file $line }
close $file
puts "eco: [llength $used] spare gates used, [llength $replaced] cells replaced ([join $replaced]), [dict size $changed] nets changed"
