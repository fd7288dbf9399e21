# Darbuka-NI hold buffer recovery on the routed design

source $::env(FLOW_DIR)/load.tcl
read_db $build/$::env(ECO_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Read the parasitics of the routed design at every corner
foreach corner $flow_corners {
  read_spef -corner [string tolower $corner] $build/$::env(ECO_SPEF)
}

# Read the mode's constraints as sign-off reads them
# As in the timing ECO (flow/eco.tcl), shift mode leaves scan_mode free, since OpenSTA passes no clock edge through a
# clock gate whose test enable is held at 1.
set ::clock_tree_built 1
if {$::env(ECO_MODE) eq "shift"} {
  rename ::set_case_analysis ::flow_set_case_analysis
  proc ::set_case_analysis {value objects} {
    if {[get_full_name $objects] ne "scan_mode"} {
      flow_set_case_analysis $value $objects
    }
  }
  read_sdc $::env(SDC_SHIFT)
  rename ::set_case_analysis {}
  rename ::flow_set_case_analysis ::set_case_analysis
} else {
  read_sdc $::env(SDC_FUNC)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/eco_hold_recovery.tcl
report_timing_summary eco "hold recovery $::env(ECO_MODE), before"
set corners [string tolower $flow_corners]

# Measure only, in the first mode
if {$::env(RECOVERY_STEP) eq "measure"} {
  write_recovery_figures $::env(RECOVERY_FIGURES) $corners
  exit
}

# Record each net's pins
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]

# Remove the buffers and route their joined nets again globally
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST)
set_macro_extension 2
global_route -start_incremental
recover_hold_cells $::env(RECOVERY_FIGURES) $::env(ECO_RECOVERY_MARGIN) $corners
report_timing_summary eco "hold buffers removed"
set changed 0
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_$::env(ECO_OUTPUT).rpt
progress eco "$changed nets changed, routed again globally"
write_db $build/$::env(ECO_OUTPUT).odb
