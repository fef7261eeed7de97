Power recovery of release 1.2
=============================

Release 1.2 recovers leakage and power on release 1.1's routed database.
``make eco2`` lists the smaller sizes that keep every routed landing
(``eco/downsize.py``), then moves logic cells up in threshold and down in
size where every path that the change alters keeps the recovery margin, or
its slack if that was lower (``eco/power.tcl``), runs the flow's repair rounds, fills, checks release
1.1's margins on the final extraction (``eco/power_check.tcl``) and streams
the GDS. The plan's section "Power recovery of release 1.2" gives the
measures, the margin and the goals. The figures below are from ``make eco2``
and a whole sign-off run of ``signoff/finfoot_ssc_eco2.toml`` in the working
checkout on commit ``16bf17f`` (database built by the scripts of commit
``a7762f5``), against release 1.1's release run on commit ``d5b75f9``
(run record "Release 1.1"); the tables by threshold and class compare it
with a power-only sign-off run of release 1.1 in the same checkout, which
read the same 119.856 mW. The release run of 1.2 is in run record
"Release 1.2".

Trials and their faults
-----------------------

Each trial ran the whole stage on release 1.1's database; sign-off read
trials 4 to 8, the last three with whole runs.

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
7. With the near-critical neighbourhoods kept whole (5,730 cells) and every
   cell that broke a margin sent back for good, the whole sign-off run on
   commit ``b0a46a5`` passed every check but the power goal: 119.786 mW
   against at most 119.77 mW, with 6,330 cells changed and leakage 3.174 mW.
   Rounds 4 to 10 had sent 3,842 cells back for good, every cell changed in
   its round on each failing path, and the neighbourhoods held 1,142 SLVT
   and LVT cells.
8. A change alters only the paths through its own pins and, by its input
   capacitance, those through the output pins that drive it, so each change
   is now checked on those pins against their slack before any change, or
   the margin where that is lower, and the neighbourhoods may change where
   the check holds. Alone, this changed 6,340 cells (not read by sign-off).
   Cells that fail go back half at a time, the least slack first: 7,224
   cells (not read by sign-off). Cells sent back may change again in later
   rounds: 7,712 cells, sign-off's power check 119.773 mW. Changes from LVT
   go back before those from SLVT, which save about ten times as much, and
   two more rounds at the margin end the schedule: 7,757 cells, 119.769 mW,
   the database of this record. The stage took 96 s.

The goals were set from the first estimate, with registers among the
candidates and a 15 ps margin, and were kept as set.

Before and after
----------------

Sign-off at TT over the workload (mW):

==================== ======== ======== ========
Figure               1.1      1.2      change
==================== ======== ======== ========
total                119.856  119.769  -0.087
internal              49.036   49.007  -0.029
switching              7.612    7.600  -0.012
leakage                3.208    3.162  -0.046
clock                  6.027    6.027   0.000
sequential            14.012   14.006  -0.006
combinational          4.644    4.562  -0.082
macro                 95.173   95.173   0.000
==================== ======== ======== ========

Leakage at SS (0.63 V, 100 C), from ``make eco2-power-report`` on each final
database with the SS views alone: 3.749 to 3.522 mW in all, 0.655 to
0.429 mW (-35%) in the kit cells, of which the other logic went from 0.389
to 0.162 mW (-58%). The SRAMs' 3.094 mW is their typical view and does not
change.

Threshold mix of the kit cells (``make eco2-tables-record``; cells, and
leakage in mW):

===== ================ ================= =============== ===============
Vt    cells            total TT          leakage TT      leakage SS
===== ================ ================= =============== ===============
SLVT  5,448 -> 1,803   6.746 -> 6.527    0.098 -> 0.052  0.488 -> 0.263
LVT   6,114 -> 4,282   1.496 -> 1.192    0.008 -> 0.006  0.060 -> 0.052
RVT   64,052 -> 69,529 16.441 -> 16.877  0.009 -> 0.010  0.107 -> 0.113
===== ================ ================= =============== ===============

The SLVT share of cells went from 7.2% to 2.4% (1,803 of 75,625 cells).

Changes (sign-off's ``frozen`` check against 1.1's final DEF): 7,757 cells
resized, none added, removed or moved, no net routed again. The stage's own
count: 3,770 LVT to RVT, 1,718 SLVT to RVT, 1,927 SLVT to LVT, and 378
downsized (342 of them in the first round), each in place.

Timing, sign-off, SS, TT and FF, both modes: every worst hold slack equals
release 1.1's (+9.935 ps at FF and +21.974 ps at SS, in both modes), and the
worst setup at SS in the functional mode rose from +10.116 to +10.313 ps:
a cell one threshold up has about 3% less input capacitance, so the changed
loads of near-critical drivers made them faster. Worst slack per mode and corner in
the release runs' whole sign-off of each configuration (run record "Release
1.2", ps):

====== ====== ============ ============ ============ ============
Mode   Corner 1.1 setup    1.2 setup    1.1 hold     1.2 hold
====== ====== ============ ============ ============ ============
func   SS         +10.116      +10.313      +21.974      +21.974
func   FF        +173.022     +173.016       +9.935       +9.935
scan   SS       +5577.047    +5577.047      +21.974      +21.974
scan   FF       +5784.084    +5784.084       +9.935       +9.935
====== ====== ============ ============ ============ ============

Setup at FF, which the margins do not hold, lost 0.006 ps in the
functional mode. The gate enables, flow at
SS (setup) and at the worst corner for hold, before and after:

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

Counts from the stage's slack table before any change
(``reports/6_power_slack.tsv``) and its list of changes:

- Near-critical paths. With the 25 ps margin, 76 endpoints lie under it in
  the flow, 65 of them the lanes' RX host data registers on paths from
  ``host_rx_ready``, five in the servo, the rest in the TX host, the gate
  control, the TX entry and the register file. Their neighbourhoods hold
  5,730 cells, 1,142 of them SLVT or LVT candidates (695 SLVT). Of these,
  733 changed under the per-pin check (473 SLVT), 130 lie on paths under
  the margin themselves, and 279 would cost a pin that they alter some of
  its slack.
- Deep paths: outside the neighbourhoods, 2,014 SLVT and LVT candidates
  keep their threshold (645 SLVT), almost all with 40 ps or more through
  them, because the other changes on their paths use that slack down to the
  margin. The rounds sent cells back 27,300 times in all, counting each
  retry.
- Registers, all kept (above), and the clock network, the gate-enable paths
  and the synchronizers, kept by rule.
- Downsizing: 378 of 516 candidates; the others would break the slew margin
  or the timing margin. Repair's buffers have no smaller size that keeps
  their routed landings.

The power goal is met by 0.001 mW: 119.769 mW against at most 119.77 mW.
The leakage goal (at most 3.189 mW) and the goals on the change (nothing
added, removed, moved or routed again; at most 10,813 cells resized) pass.

Next measures
-------------

- Clock gating of the SRAMs by their enables, in the RTL: up to 15.5 mW at
  TT by the plan's estimate, about 180 times what this release saved.
- Threshold recovery of the registers, with the port budgets' reference
  fixed to a named register in the constraints, so that the clock pins'
  load no longer moves every port path; about 0.05 mW more by the trials.
- Downsizing of repair's buffers with routing that holds every clock net's
  wires (the clock nets made special wires in a scratch database).
