# Clock gate placement

source flow/regions.tcl

# Put one cell on the free row site nearest to a point, and fix it there
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]

  # Boxes already taken
  set taken_boxes {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other isPlaced]} {
      set other_box [$other getBBox]
      lappend taken_boxes [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
    }
  }

  # Rows nearest first
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] - $target_y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set start [expr {[$box xMin] + (($target_x - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set taken 0
        foreach other_box $taken_boxes {
          lassign $other_box other_x0 other_y0 other_x1 other_y1
          if {$other_x0 < $candidate + $width && $other_x1 > $candidate &&
              $other_y0 < [$box yMax] && $other_y1 > [$box yMin]} {
            set taken 1
            break
          }
        }
        if {!$taken} {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [$box yMin]
          $inst setPlacementStatus FIRM
          return [list [expr {$candidate / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        }
      }
    }
  }
  error "clock gates: no free site near $x $y for [$inst getName]"
}

# Regional gates and the ungated branch's stage at their regions' centres
set regions [clock_regions]
set block [ord::get_db_block]
set gates [dict create control u_free_stage.u_buf tables u_tables_gate.u_icg]
for {set lane 0} {$lane < $lanes} {incr lane} {
  dict set gates lane$lane "g_lane_gate\\\[$lane\\\].u_gate.u_icg"
}
dict for {region name} $gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock gates: no instance $name"
  }
  lassign [dict get $regions $region] x0 y0 x1 y1 centre_x centre_y
  set place [place_near $inst $centre_x $centre_y]
  puts [format "clock gates: %-34s %-8s at %7.2f %7.2f" $name $region {*}$place]
}
