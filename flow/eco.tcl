# ECO on the routed design

source flow/settings.tcl
source flow/libraries.tcl
source flow/hooks.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set round $::env(ECO_ROUND)
read_db $input.odb
source flow/scenes.tcl
read_constraints_after_tree

# Timing on the wires that the last stage extracted. Extraction here would
# drop the router's patches from the database that this round writes.
read_wires $input.spef
report_scenes eco_${round}_before

# Setup margin of the rounds after revision 2's threshold recovery
if {[info exists ::env(ECO_RECOVERED)]} {
  set setup_margin $recovered_setup_margin
}

# Count the scenes that miss the margins
proc scenes_missing {setup_limit hold_limit} {
  global scenes
  set missing 0
  foreach scene $scenes {
    lassign [scene_slack $scene max] setup
    lassign [scene_slack $scene min] hold
    if {$setup < $setup_limit || $hold < $hold_limit} {
      incr missing
    }
  }
  return $missing
}
set missing [scenes_missing $setup_margin $eco_hold_target]
puts "eco: round $round, $missing scenes miss $setup_margin ps of setup or $eco_hold_target ps of hold"

if {$missing} {
  # Note every cell's master and place, to find what the repair changes
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair on the extracted wires, within an incremental global route
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  keep_input_buffers

  # Legalize with the untouched cells locked, so that only new and resized
  # cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Remove the wires of every net on a new, resized or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [dict size $touched] nets routed again"

  # Route the changes
  global_route -end_incremental
  detailed_route -output_drc $report_dir/6_eco_${round}_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer
  check_placement -verbose
}
write_db $output.odb

# Timing on extracted wires after the round
extract_wires $output.spef
read_wires $output.spef
report_scenes eco_$round
report_gate_enable eco_$round

# Tell the next round whether the margins stand on the extracted wires
set missing [scenes_missing $setup_margin $eco_hold_target]
set status [open $output.status w]
puts $status [expr {$missing ? "missed" : "met"}]
close $status
puts "eco: round $round ends with $missing scenes short of the margins"
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $report_dir/6_eco_ends.txt
report_checks -path_delay min -group_path_count 40 -format end -digits 1 > $report_dir/6_eco_hold_ends.txt
report_checks -path_delay max -to [get_pins {g_lane_gate*3*u_icg/ENA}] -format full_clock_expanded -digits 1 > $report_dir/6_eco_gate_enable.txt
