# Clock tree report

source flow/settings.tcl

set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set table_file $::env(CLOCK_TABLE)
set excerpt_file [expr {[info exists ::env(CLOCK_EXCERPT)] ? $::env(CLOCK_EXCERPT) : ""}]
set platform $::env(PLATFORM_DIR)
set held [expr {$corner eq "SS"}]
set faults {}
set misses {}

# Set the limits in ps, which hold at SS without derates
set trunk_min 150.0
set trunk_max 190.0
set insertion_max 380.0
set skew_max 60.0

proc progress {text} {
  global corner
  puts "clock report $corner: $text"
}

# Read this corner's views and no other, and the SRAMs' single view
progress "Liberty of the $corner corner"
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Read the routed database
progress "reading $database"
read_db $database
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  lappend faults "$database has no routed wires"
}

# Read its parasitics. A driver left without them must have no load,
# because the timer would take such a net as ideal.
progress "reading $spef"
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  lappend faults "no parasitic annotation summary from the timer"
}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend bare $name
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  lappend faults "[llength $bare] loaded nets without parasitics in $spef, first at [lindex $bare 0]"
}
progress "[expr {[info exists unannotated] ? $unannotated : "?"}] drivers without parasitics, [llength $bare] of them loaded"

# Read the functional constraints, with port budgets counted from the tree
set ::clock_tree_built 1
read_sdc $::sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# Name the taps: the matched stage of the ungated branch and the five
# regional gates, with their clock input and output
set taps [list control u_free_stage.u_buf A Y tables u_tables_gate.u_icg CLK GCLK]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend taps lane$lane "g_lane_gate\[$lane\].u_gate.u_icg" CLK GCLK
}

# Collect the register and SRAM clock pins of each clock
set clock_pins [dict create]
foreach clock {core_clk bcn_clk apb_pclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pins [get_full_name $pin] $clock
  }
}

# Walk down from a pin through buffers and inverters, and through the leaf
# gates once they are known. Return the tree cells passed, the pins where the
# walk stops and the leaf gates passed.
set leaf_inputs [dict create]
proc tree_below {start} {
  global leaf_inputs
  set cells {}
  set ends {}
  set gates {}
  set outputs [list $start]
  for {set index 0} {$index < [llength $outputs]} {incr index} {
    set net [get_nets -quiet -of_objects [lindex $outputs $index]]
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -quiet -of_objects $cell]
      if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
        lappend cells [get_full_name $cell]
        lappend outputs [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[dict size $leaf_inputs] && [dict exists $leaf_inputs [get_full_name $pin]]} {
        lappend gates [get_full_name $cell]
        lappend outputs [dict get $leaf_inputs [get_full_name $pin]]
      } else {
        lappend ends $pin
      }
    }
  }
  return [list $cells $ends $gates]
}

