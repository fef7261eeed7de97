# SLVT share of the standard cells

source flow/settings.tcl
source flow/regions.tcl
set database $::env(SLVT_DB)
puts "slvt share: reading $database"
read_db $database

set block [ord::get_db_block]
set limit 25.0

# Count every standard cell but fill, decap and taps, by threshold
set counts [dict create SL 0 L 0 R 0]
set left_out [dict create fill 0 taps 0 srams 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getType] {
    CORE_SPACER {
      dict incr left_out fill
      continue
    }
    CORE_WELLTAP {
      dict incr left_out taps
      continue
    }
    BLOCK {
      dict incr left_out srams
      continue
    }
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown]} {
  puts "slvt share: [llength $unknown] cells of no known threshold, first [lindex $unknown 0]"
  puts "SLVT SHARE FAIL"
  exit 1
}

set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$cells == 0} {
  puts "slvt share: no standard cells in $database"
  puts "SLVT SHARE FAIL"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "slvt share: %d cells counted: SLVT %d, LVT %d, RVT %d" $cells [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
puts [format "slvt share: left out %d fill and decap, %d taps, %d SRAMs" \
  [dict get $left_out fill] [dict get $left_out taps] [dict get $left_out srams]]

# Report the share in each clock region's column, by cell centre
set regions [clock_regions]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set region_counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP BLOCK} || ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set region outside
  dict for {key bounds} $regions {
    if {$x >= [lindex $bounds 0] && $x < [lindex $bounds 2]} {
      set region $key
      break
    }
  }
  dict incr region_counts "$region cells"
  if {$vt eq "SL"} {
    dict incr region_counts "$region slvt"
  }
}
foreach region [concat control tables [lsort [lsearch -all -inline [dict keys $regions] lane*]] outside] {
  if {![dict exists $region_counts "$region cells"]} {
    continue
  }
  set total [dict get $region_counts "$region cells"]
  set slvt [expr {[dict exists $region_counts "$region slvt"] ? [dict get $region_counts "$region slvt"] : 0}]
  puts [format "slvt share: %-8s %6d of %6d cells SLVT, %5.2f%%" $region $slvt $total [expr {100.0 * $slvt / $total}]]
}

if {$share > $limit} {
  puts [format "SLVT SHARE FAIL: %.2f%% of the cells, over %.0f%%" $share $limit]
  exit 1
}
puts [format "SLVT SHARE PASS: %.2f%% of the cells, at most %.0f%%" $share $limit]
