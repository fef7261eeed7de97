# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Name the region of each clock net from the cell or port that drives it
proc clock_region {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {$name eq "u_free_stage.u_buf"} {
      return control
    }
    if {$name eq "u_tables_gate.u_icg"} {
      return tables
    }
    if {[regexp {^g_lane_gate\\?\[(\d+)\\?\]\.u_gate\.u_icg$} $name -> lane]} {
      return lane$lane
    }
    error "scan stitch: clock net [$net getName] is driven by $name"
  }
  error "scan stitch: clock net [$net getName] has no driver"
}

# Sort the scan flops into regions
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set region [clock_region [[$inst findITerm CLK] getNet]]
  dict lappend flops $region $inst
}
foreach region [dict keys $flops] {
  puts "scan stitch: $region has [llength [dict get $flops $region]] scan flops"
}

# One chain each for the beacon and APB domains, the last two; the core's
# regions share the others in proportion to their flops
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set core_chains [expr {$chains - 2}]
foreach clock {bcn_clk apb_pclk} {
  if {[llength [dict get $flops $clock]] > $max_chain_length} {
    error "scan stitch: $clock has more than $max_chain_length flops"
  }
}
set core_regions [lsort [lsearch -all -inline -not -regexp [dict keys $flops] {^(bcn_clk|apb_pclk)$}]]
set core_flops 0
foreach region $core_regions {
  incr core_flops [llength [dict get $flops $region]]
}
set length [expr {($core_flops + $core_chains - 1) / $core_chains}]
while 1 {
  set needed 0
  foreach region $core_regions {
    incr needed [expr {([llength [dict get $flops $region]] + $length - 1) / $length}]
  }
  if {$needed <= $core_chains} {
    break
  }
  incr length
}
if {$length > $max_chain_length} {
  error "scan stitch: $core_flops core flops need chains of $length, over $max_chain_length; raise SCAN_CHAINS"
}

# Hand the spare chains to the regions with the longest chains
set shares [dict create]
foreach region $core_regions {
  dict set shares $region [expr {([llength [dict get $flops $region]] + $length - 1) / $length}]
}
while {$needed < $core_chains} {
  set longest ""
  set longest_length 0
  foreach region $core_regions {
    set region_length [expr {double([llength [dict get $flops $region]]) / [dict get $shares $region]}]
    if {$region_length > $longest_length} {
      set longest $region
      set longest_length $region_length
    }
  }
  dict incr shares $longest
  incr needed
}

# Order a region's flops along a serpentine of horizontal stripes
proc serpentine {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $stripe)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {lindex $entry 3}]
}

# Connect a chain: scan input, each flop's output to the next flop's scan
# input, the last flop's output through a buffer to the scan output
proc stitch_chain {chain insts} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # Replace the constant driver of the scan output
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dangling $driver
    }
  }
  # Gate the scan output with scan_en, so it stays low in functional mode as in the RTL
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $port_net
}

# Remove a cell whose outputs drive nothing, and the tie cells behind it
proc remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_dangling [[lindex [$net getITerms] 0] getInst]
    }
  }
}

# Stitch the core regions, then the beacon and APB chains
set stripe [expr {round(5.0 * $dbu)}]
set chain 0
set report {}
foreach region $core_regions {
  set ordered [serpentine [dict get $flops $region] $stripe]
  set parts [dict get $shares $region]
  set count [llength $ordered]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {($part * $count) / $parts}]
    set last [expr {(($part + 1) * $count) / $parts - 1}]
    stitch_chain $chain [lrange $ordered $first $last]
    lappend report [list $chain $region [expr {$last - $first + 1}]]
    incr chain
  }
}
foreach clock {bcn_clk apb_pclk} {
  set ordered [serpentine [dict get $flops $clock] $stripe]
  stitch_chain $chain $ordered
  lappend report [list $chain $clock [llength $ordered]]
  incr chain
}
foreach line $report {
  puts [format "scan stitch: chain %2d %-9s %4d flops" {*}$line]
}

# Check that every scan flop has its scan input
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan stitch: [$inst getName] has no scan input"
  }
}
