# Darbuka-NI hold buffer recovery

# Find the hold buffers that repair inserted, each with the endpoints behind it
# A buffer counts only where its output reaches nothing but further hold buffers and register or macro inputs, so
# that every path to those endpoints passes through it. Port buffers that hold repair swapped for delay cells keep
# their names and stay. The database escapes the brackets of bus names and the timer does not, so endpoints are
# named without the escapes.
proc recovery_cell {inst} {
  return [expr {[regexp {^(hold|input_hold_)[0-9]+$} [$inst getName]] && [$inst findITerm A] ne "NULL"
      && [$inst findITerm Y] ne "NULL" && [llength [$inst getITerms]] == 4}]
}

proc recovery_chains {} {
  set chains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![recovery_cell $inst]} continue
    set queue [list $inst]
    set endpoints {}
    set usable 1
    while {$usable && [llength $queue] > 0} {
      set cell [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set net [[$cell findITerm Y] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] != 0} {
        set usable 0
        break
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $cell} continue
        set master [$load getMaster]
        if {[recovery_cell $load]} {
          lappend queue $load
        } elseif {[$master getType] eq "BLOCK" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
          lappend endpoints [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
        } else {
          set usable 0
        }
      }
    }
    if {$usable && [llength $endpoints] > 0} {
      dict set chains [$inst getName] $endpoints
    }
  }
  return $chains
}

# Write each endpoint's worst hold slack and each buffer's delay on that path, at every loaded corner
# Only paths from clk to clk count: with several corners loaded, csr_clk's latency mixes them.
proc write_recovery_figures {file corners} {
  set stream [open $file w]
  set paths_read 0
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 200 -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$start_clock eq "" || $end_clock eq "" || [get_name $start_clock] ne "clk" || [get_name $end_clock] ne "clk"} {
        puts $stream [format "other %s %s" $endpoint $corner]
        continue
      }
      puts $stream [format "slack %s %s %.3f" $endpoint $corner [get_property $path slack]]
      incr paths_read

      # walk back from the endpoint through the hold buffers in front of it
      set arrivals [dict create]
      foreach point [lreverse [get_property $path points]] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq $endpoint} continue
        if {![regexp {^((hold|input_hold_)[0-9]+)/(A|Y)$} $name -> cell]} break
        dict set arrivals $name [get_property $point arrival]
        if {[dict exists $arrivals $cell/A] && [dict exists $arrivals $cell/Y]} {
          puts $stream [format "delay %s %s %s %.3f" $cell $endpoint $corner \
              [expr {[dict get $arrivals $cell/Y] - [dict get $arrivals $cell/A]}]]
        }
      }
    }
  }
  close $stream
  if {$paths_read == 0} {
    error "hold recovery: no hold path from clk to clk in $::env(ECO_MODE) mode"
  }
  progress eco "hold recovery: $paths_read endpoint paths read in $::env(ECO_MODE) mode"
}

# Read a figures file into slacks and delays
proc read_recovery_figures {file mode slacks_name delays_name others_name} {
  upvar $slacks_name slacks $delays_name delays $others_name others
  set stream [open $file]
  set count 0
  foreach line [split [string trim [read $stream]] "\n"] {
    switch -- [lindex $line 0] {
      slack {
        dict set slacks [list $mode [lindex $line 1] [lindex $line 2]] [lindex $line 3]
      }
      delay {
        dict set delays [list $mode [lindex $line 1] [lindex $line 2] [lindex $line 3]] [lindex $line 4]
      }
      other {
        dict set others [lindex $line 1] 1
      }
      default {
        error "hold recovery: cannot read line '$line' of $file"
      }
    }
    incr count
  }
  close $stream
  if {$count == 0} {
    error "hold recovery: no figures in $file"
  }
}

# Take a buffer out and join its loads to its input net
proc remove_hold_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [$input_net isDoNotTouch] || [$output_net isDoNotTouch]
      || [llength [$output_net getBTerms]] != 0 || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return 1
}

# Remove the buffers whose endpoints keep the threshold in both modes at every corner
# An endpoint with no hold path under 200 ps in a mode, at any corner, is not held back there. One whose worst path
# at some corner starts or ends on another clock than clk blocks its buffers. Each endpoint starts with its slack
# less the threshold as a budget, in each mode at each corner, and every buffer removed in front of it spends its own
# delay there. A buffer goes only where all its endpoints can pay, so buffers in series share one budget. The largest
# spare goes first.
proc recover_hold_cells {figures threshold corners} {
  set slacks [dict create]
  set delays [dict create]
  set others [dict create]
  read_recovery_figures $figures func slacks delays others
  set own [file rootname $figures]_shift.txt
  write_recovery_figures $own $corners
  read_recovery_figures $own shift slacks delays others

  set chains [recovery_chains]
  set candidates {}
  set checks [dict create]
  dict for {cell endpoints} $chains {
    set spare 1e9
    set pairs {}
    foreach endpoint $endpoints {
      if {[dict exists $others $endpoint]} {
        set spare -1e9
      }
      foreach mode {func shift} {
        foreach corner $corners {
          set end_key [list $mode $endpoint $corner]
          if {![dict exists $slacks $end_key]} continue
          set key [list $mode $cell $endpoint $corner]
          if {![dict exists $delays $key]} {
            set spare -1e9
            continue
          }
          lappend pairs [list $end_key $key]
          set value [expr {[dict get $slacks $end_key] - [dict get $delays $key]}]
          if {$value < $spare} {
            set spare $value
          }
        }
      }
    }
    if {[llength $pairs] > 0 && $spare >= $threshold} {
      lappend candidates [list $cell $spare]
      dict set checks $cell $pairs
    }
  }

  set budgets [dict create]
  dict for {key slack} $slacks {
    dict set budgets $key [expr {$slack - $threshold}]
  }
  set list [open [file rootname $figures]_removed.txt w]
  set removed 0
  set area 0.0
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set cell [lindex $candidate 0]
    set fits 1
    foreach pair [dict get $checks $cell] {
      lassign $pair end_key key
      if {[dict get $budgets $end_key] < [dict get $delays $key]} {
        set fits 0
      }
    }
    if {!$fits} continue
    set master [[[ord::get_db_block] findInst $cell] getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {![remove_hold_cell $cell]} continue
    puts $list [format "%s %s %.3f" $cell [join [dict get $chains $cell] ,] [lindex $candidate 1]]
    foreach pair [dict get $checks $cell] {
      lassign $pair end_key key
      dict set budgets $end_key [expr {[dict get $budgets $end_key] - [dict get $delays $key]}]
    }
    incr removed
    set area [expr {$area + $cell_area}]
  }
  close $list
  progress eco [format "hold recovery: %d of %d candidates removed, %.1f um2, with %.1f ps of hold slack kept in both modes" \
      $removed [llength $candidates] $area $threshold]
  return $removed
}
