set multi_corner 1
source flow/setup.tcl
set eco_dir $env(ECO_BUILD)
set eco_netlist $eco_dir/synth.v
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} { return [string map {\\ ""} [$object getName]] }
proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# STANDING LAYOUT
# Every base cell with its master and place, and every base net with its pins, so that the
# report can count what the ECO added, resized, moved or removed.
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc is_fill {master} { return [regexp {^(FILLER|DECAP)} $master] }

set start [snapshot]
set base_nets [dict create]
foreach net [$block getNets] { dict set base_nets [$net getName] 1 }
remove_fillers
global_route -start_incremental

# NEW REGISTERS
# Their names are the patched RTL's, as synthesis writes them, so that equivalence pairs them.
set synthesized [open $eco_netlist]
set new_registers {}
foreach line [split [read $synthesized] \n] {
  if {[regexp {^\s*DFF\S+\s+\\(\S+)\s*\(} $line -> name] && [$block findInst [db_name $name]] eq "NULL"} {
    lappend new_registers $name
  }
}
close $synthesized
proc register_name {pattern} {
  global new_registers
  set found [lsearch -all -inline -glob $new_registers $pattern]
  if {[llength $found] != 1} { error "eco: [llength $found] new registers match $pattern" }
  return [lindex $found 0]
}
puts "eco: [llength $new_registers] registers in the patched netlist are new"

# CELL AND NET MAKERS
set added {}
set new_nets {}
proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  lappend new_nets $net
  return $net
}

# gate MASTER NAME ANCHOR OUTPUT_PIN OUTPUT_NET PIN NET ...
# The anchor is a point near the loads, where legalization starts its search. The cell takes
# the name with _cell added, since a netlist reader refuses a cell and a net of one name.
proc gate {master name anchor output_pin output_net args} {
  global block added
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] ${name}_cell]
  foreach {pin net} $args { [$inst findITerm $pin] connect $net }
  [$inst findITerm $output_pin] connect $output_net
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc flop_output {name} {
  set inst [find_inst $name]
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} { error "eco: $name has no QN net" }
  return [$pin getNet]
}

# The internal net behind a port's buffers: the input buffer and any hold buffer ahead of it.
proc port_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} { break }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { break }
    set net [[$buffer findITerm Y] getNet]
  }
  if {$depth == 0} { error "eco: no buffer on port $port" }
  return $net
}

# A buffer beside a base net's driver, so that the base net gains one pin and no wire.
proc tap {net name} {
  set copy [new_net $name]
  gate BUFx2 $name [centre [[driver_of $net] getInst]] Y $copy A $net
  return $copy
}

proc buffer_input {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { error "eco: $port has no output buffer" }
  return [[[$driver getInst] findITerm A] getNet]
}

# CORE COUNTER
# Beside the output register at the east end. The flops keep the state of the patched RTL, and
# every scan flop shows it inverted on QN, so the adder works on inverted count bits.
set fifo_valid [centre [find_inst [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { plain_name $inst }] {u_fifo.out_valid*}] 0]]]
set core_anchor $fifo_valid
set flops_core {}

proc new_flop {name label anchor d_net} {
  global block added
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] [db_name $name]]
  [$inst findITerm D] connect $d_net
  [$inst findITerm QN] connect [new_net ${label}_n]
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

# The take gate stands at the driver of mrg_valid, and mrg_ready reaches it through a buffer
# beside the input buffer, so that neither port path gains a long wire.
set valid [buffer_input mrg_valid]
set take [new_net eco_merged_taken]
gate AND2x2 eco_take [centre [[driver_of $valid] getInst]] Y $take A $valid B [tap [port_net mrg_ready] eco_ready]
set taken [new_flop [register_name u_erasure_count.taken*] eco_taken $core_anchor $take]
lappend flops_core $taken
set taken_n [[$taken findITerm QN] getNet]

