# Functional change on the routed database

source flow/settings.tcl
source flow/libraries.tcl
source flow/hooks.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir
read_db $::env(ECO_START).odb
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco1_

# Note every cell's master and place, to find what the change touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Cells that drive nothing, before the change
proc dead_cells {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
        break
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set loaded 1
          break
        }
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend dead $inst
    }
  }
  return $dead
}
set dead_before [lmap inst [dead_cells $block] {$inst getName}]
puts "change: [llength $dead_before] cells drove nothing before the change"

# Take the incremental global route's snapshot before any edit
global_route -start_incremental

# Nets whose pins change, for routing again
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Find the net of a cone's edge in the database: a register's or macro's
# output, or an input port behind its buffer
proc edge_net {kind name pin} {
  global block
  if {$kind eq "cell"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "change: edge cell $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "change: $name ([[$inst getMaster] getName]) has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_$pin]
      $iterm connect $net
    }
    return $net
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "change: port $name is not in the database"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# Map every net of the cones to a database net
set nets [dict create]
foreach edge $eco_edges {
  lassign $edge net kind name pin
  dict set nets $net [edge_net $kind $name $pin]
}
foreach net $eco_internal_nets {
  if {[$block findNet $prefix$net] ne "NULL"} {
    error "change: net $prefix$net exists already"
  }
  dict set nets $net [odb::dbNet_create $block $prefix$net]
}

# Add the cone cells
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "change: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $prefix$name]
  foreach {pin net} $connections {
    if {![dict exists $nets $net]} {
      error "change: net $net of $name is outside the cones"
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
  lappend added $inst
}
puts "change: [llength $added] cone cells added"

# Scan flops on the register file's leaf clock nets, which may take a new flop
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match u_regfile.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    dict set leaf_nets [[[$inst findITerm CLK] getNet] getName] 1
  }
}
set neighbours {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [dict exists $leaf_nets [[[$inst findITerm CLK] getNet] getName]]} {
    lappend neighbours $inst
  }
}
puts "change: [dict size $leaf_nets] leaf clock nets of the register file, [llength $neighbours] scan flops on them"

# Connect the changed registers, and build the new ones as scan flops
set new_flops {}
foreach register $eco_registers {
  lassign $register name status master_name d_net q_net
  if {$status eq "changed"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      error "change: register $name is not a scan flop of the database"
    }
    set d_iterm [$inst findITerm D]
    touch [$d_iterm getNet]
    $d_iterm disconnect
    $d_iterm connect [dict get $nets $d_net]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    error "change: new register $name is a $master_name, which has no scan twin"
  }
  # Escape the bus brackets as the netlist reader does for every register
  set db_name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $db_name]
  [$inst findITerm D] connect [dict get $nets $d_net]
  [$inst findITerm QN] connect [dict get $nets $q_net]
  lappend added $inst
  lappend new_flops $inst
}

# Place each new cell at the mean of the pins that it shares a net with,
# over a few rounds, so that chains of new cells settle between their edges
set positions [dict create]
foreach inst $added {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $before [$other_inst getName]]} {
        lassign [$other_inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  dict set positions [$inst getName] [list $sum_x $sum_y $count]
}
set current [dict create]
set core [$block getCoreArea]
foreach inst $added {
  dict set current [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $added {
    lassign [dict get $positions [$inst getName]] sum_x sum_y count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $current $other_name]} {
          lassign [dict get $current $other_name] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set current [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $current [$inst getName]] x y
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Hang each new flop on the nearest register-file leaf net, with the scan
# enable of that flop, and stitch it into that flop's chain just before it
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach inst $neighbours {
    if {[lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  set si_iterm [$best findITerm SI]
  set si_net [$si_iterm getNet]
  $si_iterm disconnect
  [$flop findITerm SI] connect $si_net
  $si_iterm connect [[$flop findITerm QN] getNet]
  foreach net [list $clock_net $si_net [[$best findITerm SE] getNet] [[$flop findITerm QN] getNet]] {
    touch $net
  }
  lappend neighbours $flop
  puts "change: [$flop getName] on clock net [$clock_net getName], in the chain ahead of [$best getName]"
}

# Remove the logic that now drives nothing, round by round
set removed 0
set removed_names {}
while 1 {
  set dead {}
  foreach inst [dead_cells $block] {
    if {[lsearch -exact $dead_before [$inst getName]] < 0} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    if {![dict exists $before [$inst getName]]} {
      error "change: new cell [$inst getName] drives nothing"
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
  }
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "change: $removed cells removed, $emptied nets left empty and removed"
set channel [open $report_dir/6_change_removed.txt w]
puts $channel [join [lsort $removed_names] \n]
close $channel

# Supplies of the new cells
global_connect

# Legalize with every old cell locked, so that only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route every net on a new cell, and every net that gained or lost a pin
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach edge $eco_edges {
  touch [dict get $nets [lindex $edge 0]]
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "change: [llength $added] cells added, $removed removed, $moved moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/6_change_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer

# Keep every old cell as it is, and where it is, through the repair rounds
# that follow, so that repair sizes, moves and buffers only the new cells
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}
write_db $::env(ECO_OUTPUT).odb

# Timing on extracted wires after the change
source flow/scenes.tcl
read_constraints_after_tree
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUTPUT).spef
read_spef $::env(ECO_OUTPUT).spef
report_scenes change
report_gate_enable change
