# Middle channel between the SRAM rows

# Return the top of the south SRAM row and the bottom of the north one, in database units
# The south row stands upright (R0) and the north row is flipped.
proc middle_channel_edges {block} {
  set south_top 0
  set north_bottom [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
  list $south_top $north_bottom
}
