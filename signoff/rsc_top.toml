# ============================================================================
# rsc_top.toml: sign-off configuration of the top level
# ============================================================================

include = ["signoff/rsc_top.limits.toml", "signoff/rsc_top_sources.toml"]
design  = "design.json"

# The flat top, four slices and 70,000 cells, takes its tools several times
# a block's time
patience = 4

# The slice's views: its abstract, or early views of its placed database.
# The hand-off views of both levels lie under views (make views).
[vars]
slice_views = "build/rsc_slice/results/asap7/rsc_slice/base"
views       = "build/views"

[files]
synth = "build/rsc_top/results/asap7/rsc_top/base/1_2_yosys.v"
odb   = "build/rsc_top/results/asap7/rsc_top/closure/6_final.odb"
gds   = "build/rsc_top/results/asap7/rsc_top/closure/6_final.gds"

# ============================================================================
# Macros and cell models
# ============================================================================

# The kit ships LEF and Liberty for both, but no usable simulation model.
# The buffer macros sit inside the slices and are listed here as well.
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Hardened line slice, placed four times
[[macro]]
name = "rsc_slice"
lef  = "$slice_views/rsc_slice.lef"
gds  = "build/rsc_slice/results/asap7/rsc_slice/base/6_final.gds"

[macro.lib]
slow    = "$slice_views/rsc_slice_slow.lib"
typical = "$slice_views/rsc_slice_typ.lib"
fast    = "$slice_views/rsc_slice_fast.lib"

[sim]
models = ["models/ICGx1_ASAP7_75t_R.v"]

# ============================================================================
# Benches
# ============================================================================

# The design's bench holds twelve runs, the most that a bench may. The
# admission and parked runs judge the request table and the splitter's
# parked requests, so their mutants are caught here as well as in the
# slice's extra benches.
[[extra_bench]]
top      = "rsc_tb"
files    = ["tb/bench_pkg.sv",
            "tb/csr_driver.sv",
            "tb/fabric_model.sv",
            "tb/request_driver.sv",
            "tb/rsc_ref_model.sv",
            "tb/rsc_tb.sv"]
plusargs = ["+test=admission +seed=19", "+test=parked +seed=21"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rsc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsc_top.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The functional budgets are the specification's. Every port gets the same
# driver and load, and shift mode keeps the functional budgets.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "rp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "fab*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "csr_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports: a fifth of the shift period for the tester
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = "test_mode"
modes    = ["shift"]
input_ns = [0.0, 2.0]

# In functional mode the chain ends carry no data
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a reset synchroniser in each domain"

# In test mode the reset synchronisers pass the raw resets, so that the
# tester controls every flop's reset during scan.
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronisers during scan"

# Register port request into clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request_in"]
reason = "request of the four-phase handshake, registered on reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.write_in", "u_register_port.word_in", "u_register_port.wdata_in"]
reason = "held by the handshake while the synchronised request is high"

# Acknowledge and read data back into reg_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.acknowledge_core"]
reason = "acknowledge of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.rdata_core"]
reason = "captured on reg_clk only while the synchronised acknowledge is low"

# Scan chains leave the register port's reg_clk flops through a lockup
# latch into slice 0. In func mode scan_en is 0 and the slice's flops take
# their data inputs; in shift mode both clocks come from one source.
[[crossing]]
scheme = "other"
from   = ["scan_lockup*"]
to     = ["u_slice0.scan_in"]
modes  = ["func"]
reason = "scan path only, which carries data only with scan_en high, in shift mode"

# Lockup latches where a chain changes clock or enters a slice
[[allow]]
what   = "latch"
names  = ["scan_lockup*", "scan_core_lockup*"]
reason = "scan lockup latches at the chain's clock and partition changes (specification, section 9.4 Modes)"

# ============================================================================
# Constant outputs and unread inputs
# ============================================================================

# Completion header
[[allow]]
what   = "constant_output"
names  = ["rp_cpl_hdr[8]", "rp_cpl_hdr[9]"]
reason = "Length bits 9 and 8 of the completion header are 0, because a completion carries at most 128 DW at the largest Max Payload Size of 512 bytes (specification, section 5.1 Runs)"

[[allow]]
what   = "constant_output"
names  = ["rp_cpl_hdr[47]", "rp_cpl_hdr[48]", "rp_cpl_hdr[49]"]
reason = "Completion status is always 000, successful completion (specification, section 5.2 Completion fields)"

[[allow]]
what   = "constant_output"
names  = ["rp_cpl_hdr[62]"]
reason = "reserved bit of the completion header, sent as 0 (RSC interface, section 1.3 Root port completion)"

