# Cell classes of the power recovery (release 1.2): the cells that it may not
# touch, each cell's threshold and region, and the masters one step up.

# Threshold of a kit cell from its master's name, or "" for SRAMs and others
proc cell_vt {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    return [dict get {SL SLVT L LVT R RVT} $vt]
  }
  return ""
}

# Fill, decap, tap and boundary cells carry no logic
proc is_fill {master_name} {
  return [regexp {^(DECAP|FILLER|TAPCELL)} $master_name]
}

# The master one threshold higher with the same function, size and
# footprint, or "" at RVT
proc vt_step_up {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> stem vt]} {
    return ""
  }
  set next [dict get {SL L L R} $vt]
  set master [[ord::get_db] findMaster $stem$next]
  if {$master eq "NULL"} {
    return ""
  }
  return $stem$next
}

# A clock pin of a register or SRAM ends the clock network
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {$pin eq "CLK" && ![string match ICG* [$master getName]]}]
}

# Clock network: every cell and net from the clock ports to the registers'
# and SRAMs' clock pins, through the trunk, the regional and local clock
# gates, the ungated stage and every tree buffer. Returns a dict with the
# keys cells and nets, each a dict of names.
proc clock_network {ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets [dict create]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "clock network: no port $port"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [is_clock_sink $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # A clock gate's enable and test enable are data; its clock goes on
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [dict create cells $cells nets $nets]
}

# Regional clock gates: the four lanes' and the tables'
proc regional_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(g_lane_gate\\?\[\d+\\?\]\.u_gate|u_tables_gate)\.u_icg$} [$inst getName]]} {
      lappend gates [$inst getName]
    }
  }
  return [lsort $gates]
}

# Gate-enable paths: every cell in the fan-in of a regional gate's enable
# back to its registers, and every cell that loads a net of those paths, so
# that neither their delays nor their loads change
proc gate_enable_cells {gates} {
  set block [ord::get_db_block]
  set cells [dict create]
  set queue {}
  foreach gate $gates {
    set iterm [[$block findInst $gate] findITerm ENA]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "gate enable: no enable net on $gate"
    }
    lappend queue [$iterm getNet]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      dict set cells [$inst getName] 1
      # A register starts the path
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  # Side loads of the nets on those paths
  foreach name [dict keys $seen] {
    foreach load [[$block findNet $name] getITerms] {
      dict set cells [[$load getInst] getName] 1
    }
  }
  return $cells
}

# Synchronizer registers: the two stages of every synchronizer
proc synchronizer_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {\.stage[12]\$} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      dict set cells [$inst getName] 1
    }
  }
  return $cells
}

# Region of a cell from its centre: control, tables or laneN
proc cell_region {inst regions} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict for {name bounds} $regions {
    lassign $bounds x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1} {
      return $name
    }
  }
  return control
}

# Worst slack of each scene and side, and of each regional gate's enable, on
# the SDC's own derates
proc margins {} {
  global scenes
  set block [ord::get_db_block]
  set result [dict create]
  foreach scene $scenes {
    dict set result setup_$scene [lindex [scene_slack $scene max] 0]
    dict set result hold_$scene [lindex [scene_slack $scene min] 0]
  }
  foreach gate [regional_gates] {
    set pin [sta::db_to_sta_pin [[$block findInst $gate] findITerm ENA]]
    dict set result "enable_setup $gate" [get_property $pin slack_max]
    dict set result "enable_hold $gate" [get_property $pin slack_min]
  }
  return $result
}


# Cells that drive or load a pin over its slew or capacitance limit in any
# scene, as names without escapes; the recovery session tightens the slew
# limit by the electrical margin
proc electrical_cells {} {
  set block [ord::get_db_block]
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
  set cells [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst pin]} {
      continue
    }
    dict set cells $inst 1
    # The driver of a load pin over its limit
    set db_inst [$block findInst [string map {[ \\[ ] \\]} $inst]]
    if {$db_inst eq "NULL"} {
      error "power: no cell $inst in the database"
    }
    set iterm [$db_inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set cells [string map {\\ {}} [[$other getInst] getName]] 1
        }
      }
    }
  }
  return $cells
}
