# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs by name
set lane_buffers {}
set table_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_(tx|rx)\.u_buffer(\d)\.u_ram$} $name -> lane side buffer]} {
    dict set lane_buffers $lane $side $buffer $inst
  } elseif {[regexp {^u_tables\.g_bank\\?\[(\d+)\\?\]\.u_(phase|latency)\.u_ram$} $name -> bank field]} {
    dict set table_banks $bank $field $inst
  } else {
    error "macros: no place planned for $name"
  }
}
if {[dict size $lane_buffers] != $lanes || [dict size $table_banks] != 4} {
  error "macros: found [dict size $lane_buffers] lanes and [dict size $table_banks] table banks"
}

# Macro sizes
set lane_master [[dict get $lane_buffers 0 tx 0] getMaster]
set table_master [[dict get $table_banks 0 phase] getMaster]
set lane_ram_width [expr {[$lane_master getWidth] / double($dbu)}]
set table_ram_width [expr {[$table_master getWidth] / double($dbu)}]
set ram_height [expr {[$lane_master getHeight] / double($dbu)}]

# Middle band, centred in the core
set band_y0 [expr {($core_y0 + $core_y1 - $macro_band_height) / 2}]

# Lane columns from the east edge: TX pair mirrored on the west side and RX
# pair on the east side, so that all SRAM pins face the central channel
set lane_width [expr {2 * $lane_ram_width + $lane_channel + $lane_gap}]
set lanes_x0 [expr {$core_x1 - $lanes * $lane_width}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set tx_x [expr {$lanes_x0 + $lane * $lane_width + $lane_gap / 2}]
  set rx_x [expr {$tx_x + $lane_ram_width + $lane_channel}]
  foreach buffer {0 1} {
    set y [expr {$band_y0 + $buffer * ($ram_height + $macro_stack_gap)}]
    place_macro -macro_name [[dict get $lane_buffers $lane tx $buffer] getName] \
      -location [list $tx_x $y] -orientation MY
    place_macro -macro_name [[dict get $lane_buffers $lane rx $buffer] getName] \
      -location [list $rx_x $y] -orientation R0
  }
}

# Tables west of lane 0: a 2 x 2 array of bank pairs, phase mirrored and
# latency upright around each pair's channel, pairs back to back
set pair_width [expr {2 * $table_ram_width + $table_channel}]
set tables_x1 [expr {$lanes_x0 - $table_gap / 2}]
set tables_x0 [expr {$tables_x1 - 2 * $pair_width - $table_gap}]
if {$tables_x0 < $core_x0 + $table_gap} {
  error "macros: the lanes and tables need [expr {$core_x1 - $tables_x0 + $table_gap}] um, wider than the core"
}
for {set bank 0} {$bank < 4} {incr bank} {
  set column [expr {$bank % 2}]
  set row [expr {1 - $bank / 2}]
  set x [expr {$tables_x0 + $column * ($pair_width + $table_gap)}]
  set y [expr {$band_y0 + $row * ($ram_height + $macro_stack_gap)}]
  place_macro -macro_name [[dict get $table_banks $bank phase] getName] \
    -location [list $x $y] -orientation MY
  place_macro -macro_name [[dict get $table_banks $bank latency] getName] \
    -location [list [expr {$x + $table_ram_width + $table_channel}] $y] -orientation R0
}

# Fix them for the rest of the flow
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

puts [format "macros: lanes from x %.2f, tables from x %.2f to %.2f, band from y %.2f" $lanes_x0 $tables_x0 $tables_x1 $band_y0]
