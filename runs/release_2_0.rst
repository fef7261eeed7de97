Release 2.0
===========

Release 2.0 is commit ``519376e``. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--record`` at 8 threads and ``-j 8``,
and ``signoff run signoff/finfoot_ssc_rev2.toml --release`` in the same
checkout. The release run started once ``make signoff`` had built revision
2 and the hand-off views, while ``make signoff`` ran the whole runs of 1.1
and 1.2, so that both would end within the session; it compares with the
committed record of revision 2's whole run, and ``make signoff``'s own
``--record`` run of revision 2 later wrote the same figures. ``make signoff`` built release 1.0 from RTL to GDS, release 1.1 as
the ECO on it, release 1.2 as the power recovery on 1.1 and release 2.0,
revision 2, from its own RTL, built each release's hand-off views, and ran
each whole sign-off and every own check on each layout, in 180
minutes::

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
    2.0 handoff: PASS
    2.0 sign-off: SIGNOFF PASS finfoot_ssc_rev2: 30 passed; not applicable: antenna, levels, faults, record
    2.0 clock-report: PASS
    2.0 utilization: PASS
    2.0 slvt-share: PASS
    2.0 check-floorplan: PASS
    2.0 check-scan: PASS
    2.0 scan-shift: PASS
    2.0 xcheck: PASS
    2.0 equiv: PASS
    2.0 rev2-clock-check: PASS
    2.0 rev2-clock-check-netlist: PASS
    MAKE SIGNOFF PASS

The release run of the revision-2 configuration took 38 minutes
and gave::

    SIGNOFF PASS finfoot_ssc_rev2: 31 passed; not applicable: antenna, levels, faults

Layouts
-------

The three released layouts rebuilt with the scripts of this commit to final
DEFs byte for byte equal to those that the scripts of commit ``a1d0446``,
the last before revision 2, built in a separate checkout (``cmp`` on
``build/pnr/final.def``, ``build/eco/pnr/final.def`` and
``build/eco2/pnr/final.def``), as the design review's finding G5 asks.
Revision 2's final DEF equals the one that the working checkout built, whose
whole run is in run record "Revision 2 layout".

The own checks gave 61.65% utilization and a 6.68% SLVT share on 1.0, 61.79%
and 7.20% on 1.1, 61.78% and 2.38% on 1.2, and 61.79% and 1.66% on 2.0.
``--record`` left ``runs/signoff.csv`` as committed: the four whole runs
read the figures recorded before. Power at TT over the workload is
104.02 mW on 2.0 against 119.769 mW on 1.2, leakage 3.145 mW against
3.162 mW; setup +8.929 ps at SS against +10.313 ps, hold +11.36 ps at FF
against +9.935 ps. The SRAM clock checks counted 760,428 macro clock
pulses over the twelve testbench runs on the RTL and the same on the final
netlist, each on a core edge with its regional clock running and its enable
high.

Not run or not judged: sign-off marks antenna (the kit has no antenna
rules), levels (no hardened block) and faults (none listed) not applicable,
and record in the runs with ``--record``. Sign-off's DRC ran on 92 of the
die's 459 windows. ``make rev2-clock-check-netlist-2state`` was not part of
``make signoff``: it fails, because the testbench fails on the flat
netlists in Verilator (run record "Revision 2 layout" and the README).
