Release 1.2
===========

Release 1.2 is commit ``16bf17f``. A clean checkout of it, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--record`` at 8 threads and
``-j 8``, and then ``signoff run signoff/finfoot_ssc_eco2.toml --release``
in the same checkout. ``make signoff`` built release 1.0 from RTL to GDS,
release 1.1 as the ECO on it and release 1.2 as the power recovery on 1.1
(the three final DEFs equal to those of the working checkout), built each
release's hand-off views, and ran each whole sign-off and every own check on
each layout, in 100 minutes::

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
    1.2 handoff: PASS
    1.2 sign-off: SIGNOFF PASS finfoot_ssc_eco2: 30 passed; not applicable: antenna, levels, faults, record
    1.2 clock-report: PASS
    1.2 utilization: PASS
    1.2 slvt-share: PASS
    1.2 check-floorplan: PASS
    1.2 check-scan: PASS
    1.2 scan-shift: PASS
    1.2 xcheck: PASS
    1.2 equiv: PASS
    1.2 equiv-netlist: PASS
    MAKE SIGNOFF PASS

The release run of the 1.2 configuration took 35 minutes and gave::

    SIGNOFF PASS finfoot_ssc_eco2: 31 passed; not applicable: antenna, levels, faults

The own checks gave 61.65% utilization and a 6.68% SLVT share on 1.0, 61.79%
and 7.20% on 1.1, and 61.78% and 2.38% on 1.2 (1,803 SLVT of 75,625 cells).
``--record`` wrote the 1.2 configuration's figures to ``runs/signoff.csv``
and left those of 1.0 and 1.1 as they were: power 119.769 mW at TT
(1.1: 119.856), setup +10.313 ps at SS (1.1: +10.116), hold +9.935 ps.
The recovery's figures, its timing against 1.1 and what stopped it are in
run record "Power recovery of release 1.2".

Not run or not judged: sign-off marks antenna (the kit has no antenna rules),
levels (no hardened block) and faults (none listed) not applicable, and
record within ``make signoff`` (written by ``--record``). The SRAMs'
timing, power and IR share rest on their typical views and are estimates.
The power goal passes by 0.001 mW.

Each check of the release run, as its report printed it::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  parasitics   3 of 3 items passed, 255 s
    PASS  electrical   13 of 13 items passed, 256 s
    PASS  design       14 of 14 items passed, 261 s
    PASS  slack        42 of 42 items passed, 272 s
    PASS  corners      11 of 11 items passed, 276 s
    PASS  frozen       7 of 7 items passed, 321 s
    PASS  crossings    13 of 13 items passed, 322 s
    PASS  lvs          7 of 7 items passed, 435 s
    PASS  grid         7 of 7 items passed, 591 s
    PASS  rtl          7 of 7 items passed, 930 s
    PASS  bench        17 of 17 items passed, 1395 s
    PASS  power        5 of 5 items passed, 1443 s
    PASS  constrained  19 of 19 items passed, 1467 s
    PASS  clocks       22 of 22 items passed, 1467 s
    PASS  exceptions   3 of 3 items passed, 1467 s
    PASS  sdc          22 of 22 items passed, 1468 s
    PASS  macros       11 of 11 items passed, 1539 s
    PASS  coverage     3 of 3 items passed, 1603 s
    PASS  ir           2 of 2 items passed, 1664 s
    PASS  routing      6 of 6 items passed, 1696 s
    PASS  gatesim      24 of 24 items passed, 1902 s
    PASS  drc          3 of 3 items passed, 2034 s
    PASS  mutants      2 of 2 items passed, 2101 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
