# Clock tree report

source flow/settings.tcl
source flow/libraries.tcl

set database $::env(CLOCK_DB)
set table_file $::env(CLOCK_TABLE)
puts "clock report: reading $database"
read_db $database
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold [expr {$::env(CLOCK_HOLD) eq "1"}]
set failures {}
set misses {}

# Limits in ps
set trunk_min 150.0
set trunk_max 190.0
set insertion_max 380.0
set skew_max 60.0

# Read a SPEF if given, else extract a routed layout or estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne "" && !$routed} {
  puts "clock report: $database has no routed wires, so the SPEF is left aside"
}
if {$spef ne "" && $routed} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set parasitics "extraction with rcx_patterns.rules"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, no routed wires"
}
puts "clock report: parasitics from $parasitics"

# Find the five regional gates and the ungated stage
set taps [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name eq "u_free_stage.u_buf"} {
    dict set taps $name control
  } elseif {$name eq "u_tables_gate.u_icg"} {
    dict set taps $name tables
  } elseif {[regexp {^g_lane_gate\\?\[(\d+)\\?\]\.u_gate\.u_icg$} $name -> lane]} {
    dict set taps $name lane$lane
  }
}
set regions [lsort [dict values $taps]]
puts "clock report: taps found for [join $regions {, }]"
if {[dict size $taps] != $lanes + 2} {
  lappend misses "[dict size $taps] taps found, [expr {$lanes + 2}] planned"
}

# Walk up from a pin through buffers and inverters to its tap. Return the
# tap's region, or none, and the cells passed.
proc trace_to_tap {iterm} {
  global taps
  set passed {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $passed]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list none $passed]
    }
    set inst [$driver getInst]
    if {[dict exists $taps [$inst getName]]} {
      return [list [dict get $taps [$inst getName]] $passed]
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} {
      return [list none $passed]
    }
    lappend passed $inst
    set iterm [lindex $inputs 0]
  }
  return [list none $passed]
}

proc tap_input {name region} {
  set inst [[ord::get_db_block] findInst $name]
  return [$inst findITerm [expr {$region eq "control" ? "A" : "CLK"}]]
}

# Time lane 3's gate enable, the known risk, with the derates
set enable_slack ""
set enable_paths [dict create]
dict for {name region} $taps {
  if {$region ne "lane3"} {
    continue
  }
  set enable_pin [sta::db_to_sta_pin [[$block findInst $name] findITerm ENA]]
  foreach path [find_timing_paths -to $enable_pin -path_delay max -endpoint_path_count 8 -unique_paths_to_endpoint -sort_by_slack] {
    set start [get_property $path startpoint]
    set start_name [get_property $start full_name]
    if {[get_property $start is_port] || [dict exists $enable_paths $start_name]} {
      continue
    }
    dict set enable_paths $start_name [get_property $path slack]
    puts [format "clock report: lane 3 gate enable path from %s, slack %.1f ps" $start_name [get_property $path slack]]
    if {$enable_slack eq ""} {
      set enable_slack [get_property $path slack]
      set enable_start $start_name
    }
  }
}
if {$enable_slack eq ""} {
  lappend failures "no timed path from a register to lane 3's gate enable"
} else {
  report_checks -path_delay max -from [get_pins $enable_start] -to $enable_pin -digits 1
}

# Late arrivals with the 5% derate, shown beside the held figures
set pins [all_registers -clock core_clk -clock_pins]
if {[llength $pins] == 0} {
  lappend failures "no register clock pin on core_clk"
}
set derated [dict create]
foreach pin $pins {
  dict set derated [get_property $pin full_name] [get_property $pin arrival_max_rise]
}
dict for {name region} $taps {
  dict set derated $region [get_property [sta::db_to_sta_pin [tap_input $name $region]] arrival_max_rise]
}

# Hold the figures at SS without the derates, as the tree is built
unset_timing_derate
puts "clock report: held figures at SS without the 5% derates; late derated figures in brackets"

# Trunk arrival at each tap's clock input
puts "clock report: trunk arrival at the taps"
set trunk_rows {}
dict for {name region} $taps {
  set input [tap_input $name $region]
  set arrival [get_property [sta::db_to_sta_pin $input] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend failures "no clock arrival at $name"
    continue
  }
  set stages [llength [lindex [trace_to_tap $input] 1]]
  set ok [expr {$arrival >= $trunk_min && $arrival <= $trunk_max}]
  if {!$ok} {
    lappend misses "trunk arrival at $region [format %.1f $arrival] ps, outside $trunk_min to $trunk_max"
  }
  lappend trunk_rows [list $region $stages $arrival [dict get $derated $region] $ok]
  puts [format "  %-8s %-34s %2d stages %6.1f ps (%6.1f) %s" $region $name $stages $arrival \
    [dict get $derated $region] [expr {$ok ? "" : "OUTSIDE"}]]
}

