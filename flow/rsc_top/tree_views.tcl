# ============================================================================
# tree_views.tcl: slice Liberty copies for the tree builder
# ============================================================================

# The tree builder balances the top's registers against a block's latest
# register, its max clock tree path, which put the slice's registers about
# 110 ps ahead of the top's at SS. The copies carry the midpoint of the min
# and max paths in place of the max, the mean of the slice's registers.
# Only the tree builder reads these two values, so timing is unchanged.
lassign $argv source_dir target_dir
file mkdir $target_dir

foreach corner {slow fast typ} {
  set source [file join $source_dir rsc_slice_$corner.lib]
  if {![file exists $source]} continue
  set file [open $source]
  set text [read $file]
  close $file

  set values {}
  foreach kind {min max} {
    foreach edge {rise fall} {
      set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\);\\s*.\\s*cell_fall\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
      if {![regexp $pattern $text -> rise fall]} {
        error "$source: no ${kind}_clock_tree_path on the clock pin"
      }
      dict set values $kind rise $rise
      dict set values $kind fall $fall
    }
  }

  # Both edges of the max path take the midpoint of the rising paths, since
  # the registers are clocked on the rising edge and the tree builder takes
  # the larger of the two
  set start [string first "timing_type : max_clock_tree_path;" $text]
  set head  [string range $text 0 [expr {$start - 1}]]
  set tail  [string range $text $start end]
  set new   [format %.5f [expr {([dict get $values min rise] + [dict get $values max rise]) / 2.0}]]
  foreach edge {rise fall} {
    set old [dict get $values max $edge]
    set at  [string first "values(\"$old\")" $tail]
    set tail [string replace $tail $at [expr {$at + [string length "values(\"$old\")"] - 1}] "values(\"$new\")"]
  }

  set file [open [file join $target_dir rsc_slice_$corner.lib] w]
  puts -nonewline $file $head$tail
  close $file
}
