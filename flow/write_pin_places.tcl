source flow/kit.tcl
set source_def $env(PIN_SOURCE)
set output $env(PIN_PLACES)
set label [expr {[info exists env(PIN_LABEL)] && $env(PIN_LABEL) ne "" ? $env(PIN_LABEL) : $source_def}]
if {![file exists $source_def]} { error "pin places: no layout $source_def" }

foreach lef $lef_files { read_lef $lef }
read_def $source_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

# ONE ROW PER SIGNAL PIN
# Supply terminals are left out, since the hand-off adds its own at the bumps.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { error "pin places: $name has [llength $bpins] pins in $source_def" }
  set bpin [lindex $bpins 0]
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} { error "pin places: $name has [llength $boxes] shapes in $source_def" }
  set box [lindex $boxes 0]
  if {[$bpin getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} { error "pin places: $name is not placed in $source_def" }
  lappend rows [format "%-16s %-6s %-3s %9s %9s %9s %9s" $name [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set md5 [lindex [exec md5sum $source_def] 0]
set file [open $output w]
puts $file "# Written by flow/write_pin_places.tcl from the final DEF of $label (md5 $md5)."
puts $file "# pin direction layer x_min y_min x_max y_max (um)"
puts $file [join [lsort -dictionary $rows] \n]
close $file
puts "pin places: [llength $rows] signal pins written to $output"
