# Margins of the power recovery on the final database and its extraction,
# which the finish stage writes after fill as it did for release 1.1: every
# margin that eco/power.tcl noted before the recovery must stand, or keep
# the recovery margin where it had more

source flow/settings.tcl
source flow/libraries.tcl
source eco/power_settings.tcl
source eco/power_lib.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
read_db $pnr_dir/7_finish.odb
source flow/scenes.tcl
read_spef $pnr_dir/7_finish.spef
read_constraints_after_tree

set channel [open $pnr_dir/6_power.margins]
set before [dict create]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2 && ![string match #* $line]} {
    dict set before {*}$line
  }
}
close $channel
if {[dict size $before] == 0} {
  error "power check: no margins in $pnr_dir/6_power.margins"
}

set after [margins]
set lost {}
dict for {key value} $before {
  if {![dict exists $after $key]} {
    error "power check: no figure for $key"
  }
  set now [dict get $after $key]
  puts [format "power check: %-40s %9.2f -> %9.2f ps" $key $value $now]
  set floor [expr {[string match *setup* $key] ? $recovery_setup_margin : $recovery_hold_margin}]
  if {$now < min($value, $floor) - 0.005} {
    lappend lost $key
  }
}
report_checks -path_delay max -scenes func_ss -format full_clock_expanded -digits 1 > $report_dir/6_power_check_worst.txt
report_checks -path_delay min -scenes func_ff -format full_clock_expanded -digits 1 > $report_dir/6_power_check_hold.txt
set electrical [electrical_cells]
if {[dict size $electrical]} {
  puts "power check: cells on a pin over a slew or capacitance limit: [lrange [dict keys $electrical] 0 9]"
  lappend lost "slew or capacitance limits"
} else {
  puts "power check: no pin over its slew or capacitance limit"
}
if {[llength $lost]} {
  error "power check: margins below release 1.1's on the final extraction: $lost"
}
puts "power check: every margin of release 1.1 stands on the final extraction"
