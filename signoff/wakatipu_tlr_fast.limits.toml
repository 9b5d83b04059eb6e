# Wakatipu-TLR binning tiler, 1.2 GHz speed grade: limits from the block
# implementation specification, with the core clock of the faster grade.
# The setup unit and the parameter-buffer writer run on the same core clock,
# so the west and east budgets keep their share of the period (65% and 45%).
# The fabric clock, scan shift, outline, layers, IR drop and every other
# target are those of the 1.1 GHz grade.

kind  = "block"
kit   = "asap7"
cells = 100000                      # twice the 50,000-cell estimate, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                     # per rail, macros at the stated power

[routing]
top_layer = "M7"                    # signal layers M1 to M7

[power]
macro_mw.fakeram_256x128  = 5.0     # depth-bound table bank
macro_mw.fakeram7_64x256  = 3.0     # primitive queue macro

# Clocks by mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.833              # 1.2 GHz
uncertainty_ns = [0.008, 0.025]     # hold 8 ps, setup 3% of the period

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.5                # 400 MHz fabric clock, as in the 1.1 GHz grade
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.3]

# Port budgets by interface and mode
[[timing.port]]
name      = ["prim_*"]              # west edge, from the setup unit: 65% of the period
modes     = ["func"]
input_ns  = [0.0, 0.542]
output_ns = [0.0, 0.542]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["bin_*"]               # east edge, to the parameter-buffer writer: 410 ps of 909, 45% of the period
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes     = ["func"]                # south edge, AHB-Lite on hclk
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]                   # every port in scan shift
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]                   # clocks, resets and test ports
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_first_entry_cycles"     # primitive arrival to its first bin-list entry
max    = 16

[[goal]]
figure = "tile_rate_per_lane"           # sustained tile-test rate over the lane count
value  = "bench_tiles_per_cycle / bench_lanes"
min    = 0.9

# Outline of the 1.1 GHz grade, so that the faster grade drops into the same place (die 259.578 x 194.670 um)
[[goal]]
figure = "die_area_um2"
min    = 50000
max    = 50600
