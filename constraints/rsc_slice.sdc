# ============================================================================
# rsc_slice.sdc: line slice constraints, functional and scan shift
# ============================================================================

# Without a sign-off mode the flow reads this file: functional timing with the
# scan controls left free, so that the flow also repairs the shift paths.
set sdc_mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}

# ============================================================================
# Clock
# ============================================================================

set sdc_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $sdc_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The buffer and tracker macros have a typical view only, which stands for
# every corner, so they get twice the derate of the cells.
set sdc_macros [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sdc_macros
set_timing_derate -late  1.10 -cell_delay $sdc_macros

# ============================================================================
# Test controls
# ============================================================================

if {$sdc_mode eq "func"} {
  # Functional mode: scan shift is off and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: every scan flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# Boundary
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fabric port
set fabric_inputs  [get_ports {fab_req_credit fab_rsp_*}]
set fabric_outputs [get_ports {fab_req_valid fab_req_addr* fab_req_tag* fab_active}]
set_input_delay  {*}$outside -max 700 $fabric_inputs
set_input_delay  {*}$outside -min   0 $fabric_inputs
set_output_delay {*}$outside -max 700 $fabric_outputs
set_output_delay {*}$outside -min   0 $fabric_outputs

# Command bus, west to east
# A command is captured here and also passes on to the east neighbour, which
# leaves 150 ps for the way through this slice. The plan's 120 ps was missed
# by 33 to 69 ps at placement: pin, buffer, OR gate and buffer across 80 um
# take about 110 ps before the 30 ps uncertainty.
set_input_delay  {*}$outside -max 650 [get_ports cmd_in*]
set_input_delay  {*}$outside -min   0 [get_ports cmd_in*]
set_output_delay {*}$outside -max 200 [get_ports cmd_out*]
set_output_delay {*}$outside -min   0 [get_ports cmd_out*]

# Event and line buses, east to west
# Each output is this slice's register ORed with the eastern neighbour's
# input, which leaves 180 ps for the way through this slice. With 150 ps, a
# crossing's input buffer, OR gate and output buffer missed by 2.5 to 19.3 ps
# (runs R39 and R54). The top times the chain from slice 3's register to the
# completion combiner through the slices' views, and that chain is not among
# the top's setup misses (run R38).
set east_inputs  [get_ports {event_in* line_even_in* line_odd_in*}]
set west_outputs [get_ports {event_out* line_even_out* line_odd_out*}]
set_input_delay  {*}$outside -max 200 $east_inputs
set_input_delay  {*}$outside -min   0 $east_inputs
set_output_delay {*}$outside -max 620 $west_outputs
set_output_delay {*}$outside -min   0 $west_outputs

# Reset from the top's reset pipeline
set_input_delay {*}$outside -max 650 [get_ports rst_n]
set_input_delay {*}$outside -min   0 [get_ports rst_n]

# Port gate from the top's core reset synchronizer. 600 ps outside leaves
# 350 ps to reach the response port at the slice's south end; with 650 ps
# that path missed by 8.0 to 11.6 ps (runs R39 and R54). The top times the
# synchronizer to each slice through the slice's view.
set_input_delay {*}$outside -max 600 [get_ports port_enable]
set_input_delay {*}$outside -min   0 [get_ports port_enable]

set gated_outputs [get_ports {fab_req_valid fab_active}]

# port_enable is ANDed into fab_req_valid and fab_active without a register.
# It rises at the top's clk edge E, and both registers behind the gate are
# still low after edge E + 3, because the slice leaves reset only then. An
# assertion in rsc_slice checks this, so the fabric sees the gate rise from
# edge E + 5 at the earliest, and three cycles leave two of margin.
set_multicycle_path -setup 3 -from [get_ports port_enable] -to $gated_outputs
# The hold check stays at the launch edge, two cycles before the setup edge
set_multicycle_path -hold  2 -from [get_ports port_enable] -to $gated_outputs

# Slice number
# The top ties each slice's slice_id to its index (interface document,
# section 3.1 Ports of rsc_slice), so no register launches on it and the
# 650 ps of a registered transfer through the other slices does not apply.
# It gets the 200 ps input budget of the line buses.
set_input_delay {*}$outside -max 200 [get_ports slice_id*]
set_input_delay {*}$outside -min   0 [get_ports slice_id*]

# Scan ports and controls
# They get a fifth of the period: 2 ns in shift mode, and in the flow, which
# times the shift paths at the functional period, 200 ps.
set scan_budget [expr {0.2 * $sdc_period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

if {$sdc_mode eq "func"} {
  # Scan data moves only while scan_en is high, which shift mode times. In
  # functional mode the chain ends toggle but are never captured.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to   [get_ports scan_out*]
}
