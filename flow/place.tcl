# Darbuka-NI placement

source $::env(FLOW_DIR)/load.tcl
read_db $build/3_pdn.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_KEEPOUT) -halo_width_y $::env(MACRO_KEEPOUT)
progress place "taps inserted"

# Split the tie nets, one tie cell a load
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
progress place "tie cells split"

# Buffer every input port
# Each input must meet a buffer of its own. buffer_ports skips the scan controls, which are under case analysis, and
# inputs that it takes for clock enables, such as clk_csr_en, so those get a buffer from insert_buffer. Hold repair
# may later swap a port buffer for a delay cell.
free_scan_controls
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set inserted 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || $net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::env(PORT_BUFFER)] || [llength [$net getITerms]] > 1} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] == 0} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -load_pins $loads \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name port_buffer_$name -net_name port_net_$name
  incr inserted
}
progress place "input ports buffered, $inserted of them by insert_buffer"

# Give each output port a driver of its own
# Synthesis leaves some outputs on a net with other ports (link_out_lane_en[1] to [15], axi_bready and axi_rready)
# or with loads inside the block (the valid outputs, csr_rdata). A timing model gives each output one driver and
# one load, so such a port's clock-to-output in the Liberty views missed the flat timing by up to 78 ps. Each of
# these ports gets a buffer beside its pin that drives the port alone. After the placement's repair, the buffer is kept
# from removal and sizing, so that no later repair merges the port back onto the shared net. Timing-driven placement
# cannot buffer a net whose loads are kept (RSZ-3006), so they are kept only from then on.
set output_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -load_pins [get_ports [$bterm getName]] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name port_out_buffer_$name \
      -net_name port_driver_net_$name
  incr output_buffers
}
set shared 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    incr shared
    puts "place: output [$bterm getName] still shares its net"
  }
}
if {$shared > 0} {
  error "$shared output ports share their net after buffering"
}
progress place "output ports buffered where they shared a net, $output_buffers of them"
read_constraints

# Place globally, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY)
progress place "global placement done"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
progress place "design repaired"

# Keep the output port buffers
# global_connect passes over kept cells, so their supplies are joined first.
global_connect
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    error "output [$bterm getName] shares its net after the placement's repair"
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[string match port_out_buffer_* [$driver getName]]} {
    $driver setDoNotTouch 1
    incr kept
  }
}
if {$kept != $output_buffers} {
  error "$kept of $output_buffers output port buffers left after the placement's repair"
}
progress place "$kept output port buffers kept"

# Legalize
# The detailed placer takes every placement blockage as hard, even a partial one, and then spends hours on the
# cells that global placement left in the macro channels. The channel blockages turn soft here, after they have
# set the density of global placement, so that the legalizer leaves those cells where they are.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    $blockage setSoft
  }
}
detailed_placement
check_placement -verbose
progress place "legalized"

write_db $build/4_1_place.odb
