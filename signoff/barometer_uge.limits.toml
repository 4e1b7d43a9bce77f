kind = "block"
kit = "asap7"
cells = 100000                      # twice the 50,000-cell estimate, a ceiling

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0      # each SRAM at full read rate

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["core_clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORTS
[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["grp_*"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_sweep_cycles"
max = 17536                         # 34 passes of 512 cycles at four lanes, plus 128

# Outline frozen with the RTL: a 298.080 x 187.920 um box around the L,
# whose core holds the logic and the eight SRAMs at 46% utilization.
[[goal]]
figure = "die_area_um2"
max = 56015.2
