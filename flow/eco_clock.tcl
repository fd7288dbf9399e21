# Darbuka-NI clock ECO on the routed design (final revision)
#
# The tree builder balances the gated branches against the free ones coarsely, and in the final revision, whose link
# table register file stands in the middle of the L, the registers' clock arrivals spread by 121.6 ps at SS once
# routed (run final-signoff-1): the link output registers came 48 ps before the mean and some reorder buffer read data
# registers 69 ps after it. The placement estimate of the tree at the clock tree stage does not show this (its
# arrivals correlate with the routed ones by 0.57 only), so the branches are hung again here, on the routed and
# extracted design, as the clock tree stage hangs the memory clock gates there.
#
# A branch is a register clock gate, or a leaf buffer that drives registers alone (and the tree builder's dummy
# loads). A branch whose registers' mean arrival lies further than the threshold from the mean of all core clock
# registers is moved toward that mean, to the net whose arrival brings its registers nearest it: the arrival at the
# net's pin nearest the branch, from the extracted wires, plus a wire delay for the new stub. A branch moves earlier
# only as far as the setup slack into its registers allows, and later only as far as the setup slack out of them
# allows, each less a margin, because the clock moved only by the mean, without regard to slack, at first: on the
# routed design of run final-signoff-1 that took the register port's counters from positive setup slack to -78 ps.
# A leaf buffer stays behind its own gate: it moves only among the nets that the same source (the clk port or one
# gate) drives through buffers. The memory clock gates and the register clock gate keep their places, and so does
# every branch below them.
#
# Where no net brings an early branch nearer the mean, a tree buffer is put in front of it instead.
#
# The step also repairs slew and capacitance with a margin, and resizes the cells that drive an output port at a slew
# near the limit: sign-off found x1 inverters on axi_wdata, 15 to 21 um from their pins, above the limit, and, after
# the first clock ECO rounds, a buffer driving 60 loads at 324 ps and a 84 um net into a link output register at 337
# ps, which the ECO's own repair, without a margin, left. The nets that changed are routed again globally here, and
# in detail by the ECO routing script.

source $::env(FLOW_DIR)/load.tcl
read_db $build/$::env(ECO_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
read_spef $build/$::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
report_timing_summary eco "clock, before"

# Settings
# A branch moves when its registers' mean is further than the threshold from the mean, to a net within the radius
# that improves it by at least the gain, and by no more than the setup slack less the margin allows. A stub of new
# wire is counted at the wire delay per um: at first 0.8 ps, which on the final revision's routed design put the
# gates moved 30 to 40 um 18.4 ps (mean) earlier than expected once routed and extracted, and the leaf buffers moved 10
# to 20 um 11.7 ps earlier; 0.2 ps fits both. A net takes no more than the fanout limit. An output port's driver is
# resized above the slew threshold.
set threshold 20.0
set gain 8.0
set leaf_radius 20.0
set gate_radius 40.0
set wire_delay 0.2
set fanout_limit 14
set port_slew 250.0
set slack_margin 15.0
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 20.0
set slew_margin 10

# Sta pins of the clock network's cell pins, by their database terminals
set sta_pin [dict create]
foreach pattern {*/CLK */A */Y */GCLK */D */QN} {
  foreach pin [get_pins -hierarchical $pattern] {
    dict set sta_pin [sta::sta_to_db_pin $pin] $pin
  }
}
proc arrival {iterm} {
  return [get_property [dict get $::sta_pin $iterm] arrival_max_rise]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]}]
}
proc is_dummy {inst} {
  return [string match clkload* [$inst getName]]
}

# The memory clock gates drive register file and SRAM clock pins through the tree stage's leaf buffers, and the
# register clock gate drives csr_clk. Neither moves.
proc fixed_gate {inst} {
  if {[$inst getName] eq "u_csr_clock_gate.u_icg"} {
    return 1
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[string match memory_clock_leaf_* [[$iterm getInst] getName]] || [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# The domains of the tree
# A domain is the set of nets that one source (the clk port, or a gate's output) drives through buffers alone.
set net_domain [dict create]
set domain_nets [dict create]
set gates {}
proc collect_domain {root_net domain} {
  set nets {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    dict set ::net_domain $net $domain
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" && ![fixed_gate $inst]} {
        lappend ::gates $inst
      }
    }
  }
  dict set ::domain_nets $domain $nets
}
collect_domain [$block findNet clk] clk
for {set index 0} {$index < [llength $gates]} {incr index} {
  set gate [lindex $gates $index]
  collect_domain [[$gate findITerm GCLK] getNet] [$gate getName]
}
progress eco "clock: [llength $gates] register clock gates, [dict size $domain_nets] domains"

# The registers below a net, through buffers and movable gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    } elseif {[is_buffer $inst] || ([is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" && ![fixed_gate $inst])} {
      set output [$inst findITerm [expr {[is_buffer $inst] ? "Y" : "GCLK"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[registers_below [$output getNet]]
      }
    }
  }
  return $found
}
# The worst setup slack into and out of a branch's registers, at their D and QN pins
proc slack_of {iterms} {
  set into 1e9
  set out 1e9
  foreach iterm $iterms {
    set inst [$iterm getInst]
    foreach {name side} {D into QN out} {
      set pin [$inst findITerm $name]
      if {$pin eq "NULL" || ![dict exists $::sta_pin $pin]} continue
      set slack [get_property [dict get $::sta_pin $pin] slack_max]
      if {$slack ne "" && $slack < [set $side]} {
        set $side $slack
      }
    }
  }
  return [list $into $out]
}

