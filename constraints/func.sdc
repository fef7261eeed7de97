# Functional mode constraints

# Clocks
set core_period 711.111
set bcn_period 3200
set apb_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name bcn_clk -period $bcn_period [get_ports bcn_clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode is tied low in functional use, so every clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]
# Scan enable is tied low in functional use, so every scan flop takes its data input
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Neighbours' drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bcn_outside [at_mean_arrival bcn_clk]
set apb_outside [at_mean_arrival apb_pclk]

# SerDes lanes
set serdes_inputs [get_ports {sd_tx_ready* sd_rx_data* sd_rx_valid*}]
set serdes_outputs [get_ports {sd_tx_data* sd_tx_valid* sd_rx_ready*}]
set_input_delay {*}$core_outside -max 250 $serdes_inputs
set_input_delay {*}$core_outside -min 0 $serdes_inputs
set_output_delay {*}$core_outside -max 250 $serdes_outputs
set_output_delay {*}$core_outside -min 0 $serdes_outputs

# Host streams
set host_inputs [get_ports {host_tx_data* host_tx_peer* host_tx_last* host_tx_valid* host_rx_ready*}]
set host_outputs [get_ports {host_tx_ready* host_rx_data* host_rx_peer* host_rx_last* host_rx_valid*}]
set_input_delay {*}$core_outside -max 320 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 320 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Time of day
set tod_outputs [get_ports {tod_time* tod_slot_strobe tod_locked}]
set_output_delay {*}$core_outside -max 390 $tod_outputs
set_output_delay {*}$core_outside -min 0 $tod_outputs

# Beacon
set beacon_inputs [get_ports {bcn_data* bcn_valid}]
set_input_delay {*}$bcn_outside -max 1300 $beacon_inputs
set_input_delay {*}$bcn_outside -min 0 $beacon_inputs

# Configuration bus
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports on each chain's own clock, 30% of its period
# The last two chains hold the beacon and APB registers, the others the core's.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains - 2} {
    set outside $bcn_outside
    set budget [expr {0.3 * $bcn_period}]
  } elseif {$chain == $chains - 1} {
    set outside $apb_outside
    set budget [expr {0.3 * $apb_period}]
  } else {
    set outside $core_outside
    set budget [expr {0.3 * $core_period}]
  }
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# A reset input asserts without a clock and is released through its domain's
# synchronizer, so it is bounded to one period of that domain and has no hold
# check.

# Core reset reaches its synchronizer and the port gates within a core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Core reset has no hold check, because it asserts without a clock
set_false_path -hold -from [get_ports core_rst_n]
# Beacon reset reaches its synchronizer within a beacon cycle
set_max_delay $bcn_period -ignore_clock_latency -from [get_ports bcn_rst_n]
# Beacon reset has no hold check, because it asserts without a clock
set_false_path -hold -from [get_ports bcn_rst_n]
# APB reset reaches its synchronizer within an APB cycle
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
# APB reset has no hold check, because it asserts without a clock
set_false_path -hold -from [get_ports apb_presetn]

# Clock crossings
# The three clocks are unrelated. Each crossing is bounded by one period of
# the capturing clock, which keeps the bits of a handshake's held data within
# one cycle of each other, and none has a hold check.

# Beacon record settles within a core cycle, before its request leaves the synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks bcn_clk] -to [get_clocks core_clk]
# Beacon to core has no hold check between unrelated clocks
set_false_path -hold -from [get_clocks bcn_clk] -to [get_clocks core_clk]
# Record acknowledge reaches the beacon synchronizer within a beacon cycle
set_max_delay $bcn_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bcn_clk]
# Core to beacon has no hold check between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bcn_clk]
# APB address and write data settle within a core cycle, before the request leaves the synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# APB to core has no hold check between unrelated clocks
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Read data settles within an APB cycle, before the acknowledge leaves the APB synchronizer
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Core to APB has no hold check between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
