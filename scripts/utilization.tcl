# Utilization over the core less the keep-out

source flow/settings.tcl

set database $::env(UTIL_DB)
set hold [expr {$::env(UTIL_HOLD) eq "1"}]
puts "utilization: reading $database"
read_db $database

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set target 62.0
set tolerance 2.0

# Sum cells, taps and SRAMs, leaving out fill and decap
set areas [dict create cells 0.0 taps 0.0 srams 0.0]
set counts [dict create cells 0 taps 0 srams 0 fill 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  switch -- [$master getType] {
    CORE_SPACER {
      dict incr counts fill
      continue
    }
    CORE_WELLTAP {
      set kind taps
    }
    BLOCK {
      set kind srams
    }
    default {
      set kind cells
    }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas srams]}]
if {[dict get $counts cells] == 0 || [dict get $counts srams] == 0} {
  puts "utilization: no cells or no SRAMs in $database"
  puts "UTILIZATION FAIL"
  exit 1
}

# Core, and the part of the keep-out that lies in it
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout_x0 [expr {[$die xMax] - $keepout_size * $dbu}]
set keepout_y0 [expr {[$die yMax] - $keepout_size * $dbu}]
set overlap_x [expr {max(0, [$core xMax] - max([$core xMin], $keepout_x0))}]
set overlap_y [expr {max(0, [$core yMax] - max([$core yMin], $keepout_y0))}]
set keepout_area [expr {$overlap_x * $overlap_y / ($dbu * $dbu)}]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set free_area [expr {$core_area - $keepout_area}]

set utilization [expr {100.0 * $used / $free_area}]
set whole_core [expr {100.0 * $used / $core_area}]

# Check for routed wires, which the held figure needs
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

puts [format "utilization: %s, %s" [file tail $database] [expr {$routed ? "routed" : "not routed"}]]
puts [format "  cells  %6d  %9.1f um2" [dict get $counts cells] [dict get $areas cells]]
puts [format "  taps   %6d  %9.1f um2" [dict get $counts taps] [dict get $areas taps]]
puts [format "  SRAMs  %6d  %9.1f um2" [dict get $counts srams] [dict get $areas srams]]
puts [format "  fill   %6d  left out" [dict get $counts fill]]
puts [format "  core %.1f um2, keep-out in the core %.1f um2, free %.1f um2" $core_area $keepout_area $free_area]
puts [format "utilization: %.2f%% of the core less the keep-out; %.2f%% of the whole core (the sign-off figure's basis)" \
  $utilization $whole_core]

if {!$hold} {
  puts "utilization: figure for comparison, not held"
  exit 0
}
if {!$routed} {
  puts "utilization: $database has no routed wires, and the limit is held on the routed database"
  puts "UTILIZATION FAIL"
  exit 1
}
if {abs($utilization - $target) > $tolerance} {
  puts [format "UTILIZATION FAIL: %.2f%%, outside %.0f%% +- %.0f points" $utilization $target $tolerance]
  exit 1
}
puts [format "UTILIZATION PASS: %.2f%%, within %.0f%% +- %.0f points" $utilization $target $tolerance]