# Insertion delay at every flop and macro clock pin of core_clk, by tap
puts "clock report: insertion delay at the core_clk register and macro pins"
set region_of_net [dict create]
set buffers [dict create]
set arrivals [dict create]
foreach pin $pins {
  set name [get_property $pin full_name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend failures "$name has no clock net"
    continue
  }
  if {![dict exists $region_of_net $net]} {
    lassign [trace_to_tap $iterm] region passed
    dict set region_of_net $net $region
    foreach inst $passed {
      dict set buffers $region $inst 1
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    lappend failures "no clock arrival at $name"
    continue
  }
  dict lappend arrivals [dict get $region_of_net $net] [list $arrival $name]
}
if {[dict exists $arrivals none]} {
  set orphans [dict get $arrivals none]
  lappend misses "[llength $orphans] clock pins reach no tap, first [lindex $orphans 0 1]"
}

# Spread per region and across the domain
set region_rows {}
set domain {}
foreach region $regions {
  if {![dict exists $arrivals $region]} {
    lappend failures "no clock pin under the $region tap"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $region]]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  lappend domain [lindex $sorted 0] [lindex $sorted end]
  set late_high [tcl::mathfunc::max {*}[lmap entry $sorted {dict get $derated [lindex $entry 1]}]]
  set tree_cells [expr {[dict exists $buffers $region] ? [dict size [dict get $buffers $region]] : 0}]
  set ok [expr {$high <= $insertion_max && $tree_cells > 0}]
  if {$high > $insertion_max} {
    lappend misses "insertion up to [format %.1f $high] ps in $region at $high_pin, over $insertion_max"
  }
  if {$tree_cells == 0} {
    lappend misses "no tree below the $region tap"
  }
  lappend region_rows [list $region [llength $sorted] $tree_cells $low $high [expr {$high - $low}] $late_high $ok]
  puts [format "  %-8s %5d pins %4d tree cells  min %6.1f max %6.1f (%6.1f) spread %5.1f ps %s" \
    $region [llength $sorted] $tree_cells $low $high $late_high [expr {$high - $low}] [expr {$ok ? "" : "OVER"}]]
  puts "           latest $high_pin"
}
set skew ""
if {[llength $domain]} {
  set domain [lsort -real -index 0 $domain]
  lassign [lindex $domain 0] low low_pin
  lassign [lindex $domain end] high high_pin
  set skew [expr {$high - $low}]
  puts [format "clock report: core domain skew %.1f ps, from %s to %s" $skew $low_pin $high_pin]
  if {$skew > $skew_max} {
    lappend misses "core domain skew [format %.1f $skew] ps, over $skew_max"
  }
}

# Table for the documents
set out [open $table_file w]
puts $out "Clock tree of [file tail $database] at SS, with parasitics from $parasitics."
puts $out "Arrivals are without the 5% derates; the late derated figure is in the last column."
puts $out ""
puts $out "======== ====== ============= ============== ====="
puts $out "Tap      Stages Arrival (ps)  Derated (ps)   Met"
puts $out "======== ====== ============= ============== ====="
foreach row $trunk_rows {
  lassign $row region stages arrival late ok
  puts $out [format "%-8s %6d %13.1f %14.1f %s" $region $stages $arrival $late [expr {$ok ? "yes" : "no"}]]
}
puts $out "======== ====== ============= ============== ====="
puts $out ""
puts $out "======== ===== ========== ======== ======== =========== ============== ====="
puts $out "Region   Pins  Tree cells Min (ps) Max (ps) Spread (ps) Derated max    Met"
puts $out "======== ===== ========== ======== ======== =========== ============== ====="
foreach row $region_rows {
  lassign $row region count cells low high spread late ok
  puts $out [format "%-8s %5d %10d %8.1f %8.1f %11.1f %14.1f %s" $region $count $cells $low $high $spread $late \
    [expr {$ok ? "yes" : "no"}]]
}
puts $out "======== ===== ========== ======== ======== =========== ============== ====="
puts $out ""
puts $out "Limits: trunk arrival $trunk_min to $trunk_max ps, insertion at most $insertion_max ps, skew at most $skew_max ps."
if {$skew ne ""} {
  puts $out [format "Core domain skew: %.1f ps." $skew]
}
dict for {start slack} $enable_paths {
  puts $out [format "Lane 3 gate enable from %s: %.1f ps of slack, with the derates." $start $slack]
}
close $out
puts "clock report: table in $table_file"

# Fail on a figure that can't be read, and on a miss where held
foreach failure $failures {
  puts "clock report: $failure"
}
foreach miss $misses {
  puts "clock report: $miss"
}
if {[llength $failures]} {
  puts "CLOCK REPORT FAIL: [llength $failures] figures could not be read"
  exit 1
}
if {!$hold} {
  puts "clock report: figures for comparison, not held"
  exit 0
}
if {[llength $misses]} {
  puts "CLOCK REPORT FAIL: [llength $misses] misses"
  exit 1
}
puts "CLOCK REPORT PASS"
