# Darbuka-NI placement with the link table padded

# Pad the link table ahead of global placement
# The 3,072 link registers of the final revision and their clock gates formed the block's most congested region, and
# global routing detoured the read tree and the gated clocks there by up to 300 ps (runs final-route-1 and -2). The
# padding is the detailed placer's, so it spreads them when the placement is legalized; global placement takes no
# padding by instance. The final revision runs the base's placement script through this one, so that the base's
# script and its stamp stay as they are.
rename global_placement flow_global_placement
proc global_placement {args} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_dispatcher.g_link*} [$inst getName]]} continue
    lappend table $inst
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend table [$iterm getInst]
      }
    }
  }
  set table [lsort -unique $table]
  foreach inst $table {
    set_placement_padding -instances [get_cells [$inst getName]] -left $::env(LINK_TABLE_PADDING) -right $::env(LINK_TABLE_PADDING)
  }
  progress place "[llength $table] link table cells padded by $::env(LINK_TABLE_PADDING) sites"
  flow_global_placement {*}$args
}

source $::env(FLOW_DIR)/place.tcl
