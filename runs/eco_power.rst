Power recovery of release 1.2
=============================

Release 1.2 recovers leakage and power on release 1.1's routed database.
``make eco2`` lists the smaller sizes that keep every routed landing
(``eco/downsize.py``), then moves logic cells up in threshold and down in
size where every path through them keeps the recovery margin
(``eco/power.tcl``), runs the flow's repair rounds, fills, checks release
1.1's margins on the final extraction (``eco/power_check.tcl``) and streams
the GDS. The plan's section "Power recovery of release 1.2" gives the
measures, the margin and the goals. The figures below are from ``make eco2``
and a whole sign-off run of ``signoff/finfoot_ssc_eco2.toml`` in the working
checkout on commit ``b0a46a5`` (database built by the scripts of commit
``80dfe64``), against release 1.1's release run on commit ``d5b75f9``
(run record "Release 1.1"). The release run of 1.2 is in run record
"Release 1.2".

Trials and their faults
-----------------------

Each trial ran the whole stage on release 1.1's database; sign-off read the
last three.

1. Slacks read in the wrong unit (the timer gives ps here): every swap looked
   safe and the worst setup at SS fell to -0.2 ps; the stage's own
   comparison stopped it.
2. Loads of near-critical nets kept, 15 ps margin: the worst setup still
   fell 0.3 ps, because a swapped load on a side input of a near-critical
   cell raised its input slew, and swapped registers changed the clock leaf
   loads of near-critical registers. The rule now keeps every cell on a net
   of a near-critical cell and every load of a net into their drivers, and
   (then) the registers on the clock leaves of near-critical and gate-enable
   registers.
3. Repair rounds after the stage read 1.1's ``6_eco.spef``, which names the
   cells as they were before release 1.1's names stage gave repair's cells
   the ``eco1_`` prefix, so those cells' nets lost their parasitics: a path
   read 30 ps too fast, the round's own extraction then read -12.4 ps, and
   the round repaired 43 nets. The stage now reads 1.1's ``7_finish.spef``.
4. Sign-off's electrical check failed on four pins of cells downsized from
   INVx2 to INVx1 (up to 345 ps of slew at SS, limit 320 ps). The recovery
   now holds every pin to 288 ps.
5. Sign-off read +7.8 ps of setup at SS, under 1.1's +10.1 ps, on
   ``host_tx_valid[1]`` to lane 1's ``overlength_event``, where the flow read
   21.0 ps: the flow read its constraints before the extraction, so its port
   budgets counted from another register's clock arrival (372.2 ps against
   sign-off's 377.1 ps), and its data path was 5.4 ps faster. With the
   constraints read after the extraction, the flow still read up to 8.8 ps
   more slack than sign-off on 1.1's paths from ports and 5.5 ps on paths
   from registers; the margin went from 15 to 25 ps.
6. Sign-off then read +10.080 ps, 0.036 ps under 1.1's +10.116 ps, on
   every port path alike: the swapped registers' clock pins (about 3% less
   capacitance at RVT) moved the mean clock arrival, and with it the
   register that sign-off counts the port budgets from
   (``host_rx_data_q[52]`` at 350.534 ps became ``peer_q[10]`` at
   350.524 ps). Registers now keep their threshold. Sign-off's slack-only
   run then read every worst slack equal to release 1.1's.

The goals were set from the first estimate, with registers among the
candidates and a 15 ps margin, and were kept as set.

Before and after
----------------

Sign-off at TT over the workload (mW):

==================== ======== ======== ========
Figure               1.1      1.2      change
==================== ======== ======== ========
total                119.856  119.786  -0.070
internal              49.036   49.011  -0.025
switching              7.612    7.601  -0.011
leakage                3.208    3.174  -0.034
clock                  6.027    6.027   0.000
sequential            14.012   14.007  -0.005
combinational          4.644    4.579  -0.065
macro                 95.173   95.173   0.000
==================== ======== ======== ========

