First routed layout
===================

The third RTL snapshot (the time-of-day and servo units with their split
sums, 22 scan chains) ran from synthesis to the final DEF at 8 threads, with
the trunk of "Clock trunk and local trees". Timing is repaired at SS and FF
in both modes after the tree and again on the global routes; the ECO stage
then repairs on extracted wires whatever misses 5 ps of setup or hold.

Results
-------

Worst setup slack at SS and worst hold slack at FF, in ps; every TNS is 0.

============== ========= ========= ========= ========= ================
Stage          func WNS  scan WNS  func hold scan hold Lane 3 enable
============== ========= ========= ========= ========= ================
cts (estimate) +4.7      +5617     +5.4      +5.4      +79.0
route          +37.8     +5618     +5.2      +5.2      +102.8
eco            +37.8     +5618     +5.2      +5.2      +102.8
finish         +37.7     +5618     +5.2      +5.2      +102.8
============== ========= ========= ========= ========= ================

The lane 3 gate enable's worst path starts at the core reset synchronizer
(``u_core_reset.stage2``), through the gate control. The global route had
no overflow (usage 13.9%, the tightest gcell at 109% of what detailed routing
can fill, under the spine at x = 86 um). Cell area is 25,975 um2, 56.4% of
the core less the keep-out; 74,670 cells, 4.5% SLVT. Repair added 4,131
hold buffers, 2,920 after the tree and 1,211 on the global routes. Fill is
109,413 decap and filler cells; fillers alone took 608,450 instances,
since the largest is two sites wide.

Clocks at SS on extracted wires:

======== ========= ============= =============== ======
Region   Trunk     Insertion min Insertion mean  Max
======== ========= ============= =============== ======
control  162.3     348.6         352.9           355.9
tables   162.2     361.4         363.6           366.3
lane0    162.1     355.8         359.7           362.8
lane1    162.4     355.6         359.4           362.4
lane2    161.6     351.8         356.2           360.5
lane3    162.5     349.3         353.9           357.0
======== ========= ============= =============== ======

Skew across the core domain is 17.7 ps at SS and 14.4 ps at FF. The beacon
and APB trees have 1.6 and 1.1 ps.

Run times were 59 s for the tree and its repair, 50 s for routing, 12 s for
the ECO, about 20 s for fill and checks, 53 s for the GDS merge and 9 s for
the picture.

Stacked SRAMs
-------------

The router's checker leaves 24 markers, all M4 spacing at the 12 places
where an SRAM sits on top of another with no gap (y = 86.4 um). The lower
one's VDD pin ends 0.048 um under its top edge and the upper one's VSS pin
starts at its bottom edge, 0.048 um apart where 0.072 um is needed, and the
wire into the upper one's ``rd_out[0]``, 0.048 um above its edge, reaches
into the lower one's obstruction. The router warned of 12 such pairs, the
first being ``g_lane[0].u_rx.u_buffer0`` and ``u_buffer1``.

A copy of the flow in which each upper SRAM stands 0.27 um higher (one row)
routed with none: 0 markers after fill, setup +18.9 ps, hold +7.8 ps after
the ECO's 102 hold buffers, skew 17.8 ps. The floorplan needs that gap.

Sign-off checks
---------------

``signoff run --only slack,clocks,electrical,placement,routing`` on this
layout took 16 minutes:

============ ======= ==============================================================
Check        Result  Figures
============ ======= ==============================================================
placement    PASS    4 of 4; utilization 55.4% of the whole core
electrical   PASS    13 of 13
slack        PASS    42 of 42; setup +36.1 ps at SS, hold +5.3 ps at FF
clocks       PASS    22 of 22; mean arrival 357.6 ps at SS, skew 15.1 ps, port
                     registers within 7.4 ps of the mean, clock slew 29.6 ps
routing      FAIL    5 of 6: 12 markers of M4 spacing at the stacked SRAMs
============ ======= ==============================================================

The first such run, before the trunk's nets were renamed, read a mean
arrival of 270 ps, since its timer saw no wire on the trunk. On the copy
with the gap, ``--only routing,placement`` passed both.

Each check seen to fail
-----------------------

The finish step's checks fail on this layout, as above, and pass on the
copy with the gap. The clock report failed on the first routed trunk, whose
rule the router had dropped::

    route clock targets: FAIL, trunk arrival at lane1 is 190.1 ps, outside 150
    to 190; insertion reaches 386.7 ps, over 380

The GDS merge failed on a copy of the platform whose SLVT cell library was
an empty GDS file, and wrote nothing::

    gds: no layout for 85 cells, first AND2x2_ASAP7_75t_SL

Not checked
-----------

The GDS was merged but not held to the decks, and signoff's drc, lvs,
antenna, grid, power and ir checks did not run. Timing in the flow reads
the tool's own extraction, and sign-off's slack came within 2 ps of it.
