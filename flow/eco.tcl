# ECO on the routed design

source flow/settings.tcl
source flow/libraries.tcl
source flow/hooks.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir
read_db $pnr_dir/6_route.odb
source flow/scenes.tcl
read_constraints_after_tree

# Timing on the wires that the routing stage extracted. Extraction here
# would drop the router's patches from the database that this stage writes.
read_spef $pnr_dir/6_route.spef
report_scenes eco_before

# Ends that miss setup or hold by the repair margins
set missing 0
foreach scene $scenes {
  lassign [scene_slack $scene max] setup
  lassign [scene_slack $scene min] hold
  if {$setup < $setup_margin || $hold < $hold_margin} {
    incr missing
  }
}
puts "eco: $missing scenes miss the margins of $setup_margin ps setup and $hold_margin ps hold"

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
  repair_timing -hold -hold_margin $hold_margin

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
  puts "eco: [dict size $touched] nets routed again"

  # Route the changes
  global_route -end_incremental
  detailed_route -output_drc $report_dir/6_eco_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer
  check_placement -verbose
}
write_db $pnr_dir/6_eco.odb

# Timing on extracted wires after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/6_eco.spef
read_spef $pnr_dir/6_eco.spef
report_scenes eco
report_gate_enable eco
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $report_dir/6_eco_ends.txt
report_checks -path_delay min -group_path_count 40 -format end -digits 1 > $report_dir/6_eco_hold_ends.txt
report_checks -path_delay max -to [get_pins {g_lane_gate*3*u_icg/ENA}] -format full_clock_expanded -digits 1 > $report_dir/6_eco_gate_enable.txt
