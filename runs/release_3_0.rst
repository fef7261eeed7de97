Release 3.0 sign-off
====================

Three clean clones, each with an empty build folder: the first signed off
the grade alone, the second ran ``make signoff`` over all five releases and
found one own check's missing input, and the third, of commit ``42b88d5``,
passed ``make signoff`` and the release run. Release 3.0 is that commit.

Grade alone, clean clone of commit ``6e41d69``
----------------------------------------------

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

Two later clones then ran ``make signoff`` over all five releases,
each with an empty build folder on ``/var/cache`` and ``SIGNOFF_ARGS=--record``,
two releases at a time (``SIGNOFF_PARALLEL`` 2, flow at 4 threads, whole
runs at 8 jobs).

Five releases, clean clone of commit ``e56fc85``
------------------------------------------------

``make signoff`` took 127 minutes and ended ``MAKE SIGNOFF FAIL``. The five
whole runs passed::

    SIGNOFF PASS finfoot_ssc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS finfoot_ssc_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS finfoot_ssc_eco2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS finfoot_ssc_rev2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS finfoot_ssc_100g: 30 passed; not applicable: antenna, levels, faults, record

and every own check passed on the five layouts but one, the grade's
lockstep comparison::

    grade lockstep: no build/rev2/models/fakeram_256x64.v
    GRADE LOCKSTEP FAIL

The lockstep reads release 2.0's simulation copies of the SRAM models from
release 2.0's build folder, and in a clean checkout no earlier step had
made them there (the working checkout had them from release 2.0's bench
runs). Commit ``42b88d5`` makes them first (``grade-lockstep-models``).
With that commit pulled into the same clone, ``make grade-lockstep`` passed
all 12 runs with 0 mismatches (``GRADE LOCKSTEP PASS``). The five final
DEFs of this clone are byte for byte equal (``cmp``) to those of the
working checkout.

Five releases and the release run, clean clone of commit ``42b88d5``
--------------------------------------------------------------------

``make signoff`` took 162 minutes (08:43 to 11:25 by the machine's clock,
the release run beside it from its 33rd minute) and ended::

    SIGNOFF PASS finfoot_ssc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS finfoot_ssc_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS finfoot_ssc_eco2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS finfoot_ssc_rev2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS finfoot_ssc_100g: 30 passed; not applicable: antenna, levels, faults, record
    MAKE SIGNOFF PASS

All 58 steps of its summary passed: for each release the hand-off views,
the whole run, ``clock-report``, ``utilization``, ``slvt-share``,
``check-floorplan``, ``check-scan``, ``scan-shift``, ``xcheck`` and
``equiv``; release 1.2's ``equiv-netlist`` against release 1.1; release
2.0's three SRAM clock checks (RTL, final netlist in the four-state and in
the two-state simulator); and release 3.0's ``grade-lockstep`` and its
three SRAM clock checks. The five final DEFs are byte for byte equal
(``cmp``) to those of the working checkout and of the first clean clone,
and ``--record`` left ``runs/signoff.csv`` unchanged (``git status`` clean).

``signoff run signoff/finfoot_ssc_100g.toml --release -j 4 --out
build/signoff/release_100g`` ran in the same checkout once ``make signoff``
had built the grade's hand-off views, beside the whole runs of the other
releases, and took 4,128 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  frozen       4 of 4 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  slack        42 of 42 items passed, 1196 s
    PASS  power        5 of 5 items passed, 2545 s
    PASS  mutants      2 of 2 items passed, 4128 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=66010 ... wire_length_um=5.9269e+05 power_mw=106.76 period_ns=0.64 setup_slack_ns=0.014851 hold_slack_ns=0.010178 ...
    SIGNOFF PASS finfoot_ssc_100g: 31 passed; not applicable: antenna, levels, faults

(lines of the log; the other 22 checks passed too). Its figures equal
those of the whole run of run record "Speed grade layout": setup +14.9 ps
at SS, hold +10.2 ps at FF, 106.76 mW at TT over the workload.

Release 3.0 is commit ``42b88d5``.