set flags_n {}
for {set flag 0} {$flag < 6} {incr flag} {
  set bit [expr {8 * $flag + 7}]
  set data [buffer_input "mrg_data\[$bit\]"]
  set anchor [centre [[driver_of $data] getInst]]
  set flop [new_flop [register_name "u_erasure_count.flags_seen\\\[$flag\\\]*"] eco_flag_$flag $anchor $data]
  lappend flops_core $flop
  lappend flags_n [[$flop findITerm QN] getNet]
}

set count_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [new_flop [register_name "u_erasure_count.count\\\[$bit\\\]*"] eco_count_$bit $core_anchor [new_net "eco_count_next_$bit"]]
  lappend flops_core $flop
  lappend count_n [[$flop findITerm QN] getNet]
}

# Flag count of the last word: two full adders on the inverted flags, then their sum.
proc full_adder {name anchor a b c} {
  set partial [new_net ${name}_partial]
  gate XOR2x1 ${name}_partial $anchor Y $partial A $a B $b
  set sum [new_net ${name}_sum]
  gate XNOR2x1 ${name}_sum $anchor Y $sum A $partial B $c
  set carry_n [new_net ${name}_carry_n]
  gate MAJx2 ${name}_carry $anchor Y $carry_n A $a B $b C $c
  return [list $sum $carry_n]
}
lassign [full_adder eco_flags_low $core_anchor {*}[lrange $flags_n 0 2]] sum_low carry_low_n
lassign [full_adder eco_flags_high $core_anchor {*}[lrange $flags_n 3 5]] sum_high carry_high_n
set weight1 [new_net eco_flag_count_0]
gate XOR2x1 eco_flag_count_0 $core_anchor Y $weight1 A $sum_low B $sum_high
set both [new_net eco_flag_sums_both]
gate AND2x2 eco_flag_sums_both $core_anchor Y $both A $sum_low B $sum_high
set both_n [new_net eco_flag_sums_both_n]
gate NAND2x1 eco_flag_sums_both_n $core_anchor Y $both_n A $sum_low B $sum_high
set carries [new_net eco_flag_carries]
gate XOR2x1 eco_flag_carries $core_anchor Y $carries A $carry_low_n B $carry_high_n
set weight2 [new_net eco_flag_count_1]
gate XOR2x1 eco_flag_count_1 $core_anchor Y $weight2 A $carries B $both
set weight4_n [new_net eco_flag_count_2_n]
gate MAJx2 eco_flag_count_2 $core_anchor Y $weight4_n A $carry_low_n B $carry_high_n C $both_n

# Addend, zero unless a word was taken; inverted.
set taken_p [new_net eco_taken_p]
gate INVx1 eco_taken_p $core_anchor Y $taken_p A $taken_n
set addend_n {}
set addend [new_net eco_addend_0_n]
gate NAND2x1 eco_addend_0 $core_anchor Y $addend A $weight1 B $taken_p
lappend addend_n $addend
set addend [new_net eco_addend_1_n]
gate NAND2x1 eco_addend_1 $core_anchor Y $addend A $weight2 B $taken_p
lappend addend_n $addend
set addend [new_net eco_addend_2_n]
gate OR2x2 eco_addend_2 $core_anchor Y $addend A $weight4_n B $taken_n
lappend addend_n $addend

