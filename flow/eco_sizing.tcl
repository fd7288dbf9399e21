# Darbuka-NI setup repair by cell swaps on the extracted wires (closing ECO rounds)
#
# The resizer estimates every net of a cell that it swaps, sizes or pins again from its global route or placement,
# and those estimates lay below the extracted loads: on the final revision's build of run release-2, its sizing pass
# ended at +20.1 ps at SS, and the routed and extracted result was -9.4 ps; a second such round ended at -22.4 ps.
# This repair keeps every net as it is and changes cells only, so that the extracted parasitics that the session
# read stay valid: a swap of a cell's master keeps its nets' annotation, and each trial is timed on it.
#
# Each step takes the worst setup path and, cell by cell along it until its endpoint reaches the target, tries the
# faster threshold voltages of the same size and the two next larger sizes, each timed by the slack at the path's
# endpoint. The best swap is kept where the endpoint gains at least the minimum gain and the worst slack of the design
# does not fall. Steps go on until the worst slack reaches the target, a whole path yields no swap, or the step limit
# is reached. Registers, clock gates, latches, hold buffers (whose delay is what they are for), kept cells, tie cells
# and macros are left as they are.

# The threshold voltages from slowest to fastest
set ::sizing_vts {R L SL}

# Size of a name's drive suffix, as a number: xp33 is 0.33, x1p5 is 1.5, x12f is 12
proc sizing_value {size} {
  regsub {f$} $size {} size
  regsub {^x} $size {} size
  if {[string index $size 0] eq "p"} {
    return [expr {double("0.[string range $size 1 end]")}]
  }
  return [expr {double([string map {p .} $size])}]
}

# Library cells by family (the name before its drive suffix), each as {value size vt name}
proc sizing_families {} {
  set families [dict create]
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $name -> family size vt]} continue
    set skip 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set skip 1
        break
      }
    }
    if {$skip} continue
    dict lappend families $family [list [sizing_value $size] $size $vt $name]
  }
  return $families
}

# The masters to try for a cell: the faster threshold voltages of its size, then each of the two next larger sizes at
# its own and the fastest threshold voltage
proc sizing_candidates {families master} {
  if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $master -> family size vt]} {
    return {}
  }
  if {![dict exists $families $family]} {
    return {}
  }
  set value [sizing_value $size]
  set rank [lsearch $::sizing_vts $vt]
  set found {}
  set larger {}
  foreach entry [dict get $families $family] {
    lassign $entry other_value other_size other_vt name
    set other_rank [lsearch $::sizing_vts $other_vt]
    if {$other_value == $value && $other_size eq $size && $other_rank > $rank} {
      lappend found $name
    } elseif {$other_value > $value} {
      lappend larger $other_value
    }
  }
  set next [lrange [lsort -real -unique $larger] 0 1]
  foreach entry [dict get $families $family] {
    lassign $entry other_value other_size other_vt name
    if {$other_value in $next && ($other_vt eq $vt || $other_vt eq "SL")} {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

proc sizing_fixed {inst} {
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
    return 1
  }
  set master [[$db_inst getMaster] getName]
  foreach pattern {DFF* SDF* ICG* TIE* DHL* DLL* HB*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Repair setup toward the target slack; every slack here is in ps. Returns the number of swaps kept, and leaves in
# ::sizing_nets the nets of the cells whose size changed, whose wires the pass routes again.
proc worst_setup_slack {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
proc repair_setup_by_swaps {target min_gain max_steps} {
  set families [sizing_families]
  set kept 0
  set tried 0
  set resized {}
  for {set step 0} {$step < $max_steps} {incr step} {
    set worst [worst_setup_slack]
    if {$worst >= $target} break
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set endpoint [get_property $path endpoint]
    set instances {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -quiet -of_objects $pin]
      if {[llength $inst] == 0 || [sizing_fixed $inst]} continue
      lappend instances $inst
    }
    set swapped 0
    foreach inst $instances {
      set master [get_property $inst ref_name]
      set base [get_property $endpoint slack_max]
      if {$base >= $target} break
      set best ""
      set best_slack [expr {$base + $min_gain}]
      foreach candidate [sizing_candidates $families $master] {
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        incr tried
        set slack [get_property $endpoint slack_max]
        if {$slack > $best_slack && [worst_setup_slack] >= min($worst, $slack) - 0.1} {
          set best $candidate
          set best_slack $slack
        }
      }
      replace_cell $inst [lindex [get_lib_cells */[expr {$best eq "" ? $master : $best}]] 0]
      if {$best ne ""} {
        puts [format "eco: sizing: %s %s to %s, endpoint %s %+.1f to %+.1f ps" [get_full_name $inst] $master $best \
            [get_full_name $endpoint] $base $best_slack]
        regexp {^(.+?x[0-9p]+f?)_} $master -> old_size
        regexp {^(.+?x[0-9p]+f?)_} $best -> new_size
        if {$old_size ne $new_size} {
          lappend resized [get_full_name $inst]
        }
        incr swapped
        incr kept
      }
    }
    if {$swapped == 0} {
      puts [format "eco: sizing: no swap improves %s at %+.1f ps" [get_full_name $endpoint] $worst]
      break
    }
  }
  set ::sizing_nets {}
  foreach name [lsort -unique $resized] {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend ::sizing_nets [[$iterm getNet] getName]
      }
    }
  }
  set ::sizing_nets [lsort -unique $::sizing_nets]
  progress eco [format "sizing: %d swaps kept of %d tried in %d steps, %d cells resized, worst slack %+.1f ps" \
      $kept $tried $step [llength [lsort -unique $resized]] [worst_setup_slack]]
  return $kept
}
