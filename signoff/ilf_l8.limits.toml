# ilf_l8: the 8-lane derivative of ilf. Same clocks, modes, ports, rails and kit;
# throughput scales with the lanes (the goal below normalizes it to 16 lanes).
kind = "block"
kit = "asap7"
cells = 144000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "row*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ref_*"
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[goal]]
figure = "ctu_cycles_at_16_lanes"
value = "bench_ctu_cycles * bench_lanes / 16"
max = 260

# The outline fixed at the 8-lane RTL freeze: box 280.80 x 233.82 um.
[[goal]]
figure = "die_area_um2"
max = 65657
