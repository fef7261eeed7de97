# laypnr: opens, dead ends, rings and joints of the wiring, by metal alone
set wiring_faults [check_wiring]
puts "finish: $wiring_faults wiring faults"
if {$wiring_faults > 0} {
  lappend faults "$wiring_faults wiring faults"
}
