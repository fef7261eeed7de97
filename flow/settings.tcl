# Layout settings

# Design
set design finfoot_ssc

# Folder of the two modes' constraints: the project's own, or a speed
# grade's copy with its core period
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set lanes 4

# Floorplan: die and core in um, sized by a trial route for 62% utilization
# over the core less the keep-out (run record "Outline for 62% utilization")
set die_width 265.0
set die_height 166.0
set core_margin 1.08
set site asap7sc7p5t

# PLL keep-out at the northeast corner
set keepout_size 30.0

# Macro arrangement: channels face the SRAM pins, gaps lie between their backs
set macro_band_height 84.0
set lane_channel 12.0
set lane_gap 4.0
set table_channel 6.0
set table_gap 4.0
set macro_halo 1.0

# Gap between stacked SRAMs, one row, so their supply pins and obstructions
# keep the M4 spacing (run record "First routed layout")
set macro_stack_gap 0.27

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_length 0.5
set clock_pin_gap 2.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
set min_routing_layer M1
set max_routing_layer M7
set min_signal_layer M2

# Power grid
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8

# Scan
set max_chain_length 1000

# Placement
set place_density 0.62
set place_seed 1

# Clock trunk: cells of the stage under the pin, of the spine's corner and
# centre and of the two branch points, and its layers. The corner stage,
# which drives the longest wire, is SLVT, to bring the gates' arrival from
# 166 to about 159 ps at SS and the latest pin's derated insertion under
# 380 ps (run record "Hold margin and insertion").
set trunk_entry_cell BUFx12f_ASAP7_75t_L
set trunk_corner_cell BUFx10_ASAP7_75t_SL
set trunk_centre_cell BUFx16f_ASAP7_75t_L
set trunk_branch_cell BUFx16f_ASAP7_75t_L
set trunk_layers M6-M7

# Clock trunk rule in um. The kit's width table on M6 and M7 allows 0.032,
# 0.16, 0.288 um and wider, so the router refuses twice the least width
# (0.064 um) and writes such a rule at the least width. The rule takes
# 0.16 um, the first width above it, and twice the 0.072 um spacing that
# the kit asks of a wire that wide.
set trunk_rule_width 0.16
set trunk_rule_spacing 0.144

# Local trees: cells, the window in ps that every region's mean insertion
# keeps to at the slow corner, the cell that drives the ungated region's
# tree, and the cells that delay an early region.
# BUFx4 and BUFx6f are left out, because a BUFx6f at a branch of lane 0's
# tree drove 34 fF at 66 ps of slew and clocked the latest pin.
set tree_cells {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_window 6.0
set control_root_cell BUFx12f_ASAP7_75t_SL
set delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# Leaf clock gates of revision 2, one in front of each SRAM's clock pin. The
# RTL names the kit's ICGx2, whose drive gives a macro clock pin (25 fF)
# 117 ps of slew at TT and 110 ps of delay at SS (RVT). The layout gives each
# the ICGx8DC in LVT: about 28 ps of slew at TT and 36 ps of delay at SS on
# that load, from the kit's tables (plan, section "Revision 2"). Each goes
# on the free site nearest its macro's clock pin, this far out from the
# macro's edge, in um.
set leaf_gate_cell ICGx8DC_ASAP7_75t_L
set leaf_gate_offset 1.5

# Repair after the tree, in ps
set setup_margin 5.0
set hold_margin 5.0

# ECO rounds on the routed design, in ps. A round repairs hold to 8 ps,
# because the routed hold buffers' wires read up to 4.6 ps worse extracted
# than estimated, and another round follows while any scene keeps under
# 6 ps, 1 ps above the target for the sign-off's own extraction.
set eco_hold_margin 8.0
set eco_hold_target 6.0

# Timing as sign-off reads it. The speed grade (SIGNOFF_TIMING set) takes
# its parasitics from the open extractor with the kit's via resistance, and
# reads the constraints again after each SPEF, so that the port budgets
# count from the register nearest the mean arrival on the extracted wires.
# On the grade's first layout the router's extraction read long and input
# port paths up to 13 ps kinder than sign-off, and a reference register
# chosen before extraction read a hold path at FF 5.5 ps worse. Releases
# 1.0 to 2.0 keep the router's extraction and reading order, so that they
# rebuild to the same layouts.
set signoff_timing [expr {[info exists ::env(SIGNOFF_TIMING)] && $::env(SIGNOFF_TIMING)}]

# Input buffers after repair. Setup repair can fold a port's input buffer
# into the logic behind it, which sign-off's electrical check fails
# (host_tx_valid[3] in the grade's first layout). With KEEP_INPUT_BUFFERS
# set, the stages put a buffer back after each repair.
set keep_input_buffers [expr {[info exists ::env(KEEP_INPUT_BUFFERS)] && $::env(KEEP_INPUT_BUFFERS)}]
set input_buffer_cell BUFx4_ASAP7_75t_R

# Revision 2's rounds after its threshold recovery repair setup to 15 ps.
# With the 5 ps above, sign-off read -1.2 ps on the port path from
# host_tx_valid[1] to host_tx_ready_q, where the flow read 8.4 ps.
set recovered_setup_margin 15.0

# Fill: decap and filler cells of every threshold, since a gap takes the
# implant of its neighbours. The decaps, up to 22 sites wide, keep the count
# of fill instances down; fillers take the last one and two sites.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
