Lane gate hold as a functional ECO
==================================

Release 1.1 adds GATE_HOLD, the lane gate hold register, on the routed
database of release 1.0. ``make eco`` applies the patch in ``eco/`` to a copy
of the sources, synthesizes it, takes from that netlist the fan-in cones of
the 54 registers whose next state the change alters (the four new GATE_HOLD
bits, the gate control's enable, stop and wake flags and tables enable, and
the register file's read data and error flag), brings them into the 1.0
database under the prefix ``eco1_``, removes the gates that then drive
nothing, and swaps the four new flops to scan flops on the register file's
leaf clock net, each stitched into the chain of its nearest flop on that net.
Every old cell is locked, so only new cells are placed. The change is routed
incrementally, repaired in the flow's rounds on extracted wires, filled and
streamed. The figures below are from ``make eco`` and from a whole sign-off
run of ``signoff/finfoot_ssc_eco1.toml`` on commit ``8cd9dc8`` in the working
checkout, against release 1.0's release run on commit ``2d31170``.

First build and its faults
--------------------------

The first builds took the cones from a plain synthesis of the patched RTL.
The change stage routed with 0 violations each time, and two or three repair
rounds took setup at SS from -248 to -377 ps (the new read-data mux, placed
between its inputs without repair) to between +4.4 and +13.2 ps. Three
faults followed:

- Repair moved 36 old cells by up to 0.16 um (its cell moves), which the
  ``frozen`` check's placement item failed. The change stage now marks every
  old cell do-not-touch and firm for the rounds; the names stage releases
  them. Cells moved: 36 before, 0 after.
- Sign-off's ``parasitics`` check found 15 nets without parasitics, all on
  the new flops. The change stage had named them with bare brackets, and the
  netlist reader escapes them, so the DEF and the netlist disagreed on the
  names. The flops are now named as the reader names every register.
- Sign-off's ``equiv`` check left 2, then 10, CRC registers undecided
  (``g_lane[*].u_rx.u_parse.u_crc.data_term_q``). The fresh synthesis maps
  that unchanged XOR logic differently from the 1.0 netlist that the layout
  keeps (57 against 60 cells in one cone), and the proof ran into the
  solver's conflict limit. Building the operators as the 1.0 run did
  (``synthesize -like``, tools/README.rst) left 53 cells and still 10
  undecided registers. The whole sign-off now proves the layout against the
  synthesized netlist of the change (``eco/netlist.py``: the 1.0 synthesized
  netlist with the patched RTL's cones in place, the edit that the change
  stage makes to the layout), and passes. The layout is also proved against
  the patched RTL, by the own equivalence check and by sign-off's ``rtl``
  check.

The 1.0 choices were kept, because they shrank the cones from 837 to 827
gates and left more setup after repair (+12.4 ps against +4.4 ps in the
flow's report).

Two further attempts were dropped. Counting every refused word in
GATED_WORDS, the first fix of review case H4, would have hidden the gate
enable's edges, which the testbench finds at the ports from that count.
Buffers between the gate-enable flops and the reset synchronizer and the
new cones, to keep their loads as in 1.0, ended three repair rounds at
-46.7 ps setup on the servo's integral, since repair may not touch old
cells, and were removed.

The change
----------

=============================== ============ =============================
Figure                          Measured     Goal, from the synthesis
=============================== ============ =============================
Cone cells (gates and flops)    831          C = 831
Cells added                     1,362        at most 2C = 1,662
Cells removed                   783          at most C = 831
Cells moved                     0            0
Cells resized                   0            0
Nets routed again               4,408        at most 5,788
=============================== ============ =============================

Of the cells added, 831 are the cones and the new flops and 531 came from
repair (buffers, hold buffers and resized new cells under new names). The
783 cells removed are the old cones and the 1.0 repair buffers on them. The
change stage reported::

    change: 831 cells added, 783 removed, 0 moved, 2454 nets routed again
    timing change func_ss  setup  -320.6 ps, TNS   -8364.9 ps,    74 ends; hold    22.2 ps, ...
    timing eco_1 func_ss  setup   -18.4 ps, TNS     -76.1 ps,     9 ends; hold    22.2 ps, ...
    timing eco_2 func_ss  setup    12.6 ps, TNS       0.0 ps,     0 ends; hold    22.2 ps, ...

Timing and clocks against release 1.0
-------------------------------------

Slack is sign-off's, in picoseconds, with the 5% derates, from the whole
runs of both configurations within ``make signoff`` on commit ``d5b75f9``
(run record "Release 1.1"). Clock figures are
from the committed clock-tree reports (``handoff/finfoot_ssc_clock.rpt`` and
``handoff/1.1/finfoot_ssc_clock.rpt``), held at SS without derates, and
from ``make eco-report`` for the new flops.

=================================== ================ ================
Figure                              Release 1.0      Release 1.1
=================================== ================ ================
Setup, func, SS                     +12.9            +10.1
Setup, func, FF                     +174.8           +173.0
Hold, func, SS                      +22.0            +22.0
Hold, func, FF                      +8.9             +9.9
Setup, scan, SS                     +5,576.8         +5,577.0
Setup, scan, FF                     +5,784.3         +5,784.1
Hold, scan, SS                      +22.0            +22.0
Hold, scan, FF                      +8.9             +9.9
Trunk at the gates, SS              159.0 to 159.9   158.9 to 162.7
Insertion, every clock pin, SS      344.5 to 361.0   346.1 to 365.2
Skew across the core domain, SS     16.5             19.0
New flops' clock arrival, SS        none             356.2 to 357.3
Their leaf net's other sinks, SS    356.2 to 358.3   356.2 to 358.3
=================================== ================ ================

The new flops sit within 2.1 ps of the other 19 sinks of their leaf net at
SS, and within 2.2 ps at FF (216.8 to 217.8 ps). The trunk's cells and the
five gates did not change, but the router took the trunk's west branch and
the ungated root net again near the new cells, which moved the arrival at the
control, tables and lane 0 taps by 1.8 to 2.9 ps. With the 5% late derate
the latest pin reads 383.4 ps (379.1 ps in 1.0), over the 380 ps that the
plan holds without derates.

Gate-enable slack, from each lane's enable flop to its regional gate, with
the derates (clock-tree reports, functional mode)::

    Gate     Setup SS  1.0 / 1.1     Hold FF  1.0 / 1.1     Worst register to the enable, setup SS  1.0 / 1.1
    tables   171.9 / 158.4           219.9 / 225.3          139.8 / 98.2
    lane0    217.5 / 221.8           196.8 / 190.3          129.4 / 131.7
    lane1    154.7 / 169.7           216.8 / 210.6          111.1 / 103.5
    lane2    170.6 / 106.6           232.8 / 258.6          136.2 / 106.6
    lane3    243.8 / 244.5           185.4 / 191.1          115.5 / 83.8

The paths from each enable flop to its gate keep their cells, so their depth
of at most four gates stands, and every slack stays positive. Lane 2 lost
64 ps of setup and the tables gate 13.5 ps, because the new cones load the
enable flops' outputs, and the worst register to the enables (the core reset
synchronizer) lost up to 41.6 ps through the new loads on its output. In
scan mode every gate enable keeps over 9.3 ns of setup.

``make eco-report`` was seen to fail on a database without the change: on
release 1.0's it stopped with ``eco report: 0 new flops, 4 expected``.

Not run or not judged
---------------------

The repair rounds ended after two rounds with the margins met. Timing of the SRAM paths rests on their typical
views and is an estimate, as in 1.0.
