# ============================================================================
# rsc_slice.toml: sign-off configuration of the line slice
# ============================================================================

include = "signoff/rsc_slice.limits.toml"
design  = "designs/rsc_slice.json"

[files]
synth = "build/rsc_slice/results/asap7/rsc_slice/base/1_2_yosys.v"
odb   = "build/rsc_slice/results/asap7/rsc_slice/base/6_final.odb"
gds   = "build/rsc_slice/results/asap7/rsc_slice/base/6_final.gds"

# ============================================================================
# Macros and cell models
# ============================================================================

# The kit ships LEF and Liberty for both, but no usable simulation model
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[sim]
models = ["models/ICGx1_ASAP7_75t_R.v"]

# ============================================================================
# Benches
# ============================================================================

# The design's bench runs the top at 32 streams, because the top's
# default of 8 never sets the upper bits of the slice's 5-bit stream fields,
# and only that bench counts at a release. The top's sign-off runs every
# test at 8 streams with all four slices.

# Top at 8 streams
# The reserve run reserves 8 lines for each stream, which at 32 streams is
# more than a slice holds, and the streams then set to 0 wait for ever, as the
# specification's credit rule says they must. The pressure run's fill rounds
# and rate windows are sized for 8 streams, so it runs here as written and
# at 32 streams in the design's bench as well.
[[extra_bench]]
top      = "rsc_tb"
files    = ["rtl/rsc_pkg.sv",
            "rtl/top/reset_control.sv",
            "rtl/top/register_port.sv",
            "rtl/top/request_table.sv",
            "rtl/top/credit_pool.sv",
            "rtl/top/request_splitter.sv",
            "rtl/top/order_scoreboard.sv",
            "rtl/top/completion_combiner.sv",
            "rtl/top/rsc_top.sv",
            "tb/bench_pkg.sv",
            "tb/csr_driver.sv",
            "tb/fabric_model.sv",
            "tb/request_driver.sv",
            "tb/rsc_ref_model.sv",
            "tb/rsc_tb.sv"]
plusargs = ["+test=reserve +seed=5", "+test=pressure +seed=8", "+test=admission +seed=19",
            "+test=parked +seed=21"]

# More seeds at 32 streams, and the reserve test's raises alone, with
# stream 1 raised to 62 lines behind a stall (the reserve test's later
# rounds do not fit 32 streams, above). The admission run repeats here,
# where a stream's share of a slice is 66 lines, not 114. The parked run at
# 32 streams fails on the current RTL and runs in make bench-misses.
[[extra_bench]]
top      = "rsc_tb"
files    = ["rtl/rsc_pkg.sv",
            "rtl/top/reset_control.sv",
            "rtl/top/register_port.sv",
            "rtl/top/request_table.sv",
            "rtl/top/credit_pool.sv",
            "rtl/top/request_splitter.sv",
            "rtl/top/order_scoreboard.sv",
            "rtl/top/completion_combiner.sv",
            "rtl/top/rsc_top.sv",
            "tb/bench_streams_32.sv",
            "tb/bench_pkg.sv",
            "tb/csr_driver.sv",
            "tb/fabric_model.sv",
            "tb/request_driver.sv",
            "tb/rsc_ref_model.sv",
            "tb/rsc_tb.sv"]
plusargs = ["+test=collide +seed=13", "+test=limits +seed=14", "+test=errors +seed=15",
            "+test=random +seed=16 +verilator+rand+reset+2", "+test=model +seed=17",
            "+test=raise +seed=18", "+test=admission +seed=20"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rsc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsc_slice.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Every port faces a neighbouring slice or the top
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

# Fabric port: 700 ps leaves the top 250 ps of the 450 ps fabric budget
[[timing.port]]
name      = "fab_*"
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.7]

# Command bus, west to east
[[timing.port]]
name     = "cmd_in*"
input_ns = [0.0, 0.65]

[[timing.port]]
name      = "cmd_out*"
output_ns = [0.0, 0.2]

# Event and line buses, east to west
[[timing.port]]
name     = "event_in*"
input_ns = [0.0, 0.2]

[[timing.port]]
name     = "line_even_in*"
input_ns = [0.0, 0.2]

[[timing.port]]
name     = "line_odd_in*"
input_ns = [0.0, 0.2]

[[timing.port]]
name      = "event_out*"
output_ns = [0.0, 0.62]

[[timing.port]]
name      = "line_even_out*"
output_ns = [0.0, 0.62]

[[timing.port]]
name      = "line_odd_out*"
output_ns = [0.0, 0.62]

# Reset from the top's reset pipeline and the port gate
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.65]

[[timing.port]]
name     = "port_enable"
input_ns = [0.0, 0.6]

# Slice number, tied to the slice's index in the top (interface document,
# section 3.1 Ports of rsc_slice): no register launches on it, so it takes
# the line buses' input budget
[[timing.port]]
name     = "slice_id*"
input_ns = [0.0, 0.2]

# Scan shift at 100 MHz: a fifth of the period outside
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name     = "test_mode"
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ============================================================================
# Scan
# ============================================================================

# A lockup latch at each chain's end, clocked on the low phase, so that the
# next level's first flop takes the bit a half cycle late
[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "scan lockup latches at the chain ends (specification, section 9.4 Modes)"

# The slice has no test-mode logic of its own; the port stands for the
# chain interface that every level shares
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "declared for the common scan interface, unused inside the slice"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after synthesis"

# ============================================================================
# Widened register arrays
# ============================================================================

# Yosys's memory passes widen these arrays before they become flip-flops
# (next_line to 2 words of 448 bits, the stream lists to 2 of 112), so a
# flip-flop's indices no longer give the RTL's word and bit. The RTL read
# of the comparison maps them word by word and pairs like names wrongly.
[[retimed]]
registers = ["u_fetch_port.next_line*", "u_fetch_port.list_head*",
             "u_fetch_port.list_second*", "u_fetch_port.list_tail*",
             "u_line_tracker.walk_pointer*", "u_line_tracker.walk_next[*",
             "u_line_tracker.half_written*", "u_line_tracker.record_line*",
             "u_response_port.entry_elder*"]
reason    = "synthesis widens these arrays, and their flip-flops lose the RTL's word and bit indices"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload,seed=1"
