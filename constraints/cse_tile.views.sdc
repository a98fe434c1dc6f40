# Tile constraints for its timing views

# The views take the functional constraints without port drivers.
set sdc_without_drivers 1
source [file join [file dirname [info script]] cse_tile.func.sdc]

# Keep the sign-off derates of cse_tile.func.sdc while the models are written. The timer then
# folds the derated clock insertion and input paths into the check arcs (setup, hold, pulse width
# and period), which the top cannot derate, and still writes every delay arc at nominal delay,
# which the top derates by its own 5%.
