Release 1.0
===========

Release 1.0 is commit ``2d31170``. A clean checkout of it, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--record`` at 8 threads and
``-j 8``, and then ``signoff run signoff/finfoot_ssc.toml --release`` in the
same checkout. ``make signoff`` built the block from RTL to GDS in 5 minutes
(its final DEF equal to the one built in the working checkout), built the
hand-off views, ran the whole sign-off and then every own check, and took
35 minutes in all::

    SIGNOFF PASS finfoot_ssc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    == make signoff summary
    handoff: PASS
    sign-off: SIGNOFF PASS finfoot_ssc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    clock-report: PASS
    utilization: PASS
    slvt-share: PASS
    check-floorplan: PASS
    check-scan: PASS
    scan-shift: PASS
    xcheck: PASS
    equiv: PASS
    MAKE SIGNOFF PASS

The release run took 27 minutes and gave, with the figures within 2% of
the recorded ones::

    SIGNOFF PASS finfoot_ssc: 30 passed; not applicable: frozen, antenna, levels, faults

What changed since the last whole run
-------------------------------------

The whole run before this one (run record "Whole sign-off on the 265 x 166 um
outline", recorded in commit ``a68250d``) ended ``SIGNOFF OPEN`` with
``mutants`` open.
Since then the ECO repairs hold in rounds on extracted wires, the ungated
region's tree has a root stage of its own (run record "Hold margin and
insertion"), and the bench has new checks for the surviving mutants and the
``lane_gating`` run (run record "Lane gated off and on").

=============================== ====================== ======================
Figure                          Last whole run         Release 1.0
=============================== ====================== ======================
Verdict                         SIGNOFF OPEN           SIGNOFF PASS
Checks passed                   27                     29
Setup slack, SS                 +19.5 ps               +12.9 ps
Hold slack, FF                  +2.4 ps                +8.9 ps
Hold slack, SS                  +19.2 ps               +22.0 ps
Mean clock arrival, SS          347.8 ps               348.0 ps
Clock skew (sign-off)           17.3 ps                22.3 ps
Port registers' spread          8.6 ps                 11.8 ps
Clock slew at TT                28.5 ps                33.6 ps
Power at TT (workload)          121.0 mW               119.8 mW
Static IR drop                  0.78%                  0.69%
Utilization (sign-off's basis)  60.6%                  60.5%
Cell area                       11,700 um2             11,654 um2
Wire length                     608,839 um             606,435 um
Router violations / DRC         0 / 0                  0 / 0
Coverage, lines and branches    96.9% / 95.8%          96.9% / 95.8%
Mutants caught, all             25 of 30               28 of 30
Mutants caught, control         18 of 20               20 of 20
=============================== ====================== ======================

Two mutants survive, above the bar of 26. One inverts the servo clamp's
comparison only for integral sums near -2^26, which about 263,000 beacons
would reach. The other holds ``tx_idle[2]`` high in the lane idle term, and
no port sequence was found in which it changes when the lane's gate closes,
because the pending term already holds the gate open for a burst on the line.

Not run or not judged: sign-off marks frozen (no ECO configuration), antenna
(the kit has no antenna rules), levels (no hardened block), faults (none
listed) and record (written by ``--record``) not applicable. Its DRC ran on 92
of the die's 459 windows. The SRAMs' timing, power and IR share rest on their
typical views and are estimates.

Each check of the release run, as its report printed it::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       22 of 22 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          22 of 22 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
