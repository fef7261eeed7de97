# Hand-off constraints, first pass

source scripts/handoff_corner.tcl

# Folder of the two modes' constraints, as in flow/settings.tcl
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set mode $::env(HANDOFF_MODE)
set stem $work_dir/${mode}_${corner}

# Read the mode's constraints as sign-off does, behind the built tree
set ::clock_tree_built 1
read_sdc $::sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
puts "handoff sdc: $::sdc_dir/$mode.sdc read at $corner"
write_port_slacks $stem.original.txt

# Write them out, port delays still on their reference pins
write_sdc -digits 4 $stem.raw.sdc
set channel [open $stem.raw.sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Early and late clock arrival at a reference pin's rising edge
proc reference_arrival {pin clock} {
  global arrivals
  if {![info exists arrivals($pin)]} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "no rising $clock arrival at $pin: $text"
    }
    set arrivals($pin) [list $early $late]
    puts [format "handoff sdc: %s reference %s, %.1f to %.1f ps" $clock $pin $early $late]
  }
  return $arrivals($pin)
}

# Resolve every delay on a reference pin to a number against the clock edge.
# An input counts from the pin's late arrival for setup and its early one for
# hold, an output the other way round.
set reference_pattern {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
set draft [open $stem.draft.sdc w]
puts $draft "# Finfoot-SSC $mode mode at [string toupper $corner], port budgets resolved on the routed clock"
puts $draft "# Written by scripts/handoff_sdc.tcl and scripts/handoff_sdc_credit.tcl from $database and $::sdc_dir/$mode.sdc"
set delays [open $stem.delays.txt w]
set resolved 0
foreach line $lines {
  if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  if {[regexp $reference_pattern $line -> direction budget clock side pin port]} {
    lassign [reference_arrival $pin $clock] early late
    if {$direction eq "input"} {
      set arrival [expr {$side eq "max" ? $late : $early}]
    } else {
      set arrival [expr {$side eq "max" ? -$early : -$late}]
    }
    set delay [expr {$budget + $arrival}]
    set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
      $direction $delay $clock $side $port]
    puts $delays [list $port $side $clock $budget $delay]
    incr resolved
  } elseif {[string match "*-reference_pin*" $line]} {
    error "unexpected delay form: $line"
  }
  puts $draft $line
}
close $draft
close $delays
puts "handoff sdc: $resolved port delays resolved"

# Find the output ports under a maximum delay from an input that ignores
# clock latency, such as a reset's bound
set pairs [open $stem.pairs.txt w]
set joined [string map [list "\\\n" " "] [join $lines \n]]
set bound_pattern {set_max_delay -ignore_clock_latency\s+-from (\[get_ports \{\S+\}\]|\[list .*?\]\]) (-?[0-9.]+)}
foreach {-> starts bound} [regexp -all -inline -line $bound_pattern $joined] {
  foreach {-> start} [regexp -all -inline {get_ports \{(\S+)\}} $starts] {
    with_output_to_variable text [list report_checks -path_delay max -from [get_ports $start] -to [all_outputs] \
      -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4]
    foreach {-> end} [regexp -all -inline -line {^(\S+) \(output\)} $text] {
      puts $pairs [list $start $end $bound]
    }
  }
}
close $pairs
