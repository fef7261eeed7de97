# Endpoints under a slack bound, with their startpoints, at SS in the functional mode

source flow/settings.tcl
source flow/libraries.tcl
set pnr_dir $::env(PNR_DIR)
read_db $::env(ENDS_DB)
source flow/scenes.tcl

# Time behind the built tree, as the flow does after it, on extracted
# wires where a SPEF is given
if {[info exists ::env(ENDS_SPEF)]} {
  read_spef $::env(ENDS_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(ENDS_TREE)} {
  read_constraints_after_tree
}

# List every failing or near endpoint with the worst path to it
set bound $::env(ENDS_BOUND)
set paths [find_timing_paths -scenes func_ss -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]

# Add every clock gate's enable, whatever its slack
set gates [find_timing_paths -scenes func_ss -path_delay max -to [get_pins -hierarchical *u_icg/ENA] \
  -group_path_count 1000 -endpoint_path_count 1]
set out [open $::env(ENDS_FILE) w]
foreach path [concat $paths $gates] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.1f %s %s" [get_property $path slack] $start $end]
}
close $out
puts "trial ends: [llength $paths] endpoints under $bound ps and [llength $gates] gate enables at func_ss written to $::env(ENDS_FILE)"
