# Darbuka-NI input port hold repair

# Find the register pins under the margin at FF on paths from input ports
# Only paths on clk are taken. With SS and FF loaded together, the register clock's latency mixes the two corners, and
# its paths read hold misses that sign-off, one corner at a time, does not see.
proc input_hold_endpoints {margin} {
  set inputs [delete_from_list [all_inputs] [get_ports clk]]
  set found [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay min -corner ff -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end_clock [get_property $path endpoint_clock]
    set start_clock [get_property $path startpoint_clock]
    if {$end_clock eq "" || $start_clock eq ""} continue
    if {[get_name $end_clock] ne "clk" || [get_name $start_clock] ne "clk"} continue
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}

# Report a pin's worst setup slack at SS
proc pin_setup_slack {name} {
  set paths [find_timing_paths -to [get_pins $name] -path_delay max -corner ss -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Put a hold buffer in front of each register pin under the margin, one per round
# A pin takes a buffer only while its setup slack at SS stays above the setup margin, which covers the buffer's own
# delay there (about 20 ps with its wire). The two-corner session reads hold at FF up to 0.12 ps above a session with
# FF alone (the final revision's second closing round of run release-6), so the pass aims 0.5 ps above the margin.
proc repair_input_hold {margin setup_margin cell rounds} {
  set target [expr {$margin + 0.5}]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set inserted 0
  set refused [dict create]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set endpoints [input_hold_endpoints $target]
    set count 0
    dict for {name slack} $endpoints {
      if {[dict exists $refused $name]} continue
      set pin [get_pins -quiet $name]
      set setup [expr {[llength $pin] == 1 ? [pin_setup_slack $name] : ""}]
      if {$setup eq "" || $setup < $setup_margin} {
        dict set refused $name [list $slack $setup]
        progress eco [format "input hold: %s at %.2f ps at FF left, setup %s at SS" $name $slack \
            [expr {$setup eq "" ? "not timed" : [format "%.1f ps" $setup]}]]
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[[[ord::get_db_block] findNet [get_full_name $net]] isDoNotTouch]} {
        dict set refused $name [list $slack $setup]
        progress eco [format "input hold: %s at %.2f ps at FF left, its net is kept" $name $slack]
        continue
      }
      progress eco [format "input hold: %s at %.2f ps at FF, setup %.1f ps at SS" $name $slack $setup]
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr index
      insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins $pin \
          -location [list [expr {$x / $units}] [expr {$y / $units}]] \
          -buffer_name input_hold_$index -net_name input_hold_net_$index
      incr count
    }
    progress eco [format "input hold round %d: %d pins under %.1f ps at FF, %d buffers" \
        $round [dict size $endpoints] $target $count]
    incr inserted $count
    if {$count == 0} break
  }
  set left [input_hold_endpoints $target]
  progress eco "$inserted input hold buffers, [dict size $left] pins left under $target ps"
  return $inserted
}
