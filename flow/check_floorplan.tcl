# Floorplan check

source flow/settings.tcl
source flow/libraries.tcl
source flow/regions.tcl
read_db $::env(CHECK_DB)
puts "check floorplan: [file tail $::env(CHECK_DB)]"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

# Record one check's outcome
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
verdict die [expr {abs($die_w - $die_width) < 0.01 && abs($die_h - $die_height) < 0.01}] \
  "[format %.2f $die_w] x [format %.2f $die_h] um, settings $die_width x $die_height"
set ratio [expr {$die_w / $die_h}]
verdict aspect [expr {$ratio >= 1.5 && $ratio <= 1.7}] "[format %.3f $ratio]:1, wide east-west"

# Keep-out at the northeast corner
set keepout_x0 [expr {round(($die_width - $keepout_size) * $dbu)}]
set keepout_y0 [expr {round(($die_height - $keepout_size) * $dbu)}]
set keepout_x1 [$die xMax]
set keepout_y1 [$die yMax]
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set blocked 1
  }
}
verdict keepout_placement_blockage $blocked "placement blockage over the $keepout_size um keep-out"
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set unblocked [lmap layer $routing_layers {expr {$layer in $obstructed ? [continue] : $layer}}]
verdict keepout_routing_blockage [expr {[llength $unblocked] == 0}] \
  "routing blockage on [llength $obstructed] of [llength $routing_layers] layers[expr {[llength $unblocked] ? ", missing $unblocked" : ""}]"
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend intruders [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        lappend intruders "[$net getName] supply wire"
        break
      }
    }
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend intruders "row [$row getName]"
  }
}
verdict keepout_empty [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells, rows or supply wires inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# Utilization over the core less the keep-out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set keepout_in_core [expr {max(0, [$core xMax] - $keepout_x0) * max(0, [$core yMax] - $keepout_y0) / ($dbu * $dbu)}]
set free_core [expr {[um [$core dx]] * [um [$core dy]] - $keepout_in_core}]
set utilization [expr {100.0 * $cell_area / $free_core}]
verdict utilization [expr {$utilization <= 62.0}] \
  "[format %.1f $utilization]% of the core less the keep-out (cells, taps and SRAMs), at most 62%"

# SLVT share of the cells, taps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
verdict slvt_share [expr {$slvt_share <= 25.0}] "[format %.1f $slvt_share]% of $cells cells, at most 25%"

# SRAMs: inside the core, no overlap, pins towards their channel
set regions [clock_regions]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  if {[regexp {\.u_(tx|phase)\.} $name]} {
    set wanted MY
  } else {
    set wanted R0
  }
  if {$orient ne $wanted} {
    lappend macro_faults "$name is $orient, not $wanted"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [overlaps [$first getBBox] [[$second getBBox] xMin] [[$second getBBox] yMin] [[$second getBBox] xMax] [[$second getBBox] yMax]]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict sram_count [expr {[llength $macros] == 24}] "[llength $macros] SRAMs, 24 planned"
verdict sram_placement [expr {[llength $macro_faults] == 0}] \
  "[expr {[llength $macro_faults] ? [lindex $macro_faults 0] : "all in the core, pins facing their channels, none overlapping"}]"

# Leaf gates, where the design has them: clock gate cells whose output drives
# SRAM clock pins alone
set gate_masters [dict create]
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_clock_gate]} {
    dict set gate_masters [get_name $lib_cell] 1
  }
}
set leaf_gates [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $gate_masters [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  set srams [lmap load $loads {expr {[[[$load getInst] getMaster] isBlock] && [[$load getMTerm] getSigType] eq "CLOCK" ? $load : [continue]}}]
  if {[llength $srams] && [llength $srams] == [llength $loads]} {
    dict set leaf_gates $inst $srams
  }
}

# Hold each leaf gate beside its SRAM's clock pin, just outside the halo on
# the side that the pin faces
if {[dict size $leaf_gates]} {
  set leaf_reach 5.0
  set leaf_faults {}
  set farthest 0.0
  dict for {gate srams} $leaf_gates {
    set name [$gate getName]
    if {[[$gate getMaster] getName] ne $leaf_gate_cell} {
      lappend leaf_faults "$name is [[$gate getMaster] getName], not $leaf_gate_cell"
    }
    if {[$gate getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend leaf_faults "$name is [$gate getPlacementStatus]"
    }
    set box [$gate getBBox]
    foreach pin $srams {
      set macro [$pin getInst]
      set macro_box [$macro getBBox]
      set pin_box [$pin getBBox]
      if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set gap [expr {[um [$macro_box xMin]] - $macro_halo - [um [$box xMax]]}]
      } else {
        set gap [expr {[um [$box xMin]] - [um [$macro_box xMax]] - $macro_halo}]
      }
      set offset [expr {abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0 / $dbu}]
      set farthest [expr {max($farthest, $gap, $offset)}]
      if {$gap < 0.0} {
        lappend leaf_faults "$name is not on the clock pin's side of [$macro getName], outside its halo"
      } elseif {$gap > $leaf_reach || $offset > $leaf_reach} {
        lappend leaf_faults [format "%s lies %.2f um out from the halo of %s and %.2f um off its clock pin's y" \
          $name $gap [$macro getName] $offset]
      }
    }
  }
  foreach fault $leaf_faults {
    puts "check floorplan: leaf gate fault: $fault"
  }
  verdict leaf_gates [expr {[llength $leaf_faults] == 0}] \
    "[expr {[llength $leaf_faults] ? "[llength $leaf_faults] faults, first: [lindex $leaf_faults 0]" : "[dict size $leaf_gates] $leaf_gate_cell, fixed, at most [format %.2f $farthest] um from their SRAMs' halos and clock pins' y, at most $leaf_reach"}]"

  # Drive every SRAM clock pin from its own leaf gate
  set driver_faults {}
  set clock_pins 0
  foreach macro $macros {
    foreach pin [$macro getITerms] {
      if {[[$pin getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      incr clock_pins
      set drivers {}
      if {[$pin getNet] ne "NULL"} {
        foreach iterm [[$pin getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
          }
        }
      }
      set leaf [lmap driver $drivers {expr {[dict exists $leaf_gates $driver] ? $driver : [continue]}}]
      if {[llength $drivers] != 1 || [llength $leaf] != 1} {
        lappend driver_faults "[$macro getName]/[[$pin getMTerm] getName] has [llength $drivers] drivers, [llength $leaf] of them leaf gates"
      } elseif {[llength [dict get $leaf_gates $leaf]] != 1} {
        lappend driver_faults "[[lindex $leaf 0] getName] drives [llength [dict get $leaf_gates $leaf]] SRAM clock pins"
      }
    }
  }
  verdict sram_clock_gates [expr {[llength $driver_faults] == 0 && $clock_pins == [llength $macros]}] \
    "[expr {[llength $driver_faults] ? "[llength $driver_faults] faults, first: [lindex $driver_faults 0]" : "$clock_pins SRAM clock pins of [llength $macros] SRAMs, each driven by a leaf gate of its own"}]"
}

# Pin sides by interface
set pin_faults {}
set clock_x ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set name [$bterm getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {abs($y - $die_h) < 1.0} {
    set edge north
  } elseif {$y < 1.0} {
    set edge south
  } elseif {$x < 1.0} {
    set edge west
  } else {
    set edge east
  }
  if {[regexp {^(host|sd)_(tx|rx)_(\w+)\[(\d+)\]$} $name -> side direction field bit]} {
    set width [dict get {data 64 peer 10 last 1 valid 1 ready 1} $field]
    set lane [expr {$bit / $width}]
    lassign [dict get $regions lane$lane] x0 y0 x1 y1
    set wanted [expr {$side eq "host" ? "north" : "south"}]
    if {$edge ne $wanted || $x < $x0 || $x > $x1} {
      lappend pin_faults "$name on the $edge edge at x [format %.2f $x], lane $lane spans $x0 to $x1"
    }
  } elseif {$name eq "core_clk"} {
    set clock_x $x
    if {$edge ne "north" || $x > $die_width - $keepout_size || $x < $die_width - $keepout_size - 5.0} {
      lappend pin_faults "core_clk on the $edge edge at x [format %.2f $x], not just west of the keep-out"
    }
  } elseif {$edge ne "west"} {
    lappend pin_faults "$name on the $edge edge, not the west"
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[regexp {^host_\w+\[(\d+)\]$} $name] && [um [$box xMax]] > $clock_x} {
    lappend pin_faults "$name lies east of core_clk"
  }
}
verdict pin_sides [expr {[llength $pin_faults] == 0}] \
  "[expr {[llength $pin_faults] ? "[llength $pin_faults] faults, first: [lindex $pin_faults 0]" : "[llength [$block getBTerms]] ports on their interfaces' edges"}]"

# Routing layers: pins, supply wires and signal wires at or below the top layer
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] supply wire on [$layer getName]"
        break
      }
    }
  }
}
verdict routing_layers [expr {[llength $high] == 0 && $max_routing_layer eq "M7" && $min_routing_layer eq "M1"}] \
  "settings $min_routing_layer to $max_routing_layer[expr {[llength $high] ? ", [llength $high] shapes above, first [lindex $high 0]" : ", nothing above"}]"

