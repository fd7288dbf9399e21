# Darbuka-NI detailed routing of a timing ECO round

source $::env(FLOW_DIR)/load.tcl
read_db $build/$::env(ECO_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Count the nets that the round unrouted
set unrouted 0
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    foreach iterm [$net getITerms] {
      dict set touched [[$iterm getInst] getName] 1
    }
  }
}
progress route "$unrouted nets to route in detail"

# Unroute the signal nets of the cells beside the changed ones
# The router computes the pin access of every cell again, and a kept wire beside a new cell can leave a neighbour's
# pin without an access point (DRT-1231), so the neighbours' signal nets are routed again too. Clock nets keep their
# wires.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set bins [dict create]
set bin_width [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
    dict lappend bins "[$box yMin] $bin" $inst
  }
}
proc unroute_neighbours {inst_name} {
  set inst [$::block findInst $inst_name]
  set box [$inst getBBox]
  set neighbours {}
  foreach y [list [expr {[$box yMin] - $::row_height}] [$box yMin] [expr {[$box yMin] + $::row_height}]] {
    for {set bin [expr {[$box xMin] / $::bin_width - 1}]} {$bin <= [$box xMax] / $::bin_width + 1} {incr bin} {
      if {[dict exists $::bins "$y $bin"]} {
        lappend neighbours {*}[dict get $::bins "$y $bin"]
      }
    }
  }
  set count 0
  foreach neighbour [lsort -unique $neighbours] {
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  return $count
}
set neighbour_nets 0
foreach name [dict keys $touched] {
  incr neighbour_nets [unroute_neighbours $name]
}
progress route "$neighbour_nets nets of neighbouring cells unrouted"

# Route them in detail, with every other wire kept
# A pin that still has no access point stops the router. Its net is then unrouted and the routing repeated.
proc route_in_detail {} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::build/reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1}]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error "detailed routing failed for another reason than a pin without access point"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for the pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      progress route "attempt $attempt: [$net getName] unrouted, its pin $pin had no access point"
    }
  }
  error "detailed routing failed in four attempts"
}

if {$unrouted > 0} {
  route_in_detail
  progress route "ECO nets routed in detail"

  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    route_in_detail
    incr round
  }
  progress route "antenna rounds: $round"
}
write_db $build/$::env(ECO_OUTPUT).odb
