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

# Put one cell on the free row site nearest to a point over every row
# segment, by distance in x and y, and fix it there
proc place_nearest {inst x y} {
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

  # Nearest free site of each segment, rows nearest first
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] - $target_y)}] $row]
  }
  set best {}
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance_y row
    if {[llength $best] && $distance_y >= [lindex $best 0]} {
      break
    }
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set clipped [expr {min(max($target_x, [$box xMin]), [$box xMax] - $width)}]
    set start [expr {[$box xMin] + (($clipped - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      set found 0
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
          set cost [expr {$distance_y + abs($candidate - $target_x)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row $candidate]
          }
          set found 1
        }
      }
      if {$found} {
        break
      }
    }
  }
  if {![llength $best]} {
    error "clock gates: no free site near $x $y for [$inst getName]"
  }
  lassign $best cost row candidate
  $inst setOrient [$row getOrient]
  $inst setLocation $candidate [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return [list [expr {$candidate / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}]]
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

# Leaf gates, where the design has them: a clock gate that drives SRAM clock
# pins alone takes the leaf gate cell and the free site nearest that pin,
# outside the macro's halo on the side that the pin faces. A regional gate
# also drives SRAM clock pins where there are no leaf gates, but flops too.
set leaf_master [[ord::get_db] findMaster $leaf_gate_cell]
if {$leaf_master eq "NULL"} {
  error "clock gates: no master $leaf_gate_cell"
}
set dbu [$block getDbUnitsPerMicron]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pin [$macro findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "clock gates: [$macro getName] has no connected clock pin"
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [$driver getInst]
  set other_loads 0
  foreach load [[$clock_pin getNet] getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      incr other_loads
    }
  }
  if {$other_loads > 0} {
    continue
  }
  $gate swapMaster $leaf_master
  set pin_box [$clock_pin getBBox]
  set macro_box [$macro getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set gate_x [expr {[$macro_box xMin] / double($dbu) - $macro_halo - $leaf_gate_offset - [[$gate getMaster] getWidth] / double($dbu)}]
  } else {
    set gate_x [expr {[$macro_box xMax] / double($dbu) + $macro_halo + $leaf_gate_offset}]
  }
  set place [place_nearest $gate $gate_x $pin_y]
  puts [format "clock gates: leaf %-40s %-22s at %7.2f %7.2f for %s" [$gate getName] $leaf_gate_cell {*}$place [$macro getName]]
}
