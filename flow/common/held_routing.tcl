# Routing of changed nets with every other net held

# Hold the wiring of every signal net but the given ones
# Each held net's wires and vias become special wiring of the same shapes, which the routers leave alone and route
# beside. A held net without wiring is made special too, so that the global router does not look at its pins.
# Returns the count of nets held.
proc hold_wiring {block routed} {
  set keep [dict create]
  foreach net $routed {
    dict set keep [$net getName] 1
  }
  set held 0
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $shape_iterator begin $wire
      while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  return $held
}

# Route the regular nets that are left, within a range of layers, and write the layout
# Stops on any router violation, or on a net that the route leaves without wiring.
proc route_regular {block nets bottom top name} {
  set_routing_layers -signal $bottom-$top
  global_route -congestion_report_file $::reports/$name.congestion.rpt -verbose
  detailed_route -output_drc $::reports/$name.drc.rpt -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer $bottom -top_routing_layer $top
  set violations [regexp -all {violation type} [exec cat $::reports/$name.drc.rpt]]
  if {$violations} {
    error "$violations router violations after routing $name"
  }
  set open {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "[llength $open] nets left without wiring after routing $name: [lrange $open 0 4]"
  }
  write_def $::build/$name.def
  set handle [open $::build/$name.nets w]
  foreach net $nets {
    puts $handle [$net getName]
  }
  close $handle
}
