kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3                # static drop per rail

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.0 }

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

# CLOCKS

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS IN FUNCTIONAL MODE

[[timing.port]]
name = ["prim_*", "attr_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rast_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ring_rd_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["launch_*", "release_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["pt_in*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["pt_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# PORTS IN SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT

[[goal]]
figure = "bench_prims_per_kcycle"   # FIGURE prims_per_kcycle of the sustained workload
min = 245.0                         # one primitive per 4 cycles, less 2%

# OUTLINE
# Fixed at RTL freeze: 12,084 um2 of cells and 11,539 um2 of macros at 54% starting utilization,
# 2:1, core 295.92 x 147.96 um, die 300.24 x 152.28 um.

[[goal]]
figure = "die_area_um2"
max = 45721.0
