# Scan check

source flow/settings.tcl
source flow/libraries.tcl

set database $::env(SCAN_DB)
puts "check scan: reading $database"
read_db $database

set block [ord::get_db_block]
set passed 0
set failed 0

# Record one check's outcome
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# Leave synchronizer first stages and reset synchronizer flops out of the
# chains. A first stage samples an asynchronous input, so it would capture an
# unknown value, and the reset synchronizers' flops have no scan twin.
proc exempt {name} {
  expr {[regexp {(^|\.)stage1\$} $name] || [regexp {^u_(core|bcn|apb)_reset\.} $name]}
}

# Follow a net's loads past buffers and inverters. Return each load with the
# inversions passed.
proc loads_of {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
          }
        }
      } else {
        lappend found [list pin $iterm $inversions]
      }
    }
  }
  return $found
}

# Name the port behind a pin's net past buffers, with the inversions passed
proc source_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return [list none $inversions]
    }
    incr inversions [is_inverter $driver]
    set net NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return [list none $inversions]
}

# Trace every chain from its scan input to its scan output
set on_chain [dict create]
set link_faults {}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$length <= 20000} {
    set next {}
    set out_port 0
    foreach load [loads_of $net] {
      lassign $load kind object inversions
      if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
        set out_port 1
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        lappend next [$object getInst]
      }
    }
    if {[llength $next] > 1} {
      lappend link_faults "chain $chain forks after $length flops into [llength $next] scan inputs"
    }
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend link_faults "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend link_faults "chain $chain stops at [$flop getName], whose output is open"
      break
    }
  }
  puts [format "check scan: chain %2d %4d flops%s" $chain $length [expr {$out_port ? "" : ", no scan output"}]]
}
puts "check scan: $chains chains, [dict size $on_chain] flops on them"
verdict chain_links [expr {$chains > 0 && [llength $link_faults] == 0}] \
  "[expr {[llength $link_faults] ? [lindex $link_faults 0] : "$chains chains, each a single line of scan flops"}]"

# Every register but the exempt ones is a scan flop on a chain
set left_off {}
set exempt_count 0
set exempt_faults {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set scan [string match SDF* [$master getName]]
  if {[exempt $name]} {
    incr exempt_count
    if {$scan || [dict exists $on_chain $name]} {
      lappend exempt_faults "$name ([$master getName]) is a scan flop or on a chain"
    }
  } elseif {!$scan || ![dict exists $on_chain $name]} {
    lappend left_off "$name ([$master getName])"
  }
}
verdict flops_on_chains [expr {[llength $left_off] == 0}] \
  "[expr {[llength $left_off] ? "[llength $left_off] registers on no chain, first [lindex $left_off 0]" : "every register is on a chain but $exempt_count synchronizer flops"}]"
verdict synchronizers_off_chains [expr {$exempt_count > 0 && [llength $exempt_faults] == 0}] \
  "[expr {[llength $exempt_faults] ? [lindex $exempt_faults 0] : "$exempt_count synchronizer first stages and reset synchronizer flops, plain and on no chain"}]"

# Scan enable to every scan flop, and test mode to every clock gate, from their ports
set enable_faults {}
set gate_faults {}
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lassign [source_port [$inst findITerm SE]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
      lappend enable_faults "[$inst getName] takes SE from $port"
    }
  } elseif {[string match ICG* $master_name]} {
    incr gates
    lassign [source_port [$inst findITerm SE]] port inversions
    if {$port ne "test_mode" || $inversions % 2} {
      lappend gate_faults "[$inst getName] takes its test enable from $port"
    }
  }
}
verdict scan_enable [expr {[llength $enable_faults] == 0}] \
  "[expr {[llength $enable_faults] ? "[llength $enable_faults] faults, first [lindex $enable_faults 0]" : "every scan flop's SE follows scan_en through buffers"}]"
verdict gate_test_enable [expr {$gates > 0 && [llength $gate_faults] == 0}] \
  "[expr {[llength $gate_faults] ? [lindex $gate_faults 0] : "$gates clock gates held open by test_mode"}]"

puts "check scan: chain count, length, clock root and scan output are held by check-floorplan"
puts "$passed passed, $failed failed"
if {$failed} {
  puts "CHECK SCAN FAIL"
  exit 1
}
puts "CHECK SCAN PASS"
