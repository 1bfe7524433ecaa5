source scripts/check_common.tcl
read_layout [input_file CHECK_DEF]

# TARGETS
set slvt_limit 0.25
set hold_limit 0.07

# HOLD CELLS
# The clock tree stage lists every cell that its hold repair inserted. Hold repair also names each
# buffer hold<number>, which catches those of later stages, so both count.
set hold_names [dict create]
if {[info exists env(CHECK_HOLD_LIST)] && [file exists $env(CHECK_HOLD_LIST)]} {
  set file [open $env(CHECK_HOLD_LIST)]
  foreach name [split [read $file] \n] {
    if {$name ne ""} { dict set hold_names $name 1 }
  }
  close $file
}
puts "NOTE  hold cells listed by the flow: [dict size $hold_names]"

# CELLS
set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
  if {[dict exists $hold_names [$inst getName]] || [regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}

# SHARES
check [expr {$cells > 0}] "standard cells: $cells, area [format %.1f $cell_area] um2"
set slvt_share [expr {$cells > 0 ? double($slvt_cells) / $cells : 1.0}]
check [expr {$slvt_share <= $slvt_limit}] [format "SLVT cells: %d, %.2f %% of standard cells (limit %.0f %%)" \
  $slvt_cells [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
set hold_share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
check [expr {$hold_share < $hold_limit}] [format "hold buffers: %d, %.1f um2, %.2f %% of cell area (limit %.0f %%)" \
  $hold_cells $hold_area [expr {100 * $hold_share}] [expr {100 * $hold_limit}]]

# OUTPUTS THAT DRIVE NOTHING
# Spare cells drive nothing until a metal-only change uses them, and the cells that such a change
# replaced keep their place and inputs with the output left open. Both are exempt, the second by
# the change's own list.
set replaced [dict create]
if {[info exists env(CHECK_REPLACED)] && [file exists $env(CHECK_REPLACED)]} {
  set file [open $env(CHECK_REPLACED)]
  foreach name [split [read $file] \n] {
    if {$name ne ""} { dict set replaced $name 1 }
  }
  close $file
}
set unloaded {}
set spare_outputs 0
set replaced_outputs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_standard_cell [$inst getMaster]]} continue
  set exempt [expr {[string match spare_* [$inst getName]] ? "spare" : ([dict exists $replaced [$inst getName]] ? "replaced" : "")}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$exempt eq "spare"} {
        incr spare_outputs
      } elseif {$exempt eq "replaced"} {
        incr replaced_outputs
      } else {
        lappend unloaded "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
      }
    }
  }
}
puts "NOTE  exempt as spare cells (named spare_): $spare_outputs outputs that drive nothing"
puts "NOTE  exempt as replaced by the metal-only change ([dict size $replaced] listed): $replaced_outputs outputs that drive nothing"
foreach output [lrange $unloaded 0 19] { puts "NOTE  drives nothing: $output" }
check [expr {[llength $unloaded] == 0}] "cell outputs that drive nothing: [llength $unloaded]"

finish
