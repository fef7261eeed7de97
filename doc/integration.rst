Finfoot-SSC integration notes
=============================

Finfoot-SSC is delivered as one flat hard block, ``finfoot_ssc``, for each
optical port of the endpoint. It routes M1 to M7, takes its supply on M7 and
leaves a 30 x 30 um keep-out at its northeast corner for the chip PLL, which
drives its core clock. These notes give what you need to place it in the
chip. The ports and registers are specified in the Finfoot-SSC interface, and
the floorplan, clocking and budgets in the Finfoot-SSC plan.

The block is 265.0 x 166.0 um (43,990 um²). That outline was set by the
trial route of run record "Outline for 62% utilization", which landed at
61.8% utilization, and the specification's limits now hold the die area to
it. The coordinates, clock arrivals, chain lengths and IR figures below come
from the routed database of commit 2d31170 and from the release run on
commit 2d31170, which is the whole sign-off run on that database. Each
section names the run behind its figures.

Hand-off views
--------------

The hand-off views are built from the final routed database by one command,
which writes them to ``build/handoff/``::

    make handoff

``PNR_DIR`` names the database's folder (``build/pnr`` by default) and
``HANDOFF_DIR`` the output folder. The command stops on a missing input or a
failed check, and its last line is ``HANDOFF PASS`` when every view has passed.

.. list-table::
   :header-rows: 1
   :widths: 14 26 36 24

   * - View
     - File
     - Contents
     - Checked against
   * - GDS
     - ``finfoot_ssc.gds``
     - layout merged with the kit's cell layouts
     - top cell and extent of the die
   * - netlist
     - ``finfoot_ssc.v``
     - routed netlist with the scan chains stitched, without taps and fill
     - top module
   * - LEF
     - ``finfoot_ssc.lef``
     - outline, signal pins, VDD and VSS on M7, M1 to M7 obstructed over the
       die, the keep-out obstructed on M8, M9 and Pad
     - size, pin shapes, layers and keep-out of the routed DEF
   * - Liberty
     - ``finfoot_ssc_ss.lib``, ``finfoot_ssc_ff.lib``
     - timing model at SS (setup and hold) and at FF (hold)
     - pins, corner voltage, a faster clock tree at FF
   * - SPEF
     - ``finfoot_ssc_ss.spef``, ``finfoot_ssc_tt.spef``,
       ``finfoot_ssc_ff.spef``
     - parasitics of the final database, the same at every corner because
       the kit has one RC set
     - design name
   * - SDC
     - ``finfoot_ssc_func_ss.sdc``, ``finfoot_ssc_func_ff.sdc``,
       ``finfoot_ssc_scan_ss.sdc``, ``finfoot_ssc_scan_ff.sdc``
     - each mode's constraints at one corner, with the port budgets as
       numbers
     - every port's slack under the original constraints
   * - clock-tree report
     - ``finfoot_ssc_clock.rpt``
     - trunk arrival at each regional gate, and insertion and skew per region
       at SS, TT and FF
     - the clock targets
   * - pin order
     - ``finfoot_ssc_pins.csv``
     - one line per signal pin: edge, position in the edge's order, name,
       layer, x and y of the shape's centre in um
     - pin shapes of the routed DEF

The project's constraints count each port budget from the mean clock arrival
at the block's registers, which the sign-off helpers find on the routed tree
as a reference register. The hand-off SDC reads without those helpers. Each
budget is written as a plain delay against the clock edge, so it holds at one
corner only, and you get one file for each mode and corner. The delay is the
budget plus the reference register's arrival, less the clock pessimism that
the timer removed on the buffers that the port's register shares with the
reference register. The reset inputs' bounds to output
ports ignore clock latency and so counted the output budget alone. They are
written again for each output port to keep that. ``make handoff`` reads each
file without the helpers and requires every port's worst setup and hold slack
in each path group to equal the original's within 0.01 ps.

The timing models were written one corner to a session, because with both
corners loaded the FF model takes the slow clock-to-output and hides hold
misses. Their constraints are the functional SDC of the same corner without
its driving cells, which the model would otherwise add to every arc. A model
leaves out exceptions that name an end point, so the arcs from the reset
inputs to output ports are plain delays there.

The LEF and both Liberty files are committed in ``handoff/`` as integration
received them, each naming its script and database in its first line. Every
whole sign-off run compares them with a fresh ``build/handoff/`` (Liberty
figures within 1%), so run ``make handoff`` before sign-off. After the layout
changes, ``make handoff-release`` builds the views from ``build/pnr`` and
copies the three files into ``handoff/`` for you to commit.