# Return the early and late rising arrival at a pin in ps
proc arrivals {pin} {
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Find the leaf gates: clock gate cells whose output reaches SRAM clock pins
# and nothing else. Their SRAMs are then measured at the macro pins.
set gate_masters [dict create]
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_clock_gate]} {
    dict set gate_masters [get_name $lib_cell] 1
  }
}
set leaf_gates {}
foreach inst [$block getInsts] {
  if {![dict exists $gate_masters [[$inst getMaster] getName]]} {
    continue
  }
  set cell [sta::db_to_sta_inst $inst]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  lassign [tree_below $output] - ends
  set srams {}
  foreach pin $ends {
    set pin_name [get_full_name $pin]
    if {[dict exists $clock_pins $pin_name] && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend srams $pin
    }
  }
  if {![llength $srams] || [llength $srams] != [llength $ends]} {
    continue
  }
  set input [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  if {[llength $input] != 1 || [llength $enable] != 1} {
    lappend faults "leaf gate [get_full_name $cell] has [llength $input] clock and [llength $enable] enable pins"
    continue
  }
  lappend leaf_gates [list [get_full_name $cell] $input $output $enable $srams]
}
foreach entry $leaf_gates {
  lassign $entry - input output
  dict set leaf_inputs [get_full_name $input] $output
}
if {[llength $leaf_gates]} {
  progress "[llength $leaf_gates] leaf gates in front of SRAM clock pins"
}

# Trace each tap's tree, and read the trunk arrival with the 5% derates
# that the constraints set
progress "tracing the trunk's taps and their trees"
set trunk [dict create]
set sinks [dict create]
set tree_cells [dict create]
set reached [dict create]
set leaf_regions [dict create]
foreach {region name input output} $taps {
  set input_pin [get_pins -quiet "$name/$input"]
  set output_pin [get_pins -quiet "$name/$output"]
  if {$input_pin eq "" || $output_pin eq ""} {
    lappend faults "no tap $name for the $region region"
    continue
  }
  dict set trunk $region [list $name $input_pin [arrivals $input_pin]]
  lassign [tree_below $output_pin] cells ends gates
  dict set tree_cells $region [llength $cells]
  foreach gate $gates {
    dict set leaf_regions $gate $region
  }
  set pins {}
  set strays {}
  foreach pin $ends {
    set pin_name [get_full_name $pin]
    if {[dict exists $clock_pins $pin_name] && [dict get $clock_pins $pin_name] eq "core_clk"} {
      lappend pins $pin
      dict set reached $pin_name $region
    } else {
      lappend strays $pin_name
    }
  }
  if {[llength $strays]} {
    lappend faults "[llength $strays] pins below the $region tap are not core_clk register or SRAM clock pins, first [lindex $strays 0]"
  }
  if {![llength $pins]} {
    lappend faults "no clock pin below the $region tap"
  }
  if {![llength $cells]} {
    lappend faults "no tree below the $region tap"
  }
  dict set sinks $region $pins
  progress [format "%-8s %-30s %5d pins, %3d tree cells" $region $name [llength $pins] [llength $cells]]
}
set lost {}
dict for {pin_name clock} $clock_pins {
  if {$clock eq "core_clk" && ![dict exists $reached $pin_name]} {
    lappend lost $pin_name
  }
}
if {[llength $lost]} {
  lappend faults "[llength $lost] core_clk clock pins under no tap, first [lindex $lost 0]"
}
set sram_count 0
foreach inst [$block getInsts] {
  incr sram_count [[$inst getMaster] isBlock]
}

# Place each leaf gate under a tap, and every SRAM behind a leaf gate
if {[llength $leaf_gates]} {
  set gated [dict create]
  foreach entry $leaf_gates {
    lassign $entry gate - - - srams
    if {![dict exists $leaf_regions $gate]} {
      lappend faults "leaf gate $gate is under no tap"
    }
    foreach pin $srams {
      dict set gated [get_full_name $pin] $gate
    }
  }
  dict for {region pins} $sinks {
    foreach pin $pins {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && ![dict exists $gated [get_full_name $pin]]} {
        lappend faults "SRAM clock pin [get_full_name $pin] in $region has no leaf gate"
      }
    }
  }
}

