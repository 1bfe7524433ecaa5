# Bad case: every spare cell within 40 um of the register port moved 100 um west, so no cluster
# stands within 30 um of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set anchor {}
foreach inst [$block getInsts] {
  if {[string match {u_regs.status_done*} [string map {\\ ""} [$inst getName]]]} { set anchor [$inst getLocation] }
}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1]) < 40 * $dbu} {
    $inst setLocation [expr {$x - 100 * $dbu}] $y
  }
}