# Sum bits 0 to 2 with inverted carries, bits 3 to 15 an increment. The carry into bit i of the
# increment is the carry out of bit 2 and the bits 3 to i-1, whose OR of inverted bits forms
# beside the adder, so the chain is one gate deep after bit 2.
set sums {}
set sum [new_net eco_sum_0]
gate XOR2x1 eco_sum_0 $core_anchor Y $sum A [lindex $count_n 0] B [lindex $addend_n 0]
lappend sums $sum
set carry_n [new_net eco_carry_1_n]
gate OR2x2 eco_carry_1 $core_anchor Y $carry_n A [lindex $count_n 0] B [lindex $addend_n 0]
foreach bit {1 2} {
  set partial [new_net eco_sum_partial_$bit]
  gate XOR2x1 eco_sum_partial_$bit $core_anchor Y $partial A [lindex $count_n $bit] B [lindex $addend_n $bit]
  set sum [new_net eco_sum_$bit]
  gate XNOR2x1 eco_sum_$bit $core_anchor Y $sum A $partial B $carry_n
  lappend sums $sum
  set next [new_net eco_carry_[expr {$bit + 1}]_n]
  gate MAJx2 eco_carry_[expr {$bit + 1}] $core_anchor Y $next A [lindex $count_n $bit] B [lindex $addend_n $bit] C $carry_n
  set carry_n $next
}
set carry_low_n $carry_n
set ones_n [lindex $count_n 3]
for {set bit 3} {$bit < 16} {incr bit} {
  if {$bit == 3} {
    set carry_n $carry_low_n
  } else {
    set carry_n [new_net eco_carry_${bit}_n]
    gate OR2x2 eco_carry_$bit $core_anchor Y $carry_n A $carry_low_n B $ones_n
  }
  set sum [new_net eco_sum_$bit]
  gate XOR2x1 eco_sum_$bit $core_anchor Y $sum A [lindex $count_n $bit] B $carry_n
  lappend sums $sum
  if {$bit >= 4 && $bit < 15} {
    set next [new_net eco_ones_${bit}_n]
    gate OR2x2 eco_ones_$bit $core_anchor Y $next A $ones_n B [lindex $count_n $bit]
    set ones_n $next
  }
}

# Clear at START: the sequencer's flags_clear flop, whose QN is the inverted clear.
set clear_n [tap [flop_output [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { plain_name $inst }] {u_sequencer.flags_clear*}] 0]] eco_clear_n]
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [find_inst [register_name "u_erasure_count.count\\\[$bit\\\]*"]]
  gate AND2x2 eco_count_next_$bit $core_anchor Y [[$flop findITerm D] getNet] A [lindex $sums $bit] B $clear_n
}

# REGISTER PORT COPY
# Taken with the other results on the synchronized done level: finish is outstanding and the done
# level seen low and then high, and the command is not a BIST. The register port's reset clears
# the copy.
proc flop_named {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] cells match $pattern" }
  return [lindex $found 0]
}
proc state_n {pattern} { return [[[flop_named $pattern] findITerm QN] getNet] }

set copy_anchor [centre [flop_named {u_regs.cycles_copy\[0\]*}]]
set waiting [new_net eco_copy_waiting]
gate NOR3x1 eco_copy_waiting $copy_anchor Y $waiting \
  A [state_n u_regs.outstanding*] B [state_n u_regs.done_seen_low*] C [state_n u_regs.u_done_sync.second*]
set copy_n [new_net eco_copy_n]
gate NAND2x1 eco_copy_n $copy_anchor Y $copy_n A $waiting B [state_n u_regs.status_last_bist*]
set copy [new_net eco_copy]
gate INVx1 eco_copy $copy_anchor Y $copy A $copy_n
set register_reset_n [state_n reset_regs*]

set flops_copy {}
set erased_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [new_flop [register_name "u_regs.erased_copy\\\[$bit\\\]*"] eco_erased_$bit $copy_anchor [new_net eco_erased_next_$bit]]
  lappend flops_copy $flop
  lappend erased_n [[$flop findITerm QN] getNet]
  set kept [new_net eco_erased_kept_$bit]
  gate AOI22x1 eco_erased_kept_$bit $copy_anchor Y $kept A1 $copy A2 [lindex $count_n $bit] B1 $copy_n B2 [lindex $erased_n $bit]
  gate AND2x2 eco_erased_next_$bit $copy_anchor Y [[$flop findITerm D] getNet] A $kept B $register_reset_n
}

