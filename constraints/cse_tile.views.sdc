# Tile constraints for its timing views

# The views take the functional constraints without port drivers.
set sdc_without_drivers 1
source [file join [file dirname [info script]] cse_tile.func.sdc]

# The top derates the tile's arcs by its own 5%, so the views carry nominal delays.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
