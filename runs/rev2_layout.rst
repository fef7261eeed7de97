Revision 2 layout
=================

Revision 2 puts a leaf clock gate in front of each SRAM's clock pin and is
laid out again from its RTL (Finfoot-SSC plan, section Revision 2). ``make
rev2`` runs the flow's stages from synthesis in ``build/rev2``, then release
1.2's threshold recovery on the repaired database, repair rounds, fill and
the GDS. The figures below come from that flow and from a whole sign-off run
of ``signoff/finfoot_ssc_rev2.toml --record`` in the working checkout on
commit ``f4facaf``, whose database the scripts of commit ``d9f18b1`` built.
The release run is in run record "Release 2.0".

Trials and their faults
-----------------------

1. The leaf gates took the regional gates' placement procedure, which ranks
   rows by their distance in y and takes the first row segment with a free
   site within 400 sites. The four leaf gates of the tables' west bank
   pairs landed in the control column's segment, 10 to 18 um from their
   clock pins on the far side of the phase macro (design review, finding
   G4). Leaf gates now take the nearest free site over every segment, by
   distance in x and y, and every gate lies within 1.55 um of its macro's
   halo and clock pin's height (``make check-floorplan``).
2. In the same layout the SRAM clock pins looked about 15 ps later than
   the flops, so each leaf gate was moved one level up its region's tree
   after the tree was built. The level above was the region's root, so the
   SRAM clock pins came 30 to 40 ps before the flops and the routed skew
   rose to 50 ps. The first reading had set the macros' derated late
   arrival against the flops' midpoint. Read alike, the tree builder had
   already counted the gate's delay, and the move was dropped: in the final
   layout the leaf gates' clock pins see the clock at 307 to 325 ps, and
   the SRAM pins behind them (345 to 363 ps) lie within the flops' spread
   (339 to 363 ps).
3. The recovery's last comparison held every margin to its value before the
   change, and failed on setup at FF (165.4 to 158.7 ps), a scene that the
   per-pin check does not bound. Both the stage and the check after fill
   now hold each margin to its value before the change or to the recovery
   margin, whichever is lower, which is the per-pin check's own floor.
4. The check after fill then failed on setup at SS, 2.46 to 2.44 ps in the
   recovery session, with no changed cell on the path: the margins had been
   taken on the extraction before fill and compared with the one after it.
   The recovery is now timed on the extraction of a filled copy of the
   repaired database (``rev2-base``), as release 1.2's was timed on release
   1.1's final extraction.
5. Sign-off's timing read -1.2 ps of setup at SS on the port path from
   ``host_tx_valid[1]`` to lane 1's ``host_tx_ready_q``, where the flow read
   8.4 ps. The path carries three hold buffers that the fast corner needs,
   and sign-off counts its input budget from a later register's clock. The
   repair rounds after the recovery now repair setup to 15 ps
   (``recovered_setup_margin``); the flow then read 15.2 ps and sign-off
   +8.9 ps.

Clock tree
----------

From ``make clock-report`` on the final database (``handoff/2.0/
finfoot_ssc_clock.rpt``), at SS without derates, against the release run of
1.2 (``handoff/1.2/finfoot_ssc_clock.rpt``):

======================================= ================ ==================
Figure                                  Release 1.2      Release 2.0
======================================= ================ ==================
Trunk arrival at the regional gates     158.9 to 162.7   160.7 to 163.1
Insertion, flops and SRAM clock pins    346.1 to 365.2   339.2 to 363.3
Skew across the core domain             19.0             24.1
Leaf gates' clock pin arrival           none             307.4 to 324.6
Leaf gates' delay at SS                 none             32.0 to 36.6
Insertion at the SRAM clock pins        as the flops     345.3 to 363.3
Slew at SRAM clock pins, SS and TT      with the flops   33.4 and 22.3
======================================= ================ ==================

By region at SS, without derates (insertion over the flops and, behind
their leaf gates in 2.0, the SRAM clock pins), and the regional gates'
enable setup with the derates:

======== =============== =============== ======== ======== ========= =========
Region   Insertion 1.2   Insertion 2.0   Skew 1.2 Skew 2.0  Enable    Enable
                                                            1.2       2.0
======== =============== =============== ======== ======== ========= =========
control  348.8 to 361.9  342.3 to 355.6  13.2     13.3     none      none
tables   353.1 to 362.0  346.5 to 354.3  8.9      7.7      158.4     144.4
lane0    356.7 to 365.2  350.4 to 363.3  8.4      12.8     221.8     131.2
lane1    346.7 to 355.5  343.0 to 354.1  8.8      11.1     169.7     198.8
lane2    346.1 to 354.0  342.2 to 353.3  7.9      11.1     106.6     132.8
lane3    346.9 to 354.8  339.2 to 351.8  7.9      12.7     244.5     221.6
======== =============== =============== ======== ======== ========= =========

In release 1.2 the SRAM clock pins hung on the regional trees' leaf buffers
with the flops (39.5 ps of slew at most at SS). The latest pin of the core
domain is now an SRAM clock pin, lane 0's TX ``u_buffer0`` at 363.3 ps. The regional
gates' enable slack (setup, with the derates) reads 131.2 to 221.6 ps, and
the worst register to a regional gate 106.8 ps (1.2: 83.8). The eight TX
leaf gates' enables, decoded from registers, keep 45.6 to 206.0 ps of setup;
the worst is lane 3's ``u_buffer0``, from ``write_valid_q``. The RX and
table leaf gates keep 281 ps or more.