# Read the arrivals and slew of every pin, first with the derates
proc read_pins {pins} {
  global faults
  set values {}
  foreach pin $pins {
    if {![string is double -strict [get_property $pin arrival_max_rise]]} {
      lappend faults "no clock arrival at [get_full_name $pin]"
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set macro [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
    lappend values [list [get_full_name $pin] {*}[arrivals $pin] $slew $macro]
  }
  return $values
}
set derated [dict create]
dict for {region pins} $sinks {
  dict set derated $region [read_pins $pins]
}
set other_pins [dict create]
foreach clock {bcn_clk apb_pclk} {
  dict set other_pins $clock [all_registers -clock $clock -clock_pins]
  dict set derated $clock [read_pins [dict get $other_pins $clock]]
}

# Read each leaf gate's clock arrival and delay, and the arrivals and slew at
# its SRAM clock pins
proc read_leaf_gates {} {
  global leaf_gates faults
  set values {}
  foreach entry $leaf_gates {
    lassign $entry gate input output - srams
    set arrival [get_property $input arrival_max_rise]
    set gated [get_property $output arrival_max_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $gated]} {
      lappend faults "no clock arrival through leaf gate $gate"
      continue
    }
    foreach pin $srams {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lappend values [list $gate [get_full_name [get_cells -of_objects $pin]] $arrival [expr {$gated - $arrival}] \
        {*}[arrivals $pin] $slew]
    }
  }
  return $values
}
set leaf_derated [read_leaf_gates]

# Time the gate enables of one mode: setup and hold from the control-region
# flop that drives each gate, and the worst register path to the enable pin
proc enable_rows {mode} {
  global lanes faults
  set rows {}
  set gates [list tables u_gate_ctrl.tables_enable_q* u_tables_gate.u_icg]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend gates lane$lane "u_gate_ctrl.enable_q\[$lane\]*" "g_lane_gate\[$lane\].u_gate.u_icg"
  }
  foreach {region flop gate} $gates {
    set launch [get_pins -quiet "$flop/CLK"]
    set enable [get_pins -quiet "$gate/ENA"]
    if {[llength $launch] != 1 || [llength $enable] != 1} {
      lappend faults "$mode: [llength $launch] flops $flop and [llength $enable] enable pins of $gate"
      continue
    }
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -from $launch -to $enable -path_delay $side]
      if {![llength $paths]} {
        lappend faults "$mode: no timed $side path from $flop to $gate/ENA"
        lappend slacks ""
      } else {
        lappend slacks [get_property [lindex $paths 0] slack]
      }
    }
    set worst_start ""
    set worst_slack ""
    foreach path [find_timing_paths -to $enable -path_delay max -endpoint_path_count 8 -unique_paths_to_endpoint -sort_by_slack] {
      set start [get_property $path startpoint]
      if {![get_property $start is_port]} {
        set worst_start [get_full_name [get_cells -of_objects $start]]
        set worst_slack [get_property $path slack]
        break
      }
    }
    lappend rows [list $region $mode [get_full_name [get_cells -of_objects $launch]] {*}$slacks $worst_start $worst_slack]
    progress [format "%s %-7s enable setup %s ps, hold %s ps; worst setup %s ps from %s" $mode $region \
      {*}[lmap value [concat $slacks $worst_slack] {expr {$value eq "" ? "none" : [format %.1f $value]}}] $worst_start]
  }
  return $rows
}
set enables {}
if {$corner in {SS FF}} {
  set enables [enable_rows func]
}

# Time each leaf gate's enable in one mode: the worst setup and hold path to
# its enable pin, from wherever it starts. The TX gates are named as they go.
proc start_name {path} {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return [get_full_name $start]
  }
  return [get_full_name [get_cells -of_objects $start]]
}
proc leaf_enable_rows {mode} {
  global leaf_gates faults
  set rows {}
  foreach entry $leaf_gates {
    lassign $entry gate - - enable
    set row [list $gate $mode]
    foreach side {max min} {
      set paths [find_timing_paths -to $enable -path_delay $side]
      if {![llength $paths]} {
        lappend faults "$mode: no timed $side path to leaf gate $gate/ENA"
        lappend row "" ""
      } else {
        lappend row [get_property [lindex $paths 0] slack] [start_name [lindex $paths 0]]
      }
    }
    lappend rows $row
    if {[regexp {\.u_tx\.} $gate]} {
      progress [format "%s leaf %s enable setup %s ps, hold %s ps" $mode $gate \
        {*}[lmap value [list [lindex $row 2] [lindex $row 4]] {expr {$value eq "" ? "none" : [format %.1f $value]}}]]
    }
  }
  foreach {column side} {2 setup 4 hold} {
    set timed [lsearch -all -inline -not -index $column $rows {}]
    if {[llength $timed]} {
      set worst [lindex [lsort -real -index $column $timed] 0]
      progress [format "%s leaf gates: worst enable %s %.1f ps at %s" $mode $side [lindex $worst $column] [lindex $worst 0]]
    }
  }
  return $rows
}
set leaf_enables {}
if {[llength $leaf_gates] && $corner in {SS FF}} {
  set leaf_enables [leaf_enable_rows func]
}

