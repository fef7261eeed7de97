Speed grade layout
==================

The 1.5625 GHz grade is laid out anew from its RTL (release 2.0's sources
with ``grade/speed_grade.patch``) by ``make grade`` in ``build/100g``, at
release 2.0's outline, pins, trunk and leaf gates, with the constraints at
640 ps. The flow takes its parasitics from the open extractor and reads the
constraints after each SPEF, and puts an input port's buffer back after each
repair (run record "Speed grade trial"). Release 1.2's threshold recovery,
the repair rounds, fill and the GDS follow as in revision 2. The figures
below come from that flow and from a whole sign-off run of
``signoff/finfoot_ssc_100g.toml --record`` in the working checkout on commit
``8ffd9dc``, whose scripts built the database. The picture is ``doc/layout_100g.png``.

Runs and their faults
---------------------

1. The first full layout, on the first patch, passed the flow with +5.2 ps
   at SS, but its whole sign-off run failed three checks. The workload for
   power was named without the period that the design description adds to
   every run (``test=workload,period_ns=0.64``). Setup repair had folded
   ``host_tx_valid[3]``'s input buffer into its logic (electrical,
   ``port_buffers``). The eight copies of the core reset took the
   synchronizer's first stage, which sign-off allows to feed one flop only
   (crossings). The copies now take the second stage, the stages put input
   buffers back after repair, and the workload is named as the bench names
   it.
