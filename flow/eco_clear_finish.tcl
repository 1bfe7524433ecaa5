source flow/setup.tcl
set eco_dir $env(ECO_BUILD)
read_def $eco_dir/final.def
read_sdc $flow_sdc
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} { return [string map {\\ ""} [$object getName]] }

# RULES
drt::check_drc -output_file $eco_dir/eco_check_drc.rpt
set violations 0
set file [open $eco_dir/eco_check_drc.rpt]
foreach line [split [read $file] \n] { if {[regexp -nocase {violation type} $line]} { incr violations } }
close $file
set antenna [check_antennas -report_file $eco_dir/eco_antenna.rpt]

# REPORT
set report [open $eco_dir/eco_report.txt w]
puts $report "spare gates used"
set file [open $eco_dir/eco_spares.txt]
puts -nonewline $report [read $file]
close $file
set file [open $eco_dir/eco_replaced.txt]
set replaced [split [read -nonewline $file] \n]
close $file
puts $report "cells replaced, output unloaded: [llength $replaced] ([join $replaced])"

set file [open $eco_dir/eco_nets.txt]
set changed [split [read -nonewline $file] \n]
close $file
puts $report "nets routed again: [llength $changed]"
set total 0.0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the final layout" }
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / double($dbu)}]
  set total [expr {$total + $length}]
  set pins [llength [$net getITerms]]
  puts $report [format "  %-24s %2d pins %7.1f um%s" $name $pins $length [expr {[string match eco_* $name] ? ", new" : ""}]]
}
puts $report [format "wire of the changed nets: %.1f um" $total]
puts $report "router rule violations: $violations"
puts $report "antenna violations: $antenna"
close $report

write_db $eco_dir/final.odb
if {$violations || $antenna} {
  error "eco: $violations rule violations and $antenna antenna violations on the final layout"
}
