# Sydney-SRE sign-off limits, from the specification's targets.
kind = "block"
kit = "sky130hd"

# Planned size is about 88,000 cells; the ceiling is twice that.
cells = 176000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Static IR drop is judged at the slow corner with 6 mW per active SRAM.
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[timing]
max_slew_ns = 0.75

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["HCLK"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["HCLK"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# ISP, west
[[timing.port]]
name = ["isp_*"]
modes = ["func"]
input_ns = [0.0, 4.3]

# Disparity engine, east
[[timing.port]]
name = ["rect_*"]
modes = ["func"]
output_ns = [0.0, 3.8]

# AHB and interrupt, south
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# Drivers and loads of the surrounding blocks, every mode
[[timing.port]]
name = ["clk_core", "HCLK"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_strips_measured_pct"
min = 100.0

[[goal]]
figure = "bench_rect_pixels_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 1.6:1 at 56% starting utilization,
# die 3,485.88 x 2,178.72 um
[[goal]]
figure = "die_area_um2"
min = 7594000.0
max = 7595500.0
