# Darbuka-NI timing ECO on the routed design

source $::env(FLOW_DIR)/load.tcl
read_db $build/$::env(ECO_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
# The hold buffers that the pass may use. repair_timing takes one buffer for all its insertions, the one with the most
# hold delay per area, which is HB4xp67 when all are free; the closing rounds free HB1xp67 alone (see flow/flow.mk).
unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
set block [ord::get_db_block]
set steps $::env(ECO_STEPS)

# Read the parasitics of the round's routed design
# The extraction runs in a session of its own, because extract_parasitics drops the detailed router's patches from
# the database, which this pass writes back. Nets that an earlier pass added carry none, which leaves their short
# wires out.
set spef $build/$::env(ECO_SPEF)
foreach corner $flow_corners {
  if {[llength $flow_corners] > 1} {
    read_spef -corner [string tolower $corner] $spef
  } else {
    read_spef $spef
  }
}

# Read the mode's constraints as sign-off reads them
# Shift mode holds scan_en at 1, and times the register port from the core clock's mean.
set ::clock_tree_built 1
if {$::env(ECO_MODE) eq "shift"} {

  # OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would leave every gated
  # flop untimed here, while sign-off times them. The shift constraints are therefore read with scan_mode left free,
  # so that the port budgets also count from the same mean arrival as at sign-off.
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
report_timing_summary eco "$::env(ECO_MODE) $steps, before"

# Record each net's pins and their places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Track the changes for incremental global routing
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST)
set_macro_extension 2
global_route -start_incremental

# Buffer the ports that share their net with several cells
# A port should meet one cell of its own. Scan stitching and repair left some ports on nets that also feed logic,
# such as the scan outputs, whose last flop also drives functional loads. Each gets a buffer that serves the port
# alone.
if {"ports" in $steps} {
  set count 0
  foreach port [get_ports *] {
    if {[get_full_name $port] eq "clk"} continue
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    set tied 0
    set pins {}
    foreach iterm [$net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {$tied} continue
    set name [string map {[ _ ] _} [get_full_name $port]]
    if {[get_property $port direction] eq "output"} {
      set pins $port
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -load_pins $pins \
        -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name port_buffer_$name -net_name port_net_$name
    incr count
  }
  progress eco "$count ports buffered"
}

# Keep the port nets
# The closing round repairs hold at FF alone, where setup has room to spare, and its hold buffer on rst_n went between
# the port and its input buffer, where it also delayed rst_n's paths into the link output registers: setup at SS fell
# to -49.3 ps there (sign-off of the closing round's first trial on the build of run release-2). With the port nets
# kept, a hold buffer goes behind the input buffer, on the branch toward the register that misses hold.
set kept {}
if {"keepports" in $steps} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  progress eco "[llength $kept] port nets kept"
}

# Keep the input ports' paths
# A pass at FF alone does not see the setup that the port's budget leaves a path from an input port. In run release-5,
# the base's closing round put three HB1xp67 between scan_in[3]'s input buffer and the scan input of
# link_out_data[470], and functional mode, which gives scan_in a 400 ps budget, read -72.6 ps of setup at SS there.
# The nets that the input ports' buffers drive are kept as well, so that no hold buffer goes on such a path. The
# closing rounds' input hold passes then repair those paths with SS loaded too (flow/eco_input_hold.tcl).
if {"keepinputs" in $steps} {
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      foreach output [[$iterm getInst] getITerms] {
        set driven [$output getNet]
        if {[$output getIoType] eq "OUTPUT" && $driven ne "NULL" && [$driven getSigType] eq "SIGNAL"
            && ![$driven isDoNotTouch]} {
          $driven setDoNotTouch 1
          lappend kept $driven
          incr count
        }
      }
    }
  }
  progress eco "$count nets of the input ports' buffers kept"
}

# Repair slew, setup and hold at this pass's corners
if {"design" in $steps} {
  repair_design
  report_timing_summary eco "slew and capacitance repaired"
}
# With the incremental router running, the resizer estimates each changed net from its global route, and on some
# short nets that route misses a pin, so that repair_timing stops with RSZ-0074 (the final revision's third round at
# SS: net _23680_, three pins within 0.5 um, on the build of run outbuf-1; _17638_ on that of run release-2; and, in
# the closing round's sizing on release-2's build, _30619_). The repair then runs again with the changed nets
# estimated from placement, as before the routing; repairing without buffering met RSZ-0074 on another net of
# release-2's build. Any other error stops the pass.
proc repair_setup {args} {
  if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$args} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    progress eco "setup repair stopped by RSZ-0074, repaired again on placement estimates"
    est::set_parasitics_src placement
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$args
  }
}
if {"setup" in $steps} {
  repair_setup
  report_timing_summary eco "setup repaired"
}

# The closing rounds repair setup by swapping cells' threshold voltages and sizes alone, on the extracted wires
# (flow/eco_sizing.tcl), so that every net keeps its wires and its parasitics hold once it is routed. Their rounds'
# buffering lost 28 to 43 ps between the estimate and the routed design (the final revision's second and third rounds
# on the build of run release-2), and the resizer's own sizing and pin swaps 30 to 42 ps (the closing rounds' first
# trials on that build).
set ::sizing_nets {}
if {"sizing" in $steps} {
  source $::env(FLOW_DIR)/eco_sizing.tcl
  repair_setup_by_swaps $::env(ECO_SETUP_MARGIN) 1.0 100
  report_timing_summary eco "setup repaired by cell swaps"
}
if {"hold" in $steps} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
  report_timing_summary eco "hold repaired"
}
if {"inputhold" in $steps} {
  source $::env(FLOW_DIR)/eco_input_hold.tcl
  repair_input_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_INPUT_SETUP_MARGIN) HB1xp67_ASAP7_75t_R 4
  report_timing_summary eco "hold repaired on the input ports' paths"
}

foreach net $kept {
  $net setDoNotTouch 0
}

# Legalize the new and resized cells only
# Every other cell is locked while the legalizer runs, so that no routed net moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute the nets whose pins changed or moved, and route them again globally
set after [net_signatures]
set sized [dict create]
foreach name $::sizing_nets {
  dict set sized $name 1
}
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins || [dict exists $sized $name]} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_$::env(ECO_OUTPUT).rpt
progress eco "$changed nets changed or moved, routed again globally"
write_db $build/$::env(ECO_OUTPUT).odb
