# Darbuka-NI output pin buffers on the routed design
#
# The Liberty views of run release-3 missed the flat timing by up to 6.5 ps at SS and 8.0 ps at FF on output ports,
# against the views check's 5 ps. The model writer takes the wire between an output's driver and its pin as a lumped
# capacitance on the port, so a port whose driver stands far from its pin loses that wire's resistive delay in the
# view. In that run, the outputs whose driver stood within 10 um of the pin missed by at most 1.7 ps, and those further
# away by up to 8.0 ps (drivers INVx1 and INVx2, up to 107 um away). This step gives every output port whose driver
# stands 10 um or more from its pin a buffer beside the pin, which drives the port alone, so that the long wire lies
# inside the block, where the view's arcs count it. The output ports had at least 124 ps of setup slack and 28 ps of
# hold slack at every corner in that run, so the buffer's delay costs no repair. It runs after the last timing ECO
# round, whose repairs could otherwise resize or bypass the buffers; only the slew ECO and, in the final revision, the
# closing rounds follow, which keep the port nets in their hold passes and swap cells only on setup paths below their
# margin. The changed nets are routed again globally here, and in detail by the ECO routing script.

source $::env(FLOW_DIR)/load.tcl
read_db $build/$::env(ECO_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Settings: the distance from driver to pin at which a port gets a buffer, in um, the buffer, and the furthest that a
# buffer may stand from its pin once legalized, in um
# The rows within about 10 um of the pins are full of input port buffers and flops, so the legalizer moves most
# buffers 10 to 14 um from their pins (run ports-1); the buffer drives that stretch, where an INVx1 drove up to
# 107 um.
set distance_threshold $::env(OUTPUT_PIN_DISTANCE)
set pin_buffer $::env(OUTPUT_PIN_BUFFER)
set reach_limit $::env(OUTPUT_PIN_REACH)
set batch_size 100

# The single driving pin of a net, or NULL
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : "NULL"}]
}

# Manhattan distance in um from a pin of a cell to a port's pin
proc pin_distance {iterm bterm} {
  lassign [$bterm getFirstPinLocation] found port_x port_y
  lassign [$iterm getAvgXY] found x y
  return [expr {(abs($x - $port_x) + abs($y - $port_y)) / $::units}]
}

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

# The output ports whose driver stands at or beyond the threshold
# Ports on tie cells carry no timing arc and are left. A port without a single driving pin stops the step.
set far {}
set near 0
set tied 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "output [$bterm getName] has no single driving pin"
  }
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    incr tied
    continue
  }
  set distance [pin_distance $driver $bterm]
  if {$distance >= $distance_threshold} {
    lappend far [list $bterm $distance]
  } else {
    incr near
  }
}
progress eco [format "output pins: %d ports with a driver %.0f um or more from the pin, %d nearer, %d on tie cells" \
    [llength $far] $distance_threshold $near $tied]
if {[llength $far] == 0} {
  error "no output port has a driver far from its pin, which the views of run release-3 contradict"
}

set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST)
set_macro_extension 2

# Put a buffer at each such pin, on a net of its own to the port, a batch at a time
# Each batch is legalized with every other cell locked, and its changed nets are unrouted and routed again globally
# before the next. Routed globally in one pass, the 1,228 new nets of the base in run release-3's database had not
# finished after 18 minutes, while batches of 100 ports took about 10 s each (run ports-1).
set buffers {}
set changed 0
for {set first 0} {$first < [llength $far]} {incr first $batch_size} {
  set batch [lrange $far $first [expr {$first + $batch_size - 1}]]
  set before [net_signatures]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  foreach entry $batch {
    lassign $entry bterm distance
    set port [$bterm getName]
    set name [string map {[ _ ] _} $port]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell $pin_buffer -net [[$bterm getNet] getName] -load_pins [get_ports $port] \
        -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name port_pin_buffer_$name \
        -net_name port_pin_net_$name
    # The buffer's name gets a number appended, so it is read back from the port's net
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "NULL" || ![string match port_pin_buffer_$name* [[$driver getInst] getName]]} {
      error "no buffer of $port found on its net after insertion"
    }
    lappend buffers [list $port [[$driver getInst] getName] $distance]
  }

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

  # Unroute the nets whose pins changed or moved, and route them again globally
  set after [net_signatures]
  set batch_changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr batch_changed
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/congestion_$::env(ECO_OUTPUT)_$first.rpt
  incr changed $batch_changed
  progress eco "output pins: [llength $buffers] buffers inserted, $batch_changed nets of this batch routed again globally"
}
check_placement -verbose

# Each buffer must drive its port alone and stand within reach of its pin
set worst 0.0
set worst_port ""
foreach entry $buffers {
  lassign $entry port buffer_name before_distance
  set bterm [$block findBTerm $port]
  set inst [$block findInst $buffer_name]
  if {$inst eq "NULL"} {
    error "buffer $buffer_name of $port not found after legalization"
  }
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [$driver getInst] ne $inst || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
    error "$port is not driven by $buffer_name alone"
  }
  set distance [pin_distance $driver $bterm]
  puts [format "eco: output pins: %s driver %.1f um from its pin, buffer %.1f um" $port $before_distance $distance]
  if {$distance > $worst} {
    set worst $distance
    set worst_port $port
  }
}
if {$worst > $reach_limit} {
  error [format "the buffer of %s stands %.1f um from its pin, beyond %.0f um" $worst_port $worst $reach_limit]
}
progress eco [format "output pins: every buffer within %.1f um of its pin (%s farthest)" $worst $worst_port]

progress eco "output pins: $changed nets changed or moved, routed again globally in all"
write_db $build/$::env(ECO_OUTPUT).odb
