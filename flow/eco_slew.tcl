# Darbuka-NI slew ECO on the routed design (both revisions, after the output pin buffers)
#
# Sign-off of the final revision after its timing ECO rounds (runs final-signoff-3 and final-signoff-5) found 9 to
# 17 pins over the 320 ps slew limit: the inputs on one net that a BUFx10 drives to 60 loads (324 ps at SS, 340 ps at
# FF) and a 84 um net into link_out_data[261] (339 ps at SS). The ECO's repair_design did not see them, with and
# without a margin, because it judges slew on its own wire estimate rather than on the extracted wires. This step
# times the extracted design at SS and FF, and splits every net with a load pin above the threshold: the loads
# furthest from the driver, half of them, get a buffer of their own at their centre, and a net with one load gets a
# buffer halfway along. The changed nets are routed again globally here, and in detail by the ECO routing script.

source $::env(FLOW_DIR)/load.tcl
read_db $build/$::env(ECO_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $flow_corners {
  read_spef -corner [string tolower $corner] $build/$::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
report_timing_summary eco "slew, before"

# Settings: the slew above which a net is split, and the buffer that takes the far loads
set slew_threshold 300.0
set split_buffer BUFx6f_ASAP7_75t_R

# The nets with a load pin above the threshold at any loaded corner
set nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_threshold} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} continue
  set name [get_full_name $net]
  if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
    dict set nets $name $slew
  }
}
progress eco "slew: [dict size $nets] nets with a load above $slew_threshold ps"

# Record each net's pins and their places, and each cell's master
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
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST)
set_macro_extension 2
global_route -start_incremental

# Split each net
set index 0
dict for {name slew} $nets {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco: slew: $name has no single driving pin, left"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set loads [lsort -real -decreasing -index 3 $loads]
  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] pin x y
    set far [list $pin]
    set place_x [expr {($x + $driver_x) / 2.0}]
    set place_y [expr {($y + $driver_y) / 2.0}]
  } else {
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
      lassign $load pin x y
      lappend far $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set place_x [expr {$sum_x / [llength $far]}]
    set place_y [expr {$sum_y / [llength $far]}]
  }
  insert_buffer -buffer_cell $split_buffer -net $name -load_pins $far \
      -location [list [expr {$place_x / $units}] [expr {$place_y / $units}]] \
      -buffer_name slew_split_$index -net_name slew_split_$index
  puts [format "eco: slew: %s at %.1f ps, %d of %d loads moved to slew_split_%d" $name $slew [llength $far] \
      [llength $loads] $index]
  incr index
}
progress eco "slew: $index nets split"

# Legalize the new cells only, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
      && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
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
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_$::env(ECO_OUTPUT).rpt
progress eco "slew: $changed nets changed or moved, routed again globally"
write_db $build/$::env(ECO_OUTPUT).odb