2. The second layout, with the review's fixes (design review, speed grade
   H4 to H9) and the three fixes above, is the one recorded here. Flow
   readings at SS after each stage::

       timing tree func_ss     setup  -29.9 ps, 71 ends  (behind the tree, before its repair)
       timing cts func_ss      setup   -7.6 ps, 2 ends   (after the tree's repair)
       timing route func_ss    setup    7.8 ps, hold 10.2 ps
       timing eco_1 func_ss    setup    7.9 ps, hold 23.9 ps
       timing eco_3 func_ss    setup   13.4 ps, hold 23.9 ps  (after the threshold recovery)
       timing finish func_ff   setup  107.3 ps, hold 10.2 ps
       input buffers: host_tx_valid[1] buffered again
       input buffers: scan_in[13] buffered again

   The recovery's rounds still aim at 15 ps of setup, a margin set for the
   router's extraction in revision 2, and stopped after three rounds at
   13.4 ps. The margin is not needed with the open extractor, and it was
   left as it is.

Flow against sign-off
---------------------

Every endpoint's slack in the flow's session on the final database was
compared with sign-off's, at SS for setup and at FF for hold:

================== ========= ==================== ======================
Paths              Endpoints Flow less sign-off   Kindest in the flow
================== ========= ==================== ======================
input ports, SS    935       -8.9 to +1.0 ps      +1.0 ps
output ports, SS   638       -44.5 to -0.4 ps     none kinder
registers, SS      32,796    -22.3 to +0.4 ps     +0.4 ps
input ports, FF    762       -7.4 to +0.2 ps      +0.2 ps
output ports, FF   672       -30.3 to -0.4 ps     none kinder
registers, FF      33,503    -17.3 to +6.9 ps     +6.9 ps (75 ps of hold)
================== ========= ==================== ======================

The flow reads every port path as sign-off does, within 1.0 ps on the kind
side. Output ports read up to 44.5 ps worse in the flow: the router's timer
takes the output budget's reference register and its common-path credit
differently from sign-off's timer, in a session of one corner too. This
errs on the safe side and remains. One hold path at FF
(``word_q[21]`` to the RX CRC's ``data_term_q[4]`` in lane 0) reads 6.9 ps
kinder, with 75 ps of hold left. The worst endpoints agree: setup at SS
13.4 ps in the flow and 14.9 ps in sign-off, hold at FF 10.2 ps in both.

Before and after
----------------

Release 2.0's figures are from its release run at 711.111 ps; the grade's
from its whole run at 640 ps.

======================================= ================ ==================
Figure                                  Release 2.0      Release 3.0
======================================= ================ ==================
Core period                             711.111 ps       640.0 ps
Setup at SS, func and scan              +8.9, +5545 ps   +14.9, +5583 ps
Setup at FF, func and scan              +175.3, +5769    +130.3, +5793 ps
Hold at FF, func and scan               +11.4, +11.4 ps  +10.2, +10.2 ps
Hold at SS, func and scan               +30.3, +30.3 ps  +23.9, +23.9 ps
Power at TT over the workload           104.02 mW        106.76 mW
Internal and switching power            33.36, 7.51 mW   35.62, 7.98 mW
Leakage at TT                           3.145 mW         3.162 mW
Leakage of the kit cells at SS          0.336 mW         0.422 mW
SLVT share of cells                     1.66%            2.75%
Utilization, sign-off's                 60.6%            61.2%
Static IR drop                          0.47%            0.58%
Cells at synthesis                      64,452           66,010
Wire length                             604,191 um       592,693 um
Clock latency, sign-off's mean          343.3 ps         343.1 ps
Core skew, sign-off's                   19.7 ps          22.9 ps
======================================= ================ ==================

Power by class at TT (sign-off's instances) and leakage at SS (the flow's
report), from ``make grade-tables-record``:

============= ================ ================ ================
Class         Cells            Total at TT, mW  Leakage at SS, mW
============= ================ ================ ================
trunk         5, 5             0.118, 0.131     0.000, 0.000
regional gate 5, 5             0.007, 0.008     0.000, 0.000
leaf gate     24, 24           0.110, 0.115     0.002, 0.002
local tree    618, 589         5.719, 6.155     0.119, 0.113
register      15,945, 16,373   13.828, 15.151   0.102, 0.137
logic         59,375, 60,121   4.610, 4.867     0.113, 0.169
SRAM          24, 24           19.624, 20.336   3.094, 3.094
============= ================ ================ ================

Power stays under the plan's estimate of 108.6 mW and the goal of 112.0 mW.
The SRAMs' internal power barely rises, because the leaf gates clock them
only on accesses, whose number per slot does not change.

Clock tree at SS without derates, from ``make clock-report`` (the committed
``handoff/2.0`` and ``handoff/3.0`` reports):

======== ============= ============= ================= ================= ======== ========
Region   Trunk 2.0     Trunk 3.0     Insertion 2.0     Insertion 3.0     Skew 2.0 Skew 3.0
======== ============= ============= ================= ================= ======== ========
control  162.9         160.4         342.3 to 355.6    346.5 to 360.4    13.3     13.9
tables   162.7         160.0         346.5 to 354.3    349.7 to 360.1    7.7      10.4
lane0    163.1         161.1         350.4 to 363.3    349.5 to 357.1    12.8     7.7
lane1    161.6         162.7         343.0 to 354.1    344.8 to 357.0    11.1     12.2
lane2    160.7         159.9         342.2 to 353.3    348.8 to 359.2    11.1     10.4
lane3    161.7         162.8         339.2 to 351.8    341.9 to 351.8    12.7     9.9
core                                 339.2 to 363.3    341.9 to 360.4    24.1     18.5
======== ============= ============= ================= ================= ======== ========

Gate enables at SS with the derates, setup slack in ps (regional gate from
its enable flop and the worst register, then the worst leaf gate of the
region):

======== ============== ============== ============== ==============
Region   Regional 2.0   Regional 3.0   Leaf 2.0       Leaf 3.0
======== ============== ============== ============== ==============
tables   144.4, 122.2   101.3, 91.2    309.8          227.2
lane0    131.2, 106.8   134.6, 125.4   162.6          240.1
lane1    198.8, 178.6   146.6, 108.6   134.8          226.1
lane2    132.8, 122.6   131.6, 83.9    103.0          241.5
lane3    221.6, 149.4   100.0, 73.0    45.6           241.3
======== ============== ============== ============== ==============

Every TX leaf gate's enable is now a flop output and keeps 238.8 ps or more;
release 2.0's least, lane 3's ``u_buffer0`` from ``write_valid_q``, had
45.6 ps.

SLVT share by clock region's column (``make slvt-share``):

======== ======= =======
Region   2.0     3.0
======== ======= =======
control  2.51%   6.82%
tables   2.51%   5.10%
lane0    1.48%   1.98%
lane1    1.48%   1.70%
lane2    1.40%   1.89%
lane3    0.96%   1.45%
======== ======= =======

Worst path per class at SS on the routed layouts, in the flow's session
(``grade/trial_ends.tcl`` with each layout's SPEF; 2.0 at its own period
and with the router's extraction):

=============================== ========= ========= ==================================================
Class                           2.0       3.0       3.0's worst path
=============================== ========= ========= ==================================================
TX leaf-gate enable             +45.6     +238.8    ``buffer_ce_q[0]`` to lane 1 ``u_buffer0``
leaf-gate enable, RX and tables +281.2    +226.1    ``memory_ce_q[0]`` to lane 1 ``u_buffer0``
regional gate enable            +106.8    +71.7     ``u_core_reset.stage2`` to lane 3's gate
reset fanout to port registers  +27.7     +25.2     ``u_core_reset.stage2`` to ``u_tod.pending[9]``
host RX                         +9.6      +16.9     ``host_rx_ready[3]`` to lane 3's ``ready_q``
host TX                         +9.3      +13.4     ``host_tx_last[3]`` to ``host_tx_ready_q``
time of day                     +25.0     +15.4     ``grid_time[6]`` to ``held[59]``
servo                           +18.9     +15.5     ``last_error[1]`` to ``integral[13]``
aligner                         +25.1     +24.4     ``word_q[39]`` to the RX CRC's ``data_term_q[19]``
CRC                             +25.1     +24.5     RX CRC ``state_q[18]`` to ``state_q[24]``
arbiters                        +28.9     +25.8     ``tbl_peer[9]`` to bank 2's ``priority_mask[7]``
others                          +12.1     +15.7     ``launch_time_q[0]`` to ``latency_q[29]``
=============================== ========= ========= ==================================================

Sign-off
--------

The whole run ended::

    SIGNOFF PASS finfoot_ssc_100g: 30 passed; not applicable: antenna, levels, faults, record

Its mutant check passed at the locked bars with three survivors: the two of
release 1.0 (the servo clamp's ``term_sum`` reduction, ``tx_idle[2]`` in
``lane_idle``) and one in the control set, ``result_good_q`` stuck at 1 in
lane 3's ``misaddressed_event``. The locked testbench cannot be changed in
this release, so the third survivor stays listed. Sign-off's ``rtl`` check
rests 280 of 51,364 compare points, in the RX CRC's ``data_term_q``
registers, on random cycles, as in release 2.0; the own equivalence check
proves the netlist against the RTL. DRC ran on 92 of the die's 459 windows.

Own checks on the final database, each ``PASS``: clock report, utilization,
SLVT share, floorplan and scan checks, scan shift with the 24 SRAM clocks,
four-state reset check, equivalence with the grade's RTL, the lockstep
comparison with release 2.0 in all twelve runs, and the SRAM clock checks
on the grade's RTL and final netlist.
