# Darbuka-NI clock tree

source $::env(FLOW_DIR)/load.tcl
read_db $build/4_scan.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Free the scan controls
# Repair skips nets under case analysis, so scan_en and scan_mode get their buffers only once they are free.
free_scan_controls

# Buffer the scan enable and scan mode nets
estimate_parasitics -placement
repair_design
detailed_placement
progress cts "scan control nets buffered"

# Take the memories off their clock gates
# The tree builder would give each memory clock gate a subtree balanced to the flops. Each gate instead drives its
# memories through buffers of the flow's own, and is then hung on the tree so that the memories are clocked ahead of
# the flops that launch into them.
set memory_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} continue
    set gate [[$net getFirstOutput] getInst]
    dict lappend memory_gates [$gate getName] $iterm
    $iterm disconnect
  }
}
progress cts "[dict size $memory_gates] memory clock gates taken off their memories"

# Build the tree
# Clock wires are estimated on M5, whose resistance is a third of the platform's default for clock nets.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -balance_levels -apply_ndr none
progress cts "tree built"

# Drive each memory clock pin through a buffer of its own
# A memory clock pin loads 25 fF, so one buffer for a whole bank gave 260 ps of slew. Each buffer is placed at its
# pin, and the gate is upsized to drive the buffers of its bank directly, which keeps the branch short.
set leaf_count 0
set units [$block getDbUnitsPerMicron]
dict for {gate_name iterms} $memory_gates {
  set gate [$block findInst $gate_name]
  $gate swapMaster [[ord::get_db] findMaster $::env(CTS_MEMORY_GATE)]
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm $iterms {
    $iterm connect $gated_net
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $::env(CTS_MEMORY_LEAF) -net [$gated_net getName] -load_pins $pin \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name memory_clock_leaf_$leaf_count -net_name memory_clock_leaf_$leaf_count
    incr leaf_count
  }
}
progress cts "[dict size $memory_gates] memory clock gates upsized, $leaf_count leaf buffers inserted"

# Time with the built tree
# The port budgets count from the mean clock arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_constraints
free_scan_controls
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement

