# Darbuka-NI detailed routing of a timing ECO round

source $::env(FLOW_DIR)/load.tcl
read_db $build/$::env(ECO_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Count the nets that the round changed
set unrouted 0
set missing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
  if {[llength [$net getGuides]] == 0} {
    incr missing
  }
}
progress route "$unrouted nets changed by the round, $missing nets without a global route"
if {$missing > 0} {
  error "$missing nets have no global route"
}

# A round that changed nothing keeps its wiring as it is
if {$unrouted == 0 && ![file exists $::env(ECO_FAILED_NETS)]} {
  progress route "nothing to route"
  write_db $build/$::env(ECO_OUTPUT).odb
  exit
}

# Unroute the kept nets on which an earlier attempt stopped
# The detailed router can stop on a pin of a kept net that has no access point left once the round's cells stand
# beside it (DRT-1231), or on a kept net that its repairs left open (DRT-0206). Such a net is routed again with the
# changed ones. The make rule collects the pins and nets from the failed attempts' logs, one a line.
set failed {}
if {[file exists $::env(ECO_FAILED_NETS)]} {
  set file [open $::env(ECO_FAILED_NETS)]
  set failed [split [string trim [read $file]] "\n"]
  close $file
}
foreach name $failed {
  set slash [string last / $name]
  if {$slash < 0} {
    set net [$block findNet $name]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]}]
  }
  if {$net eq "NULL"} {
    error "net of $name, where an earlier attempt stopped, not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
progress route "[llength $failed] nets of earlier attempts unrouted as well"

# Unroute every input port net
# The detailed router left kept input port nets open at their pins (DRT-0206, on axi_rdata[16] and axi_rdata[80]).
# Each input meets a buffer at its pin, so these nets are a few microns long and route again at no cost in timing.
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ports
  }
}
progress route "$ports input port nets unrouted as well"

# Route the unrouted nets in detail with every other wire kept
if {$unrouted + $ports + [llength $failed] > 0} {
  detailed_route -output_drc $build/reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
  progress route "changed nets routed in detail"

  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $build/reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
  }
  progress route "antenna rounds: $round"
}
write_db $build/$::env(ECO_OUTPUT).odb
