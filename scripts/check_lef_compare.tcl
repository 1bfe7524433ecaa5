source scripts/check_common.tcl

if {[llength $argv] != 2} {
  puts "usage: tclsh scripts/check_lef_compare.tcl REFERENCE.lef OTHER.lef"
  exit 2
}
lassign $argv reference_file other_file

# Numbers are compared to the database unit of 0.001 um, so 0.08 and 0.080 are equal.
proc numbers {words} {
  return [lmap word $words { if {[string is double -strict $word]} { format %.3f $word } else { set word } }]
}

# READER
# Returns a dict: header, outline, pins {name {properties shapes}} and obstructions, where
# shapes and obstructions are sorted lists of {layer RECT x1 y1 x2 y2}. Each port is kept as
# its own sorted list, so a supply pin's bumps compare one by one. A line that fits none of
# the statements below stops the reading.
proc read_abstract {path} {
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set lef [dict create header {} outline {} pins {} obstructions {} macros {}]
  set state top
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [string map {";" ""} $line]
    set keyword [lindex $words 0]
    switch $state {
      top {
        switch $keyword {
          VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE { dict lappend lef header $words }
          UNITS { set state units }
          MACRO {
            set macro [lindex $words 1]
            dict lappend lef macros $macro
            set state macro
          }
          END {
            if {[lindex $words 1] ne "LIBRARY"} { error "$path line $number: $line" }
            set state done
          }
          default { error "$path line $number: $line" }
        }
      }
      units {
        if {$keyword eq "END"} { set state top } else { dict lappend lef header [numbers $words] }
      }
      macro {
        switch $keyword {
          CLASS - FOREIGN - ORIGIN - SIZE - SYMMETRY - SITE { dict set lef outline $keyword [numbers [lrange $words 1 end]] }
          PIN {
            set pin [lindex $words 1]
            set properties {}
            set ports {}
            set state pin
          }
          OBS {
            set layer ""
            set state obstruction
          }
          END {
            if {[lindex $words 1] ne $macro} { error "$path line $number: $line" }
            set state top
          }
          default { error "$path line $number: $line" }
        }
      }
      pin {
        switch $keyword {
          DIRECTION - USE - SHAPE { dict set properties $keyword [lrange $words 1 end] }
          PORT {
            set port {}
            set layer ""
            set state port
          }
          END {
            if {[lindex $words 1] ne $pin} { error "$path line $number: $line" }
            dict set lef pins $pin [list $properties [lsort $ports]]
            set state macro
          }
          default { error "$path line $number: $line" }
        }
      }
      port - obstruction {
        switch $keyword {
          LAYER { set layer [lindex $words 1] }
          RECT - POLYGON {
            if {$layer eq ""} { error "$path line $number: a shape before any layer" }
            set shape [list $layer {*}[numbers $words]]
            if {$state eq "port"} { lappend port $shape } else { dict lappend lef obstructions $shape }
          }
          END {
            if {$state eq "port"} {
              lappend ports [lsort $port]
              set state pin
            } else {
              set state macro
            }
          }
          default { error "$path line $number: $line" }
        }
      }
      done { error "$path line $number: text after END LIBRARY" }
    }
  }
  if {$state ne "done"} { error "$path: ends without END LIBRARY" }
  dict set lef obstructions [lsort [dict get $lef obstructions]]
  return $lef
}

foreach {side path} [list reference $reference_file other $other_file] {
  if {![file exists $path]} {
    check 0 "$side LEF $path exists"
    finish
  }
  if {[catch {read_abstract $path} lef]} {
    check 0 "$side LEF read: $lef"
    finish
  }
  set $side $lef
  set macros [dict get $lef macros]
  check [expr {[llength $macros] == 1}] "$side LEF $path holds one macro ($macros) with [dict size [dict get $lef pins]] pins"
}
if {$failed} finish

proc show {value} { return [expr {$value eq "" ? "none" : "{$value}"}] }

