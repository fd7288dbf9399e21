# Darbuka-NI floorplan and scan check

source $::env(FLOW_DIR)/load.tcl
read_db $::env(CHECK_ODB)
progress check "reading $::env(CHECK_ODB)"

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {item good detail} {
  if {$good} {
    puts "check: $item ok, $detail"
  } else {
    puts "check: $item FAILED, $detail"
    incr ::failures
  }
}

proc microns {box} {
  return [list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
              [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]]
}

# Compare the outline with the settings
set side $::env(CORE_SIDE)
set notch $::env(NOTCH_SIDE)
set margin $::env(CORE_MARGIN)
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
set outline_good [expr {abs($core_left - $margin) < 0.01 && abs($core_right - $margin - $side) < 0.01 \
                        && abs($core_top - $margin - $side) < 0.01}]
verdict outline $outline_good "core from $core_left to $core_right um"

# Measure the utilization of the L
# Standard cells, taps and macros over the L-shaped core, against the target +- 3 points.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$side * $side - $notch * $notch}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(TARGET_UTILIZATION)
verdict utilization [expr {abs($utilization - $target) <= 3.0}] \
    [format "%.1f%% against %s%% (cells %.0f um2, macros %.0f um2, L core %.0f um2)" $utilization $target $cell_area \
         $macro_area $core_area]

# Check that macros stand upright with a keep-out and a channel on the pin face
set hard {}
set partial {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0.0} {
    lappend hard [microns [$blockage getBBox]]
  } else {
    lappend partial [list [$blockage getMaxDensity] {*}[microns [$blockage getBBox]]]
  }
}

proc covered {regions left bottom right top} {
  foreach region $regions {
    lassign $region region_left region_bottom region_right region_top
    if {$region_left <= $left + 0.001 && $region_right >= $right - 0.001 \
        && $region_bottom <= $bottom + 0.001 && $region_top >= $top - 0.001} {
      return 1
    }
  }
  return 0
}

set keepout $::env(MACRO_KEEPOUT)
set channel $::env(MACRO_CHANNEL)
set density $::env(CHANNEL_DENSITY)
set macro_count 0
set bad_orientation {}
set bad_keepout {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set orientation [$inst getOrient]
  lassign [microns [$inst getBBox]] left bottom right top
  switch $orientation {
    R0 {
      set strip [list [expr {$left - $keepout}] $bottom $left $top]
      set lane [list [expr {$left - $keepout - $channel}] $bottom [expr {$left - $keepout}] $top]
    }
    MY {
      set strip [list $right $bottom [expr {$right + $keepout}] $top]
      set lane [list [expr {$right + $keepout}] $bottom [expr {$right + $keepout + $channel}] $top]
    }
    default {
      lappend bad_orientation "[$inst getName] $orientation"
      continue
    }
  }
  set lanes {}
  foreach region $partial {
    if {abs([lindex $region 0] - $density) < 0.01} {
      lappend lanes [lrange $region 1 end]
    }
  }
  if {![covered $hard {*}$strip] || ![covered $lanes {*}$lane]} {
    lappend bad_keepout [$inst getName]
  }
}
verdict "macro orientation" [expr {$macro_count == $::env(MACRO_COUNT) && [llength $bad_orientation] == 0}] \
    "$macro_count macros, turned: [expr {[llength $bad_orientation] ? $bad_orientation : {none}}]"
verdict "macro keep-outs" [expr {$macro_count == $::env(MACRO_COUNT) && [llength $bad_keepout] == 0}] \
    "${keepout} um hard and ${channel} um at ${density}% on every pin face, missing: [expr {[llength $bad_keepout] ? $bad_keepout : {none}}]"

# Check that no cell sits in a hard keep-out
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [microns [$inst getBBox]] left bottom right top
  foreach region $hard {
    lassign $region region_left region_bottom region_right region_top
    if {$left < $region_right - 0.001 && $right > $region_left + 0.001 \
        && $bottom < $region_top - 0.001 && $top > $region_bottom + 0.001} {
      incr intruders
      break
    }
  }
}
verdict "keep-outs clear" [expr {$intruders == 0}] "$intruders cells inside a hard keep-out"

# Check the pins against their sides and layers
set die_side [expr {$side + 2 * $margin}]
set die_corner [expr {$die_side - $notch}]
set middle [expr {$die_side / 2.0}]
set sides [dict create \
    west_upper  [list x 0 $middle $die_side] \
    west_lower  [list x 0 0 $middle] \
    notch_west  [list x $die_corner $die_corner $die_side] \
    notch_south [list y $die_corner $die_corner $die_side] \
    south       [list y 0 0 $die_side]]
set routing_layers {M2 M3 M4 M5 M6 M7}
set misplaced {}
set checked 0
set segment ""
set stream [open $::env(PIN_ORDER)]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "segment"} {
    set segment [lindex $line 1]
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set names {}
    for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  } elseif {[$block findBTerm $line] ne "NULL"} {
    set names [list $line]
  } else {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match "$line\\\[*" [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  lassign [dict get $sides $segment] axis edge from to
  foreach name $names {
    incr checked
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend misplaced "$name unplaced"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    lassign [microns $box] left bottom right top
    if {$axis eq "x"} {
      set on_edge [expr {abs($left - $edge) < 0.001 || abs($right - $edge) < 0.001}]
      set along [expr {($bottom + $top) / 2}]
    } else {
      set on_edge [expr {abs($bottom - $edge) < 0.001 || abs($top - $edge) < 0.001}]
      set along [expr {($left + $right) / 2}]
    }
    if {!$on_edge || $along < $from || $along > $to || $layer ni $routing_layers} {
      lappend misplaced "$name on $layer at [format %.2f $along]"
    }
  }
}
close $stream
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
verdict "pin sides" [expr {$checked == $signal_ports && [llength $misplaced] == 0}] \
    "$checked of $signal_ports pins checked, misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : {none}}]"

# Check the routing layers of the flow
set layers_good [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
verdict "routing layers" $layers_good "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Check the scan flops and clock gates
set scan_flops 0
set plain_flops {}
set loose_scan {}
set loose_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne "scan_en"} {
      lappend loose_scan [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match ICG* $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne "scan_mode"} {
      lappend loose_gates [$inst getName]
    }
  }
}
verdict "scan flops" [expr {$scan_flops > 0 && [llength $plain_flops] == 0 && [llength $loose_scan] == 0}] \
    "$scan_flops scan flops, [llength $plain_flops] flops without scan, [llength $loose_scan] scan enables off scan_en"
verdict "clock gates" [expr {[llength $loose_gates] == 0}] "[llength $loose_gates] gates whose test enable is not scan_mode"

if {$failures > 0} {
  error "$failures floorplan checks failed"
}
progress check "all floorplan checks passed"
