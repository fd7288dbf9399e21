# Darbuka-NI libraries and stage helpers

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set design_name darbuka_ni

# Read the technology, the cells and the register file
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# Read the Liberty views of each corner
# Stages up to placement are judged at SS alone. From the clock tree on, FLOW_CORNERS names SS and FF, so that hold is
# repaired at both. The register file has one typical view, which serves both corners.
set flow_corners SS
if {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)] > 0} {
  set flow_corners $::env(FLOW_CORNERS)
}
if {[llength $flow_corners] > 1} {
  define_corners {*}[string tolower $flow_corners]
}
foreach corner $flow_corners {
  set corner_option [expr {[llength $flow_corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
  foreach vt {L R SL} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
      read_liberty {*}$corner_option $file
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeregfile_128x64.lib
}

set_thread_count $::env(THREADS)

# Report a step with the time since the stage began
set stage_start [clock seconds]
proc progress {stage text} {
  puts [format "%s: %s (%d s)" $stage $text [expr {[clock seconds] - $::stage_start}]]
}

# Stop on any object query that finds nothing
# The SDC is read through these, so a constraint that matches no port, pin, cell or clock ends the stage.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::flow_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [flow_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}

# Read the functional constraints and refuse unconstrained endpoints
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
      -multiple_clock -loops -generated_clocks]
  if {!$clean} {
    error "check_setup found unconstrained or unclocked objects"
  }
}

# Put each net's pins in name order before a database is written
# The resizer connects the loads of the nets that it buffers in an order that can differ from run to run with the same
# input (two scan enable nets after the clock tree stage's repair_design, runs release-6 and release-7), and the
# detailed router's result follows that order, though it repeats exactly on one database at a fixed thread count.
# A connection goes to the head of a net's pin list, so the pins are connected again in reverse name order. Nets
# that are kept (dont_touch), or that reach a kept cell, are left as they are.
proc sort_net_pins {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set named {}
    foreach iterm $iterms {
      lappend named [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      if {[[$iterm getInst] isDoNotTouch]} {
        set named {}
        break
      }
    }
    if {[llength $named] == 0} continue
    set sorted [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
    if {$sorted eq $iterms} continue
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach iterm [lreverse $sorted] {
      $iterm connect $net
    }
    incr count
  }
  return $count
}
rename ::write_db ::flow_write_db
proc ::write_db {file} {
  puts "write_db: [sort_net_pins] nets with their pins put in name order"
  flow_write_db $file
}

# Refuse any instance supply pin without a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# Print setup and hold slack at every loaded corner
proc report_timing_summary {stage text} {
  foreach scene [get_scenes *] {
    set setup [sta::worst_slack_scene $scene max]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold [sta::worst_slack_scene $scene min]
    puts [format "%s: %s, %s setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps" $stage $text $scene \
        [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
  }
}

# Free the scan controls for repair
# The sign-off modes hold scan_en and scan_mode constant (0 in func, 1 in shift), so no path from either port is timed
# there. The flow leaves them free, so that their nets get buffer trees and the scan paths get hold repair, and cuts
# the paths from the two ports, which the 833 ps clock would otherwise send repair after.
proc free_scan_controls {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  set_false_path -from [get_ports {scan_en scan_mode}]
}
