# Hand-off constraints against the originals

source scripts/handoff_corner.tcl
set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set original_file $work_dir/${mode}_${corner}.original.txt
set written_file $work_dir/${mode}_${corner}.written.txt
set tolerance 0.01

# Refuse a file that reaches for the sign-off installation
set channel [open $sdc_file]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $text] || [string match */opt/signoff* $text] || [string match *at_mean_arrival* $text]} {
  puts "handoff sdc check: $sdc_file still sources or calls the sign-off helpers"
  puts "HANDOFF SDC FAIL: $mode at $corner"
  exit 1
}

# Read it in this plain session
read_sdc $sdc_file
if {[llength [info commands at_mean_arrival]]} {
  error "at_mean_arrival is defined in a session that should not have it"
}
puts "handoff sdc check: $sdc_file read at $corner without the sign-off helpers"

# Compare every port's worst slack in each path group, setup and hold
write_port_slacks $written_file
set original [read_port_slacks $original_file]
set written [read_port_slacks $written_file]
set differences {}
set largest 0.0
foreach key [lsort -unique [concat [dict keys $original] [dict keys $written]]] {
  if {![dict exists $original $key] || ![dict exists $written $key]} {
    lappend differences "[join $key { }]: only in [expr {[dict exists $original $key] ? {the original} : {the written file}}]"
    continue
  }
  set gap [expr {abs([dict get $written $key] - [dict get $original $key])}]
  set largest [expr {max($largest, $gap)}]
  if {$gap > $tolerance} {
    lappend differences "[join $key { }]: [dict get $written $key] ps, original [dict get $original $key] ps"
  }
}
if {![dict size $original]} {
  puts "handoff sdc check: no port slack in $original_file"
  puts "HANDOFF SDC FAIL: $mode at $corner"
  exit 1
}
foreach difference [lrange $differences 0 9] {
  puts "handoff sdc check: $difference"
}
puts [format "handoff sdc check: %d port slacks compared, largest difference %.4f ps" [dict size $original] $largest]
if {[llength $differences]} {
  puts "HANDOFF SDC FAIL: $mode at $corner, [llength $differences] port slacks differ by more than $tolerance ps"
  exit 1
}
puts "HANDOFF SDC PASS: $mode at $corner"