# READ DATA
# A read of address 0x07 loads the copy into cfg_rdata bits 15:0, and a read of ID sets bit 4
# (revision 1). Both are ORed into the D input of the read data flops; the base read mux gives 0
# in those places, and the load term keeps the hold path as it is.
set address {}
for {set bit 0} {$bit < 8} {incr bit} { lappend address [port_net "cfg_addr\[$bit\]"] }
set read_anchor [centre [flop_named {u_regs.rdata\[4\]*}]]
set high_zero [new_net eco_address_high_zero]
gate NOR3x1 eco_address_high_zero $read_anchor Y $high_zero A [lindex $address 7] B [lindex $address 6] C [lindex $address 5]
set middle_zero [new_net eco_address_middle_zero]
gate NOR3x1 eco_address_middle_zero $read_anchor Y $middle_zero A [lindex $address 4] B [lindex $address 3] C [port_net cfg_we]
set read_low [new_net eco_read_low]
gate AND4x1 eco_read_low $read_anchor Y $read_low A $high_zero B $middle_zero C [port_net cfg_req] D [state_n u_regs.ack*]
set ones [new_net eco_address_ones]
gate AND3x1 eco_address_ones $read_anchor Y $ones A [lindex $address 2] B [lindex $address 1] C [lindex $address 0]
set zeros [new_net eco_address_zeros]
gate NOR3x1 eco_address_zeros $read_anchor Y $zeros A [lindex $address 2] B [lindex $address 1] C [lindex $address 0]
set read_erased_n [new_net eco_read_erased_n]
gate NAND2x1 eco_read_erased_n $read_anchor Y $read_erased_n A $read_low B $ones
set read_identity [new_net eco_read_identity]
gate AND2x2 eco_read_identity $read_anchor Y $read_identity A $read_low B $zeros

for {set bit 0} {$bit < 16} {incr bit} {
  set flop [flop_named "u_regs.rdata\\\[$bit\\\]*"]
  set d_pin [$flop findITerm D]
  set base [$d_pin getNet]
  set term [new_net eco_rdata_erased_$bit]
  gate NOR2x1 eco_rdata_erased_$bit [centre $flop] Y $term A $read_erased_n B [lindex $erased_n $bit]
  $d_pin disconnect
  set next [new_net eco_rdata_next_$bit]
  if {$bit == 4} {
    gate OR3x1 eco_rdata_next_$bit [centre $flop] Y $next A $base B $term C $read_identity
  } else {
    gate OR2x2 eco_rdata_next_$bit [centre $flop] Y $next A $base B $term
  }
  $d_pin connect $next
}

# PLACEMENT
# Base cells are locked, so legalization moves only the new cells, into free sites near their
# anchors.
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} { dict set base_cells [$inst getName] [$inst getPlacementStatus] }
}
proc lock_base {} {
  global block base_cells
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
proc unlock_base {} {
  global block base_cells
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
lock_base
detailed_placement
unlock_base

# CLOCK PINS
# Each new flop takes the clock net of the nearest flop of its unit. The trace from that net
# back to the group's clock mux must pass buffers and inverters only: a unit clock gate would
# stop the counter outside its unit's pass, and the ECO stops rather than build that.
proc clock_source {net} {
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set name [plain_name $inst]
    if {[regexp {u_clocks\.g_group\[(\d)\]\.u_mux} $name -> group]} { return "group $group" }
    if {[regexp {u_clocks\.u_register_mux} $name]} { return register }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return "gate $name ($master)" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A leaf takes at most four new flops, to keep its slew.
proc attach_clock {flops pattern source} {
  global block
  set units {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {[string match $pattern [plain_name $inst]] && $pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend units $inst }
  }
  set taken [dict create]
  foreach flop $flops {
    set best ""
    foreach unit $units {
      set leaf [[[$unit findITerm CLK] getNet] getName]
      if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= 4} continue
      set gap [distance [centre $flop] [centre $unit]]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set nearest $unit
      }
    }
    set net [[$nearest findITerm CLK] getNet]
    dict incr taken [$net getName]
    set found [clock_source $net]
    if {$found ne $source} { error "eco: clock of [plain_name $flop] from [$net getName] reaches $found, not $source" }
    [$flop findITerm CLK] connect $net
    puts "eco: [plain_name $flop] on [$net getName], [llength [$net getITerms]] pins, $found"
  }
}
attach_clock $flops_core {u_fifo.out_*} "group 3"
attach_clock $flops_copy {u_regs.*_copy*} register

# SCAN ENABLE
# The nearest scan flop's enable net, on the same clock.
proc attach_scan_enable {flops pattern} {
  global block
  set others {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]] && [$inst findITerm SE] ne "NULL" && [[$inst findITerm SE] getNet] ne "NULL"} { lappend others $inst }
  }
  foreach flop $flops {
    set best ""
    foreach other $others {
      set gap [distance [centre $flop] [centre $other]]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set nearest $other
      }
    }
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  }
}
attach_scan_enable $flops_core {u_fifo.out_*}
attach_scan_enable $flops_copy {u_regs.*_copy*}