# Taps within reach of every cell along its row
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set far 0
set first_far ""
set reach [expr {30.0 * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set near 0
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      if {abs($tap - $centre) <= $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    incr far
    if {$first_far eq ""} {
      set first_far [$inst getName]
    }
  }
}
verdict taps [expr {$far == 0}] "[expr {$far ? "$far cells over 30 um from a tap in their row, first $first_far" : "every cell within 30 um of a tap in its row"}]"

# Scan chains: trace each from its input to its output

# Name the gate, stage or port at the root of a clock pin, past tree buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "none" : [$driver getName]}]
    }
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return none
}

# Collect scan_en and its buffered copies
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ni $enable_nets} {
        lappend enable_nets $output
      }
    }
  }
}

# List the loads of a net and of the buffers behind it, and the ports reached
proc loads_past_buffers {net} {
  global enable_nets
  set loads {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 4096} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      lappend loads [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^AND2} $master] && [[$inst findITerm $other] getNet] in $enable_nets} {
        # Pass the scan output's gate, which scan_en opens in shift
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set chain_faults {}
set on_chain 0
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set roots {}
  set length 0
  set last none
  while 1 {
    set loads [loads_past_buffers $net]
    set next ""
    foreach load $loads {
      if {[string match *_p_odb__dbITerm $load] && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || $length > 20000} {
      break
    }
    incr length
    set last [$next getName]
    if {[regexp {\.stage1\$} [$next getName]]} {
      lappend chain_faults "chain $chain passes a synchronizer first stage [$next getName]"
    }
    dict set roots [clock_root [$next findITerm CLK]] 1
    set net [[$next findITerm QN] getNet]
  }
  if {"scan_out\[$chain\]" ni $loads} {
    lappend chain_faults "chain $chain ends after $length flops at $last, short of scan_out\[$chain\]"
  }
  if {$length > $max_chain_length} {
    lappend chain_faults "chain $chain has $length flops, over $max_chain_length"
  }
  if {[dict size $roots] != 1} {
    lappend chain_faults "chain $chain has flops of [dict size $roots] clock roots: [dict keys $roots]"
  }
  incr on_chain $length
  set longest [expr {max($longest, $length)}]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$on_chain != $scan_flops} {
  lappend chain_faults "$on_chain flops on chains, $scan_flops scan flops"
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && $chains > 0}] \
  "[expr {[llength $chain_faults] ? [lindex $chain_faults 0] : "$chains chains, $on_chain flops, longest $longest, one clock root each"}]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
