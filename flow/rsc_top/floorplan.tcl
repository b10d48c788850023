# ============================================================================
# floorplan.tcl: die and core outline from the slice size
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
dict with geometry {}

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) $core

utl::info FLW 952 [format "die %.3f x %.3f um (%.3f:1), slice %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height]
utl::info FLW 953 [format "west column %.3f um, channels %.3f between slices, %.3f east, %.3f south, %.3f north" \
  $column_width $slice_channel $east_channel $slice_y $north_channel]