# SCAN CHAINS
# Revision A's description gives each chain's order. The copy flops join the register port's
# run at the head of chain 0, ahead of its lockup latch; chain 0 then gives twelve core flops
# from its end to the ends of chains 1 to 3, four each, and every group-0 chain holds 690. The
# core flops go into the group-3 chains, after the chain flop nearest them, shortest chains
# first. Every chain keeps its last flop, so the wiring from there to scan_out, which the flow
# buffered and timed against the port's budget, stays as it is.
set chains [dict create]
set description [open $build_dir/scan_chains.txt]
foreach line [split [read $description] \n] {
  if {[regexp {^chain (\d+) (\d+) (\S+) (\S+) (\S+) (\d+) (\d+) (-?\d+)} $line -> chain group clock scan_in scan_out count parity lockup]} {
    dict set chains $chain [dict create group $group clock $clock scan_in $scan_in scan_out $scan_out lockup $lockup flops {}]
  } elseif {[regexp {^\s+(\d+) (\S+) ([01])$} $line -> position name]} {
    dict with chains $chain { lappend flops $name }
  }
}
close $description

proc scan_net {name} {
  set flop [find_inst $name]
  return [[$flop findITerm QN] getNet]
}

# LONG SCAN LINKS
# A link that the ECO draws from a base flop to a chain position more than 30 um away gets a
# buffer beside that flop. The base net then keeps a short load, and the long net is a new one,
# which repair may buffer.
set link_buffers 0
proc scan_feed {net sink} {
  global base_nets link_buffers dbu
  if {![dict exists $base_nets [$net getName]]} { return $net }
  set from [centre [[driver_of $net] getInst]]
  if {[distance $from $sink] < 30 * $dbu} { return $net }
  incr link_buffers
  set feed [new_net eco_scan_link_$link_buffers]
  gate BUFx2 eco_scan_link_$link_buffers $from Y $feed A $net
  return $feed
}

# A scan input may sit behind hold buffers that serve it alone. The link then enters at the first
# of them, so that they keep their load and the link its hold margin.
proc connect_scan_input {si net} {
  set pin $si
  while {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] == 2} {
    set driver [driver_of [$pin getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set pin [[$driver getInst] findITerm A]
  }
  set net [scan_feed $net [centre [$pin getInst]]]
  set held [[$pin getInst] isDoNotTouch]
  [$pin getInst] setDoNotTouch 0
  if {[$pin getNet] ne "NULL"} { $pin disconnect }
  $pin connect $net
  [$pin getInst] setDoNotTouch $held
}

proc link {net flops} {
  foreach flop $flops {
    connect_scan_input [[find_inst $flop] findITerm SI] $net
    set net [scan_net $flop]
  }
  return $net
}

# Puts flops between a chain's flop at position after and the next one, which stays in the chain.
proc insert_after {flops after part} {
  set net [link [scan_net [lindex $flops $after]] $part]
  connect_scan_input [[find_inst [lindex $flops [expr {$after + 1}]]] findITerm SI] $net
  return [linsert $flops [expr {$after + 1}] {*}$part]
}

proc order_from {start flops} {
  set ordered {}
  set point $start
  while {[llength $flops]} {
    set best ""
    foreach flop $flops {
      set gap [distance $point [centre [find_inst $flop]]]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set nearest $flop
      }
    }
    lappend ordered $nearest
    set flops [lsearch -all -inline -not -exact $flops $nearest]
    set point [centre [find_inst $nearest]]
  }
  return $ordered
}

