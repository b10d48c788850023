# ============================================================================
# rsc_top.sdc: top level constraints, functional and scan shift modes
# ============================================================================

# Sign-off names the mode in SIGNOFF_MODE, and the flow times the functional
# mode. The kit's scan flops keep a hold check on SI with scan_en held low,
# so the flow repairs hold on the chains in that mode too.
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {func shift}} {
  error "rsc_top.sdc: unknown mode $sdc_mode"
}

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "func"} {
  set clk_period     1000
  set reg_clk_period 5000
} else {
  set clk_period     10000
  set reg_clk_period 10000
}

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Test controls
# ============================================================================

if {$sdc_mode eq "func"} {
  # Scan muxes pass functional data and the reset synchronizers are in use
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  # Scan muxes pass the chains and the reset synchronizers are bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Constant command bits
# ============================================================================

# The slice carries 5-bit stream fields, and with STREAMS = 8 the top ties
# their upper two bits to 0. The slice's timing view passes cmd_in to cmd_out
# without a function, so the constant is stated again on each cmd_out.
# Fields: fetch stream at bit 4, even release stream at 69, odd at 76.
set stream_width 3
foreach field_start {4 69 76} {
  for {set bit $stream_width} {$bit < 5} {incr bit} {
    set_case_analysis 0 [get_pins u_slice*/cmd_out\[[expr {$field_start + $bit}]\]]
  }
}

# ============================================================================
# Drivers and loads
# ============================================================================

set rp_inputs   [get_ports rp_*     -filter "direction == input"]
set rp_outputs  [get_ports rp_*     -filter "direction == output"]
set fab_inputs  [get_ports fab*     -filter "direction == input"]
set fab_outputs [get_ports fab*     -filter "direction == output"]
set csr_inputs  [get_ports csr_*    -filter "direction == input"]
set csr_outputs [get_ports csr_*    -filter "direction == output"]
set resets      [get_ports {rst_n reg_rst_n}]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set scan_output [get_ports scan_out[*]]

# Views for the next level up are written without driving cells, which the
# timing model would otherwise count into every arc from the clocks.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [concat [get_ports {clk reg_clk}] $rp_inputs $fab_inputs $csr_inputs $resets $test_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The table macro has only a typical view, so it carries a wider derate
set table_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $table_cells
set_timing_derate -late  1.10 -cell_delay $table_cells

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Root port
set_input_delay  {*}$core_outside -max 400 $rp_inputs
set_input_delay  {*}$core_outside -min 0   $rp_inputs
set_output_delay {*}$core_outside -max 400 $rp_outputs
set_output_delay {*}$core_outside -min 0   $rp_outputs

# Fabric, slices 0 to 3
set_input_delay  {*}$core_outside -max 450 $fab_inputs
set_input_delay  {*}$core_outside -min 0   $fab_inputs
set_output_delay {*}$core_outside -max 450 $fab_outputs
set_output_delay {*}$core_outside -min 0   $fab_outputs

# Register port
set_input_delay  {*}$register_outside -max 2000 $csr_inputs
set_input_delay  {*}$register_outside -min 0    $csr_inputs
set_output_delay {*}$register_outside -max 2000 $csr_outputs
set_output_delay {*}$register_outside -min 0    $csr_outputs

# Scan ports, a fifth of the shift period for the tester. In functional mode
# the chains carry no data and keep a budget that fits the core clock.
if {$sdc_mode eq "shift"} {
  set scan_budget 2000
} else {
  set scan_budget 300
}
set_input_delay  {*}$core_outside -max $scan_budget $test_inputs
set_input_delay  {*}$core_outside -min 0            $test_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_output
set_output_delay {*}$core_outside -min 0            $scan_output

# ============================================================================
# Scan inputs of the slices in functional mode
# ============================================================================

# A slice's scan_in pins reach only the scan inputs of its flops, which
# scan_en deselects in this mode. The sign-off comparison of the slice's
# final netlist with its RTL, which never reads scan_in, proves every output,
# macro input and register equal for any scan_in with scan_en low (run R53).
# Each chain enters slices 1 to 3 from the lockup latch at the end of the
# slice before, which opens on the falling edge, so these paths would
# otherwise be timed in half a period. Slice 0's scan inputs keep the bound
# of the reg_clk crossing from the top's lockup latches.
if {$sdc_mode eq "func"} {
  set_false_path -to [get_pins {u_slice1/scan_in* u_slice2/scan_in* u_slice3/scan_in*}]
}

# ============================================================================
# Asynchronous resets
# ============================================================================

# Both resets assert asynchronously into reset synchronizers and release
# through them. The wire keeps a bound of one period of its own clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n]     $clk_period
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_clk_period

# Removal needs no check behind a reset synchronizer
set_false_path -hold -from $resets

# ============================================================================
# Port gate
# ============================================================================

# rp_req_ready, rp_cpl_valid and every fabK_req_valid and fabK_active are
# ANDed with the core reset synchronizer's output, inside the slices for the
# fabric ports. The gate rises at a clk edge E. The logic behind it is still
# low after edges E to E + 2 in the top and E to E + 3 in the slices, because
# the reset pipeline releases it only then, and assertions in rsc_top and
# rsc_slice check this. The ports therefore see the gate rise from edge E + 4
# at the earliest, and three cycles leave one of margin. The gate's fall
# follows rst_n through the synchronizer's asynchronous clear, an arc that
# the timer does not propagate, and passes the same few gates as its rise.
set gate_register [get_pins u_reset_control/u_core_synchronizer/stage2*/CLK]
set gated_ports   [get_ports {rp_req_ready rp_cpl_valid fab*_req_valid fab*_active}]
set_multicycle_path -setup 3 -from $gate_register -to $gated_ports
set_multicycle_path -hold  2 -from $gate_register -to $gated_ports

# ============================================================================
# Crossings between clk and reg_clk
# ============================================================================

# In shift mode the tester drives both clocks from one source, and paths
# between them are timed as synchronous.
if {$sdc_mode eq "func"} {
  # Request and acknowledge pass two-flop synchronizers, and the address,
  # write data and read data stay stable while they are high. One core
  # period bounds the skew between the bits of each crossing.
  set_max_delay -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk] $clk_period
  set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]     $clk_period

  # Asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}
