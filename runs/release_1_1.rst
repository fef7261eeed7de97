Release 1.1
===========

Release 1.1 is commit ``d5b75f9``. A clean checkout of it, beside release
1.0's sources and with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads and ``-j 8``, and then ``signoff run
signoff/finfoot_ssc_eco1.toml --release`` in the same checkout. ``make
signoff`` built release 1.0 from RTL to GDS and release 1.1 as the ECO on it
(both final DEFs equal to those of the working checkout), built each
release's hand-off views, and ran each whole sign-off and every own check on
each layout, in 72 minutes::

    == make signoff summary
    1.0 handoff: PASS
    1.0 sign-off: SIGNOFF PASS finfoot_ssc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    1.0 clock-report: PASS
    1.0 utilization: PASS
    1.0 slvt-share: PASS
    1.0 check-floorplan: PASS
    1.0 check-scan: PASS
    1.0 scan-shift: PASS
    1.0 xcheck: PASS
    1.0 equiv: PASS
    1.1 handoff: PASS
    1.1 sign-off: SIGNOFF PASS finfoot_ssc_eco1: 30 passed; not applicable: antenna, levels, faults, record
    1.1 clock-report: PASS
    1.1 utilization: PASS
    1.1 slvt-share: PASS
    1.1 check-floorplan: PASS
    1.1 check-scan: PASS
    1.1 scan-shift: PASS
    1.1 xcheck: PASS
    1.1 equiv: PASS
    MAKE SIGNOFF PASS

The release run of the 1.1 configuration took 33 minutes and gave, with the
figures within 2% of those just recorded::

    SIGNOFF PASS finfoot_ssc_eco1: 31 passed; not applicable: antenna, levels, faults

The own checks on the 1.1 layout gave 61.79% utilization and a 7.20% SLVT
share (61.65% and 6.68% on 1.0). The ECO's figures, its timing against 1.0
and its known weaknesses are in run record "Lane gate hold as a functional
ECO". The recorded figures of both configurations are in
``runs/signoff.csv``.

Not run or not judged: sign-off marks antenna (the kit has no antenna rules),
levels (no hardened block) and faults (none listed) not applicable, and
record within ``make signoff`` (written by ``--record``). Its DRC ran on 92
of the die's 459 windows. The SRAMs' timing, power and IR share rest on their
typical views and are estimates.

Each check of the release run, as its report printed it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  crossings    13 of 13 items passed, 180 s
    PASS  macros       11 of 11 items passed, 189 s
    PASS  electrical   13 of 13 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  slack        42 of 42 items passed, 201 s
    PASS  corners      11 of 11 items passed, 205 s
    PASS  frozen       7 of 7 items passed, 212 s
    PASS  lvs          7 of 7 items passed, 310 s
    PASS  rtl          7 of 7 items passed, 904 s
    PASS  coverage     3 of 3 items passed, 1406 s
    PASS  bench        17 of 17 items passed, 1499 s
    PASS  routing      6 of 6 items passed, 1572 s
    PASS  power        5 of 5 items passed, 1620 s
    PASS  clocks       22 of 22 items passed, 1832 s
    PASS  constrained  19 of 19 items passed, 1832 s
    PASS  exceptions   3 of 3 items passed, 1833 s
    PASS  sdc          22 of 22 items passed, 1833 s
    PASS  ir           2 of 2 items passed, 1841 s
    PASS  gatesim      24 of 24 items passed, 1878 s
    PASS  drc          3 of 3 items passed, 1944 s
    PASS  mutants      2 of 2 items passed, 1998 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
