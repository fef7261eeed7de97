# Finfoot-SSC release 1.2 sign-off configuration: leakage and power recovery,
# threshold swaps and downsizing on the routed database of release 1.1
include = "signoff/finfoot_ssc_eco2.limits.toml"
name = "finfoot_ssc_eco2"
design = "build/eco/design.json"

# Layout views
[files]
# Release 1.1's synthesized netlist of the change (1.0's synthesis with the
# patched RTL's cones in place), which the power recovery keeps: it changes
# thresholds and sizes only
synth = "build/eco/synth/finfoot_ssc_eco.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

# SRAM macros of the kit
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Modes: functional, and scan shift with the regional gates held open
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement; the scan outputs are tied low in the RTL"

# Clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset input asserts the core reset synchronizer at once and is released on its second edge"

[[crossing]]
scheme = "reset"
from = ["bcn_rst_n"]
to = ["u_bcn_reset.stage1", "u_bcn_reset.stage2"]
modes = ["func"]
reason = "the beacon reset input asserts the beacon reset synchronizer at once and is released on its second edge"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "the APB reset input asserts the APB reset synchronizer at once and is released on its second edge"

[[crossing]]
scheme = "reset"
from = ["u_bcn_reset.stage2", "u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronized beacon reset reaches the core, and the synchronized core reset the APB bridge, each through a two-stage synchronizer of the receiving domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "bcn_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset asserts its domain's synchronous resets through the clear of its synchronizer's last stage, without a clock; the input stays low for its minimum length (48 core, 4 beacon or 4 APB cycles), so every register settles to its reset value, and the release is synchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_bcn_rx.rec_req", "u_bcn_rx.start_level", "u_bcn_rx.bad_toggle", "u_bcn_rx.overrun_toggle"]
reason = "beacon record request, beacon-start level and error toggles, each into a two-stage core synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bcn_cross.rec_ack"]
reason = "record acknowledge of the four-phase handshake into a two-stage beacon synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regfile.ack"]
reason = "request and acknowledge of the APB four-phase handshake, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_bcn_rx.rec_time"]
to = ["u_bcn_cross.rec_time"]
reason = "the beacon record is held from the request until the acknowledge returns, and the core captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write", "u_apb_bridge.addr", "u_apb_bridge.wdata"]
to = ["u_regfile.write_q", "u_regfile.addr_q", "u_regfile.wdata_q"]
reason = "the APB access is held from the request until the acknowledge returns, and the core captures it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.rdata", "u_regfile.err"]
to = ["u_apb_bridge.apb_prdata_q", "u_apb_bridge.apb_pslverr_q"]
reason = "read data and error are held from the acknowledge until the request falls, and the bridge captures them only after the synchronized acknowledge"

# Activity for power from the sustained workload run
[power]
workload = "test=workload"

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word-aligned, so the byte address bits are ignored, as the interface guide states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access in the setup phase on apb_psel, and apb_pready can rise only after the core's handshake, several APB cycles later, so the access phase needs no separate qualifier"

# Hand-off views of release 1.2, against a fresh make handoff on its database
[[rebuilt]]
committed = "handoff/1.2/finfoot_ssc.lef"
built = "build/eco2/handoff/finfoot_ssc.lef"

[[rebuilt]]
committed = "handoff/1.2/finfoot_ssc_ss.lib"
built = "build/eco2/handoff/finfoot_ssc_ss.lib"

[[rebuilt]]
committed = "handoff/1.2/finfoot_ssc_ff.lib"
built = "build/eco2/handoff/finfoot_ssc_ff.lib"

[[rebuilt]]
committed = "handoff/1.2/finfoot_ssc_clock.rpt"
built = "build/eco2/handoff/finfoot_ssc_clock.rpt"

# Goals of the recovery, set from the plan's estimates (section "Power
# recovery of release 1.2") before the ECO ran. Release 1.1's release run
# read 119.856 mW and 3.208 mW of leakage at TT. The threshold candidates
# with 30 ps or more above the recovery margin are expected to save 0.038 mW
# of leakage and 0.073 mW of internal power at TT, the downsizing about
# 0.05 mW; each power goal asks for half the expected saving. Every change
# is in place: nothing is added, removed, moved or routed again, and at most
# the 10,297 SLVT and LVT candidates above the margin and the 516 cells with
# a smaller size that keeps their routed landings change.
[[goal]]
figure = "power_mw"
max = 119.77

[[goal]]
figure = "leakage_power_mw"
max = 3.189

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10813

[[goal]]
figure = "nets_rerouted"
max = 0


# The recovery keeps release 1.1's ports, pins, pin order, outline, clock
# tree, placement and logic: cells change threshold or size in place, and
# nothing is added, removed, moved or routed again.
[frozen]
start = "build/eco/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "the power recovery only swaps cells to a higher threshold or a smaller size of the same function, in place"