# Read the arrivals again without the derates, which the targets are held on
unset_timing_derate
set nominal [dict create]
dict for {region pins} $sinks {
  dict set nominal $region [read_pins $pins]
}
foreach clock {bcn_clk apb_pclk} {
  dict set nominal $clock [read_pins [dict get $other_pins $clock]]
}
dict for {region entry} $trunk {
  lassign $entry name pin
  dict set trunk $region [linsert $entry end [arrivals $pin]]
}
set leaf_nominal [read_leaf_gates]

# Reduce a group of pins to its figures: count, SRAMs, earliest and latest
# late arrival without derates, worst slew, the earliest early and latest
# late arrival with them, and the range and mean of the midpoints
proc spread {plain late_derated} {
  set late [lmap entry $plain {lindex $entry 2}]
  set slews [lmap entry $plain {lindex $entry 3}]
  set srams [tcl::mathop::+ 0 {*}[lmap entry $plain {lindex $entry 4}]]
  set early_derated [lmap entry $late_derated {lindex $entry 1}]
  set late_derated [lmap entry $late_derated {lindex $entry 2}]
  set middle [lmap low $early_derated high $late_derated {expr {($low + $high) / 2}}]
  return [list [llength $plain] $srams \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$slews] \
    [tcl::mathfunc::min {*}$early_derated] [tcl::mathfunc::max {*}$late_derated] \
    [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] \
    [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]
}

# Hold the trunk at the regional gates
set trunk_rows {}
dict for {region entry} $trunk {
  lassign $entry name pin derated_pair plain_pair
  lassign $derated_pair early_derated late_derated
  set late [lindex $plain_pair 1]
  set gate [expr {$region ne "control"}]
  set met [expr {$late >= $trunk_min && $late <= $trunk_max}]
  if {$held && $gate && !$met} {
    lappend misses "trunk arrival at $region [format %.1f $late] ps, outside $trunk_min to $trunk_max"
  }
  lappend trunk_rows [list $region $name $late $early_derated $late_derated \
    [expr {!$gate ? "not a gate" : !$held ? "not held" : $met ? "yes" : "no"}]]
}

# Hold insertion and skew by region and across the domain
set region_rows {}
set domain_plain {}
set domain_derated {}
dict for {region pins} $sinks {
  if {![llength $pins]} {
    continue
  }
  set plain [dict get $nominal $region]
  set figures [spread $plain [dict get $derated $region]]
  lassign $figures count srams low high slew low_derated high_derated
  set met [expr {$high <= $insertion_max}]
  if {$held && !$met} {
    set latest [lindex [lsort -real -index 2 $plain] end 0]
    lappend misses "insertion up to [format %.1f $high] ps in $region at $latest, over $insertion_max"
  }
  lappend region_rows [list $region [dict get $tree_cells $region] {*}$figures [expr {!$held ? "not held" : $met ? "yes" : "no"}]]
  set domain_plain [concat $domain_plain $plain]
  set domain_derated [concat $domain_derated [dict get $derated $region]]
}
set domain ""
if {[llength $domain_plain]} {
  set domain [spread $domain_plain $domain_derated]
  lassign $domain count srams low high
  if {$held && $high - $low > $skew_max} {
    lappend misses "core domain skew [format %.1f [expr {$high - $low}]] ps, over $skew_max"
  }
  if {$srams != $sram_count} {
    lappend faults "$srams of the $sram_count SRAM clock pins are below a tap"
  }
  progress [format "core domain %d pins, insertion %.1f to %.1f ps, skew %.1f ps without derates" \
    $count $low $high [expr {$high - $low}]]
}
set other_rows {}
foreach clock {bcn_clk apb_pclk} {
  if {![llength [dict get $nominal $clock]]} {
    lappend faults "no register clock pin on $clock"
    continue
  }
  lappend other_rows [list $clock {*}[spread [dict get $nominal $clock] [dict get $derated $clock]]]
}

