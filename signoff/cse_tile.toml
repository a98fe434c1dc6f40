# Charge-spreading tile: implementation settings
include = "signoff/cse_tile.limits.toml"
design = "designs/cse_tile.json"

[files]
synth = "build/cse_tile/synth.v"
def = "build/cse_tile/final.def"
gds = "build/cse_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_tile.shift.sdc"]

# The tile is tested where it stands, so the top's bench needs the register file's model.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The top drops every particle whose z integer part exceeds 4, so the tile never uses the top bit.
# The bank pins are tile ports but not top ports, so a bench of the tile alone checks them.
[[extra_bench]]
top = "cse_tile_tb"
files = ["tb/cse_ref_pkg.sv", "tb/cse_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[allow]]
what = "unread_input"
names = ["particle_data[47]"]
reason = "z integer parts above 4 are out of range and dropped at the top, so the tile's logic needs only bits 46 to 44"

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare inputs for a change in metal, which the base reads nowhere; the top ties them low"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare outputs for a change in metal, held low by tie cells in the base; the top leaves them open"

# The tile's share of the top's paths, derived in constraints/cse_tile.func.sdc
[[timing.port]]
name = ["bank_rd_en*", "bank_rd_addr*", "bank_wr_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["bank_rd_data*"]
modes = ["func", "shift"]
input_ns = [0.135, 0.410]

[[timing.port]]
name = ["particle_valid", "particle_data*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["particle_ready"]
modes = ["func", "shift"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["idle"]
modes = ["func", "shift"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["spare_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["spare_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 1.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 1.400]

# the top's 25% of the shift period and its scan_en tree across the die
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 1.750]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
