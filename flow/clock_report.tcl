# Darbuka-NI clock tree report

# Time one corner per session
# With both corners loaded, the latency of the generated register clock mixes them.
set corner [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS"}]
if {$corner ni {SS FF}} {
  error "the clock report times SS or FF alone, not $corner"
}
source $::env(FLOW_DIR)/load.tcl
if {[llength [get_libs -quiet *_${corner}_*]] == 0} {
  error "no $corner library was read"
}
if {![file exists $::env(CHECK_ODB)]} {
  error "no database at $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
progress clock "reading $::env(CHECK_ODB) at $corner"

# Refuse a database without a clock tree
# Before the tree, clk drives every clock gate and many flops directly.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set root_fanout [llength [$clock_net getITerms]]
if {$root_fanout > 16} {
  error "clk drives $root_fanout pins directly, so the database has no clock tree"
}

# Read the functional constraints with the tree in place
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Annotate the corner's parasitics
set spef_variable [dict get {SS CHECK_SPEF_SLOW FF CHECK_SPEF_FAST} $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
  read_spef $::env($spef_variable)
  progress clock "parasitics from $::env($spef_variable)"
} else {
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
  progress clock "no $spef_variable given, parasitics estimated from placement"
}

# Take the clock arrival midway between the early and the late rising edge
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc summary {arrivals} {
  set count [llength $arrivals]
  if {$count == 0} {
    return "no registers"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  return [format "%d registers, insertion delay min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
              $count $low $mean $high [expr {$high - $low}]]
}

# Collect the clock pins of the flops that own some pins
proc flop_clock_pins {pins} {
  set found [dict create]
  foreach pin $pins {
    set inst [$pin instance]
    if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} continue
    set clock_pin [$inst find_pin CLK]
    if {$clock_pin ne "NULL"} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return $found
}

proc clock_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  return [expr {"csr_clk" in $names ? "csr_clk" : "clk"}]
}

# Report the tree level by level from the clock pin
# A level is every cell whose clock input is driven from the level above. Each line gives the cells, their mean
# fanout, the wire of their input nets and the arrival at their outputs.
set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
proc net_length {net} {
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    return 0.0
  }
  return [expr {([$box dx] + [$box dy]) / $::units}]
}
set level_nets [list $clock_net]
set level 0
while {[llength $level_nets] > 0} {
  set next {}
  set cells 0
  set fanout 0
  set wire 0.0
  set arrivals {}
  foreach net $level_nets {
    set wire [expr {$wire + [net_length $net]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|ICG|CKINV|INV)} $master]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend next [$output getNet]
        incr fanout [expr {[llength [[$output getNet] getITerms]] - 1}]
        lappend arrivals [arrival [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]
      }
      incr cells
    }
  }
  if {$cells == 0} break
  incr level
  set span "no driven outputs"
  if {[llength $arrivals] > 0} {
    set span [format "output arrival %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  puts [format "clock: %s tree level %d, %d cells, mean fanout %.1f, input wire %.0f um, %s" \
            $corner $level $cells [expr {double($fanout) / $cells}] $wire $span]
  set level_nets $next
}

# Report the insertion delay of every flop by clock
set all_flops [flop_clock_pins [all_registers -edge_triggered -clock_pins]]
set by_clock [dict create clk {} csr_clk {}]
dict for {name pin} $all_flops {
  dict lappend by_clock [clock_of $pin] [arrival $pin]
}
set means [dict create]
dict for {clock arrivals} $by_clock {
  puts "clock: $corner $clock all flops, [summary $arrivals]"
  dict set means $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Report the port registers by clock and interface
# Port skew is judged by sign-off, so it is only printed here.
set input_ports [delete_from_list [all_inputs] [get_ports clk]]
set output_ports [all_outputs]
set interfaces [dict create]
foreach prefix {link axi csr} {
  set inputs [get_ports -quiet ${prefix}_* -filter "direction == input"]
  set outputs [get_ports -quiet ${prefix}_* -filter "direction == output"]
  dict set interfaces ${prefix}_* [list $inputs $outputs]
  set input_ports [delete_from_list $input_ports $inputs]
  set output_ports [delete_from_list $output_ports $outputs]
}
dict set interfaces other [list $input_ports $output_ports]

dict for {interface ports} $interfaces {
  lassign $ports inputs outputs
  set pins {}
  if {[llength $inputs]} {
    set pins [concat $pins [get_fanout -from $inputs -endpoints_only -flat]]
  }
  if {[llength $outputs]} {
    set pins [concat $pins [get_fanin -to $outputs -startpoints_only -flat]]
  }
  set arrivals [dict create clk {} csr_clk {}]
  dict for {name pin} [flop_clock_pins $pins] {
    dict lappend arrivals [clock_of $pin] [arrival $pin]
  }
  dict for {clock values} $arrivals {
    if {[llength $values] == 0} continue
    set mean [dict get $means $clock]
    set offset 0.0
    foreach value $values {
      set offset [expr {max($offset, abs($value - $mean))}]
    }
    puts [format "clock: %s %s %s port registers, %s, %.1f ps at most from the mean of all flops" \
              $corner $clock $interface [summary $values] $offset]
  }
}

# Compare each memory clock with the flops that launch into its inputs
# The memory clocks are planned about 60 ps ahead of those flops, so a memory clock pin behind their mean is refused.
set memories [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
set late {}
set leads {}
foreach memory $memories {
  set name [get_full_name $memory]
  foreach {clock_name inputs} {wclk {waddr_in* wdata_in* wen_in} rclk {raddr_in* ren_in}} {
    set input_pins {}
    foreach input $inputs {
      set input_pins [concat $input_pins [get_pins -quiet $name/$input]]
    }
    set launching [flop_clock_pins [get_fanin -to $input_pins -startpoints_only -flat]]
    set memory_arrival [arrival [get_pins $name/$clock_name]]
    if {[dict size $launching] == 0} {
      lappend late "$name/$clock_name without launching flops"
      continue
    }
    set total 0.0
    dict for {flop pin} $launching {
      set total [expr {$total + [arrival $pin]}]
    }
    set mean [expr {$total / [dict size $launching]}]
    set lead [expr {$mean - $memory_arrival}]
    lappend leads $lead
    puts [format "clock: %s %s/%s at %.1f ps, %d launching flops at %.1f ps mean, lead %.1f ps" \
              $corner $name $clock_name $memory_arrival [dict size $launching] $mean $lead]
    if {$lead < 0} {
      lappend late [format "%s/%s %.1f ps" $name $clock_name $lead]
    }
  }
}
set lead_range [expr {[llength $leads] ? [format "leads %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] : "no leads"}]
set detail "[llength $memories] memories, $lead_range, late: [expr {[llength $late] ? $late : {none}}]"
if {[llength $memories] != $::env(MACRO_COUNT) || [llength $late] > 0} {
  puts "check: memory clock lead $corner FAILED, $detail"
  error "memory clocks behind their launching flops at $corner"
}
puts "check: memory clock lead $corner ok, $detail"
progress clock "memory clocks lead their launching flops at $corner"
