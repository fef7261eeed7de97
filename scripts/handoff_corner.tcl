# Routed design at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set parasitics $::env(HANDOFF_SPEF)
set work_dir $::env(HANDOFF_WORK)

# Technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# Load only this corner's cell views, LVT first for the units. With a second
# corner loaded, timing views take the slow clock-to-output at the fast one.
set views {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*.lib*]]
    if {![llength $found]} {
      error "no $group $vt view at corner $corner in $platform/lib/NLDM"
    }
    lappend views [lindex $found 0]
  }
}
foreach view $views {
  read_liberty $view
}

# SRAMs have a typical view only, the same at every corner
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Routed database and its parasitics
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    error "missing input $file"
  }
}
read_db $database
read_spef $parasitics
file mkdir $work_dir

# Write the worst setup and hold slack of each port in each path group, one
# Tcl list a line: port, side, group, slack in ps
proc write_port_slacks {file} {
  set names [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]]
  set channel [open $file w]
  foreach name $names {
    set port [get_ports $name]
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      with_output_to_variable text [list report_checks $through $port -path_delay $side -format slack_only -digits 4]
      foreach line [split $text \n] {
        if {[regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
          puts $channel [list $name $side $group $slack]
        }
      }
    }
  }
  close $channel
}

# Read a file of such lines
proc read_port_slacks {file} {
  set channel [open $file]
  set slacks {}
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name side group slack
    dict set slacks [list $name $side $group] $slack
  }
  close $channel
  return $slacks
}