# Group 0: the copy flops ahead of the lockup latch.
set chain0 [dict get $chains 0]
set head_end [dict get $chain0 lockup]
set head_last [lindex [dict get $chain0 flops] $head_end]
set copy_names [order_from [centre [find_inst $head_last]] [lmap flop $flops_copy { plain_name $flop }]]
set lockup [find_inst scan_lockup_0]
connect_scan_input [$lockup findITerm D] [link [scan_net $head_last] $copy_names]
set members [dict get $chain0 flops]
set members [linsert $members [expr {$head_end + 1}] {*}$copy_names]
dict set chain0 lockup [expr {$head_end + [llength $copy_names]}]

# Group 0: twelve flops from chain 0's end to chains 1 to 3.
set tail [lrange $members end-12 end-1]
set members [lreplace $members end-12 end-1]
connect_scan_input [[find_inst [lindex $members end]] findITerm SI] [scan_net [lindex $members end-1]]
dict set chain0 flops $members
dict set chains 0 $chain0
foreach chain {1 2 3} {
  set part [lrange $tail [expr {4 * ($chain - 1)}] [expr {4 * $chain - 1}]]
  set entry [dict get $chains $chain]
  set flops [dict get $entry flops]
  dict set entry flops [insert_after $flops [expr {[llength $flops] - 2}] $part]
  dict set chains $chain $entry
}