# Hold the slew at every SRAM clock pin to sign-off's clock pin limit, at TT
# where sign-off applies it, once the SRAMs have leaf gates
set sram_slew_max 60.0
set slew_held [expr {$corner eq "TT" && [llength $leaf_gates]}]
if {$slew_held} {
  set sram_pins 0
  dict for {region values} $nominal {
    foreach entry $values {
      lassign $entry pin_name - - slew macro
      if {$macro == 1} {
        incr sram_pins
        if {$slew > $sram_slew_max} {
          lappend misses "slew [format %.1f $slew] ps at SRAM clock pin $pin_name, over $sram_slew_max"
        }
      }
    }
  }
  progress "SRAM clock pin slew held at $sram_slew_max ps on $sram_pins pins"
}

# Pair the leaf gates' figures without and with the derates
set leaf_rows {}
foreach plain $leaf_nominal {
  lassign $plain gate sram arrival delay - insertion slew
  set match [lsearch -inline -exact -index 1 $leaf_derated $sram]
  if {$match eq ""} {
    lappend faults "no derated arrival through leaf gate $gate"
    continue
  }
  lassign $match - - arrival_derated delay_derated early_derated late_derated slew_derated
  set region [expr {[dict exists $leaf_regions $gate] ? [dict get $leaf_regions $gate] : "none"}]
  lappend leaf_rows [list $region $gate $sram $arrival $delay $insertion $slew \
    $arrival_derated $delay_derated $early_derated $late_derated $slew_derated \
    [expr {!$slew_held ? "not held" : $slew <= $sram_slew_max ? "yes" : "no"}]]
}

# Time the enables in scan mode last, because its constraints replace the
# functional ones
if {$corner in {SS FF}} {
  read_sdc -mode scan $::sdc_dir/scan.sdc
  set_propagated_clock [all_clocks]
  set enables [concat $enables [enable_rows scan]]
  if {[llength $leaf_gates]} {
    set leaf_enables [concat $leaf_enables [leaf_enable_rows scan]]
  }
}

# Write the plain text tables of this corner
set conditions [dict get {SS "0.63 V, 100 C" TT "0.70 V, 25 C" FF "0.77 V, 0 C"} $corner]
set out [open $table_file w]
puts $out "Corner $corner ($conditions), parasitics [file tail $spef] of [file tail $database],\
  derate none on the main figures, early 0.95 and late 1.05 on cells and nets in the derated (D.) columns"
puts $out ""
puts $out "Trunk arrival at the taps (ps)"
set rule [string repeat - 96]
puts $out $rule
puts $out [format "%-8s %-34s %9s %15s %15s  %s" Tap Cell Arrival "Derated early" "Derated late" "Within $trunk_min to $trunk_max"]
puts $out $rule
foreach row $trunk_rows {
  puts $out [format "%-8s %-34s %9.1f %15.1f %15.1f  %s" {*}$row]
}
puts $out $rule
puts $out ""
puts $out "Insertion at flop and SRAM clock pins of core_clk (ps)"
set rule [string repeat - 137]
puts $out $rule
puts $out [format "%-8s %10s %5s %5s %9s %9s %7s %7s %10s %10s %8s  %s" Region "Tree cells" Pins SRAMs Earliest Latest Skew Slew \
  "D.earliest" "D.latest" "D.skew" "At most $insertion_max"]
