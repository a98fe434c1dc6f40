# Fast corner beside the slow one

# Read the fast libraries behind the slow ones and time each set as a scene of its own. Cells
# then keep the slow pins and functions, and each scene takes the delays of its own libraries.
set slow_libraries [lmap library [get_libs *] { get_name $library }]
foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
  read_liberty $lib
}
set fast_libraries [lmap library [get_libs *] {
  expr {[get_name $library] in $slow_libraries ? [continue] : [get_name $library]}
}]
define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries
