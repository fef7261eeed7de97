Placement of the second RTL snapshot
====================================

The units changed after the first placement, so the flow ran again from a
new snapshot of the RTL, taken when the lint passed, with the same scripts,
22 scan chains and 4 threads. The die stayed at 277 x 173 um.

Results
-------

================================== ============== ==============
Figure                             First snapshot Second snapshot
================================== ============== ==============
Cells after synthesis              63,124         64,191
Registers                          15,626         15,972
Cell area after synthesis (um2)    9,329          9,512
SLVT share after synthesis         5.5%           4.5%
Setup WNS / TNS, placed            +18.6 / 0.0 ps -7.2 / -11.6 ps
Hold WNS, ideal clocks             +18.7 ps       +17.7 ps
Cells placed (taps, SRAMs aside)   69,428         70,249
Utilization, core less keep-out    54.9%          55.4%
SLVT share, placed                 4.7%           3.2%
Longest scan chain                 880 flops      881 flops
Lane 3 gate enable slack           +331.8 ps      +342.7 ps
================================== ============== ==============

The synthesized design is 19.8% under the planned 80,000 cells. A trial
global route on the placed database, outside the flow, ended without
overflow and read -7.6 ps.

Worst paths
-----------

====================================== ======== ====== ====== ===== ========================================
Path                                   Slack    Logic  Buffer Wire  Cause
====================================== ======== ====== ====== ===== ========================================
u_tod.held to u_tod.pending            -7.2 ps  517 ps 0      64 ps Logic depth: pending + addend + hold, a
                                                                     64-bit three-operand sum behind the
                                                                     addend select, 11 gates.
u_bcn_cross.rec_time to                -1.8 ps  530 ps 0      22 ps Logic depth: record + compensation -
u_servo.error_full                                                   sample, a 64-bit three-operand sum in
                                                                     one cycle, 16 gates.
u_core_reset.stage2 to                 +1.4 ps  54 ps  194 ps 68 ps Fanout and distance: the synchronized
host_rx_valid[i], host_tx_ready[i]                                   core reset feeds every control register
                                                                     and runs 313 to 338 um to the port gates.
u_tod.pending to u_tod.plan_negative   +13.5 ps 487 ps 43 ps  26 ps Logic depth, 13 gates.
====================================== ======== ====== ====== ===== ========================================

The design meets the bar of -36 ps at placement. The clock tree will cost
the first two paths up to the skew budget, so the RTL owners should split
them before the tree is built:

- ``ssc_tod``: register the addend select (``plan_commit ? plan_negative :
  held``) and add the one-bit ``hold`` into the next cycle's sum, so that the
  64-bit update is a plain two-operand sum.
- ``ssc_servo``: form ``rec_time + comp_wide`` one cycle earlier, as the plan's
  two subtraction stages do, and subtract the sample in the next.

The reset path to the port gates is within 2 ps as well. A separate copy of
the synchronized reset for the port gates, or a reset tree that the port
gates reach first, takes the 194 ps of buffers off it.

Sign-off checks
---------------

``signoff run --early`` on this placement, both modes at three corners::

    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL scratch (not signed off): 5 passed

``signoff run --only crossings`` passed 13 of 13 items. Both runs used a
stand-in design description of this snapshot in the build folder, because
the project's own did not exist yet. ``make check-floorplan`` passed its 13
checks.
