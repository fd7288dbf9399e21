# Darbuka-NI Liberty views against flat timing

set corner $::env(FLOW_CORNERS)
set side $::env(COMPARE_SIDE)
set table $::env(COMPARE_TABLE)

# Tell a timed port from one without paths
# A port that reaches no timed endpoint reads an infinite slack in the view and a required time of exactly 0 in the
# flat design.
proc timed {slack arrival sign} {
  if {$slack eq "INF" || $arrival eq "INF" || abs($slack) > 1e6} {
    return 0
  }
  return [expr {abs($arrival + $sign * $slack) > 0.001}]
}

# Print each port's figures of one pass into the table
# The figures count in ps from the clk edge at the pin. Setup is the latest input path less the earliest capture
# clock, plus the setup time, and hold the latest capture clock less the earliest input path, plus the hold time.
# Max and min are the latest and earliest arrival at an output.
proc write_figures {channel pass periods} {
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set pin [sta::get_port_pin $port]
    if {[get_property $port direction] eq "input"} {
      set period [dict get $periods [expr {[string match csr_* $name] ? "csr_clk" : "clk"}]]
      set setup {}
      set hold {}
      foreach edge {rise fall} {
        set slack [get_property $pin slack_max_$edge]
        set arrival [get_property $pin arrival_max_$edge]
        if {[timed $slack $arrival 1]} {
          lappend setup [expr {$period - $arrival - $slack}]
        }
        set slack [get_property $pin slack_min_$edge]
        set arrival [get_property $pin arrival_min_$edge]
        if {[timed $slack $arrival -1]} {
          lappend hold [expr {$arrival - $slack}]
        }
      }
      if {[llength $setup]} { puts $channel [format "%s\tsetup\t%s\t%.2f" $pass $name [tcl::mathfunc::max {*}$setup]] }
      if {[llength $hold]} { puts $channel [format "%s\thold\t%s\t%.2f" $pass $name [tcl::mathfunc::max {*}$hold]] }
    } else {
      set late {}
      set early {}
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival ne "INF" && abs($arrival) < 1e6} { lappend late $arrival }
        set arrival [get_property $pin arrival_min_$edge]
        if {$arrival ne "INF" && abs($arrival) < 1e6} { lappend early $arrival }
      }
      if {[llength $late]} { puts $channel [format "%s\tmax\t%s\t%.2f" $pass $name [tcl::mathfunc::max {*}$late]] }
      if {[llength $early]} { puts $channel [format "%s\tmin\t%s\t%.2f" $pass $name [tcl::mathfunc::min {*}$early]] }
      # Each edge apart, for the early views (flow/early_liberty.py); a missing edge is written as INF
      foreach edge {rise fall} {
        foreach bound {max min} {
          set arrival [get_property $pin arrival_${bound}_$edge]
          if {$arrival eq "INF" || abs($arrival) >= 1e6} { set arrival INF } else { set arrival [format %.2f $arrival] }
          puts $channel [format "%s\t%s_%s\t%s\t%s" $pass $bound $edge $name $arrival]
        }
      }
    }
  }
}

source $::env(FLOW_DIR)/load.tcl
if {$side eq "flat"} {
  foreach input [list $build/6_final.odb $::env(VIEWS_SPEF) $::env(SDC_FUNC)] {
    if {![file exists $input]} {
      error "missing input $input"
    }
  }
  read_db $build/6_final.odb
  read_spef $::env(VIEWS_SPEF)
  progress check "$corner flat design read with $::env(VIEWS_SPEF)"

  # Read the constraints with the port delays at the clk pin
  # Without the tree flag the helper returns the bare clock, so each port delay counts from the edge at the pin, which is
  # where the model's arcs begin. Uncertainty is zeroed, because the model leaves it to the top.
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  # Turn off clock reconvergence pessimism removal
  # An input delay on csr_clk starts from the clock's arrival at the register clock gate, and the timer credits the
  # tree that this arrival shares with the capture clock (14 ps at SS). The top's launching flop shares none of it.
  set ::sta_crpr_enabled 0
  set periods [dict create clk [get_property [get_clocks clk] period] csr_clk [get_property [get_clocks csr_clk] period]]

  # Write the figures with the constraints' derates, then without
  # The model is written without derates, so the second pass is the one it must match.
  set channel [open $table.new w]
  puts $channel "# flat timing at $corner, parasitics $::env(VIEWS_SPEF)"
  puts $channel [format "period\tclk\t%.2f" [dict get $periods clk]]
  write_figures $channel derated $periods
  progress check "$corner flat figures with derates"
  unset_timing_derate
  write_figures $channel flat $periods
  close $channel
  file rename -force $table.new $table
  progress check "$corner flat figures without derates written to $table"
  exit
}

