# Tile timing model written at nominal delay

set corner $::env(CASE_CORNER)
puts "tile_liberty_nominal: $corner corner"
foreach lib $::env(CASE_LIBS) {
  read_liberty $lib
}
read_db $::env(CASE_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(CASE_SDC)
read_spef $::env(CASE_SPEF)

# Drop the derates, as the views did up to release 1.1
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

write_timing_model -library_name cse_tile_$corner -cell_name cse_tile $::env(CASE_OUT)
puts "tile_liberty_nominal: wrote $::env(CASE_OUT)"
