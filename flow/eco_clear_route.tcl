source flow/setup.tcl
set eco_dir $env(ECO_BUILD)
read_def $eco_dir/eco_edit.def
set block [ord::get_db_block]

proc plain_name {object} { return [string map {\\ ""} [$object getName]] }

set changed [dict create]
set file [open $eco_dir/eco_nets.txt]
foreach name [split [read -nonewline $file] \n] { dict set changed $name 1 }
close $file

# HELD NETS
# The router may push aside any regular wire that is in its way, so every net outside the
# change becomes special here, with its wires and vias as fixed shapes. This session writes
# only the changed nets' wiring, which is spliced into the edited layout.
set held 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [plain_name $net]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set fixed [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $fixed $via $x $y NONE
    } else {
      odb::dbSBox_create $fixed [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as fixed shapes, [dict size $changed] nets to route"

# CHANGED NETS
set_routing_layers -signal $eco_layers
global_route -congestion_report_file $eco_dir/eco_congestion.rpt
detailed_route -bottom_routing_layer [lindex [split $eco_layers -] 0] -top_routing_layer [lindex [split $eco_layers -] 1] \
  -output_drc $eco_dir/eco_drc.rpt -verbose 1
write_def $eco_dir/eco_routed.def
