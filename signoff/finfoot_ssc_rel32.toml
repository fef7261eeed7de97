# Finfoot-SSC release 3.2 sign-off configuration: release 3.1 with the mend
# of a correction of 0 that counted as an unlocked difference, laid out anew
# from the RTL at the grade's limits
include = "signoff/finfoot_ssc_100g.limits.toml"
name = "finfoot_ssc_rel32"
design = "build/rel32/design.json"

# Layout views
[files]
synth = "build/rel32/synth/finfoot_ssc.v"
def = "build/rel32/pnr/final.def"
gds = "build/rel32/pnr/final.gds"

# SRAM macros of the kit
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Modes: functional, and scan shift with the regional gates held open
[[mode]]
name = "func"
sdc = ["build/rel32/src/constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["build/rel32/src/constraints/scan.sdc"]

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
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset.g_copies.copy_stage3"]
modes = ["func"]
reason = "the core reset input asserts the core reset synchronizer and the eight copies of its output for the port gates at once; the synchronizer is released on its second edge and the copies one edge later"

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
workload = "test=workload,period_ns=0.64"

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and word-aligned, so the byte address bits are ignored, as the interface guide states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access in the setup phase on apb_psel, and apb_pready can rise only after the core's handshake, several APB cycles later, so the access phase needs no separate qualifier"

# Hand-off views of the release, against a fresh make of its views on its database
[[rebuilt]]
committed = "handoff/3.2/finfoot_ssc.lef"
built = "build/rel32/handoff/finfoot_ssc.lef"

[[rebuilt]]
committed = "handoff/3.2/finfoot_ssc_ss.lib"
built = "build/rel32/handoff/finfoot_ssc_ss.lib"

[[rebuilt]]
committed = "handoff/3.2/finfoot_ssc_ff.lib"
built = "build/rel32/handoff/finfoot_ssc_ff.lib"

[[rebuilt]]
committed = "handoff/3.2/finfoot_ssc_clock.rpt"
built = "build/rel32/handoff/finfoot_ssc_clock.rpt"

# Power goal of the grade, set in the plan (section "Speed grade 1.5625
# GHz"): revision 2's goal, so that the endpoint's power budget holds for
# both grades
[[goal]]
figure = "power_mw"
max = 112.0

# Release 3.2 is a drop-in for release 3.1 at chip integration
[frozen]
start = "build/rel31/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 keeps release 3.1's ports, pin places, pin order and outline, so that the chip can take it in release 3.1's place"

# Each repair's test fails on the RTL without that repair
[[fault]]
patch = "rel32/faults/zero_correction_unlocked.patch"
fails = "bench"

[[fault]]
patch = "rel32/faults/grid_fast_lock.patch"
fails = "bench"

[[fault]]
patch = "rel32/faults/window_one_burst.patch"
fails = "bench"

[[fault]]
patch = "rel32/faults/search_after_result.patch"
fails = "bench"
