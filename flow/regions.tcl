# Clock regions from the placed SRAMs

# Return a dict of region name to {x0 y0 x1 y1 centre_x centre_y} in um:
# control, tables and lane0 to laneN-1. Lane columns and the tables array are
# found from their SRAMs, and the control region lies west of the tables.
proc clock_regions {} {
  global lane_gap table_gap
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / $dbu}]
  set core_y0 [expr {[$core yMin] / $dbu}]
  set core_y1 [expr {[$core yMax] / $dbu}]

  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_(tx|rx)\.} $name -> lane side]} {
      set key lane$lane
    } elseif {[string match u_tables.* $name]} {
      set key tables
    } else {
      continue
    }
    set box [$inst getBBox]
    set bounds [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    if {[dict exists $boxes $key]} {
      lassign [dict get $boxes $key] x0 y0 x1 y1
      lassign $bounds bx0 by0 bx1 by1
      set bounds [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
    }
    dict set boxes $key $bounds
  }

  set regions [dict create]
  foreach key [dict keys $boxes] {
    lassign [dict get $boxes $key] x0 y0 x1 y1
    set gap [expr {$key eq "tables" ? $table_gap : $lane_gap}]
    dict set regions $key [list [expr {$x0 - $gap / 2}] $core_y0 [expr {$x1 + $gap / 2}] $core_y1 \
      [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set control_x1 [lindex [dict get $regions tables] 0]
  dict set regions control [list $core_x0 $core_y0 $control_x1 $core_y1 \
    [expr {($core_x0 + $control_x1) / 2}] [expr {($core_y0 + $core_y1) / 2}]]
  return $regions
}