proc mean_of {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set registers [registers_below [$block findNet clk]]
set values [lsort -real [lmap iterm $registers {arrival $iterm}]]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "eco: clock: %d core clock registers from %.1f to %.1f ps, mean %.1f ps" [llength $values] \
    [lindex $values 0] [lindex $values end] $mean]

# The nets that a branch may move to
# Each candidate net keeps the places and arrivals of its input pins, and of its driver. Only nets that a tree buffer
# drives are taken: a net above the fanout limit and a gate's own output (an x1 cell) are left out. A net that drives
# registers alone (a leaf) takes gates only, since two leaf buffers could hang on each other. Leaves were first left
# out for gates too, which left the register port answer registers' gate 30 ps early with no later net in reach, and
# their path from the register port's address at -18.5 ps after the second ECO round (final-eco-2).
# A net that feeds gates takes no leaf buffer either: twice a leaf of the register port's counters hung on such a net
# came 50 to 80 ps before the mean instead of near it, and took their carry path to -38 ps and -78 ps (runs final-eco-1
# and final-signoff-4).
set candidates [dict create]
dict for {domain nets} $domain_nets {
  set entries {}
  foreach net $nets {
    set iterms [$net getITerms]
    if {[llength $iterms] > $fanout_limit} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set points {}
    set leaf 1
    set feeds_gate 0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [is_gate $inst]} {
        set feeds_gate 1
      }
      if {[$iterm getIoType] eq "INPUT" && ![is_register $inst] && ![is_dummy $inst]} {
        set leaf 0
      }
      if {[$iterm getIoType] eq "INPUT" && ![is_dummy $inst] && [dict exists $sta_pin $iterm]} {
        lassign [$iterm getAvgXY] found x y
        lappend points $x $y [arrival $iterm]
      }
    }
    lassign [$driver getAvgXY] found x y
    lappend points $x $y [arrival $driver]
    lappend entries [list $net $points $leaf $feeds_gate]
  }
  dict set candidates $domain $entries
}

# The branches
# Each is kept with its input pin, its registers, its radius, and the gate whose domain it lies in (empty for the
# free tree).
set branches {}
foreach gate $gates {
  set gate_registers [registers_below [[$gate findITerm GCLK] getNet]]
  if {[llength $gate_registers] > 0} {
    lappend branches [list $gate [$gate findITerm CLK] $gate_registers $gate_radius]
  }
}
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || [string match memory_clock_leaf_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set output [[$inst findITerm Y] getNet]
  if {[$input getNet] eq "NULL" || $output eq "NULL" || ![dict exists $net_domain [$input getNet]]} continue
  set leaf_registers {}
  set leaf 1
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [is_dummy [$iterm getInst]]} continue
    if {![is_register [$iterm getInst]]} {
      set leaf 0
      break
    }
    lappend leaf_registers $iterm
  }
  if {$leaf && [llength $leaf_registers] > 0} {
    lappend branches [list $inst $input $leaf_registers $leaf_radius]
  }
}

