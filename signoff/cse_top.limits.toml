# Charge-spreading engine top: limits from the specification
kind = "block"
kit = "asap7"

# twice the estimate of 28,000 cells for the top's own logic
cells = 56000

[limits]
# 3% per rail in all, 2% of it at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# estimate for each SRAM macro
macro_mw.fakeregfile_128x64 = 1.2

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.250
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.038]

# router across the quadrant
[[timing.port]]
name = ["particle_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# FFT engine adjacent
[[timing.port]]
name = ["drain_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["start", "done"]
modes = ["func", "shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained input rate of the workload run
[[goal]]
figure = "bench_particles_per_cycle"
min = 1.0

# outline at 62% of the cells, tiles and SRAMs, set at RTL freeze (551.772 x 260.820 um)
[[goal]]
figure = "die_area_um2"
max = 144000
