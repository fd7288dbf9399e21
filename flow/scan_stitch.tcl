# Darbuka-NI scan chain stitching

source $::env(FLOW_DIR)/load.tcl
read_db $build/4_place.odb

set block [ord::get_db_block]
set chain_count 16

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "found $flop_count scan flops for $chain_count chains"
}
progress scan "$flop_count scan flops"

# Order one half strip by rows, alternating the direction in every row
# A row is the centre's y, which is the same for every cell of one row.
proc serpentine {flops upward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [lindex $flop 2] $flop
  }
  set levels [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set levels [lreverse $levels]
  }
  set order {}
  set leftward [expr {!$upward}]
  foreach y $levels {
    set row [lsort -integer -index 1 [dict get $rows $y]]
    if {$leftward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set leftward [expr {!$leftward}]
  }
  return $order
}

# Cut the core into strips of equal flop count, from west to east
# Every chain goes up the west half of its strip and comes back down the east half, so that both of its ends lie
# on the south edge beside the scan pins. The first strips take the remainder, so lengths differ by one at most.
set by_x [lsort -integer -index 1 $flops]
set base_length [expr {$flop_count / $chain_count}]
set remainder [expr {$flop_count % $chain_count}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $remainder)}]
  set strip [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {($length + 1) / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]
  set order [concat [serpentine $west 1] [serpentine $east 0]]
  lappend chains $order
}

# Return a net on the pin, creating one for an unused output
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Free scan_out from its tie cell, and remove the tie once nothing else uses it
proc free_scan_out {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  $bterm disconnect
  set ties {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$others > 0 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
  return [llength $ties]
}

# Measure the Manhattan length of one link and keep the chain's longest
proc add_link {x y} {
  set length [expr {abs($x - $::previous_x) + abs($y - $::previous_y)}]
  incr ::chain_length $length
  set ::longest_link [expr {max($::longest_link, $length)}]
  set ::previous_x $x
  set ::previous_y $y
}

# Stitch each chain from scan_in through SI and QN to scan_out
set ties_removed 0
set total_length 0
set units [$block getDbUnitsPerMicron]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position instance (scan_in\[chain\] feeds position 0, the last QN drives scan_out\[chain\])"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set box [[lindex [$scan_in getBPins] 0] getBBox]

  # Give scan_in a buffer at its pin
  # The RTL does not read scan_in, so placement left the port without a buffer, and the chain starts at the
  # buffer's output.
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] scan_in_buffer_$chain]
  set previous_net [odb::dbNet_create $block scan_in_net_$chain]
  [$port_buffer findITerm A] connect [$scan_in getNet]
  [$port_buffer findITerm Y] connect $previous_net
  $port_buffer setLocation [$box xMin] [$box yMin]
  $port_buffer setPlacementStatus PLACED
  set previous_x [$box xMin]
  set previous_y [$box yMin]
  set chain_length 0
  set longest_link 0

  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [output_net [$inst findITerm QN]]
    add_link $x $y
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  incr ties_removed [free_scan_out $scan_out]
  $scan_out connect $previous_net
  set box [[lindex [$scan_out getBPins] 0] getBBox]
  add_link [$box xMin] [$box yMin]
  incr total_length $chain_length
  progress scan [format "chain %d: %d flops, %.0f um, longest link %.1f um" $chain $position \
      [expr {double($chain_length) / $units}] [expr {double($longest_link) / $units}]]
}
close $chain_file
progress scan "removed $ties_removed tie cells from scan_out"
progress scan [format "chains stitched, %.0f um of Manhattan length" [expr {double($total_length) / $units}]]

# Repair the links to scan_out and legalize
# The last flop of a western chain drives its scan_out pin across most of the core, past the slew limit, so the
# resizer buffers those nets. The constraints are read after the tie cells are removed, because the resizer keeps
# pointers to the cells that it has seen.
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
progress scan "scan_out links repaired, placement legal"

write_db $build/4_scan.odb
write_verilog $build/4_scan.v
progress scan "database and netlist written"
