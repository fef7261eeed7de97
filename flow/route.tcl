# Global and detailed routing with repair

source flow/settings.tcl
source flow/libraries.tcl
source flow/hooks.tcl
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports
file mkdir $report_dir
read_db $pnr_dir/5_cts.odb
source flow/scenes.tcl
source flow/clock_report.tcl
read_constraints_after_tree

# Signal layers, and the trunk's layers for clock nets between buffers
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $trunk_layers
hook trunk_layers

# Global route, which stops on overflow
global_route -verbose -congestion_report_file $report_dir/6_route_congestion.rpt
estimate_parasitics -global_routing
report_scenes global_route

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
keep_input_buffers
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes global_route_repaired

# Detailed route on the signal layers
detailed_route -output_drc $report_dir/6_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_routing_layer
write_db $pnr_dir/6_route.odb

# Timing on extracted wires, clocks and the lane 3 gate enable. Extraction
# comes after the database is written, because it drops the router's patches.
extract_wires $pnr_dir/6_route.spef
read_wires $pnr_dir/6_route.spef
report_design_area
report_scenes route
report_gate_enable route
report_clocks route $report_dir/6_route_clocks.txt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $report_dir/6_route_ends.txt
report_checks -path_delay min -group_path_count 40 -format end -digits 1 > $report_dir/6_route_hold_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded -digits 1 > $report_dir/6_route_paths.txt
report_checks -path_delay max -to [get_pins {g_lane_gate*3*u_icg/ENA}] -format full_clock_expanded -digits 1 > $report_dir/6_route_gate_enable.txt
report_checks -path_delay max -to [get_pins *u_icg/ENA] -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_route_electrical.txt
