# Kit views at the slow corner

set platform $::env(PLATFORM_DIR)

# Technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# Slow corner timing, LVT first for the units
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Extract the routed wires into a SPEF, by the open extractor where the
# settings ask for it. That one reads the layout from a DEF of its own.
proc extract_wires {spef} {
  if {!$::signoff_timing} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    return
  }
  set def [file rootname $spef].extract.def
  write_def $def
  set log [file rootname $spef].extract.log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >& $log}]} {
    error "extract: the open extractor failed, see $log"
  }
  if {![file exists $spef]} {
    error "extract: no $spef, see $log"
  }
  file delete $def
  puts "extract: $spef by the open extractor"
}

# Read a SPEF, then the constraints again where the settings ask for it,
# because the port budgets' reference register depends on the wires
proc read_wires {spef} {
  read_spef $spef
  if {$::signoff_timing} {
    read_constraints_after_tree
  }
}

# Put a buffer back between each input port and logic that repair left on
# it, where the settings ask for it. Clock inputs keep their trees.
proc keep_input_buffers {} {
  if {!$::keep_input_buffers} {
    return
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $::input_buffer_cell -net [get_nets [$net getName]] -buffer_name input_kept
      puts "input buffers: [$bterm getName] buffered again"
      incr count
    }
  }
  puts "input buffers: $count ports buffered again"
}
