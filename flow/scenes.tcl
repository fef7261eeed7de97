# Timing in both modes at the slow and fast corners

source flow/timing.tcl

# Views of each corner, SRAMs in both
proc corner_views {corner} {
  global platform
  set views {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend views [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  return [concat $views $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib]
}
foreach view [lrange [corner_views FF] 0 end-2] {
  read_liberty $view
}

# Read both modes' constraints. The functional mode leaves the test controls
# free, as flow/timing.tcl does, so that shift paths are repaired too.
proc read_constraints {} {
  read_sdc -mode func $::sdc_dir/func.sdc
  set_mode func
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  read_sdc -mode scan $::sdc_dir/scan.sdc
}
read_constraints

# Scenes, slow first
set scenes {func_ss func_ff scan_ss scan_ff}
foreach scene $scenes {
  lassign [split $scene _] mode corner
  define_scene $scene -mode $mode -liberty [corner_views [string toupper $corner]]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Port budgets count from the tree's mean arrival once it stands
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  foreach mode {func scan} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Worst slack, total negative slack and failing ends of one scene and side
proc scene_slack {scene side} {
  with_output_to_variable report [list report_checks -scenes $scene -path_delay $side -format slack_only -digits 3]
  set worst ""
  foreach line [split $report \n] {
    if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack] && ![string match Group* $line]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  if {$worst eq ""} {
    error "timing: no $side path in $scene"
  }
  with_output_to_variable report [list report_checks -scenes $scene -path_delay $side -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3]
  set total 0.0
  set ends 0
  foreach line [split $report \n] {
    if {[regexp {\s(-[0-9.]+) \(VIOLATED\)$} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr ends
    }
  }
  return [list $worst $total $ends]
}

# Print setup and hold of every scene, one line each
proc report_scenes {stage} {
  global scenes
  foreach scene $scenes {
    lassign [scene_slack $scene max] setup_worst setup_total setup_ends
    lassign [scene_slack $scene min] hold_worst hold_total hold_ends
    puts [format "timing %s %-8s setup %7.1f ps, TNS %9.1f ps, %5d ends; hold %7.1f ps, TNS %9.1f ps, %5d ends" \
      $stage $scene $setup_worst $setup_total $setup_ends $hold_worst $hold_total $hold_ends]
  }
}

# Print the slack of the lane 3 gate enable, the longest enable path: the
# worst clocked path and the worst from the reset input
proc report_gate_enable {stage} {
  set pin [get_pins {g_lane_gate[3].u_gate.u_icg/ENA}]
  foreach group {core_clk {path delay}} {
    with_output_to_variable report [list report_checks -path_delay max -to $pin -path_group $group -digits 1]
    if {![regexp {Startpoint: (\S+)} $report -> start] || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
      error "gate enable: no path of group $group to the lane 3 gate's enable"
    }
    puts "gate enable $stage: g_lane_gate\[3\].u_gate.u_icg/ENA slack $slack ps from $start"
  }
}