Sign-off
--------

The whole run ended::

    SIGNOFF PASS finfoot_ssc_rev2: 30 passed; not applicable: antenna, levels, faults, record

======================================= ================ ==================
Figure                                  Release 1.2      Release 2.0
======================================= ================ ==================
Setup at SS, func                       +10.3 ps         +8.9 ps
Hold at FF, func and scan               +9.9 ps          +11.4 ps
Hold at SS, func and scan               +22.0 ps         +30.3 ps
Power at TT over the workload           119.769 mW       104.02 mW
Leakage at TT                           3.162 mW         3.145 mW
Leakage of the kit cells at SS          0.429 mW         0.336 mW
SLVT share of cells                     2.38%            1.66%
Utilization, core less keep-out         61.8%            61.8%
Static IR drop, VDD and VSS             0.69%            0.47% and 0.46%
Cells at synthesis                      64,101           64,452
Wire length                             630,250 um       604,190 um
Mutants caught, all and control         28/30, 20/20     28/30, 20/20
Coverage, lines and branches            96.9%, 95.8%     96.9%, 95.8%
======================================= ================ ==================

Release 1.2's figures are from its release run (run record "Release 1.2").
Worst slack per mode and corner in ps, from the release checkout's whole run
of 1.2 and release run of 2.0:

==================== ========== ==========
Check                1.2        2.0
==================== ========== ==========
setup, func, SS      +10.3      +8.9
setup, func, FF      +173.0     +175.3
setup, scan, SS      +5577.2    +5544.9
setup, scan, FF      +5784.3    +5769.0
hold, func, SS       +22.0      +30.3
hold, func, FF       +9.9       +11.4
hold, scan, SS       +22.0      +30.3
hold, scan, FF       +9.9       +11.4
==================== ========== ==========

Both power goals of the configuration hold: 104.02 mW against at most
112.0 mW, and 3.145 mW of leakage against at most 3.189 mW. The recovery
changed 5,868 cells (741 SLVT and 3,932 LVT to RVT, 913 SLVT to LVT and 293
downsized) in 86 s. Revision 2 keeps release 1.2's ports, pins, pin order
and outline (sign-off ``frozen``).

Power
-----

From ``make rev2-tables-record`` with the sign-off power tables and activity
of the release checkout's whole run of release 1.2 and release run of 2.0
(run record "Release 2.0"), which read the same totals as the runs above,
and the flow's SS report of each database. Power at TT over the workload in
mW; the 60 mW that the specification fixes for the SRAM arrays comes on top
of each total. Sign-off's totals, 1.2 to 2.0: internal 49.007 to 33.361,
switching 7.600 to 7.510, leakage 3.162 to 3.145.

============= ============== ================ ============== ==============
Class         Cells          Total TT         Leakage TT     Leakage SS
============= ============== ================ ============== ==============
trunk         5 -> 5         0.120 -> 0.118   0.000 -> 0.000 0.000 -> 0.000
regional gate 5 -> 5         0.007 -> 0.007   0.000 -> 0.000 0.000 -> 0.000
leaf gate     0 -> 24        0 -> 0.110       0 -> 0.000     0 -> 0.002
local tree    560 -> 618     5.901 -> 5.719   0.026 -> 0.025 0.123 -> 0.119
register      15945 -> 15945 14.006 -> 13.828 0.018 -> 0.011 0.143 -> 0.102
logic         59099 -> 59375 4.562 -> 4.610   0.024 -> 0.015 0.162 -> 0.113
SRAM          24 -> 24       35.173 -> 19.624 3.094 -> 3.094 3.094 -> 3.094
all           75638 -> 75996 59.769 -> 44.016 3.162 -> 3.145 3.522 -> 3.430
============= ============== ================ ============== ==============

SRAMs by class. The clocked share is the share of core cycles with an edge
at the macro's clock pin, the enable duty the share with its ``ce`` high:

============ ================ ================ =============== ==============
Class        Internal TT      Clocked share    Enable duty     Edges with the
                                                               enable high
============ ================ ================ =============== ==============
tables (8)   11.036 -> 0.510  36.5% -> 1.5 to  1.5 to 2.5%     4.1 to 6.7% ->
                              2.5%                             100%
lane buffers 20.891 -> 15.874 34.5% -> 26.2%   26.2%           76.0% -> 100%
(16)
all          31.928 -> 16.384
============ ================ ================ =============== ==============

Each lane buffer reads the same shares (34.5% clocked and 26.2% enabled in
1.2, 26.2% and 26.2% in 2.0). The table macros' enable duty is 1.5% in six
of them, 1.9% in bank 1's latency macro and 2.5% in bank 1's phase macro,
and in 2.0 each is clocked on exactly those cycles. Of the 15.544 mW that
release 1.2's SRAMs drew on edges with the enable low, none is left; the
leaf gates draw 0.110 mW and the recovery's kit-cell leakage at SS fell
from 0.429 to 0.336 mW.

What was not checked here: sign-off's ``rtl`` check rests 281 of 50,080
compare points, all in the RX CRC's ``data_term_q`` registers, on 20,000
random cycles; the own equivalence check (``make equiv``) proves the final
netlist against the RTL in full. The SRAMs' timing, power and IR share rest
on their typical views.