# HEADER AND OUTLINE
set differences {}
foreach key {header macros} {
  if {[dict get $reference $key] ne [dict get $other $key]} {
    lappend differences "$key: [show [dict get $reference $key]] against [show [dict get $other $key]]"
  }
}
foreach key {CLASS FOREIGN ORIGIN SIZE SYMMETRY SITE} {
  set values [lmap lef [list $reference $other] { expr {[dict exists $lef outline $key] ? [dict get $lef outline $key] : ""} }]
  if {[lindex $values 0] ne [lindex $values 1]} { lappend differences "$key: [show [lindex $values 0]] against [show [lindex $values 1]]" }
}
foreach difference $differences { puts "NOTE  $difference" }
check [expr {![llength $differences]}] "header and outline (CLASS FOREIGN ORIGIN SIZE): [dict get $reference outline SIZE] ([llength $differences] differ [lrange $differences 0 2])"

# PINS
# The supply pins are checked apart from the signal pins, because they carry the bump ports.
set reference_pins [dict get $reference pins]
set other_pins [dict get $other pins]
set missing [lmap name [dict keys $reference_pins] { if {[dict exists $other_pins $name]} continue; set name }]
set added [lmap name [dict keys $other_pins] { if {[dict exists $reference_pins $name]} continue; set name }]
foreach name $missing { puts "NOTE  pin $name: missing from the other LEF" }
foreach name $added { puts "NOTE  pin $name: only in the other LEF" }
check [expr {![llength $missing] && ![llength $added]}] \
  "same pin names ([dict size $reference_pins] and [dict size $other_pins], [llength $missing] missing [lrange $missing 0 4], [llength $added] added [lrange $added 0 4])"

foreach kind {signal supply} {
  set names {}
  dict for {name entry} $reference_pins {
    set use [expr {[dict exists [lindex $entry 0] USE] ? [dict get [lindex $entry 0] USE] : "SIGNAL"}]
    if {($use in {POWER GROUND}) == ($kind eq "supply") && [dict exists $other_pins $name]} { lappend names $name }
  }
  set property_differ {}
  set shape_differ {}
  foreach name [lsort -dictionary $names] {
    lassign [dict get $reference_pins $name] reference_properties reference_ports
    lassign [dict get $other_pins $name] other_properties other_ports
    foreach key [lsort -unique [concat [dict keys $reference_properties] [dict keys $other_properties]]] {
      set values [lmap properties [list $reference_properties $other_properties] {
        expr {[dict exists $properties $key] ? [dict get $properties $key] : ""}
      }]
      if {[lindex $values 0] ne [lindex $values 1]} {
        puts "NOTE  pin $name $key: [show [lindex $values 0]] against [show [lindex $values 1]]"
        lappend property_differ $name
      }
    }
    if {$reference_ports ne $other_ports} {
      set lost [lmap port $reference_ports { if {$port in $other_ports} continue; set port }]
      set gained [lmap port $other_ports { if {$port in $reference_ports} continue; set port }]
      puts "NOTE  pin $name shapes: [show [join $lost {, }]] against [show [join $gained {, }]]"
      lappend shape_differ $name
    }
  }
  set property_differ [lsort -unique $property_differ]
  set label [expr {$kind eq "signal" ? "signal pins" : "supply pins ([join $names { }])"}]
  if {$kind eq "supply"} {
    check [expr {[lsort $names] eq {VDD VSS}}] "VDD and VSS are supply pins of both LEFs ([join $names { }])"
  }
  check [expr {![llength $property_differ]}] \
    "$label: same DIRECTION and USE ([llength $names] pins, [llength $property_differ] differ [lrange $property_differ 0 4])"
  check [expr {![llength $shape_differ]}] \
    "$label: same layers and rectangles ([llength $names] pins, [llength $shape_differ] differ [lrange $shape_differ 0 4])"
}

# OBSTRUCTIONS
set reference_obstructions [dict get $reference obstructions]
set other_obstructions [dict get $other obstructions]
set lost [lmap shape $reference_obstructions { if {$shape in $other_obstructions} continue; set shape }]
set gained [lmap shape $other_obstructions { if {$shape in $reference_obstructions} continue; set shape }]
foreach shape $lost { puts "NOTE  OBS $shape: missing from the other LEF" }
foreach shape $gained { puts "NOTE  OBS $shape: only in the other LEF" }
check [expr {![llength $lost] && ![llength $gained]}] \
  "same OBS layers and rectangles ([llength $reference_obstructions] and [llength $other_obstructions] shapes, [llength $lost] missing, [llength $gained] added)"

finish
