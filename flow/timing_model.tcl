# Darbuka-NI Liberty view of one corner

# Load one corner per session
# With several corners loaded, the model takes the slow clock-to-output at every corner.
set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1 || $corner ni {SS TT FF}} {
  error "the Liberty view is written for SS, TT or FF alone, not $corner"
}
source $::env(FLOW_DIR)/load.tcl

# Read the routed design and its parasitics
foreach input [list $build/6_final.odb $::env(VIEWS_SPEF) $::env(SDC_FUNC)] {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
read_db $build/6_final.odb
progress views "$corner database read"
read_spef $::env(VIEWS_SPEF)
progress views "$corner parasitics read from $::env(VIEWS_SPEF)"

# Read the constraints and time the register port from clk
# The model attaches arcs only to clocks defined on ports, so csr_clk, which is generated on the register clock gate,
# is deleted and clk reaches the register flops through the gate. The port delays are set aside by the model writer,
# so they are read without the tree flag, counting from the clk pin, which lets the clock go without a reference pin.
read_constraints
set_propagated_clock [all_clocks]
progress views "$corner constraints read"
delete_generated_clock [get_clocks csr_clk]

# Clear the output loads and read the parasitics again
# The model writer sets the SDC loads aside, but each net keeps the reduced model that was made with its load, so the
# clock-to-output tables would count the load twice. The loads are zeroed here and the nets reduced afresh.
set_load 0 [all_outputs]
read_spef $::env(VIEWS_SPEF)

# Write the model
set library $::env(VIEWS_DIR)/darbuka_ni_$corner.lib
write_timing_model -library_name darbuka_ni_$corner -cell_name darbuka_ni $library
progress views "$corner model written to $library"
