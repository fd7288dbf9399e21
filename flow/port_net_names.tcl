# Port net names of the final database

source $::env(FLOW_DIR)/load.tcl
read_db $build/6_final.odb

# Rename nets that carry a port's name off that port
# Repair can leave a net named after a port on the driver side of a buffer that it put before the port, while the
# port sits on a new net. The written netlist then joins the two by name into one net with two drivers, so such a
# net gets a name of its own before the netlist and the DEF are written.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$bterm getNet] eq $net} continue
  set new_name "[string map {[ _ ] {}} $name]_internal"
  $net rename $new_name
  progress route "net $name is not on its port, renamed $new_name"
  incr renamed
}
progress route "$renamed nets renamed"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
