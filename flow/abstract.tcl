# Darbuka-NI LEF abstract and netlist

source $::env(FLOW_DIR)/load.tcl
if {![file exists $build/6_final.odb]} {
  error "missing input $build/6_final.odb"
}
read_db $build/6_final.odb
progress views "database read"
set block [ord::get_db_block]

# Write the abstract
set lef $::env(VIEWS_DIR)/darbuka_ni.lef
write_abstract_lef -bloat_occupied_layers $lef
progress views "abstract written to $lef"

# Cut the die polygon into slabs along its corners
set units [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
set edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  if {[lindex $start 0] == [lindex $end 0]} {
    lappend edges [list [lindex $start 0] {*}[lsort -integer [list [lindex $start 1] [lindex $end 1]]]]
  }
}
set heights [lsort -integer -unique [lmap point $corners {lindex $point 1}]]
set slabs {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings [lsort -integer [lmap edge $edges {
    lassign $edge x bottom top
    if {$middle < $bottom || $middle > $top} continue
    set x
  }]]
  foreach {left right} $crossings {
    lappend slabs [format "%g %g %g %g" {*}[lmap value [list $left $low $right $high] {expr {double($value) / $units}}]]
  }
}

# Trim the obstructions to the L
# The abstract blocks each layer over the bounding square, notch included. LEF 5.8 gives a block no outline but the
# OVERLAP layer, which the kit's technology LEF leaves out, so the L is drawn by the obstructions alone.
set die [$block getDieArea]
set square [format "%g %g %g %g" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]]
set file [open $lef]
set text [read $file]
close $file
regexp -indices {\n  OBS\n.*?\n  END\n} $text obstruction_range
set obstructions [string range $text {*}$obstruction_range]
set trimmed [regsub -all -line "^(\\s*)RECT\\s+[string map {{ } {\s+}} $square]\\s*;" $obstructions \
    [join [lmap slab $slabs {format "\\1RECT  %s ;" $slab}] \n]]
set text [string replace $text {*}$obstruction_range $trimmed]
set file [open $lef w]
puts -nonewline $file $text
close $file
puts "check: obstructions over the square $square replaced by [llength $slabs] slabs of the L: [join $slabs {, }]"

# Check the pins, the supply straps and the notch in the abstract
set file [open $lef]
set text [read $file]
close $file
set failures {}
set signal_pins [llength [regexp -all -inline -line {^\s*USE SIGNAL ;} $text]]
set ports [expr {[llength [$block getBTerms]] - 2}]
if {$signal_pins != $ports} {
  lappend failures "$signal_pins signal pins against $ports ports"
}
foreach {supply use} {VDD POWER VSS GROUND} {
  if {![regexp "PIN $supply\\s(.*?)END $supply" $text -> body]} {
    lappend failures "no pin $supply"
    continue
  }
  set straps [llength [regexp -all -inline {RECT } [lindex [regexp -inline {LAYER M9 ;([^L]*)} $body] 1]]]
  puts "check: $supply pin, use [lindex [regexp -inline {USE (\w+)} $body] 1], $straps shapes on M9"
  if {$straps == 0 || ![regexp "USE $use" $body]} {
    lappend failures "$supply has no $use shapes on M9"
  }
}
set outside 0
set obstructions [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} [lindex [regexp -inline {\n  OBS\n(.*?)\n  END\n} $text] 1]]
foreach {match left bottom right top} $obstructions {
  set inside 0
  foreach slab $slabs {
    lassign $slab slab_left slab_bottom slab_right slab_top
    if {$left >= $slab_left && $bottom >= $slab_bottom && $right <= $slab_right && $top <= $slab_top} {
      set inside 1
    }
  }
  if {!$inside} {
    incr outside
  }
}
puts "check: abstract has $signal_pins signal pins, [expr {[llength $obstructions] / 5}] obstructions, $outside outside the L"
if {$outside > 0} {
  lappend failures "$outside obstructions outside the L"
}
if {[llength $failures] > 0} {
  puts "check: abstract FAILED, [join $failures {, }]"
  error "the abstract has [join $failures {, }]"
}
puts "check: abstract ok"

# Write the netlist without the physical-only cells
# Taps, fillers and decaps have no Liberty view, so they are removed in this session before the netlist is written.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set netlist $::env(VIEWS_DIR)/darbuka_ni.v
write_verilog $netlist
progress views "netlist written to $netlist without $removed physical-only cells"
