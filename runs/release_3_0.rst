Release 3.0 sign-off
====================

The grade was rebuilt and signed off in a clean clone of commit ``6e41d69``
with an empty build folder, at 8 threads. The layout's sources, scripts,
constraints and configuration of that commit are those of the later commits
up to this record, which change documents, run records, the own SLVT share
report, the endpoint listing and ``make signoff``'s order.

Steps and results:

1. ``make grade`` took 792 s and wrote a final DEF byte for byte equal to
   the working checkout's (``cmp``). ``make grade-handoff`` wrote hand-off
   views equal to the committed ones in ``handoff/3.0``.
2. The first ``signoff run signoff/finfoot_ssc_100g.toml --release`` failed
   its ``frozen`` check, because ``make grade`` does not build release
   2.0's final DEF, against which the grade's ports, pins, pin order and
   outline are held::

       ERROR frozen       0 of 1 items passed, 0 s
               error run: frozen.start: there is no file build/rev2/pnr/final.def
       SIGNOFF FAIL finfoot_ssc_100g (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults

3. With release 2.0 built in the same clone (``make signoff-2.0``, whose own
   DEF the rebuild gave equal to release 2.0's), the release run was
   repeated and ended::

       SIGNOFF PASS finfoot_ssc_100g: 31 passed; not applicable: antenna, levels, faults

   Its figures equal the whole run's of run record "Speed grade layout":
   setup +14.9 ps at SS, hold +10.2 ps at FF, 106.76 mW at TT, 66,010 cells
   at synthesis, 592,693 um of wire; its ``record`` check passed 17 of 17
   items against ``runs/signoff.csv``.

The same clone's ``make signoff-2.0`` showed the same fault in ``make
signoff``'s split into one target per release: release 2.0's ``frozen``
check reads release 1.2's final DEF, which that target did not build, and
its whole run failed there (30 passed; failed: frozen). Its hand-off views
and every own check passed, among them the SRAM clock checks on RTL and
final netlist in both simulators (``rev2-clock-check-netlist-2state`` with
the two-state models included). ``make signoff`` now builds each release's predecessor first.

Not run: ``make signoff`` over all five releases from one clean checkout,
so release 3.0 is not marked. Releases 1.0 to 2.0 were rebuilt in a
separate clone of commit ``8ffd9dc`` and gave final DEFs equal to those of
their release runs.
