# Placement

source flow/settings.tcl
source flow/libraries.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir
read_db $pnr_dir/3_pdn.odb
source flow/timing.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock M4-$max_routing_layer

# Clock gates at their regions' centres
source flow/clock_gates.tcl

# Rough placement, then scan chains by location
global_placement -density $place_density -random_seed $place_seed
source flow/scan_stitch.tcl

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair on placement wires, then legal rows
repair_timing -setup
keep_input_buffers
detailed_placement
improve_placement
check_placement -verbose

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $report_dir/4_place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/4_place_paths.txt
report_checks -path_delay max -to [get_pins *u_icg/ENA] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -to [get_pins {g_lane_gate*3*u_icg/ENA}] -digits 1 > $report_dir/4_place_gate_enable.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.txt

write_db $pnr_dir/4_place.odb
write_def $pnr_dir/4_place.def
