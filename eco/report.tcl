# Clock arrival at the change's new flops

set platform $::env(PLATFORM_DIR)
set corner $::env(ECO_CORNER)

# Read this corner's views alone, the database and its parasitics
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# Compare each new flop with the other flops on its leaf net
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![string match u_regfile.cfg_gate_hold* [$inst getName]]} {
    continue
  }
  incr count
  set net [[$inst findITerm CLK] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend others [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  puts [format "eco report %s: %s on %s, clock arrival %.1f ps; %d other sinks of the net arrive at %.1f to %.1f ps" \
    $corner [$inst getName] [$net getName] $arrival [llength $others] \
    [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
}
if {$count != 4} {
  error "eco report: $count new flops, 4 expected"
}
