# Bhiwandi-PUW neural pileup-weighting engine, layout revision 2 (release 1.2): the specification's limits

kind = "block"
kit = "asap7"

# Ceiling, twice the planned 50,000 placed cells
cells = 100000

[limits]
# 3% at 1.25 times power-virus power. Static drop is linear in current,
# so the virus at its own power is held to 3% / 1.25.
ir_drop_pct = 2.4

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeram7_64x256 = 8.0

[routing]
# M8 and M9 carry the bump feed only
top_layer = "M7"

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.998
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Regionizer streams, both directions
[[timing.port]]
name = ["ch_*", "nu_*"]
modes = ["func", "mbist", "scan_shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Jet-builder stream, both directions
[[timing.port]]
name = "wt_*"
modes = ["func", "mbist", "scan_shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist", "scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput and latency from the bench

[[goal]]
figure = "bench_event_cycles"
max = 150

[[goal]]
figure = "bench_latency_cycles"
max = 68

# Outline fixed at RTL freeze: 205.362 x 136.890 um, 3:2 at 52% starting utilization

[[goal]]
figure = "die_area_um2"
max = 28112.1

# Power and area recovery: no more than release 1.1 (puw_engine_eco1, run clean-7)

[[goal]]
figure = "power_mw"
max = 119.179

[[goal]]
figure = "cell_area_um2"
max = 10422.1
