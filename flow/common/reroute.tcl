# Edits on a routed layout

# Legalise the new cells and route the changed nets again
# Every placed cell but the new ones, named by the patterns, is locked while the new ones are legalised, so that
# only they move.
proc reroute_edits {block touched new_cells report_name} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set new 0
    foreach pattern $new_cells {
      if {[string match $pattern [$inst getName]]} {
        set new 1
      }
    }
    if {!$new} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::reports/$report_name.congestion.rpt
  detailed_route -output_drc $::reports/$report_name.drc.rpt -droute_end_iter 64 -verbose 1
}