# Read the view inside a wrapper with the block's ports
# The abstract is read as well, because the database needs a master for every Liberty cell.
set library $::env(COMPARE_LIBRARY)
set abstract $::env(VIEWS_DIR)/darbuka_ni.lef
foreach input [list $library $abstract $table $::env(COMPARE_NETLIST)] {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
read_lef $abstract
# The early view, when given, serves the min analysis and the late view the max analysis, as at the top
if {[info exists ::env(COMPARE_EARLY_LIBRARY)]} {
  set early_library $::env(COMPARE_EARLY_LIBRARY)
  if {![file exists $early_library]} {
    error "missing input $early_library"
  }
  read_liberty -max $library
  read_liberty -min $early_library
} else {
  read_liberty $library
}
set file [open $::env(COMPARE_NETLIST)]
set declarations [lmap {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\S+);} [read $file]] {
  list $direction $range $name
}]
close $file
set wrapper [file rootname $table]_wrapper.v
set channel [open $wrapper w]
puts $channel "module views_top ([join [lmap item $declarations {lindex $item 2}] {, }]);"
foreach item $declarations {
  lassign $item direction range name
  puts $channel "  $direction $range $name;"
}
puts $channel "  darbuka_ni block ([join [lmap item $declarations {format ".%s(%s)" [lindex $item 2] [lindex $item 2]}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design views_top
progress check "$corner view $library read with [llength $declarations] port groups"

# Read the flat figures
set flat [dict create]
set file [open $table]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "period"} {
    set period [lindex $fields 2]
  } elseif {[llength $fields] == 4} {
    lassign $fields pass kind port value
    dict set flat $pass $kind $port $value
  }
}
close $file

# Time the view as the flat design is timed
# The clock must be propagated, because with an ideal clock the timer takes the block's own clock tree delay off its
# arcs. The loads are those of the functional constraints. Every input starts at the clk edge, so its slack gives the
# arc.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 10 [get_ports link_* -filter "direction == output"]
set_load 5 [delete_from_list [all_outputs] [get_ports link_*]]
set channel [open [file rootname $table]_view.tsv w]
write_figures $channel view [dict create clk $period csr_clk $period]
close $channel
set view [dict create]
set file [open [file rootname $table]_view.tsv]
while {[gets $file line] >= 0} {
  lassign [split $line \t] pass kind port value
  dict set view $kind $port $value
}
close $file

# Compare every port arc
proc span {differences} {
  if {[llength $differences] == 0} {
    return "none"
  }
  set sorted [lsort -real -index 0 $differences]
  return [format "%+.1f ps (%s) to %+.1f ps (%s)" {*}[lindex $sorted 0] {*}[lindex $sorted end]]
}
set tolerance $::env(COMPARE_TOLERANCE)
set failed {}
foreach kind {setup hold max min} {
  set flat_figures [expr {[dict exists $flat flat $kind] ? [dict get $flat flat $kind] : {}}]
  set view_figures [expr {[dict exists $view $kind] ? [dict get $view $kind] : {}}]
  set missing {}
  set over 0
  set differences {}
  set derated_differences {}
  dict for {port value} $flat_figures {
    if {![dict exists $view_figures $port]} {
      lappend missing $port
      continue
    }
    set difference [expr {[dict get $view_figures $port] - $value}]
    lappend differences [list $difference $port]
    if {abs($difference) > $tolerance} {
      incr over
    }
    lappend derated_differences [list [expr {[dict get $view_figures $port] - [dict get $flat derated $kind $port]}] $port]
  }
  set extra [lmap port [dict keys $view_figures] {
    if {[dict exists $flat_figures $port]} continue
    set port
  }]
  set verdict ok
  if {$over > 0 || [llength $missing] > 0 || [llength $extra] > 0} {
    set verdict FAILED
    lappend failed $kind
  }
  puts [format "check: %s %s %s, %d ports, %d over %s ps, view less flat %s, view less derated flat %s" \
            $corner $kind $verdict [dict size $flat_figures] $over $tolerance [span $differences] [span $derated_differences]]
  if {[llength $missing] || [llength $extra]} {
    puts "check: $corner $kind [llength $missing] flat paths without an arc ([lrange $missing 0 4]), [llength $extra] arcs without a flat path ([lrange $extra 0 4])"
  }
}
if {[llength $failed] > 0} {
  puts "check: views $corner FAILED in [join $failed {, }], $library"
  error "the $corner view differs from the flat timing"
}
puts "check: views $corner ok, every port arc within $tolerance ps, $library"