[[allow]]
what   = "constant_output"
names  = [
          "rp_cpl_hdr[86]", "rp_cpl_hdr[87]", "rp_cpl_hdr[88]", "rp_cpl_hdr[89]", "rp_cpl_hdr[90]",
          "rp_cpl_hdr[91]", "rp_cpl_hdr[92]", "rp_cpl_hdr[93]", "rp_cpl_hdr[94]", "rp_cpl_hdr[95]",
          "rp_cpl_hdr[96]", "rp_cpl_hdr[97]", "rp_cpl_hdr[98]", "rp_cpl_hdr[99]", "rp_cpl_hdr[100]",
          "rp_cpl_hdr[101]", "rp_cpl_hdr[102]", "rp_cpl_hdr[103]", "rp_cpl_hdr[104]", "rp_cpl_hdr[105]",
          "rp_cpl_hdr[106]", "rp_cpl_hdr[107]", "rp_cpl_hdr[108]", "rp_cpl_hdr[109]", "rp_cpl_hdr[110]",
          "rp_cpl_hdr[111]", "rp_cpl_hdr[112]", "rp_cpl_hdr[113]", "rp_cpl_hdr[114]", "rp_cpl_hdr[115]",
          "rp_cpl_hdr[116]", "rp_cpl_hdr[117]", "rp_cpl_hdr[118]", "rp_cpl_hdr[119]", "rp_cpl_hdr[120]",
          "rp_cpl_hdr[121]", "rp_cpl_hdr[122]", "rp_cpl_hdr[123]", "rp_cpl_hdr[124]", "rp_cpl_hdr[125]",
          "rp_cpl_hdr[126]", "rp_cpl_hdr[127]",
]
reason = "unused bits 127 to 86 of the completion header, sent as 0 (RSC interface, section 1.3 Root port completion)"

# Request header
[[allow]]
what   = "unread_input"
names  = [
          "rp_req_hdr[54]", "rp_req_hdr[55]", "rp_req_hdr[56]", "rp_req_hdr[57]", "rp_req_hdr[58]",
          "rp_req_hdr[59]", "rp_req_hdr[60]", "rp_req_hdr[61]", "rp_req_hdr[62]", "rp_req_hdr[63]",
]
reason = "reserved bits 63 to 54 of the request header, ignored (RSC interface, section 1.2 Root port request)"

[[allow]]
what   = "unread_input"
names  = ["rp_req_hdr[64]", "rp_req_hdr[65]"]
reason = "Address bits 1 and 0 of a memory read are ignored, and the first byte's offset comes from First DW BE (specification, section 5.2 Completion fields)"

# Register port
[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]"]
reason = "byte address bits 1 and 0 of the word-wide register port are ignored (RSC interface, section 1.5 Register port)"

[[allow]]
what   = "unread_input"
names  = ["csr_wdata[7]"]
reason = "no register has a writable bit 7 (RSC interface, section 2 Registers)"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after synthesis"

# The top's chains reach slice 0's chain inputs through lockup latches that
# the RTL lacks. The slice reads them only in shift: its own comparison
# proves every output equal to its RTL, which never reads scan_in, for any
# scan_in with scan_en low.
[[inserted]]
hold   = { "rsc_slice/scan_in*" = 0 }
stage  = "layout"
reason = "the slices' chain inputs act only with scan_en high, and the chains feed them after synthesis"

# ============================================================================
# Widened register arrays
# ============================================================================

# Yosys's memory passes widen these arrays before they become flip-flops
# (headroom and ready_count to 2 words of 128 bits), so a flip-flop's
# indices no longer give the RTL's word and bit. The RTL read of the
# comparison maps them word by word and pairs like names wrongly.
[[retimed]]
registers = ["u_credit_pool.return_line[*", "u_credit_pool.return_stream_of[*",
             "u_credit_pool.headroom[*", "u_credit_pool.used[*",
             "u_order_scoreboard.ready_hit[*", "u_order_scoreboard.queue_lines[*",
             "u_order_scoreboard.head_slice[*", "u_order_scoreboard.head_left[*",
             "u_order_scoreboard.ready_count[*", "u_order_scoreboard.count_one[*",
             "u_order_scoreboard.count_two[*", "u_order_scoreboard.poison_count[*",
             "u_completion_combiner.schedule_bus[*"]
reason    = "synthesis widens these arrays, and their flip-flops lose the RTL's word and bit indices"

# ============================================================================
# Hand-off views
# ============================================================================

# The committed pin map is the one given to chip integration, and must equal
# the one written from this database. The slice's LEF and Liberty are judged
# under [[macro]] above; the top's own LEF and Liberty are judged by nothing
# here (RSC integration, section 1.2 What sign-off judges).
[[rebuilt]]
committed = "doc/pin_map_base.csv"
built     = "$views/base/pin_map.csv"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload,seed=1"
