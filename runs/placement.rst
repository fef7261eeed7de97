First placement of the full design
==================================

The flow ran from the 22-chain netlist (First full synthesis) through
floorplan, scan swap, power grid and placement on the 277 x 173 um die, at 4
threads. Timing is at SS with ideal clocks, scan flops and clock gates in
place, 5% derates on cells and nets, 10% on the SRAMs and 20 ps of setup
uncertainty. The test controls are left free in the flow, so that shift
paths and the scan enable are timed and buffered too.

Results
-------

================================== ==============
Figure                             Placed
================================== ==============
Setup WNS / TNS                    +18.6 / 0.0 ps
Hold WNS, ideal clocks             +18.7 ps
Cells (taps and SRAMs aside)       69,428
Cell, tap and SRAM area            25,306 um2
Utilization, core less keep-out    54.9%
SLVT share of cells                4.7%
Scan flops, chains                 15,611, 22
Longest chain                      880 flops
Lane 3 gate enable slack           +331.8 ps
================================== ==============

Timing-driven placement grew the cell area by 3.6%. The port buffers took
1,367 cells (673 inputs, 694 outputs). Electrical repair added 85 buffers and
left no slew, capacitance or fanout violation. Setup repair resized 17,692
cells (13,214 of them to another threshold), added 176 buffers and removed
271. A trial global route on the placed database, outside the
flow, finished without overflow and read a WNS of +14.9 ps on its wires.

Worst paths
-----------

All four families below are logic-bound: the wire is 4 to 15% of the path.
Each has about 20 ps to spare, which the clock tree's skew (60 ps allowed)
can take away, so these are the stages to pipeline first if they fail after
the tree.

================================================ ======== ====== ===== ======================================
Path                                             Slack    Logic  Wire  Cause
================================================ ======== ====== ===== ======================================
u_regfile.cfg_guard to                           18.6 ps  493 ps 84 ps 19 gates and 128 um from the control
g_lane[3].u_tx.header1_q                                                region: the launch offset from guard
                                                                        and lock idle is added in the same
                                                                        cycle. Registering the offset in the
                                                                        TX lane takes it off the path.
host_rx_ready[2] to                              19.5 ps  235 ps 14 ps 320 ps port budget, then the skid
g_lane[2].u_rx.u_host.host_rx_data_q                                    select across 75 data bits.
u_tod.pending to u_tod.grid_time                 21.7 ps  507 ps 41 ps 64-bit sum of pending, addend and
                                                                        hold in one cycle.
u_bcn_cross.rec_tod_sample to                    22.3 ps  533 ps 22 ps 64-bit three-operand sum
u_servo.error_full                                                      (record + compensation - sample) in
                                                                        one cycle; the plan gives it two.
================================================ ======== ====== ===== ======================================

The bar of -36 ps at placement is met, so no RTL stage needs another
register now.

Sign-off checks
---------------

``signoff run --early`` on ``build/pnr/4_place.def`` read both modes at the
three corners::

    PASS  placement    2 of 2 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: apb_presetn, bcn_rst_n, core_rst_n
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL

``signoff run --only crossings`` on the same layout passed 13 of 13 items
after the crossings were listed; the reset entry of kind ``other`` is taken
on its reason alone. The project's design description did not exist yet, so
both runs took a stand-in description of the same RTL snapshot, kept in the
build folder.

Floorplan check
---------------

``make check-floorplan`` passed its 13 checks on the placed database. On a
copy with lane 2's first TX buffer turned to R0 and ``host_rx_data[200]``
moved to x = 100 um, it failed as it should::

    FAIL sram_placement: g_lane\[2\].u_tx.u_buffer0.u_ram is R0, not MY
    FAIL pin_sides: 1 faults, first: host_rx_data[200] on the north edge at x 100.00, lane 3 spans 226.446 to 275.886
    11 passed, 2 failed

Not checked
-----------

Hold at the fast corner, clock skew and insertion, and the port budgets
against the mean clock arrival all wait for the clock tree. The power grid's
drop has not been analysed. On the first, smaller die the grid generator
dropped 147 M4 to M5 vias at two strap positions over SRAM edges (PDN-0195);
on this die it dropped none.
