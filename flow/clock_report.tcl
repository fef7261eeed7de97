# Clock report

# Name the region that a tap cell feeds
proc tap_region {name} {
  if {$name eq "u_free_stage.u_buf"} {
    return control
  }
  if {$name eq "u_tables_gate.u_icg"} {
    return tables
  }
  if {[regexp {^g_lane_gate\\?\[(\d+)\\?\]\.u_gate\.u_icg$} $name -> lane]} {
    return lane$lane
  }
  error "clock report: no region for tap $name"
}

# Taps of the trunk: the cells behind its last stages, west to east
proc trunk_taps {} {
  set taps {}
  foreach stage {clock_trunk_west clock_trunk_east} {
    set inst [[ord::get_db_block] findInst $stage]
    if {$inst eq "NULL"} {
      error "clock report: no trunk stage $stage"
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend taps [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
      }
    }
  }
  return [lmap tap [lsort -integer -index 0 $taps] {lindex $tap 1}]
}

# Clock pins behind a net, past the buffers of its tree and the leaf gates
# in front of SRAMs (revision 2), whose clock pins stand for the macros'
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]] && [leaf_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# A leaf gate drives SRAM clock pins only
proc leaf_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Early and late arrival of a rising clock edge at a pin, in one scene
proc clock_arrival {iterm scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins [pin_name $iterm]]]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock report: no rising clock at [pin_name $iterm] in $scene"
  }
  return [list $early $late]
}

# Insertion of each sink, midway between early and late
proc insertions {sinks scene {step 1}} {
  set values {}
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    lassign [clock_arrival [lindex $sinks $index] $scene] early late
    lappend values [expr {($early + $late) / 2}]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Write trunk arrival, insertion and skew by region at each functional
# scene, and hold them to the plan's targets on extracted wires. Placement
# estimates read the trunk's wide wires about 20 ps fast, so before routing
# the misses are only listed.
proc report_clocks {stage file {extracted 1}} {
  set block [ord::get_db_block]
  set channel [open $file w]
  set lines {}
  set faults {}
  foreach scene {func_ss func_ff} {
    lappend lines "$stage $scene"
    lappend lines [format "  %-8s %-34s %9s %9s %9s %6s %9s %9s %9s %7s" \
      region tap early late trunk sinks "ins min" "ins mean" "ins max" window]
    set taps {}
    set core {}
    foreach iterm [trunk_taps] {
      set inst [$iterm getInst]
      set region [tap_region [$inst getName]]
      lassign [clock_arrival $iterm $scene] early late
      set trunk [expr {($early + $late) / 2}]
      lappend taps $trunk
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      set sinks [clock_sinks [$output getNet]]
      set values [insertions $sinks $scene]
      set core [concat $core $values]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend lines [format "  %-8s %-34s %9.1f %9.1f %9.1f %6d %9.1f %9.1f %9.1f %7.1f" \
        $region [$inst getName] $early $late $trunk [llength $sinks] $low [mean $values] $high [expr {$high - $low}]]
      if {$scene eq "func_ss" && ($trunk < 150.0 || $trunk > 190.0)} {
        lappend faults "trunk arrival at $region is [format %.1f $trunk] ps, outside 150 to 190"
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    set low [tcl::mathfunc::min {*}$core]
    set high [tcl::mathfunc::max {*}$core]
    lappend lines [format "  core domain: taps within %.1f ps, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $spread $low $high [mean $core] [expr {$high - $low}]]
    if {$scene eq "func_ss"} {
      if {$spread > 10.0} {
        lappend faults "taps spread over [format %.1f $spread] ps, over 10"
      }
      if {$high > 380.0} {
        lappend faults "insertion reaches [format %.1f $high] ps, over 380"
      }
      if {$high - $low > 60.0} {
        lappend faults "core skew is [format %.1f [expr {$high - $low}]] ps, over 60"
      }
    }
    foreach port {bcn_clk apb_pclk} {
      set values [insertions [clock_sinks [[$block findBTerm $port] getNet]] $scene]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend lines [format "  %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
        $port [llength $values] $low $high [expr {$high - $low}]]
    }
  }
  if {!$extracted} {
    lappend lines "$stage clock targets: not held on placement estimates[expr {[llength $faults] ? ", which read [join $faults {; }]" : ""}]"
  } else {
    lappend lines "$stage clock targets: [expr {[llength $faults] ? "FAIL, [join $faults {; }]" : "PASS"}]"
  }
  foreach line $lines {
    puts "clocks: $line"
    puts $channel $line
  }
  close $channel
}
