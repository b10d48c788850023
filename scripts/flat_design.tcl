# ============================================================================
# flat_design.tcl: top and slice netlists read flat, one corner
# ============================================================================

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc require {path} {
  if {![file isfile $path]} {
    puts "FAIL  $path does not exist"
    exit 1
  }
  return $path
}

set build_root [setting FLAT_BUILD build]
set stage      [setting FLAT_STAGE 6_final]
set corner     [setting FLAT_CORNER SS]
set mode       [setting FLAT_MODE func]
set slice_base [setting FLAT_SLICE_DIR $build_root/rsc_slice/results/asap7/rsc_slice/base]
set top_base   [setting FLAT_TOP_DIR $build_root/rsc_top/results/asap7/rsc_top/[setting FLAT_TOP_VARIANT closure]]
set slice_count 4

# The fabric ECO's database (variant eco) is timed with the ECO's
# constraints, and any other with the top's
set root_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
set revision [setting FLAT_REVISION [expr {[file tail $top_base] eq "eco" ? "eco" : "base"}]]
if {$revision ni {base eco}} {
  puts "FAIL  revision $revision is neither base nor eco"
  exit 1
}
set sdc_file [setting FLAT_SDC [expr {$revision eq "eco" ? "$root_dir/eco/rsc_top_eco.sdc" : "$root_dir/constraints/rsc_top.sdc"}]]

if {$corner ni {SS FF}} {
  puts "FAIL  corner $corner is neither SS nor FF"
  exit 1
}
puts "flat: $revision revision, $mode mode at $corner; $stage netlists of $top_base and $slice_base; constraints $sdc_file"

# ============================================================================
# Libraries
# ============================================================================

set library_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
               OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
               SIMPLE_%s_%s_nldm_211120.lib.gz} {
  foreach threshold {RVT LVT SLVT} {
    read_liberty [require $library_dir/asap7sc7p5t_[format $group $threshold $corner]]
  }
}

# The macros have only a typical view, which stands for both corners
read_liberty [require $library_dir/fakeram7_64x256.lib]
read_liberty [require $library_dir/fakeregfile_128x64.lib]

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog [require $slice_base/$stage.v]
read_verilog [require $top_base/$stage.v]
link_design rsc_top

read_spef [require $top_base/$stage.spef]
set slices [get_cells -filter "ref_name == rsc_slice" *]
if {[llength $slices] != $slice_count} {
  puts "FAIL  [llength $slices] instances of rsc_slice in the top, not $slice_count"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] [require $slice_base/$stage.spef]
}
report_parasitic_annotation

# ============================================================================
# Constraints
# ============================================================================

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc [require $sdc_file]

# The top's constraints derate only the table macro, which is the top's own.
# The buffer macros inside the slices have a typical view as well, so they
# get the same wider derate.
set buffer_cells [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $buffer_cells
set_timing_derate -late  1.10 -cell_delay $buffer_cells
