# Fill, final checks and final views

source flow/settings.tcl
source flow/libraries.tcl
source flow/hooks.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir
# The repaired database, or another that the make call names (revision 2's
# after its threshold recovery)
if {[info exists ::env(FINISH_INPUT)]} {
  read_db $::env(FINISH_INPUT)
} else {
  read_db $pnr_dir/6_eco.odb
}

# Utilization of cells, taps and SRAMs over the core less the keep-out
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set width [expr {max(0, min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin]))}]
  set height [expr {max(0, min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin]))}]
  set free_area [expr {$free_area - $width * $height / ($dbu * $dbu)}]
}
puts [format "finish: cell area %.0f um2, %.1f%% of the core less the keep-out (%.0f um2)" \
  $cell_area [expr {100.0 * $cell_area / $free_area}] $free_area]

# Filler cells in every gap of the rows, on the supplies
filler_placement $fill_cells
global_connect

# Checks: legal placement, no marker of the router's checker, and whatever
# wiring check the tool adds
set faults {}
if {[catch {check_placement -verbose -report_file_name $report_dir/7_finish_placement.txt} message]} {
  lappend faults "placement: $message"
}
drt::check_drc -output_file $report_dir/7_finish_drc.rpt
set channel [open $report_dir/7_finish_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "finish: $markers markers of the router's checker"
if {$markers > 0} {
  lappend faults "$markers markers in $report_dir/7_finish_drc.rpt"
}
hook finish_checks

# Final views, written before extraction drops the router's patches
write_db $pnr_dir/7_finish.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $pnr_dir/final.v

# Timing on extracted wires, clocks and the lane 3 gate enable
source flow/scenes.tcl
source flow/clock_report.tcl
read_constraints_after_tree
extract_wires $pnr_dir/7_finish.spef
read_wires $pnr_dir/7_finish.spef
report_scenes finish
report_gate_enable finish
report_clocks finish $report_dir/7_finish_clocks.txt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $report_dir/7_finish_ends.txt
report_checks -path_delay min -group_path_count 40 -format end -digits 1 > $report_dir/7_finish_hold_ends.txt
report_checks -path_delay max -to [get_pins {g_lane_gate*3*u_icg/ENA}] -format full_clock_expanded -digits 1 > $report_dir/7_finish_gate_enable.txt
report_checks -path_delay max -to [get_pins *u_icg/ENA] -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_finish_electrical.txt

# Fail on negative slack in any scene unless signoff/pending lists slack
set slack_listed 0
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  set slack_listed [regexp -line {^finfoot_ssc:slack} [read $channel]]
  close $channel
}
foreach scene $scenes {
  foreach side {max min} {
    set worst [lindex [scene_slack $scene $side] 0]
    if {$worst < 0 && !$slack_listed} {
      lappend faults "$side slack $worst ps in $scene"
    }
  }
}

# Fail on any check, now that the views are there to be looked at
if {[llength $faults]} {
  puts "finish: FAIL, [join $faults {; }]"
  exit 1
}
puts "finish: checks passed"