Leakage at SS (0.63 V, 100 C), from ``make eco2-power-report`` on each final
database with the SS views alone: 3.749 to 3.582 mW in all, 0.655 to
0.488 mW (-25%) in the kit cells, of which the other logic went from 0.389
to 0.222 mW (-43%). The SRAMs' 3.094 mW is their typical view and does not
change.

Threshold mix of the kit cells (``make eco2-tables-record``; cells, and
leakage in mW):

===== ================ ================= =============== ===============
Vt    cells            total TT          leakage TT      leakage SS
===== ================ ================= =============== ===============
SLVT  5,448 -> 2,796   6.746 -> 6.582    0.098 -> 0.065  0.488 -> 0.328
LVT   6,114 -> 3,947   1.496 -> 1.208    0.008 -> 0.006  0.060 -> 0.048
RVT   64,052 -> 68,871 16.441 -> 16.824  0.009 -> 0.010  0.107 -> 0.112
===== ================ ================= =============== ===============

The SLVT share of cells went from 7.2% to 3.7% (``make slvt-share``:
2,796 of 75,625 cells).

Changes (sign-off's ``frozen`` check against 1.1's final DEF): 6,330 cells
resized, none added, removed or moved, no net routed again. The stage's own
count: 3,346 LVT to RVT, 1,484 SLVT to RVT, 1,168 SLVT to LVT, and 351
downsized (337 of them in the first round), each in place.

Timing, sign-off, SS, TT and FF, both modes: every worst setup and hold
slack equals release 1.1's (setup +10.116 ps at SS, hold +9.935 ps at FF and
+21.974 ps at SS, in both modes). The gate enables, flow at SS (setup) and at
the worst corner for hold, before and after:

=============== ============== ==============
Regional gate   setup (ps)     hold (ps)
=============== ============== ==============
lane 0          131.65, same   190.34, same
lane 1          103.41, same   210.58, same
lane 2          106.59, same   252.04, same
lane 3           83.79, same   191.06, same
tables           98.13, same   225.35, same
=============== ============== ==============

Clock tree (``handoff/1.2/finfoot_ssc_clock.rpt``, equal to 1.1's but for
its first line): trunk 158.9 to 162.7 ps at the five gates, insertion 346.1
to 365.2 ps at every flop and SRAM clock pin, skew 19.0 ps. No clock net
was routed again.

What stopped the recovery
-------------------------

- Near-critical paths. With the 25 ps margin, 76 endpoints lie under it in
  the flow, 65 of them the lanes' RX host data registers on paths from
  ``host_rx_ready``, five in the servo, the rest in the TX host, the gate
  control, the TX entry and the register file. Their cells, neighbours and
  input drivers keep 5,730 cells; 1,142 of them are SLVT or LVT candidates
  (695 SLVT), most in the control column (500) and the tables (369).
- Deep paths: rounds of falling headroom undid 4,066 swaps that broke the
  margin, most at 60 and 40 ps of headroom.
- Registers, all kept (above), and the clock network, the gate-enable paths
  and the synchronizers, kept by rule.
- Downsizing: 351 of 516 candidates; the others would break the slew margin
  or the timing margin. Repair's buffers have no smaller size that keeps
  their routed landings.

The power goal is missed: 119.79 mW against at most 119.77 mW
(``signoff/pending``). The leakage goal (at most 3.189 mW) and the goals on
the change (nothing added, removed, moved or routed again; at most 10,813
cells resized) pass.

Next measures
-------------

- Clock gating of the SRAMs by their enables, in the RTL: up to 15.5 mW at
  TT by the plan's estimate, two hundred times what this release saved.
- Threshold recovery of the registers, with the port budgets' reference
  fixed to a named register in the constraints, so that the clock pins'
  load no longer moves every port path; about 0.05 mW more by the trials.
- Downsizing of repair's buffers with routing that holds every clock net's
  wires (the clock nets made special wires in a scratch database).
