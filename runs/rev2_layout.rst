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
Both power goals of the configuration hold: 104.02 mW against at most
112.0 mW, and 3.145 mW of leakage against at most 3.189 mW. The recovery
changed 5,868 cells (741 SLVT and 3,932 LVT to RVT, 913 SLVT to LVT and 293
downsized) in 86 s. Revision 2 keeps release 1.2's ports, pins, pin order
and outline (sign-off ``frozen``).

What was not checked here: sign-off's ``rtl`` check rests 281 of 50,080
compare points, all in the RX CRC's ``data_term_q`` registers, on 20,000
random cycles; the own equivalence check (``make equiv``) proves the final
netlist against the RTL in full. The SRAMs' timing, power and IR share rest
on their typical views.
