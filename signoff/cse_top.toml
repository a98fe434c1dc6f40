# Charge-spreading engine top: implementation settings
include = "signoff/cse_top.limits.toml"
design = "designs/cse_top.json"
patience = 3

[files]
synth = "build/cse_top/synth.v"
def = "build/cse_top/final.def"
gds = "build/cse_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_top.shift.sdc"]

# The platform's model of the register file has other pins than its LEF.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "cse_tile"
lef = "build/cse_tile/views/cse_tile.lef"
gds = "build/cse_tile/final.gds"
lib = { slow = "build/cse_tile/views/cse_tile.slow.lib", typical = "build/cse_tile/views/cse_tile.typical.lib", fast = "build/cse_tile/views/cse_tile.fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "port resets, asserted asynchronously and released by a two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["particle_data[71]", "particle_data[70]", "particle_data[69]", "particle_data[68]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_haddr[1]", "ahb_haddr[0]", "ahb_htrans[0]"]
reason = "reserved particle bits and AHB-Lite signals that a slave of single word registers does not need"
