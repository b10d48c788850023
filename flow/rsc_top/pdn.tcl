# ============================================================================
# pdn.tcl: top power grid from the rails to the M9 bump straps
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
dict with geometry {}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Keep-outs over the pin columns
# ============================================================================

# Die pins below a slice's fabric pins, and the nets to its north edge pins,
# run straight on M5 across the channels, so no M5 strap may stand there.
# South of slices 2 and 3 the keep-out also covers the columns that the ECO
# moves the response pins to. The obstructions go once the grid is built.
set south_pins [slice_edge_pins south]
set north_pins [slice_edge_pins north]
set south_span [list [expr {[lindex $south_pins 0 1] - 1.0}] [expr {[lindex $south_pins end 1] + 1.0}]]
set north_span [list [expr {[lindex $north_pins 0 1] - 1.0}] [expr {[lindex $north_pins end 1] + 1.0}]]
set core_bottom [lindex $core 1]
set core_top    [lindex $core 3]
set slice_top   [expr {$slice_y + $slice_height}]
set m5          [[ord::get_db_tech] findLayer M5]
set ::top_keepouts {}

foreach x $slice_x index {0 1 2 3} {
  lassign $south_span west east
  if {$index >= 2} {
    set west [expr {$west - $::top_eco_shift}]
  }
  lappend ::top_keepouts [odb::dbObstruction_create $block $m5 \
    [expr {round(($x + $west) * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round(($x + $east) * $dbu)}] [expr {round($slice_y * $dbu)}]]

  lassign $north_span west east
  lappend ::top_keepouts [odb::dbObstruction_create $block $m5 \
    [expr {round(($x + $west) * $dbu)}] [expr {round($slice_top * $dbu)}] \
    [expr {round(($x + $east) * $dbu)}] [expr {round($core_top * $dbu)}]]
}

# ============================================================================
# Core grid
# ============================================================================

# M9 straps lie under the bump columns, 50 um apart for each rail and 25 um
# between VDD and VSS, centred on the die. M8 joins them to the M7 straps,
# which cross the slices' M6 supply pins.
set bump_pitch   50.0
set strap_count  [expr {int(floor($die_width / ($bump_pitch / 2)))}]
set first_centre [expr {($die_width - ($strap_count - 1) * $bump_pitch / 2) / 2}]
set m9_offset    $first_centre

# M7 straps keep clear of the slices' side edges, where the slices' M6 pins
# end and leave no room for a via
set m7_offset 2.0
set m7_clear  0
while {!$m7_clear} {
  set m7_clear 1
  for {set centre $m7_offset} {$centre < $die_width} {set centre [expr {$centre + 5.4}]} {
    foreach x $slice_x {
      foreach edge [list $x [expr {$x + $slice_width}]] {
        if {abs($centre - $edge) < 0.35} {
          set m7_clear 0
        }
      }
    }
  }
  if {!$m7_clear} {
    set m7_offset [expr {$m7_offset + 0.064}]
  }
  if {$m7_offset > 7.4} {
    utl::error FLW 957 "no M7 strap offset clears the slice edges"
  }
}

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 8.4   -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing [expr {$bump_pitch / 2 - 1.6}] \
  -pitch $bump_pitch -offset $m9_offset

# Via arrays above M6 need a wider cut pitch than pdngen's default, or they
# break the V6 spacing and V8 rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grids
# ============================================================================

# Slices: the M7 straps pass over them and land on their M6 pins. The
# slices' line bus pins on M6 face each other across the channels, where
# the core's M6 straps shorted or crowded 534 of them, so the core grid
# stops 4.1 um short of each side edge and the channels between slices
# hold no straps. No rows lie there (MACRO_ROWS_HALO_X).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rsc_slice -halo {4.1 0 4.1 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Table macros: M4 supply stripes across their width, M5 straps over them at
# twice the core density for their 3 mW each
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0 0 0 0}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
