# Pin placement

# List the bits of a bus, lowest first
proc bus_bits {port first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Spread pins evenly along part of an edge, in list order (west to east or north to south)
proc spread_pins {names edge from to} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal pin_length
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $die_height] \
          -pin_size [list 0.024 $pin_length] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position 0] \
          -pin_size [list 0.024 $pin_length] -force_to_die_boundary
      }
      west {
        set position [expr {$to - ($index + 0.5) * $step}]
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $position] \
          -pin_size [list $pin_length 0.024] -force_to_die_boundary
      }
    }
    incr index
  }
}

# Core clock on the north edge, just west of the keep-out
set clock_x [expr {$die_width - $keepout_size - $clock_pin_gap}]
place_pin -pin_name core_clk -layer M7 -location [list $clock_x $die_height] \
  -pin_size [list 0.032 $pin_length] -force_to_die_boundary

# Host streams above each lane and SerDes lanes below it: the TX side over the
# lane's TX buffers, the RX side over its RX buffers
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x0 [expr {$lanes_x0 + $lane * $lane_width}]
  set x1 [expr {$x0 + $lane_width}]
  set north_x1 $x1
  if {$lane == $lanes - 1} {
    set north_x1 [expr {$clock_x - $clock_pin_gap}]
  }
  set north_middle [expr {($x0 + $north_x1) / 2}]
  set middle [expr {($x0 + $x1) / 2}]

  set host_tx [concat [bus_bits host_tx_data [expr {64 * $lane}] 64] [bus_bits host_tx_peer [expr {10 * $lane}] 10] \
    [bus_bits host_tx_last $lane 1] [bus_bits host_tx_valid $lane 1] [bus_bits host_tx_ready $lane 1]]
  set host_rx [concat [bus_bits host_rx_data [expr {64 * $lane}] 64] [bus_bits host_rx_peer [expr {10 * $lane}] 10] \
    [bus_bits host_rx_last $lane 1] [bus_bits host_rx_valid $lane 1] [bus_bits host_rx_ready $lane 1]]
  spread_pins $host_tx north $x0 $north_middle
  spread_pins $host_rx north $north_middle $north_x1

  set serdes_tx [concat [bus_bits sd_tx_data [expr {64 * $lane}] 64] [bus_bits sd_tx_valid $lane 1] \
    [bus_bits sd_tx_ready $lane 1]]
  set serdes_rx [concat [bus_bits sd_rx_data [expr {64 * $lane}] 64] [bus_bits sd_rx_valid $lane 1] \
    [bus_bits sd_rx_ready $lane 1]]
  spread_pins $serdes_tx south $x0 $middle
  spread_pins $serdes_rx south $middle $x1
}

# Time of day, resets and test, configuration, beacon and scan on the west edge, north to south
set block [ord::get_db_block]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set west [concat [bus_bits tod_time 0 64] tod_slot_strobe tod_locked \
  core_rst_n test_mode scan_en \
  apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 0 16] [bus_bits apb_pwdata 0 32] \
  [bus_bits apb_prdata 0 32] apb_pready apb_pslverr \
  bcn_clk bcn_rst_n [bus_bits bcn_data 0 32] bcn_valid \
  [bus_bits scan_in 0 $chains] [bus_bits scan_out 0 $chains]]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
spread_pins $west west [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]

# Check that every port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
