# Darbuka-NI floorplan, final revision: the dispatcher's link table
#
# The final revision keeps each source's request order as a list through the request buffer's slots, and holds the
# links in a 128 x 64 register file of their own in the dispatcher. This step runs after the base's floorplan script
# on the final revision's floorplan and places that one macro. The base has no such macro and never runs it.
#
# The link table continues the request bank's second column from the notch (the easternmost column whose pins face
# east) downwards, below a gap of eight 2.16 um steps, so that its pins face the same channel as that column's. The
# channel leads east towards the dispatcher's issue logic at the inner corner, and the gap leaves rows and tracks
# between the link table and the bank. The macro gets the same hard strip and partial channel on its pin face as every
# bank macro.

source $::env(FLOW_DIR)/load.tcl

read_db $build/2_floorplan.odb
read_constraints

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set keepout $::env(MACRO_KEEPOUT)
set channel $::env(MACRO_CHANNEL)
set density $::env(CHANNEL_DENSITY)
set gap [expr {8 * 2.16}]

proc microns {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
              [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# Find the link table and the request bank
set link_table {}
set request_bank {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[string match u_dispatcher* [$inst getName]]} {
    lappend link_table $inst
  } elseif {[string match u_request_buffer* [$inst getName]]} {
    lappend request_bank $inst
  }
}
if {[llength $link_table] != 1 || [llength $request_bank] != 10} {
  error "expected one link table and 10 request macros, found [llength $link_table] and [llength $request_bank]"
}
set link_table [lindex $link_table 0]

# The easternmost request column whose pins face east, and the bank's lower edge
set column_left {}
set bank_bottom {}
foreach inst $request_bank {
  lassign [microns [$inst getBBox]] left bottom right top
  if {$bank_bottom eq {} || $bottom < $bank_bottom} {
    set bank_bottom $bottom
  }
  if {[$inst getOrient] eq "MY" && ($column_left eq {} || $left > $column_left)} {
    set column_left $left
  }
}
if {$column_left eq {}} {
  error "no request column faces east"
}

set master [$link_table getMaster]
set height [expr {double([$master getHeight]) / $units}]
set x $column_left
set y [expr {$bank_bottom - $gap - $height}]
place_macro -macro_name [$link_table getName] -location [list $x $y] -orientation MY -exact
$link_table setPlacementStatus FIRM
progress floorplan [format "link table %s at (%.2f, %.2f), pins facing east" [$link_table getName] $x $y]

# Cut the rows under it, and block its pin face and channel as the bank's
cut_rows -halo_width_x $keepout -halo_width_y $keepout
lassign [microns [$link_table getBBox]] left bottom right top
create_blockage -region [list $right $bottom [expr {$right + $keepout}] $top]
create_blockage -region [list [expr {$right + $keepout}] $bottom [expr {$right + $keepout + $channel}] $top] \
    -max_density $density

# Check it as the base's script checks the bank: inside the L, on the grid, clear of every other macro
set side $::env(CORE_SIDE)
set notch $::env(NOTCH_SIDE)
set margin $::env(CORE_MARGIN)
set core_high [expr {$margin + $side}]
set core_corner [expr {$core_high - $notch}]
if {$left < $margin || $bottom < $margin || $right > $core_high || $top > $core_high \
    || ($right > $core_corner && $top > $core_corner)} {
  error "the link table lies outside the core"
}
foreach value [$link_table getLocation] {
  if {$value % [[ord::get_db_tech] getManufacturingGrid] != 0} {
    error "the link table is off the manufacturing grid"
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $inst eq $link_table} continue
  lassign [microns [$inst getBBox]] other_left other_bottom other_right other_top
  if {$left < $other_right + 2 * $keepout && $other_left < $right + 2 * $keepout \
      && $bottom < $other_top + 2 * $keepout && $other_bottom < $top + 2 * $keepout} {
    error "the link table comes within two keep-outs of [$inst getName]"
  }
}
progress floorplan "link table legal"

write_db $build/2_floorplan.odb