# Collect the nets of the ungated tree, with the arrival at each driver
set tree_nets {}
set queue [list [$block findNet clk]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} continue
    lappend queue $next
    lappend tree_nets [list $next [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
}
progress cts "[llength $tree_nets] nets in the ungated tree"

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Hang a clock gate on the tree net nearest in time to its target arrival
# The arrival on a net is taken at its driver, plus a wire delay for the distance from the net's nearest pin to the
# gate. Only nets within the search radius are taken, so that the new branch stays short.
proc hang_gate {gate_name target} {
  set gate [$::block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  lassign [$clock_pin getAvgXY] found gate_x gate_y
  set units [$::block getDbUnitsPerMicron]
  set best ""
  set best_error 1e9
  foreach entry $::tree_nets {
    lassign $entry net arrival
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {min($distance, (abs($x - $gate_x) + abs($y - $gate_y)) / double($units))}]
    }
    if {$distance > $::env(CTS_GATE_RADIUS)} continue
    set error [expr {abs($arrival + $::env(CTS_WIRE_DELAY) * $distance - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no tree net within reach of $gate_name"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  return [$best getName]
}

# Clock the memories ahead of the flops
# The gates are placed by the arrivals at SS, at which setup is judged.
set register_arrival [mean_clock_arrival clk ss]
puts [format "cts: mean clk arrival at the registers %.1f ps" $register_arrival]
dict for {gate_name iterms} $memory_gates {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set gate_arrival [get_property [get_pins $gate_name/CLK] arrival_max_rise]
  set branch [expr {[mean_arrival $pins] - $gate_arrival}]
  set net [hang_gate $gate_name [expr {$register_arrival - $::env(MEMORY_CLOCK_LEAD) - $branch}]]
  estimate_parasitics -placement
  puts [format "cts: %s moved to %s, memories at %.1f ps against %.1f ps" $gate_name $net [mean_arrival $pins] \
      [expr {$register_arrival - $::env(MEMORY_CLOCK_LEAD)}]]
}

# Align the register clock with the core clock
set csr_arrival [mean_clock_arrival csr_clk ss]
set branch [expr {$csr_arrival - [get_property [get_pins u_csr_clock_gate.u_icg/CLK] arrival_max_rise]}]
set net [hang_gate u_csr_clock_gate.u_icg [expr {$register_arrival - $branch}]]
estimate_parasitics -placement
puts [format "cts: register clock gate moved to %s, csr_clk registers from %.1f to %.1f ps" $net $csr_arrival \
    [mean_clock_arrival csr_clk ss]]

# Order the scan chains along the tree's leaves
# Chains stitched by place alone link flops on different leaves, whose clocks differ by up to the tree's skew, and
# those links took most of the hold cells. Each chain is now cut from the flops sorted by their leaf, with the leaves
# ordered from west to east, and runs up the west half of its strip and down the east half, one leaf after another.
# Within a leaf, the nearest flop comes next, because a gated leaf can spread over tens of um and every link also
# loads a functional net. The chains keep their scan_in nets and their lengths, which differ by one at most.
set chain_file [open $build/scan_chains.txt]
set scan_inputs {}
foreach line [split [read $chain_file] \n] {
  if {[regexp {^(\d+) 0 (\S+)$} $line -> chain name]} {
    dict set scan_inputs $chain [[[$block findInst $name] findITerm SI] getNet]
  }
}
close $chain_file
set chain_count [dict size $scan_inputs]

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
}
set sorted {}
dict for {leaf flops} $leaves {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set centre_x [expr {$sum_x / [llength $flops]}]
  set centre_y [expr {$sum_y / [llength $flops]}]
  foreach flop [lsort -integer -index 2 $flops] {
    lappend sorted [list {*}$flop $leaf $centre_x $centre_y]
  }
}
set sorted [lsort -integer -index 4 $sorted]
progress cts "[llength $sorted] scan flops on [dict size $leaves] leaves"

# Visit the leaves of one half strip by their centres, and the flops of each leaf nearest first
proc visit_leaves {flops upward x y} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set keys [lsort -index 1 -integer [lmap {leaf members} $groups {list $leaf [lindex $members 0 5]}]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  foreach key $keys {
    set members [dict get $groups [lindex $key 0]]
    while {[llength $members] > 0} {
      set best 0
      set best_distance 1e18
      for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [lindex $members $index] inst flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set flop [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $flop
      lassign $flop inst x y
    }
  }
  return $order
}

set flop_count [llength $sorted]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set strip [lrange $sorted $start [expr {$start + $length - 1}]]
  incr start $length
  set middle [lindex [lsort -integer [lmap flop $strip {lindex $flop 4}]] [expr {$length / 2}]]
  set west {}
  set east {}
  foreach flop $strip {
    if {[lindex $flop 4] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set order [visit_leaves $west 1 [lindex $strip 0 1] 0]
  lassign [lindex $order end] inst x y
  lappend chains [concat $order [visit_leaves $east 0 $x $y]]
}

# Stitch the new order and give each scan_out a buffer at its pin
set chain_file [open $build/scan_chains_tree.txt w]
puts $chain_file "# chain position instance (scan_in\[chain\] feeds position 0, the last QN drives scan_out\[chain\])"
set links 0
set shared 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [dict get $scan_inputs $chain]
  set previous_leaf ""
  set position 0
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
      $qn connect $previous_net
    }
    if {[lindex $flop 3] eq $previous_leaf} {
      incr shared
    }
    set previous_leaf [lindex $flop 3]
    incr links
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  lassign [$scan_out getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
close $chain_file
progress cts "chains stitched again, $shared of $links links within one leaf"

# Remove the tree buffers left without loads
set removed 1
set removed_count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set removed 1
    incr removed_count
  }
}
progress cts "$removed_count buffers without loads removed"
report_clock_latency -clock clk
report_clock_latency -clock csr_clk
foreach pin [get_pins -quiet -hierarchical -filter "name == wclk || name == rclk" *] {
  puts [format "cts: %s arrives at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Legalize the new buffers
detailed_placement
check_placement -verbose

# Time the final tree
# The register clock's source path changed with its gate, so the SDC is read once more.
read_constraints
free_scan_controls
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement
report_timing_summary cts "tree built"
write_db $build/5_1_cts.odb