The SRAM macros have a typical timing view only. Timing inside the block that
rests on them is derated by 10% and counts as an estimate.

Release 1.1
-----------

Release 1.1 adds the lane gate hold register for link bring-up (GATE_HOLD at
``0x0024``, Finfoot-SSC interface, sections Clock gates and Registers) as a
functional ECO on the routed database of release 1.0. For integration the
following changed:

- Software sees GATE_HOLD, and ID ``[7:0]`` reads ``8'h02``. Software that
  must run on both releases can tell them apart by that field, since
  ``0x0024`` ends with ``apb_pslverr`` on release 1.0.
- The timing models and the clock-tree report are those of the ECO database
  (``handoff/1.1/``). The port timing moved by a few picoseconds, because
  the new cells changed loads inside the block and the router took two
  clock nets near them again. Take the 1.1 Liberty files with the 1.1 GDS.
- The first APB access after a core reset is defined by the APB-side rule of
  the Finfoot-SSC interface, section Registers. It holds on release 1.0 too.

The outline, keep-out, pins, pin order, macros, supply grid, clock trunk and
the five regional gates did not change. The whole sign-off of release 1.1
holds them to release 1.0's database in its ``frozen`` check, and the 1.1 LEF
equals the 1.0 LEF but for its first line. Every coordinate, pin and chain
length below is true of both releases.

The views of release 1.1 are built from the ECO database by::

    make eco
    make eco-handoff

which write them to ``build/eco/handoff/``. ``make eco-handoff-release``
copies the LEF, both Liberty files and the clock-tree report into
``handoff/1.1/``, where the release 1.1 sign-off compares them with a fresh
build.

Release 1.2
-----------

Release 1.2 recovers leakage and power on release 1.1's routed database: 7,757
logic cells go to a higher threshold or, 378 of them, to a smaller size of the
same function, in place (run record "Power recovery of release 1.2"). For
integration the following changed:

- The timing models (``handoff/1.2/finfoot_ssc_ss.lib`` and ``_ff.lib``):
  the arcs through the swapped cells inside the block are slower, within the
  margins that the block keeps; the worst hold slack inside the block, every
  gate-enable slack and the clock arrivals are as in release 1.1, and the
  worst setup slack is 0.2 ps larger. Take the 1.2 Liberty files with the 1.2 GDS.
- Leakage and power at TT fall (section Power figures of the run record);
  the leakage of the kit cells at SS falls by about a third. The
  SRAMs' share, typical views only, does not change.
- The GDS's threshold implants change under the swapped cells; the netlist
  names other masters for them.

