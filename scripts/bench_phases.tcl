package require json

# ARGUMENTS
lassign $argv design_file pair_file out_dir rtl_dir
set simulator [expr {[info exists env(BENCH_SIMULATOR)] ? [string trim $env(BENCH_SIMULATOR)] : ""}]
set jobs [expr {[info exists env(BENCH_JOBS)] ? $env(BENCH_JOBS) : 4}]
set time_limit [expr {[info exists env(BENCH_TIME_LIMIT)] ? $env(BENCH_TIME_LIMIT) : 60}]
set bin_width 0.625
set bins_needed 8

if {$rtl_dir eq "" || $simulator eq ""} {
  puts "usage: BENCH_SIMULATOR=command tclsh bench_phases.tcl design.json pairs.txt out_dir rtl_dir"
  puts "FAIL  no simulator command or missing arguments"
  exit 1
}
file mkdir $out_dir

# FILE LIST
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]
set list_file [file join $out_dir files.f]
set channel [open $list_file w]
foreach path [dict get $design files] {
  puts $channel [file join $rtl_dir [file tail $path]]
}
foreach path [dict get $bench files] {
  puts $channel $path
}
close $channel

# PAIRS
set pairs {}
set channel [open $pair_file]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
    puts "FAIL  $pair_file: not a period and an offset: $line"
    exit 1
  }
  lappend pairs $line
}
close $channel

# RUNS
set runs {}
foreach pair $pairs {
  lassign $pair period offset
  foreach plusargs [dict get $bench plusargs] {
    regexp {\+test=(\S+)} $plusargs -> test
    set log [file join $out_dir "${period}_${offset}_$test.log"]
    set command [list timeout -k 5 $time_limit {*}$simulator -f $list_file --top [dict get $bench top] \
      --timescale [dict get $bench timescale] {*}$plusargs +period_ns=$period +cfg_offset_ns=$offset]
    lappend runs [list $period $offset $test $log $command]
  }
}

# PARALLEL LAUNCH
# Each run's output is copied to its log in the background, and its exit status is
# taken when the copy reaches the end of the pipe.
array set status {}
set running 0
set next 0

proc launch {} {
  global runs next running status
  lassign [lindex $runs $next] period offset test log command
  set index $next
  incr next
  incr running
  set log_channel [open $log w]
  set pipe [open "|$command 2>@1" r]
  fconfigure $pipe -translation binary
  fconfigure $log_channel -translation binary
  fcopy $pipe $log_channel -command [list finished $index $pipe $log_channel]
}

proc finished {index pipe log_channel args} {
  global running status
  close $log_channel
  fconfigure $pipe -blocking 1
  set code 0
  if {[catch {close $pipe}]} {
    set code 1
    if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
      set code [lindex $::errorCode 2]
    }
  }
  set status($index) $code
  incr running -1
}

set start [clock milliseconds]
while {$next < [llength $runs] || $running > 0} {
  while {$running < $jobs && $next < [llength $runs]} {
    launch
  }
  vwait running
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# VERDICTS
# A run passes only if it exits 0, its last verdict line is BENCH PASS and no line
# reports a failure or an error.
proc verdict {log code} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set lines [split [string trimright $text \n] \n]
  set verdicts [lsearch -all -inline -regexp $lines {^BENCH (PASS|FAIL)$}]
  set failed [lsearch -inline -regexp $lines {^(BENCH FAIL|.* ns run .*)$}]
  set failed [expr {$failed eq "" ? [lsearch -inline -regexp -nocase $lines {(^|\s|%)(error|fatal)\M}] : $failed}]
  if {$code == 124 || $code == 137} {
    return [list TIMEOUT "stopped after $::time_limit s: [lindex $lines end]"]
  }
  if {[string trim $text] eq ""} {
    return [list SILENT "no output, exit $code"]
  }
  if {$failed ne "" || [lindex $verdicts end] eq "BENCH FAIL"} {
    return [list FAIL [expr {$failed eq "" ? "BENCH FAIL" : $failed}]]
  }
  if {$code != 0} {
    return [list CRASH "exit $code: [lindex $lines end]"]
  }
  if {[lindex $verdicts end] ne "BENCH PASS"} {
    return [list FAIL "no BENCH PASS line: [lindex $lines end]"]
  }
  return [list PASS ""]
}

proc phase {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set phase -
  foreach {line value} [regexp -all -inline -line {^END OF RUN .*\mcfg_phase_ns=(\S+)} $text] {
    set phase $value
  }
  return $phase
}

# SUMMARY
set summary [file join $out_dir summary.txt]
set channel [open $summary w]
puts $channel [format "%-10s %-14s %-11s %-8s %s" period_ns cfg_offset_ns run verdict cfg_phase_ns]
set passed 0
set failures {}
set bins {}
set phase_faults {}
set index 0
foreach run $runs {
  lassign $run period offset test log
  lassign [verdict $log $status($index)] result detail
  set value [phase $log]
  puts $channel [format "%-10s %-14s %-11s %-8s %s" $period $offset $test $result $value]
  if {$result eq "PASS"} {
    incr passed
  } else {
    lappend failures "FAIL  $period $offset $test: $result, $detail"
  }
  if {$test eq "registers"} {
    if {![string is double -strict $value] || $value < 0.0 || $value >= 5.0} {
      lappend phase_faults "FAIL  $period $offset registers: no cfg_phase_ns in \[0, 5) in an END OF RUN line"
    } else {
      dict incr bins [expr {int(floor($value / $bin_width))}]
    }
  }
  incr index
}
puts $channel ""
foreach line [concat $failures $phase_faults] {
  puts $channel $line
}

# The phase check counts as one more item of the count line.
set bin_count [dict size $bins]
set bin_list [lsort -integer [dict keys $bins]]
if {$phase_faults eq "" && $bin_count >= $bins_needed} {
  puts $channel "PASS  registers runs fall in $bin_count bins of $bin_width ns of the clk_cfg cycle ($bin_list)"
  incr passed
} else {
  puts $channel "FAIL  registers runs fall in $bin_count bins of $bin_width ns of the clk_cfg cycle ($bin_list), $bins_needed needed"
  lappend failures phases
}
puts $channel "[llength $runs] runs at [llength $pairs] pairs in [format %.1f $seconds] s, $jobs at a time"
puts $channel "$passed passed, [llength $failures] failed"
close $channel

set channel [open $summary]
puts -nonewline [read $channel]
close $channel
exit [expr {[llength $failures] > 0}]
