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

# Route every signal net in detail along the kept global routes
# Routing only the changed nets, with the other wires kept, stopped with a pin left without an access point
# (DRT-1231) and, on a second attempt in the same session, with a broken connectivity check (DRT-0206). The global
# routes of the unchanged nets are those of the routing stage, so their new wires follow the old ones closely.
if {$unrouted > 0} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  progress route "$removed signal wires removed"

  detailed_route -output_drc $build/reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
  progress route "ECO placement routed in detail"

  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $build/reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
  }
  progress route "antenna rounds: $round"
}
write_db $build/$::env(ECO_OUTPUT).odb