The function, the registers and the ID (``8'h02``, as release 1.1), the
outline, keep-out, pins, pin order, macros, supply grid, clock trunk, the
five regional gates and every wire did not change: the whole sign-off of
release 1.2 holds ports, pins, pin order, outline, clock tree, placement and
logic to release 1.1's database in its ``frozen`` check, with no cell added,
removed or moved and no net routed again, and the 1.2 LEF and clock-tree
report equal release 1.1's but for their first line. The netlist is proved
equal to release 1.1's in every mode, scan included, and to the patched RTL.

The views of release 1.2 are built from its database by::

    make eco2
    make eco2-handoff

which write them to ``build/eco2/handoff/``. ``make eco2-handoff-release``
copies the LEF, both Liberty files and the clock-tree report into
``handoff/1.2/``, where the release 1.2 sign-off compares them with a fresh
build.

Release 2.0
-----------

Release 2.0 is revision 2: each SRAM's clock passes through a leaf clock
gate of its own, enabled by the SRAM's access enable, and the block is laid
out again from its RTL (Finfoot-SSC plan, section Revision 2). For
integration the following changed:

- The clock structure inside the block. The trunk, the five regional gates
  and the taps are placed as before, and 24 leaf gates (ICGx8DC) now stand
  in front of the SRAM clock pins, below the regional gates. The
  clock-tree report (``handoff/2.0/finfoot_ssc_clock.rpt``) lists them
  apart, with each gate's delay, the insertion and the slew at every SRAM
  clock pin.
- The timing models (``handoff/2.0/finfoot_ssc_ss.lib`` and ``_ff.lib``)
  and the netlist, SPEF and GDS, which come from the new layout. Take the
  2.0 Liberty files with the 2.0 GDS.
- The scan chains keep their 22 ports, but they are stitched again by
  location on the new placement, so the flops' order in each chain is new.
- Power at TT over the workload falls by about 15.7 mW, because an SRAM's
  clock pin no longer toggles on cycles without an access. The SRAMs'
  figures rest on their typical views.

The function, the registers and the ID (``8'h02``, as releases 1.1 and
1.2), the modes, the constraints and port budgets, the reset lengths, the
outline, keep-out, ports, pin shapes and places, pin order and supply pins
did not change: the whole sign-off of release 2.0 holds
ports, pins, pin order and outline to release 1.2's database in its
``frozen`` check, so release 2.0 replaces release 1.2 in the chip without a
change there. In scan shift ``test_mode`` holds every leaf gate open, as it
holds the regional gates.

The views of release 2.0 are built from its database by::

    make rev2
    make rev2-handoff

which write them to ``build/rev2/handoff/``. ``make rev2-handoff-release``
copies the LEF, both Liberty files and the clock-tree report into
``handoff/2.0/``, where the release 2.0 sign-off compares them with a fresh
build.

Release 3.0
-----------

Release 3.0 is the 1.5625 GHz speed grade of release 2.0, for 100 Gb/s
lanes at 50 GBd PAM4 (Finfoot-SSC plan, section Speed grade 1.5625 GHz). It
is laid out again from its RTL with the core clock at 640.0 ps. For
integration the following changed:

- ``core_clk`` runs at 1.5625 GHz (640.0 ps), still the line rate over 64,
  at the same pin.
- The port budgets stay in ns (see Port budgets), so your side of each port
  path keeps the same delay, and the block's side takes the whole 71.1 ps
  that the shorter period removes.
- Figures in ns that count ``core_clk`` cycles shrink by 0.9, among them
  the core reset's minimum length (see Resets) and the functional-mode scan
  budget (see Port budgets). A slot of 256 cycles lasts 163.84 ns, which is
  also the least time for which a lane's gate is open before its burst.
- The timing models, netlist, SPEF, GDS and clock-tree report come from the
  grade's own layout (``handoff/3.0/``). Take the 3.0 Liberty files with the
  3.0 GDS.
- Power at TT over the workload reads 106.76 mW in the grade's whole
  sign-off run (run record "Speed grade layout") and in its release run on
  commit 42b88d5 (run record "Release 3.0 sign-off"), against 104.02 mW in
  release 2.0's release run, an estimate of 108.6 mW before the layout and
  a goal of at most 112.0 mW. The specification's 60 mW for the SRAM
  arrays is counted as fixed.

The function, the registers and the ID (``8'h02``, as release 2.0), the
modes, the port budgets, the reset lengths in cycles, the outline, keep-out,
ports, pin shapes and places, pin order and supply pins did not change. The
whole sign-off of release 3.0 holds ports, pins, pin order and outline to
release 2.0's final DEF in its ``frozen`` check, so the chip can take either
grade in the same place. Software cannot tell the grades apart by the ID.
Time of day, timestamps and link latencies count ``core_clk`` cycles, so
every endpoint of one fabric must run the same grade. LATENCY_COMP counts core
cycles while the beacon path's delay is fixed in time, so you must calibrate
it again for the grade (1,000 cycles at 1.40625 GHz are 1,111 at
1.5625 GHz).

The views of release 3.0 are built from its database by::

    make grade
    make grade-handoff

which write them to ``build/100g/handoff/``. ``make grade-handoff-release``
copies the LEF, both Liberty files and the clock-tree report into
``handoff/3.0/``, where the release 3.0 sign-off compares them with a fresh
build.

Release 3.1
-----------

Release 3.1 is release 3.0 with three repairs of its function, laid out
again from its RTL at 640.0 ps (Finfoot-SSC plan, section Release 3.1). It
takes release 3.0's place in the chip. For integration the following
changed:

- The slot grid takes an unlocked difference whole at the next slot cycle
  247 even when the block locks before it, an RX lane finds every burst in
  its search window, and it finds a preamble from the third word after the
  previous burst's CRC word (Finfoot-SSC interface, sections Time of day and
  RX). Nothing else at the ports changed.
- The timing models, netlist, SPEF, GDS and clock-tree report come from
  release 3.1's own layout (``handoff/3.1/``). Take the 3.1 Liberty files
  with the 3.1 GDS.
- Power, clock arrivals and the other figures of its layout are those of
  its whole sign-off run (README, section Release 3.1).

The clock, the registers and the ID (``8'h02``, as releases 2.0 and 3.0),
the modes, the port budgets, the reset lengths, the outline, keep-out,
ports, pin shapes and places, pin order and supply pins did not change. The
whole sign-off of release 3.1 holds ports, pins, pin order and outline to
release 3.0's final DEF in its ``frozen`` check. Software cannot tell
release 3.1 from release 3.0 by the ID.

The views of release 3.1 are built from its database by::

    make rel31
    make rel31-handoff

which write them to ``build/rel31/handoff/``. ``make rel31-handoff-release``
copies the LEF, both Liberty files and the clock-tree report into
``handoff/3.1/``, where the release 3.1 sign-off compares them with a fresh
build.

Release 3.2
-----------

Release 3.2 is release 3.1 with one mend of its function, laid out again
from its RTL at 640.0 ps (Finfoot-SSC plan, section Release 3.2). It takes
release 3.1's place in the chip. For integration the following changed:

- A beacon with an error of 0 received while ``tod_locked`` is low leaves
  no unlocked difference, so a lock that follows it takes the next
  difference in locked steps and skips no slot (Finfoot-SSC interface,
  section Time of day). Nothing else at the ports changed.
- The timing models, netlist, SPEF, GDS and clock-tree report come from
  release 3.2's own layout (``handoff/3.2/``). Take the 3.2 Liberty files
  with the 3.2 GDS.
- Power, clock arrivals and the other figures of its layout are those of
  its whole sign-off run (README, section Release 3.2).

The clock, the registers and the ID (``8'h02``), the modes, the port
budgets, the reset lengths, the outline, keep-out, ports, pin shapes and
places, pin order and supply pins did not change. The whole sign-off of
release 3.2 holds ports, pins, pin order and outline to release 3.1's final
DEF in its ``frozen`` check. Software cannot tell release 3.2 from releases
3.0 and 3.1 by the ID.

The views of release 3.2 are built from its database by::

    make rel32
    make rel32-handoff

which write them to ``build/rel32/handoff/``. ``make rel32-handoff-release``
copies the LEF, both Liberty files and the clock-tree report into
``handoff/3.2/``, where the release 3.2 sign-off compares them with a fresh
build.

Outline and keep-out
--------------------

Coordinates are in um from the die's southwest corner. The table is read
from the routed database of commit 2d31170, and the core's size is the
figure of the release run on commit 2d31170.

============= ================================= =========================
Feature       Place (um)                        Layers
============= ================================= =========================
die           (0, 0) to (265.0, 166.0)          routing on M1 to M7
core          (1.08, 1.08) to (263.90, 164.70),
              262.82 x 163.62 (43,002 um²)
PLL keep-out  (235.0, 136.0) to (265.0, 166.0)  blocked on every layer
signal pins   north, south and west edges       M5 north and south, M4
                                                west
``core_clk``  north edge at x = 232.976         M7
supply pins   25 straps each for VDD and VSS    M7
============= ================================= =========================

The keep-out is the floorplan's 30.0 um square against the north and east
edges of the die. It holds a placement blockage and a routing obstruction on
all layers of the kit, so the block has no cell, wire or strap there. The
block has no wire or pin above M7.

Pin order
---------

Every signal pin sits on the north, south or west edge. The east edge and the
keep-out have none. The floorplan places the pins by the rule below, and
``make handoff`` writes each pin's place to ``finfoot_ssc_pins.csv`` (see
Hand-off views), which is the reference for positions. A bus is always placed
lowest bit first in the direction of the edge's order.

North edge, west to east:

1. For each lane ``i`` from 0 to 3, over the lane's column: the host TX stream
   over the west half (``host_tx_data`` bits ``64*i`` to ``64*i+63``,
   ``host_tx_peer`` bits ``10*i`` to ``10*i+9``, then ``host_tx_last``,
   ``host_tx_valid`` and ``host_tx_ready`` bit ``i``), and the host RX stream
   in the same order over the east half. Lane 3's pins are packed into the
   part of its column west of the clock pin.
2. ``core_clk``, on M7, just west of the keep-out.

South edge, west to east, for each lane ``i`` from 0 to 3 under its column:
``sd_tx_data`` bits ``64*i`` to ``64*i+63``, ``sd_tx_valid`` and
``sd_tx_ready`` bit ``i`` under the west half, then ``sd_rx_data``,
``sd_rx_valid`` and ``sd_rx_ready`` in the same order under the east half.

West edge, north to south, spread evenly over the core's height:

1. ``tod_time[0]`` to ``tod_time[63]``, ``tod_slot_strobe``, ``tod_locked``,
2. ``core_rst_n``, ``test_mode``, ``scan_en``,
3. ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``,
   ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``,
   ``apb_pready``, ``apb_pslverr``,
4. ``bcn_clk``, ``bcn_rst_n``, ``bcn_data``, ``bcn_valid``,
5. ``scan_in[0]`` to ``scan_in[21]``, then ``scan_out[0]`` to
   ``scan_out[21]``.

The north edge has 617 pins, the south edge 528 and the west edge 235. North
and south pins are M5 shapes 0.024 um wide and west pins M4 shapes 0.024 um
tall, and each reaches 0.5 um into the die. ``core_clk`` is an M7 shape
0.032 um wide. The pins of a group are spread evenly on the routing tracks,
about 0.321 um apart on the north edge (0.107 um for lane 3), 0.374 um on the
south edge and 0.696 um on the west edge.

The table gives the first and last pin of each group in the routed database
of commit 2d31170, at the centre of its shape. North pins lie at y = 165.75
um, south pins at y = 0.25 um and west pins at x = 0.25 um, so the table
gives x on the north and south edges and y on the west edge.

===== ================ ==== ===================== ======= ==================== =======
Edge  Group            Pins First pin             at      Last pin             at
===== ================ ==== ===================== ======= ==================== =======
north lane 0 host TX     77 ``host_tx_data[0]``    66.300 ``host_tx_ready[0]``  90.684
north lane 0 host RX     77 ``host_rx_data[0]``    91.020 ``host_rx_ready[0]`` 115.404
north lane 1 host TX     77 ``host_tx_data[64]``  115.740 ``host_tx_ready[1]`` 140.124
north lane 1 host RX     77 ``host_rx_data[64]``  140.460 ``host_rx_ready[1]`` 164.844
north lane 2 host TX     77 ``host_tx_data[128]`` 165.180 ``host_tx_ready[2]`` 189.564
north lane 2 host RX     77 ``host_rx_data[128]`` 189.900 ``host_rx_ready[2]`` 214.284
north lane 3 host TX     77 ``host_tx_data[192]`` 214.524 ``host_tx_ready[3]`` 222.684
north lane 3 host RX     77 ``host_rx_data[192]`` 222.780 ``host_rx_ready[3]`` 230.940
north core_clk            1 ``core_clk``          232.976
south lane 0 SerDes TX   66 ``sd_tx_data[0]``      66.348 ``sd_tx_ready[0]``    90.684
south lane 0 SerDes RX   66 ``sd_rx_data[0]``      91.068 ``sd_rx_ready[0]``   115.404
south lane 1 SerDes TX   66 ``sd_tx_data[64]``    115.788 ``sd_tx_ready[1]``   140.124
south lane 1 SerDes RX   66 ``sd_rx_data[64]``    140.508 ``sd_rx_ready[1]``   164.844
south lane 2 SerDes TX   66 ``sd_tx_data[128]``   165.228 ``sd_tx_ready[2]``   189.564
south lane 2 SerDes RX   66 ``sd_rx_data[128]``   189.948 ``sd_rx_ready[2]``   214.284
south lane 3 SerDes TX   66 ``sd_tx_data[192]``   214.668 ``sd_tx_ready[3]``   239.004
south lane 3 SerDes RX   66 ``sd_rx_data[192]``   239.388 ``sd_rx_ready[3]``   263.724
west  time of day        66 ``tod_time[0]``       164.364 ``tod_locked``       119.100
west  reset and test      3 ``core_rst_n``        118.380 ``scan_en``          116.988
west  APB                87 ``apb_pclk``          116.316 ``apb_pslverr``       56.412
west  beacon             35 ``bcn_clk``            55.740 ``bcn_valid``         32.076
west  scan inputs        22 ``scan_in[0]``         31.356 ``scan_in[21]``       16.764
west  scan outputs       22 ``scan_out[0]``        16.044 ``scan_out[21]``       1.452
===== ================ ==== ===================== ======= ==================== =======

Clocks
------

The three clocks are asynchronous to each other. ``core_clk`` enters on M7
at the north edge, just west of the keep-out, where the block's trunk starts
(Finfoot-SSC plan, section Clock trunk). ``bcn_clk`` and ``apb_pclk`` enter
on the west edge.

The arrival in the table is the mean latency from the clock pin to the
clock pins of the registers on port paths, as the release run on commit
2d31170 measured it. The port budgets count from this arrival. When
you build the chip's clock tree, treat each clock pin of the block as a sink
with this delay at the corner that you balance, so that your registers at
the block's ports are clocked together with the block's own.

============ =========== ================================ ======== ======== ========
Clock        Frequency   Source                           SS (ps)  TT (ps)  FF (ps)
============ =========== ================================ ======== ======== ========
``core_clk`` 1.40625 GHz chip PLL, the line rate over 64     348.0    267.3    222.1
``core_clk`` 1.5625 GHz  release 3.0, as above               343.1    265.0    221.0
``bcn_clk``  312.5 MHz   timing channel's 10 Gb/s CDR         96.9     71.1     57.2
``apb_pclk`` 100 MHz     configuration bus                    83.6     64.5     54.3
============ =========== ================================ ======== ======== ========

The release 3.0 row is the mean of the clock report of its final database
(``handoff/3.0/finfoot_ssc_clock.rpt``), which sign-off's whole run read
as 343.1 ps at SS too. The same release 1.0 run found the 1,334 core port registers within 6.9 ps of the mean at
SS, 9.2 ps at TT and 11.8 ps at FF, and the beacon and APB port registers
within 1.2 ps at every corner. In scan shift mode all three clock ports carry
the 100 MHz tester clock, and the arrivals are the same. The clock-tree
report among the hand-off views gives the trunk arrival at each regional gate
and the insertion and skew of each region.

Release 3.0 runs ``core_clk`` at 1.5625 GHz (640.0 ps) on its own layout.
Its arrivals are not measured yet, and its clock-tree report among the
release's hand-off views will give them.

Resets
------

Each reset is active low and asserts asynchronously. Its release passes a
two-stage synchronizer on its own domain's clock, and the domain leaves reset
on the second edge of that clock after the pin rises. Each reset clears its
own domain only, and no release order is required. You can assert and release
the three resets at any time and in any order, one at a time or together.

=============== ============ ==================== ==================== ==============================
Reset           Clock        Minimum length       Release 3.0          Ready after the release
=============== ============ ==================== ==================== ==============================
``core_rst_n``  ``core_clk`` 48 cycles (34.1 ns)  48 cycles (30.72 ns) 2 edges, tables 256 cycles
                                                                       later
``bcn_rst_n``   ``bcn_clk``  4 cycles (12.8 ns)   4 cycles (12.8 ns)   2 edges
``apb_presetn`` ``apb_pclk`` 4 cycles (40 ns)     4 cycles (40 ns)     2 edges
=============== ============ ==================== ==================== ==============================

The core reset must outlast three APB cycles (30 ns). Its 48 cycles leave
4.1 ns over them at 1.40625 GHz and 0.72 ns at 1.5625 GHz, so if you time
the reset in ns rather than count ``core_clk`` cycles, hold it for at least
the figure of the release that you use.

Each domain's clock must run through its reset, because the registers behind
the synchronizer clear on that clock's edges, and the minimum lengths count
its cycles. While a reset is low, no port of its domain accepts a transfer.
Until the tables are cleared, STATUS.TABLES_READY is low and table accesses
wait. The host must offer again any burst that was in flight at a core
reset. The Finfoot-SSC interface, section Resets, gives what each reset
clears and the outcomes at the ports, and the Finfoot-SSC plan, section
Resets, derives the lengths.

The reset pins have no port budget. Inside the block each reaches its
synchronizer within one period of its clock and has no hold check, so you
need not time them against the block's clocks. With ``test_mode`` high the
synchronizers are bypassed and the pins act directly (see Scan).

Port budgets
------------

The specification gives each interface a budget for the delay outside the
block. An input budget is the most that your launch register's
clock-to-output and the wire to the pin may take, and an output budget is the
most that the wire from the pin and your capture register's setup may take.
Both count from the mean arrival of the port's clock at the block's registers
(see Clocks). The least delay outside is 0 on all ports, so an input must
not change before that arrival, and your capture register's hold time must
not exceed the wire's delay from an output. The block was timed with each
input driven by a ``BUFx2_ASAP7_75t_R`` and each output loaded with 10 fF. A
weaker driver or a heavier load was not timed.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 12 8 8

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - In (ns)
     - Out (ns)
   * - host TX
     - ``host_tx_data``, ``host_tx_peer``, ``host_tx_last``,
       ``host_tx_valid``
     - ``host_tx_ready``
     - ``core_clk``
     - 0.32
     - 0.32
   * - host RX
     - ``host_rx_ready``
     - ``host_rx_data``, ``host_rx_peer``, ``host_rx_last``,
       ``host_rx_valid``
     - ``core_clk``
     - 0.32
     - 0.32
   * - SerDes TX
     - ``sd_tx_ready``
     - ``sd_tx_data``, ``sd_tx_valid``
     - ``core_clk``
     - 0.25
     - 0.25
   * - SerDes RX
     - ``sd_rx_data``, ``sd_rx_valid``
     - ``sd_rx_ready``
     - ``core_clk``
     - 0.25
     - 0.25
   * - beacon
     - ``bcn_data``, ``bcn_valid``
     -
     - ``bcn_clk``
     - 1.3
     -
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_pclk``
     - 4.0
     - 4.0
   * - time of day
     -
     - ``tod_time``, ``tod_slot_strobe``, ``tod_locked``
     - ``core_clk``
     -
     - 0.39
   * - scan
     - ``scan_in``
     - ``scan_out``
     - chain's clock
     - 3.0
     - 3.0

The scan budget is 30% of the chain clock's period, so 3.0 ns in scan shift
at 100 MHz. In functional mode the same rule gives 0.213 ns on ``core_clk``
(0.192 ns in release 3.0), 0.96 ns on ``bcn_clk`` and 3.0 ns on
``apb_pclk``, though ``scan_in`` is then ignored and ``scan_out`` is low. ``test_mode`` and ``scan_en`` are constant
in each mode and have no budget, and the reset pins have none either (see
Resets).

The ports set the block's tightest margins in the release run on commit
2d31170. The worst setup path at SS and the worst hold path at FF both
start at an input port:

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 28 40

   * - Check
     - Corner
     - Slack (ps)
     - Start
     - End
   * - setup
     - SS
     - 12.9
     - ``host_rx_ready[3]``
     - ``g_lane[3].u_rx.u_host.host_rx_data_q[12]$_DFFE_PP_/D``
   * - hold
     - FF
     - 8.9
     - ``bcn_data[23]``
     - ``u_bcn_rx.word[23]$_DFF_P_/D``

Treat the budgets and the minimum of 0 as hard limits, because these ports
have almost no margin left.

Supply pins and IR drop
-----------------------

The block has one supply pin (VDD) and one ground pin (VSS). Each is made of
25 vertical M7 straps, 0.416 um wide at a pitch of 10.8 um, which run from
y = 1.071 to 164.709 um. The three easternmost straps of each net stop at
y = 135.928 um, below the keep-out. The table is read from the routed
database of commit 2d31170 and gives the left edge of each net's first and
last strap.

====== ===== ====== ========== ========= =========
Pin    Layer Straps Width (um) First x   Last x
====== ===== ====== ========== ========= =========
VDD    M7        25      0.416     2.416   261.616
VSS    M7        25      0.416     1.872   261.072
====== ===== ====== ========== ========= =========

The release run on commit 2d31170 found a static drop of 4.83 mV (0.69%) on
VDD, at a lane 3 clock buffer near (234.8, 82.9) um, and 3.98 mV (0.57%) on
VSS, at the peer-table SRAM ``u_tables.g_bank[1].u_latency.u_ram`` near
(60.0, 104.0) um. The specification allows 3% (21 mV at 0.70 V). The run
assumed the following:

- Each net is fed at an ideal supply over the whole length of its 25 M7
  straps, with no resistance above them. The sign-off configuration names no
  other feed points.
- The corner is TT at 0.70 V, in functional mode.
- The activity comes from the testbench's sustained workload run (119.8 mW
  in all), simulated without cell delays, so glitch power is left out.
- Each ``fakeram_256x64`` draws the specification's 3 mW and each
  ``fakeram7_256x32`` 1.5 mW, added to what the kit's SRAM views give. The
  SRAMs take 95 mW of the total, so the drop is an estimate.

The figure therefore holds only where your grid lands on each strap along
its length. A grid that feeds the straps at their ends alone was not
analyzed. The 3% is the block's share of the chip's budget. Your drop from
the package to the straps adds to it, so the budget of the chip's levels
above the block must leave the block its 3%.

Scan
----

Scan shift is the block's second mode. The tester holds ``test_mode`` and
``scan_en`` high, drives all clock ports with its 100 MHz shift clock and
changes the reset pins only between shifts.

============== ==============================================================
Port           Use
============== ==============================================================
``test_mode``  High in scan shift, tied low in functional mode. It holds every
               regional clock gate open and bypasses the reset synchronizers,
               so the reset pins act directly.
``scan_en``    High in scan shift, tied low in functional mode. It selects
               each scan flop's scan input, and ``scan_out`` is gated with
               it, so ``scan_out`` is low while ``scan_en`` is low.
``scan_in``    One input for each chain, 22 bits (SCAN_CHAINS in the
               Finfoot-SSC interface, section Parameters).
``scan_out``   One output for each chain, 22 bits.
============== ==============================================================

The 22 chains hold 15,926 flops, all of the block's flops but the first
stages of the nine synchronizers and the six flops of the three reset
synchronizers. Each chain stays in one clock domain and one region, and was
stitched by location after placement. The table gives the chains of the
routed database of commit 2d31170, traced from ``scan_in`` to ``scan_out`` on
its netlist. The scan shift simulation of the release run on that netlist
flushed all 22 chains. An inverting chain shows at ``scan_out`` the
complement of the bit shifted in.

======== ============ ================ ================== =========
Chains   Clock        Region           Flops              Inverting
======== ============ ================ ================== =========
0, 1     ``core_clk`` control          881, 881           both
2 to 5   ``core_clk`` lane 0           806, 807, 806, 807 3 and 5
6 to 9   ``core_clk`` lane 1           806, 807, 806, 807 7 and 9
10 to 13 ``core_clk`` lane 2           806, 807, 806, 807 11 and 13
14 to 17 ``core_clk`` lane 3           806, 807, 806, 807 15 and 17
18, 19   ``core_clk`` tables and servo 495, 495           both
20       ``bcn_clk``  control          184                no
21       ``apb_pclk`` control          86                 no
======== ============ ================ ================== =========

The longest chain has 881 flops, so a full load takes 881 shift cycles, or
8.81 us at 100 MHz.

Release 3.0 keeps the 22 chains, their clocks and regions, and holds
16,350 flops in them. Its eight copies of the core reset's output stay off
the chains with the synchronizers, so 23 flops are not scanned. The control
chains 0 and 1 hold 915 flops each, the lane chains 828 or 829, and chains
18 to 21 are as above, traced by ``make check-scan`` on the grade's placed
database. A full load takes 915 shift cycles, or 9.15 us at 100 MHz. The ``core_clk`` chains reach their flops through the
regional gates, which ``test_mode`` holds open. The scan port budgets are
given under Port budgets.

SRAM timing
-----------

The 16 ``fakeram_256x64`` and 8 ``fakeram7_256x32`` macros of the kit come
with a typical timing view only. The block's constraints and sign-off derate
the SRAMs' own delays by 10% (0.90 early, 1.10 late) in place of the 5% OCV
of the other cells, at SS and FF alike, and any path that touches an SRAM
counts as an estimate. For you this means the following:

- Inside the block, the SRAM paths were closed at SS and FF on the typical
  view scaled by the derate, not on a slow or fast characterization, so
  their margins are estimates.
- No port path passes through an SRAM, because each SRAM's inputs and
  outputs are registered inside the block (Finfoot-SSC plan, section Timing
  plan). A trace of the routed netlist of commit 2d31170 found no path
  without a register between a port and an SRAM pin. The port budgets, the
  port margins above and the block's timing views at its ports do not rest
  on the SRAM views.
- The SRAM power behind the IR figure is assumed as well (see Supply pins and
  IR drop).
- If the chip uses characterized views of these SRAMs, or other memories in
  their place, the block must be timed and signed off again before its
  internal margins can be relied on.

What the block needs from the chip
----------------------------------

- The PLL goes in the 30 x 30 um keep-out at the northeast corner. The block
  has no cells, wires or supply straps there on any layer.
- The PLL's output drives ``core_clk`` at its pin on the north edge, just west
  of the keep-out, where the block's trunk starts.
- Your grid lands on each of the 25 VDD and 25 VSS straps on M7 along its
  length. The block's drop figure assumes that each of them is fed.
- Your tree clocks the registers at the block's ports at the block's mean
  arrival (see Clocks), and the paths to and from them keep to the port
  budgets.
- In functional mode ``test_mode`` and ``scan_en`` are tied low. Tie
  ``scan_in`` low too. ``scan_out`` may be left open.
- The SerDes keeps ``sd_tx_ready`` high through every burst, or the block
  aborts the burst.
- Each reset lasts at least its minimum length, with its domain's clock
  running.