puts $out $rule
foreach row $region_rows {
  lassign $row region cells count srams low high slew low_derated high_derated - - - verdict
  puts $out [format "%-8s %10d %5d %5d %9.1f %9.1f %7.1f %7.1f %10.1f %10.1f %8.1f  %s" $region $cells $count $srams $low $high \
    [expr {$high - $low}] $slew $low_derated $high_derated [expr {$high_derated - $low_derated}] $verdict]
}
puts $out $rule
if {$domain ne ""} {
  lassign $domain count srams low high slew low_derated high_derated middle_low middle_high middle_mean
  puts $out [format "%-8s %10s %5d %5d %9.1f %9.1f %7.1f %7.1f %10.1f %10.1f %8.1f  %s" core "" $count $srams $low $high \
    [expr {$high - $low}] $slew $low_derated $high_derated [expr {$high_derated - $low_derated}] \
    [expr {!$held ? "not held" : $high - $low <= $skew_max ? "skew within $skew_max" : "skew over $skew_max"}]]
  puts $out $rule
  puts $out [format "Midpoint of the derated early and late arrival at each pin, as the flow's report and sign-off\
    take it: %.1f to %.1f ps, mean %.1f ps." \
    $middle_low $middle_high $middle_mean]
}
puts $out ""
puts $out "Earliest, latest and skew use the late arrival without derates. The derated (D.) columns take the\
  early arrival at 0.95 for the earliest and the late arrival at 1.05 for the latest, with no common-path credit."
