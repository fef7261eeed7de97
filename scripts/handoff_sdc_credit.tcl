# Hand-off constraints, second pass

source scripts/handoff_corner.tcl
set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set stem $work_dir/${mode}_${corner}

# Time the first pass's numbers in a plain session
read_sdc $stem.draft.sdc
write_port_slacks $stem.draft.txt
set original [read_port_slacks $stem.original.txt]
set first [read_port_slacks $stem.draft.txt]

# Move each delay by the slack that its port's own clock paths lost. With a
# reference pin the timer removes the pessimism of the clock buffers that
# the port's register shares with that pin, and a plain delay has no such
# credit, so the credit goes into the number. A delay shifts every path of
# its port alike, so one step makes the worst slacks equal.
set channel [open $stem.delays.txt]
set final {}
set budgets {}
set moved 0
set largest 0.0
foreach line [split [string trim [read $channel]] \n] {
  lassign $line port side clock budget delay
  set key [list $port $side $clock]
  if {[dict exists $original $key] && [dict exists $first $key]} {
    set lost [expr {[dict get $first $key] - [dict get $original $key]}]
    set delay [expr {$side eq "max" ? $delay + $lost : $delay - $lost}]
    if {abs($lost) > 0.00005} {
      incr moved
      set largest [expr {max($largest, abs($lost))}]
    }
  }
  dict set final [list $port $side] $delay
  dict set budgets [list $port $side] $budget
}
close $channel
puts [format "handoff sdc: %d delays moved by the pessimism credit, at most %.1f ps" $moved $largest]

# Rewrite the delays
set delay_pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay \[get_ports \{(.+)\}\]$}
set channel [open $stem.draft.sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set output [open $sdc_file w]
foreach line $lines {
  if {[regexp $delay_pattern $line -> direction delay clock side port] && [dict exists $final [list $port $side]]} {
    set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
      $direction [dict get $final [list $port $side]] $clock $side $port]
  }
  puts $output $line
}

# Keep the input bounds that ignore clock latency on the output ports they
# reach. Against a reference pin such a bound counted the output budget
# alone, so each pair gets the bound less the budget plus the new delay.
set channel [open $stem.pairs.txt]
set pairs [split [string trim [read $channel]] \n]
close $channel
if {[llength $pairs]} {
  puts $output "###############################################################################"
  puts $output "# Input bounds on output ports, as counted against the budgets"
  puts $output "###############################################################################"
}
set kept 0
foreach pair $pairs {
  lassign $pair start end bound
  set key [list $end max]
  if {![dict exists $final $key]} {
    continue
  }
  incr kept
  set value [expr {$bound - [dict get $budgets $key] + [dict get $final $key]}]
  puts $output [format "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_ports {%s}\] %.4f" \
    $start $end $value]
}
close $output
puts "handoff sdc: $kept input bounds kept on output ports, $sdc_file written"
