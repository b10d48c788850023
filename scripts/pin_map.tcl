# ============================================================================
# pin_map.tcl: die pin table of a routed database
# ============================================================================

set odb_file [expr {[info exists ::env(PIN_MAP_ODB)] ? $::env(PIN_MAP_ODB) : ""}]
set csv_file [expr {[info exists ::env(PIN_MAP_CSV)] ? $::env(PIN_MAP_CSV) : ""}]

if {![file isfile $odb_file]} {
  puts "FAIL  database '$odb_file' does not exist"
  exit 1
}
if {$csv_file eq ""} {
  puts "FAIL  PIN_MAP_CSV is not set"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set die   [$block getDieArea]

# Interface of a port, by name
proc interface_of {name} {
  switch -regexp -matchvar match -- $name {
    {^(clk|reg_clk)$}            { return "clock" }
    {^(rst_n|reg_rst_n)$}        { return "reset" }
    {^(scan_in|scan_out|scan_en|test_mode)} { return "test" }
    {^rp_req_}                   { return "root port request" }
    {^rp_cpl_}                   { return "root port completion" }
    {^fab(\d)_rsp_}              { return "fabric [lindex $match 1] response" }
    {^fab(\d)_(req_|active$)}    { return "fabric [lindex $match 1] request" }
    {^csr_}                      { return "register port" }
  }
  return ""
}

# Edge that a pin shape touches
proc edge_of {box} {
  global die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return ""
}

# ============================================================================
# Pins
# ============================================================================

set rows   {}
set faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    puts "FAIL  $name has [llength $bpins] pin shapes, not one"
    incr faults
    continue
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "FAIL  $name is not placed"
    incr faults
    continue
  }
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} {
    puts "FAIL  $name has [llength $boxes] boxes, not one"
    incr faults
    continue
  }
  set box       [lindex $boxes 0]
  set edge      [edge_of $box]
  set interface [interface_of $name]
  if {$edge eq ""} {
    puts "FAIL  $name lies on no die edge"
    incr faults
    continue
  }
  if {$interface eq ""} {
    puts "FAIL  $name belongs to no known interface"
    incr faults
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list $name $direction $interface $edge [[$box getTechLayer] getName] $x $y]
}
if {$faults > 0} {
  puts "FAIL  $faults pins could not be mapped"
  exit 1
}
if {[llength $rows] == 0} {
  puts "FAIL  $odb_file has no signal pins"
  exit 1
}

# ============================================================================
# Order along each edge
# ============================================================================

# South and north edges count from west to east, west and east edges from
# south to north
set table {}
foreach edge {south west north east} {
  set along [expr {$edge in {south north} ? 5 : 6}]
  set order 0
  foreach row [lsort -real -index $along [lsearch -all -inline -index 3 $rows $edge]] {
    incr order
    lappend table [concat $row $order]
  }
}

# ============================================================================
# Table
# ============================================================================

file mkdir [file dirname $csv_file]
set out [open $csv_file w]
puts $out "pin,direction,interface,edge,layer,x_um,y_um,order"
foreach row $table {
  lassign $row name direction interface edge layer x y order
  puts $out [format "%s,%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $interface $edge $layer $x $y $order]
}
close $out

set counts {}
foreach row $table {
  dict incr counts [lindex $row 3]
}
puts "pin map: [llength $table] pins ([join [lmap {edge count} $counts {list $count $edge}] {, }]) in $csv_file"
