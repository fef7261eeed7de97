Finfoot-SSC integration notes
=============================

Finfoot-SSC is delivered as one flat hard block, ``finfoot_ssc``, for each
optical port of the endpoint. It routes M1 to M7, takes its supply on M7 and
leaves a 30 x 30 um keep-out at its northeast corner for the chip PLL, which
drives its core clock. These notes give what you need to place it in the
chip. The ports and registers are specified in the Finfoot-SSC interface, and
the floorplan, clocking and budgets in the Finfoot-SSC plan.

The die outline, and with it the abstract's size and every pin's coordinates,
comes from a trial route and joins the specification's limits at RTL freeze.
It is not given here, and the generated views carry it.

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

Pin order
---------

Every pin sits on the north, south or west edge. The east edge and the
keep-out have none. The floorplan places the pins by the rule below, and the
flow writes the result to ``finfoot_ssc_pins.csv``, which is the reference for
positions. A bus is always placed lowest bit first in the direction of the
edge's order.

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
5. ``scan_in``, then ``scan_out``.

North and south pins are on M5 and west pins on M4.

Clocks
------

============ =================== ======================================================
Clock        Frequency           Source and relation
============ =================== ======================================================
``core_clk`` 1.40625 GHz         chip PLL, the line rate over 64
``bcn_clk``  312.5 MHz           timing channel's CDR, asynchronous to ``core_clk``
``apb_pclk`` 100 MHz             configuration bus, asynchronous to both
============ =================== ======================================================

In scan shift mode every clock port carries the 100 MHz tester clock. The
block's registers see ``core_clk`` about 345 ps after its pin (Finfoot-SSC
plan, section Clock trunk), and the clock-tree report gives the routed figure
for every clock.

Resets
------

Each reset is active low and asserts asynchronously. Its release is
synchronized inside the block, so you can release it at any time, and the
resets can be asserted in any order.

=============== =================================== =================================
Reset           Minimum length                      Clears
=============== =================================== =================================
``core_rst_n``  48 ``core_clk`` cycles (34.1 ns)    the whole core domain
``bcn_rst_n``   4 ``bcn_clk`` cycles (12.8 ns)      the beacon receiver
``apb_presetn`` 4 ``apb_pclk`` cycles (40 ns)       the APB bridge
=============== =================================== =================================

While a reset is low, no port of its domain accepts a transfer. After a core
reset the block clears its peer tables in 256 cycles, and the host must offer
again any burst that was in flight. The Finfoot-SSC plan, section Resets,
derives the lengths, and the Finfoot-SSC interface, section Resets, gives the
outcomes at the ports.

Port budgets
------------

Each budget is the delay outside the block, as an input or output delay
counted from the mean clock arrival at the block's registers, with a minimum of
0. The block was closed with every input driven by a ``BUFx2_ASAP7_75t_R`` and
every output loaded with 10 fF. Your registers on these paths must be clocked
at that same mean arrival.

=========== ================================== ============== ===================
Interface   Ports                              Clock          Budget
=========== ================================== ============== ===================
SerDes      ``sd_*``                           ``core_clk``   250 ps
host        ``host_*``                         ``core_clk``   320 ps
time of day ``tod_time``, ``tod_slot_strobe``, ``core_clk``   390 ps
            ``tod_locked``
beacon      ``bcn_data``, ``bcn_valid``        ``bcn_clk``    1.3 ns
APB         ``apb_*``                          ``apb_pclk``   4.0 ns
scan        ``scan_in``, ``scan_out``          chain's clock  30% of the shift
                                                              period (3.0 ns)
=========== ================================== ============== ===================

IR drop
-------

The block's static drop is at most 3% of the supply on each rail (21 mV at
TT), measured from its M7 supply pins to every cell and macro at the
workload's activity. That is the block's share of the chip's budget. Your
drop from the package to those pins adds to it, so the budget of the chip's
levels above the block must leave the block its 3%.

Scan
----

========================== =======================================================
Port                       Use
========================== =======================================================
``test_mode``              Held at 1 in scan shift. It holds every regional clock
                           gate open and bypasses the reset synchronizers, so
                           the reset ports act directly.
``scan_en``                Held at 1 in scan shift.
``scan_in``, ``scan_out``  Chain inputs and outputs, N = SCAN_CHAINS bits each
                           (12 by the plan's estimate, set from the flop count
                           at synthesis).
========================== =======================================================

Each chain holds at most 1,000 flops and is clocked by one clock port. Chains
0 to N-3 shift on ``core_clk``, chain N-2 on ``bcn_clk`` and chain N-1 on
``apb_pclk``. The block is timed for shift at 100 MHz, with every clock port
on the tester clock.

What the block needs from the chip
----------------------------------

- The PLL goes in the 30 x 30 um keep-out at the northeast corner. The block
  has no cells, wires or supply straps there on any layer.
- The PLL's output drives ``core_clk`` at its pin on the north edge, just west
  of the keep-out, where the block's trunk starts.
- Your grid connects to every M7 supply pin. The block's drop figure assumes
  that each of them is fed.
- In functional mode ``test_mode`` and ``scan_en`` are tied low. Tie
  ``scan_in`` low too. ``scan_out`` may be left open.
- The SerDes keeps ``sd_tx_ready`` high through every burst, or the block
  aborts the burst.
- Each reset lasts at least its minimum length.
