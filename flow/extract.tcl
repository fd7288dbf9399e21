# Darbuka-NI extraction of the routed wires

source $::env(FLOW_DIR)/load.tcl
read_db $build/$::env(EXTRACT_INPUT).odb

# Extract with the platform's rules and via resistances
# The cuts take the platform's via resistances, given there in kilohms, because the technology LEF has none and
# sign-off counts them. The database is not written again, because extraction drops the router's patches.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line via ohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc]] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$ohms * 1000.0}]
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$::env(EXTRACT_OUTPUT).spef
progress eco "parasitics of $::env(EXTRACT_INPUT) extracted"
