# Darbuka-NI detailed routing of a timing ECO round

source $::env(FLOW_DIR)/load.tcl
read_db $build/$::env(ECO_INPUT).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Count the nets that the round unrouted
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
progress route "$unrouted nets to route in detail"

# Route them in detail, with every other wire kept
if {$unrouted > 0} {
  detailed_route -output_drc $build/reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
  progress route "ECO nets routed in detail"

  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $build/reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
  }
  progress route "antenna rounds: $round"
}
write_db $build/$::env(ECO_OUTPUT).odb
