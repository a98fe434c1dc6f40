# Fast corner beside the slow one

# Read the fast libraries behind the slow ones and time each set as a scene of its own. Cells
# then keep the slow pins and functions, and each scene takes the delays of its own libraries.
set slow_libraries [lmap library [get_libs *] { get_name $library }]
set shared_libraries {}
foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  if {$lib in $::env(MACRO_LIBS)} {
    # A macro with one view for every corner is read once and serves both scenes.
    set handle [open $lib]
    set head [read $handle 4000]
    close $handle
    if {![regexp {library\s*\(\s*"?([A-Za-z0-9_]+)} $head -> name]} {
      error "no library name in $lib"
    }
    lappend shared_libraries $name
    continue
  }
  read_liberty $lib
}
set fast_libraries [lmap library [get_libs *] {
  expr {[get_name $library] in $slow_libraries ? [continue] : [get_name $library]}
}]
define_scene slow -liberty $slow_libraries
define_scene fast -liberty [concat $fast_libraries $shared_libraries]
