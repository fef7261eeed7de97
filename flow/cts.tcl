# Clock trees and repair after the tree

source flow/settings.tcl
source flow/libraries.tcl
source flow/hooks.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir
read_db $pnr_dir/4_place.odb
source flow/scenes.tcl
source flow/clock_report.tcl

# Trunk from the pin to the taps
source flow/trunk.tcl

# Drive the ungated region's tree from a strong stage beside its matched
# buffer. The matched buffer is an X4, and left to drive the wire to the
# tree's root, which sits at the middle of sinks spread over the whole die,
# it took 75 ps against the gates' 40 and set every region's insertion.
set free_stage [[ord::get_db_block] findInst u_free_stage.u_buf]
set free_net [[$free_stage findITerm Y] getNet]
set free_loads [lmap pin [$free_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
lassign [$free_stage getLocation] x y
set root_stage [add_stage clock_root_control $control_root_cell [microns $x] [microns $y] $free_loads]
detailed_placement
$root_stage setPlacementStatus FIRM
puts "tree: [$root_stage getName] drives the ungated region's [llength $free_loads] clock pins"

# Local trees below the taps, and the beacon and APB trees
set tree_nets {}
foreach iterm [trunk_taps] {
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
      if {[$iterm getInst] eq $free_stage} {
        set net [[$root_stage findITerm Y] getNet]
      }
      lappend tree_nets [$net getName]
    }
  }
}
lappend tree_nets bcn_clk apb_pclk
set cts_options {}
hook cts_options

# Cap the sinks of a leaf cluster where the release sets it
if {[info exists ::env(CTS_CLUSTER_SIZE)] && $::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend cts_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_cells {*}$cts_options
estimate_parasitics -placement

# Mean insertion of a region at the slow corner, from its root's arrival
proc root_arrival {root} {
  lassign [clock_arrival $root func_ss] early late
  return [expr {($early + $late) / 2}]
}

# Note each region's tree root and its mean insertion, from a sample of its
# sinks, as an offset from the root's arrival
set regions [dict create]
foreach iterm [trunk_taps] {
  set tap [$iterm getInst]
  foreach pin [$tap getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  set root [lindex [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
  set mean [mean [insertions [clock_sinks $net] func_ss 4]]
  dict set regions [tap_region [$tap getName]] [list $tap $root [expr {$mean - [root_arrival $root]}] $mean]
}
set latest [tcl::mathfunc::max {*}[lmap {region entry} $regions {lindex $entry 3}]]

# Delay each early region at its tree's root, one stage at a time, with the
# cell that brings its mean nearest the latest region's
dict for {region entry} $regions {
  lassign $entry tap root offset mean
  set count 0
  while {$latest - $mean > $tree_window} {
    if {$count == 4} {
      error "balance: $region is still [format %.1f [expr {$latest - $mean}]] ps early after four stages"
    }
    lassign [$tap getLocation] x y
    set loads [lmap pin [[$root getNet] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set stage [add_stage clock_delay_${region}_$count [lindex $delay_cells 0] [microns $x] [microns $y] $loads]
    estimate_parasitics -placement
    set best ""
    foreach cell $delay_cells {
      $stage swapMaster [[ord::get_db] findMaster $cell]
      set trial [expr {[root_arrival $root] + $offset}]
      if {$best eq "" || abs($latest - $trial) < abs($latest - [lindex $best 1])} {
        set best [list $cell $trial]
      }
    }
    lassign $best cell mean
    $stage swapMaster [[ord::get_db] findMaster $cell]
    puts [format "balance: %-7s %-20s %s, mean insertion %.1f ps against %.1f ps" $region [$stage getName] $cell $mean $latest]
    incr count
  }
}
detailed_placement

# Keep the trees as they stand through repair
foreach iterm [trunk_taps] {
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isOutputSignal]} {
      set nets [list [$pin getNet]]
    }
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

# Keep the leaf gates in front of the SRAMs and their nets as placed
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [leaf_gate $inst]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm GCLK] getNet] getName]]
  }
}

# Port budgets from the tree, then repair at both corners in both modes
read_constraints_after_tree
estimate_parasitics -placement
report_scenes tree
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
keep_input_buffers
detailed_placement
check_placement -verbose

# Timing, clocks and the lane 3 gate enable
estimate_parasitics -placement
report_design_area
report_scenes cts
report_gate_enable cts
report_clocks cts $report_dir/5_cts_clocks.txt 0
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $report_dir/5_cts_ends.txt
report_checks -path_delay min -group_path_count 40 -format end -digits 1 > $report_dir/5_cts_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded -digits 1 > $report_dir/5_cts_paths.txt
report_checks -path_delay max -to [get_pins {g_lane_gate*3*u_icg/ENA}] -format full_clock_expanded -digits 1 > $report_dir/5_cts_gate_enable.txt
report_checks -path_delay max -to [get_pins *u_icg/ENA] -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.txt

write_db $pnr_dir/5_cts.odb
