# Darbuka-NI cell targets

source $::env(FLOW_DIR)/load.tcl
if {![file exists $::env(CHECK_ODB)]} {
  error "no database at $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
progress check "reading $::env(CHECK_ODB)"

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {item good detail} {
  if {$good} {
    puts "check: $item ok, $detail"
  } else {
    puts "check: $item FAILED, $detail"
    incr ::failures
  }
}

# Name the stage that made a cell
# Synthesis names its cells _N_ or after their registers, and each later stage has its own prefix. The closing
# rounds name their hold buffers on the input ports' paths input_hold_N.
proc cell_kind {inst_name master_name} {
  if {[string match TIE* $master_name]} {
    return "tie cells"
  }
  foreach {pattern kind} {
    {^(hold|input_hold_)[0-9]+$} "hold buffers"
    {^(input[0-9]+|port_buffer_|port_out_buffer_|port_pin_buffer_|scan_in_buffer_|scan_out_buffer_)} "port buffers"
    {^(clkbuf|clkload|clknet|cts|delaybuf|memory_clock_leaf)} "clock tree"
    {^(place|rebuffer|split|wire|max_cap|load_slew|max_length|gain|clone|resize|fanout|slew_split)[0-9_]} "setup and slew repair"
  } {
    if {[regexp $pattern $inst_name]} {
      return $kind
    }
  }
  return "synthesized"
}

# Sort the instances by kind and threshold voltage
# End caps are tap cells in this flow, and decaps are spacers in the kit's LEF.
set counts [dict create L 0 R 0 SL 0 other 0]
set cell_count 0
set unplaced 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
set hold_cells {}
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cell_count
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }

  dict incr kinds [cell_kind [$inst getName] $name]

  # Hold repair names every buffer that it inserts holdN, and the input port buffers that it swaps become HB cells.
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] || [string match HB* $name]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $name
    lappend hold_cells $inst
  }
}
if {$cell_count == 0} {
  error "no standard cells in $::env(CHECK_ODB)"
}

# Check the SLVT share against the specification's 28%
proc share {flavour} {
  return [expr {100.0 * [dict get $::counts $flavour] / $::cell_count}]
}
set slvt_limit 28.0
verdict "SLVT share" [expr {[share SL] <= $slvt_limit}] \
    [format "SLVT %.1f%% (limit %.0f%%), LVT %.1f%%, RVT %.1f%%, other %.1f%% of %d cells" \
         [share SL] $slvt_limit [share L] [share R] [share other] $cell_count]

dict for {kind count} $kinds {
  puts [format "check: placed cells, %s %d" $kind $count]
}

# Compare the placed cells with the plan's figure
# The plan's figure counts the tree, the port and repair buffers and the hold cells on top of synthesis, and a
# count more than 5% either way from it fails.
set planned_cells $::env(PLANNED_CELLS)
set deviation [expr {100.0 * ($cell_count - $planned_cells) / $planned_cells}]
verdict "placed cells" [expr {abs($deviation) <= 5.0 && $unplaced == 0}] \
    [format "%d standard cells besides taps, fill and decap, %+.1f%% from %d, %d unplaced" \
         $cell_count $deviation $planned_cells $unplaced]

# Report the utilization of the L
set side $::env(CORE_SIDE)
set notch $::env(NOTCH_SIDE)
set core_area [expr {$side * $side - $notch * $notch}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
verdict utilization 1 \
    [format "%.1f%% of the L (cells %.0f um2, taps %.0f um2, macros %.0f um2, L core %.0f um2)" \
         $utilization $cell_area $tap_area $macro_area $core_area]

# Check the hold buffers against the area set aside for them
# The cell area budget of the plan holds at most 418 um2 of hold buffers, 7,200 of 0.058 um2.
set hold_budget 418.0
set hold_detail [lsort -stride 2 -index 0 [dict get $hold_masters]]
if {$hold_count == 0} {
  set hold_detail "none, or no hold repair in this database"
}
verdict "hold buffers" [expr {$hold_area <= $hold_budget}] \
    [format "%d buffers, %.1f um2 (budget %.0f um2), masters: %s" $hold_count $hold_area $hold_budget $hold_detail]

# Sort the hold cells by the path that they delay
# A chain is followed back through delay and port buffers to its driver, and forward to its loads: an input port, a
# scan input, a memory pin, or otherwise a register.
proc hold_class {inst} {
  set driver $inst
  while {1} {
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return "input ports"
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      return "register to register"
    }
    set upstream [$source getInst]
    if {![string match HB* [[$upstream getMaster] getName]]
        && ![regexp {^(hold[0-9]+|input[0-9]+|port_buffer_.*)$} [$upstream getName]]} {
      break
    }
    set driver $upstream
  }
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match HB* [[$load getMaster] getName]] || [regexp {^hold[0-9]+$} [$load getName]]} {
        lappend queue $load
      } elseif {[[$load getMaster] isBlock]} {
        return "memory inputs"
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        return "scan links"
      }
    }
  }
  return "register to register"
}
set classes [dict create]
foreach inst $hold_cells {
  dict incr classes [hold_class $inst]
}
dict for {class count} $classes {
  puts [format "check: hold cells, %s %d" $class $count]
}

if {$failures > 0} {
  error "$failures target checks failed"
}
progress check "all target checks passed"
