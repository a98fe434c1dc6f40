# Charge-spreading engine top: settings of the base and of its metal revisions

[[mode]]
name = "func"
sdc = ["constraints/cse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_top.shift.sdc"]

# The platform's model of the register file has other pins than its LEF. Its Liberty carries placeholder
# energies, so the view given here is built without them (flow/common/sram_view.py), and each macro counts
# with the specification's estimate under [power] instead.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = "build/views/fakeregfile_128x64.power.lib"
# The platform's abstract puts its M4 supply stripes 24 nm from 78 signal pins, so no wire can
# reach those pins within the M4 rules; this copy starts the stripes at the macro's obstruction.
lef = "build/views/fakeregfile_128x64.lef"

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
modes = ["func", "shift"]
reason = "port resets, asserted asynchronously and released by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_cfg_receive.ack", "u_ctrl.u_cfg_send.req", "u_ctrl.u_status_receive.ack", "u_ctrl.u_status_send.req"]
modes = ["func", "shift"]
reason = "request and acknowledge of the configuration and status transfers, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_fabric_reset_sync.stage2"]
modes = ["func", "shift"]
reason = "each domain sees the other's synchronized reset through a reset synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_cfg_send.hold", "u_ctrl.u_status_send.hold"]
to = ["u_ctrl.u_cfg_receive.clear_counters", "u_ctrl.u_cfg_receive.tile_enable", "u_ctrl.u_status_receive.dropped", "u_ctrl.u_status_receive.frames", "u_ctrl.u_status_receive.particles", "u_ctrl.u_status_receive.status"]
modes = ["func", "shift"]
reason = "hold registers that are stable while their request is open; the receiver loads them on the synchronized request"

[[allow]]
what = "unread_input"
names = ["particle_data[71]", "particle_data[70]", "particle_data[69]", "particle_data[68]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_haddr[1]", "ahb_haddr[0]", "ahb_htrans[0]", "ahb_hwdata[31]", "ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]", "ahb_hwdata[20]", "ahb_hwdata[19]", "ahb_hwdata[18]", "ahb_hwdata[17]", "ahb_hwdata[16]", "ahb_hwdata[15]", "ahb_hwdata[14]", "ahb_hwdata[13]", "ahb_hwdata[12]", "ahb_hwdata[11]", "ahb_hwdata[10]", "ahb_hwdata[9]", "ahb_hwdata[8]"]
reason = "reserved particle bits, AHB-Lite signals that a slave of single word registers does not need, and write data above bit 7, where no register has a writable field"