# Choose each branch's net from the arrivals of the routed design
# The gates go first, furthest off first. A leaf buffer behind a moved gate counts the shift that its gate is
# expected to take, which also moves every net that it may go to, and the slack that the shift takes or gives. The
# shift toward the mean is bounded by the slack into the branch (earlier) and out of it (later), less the margin.
set moves {}
set delays {}
set taken [dict create]
set shift [dict create]
set off_count 0
proc by_offset {a b} {
  set a [expr {abs([lindex $a 4])}]
  set b [expr {abs([lindex $b 4])}]
  return [expr {$a < $b ? -1 : $a > $b}]
}
foreach kind {gate leaf} {
  set off {}
  foreach branch $branches {
    lassign $branch inst input branch_registers radius
    if {[is_gate $inst] != ($kind eq "gate")} continue
    set domain [dict get $net_domain [$input getNet]]
    set moved [expr {[dict exists $shift $domain] ? [dict get $shift $domain] : 0.0}]
    set offset [expr {[mean_of $branch_registers] + $moved - $mean}]
    if {abs($offset) > $threshold} {
      lappend off [list {*}$branch $offset $moved]
    }
  }
  incr off_count [llength $off]
  foreach branch [lsort -decreasing -command by_offset $off] {
    lassign $branch inst input branch_registers radius offset moved
    set present [$input getNet]
    set domain [dict get $net_domain $present]
    set branch_delay [expr {[mean_of $branch_registers] - [arrival $input]}]
    lassign [slack_of $branch_registers] into out
    set earliest [expr {min(0.0, $slack_margin - ($into + $moved))}]
    set latest [expr {max(0.0, ($out - $moved) - $slack_margin)}]
    set wanted [expr {min($latest, max($earliest, -$offset))}]
    if {abs($wanted) < $gain} {
      puts [format "eco: clock: %s stays, %+.1f ps off the mean, slack %.1f ps in and %.1f ps out" [$inst getName] \
          $offset [expr {$into + $moved}] [expr {$out - $moved}]]
      continue
    }
    set target [expr {[arrival $input] + $wanted}]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_error 1e9
    foreach entry [dict get $candidates $domain] {
      lassign $entry net points leaf_net gate_net
      if {($leaf_net || $gate_net) && $kind eq "leaf"} continue
      if {$net eq $present || ([dict exists $taken $net] && [dict get $taken $net] >= 2)} continue
      foreach {pin_x pin_y pin_arrival} $points {
        set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / $units}]
        if {$distance > $radius} continue
        set error [expr {$pin_arrival + $wire_delay * $distance - $target}]
        set change [expr {$wanted + $error}]
        if {$change < $earliest || $change > $latest} continue
        if {abs($error) < abs($best_error)} {
          set best $net
          set best_error $error
          set best_distance $distance
        }
      }
    }
    if {$best eq "" || abs($offset + $wanted + $best_error) > abs($offset) - $gain} {
      if {$wanted > 0 && $latest >= $delay_step} {
        lappend delays [list $inst $input]
        if {$kind eq "gate"} {
          dict set shift [$inst getName] $delay_step
        }
        puts [format "eco: clock: %s gets a delay buffer, %+.1f ps off the mean, %+.1f ps expected" [$inst getName] \
            $offset [expr {$offset + $delay_step}]]
      } else {
        puts [format "eco: clock: %s stays, %+.1f ps off the mean" [$inst getName] $offset]
      }
      continue
    }
    dict incr taken $best
    lappend moves [list $inst $input $best]
    if {$kind eq "gate"} {
      dict set shift [$inst getName] [expr {$wanted + $best_error}]
    }
    puts [format "eco: clock: %s from %s to %s (%.1f um), %+.1f ps off the mean, %+.1f ps expected" [$inst getName] \
        [$present getName] [$best getName] $best_distance $offset [expr {$offset + $wanted + $best_error}]]
  }
}
progress eco "clock: $off_count branches off the mean by more than $threshold ps, [llength $moves] moved, \
    [llength $delays] delayed"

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

# Repair slew and capacitance with a margin, on the extracted wires
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
report_timing_summary eco "clock: slew and capacitance repaired"

foreach move $moves {
  lassign $move inst input net
  $input disconnect
  $input connect $net
}
set index 0
foreach delay $delays {
  lassign $delay inst input
  lassign [$input getAvgXY] found x y
  insert_buffer -buffer_cell $delay_cell -net [[$input getNet] getName] -load_pins [dict get $sta_pin $input] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name clock_delay_$index -net_name clock_delay_$index
  incr index
}

# Resize the drivers of output ports whose slew is near the limit
# The next size of the same cell and threshold voltage, where the library has one.
set resized 0
foreach port [get_ports -quiet * -filter "direction == output"] {
  set slew [get_property $port slew_max]
  if {$slew < $port_slew} continue
  set bterm [$block findBTerm [get_full_name $port]]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> kind size suffix vt]} continue
  set bigger ""
  foreach next [list [expr {$size * 2}] [expr {$size + 1}]] {
    set candidate [[ord::get_db] findMaster ${kind}x${next}${suffix}_$vt]
    if {$candidate ne "NULL"} {
      set bigger $candidate
      break
    }
  }
  if {$bigger eq ""} continue
  puts [format "eco: clock: %s drives %s at %.1f ps, %s to %s" [$inst getName] [get_full_name $port] $slew $master \
      [$bigger getName]]
  $inst swapMaster $bigger
  incr resized
}
progress eco "clock: $resized output port drivers resized"

# Legalize the resized cells only, with every other cell locked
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
progress eco "clock: $changed nets changed or moved, routed again globally"
write_db $build/$::env(ECO_OUTPUT).odb
