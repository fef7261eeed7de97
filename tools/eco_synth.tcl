# Synthesis at the slow corner, for an ECO

set platform $::env(PLATFORM_DIR)
set rtl_files $::env(SYNTH_RTL)
set sdc_file $::env(SYNTH_SDC)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set_thread_count $::env(THREADS)

# Read LVT, the base, first: the first library gives the units
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set matches [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    read_liberty [lindex [lsort $matches] 0]
  }
}

# Read the SRAM views last, since their time unit differs
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Read the layers and cell sizes for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
source $platform/setRC.tcl

# Bar the platform's congested cells, the scan and gate cells that the layout
# inserts, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}

# Read the design, with any parameter that the make call sets
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top finfoot_ssc {*}$parameters {*}$rtl_files

# Keep every register of the source under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build as an earlier run did where the logic is the same, so that the
# unchanged logic keeps its form in the ECO and proofs against the layout
# stay short. Without a choices file the build is the plain one, whose
# choices are written for a later run.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $report_dir/stages {*}$like
if {![llength $like]} {
  report_choices > $report_dir/choices.txt
}
report_results
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_estimate > $report_dir/estimate.txt
write_netlist $netlist
