# rsc_top_eco: rsc_top after the fabric pin and budget ECO.
# The limits of rsc_top, with the mesh stop's 550 ps fabric budget in func mode.
# Targets at SS 0.63 V 100 C with 5% OCV, hold also at FF.

kind = "block"
kit = "asap7"
cells = 114000                     # ceiling: twice the top's own logic as measured at STREAMS = 8 (57,000),
                                   # which corrects the planned 18,000

[limits]
ir_drop_pct = 2.4                  # the top's share of the 3% per rail

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fab*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

[[goal]]
figure = "bench_throughput_pct"    # completion beats per cycle, in percent, over the workload's steady window
min = 99.0

[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_head_to_beat_cycles"
max = 12

# Outline fixed at RTL freeze: 489.456 x 222.480 um (2.2:1), from the slice
# at 54% utilization. The window allows for pins drawn past the die edge.
[[goal]]
figure = "die_area_um2"
min = 108300
max = 109600