puts $out ""
puts $out "Other clocks (ps)"
set rule [string repeat - 74]
puts $out $rule
puts $out [format "%-9s %5s %9s %9s %7s %7s %10s %10s %8s" Clock Pins Earliest Latest Skew Slew "D.earliest" "D.latest" "D.skew"]
puts $out $rule
foreach row $other_rows {
  lassign $row clock count - low high slew low_derated high_derated
  puts $out [format "%-9s %5d %9.1f %9.1f %7.1f %7.1f %10.1f %10.1f %8.1f" $clock $count $low $high [expr {$high - $low}] \
    $slew $low_derated $high_derated [expr {$high_derated - $low_derated}]]
}
puts $out $rule
if {[llength $enables]} {
  puts $out ""
  puts $out "Gate enable slack with the derates (ps)"
  set rule [string repeat - 120]
  puts $out $rule
  puts $out [format "%-8s %-5s %-38s %7s %7s  %-38s %7s" Gate Mode "Launch flop" Setup Hold "Worst register to the enable" Setup]
  puts $out $rule
  foreach row $enables {
    lassign $row region mode flop setup hold start worst
    puts $out [format "%-8s %-5s %-38s %7s %7s  %-38s %7s" $region $mode $flop \
      {*}[lmap value [list $setup $hold] {expr {$value eq "" ? "none" : [format %.1f $value]}}] \
      $start [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
  }
  puts $out $rule
}
if {[llength $leaf_rows]} {
  puts $out ""
  puts $out "Leaf gates in front of the SRAM clock pins (ps)"
  set rule [string repeat - 178]
  puts $out $rule
  puts $out [format "%-7s %-48s %-36s %7s %6s %9s %5s %9s %7s %10s %10s %7s  %s" Region "Leaf gate" SRAM Arrival Delay Insertion Slew \
    D.arrival D.delay D.earliest D.latest D.slew "Slew at most $sram_slew_max at TT"]
  puts $out $rule
  foreach row $leaf_rows {
    puts $out [format "%-7s %-48s %-36s %7.1f %6.1f %9.1f %5.1f %9.1f %7.1f %10.1f %10.1f %7.1f  %s" {*}$row]
  }
  puts $out $rule
  puts $out ""
  puts $out "Arrival is at the leaf gate's clock pin, delay from there to its gated clock, insertion and slew at the SRAM's\
    clock pin, all late and without derates. The derated (D.) columns take the late arrival at 1.05 for the gate, and\
    the early arrival at 0.95 and the late arrival at 1.05 at the SRAM clock pin."
}
if {[llength $leaf_enables]} {
  puts $out ""
  puts $out "Leaf gate enable slack with the derates (ps)"
  set rule [string repeat - 174]
  puts $out $rule
  puts $out [format "%-7s %-48s %-5s %7s  %-48s %7s  %s" Region "Leaf gate" Mode Setup "Worst setup from" Hold "Worst hold from"]
  puts $out $rule
  foreach row $leaf_enables {
    lassign $row gate mode setup setup_start hold hold_start
    set region [expr {[dict exists $leaf_regions $gate] ? [dict get $leaf_regions $gate] : "none"}]
    puts $out [format "%-7s %-48s %-5s %7s  %-48s %7s  %s" $region $gate $mode \
      [expr {$setup eq "" ? "none" : [format %.1f $setup]}] $setup_start \
      [expr {$hold eq "" ? "none" : [format %.1f $hold]}] $hold_start]
  }
  puts $out $rule
}
puts $out ""
foreach fault $faults {
  puts $out "Fault: $fault"
}
foreach miss $misses {
  puts $out "Miss: $miss"
}
if {$slew_held} {
  puts $out "Corner $corner: [llength $faults] faults, [llength $misses] misses, SRAM clock pin slew held, other targets not held at this corner"
} else {
  puts $out "Corner $corner: [llength $faults] faults, [llength $misses] misses[expr {$held ? "" : ", targets not held at this corner"}]"
}
puts $out ""
close $out

# Write the excerpt of the slow corner for the documents, from a clean
# reading only
proc list_row {out cells} {
  puts $out "   * - [lindex $cells 0]"
  foreach cell [lrange $cells 1 end] {
    puts $out [string trimright "     - $cell"]
  }
}
proc range {low high} {
  return [format "%.1f to %.1f" $low $high]
}
if {$excerpt_file ne "" && $domain ne "" && ![llength $faults]} {
  set out [open $excerpt_file w]
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out ""
  list_row $out {Region Pins "Trunk (ps)" "Trunk, derated (ps)" "Insertion (ps)" "Insertion, derated (ps)" \
    "Skew (ps)" "Skew, derated (ps)"}
  foreach row $region_rows {
    lassign $row region - count - low high - low_derated high_derated
    lassign [lsearch -index 0 -inline $trunk_rows $region] - - trunk_late trunk_early trunk_derated
    list_row $out [list $region $count [format %.1f $trunk_late] [range $trunk_early $trunk_derated] [range $low $high] \
      [range $low_derated $high_derated] [format %.1f [expr {$high - $low}]] [format %.1f [expr {$high_derated - $low_derated}]]]
  }
  lassign $domain count - low high - low_derated high_derated
  list_row $out [list "core domain" $count "" "" [range $low $high] [range $low_derated $high_derated] \
    [format %.1f [expr {$high - $low}]] [format %.1f [expr {$high_derated - $low_derated}]]]
  puts $out ""
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out ""
  list_row $out {Gate "Launch flop" "Setup slack (ps)" "Hold slack (ps)" "Worst setup slack to the enable (ps)"}
  foreach row $enables {
    lassign $row region mode flop setup hold start worst
    if {$mode eq "func"} {
      list_row $out [list $region "``$flop``" [format %.1f $setup] [format %.1f $hold] \
        "[format %.1f $worst], from ``$start``"]
    }
  }
  if {[llength $leaf_rows]} {
    puts $out ""
    puts $out ".. list-table::"
    puts $out "   :header-rows: 1"
    puts $out ""
    list_row $out {Region SRAM "Gate delay (ps)" "Insertion (ps)" "Insertion, derated (ps)" "Enable setup slack (ps)" \
      "Enable hold slack (ps)"}
    foreach row $leaf_rows {
      lassign $row region gate sram - delay insertion - - - early_derated late_derated
      lassign [lsearch -inline -exact -index 0 [lsearch -all -inline -index 1 $leaf_enables func] $gate] - - setup - hold
      list_row $out [list $region "``$sram``" [format %.1f $delay] [format %.1f $insertion] [range $early_derated $late_derated] \
        [format %.1f $setup] [format %.1f $hold]]
    }
  }
  close $out
  progress "excerpt in $excerpt_file"
}

# Give the verdict of this corner
foreach fault $faults {
  progress "fault: $fault"
}
foreach miss $misses {
  progress "miss: $miss"
}
progress "table in $table_file"
if {[llength $faults] || [llength $misses]} {
  progress "FAIL, [llength $faults] faults and [llength $misses] misses"
  exit 1
}
progress "done"
