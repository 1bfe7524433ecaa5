lassign $argv out_dir reads
set rtl_files [lrange $argv 2 end]
source flow/kit.tcl
read_liberty {*}$slow_libraries

set_dont_use $dont_use_cells

# DESIGN
set_thread_count 4
read_rtl -top mre -parameter READS=$reads {*}$rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# Synchronizer stages stay in modules of their own, so that the scan swap can find and skip them.
set_keep_hierarchy mre_sync mre_reset_sync
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
# The constraints read the speed grade's settings file from flow/.
read_sdc -read_dir flow flow/grade_[expr {[info exists env(GRADE)] ? $env(GRADE) : "standard"}].tcl
read_sdc -read_dir /opt/signoff constraints/mre_flow.sdc

# SYNTHESIS
synthesize -stages $out_dir/synth_stages
write_netlist -flat -paths $out_dir/synth.v
write_netlist $out_dir/synth_kept.v

# UNSCANNED INSTANCES
set kept [open $out_dir/synth_kept.v]
set unscanned [open $out_dir/unscanned.txt w]
foreach line [split [read $kept] \n] {
  if {[regexp {^\s*(mre_sync|mre_reset_sync)\S*\s+\\?(\S+)\s*\(} $line -> module instance]} {
    puts $unscanned $instance
  }
}
close $kept
close $unscanned
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