# Group 3: the core flops.
set core_names [lmap flop $flops_core { plain_name $flop }]
set group3 [lsort -integer [dict keys [dict filter $chains script {chain entry} { expr {[dict get $entry group] == 3} }]]]
set total [llength $core_names]
foreach chain $group3 { incr total [llength [dict get $chains $chain flops]] }
set by_length [lsort -integer -index 1 [lmap chain $group3 { list $chain [llength [dict get $chains $chain flops]] }]]
set spread [dict create]
set index 0
foreach entry $by_length {
  lassign $entry chain length
  set target [expr {$total / 4 + ($index < $total % 4)}]
  dict set spread $chain [expr {$target - $length}]
  incr index
}
set remaining $core_names
foreach chain $group3 {
  set count [dict get $spread $chain]
  if {$count <= 0} continue
  set entry [dict get $chains $chain]
  set flops [dict get $entry flops]
  # The chain flop nearest the new flops' middle, and the new flops nearest it.
  set points [lmap flop $remaining { centre [find_inst $flop] }]
  set middle [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                   [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  set best ""
  set position 0
  foreach flop $flops {
    set gap [distance $middle [centre [find_inst $flop]]]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set after $position
    }
    incr position
  }
  set part [lrange [order_from [centre [find_inst [lindex $flops $after]]] $remaining] 0 [expr {$count - 1}]]
  set remaining [lrange [order_from [centre [find_inst [lindex $flops $after]]] $remaining] $count end]
  set after [expr {min($after, [llength $flops] - 2)}]
  dict set entry flops [insert_after $flops $after $part]
  dict set chains $chain $entry
}
if {[llength $remaining]} { error "eco: [llength $remaining] core flops left out of the chains" }

set description [open $eco_dir/scan_chains.txt w]
puts $description "# Generated by flow/eco_erased.tcl from revision A's description; views/[file tail $eco_dir].scan_chains.txt is its committed copy."
puts $description "# chain group clock scan_in scan_out flops parity lockup_after"
puts $description "# Each line below a chain: position, instance, and the polarity of its state against the"
puts $description "# bit that entered at scan_in (1: inverted), since every SDFH flop shifts its QN onward."
foreach chain [lsort -integer [dict keys $chains]] {
  dict with chains $chain {
    puts $description [format "chain %d %d %s %s %s %d %d %d" $chain $group $clock $scan_in $scan_out \
      [llength $flops] [expr {[llength $flops] % 2}] $lockup]
    set position 0
    foreach flop $flops {
      puts $description [format "  %d %s %d" $position $flop [expr {$position % 2}]]
      if {$position == $lockup} { puts $description "  - scan_lockup_$chain 0" }
      incr position
    }
  }
}
close $description

# TIMING REPAIR
# Only new cells and the nets that the ECO touched may change: base cells and every untouched
# base net are held.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $base_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Base cells stay locked through the repair too, since placing a new buffer may otherwise push a
# neighbour by a site.
global_route -start_incremental
lock_base
repair_design
repair_timing -setup -skip_cell_moves -skip_placing_again
set hold_start [dict create]
foreach inst [$block getInsts] { dict set hold_start [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
set hold_added {}
foreach inst [$block getInsts] {
  if {![dict exists $hold_start [$inst getName]]} { lappend hold_added [$inst getName] }
}
detailed_placement
unlock_base

# WIRES TO ROUTE AGAIN
# Every net on a new cell, and every base net whose pins changed.
set rerouted [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ROUTING AND FILL
foreach net [$block getNets] { if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } }
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } }
# Base cells stay locked through routing as well, so that no step of the ECO can move one.
filler_placement $fill_cells
global_connect
lock_base
detailed_route -output_drc $eco_dir/eco_drc.rpt -verbose 1
unlock_base
check_antennas -report_file $eco_dir/eco_antenna.rpt

# REPORT
set finish [snapshot]
set counts [dict create added 0 resized 0 moved 0 removed 0 fill_added 0 fill_removed 0]
set added_by_master [dict create]
set moved_cells {}
dict for {name entry} $finish {
  set master [lindex $entry 0]
  if {[dict exists $start $name]} {
    set before [dict get $start $name]
    if {[lindex $before 0] ne $master} {
      dict incr counts [expr {[is_fill $master] ? "fill_changed" : "resized"}]
    }
    if {[lrange $before 1 end] ne [lrange $entry 1 end]} {
      dict incr counts moved
      lappend moved_cells "$name [lrange $before 1 end] to [lrange $entry 1 end]"
    }
  } elseif {[is_fill $master]} {
    dict incr counts fill_added
  } else {
    dict incr counts added
    dict incr added_by_master $master
  }
}
dict for {name entry} $start {
  if {![dict exists $finish $name]} {
    dict incr counts [expr {[is_fill [lindex $entry 0]] ? "fill_removed" : "removed"}]
  }
}
set report [open $eco_dir/eco_report.txt w]
puts $report "cells added [dict get $counts added] (registers [llength $new_registers], hold cells [llength $hold_added])"
puts $report "cells resized [dict get $counts resized]"
puts $report "cells moved [dict get $counts moved]"
puts $report "cells removed [dict get $counts removed]"
puts $report "filler cells removed [dict get $counts fill_removed], added [dict get $counts fill_added], changed [expr {[dict exists $counts fill_changed] ? [dict get $counts fill_changed] : 0}]"
puts $report "nets rerouted [dict size $rerouted] (new [llength $new_nets])"
foreach master [lsort [dict keys $added_by_master]] { puts $report "  $master [dict get $added_by_master $master]" }
foreach line $moved_cells { puts $report "moved: $line" }
close $report
puts [read [set file [open $eco_dir/eco_report.txt]]]
close $file

file copy -force $build_dir/hold_cells.txt $eco_dir/hold_cells.txt
set hold_cells [open $eco_dir/hold_cells.txt a]
foreach name $hold_added { puts $hold_cells $name }
close $hold_cells

# OUTPUTS
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $eco_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $eco_dir/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
