# Darbuka-NI timing repair after the clock tree

source $::env(FLOW_DIR)/load.tcl
read_db $build/$::env(REPAIR_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set steps $::env(REPAIR_STEPS)

# Read the constraints with the built tree
# The port budgets count from the mean clock arrival, so the SDC is read after the tree exists. The scan controls
# stay free, so that shift paths get hold repair too.
set ::clock_tree_built 1
read_constraints
free_scan_controls
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement
report_timing_summary cts "$steps, before"

# Size the input port buffers for hold
# The input budgets count from the mean clock arrival, and the port registers at the west edge are clocked up to about
# 30 ps after it. Each input meets one buffer at its pin, so where a port misses hold, that buffer is swapped for the
# shortest delay cell that covers the miss, in place of a chain of hold cells at the register. A swap that would
# leave less than the setup margin at this corner is taken back.
proc size_port_delays {steps} {
  set cells [concat $::env(PORT_BUFFER) $::env(PORT_DELAY_CELLS)]
  set block [ord::get_db_block]
  set swapped 0
  set short 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    set index [lsearch -exact $cells [[$inst getMaster] getName]]
    if {$index < 0} continue
    set pin [get_pins [$inst getName]/Y]
    set start $index
    while {[get_property $pin slack_min] < $::env(HOLD_MARGIN) && $index < [llength $cells] - 1} {
      incr index
      replace_cell [get_cells [$inst getName]] [get_lib_cells [lindex $cells $index]]
      if {"setup" in $steps && [get_property $pin slack_max] < $::env(SETUP_MARGIN)} {
        incr index -1
        replace_cell [get_cells [$inst getName]] [get_lib_cells [lindex $cells $index]]
        break
      }
    }
    if {$index != $start} {
      incr swapped
    }
    if {[get_property $pin slack_min] < $::env(HOLD_MARGIN)} {
      incr short
    }
  }
  progress cts "$swapped input port buffers resized for hold, $short still short"
}

# Repair slew, setup and hold at this pass's corner
# Hold repair may use the HB delay cells, which the list of congested cells bars elsewhere. A delay cell is slower than
# a buffer of its size, so fewer cells are inserted.
if {"design" in $steps} {
  repair_design
  report_timing_summary cts "slew and capacitance repaired"
}
if {"setup" in $steps} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  report_timing_summary cts "setup repaired"
}
if {"hold" in $steps} {
  unset_dont_use [get_lib_cells HB*]
  size_port_delays $steps
  estimate_parasitics -placement
  report_timing_summary cts "input port buffers sized"
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
  report_timing_summary cts "hold repaired"
}

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_summary cts "$steps, legalized"
write_db $build/$::env(REPAIR_OUTPUT).odb
