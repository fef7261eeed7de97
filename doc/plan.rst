Finfoot-SSC plan
================

Finfoot-SSC recovers the fabric's 256-cycle slot grid from timestamp beacons,
keeps the phase and link latency of 1,024 peers, and frames each lane's burst
so that it lands inside its slot at the destination. One block serves one
optical port, and the endpoint carries two. You build it flat on ASAP7 as the
single level ``finfoot_ssc``, with four lanes, 24 SRAM macros and about 80,000
instances, on a planned clock trunk with five regional gates. What the ports
and registers do is given in the Finfoot-SSC interface.

Clocks, modes and corners
-------------------------

============ ===================================== ======================== ==================================
Clock        Pin                                   Period                   Source
============ ===================================== ======================== ==================================
``core_clk`` north edge, just west of the keep-out 711.111 ps (1.40625 GHz) chip PLL, line rate over 64
``bcn_clk``  west edge                             3.2 ns (312.5 MHz)       timing-channel CDR, asynchronous
``apb_pclk`` west edge                             10 ns (100 MHz)          configuration bus, asynchronous
============ ===================================== ======================== ==================================

The core clock is exactly 4.5 times the beacon clock, and both are
frequency-locked in the system, but their phase is unknown. The beacon
crossing is therefore designed and constrained as asynchronous. Release 3.0
runs the core clock at 1.5625 GHz, 5 times the beacon clock (section "Speed
grade 1.5625 GHz").

There are two modes. In ``func`` the clocks run as above and are timed as
asynchronous to each other. In ``scan`` (scan shift) every clock port carries
the 100 MHz tester clock, ``test_mode`` and ``scan_en`` are held at 1, and
every regional gate is held open through its test enable.

====== ============== ========================
Corner Conditions     Used for
====== ============== ========================
SS     0.63 V, 100 C  setup and hold
FF     0.77 V, 0 C    hold
TT     0.70 V, 25 C   power and static IR drop
====== ============== ========================

Clock uncertainty is 20 ps for setup and 8 ps for hold, with 5% OCV derates on
cells and nets. The SRAMs have a typical timing view only, so their instances
carry a 10% derate, and every figure that rests on that view is an estimate.

Units and regions
-----------------

The block has three kinds of region on the core clock: the ungated control
region, the tables-and-servo region behind its own gate, and one column for
each lane behind the lane's gate. The beacon receiver and the APB bridge sit
in the control region on their own clocks. The instance counts are the plan's
estimate and will be replaced by the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 12

   * - Unit
     - Region and clock
     - Macros
     - Instances
   * - beacon receiver
     - control, ``bcn_clk``
     -
     - 12,000 (control region)
   * - APB bridge
     - control, ``apb_pclk``
     -
     -
   * - beacon crossing, time of day, gate control, register file
     - control, ungated core
     -
     -
   * - servo, peer tables and arbiters
     - tables and servo, gated
     - 8 ``fakeram7_256x32``
     - 8,000
   * - TX lane framer and RX lane
     - lane *i*, gated
     - 4 ``fakeram_256x64`` (2 TX, 2 RX)
     - 15,000 per lane

The total is 80,000 instances, of which the four lanes take 60,000.

Floorplan
---------

Die size
~~~~~~~~

The macros take 14,045 um²: 16 ``fakeram_256x64`` of 16.72 x 42.0 um (702.2
um² each, 11,236 um²) and 8 ``fakeram7_256x32`` of 8.36 x 42.0 um (351.1 um²
each, 2,809 um²). ASAP7 cells average roughly 0.1 to 0.15 um², so 80,000
instances take 8,000 to 12,000 um², and 10,000 um² is used below.

Utilization is the area of cells, taps and macros over the core less the 30 x
30 um PLL keep-out, and its target is 62%. The core therefore needs
24,045 / 0.62 + 900 = 39,680 um². A rectangle of that area at 1.6:1, wide
east-west, is 252 um wide and 157.5 um tall. Over the range of cell sizes the
height runs from 151 to 164 um.

Scan flops and tree, hold and repair buffers add area after placement, so the
first layout outline is larger than this estimate, and you set the final
outline from a trial route, to land at 62% on the routed database. It joins
the specification's limits at RTL freeze. The project's own script measures
utilization over the core less the keep-out, and the sign-off command's
figure, which divides by the whole core, is reported beside it.

The first synthesis at LANES = 4 gave 63,968 cells, 20% under the planned
80,000, with 15,941 registers, because LANES cannot rise above 4. Routed with
scan flops, the trunk and repair buffers, cells, taps and SRAMs take 26,040
um², so a first layout on 277 x 173 um landed at 56.6%. A trial route on
265 x 166 um (43,990 um², 1.60:1) landed at 61.8%, and that is the outline
(run records "First whole sign-off" and "Outline for 62% utilization").
The columns below are the estimate's. The floorplan script places equal lane
columns, each a 16.72 um TX stack, a 12 um channel, a 16.72 um RX stack and
a 4 um gap, and leaves the rest of the width to the control and tables
regions.

Columns
~~~~~~~

The die is divided into columns from west to east, in the order in which data
flows from the configuration and beacon pins to the lanes.

================ ======= ==================================================
Column           Width   Contents
================ ======= ==================================================
control          15.5 um beacon receiver and crossing, time of day, gate
                         control, APB bridge, register file, west pins
tables and servo 45 um   eight 256x32 macros, arbiters, servo
lane 0, 1, 2     46.5 um TX stack, channel of about 13 um, RX stack
lane 3           52 um   as the other lanes, and under the keep-out
================ ======= ==================================================

A lane needs 2,809 um² of macros and about 1,875 um² of cells, which at 62% is
7,550 um², a column 48 um wide at the core's height. The control region needs
about 1,500 um² of cells, or 15.5 um. The tables region is set by its macros
at 45 um, which is 6 um more than its area needs, so the lanes give that back
and take 46.5 um each. Lane 3 gets 5.5 um more, which is about the 900 um² of
the keep-out that it runs under. The columns add up to 252 um. The lanes then
run at about 64% and the tables region at about 54%, and the core as a whole
at 62%.

Bands and macros
~~~~~~~~~~~~~~~~

Every macro lies in a middle band 84 um tall (two macros of 42 um), centred in
the core's height. That leaves a north band and a south band of about 37 um
each (33 um at the smallest outline). The north band holds each lane's host
side and the south band its SerDes side, so data runs straight through the
column. Host TX words go down the west half through the TX stack to the SerDes
pins, and SerDes RX words go up the east half through the RX stack to the host
pins.

In each lane column the two TX buffers are stacked on the west side and the
two RX buffers on the east side. All pins of these macros are on one long
edge on M4, so both stacks are oriented with that edge toward the central
channel, which holds the buffer interface registers and the lane's clock gate.
Neighbouring lanes' stacks meet back to back, with their pinless edges
together. Every macro keeps a halo on its pin edge wide enough for the hold
buffers that its inputs need.

The eight 256x32 macros form four mirrored pairs, one pair a bank, because the
PHASE and LATENCY macros of a bank move in step. Each pair's pin edges face a
common channel that holds the bank's arbiter and read registers. The pairs form
a 2 x 2 array, 2 x 42 = 84 um tall and 4 x 8.36 um plus two channels of about
5.8 um, so 45 um wide, in line with the lanes' middle band. Eight macros in one
column of pairs would need 4 x 42 = 168 um, more than the whole core height of
151 to 164 um.

The PLL keep-out takes the northeast 30 x 30 um, with placement and routing
blockage on every layer. It lies inside lane 3's north band, so lane 3's RX
stack passes under it with about 7 um to spare (3 um at the smallest outline).
Lane 3's host-side logic uses the 22 um of the north band west of the
keep-out and the strip below it.

Pins
~~~~

A lane's host side has 154 pins (two streams of 64 data, 10 peer, last, valid
and ready) and its SerDes side 132 (two streams of 64 data, valid and ready).
The west edge carries ``core_rst_n``, the beacon port (35 pins), APB (87), time
of day (66), ``test_mode``, ``scan_en`` and two pins for each scan chain.
North and south pins are on M5 and west pins on M4, both on a 0.048 um track
pitch. ``core_clk`` is on M7, the trunk's layer. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 48 10 14 18

   * - Edge
     - Ports
     - Pins
     - Length
     - Tracks per pin
   * - north
     - ``host_*`` of every lane, ``core_clk``
     - 617
     - 222 um
     - 7.5 (M5)
   * - south
     - ``sd_*`` of every lane
     - 528
     - 252 um
     - 10 (M5)
   * - west
     - ``core_rst_n``, ``bcn_*``, ``apb_*``, ``tod_*``, ``test_mode``,
       ``scan_en``, 12 scan chains
     - 215
     - 157.5 um
     - 15 (M4)

Each lane's host pins sit over its column, TX over the TX stack and RX over
the RX stack, and its SerDes pins sit under it in the same way. The north
edge's usable length stops at the keep-out. The clock pin is just west of the
keep-out, and lane 3's host pins move west of the clock pin, into the 22 um of
lane 3's north edge that the keep-out leaves. There they take one pin every
third M5 track, which is the densest stretch of the die. The order of every
pin is given in the Finfoot-SSC integration notes, section Pin order.

Clock trunk
-----------

The trunk starts at the ``core_clk`` pin, runs south along the keep-out's west
side to a central distribution point, and branches on M6 and M7 to six taps:
the five regional gates (one per lane, one for tables and servo) and the root
of the ungated branch. It uses a double-width, double-spacing rule and matched
buffer stages, and short branches are lengthened to match the long ones. Each
gate is an ICG cell placed by script at the centre of its region, a lane's in
its channel. The tree builder builds only the local trees below the taps. The
SRAM clock pins hang on their region's local tree, so they share the flops'
insertion target.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Budget
     - Specification
     - Plan
   * - trunk arrival at each regional gate
     - 150 to 190 ps
     - 170 ps, taps within 10 ps
   * - insertion at every flop and macro clock pin
     - at most 380 ps
     - trunk 170, gate or matched stage 30, local tree 145 +- 15, so
       345 +- 25 ps
   * - skew across the core domain
     - at most 60 ps
     - taps 10, gate mismatch 5, local windows 30, so 45 ps

The worst insertion is 370 ps, 10 ps inside the limit, and the skew is 15 ps
inside its limit. Each local tree is built to one insertion window
(145 +- 15 ps) rather than to a ceiling, so the registers on port paths stay
within 25 ps of their mean.

The ungated branch (beacon crossing, time of day, gate control and register
file) has a buffer stage at its tap matched to the ICG's delay at each corner.
It is not an ICG with its enable tied high, because the timer passes no edge
through such a cell and would leave its registers untimed. Without this stage
the ``tod_*`` registers would be clocked ahead of the lane registers by more
than the skew limit (finding R5 of the Finfoot-SSC design review).

Gate enables
~~~~~~~~~~~~

A lane gate's enable is a one-cycle path from a flop on the ungated branch in
the control region, through at most four gates, to the ICG's enable pin. It
launches at about 345 ps and is captured at the gate's clock arrival of 170 ps
plus the period, at 881 ps. Of the 536 ps between, the setup uncertainty takes
20 ps, the launch flop's clock-to-output about 75 ps and the ICG's enable setup
about 50 ps (LVT at SS), which leaves about 390 ps for the gates and the wire.

The longest enable runs to lane 3's gate at about x = 226 um, from the control
region's east edge at x = 15.5 um, so 211 um east and up to 20 um north or
south, or up to 230 um of wire. Its launch flop is placed at the control
region's east edge, and its net is routed on M6 and M7 with repeaters. The
enable to lane 3 is the known risk of the trunk, and every run reports its
slack by name.

Clock tree as routed
~~~~~~~~~~~~~~~~~~~~

``make clock-report`` measures the tree on the routed database and its SPEF,
in one timing session for each of SS, TT and FF with that corner's views
alone, under the functional constraints with propagated clocks. It holds the
three clock targets at SS on the late arrival at each pin without derates,
and shows every figure again with the early derate of 0.95 and the late
derate of 1.05 on cells and nets, as sign-off applies them. It fails on a
missed target, on a region or clock pin that it cannot find, on a gate enable
without a timed path and on any input that it cannot read completely.

The table below is the clock report on the routed layout of commit
``e75c1af``, at SS, with the extracted parasitics of the routed database,
without and with the 5% derate. The derated insertion takes the early arrival
at 0.95 for the earliest pin and the late arrival at 1.05 for the latest pin.
The derated skew is their difference with no credit for the common trunk, so
it bounds the skew rather than measuring one.

.. list-table::
   :header-rows: 1

   * - Region
     - Pins
     - Trunk (ps)
     - Trunk, derated (ps)
     - Insertion (ps)
     - Insertion, derated (ps)
     - Skew (ps)
     - Skew, derated (ps)
   * - control
     - 1770
     - 160.3
     - 147.3 to 168.3
     - 344.5 to 357.0
     - 316.5 to 374.9
     - 12.5
     - 58.4
   * - tables
     - 998
     - 159.8
     - 146.8 to 167.8
     - 350.5 to 357.4
     - 318.9 to 375.3
     - 6.9
     - 56.4
   * - lane0
     - 3230
     - 159.8
     - 146.8 to 167.7
     - 352.8 to 361.0
     - 320.2 to 379.1
     - 8.3
     - 58.9
   * - lane1
     - 3230
     - 159.9
     - 146.7 to 167.9
     - 346.6 to 355.5
     - 315.9 to 373.3
     - 8.8
     - 57.4
   * - lane2
     - 3230
     - 159.0
     - 145.9 to 166.9
     - 346.2 to 354.1
     - 314.3 to 371.8
     - 7.9
     - 57.5
   * - lane3
     - 3230
     - 159.7
     - 146.6 to 167.7
     - 347.1 to 354.9
     - 314.9 to 372.6
     - 7.8
     - 57.7
   * - core domain
     - 15688
     -
     -
     - 344.5 to 361.0
     - 314.3 to 379.1
     - 16.5
     - 64.8

Every target is met without the derate. With the late derate the latest
lane 0 flop reads 379.1 ps, within the 380 ps limit, and with the early
derate the trunk reaches the earliest gate at 145.9 ps, under the window's
150 ps. The SRAM clock pins take their input capacitance from the SRAMs'
typical view, so their arrivals are estimates. The run record "Hold margin
and insertion" compares these figures with the layout of commit ``a3d0758``.

The flow's own clock report and sign-off take each pin's insertion midway
between its derated early and late arrival. The early arrival uses the lower
end of every clock input's capacitance range in the Liberty views, which puts
it 3 to 5% below the late arrival even without derates. The midpoint
therefore reads about 9 ps lower, 338.9 to 352.7 ps on this layout with a
mean of 345.2 ps. Sign-off extracts the parasitics again and reads a mean of
348.0 ps. The targets are held on the late arrival, because it bounds the
latest edge.

The gate enables below are timed in the functional mode at SS with the
derates. The worst path to every gate's enable starts at the core reset
synchronizer, which opens every gate during reset, and not at the enable
flop. At FF the hold slack from the enable flops is 185.4 ps or more, and in
the scan mode every enable keeps more than 9.4 ns of setup slack.

.. list-table::
   :header-rows: 1

   * - Gate
     - Launch flop
     - Setup slack (ps)
     - Hold slack (ps)
     - Worst setup slack to the enable (ps)
   * - tables
     - ``u_gate_ctrl.tables_enable_q$_SDFF_PP1_``
     - 171.9
     - 393.8
     - 139.8, from ``u_core_reset.stage2$_DFF_PN0_``
   * - lane0
     - ``u_gate_ctrl.enable_q[0]$_SDFF_PP1_``
     - 217.5
     - 366.0
     - 129.4, from ``u_core_reset.stage2$_DFF_PN0_``
   * - lane1
     - ``u_gate_ctrl.enable_q[1]$_SDFF_PP1_``
     - 154.7
     - 412.6
     - 111.1, from ``u_core_reset.stage2$_DFF_PN0_``
   * - lane2
     - ``u_gate_ctrl.enable_q[2]$_SDFF_PP1_``
     - 170.6
     - 408.6
     - 136.2, from ``u_core_reset.stage2$_DFF_PN0_``
   * - lane3
     - ``u_gate_ctrl.enable_q[3]$_SDFF_PP1_``
     - 243.8
     - 324.9
     - 115.5, from ``u_core_reset.stage2$_DFF_PN0_``

Servo latency
-------------

The servo's loop delay sets its stability, so the latency is fixed. From a
beacon's record leaving the crossing to the corrected value at ``tod_time``
takes at most 10 core cycles. The pipeline uses seven:

1. capture of the record and the time-of-day sample,
2. 64-bit subtraction, first stage,
3. 64-bit subtraction, second stage, and saturation,
4. gain shifts and clamp,
5. sum of the two terms,
6. time-of-day update,
7. port register.

The remaining three cycles are kept for wire stages between the control region
and the servo's region, where routing needs them.

The testbench measures the latency at the ports. The sampling rule (Finfoot-SSC
interface, section Servo) ties the capture cycle to the value ``t`` that
``tod_time`` shows in it, with ``t = T + LATENCY_COMP - e``. The testbench
takes ``e`` from SERVO_ERROR, or from the step itself while unlocked, where the
correction is ``e``. It then finds the last cycle before the step in which
``tod_time`` showed ``t``, and counts the cycles from there to the first cycle
in which ``tod_time`` moves by other than one. A beacon whose correction is
zero leaves no step and is not counted. Every run that sees a beacon prints
``FIGURE servo_latency_cycles N`` for its worst beacon, and the goal holds the
worst over every run.

Frame lengths
-------------

At the defaults a full burst with no advance fills the slot as follows.

=============== ===== ===========
Part            Words Slot cycles
=============== ===== ===========
guard ``G``     16    0 to 15
lock idle ``L`` 4     16 to 19
preamble ``P``  1     20
header          2     21 to 22
payload         227   23 to 249
CRC             1     250
spill           1     251
reserve ``R``   4     252 to 255
=============== ===== ===========

The overhead is 16 + 4 + 1 + 2 + 1 + 1 + 4 = 29 words, so at least 227 of the
256 words are payload. A burst leaves ``s`` bits early, with ``s`` held to 0 to
64 x 16 = 1,024 bits, so the largest advance shrinks the guard to nothing. The
aligner's delay of up to 63 bits pushes the end of the CRC into the spill
word.

The reserve absorbs the slot grid's steps. While ``tod_locked`` is high the
grid takes at most SERVO.CLAMP cycles (4) of a correction in each slot, so a
slot can be up to 4 cycles short. A full burst's last bit is in slot cycle 251,
and the next slot's burst with the largest advance starts its lock idle at
that slot's cycle 0. With a reserve of 4 words the next slot cannot begin
before this slot's cycle 252, so the two bursts never overlap. The reserve
must therefore be equal to SERVO.CLAMP. The Finfoot-SSC interface, section
Burst format, gives the rule that you keep when you change FRAME or
SERVO.CLAMP.

Timing plan
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Plan
   * - SRAM read (218 ps in the typical view, plus the 10% derate)
     - output registered next to the macro pins
   * - CRC-32 state loop
     - one cycle, XOR depth at most 6, data term one stage earlier
   * - aligner, 128 to 64 bits
     - two stages of three mux levels
   * - preamble search
     - two stages
   * - 64-bit time-of-day update
     - one cycle, parallel-prefix adder
   * - port paths
     - first and last register next to the pin

LVT is the base threshold. SLVT may make up at most 25% of cells, for the
endpoint's leakage budget, and is used only on the CRC-32 loops, the aligners
and the gate-enable paths. After routing, threshold recovery swaps the cells
that have slack back to LVT. The project's own script measures the SLVT share
on the routed database.

Power grid and IR drop
----------------------

The cells take their supply from rails on M1 and M2. Straps on M5, M6 and M7
cover the whole core and the macros, and the M5 straps cross each macro's M4
supply stripes. The supply pins are on M7. The grid stops at the keep-out's
edge.

Static IR drop must stay within 3% per rail at TT, which is 21 mV of 0.70 V,
with the workload's activity. The power that sets it is:

- 16 ``fakeram_256x64`` at 3 mW, 48 mW,
- 8 ``fakeram7_256x32`` at 1.5 mW, 12 mW,
- the logic, about 40 mW by the plan's estimate: about 10,000 flops at about
  2 fJ a cycle with their share of the clock tree (28 mW), and 70,000 other
  cells at about 0.12 fJ a cycle under the workload (12 mW).

The total of about 100 mW draws about 143 mA on each rail. The power analysis
of the routed database, with the workload's activity, replaces the logic's
estimate.

The analysis feeds each rail at the block's M7 supply pins. These are the
feed points because the chip's grid lands on every one of them, as the
Finfoot-SSC integration notes require, and the drop from the chip's supply to
those pins belongs to the chip's own levels. The 3% is therefore this block's
share alone. The chip's drop adds to it, and the chip budgets its levels above
the block on top of it.

Scan
----

Every flop but the synchronizers' first stages is a scan flop. Chains hold at
most 1,000 flops, each stays in one clock domain and, where possible, in one
region, and they are stitched by location after global placement. The plan
estimates about 10,000 core flops, one in eight instances, which gives 10 core
chains. With one chain for the beacon domain and one for the APB domain,
SCAN_CHAINS is 12 until synthesis gives the flop count. The last two chains
hold the beacon and APB registers.

In scan mode ``test_mode`` holds every regional gate open through its test
enable and bypasses the reset synchronizers, so the reset pins act directly.
A scan shift simulation passes through every chain. It also counts the
rising edges at the clock pin of each of the 24 SRAM macros, and each count
must equal the number of shift clock edges.

Resets
------

Each reset is active low, asserts asynchronously and is released through a
two-stage reset synchronizer in its own domain. Control state takes a
synchronous reset from the synchronizer, and datapath registers have none,
because ASAP7's scan flops have no asynchronous reset. Each ready and valid
output is the AND of its port register and its domain's synchronized reset,
so it falls in the same cycle as the reset input. While the core reset is
active, gate control forces every regional gate open, so the synchronous reset
reaches every gated register.

Each reset clears its own domain alone:

- A core reset clears time of day, servo, lock, grid, calendars, gate control,
  lanes, buffer state, registers and counters, and ends every burst in flight
  on both sides. An APB access during it ends with ``apb_pslverr``. When it
  ends, the tables are cleared in 256 cycles. The beacon and APB domains keep
  running.
- A beacon reset drops the beacon being received and the held record, and the
  core takes no record from it. Time of day keeps counting.
- An APB reset loses only the access in flight, and a write in flight may or
  may not take effect.

An access in the first cycle after any reset ends completes normally. The
Finfoot-SSC interface, section Resets, gives the outcomes at the ports.

=============== ===================== =================================================
Reset           Minimum length        Derivation
=============== ===================== =================================================
``core_rst_n``  48 ``core_clk``       The APB bridge sees the core reset through its
                cycles (34.1 ns)      two-stage synchronizer. It must last over three
                                      APB cycles (30 ns, 42.2 core cycles) so that an
                                      access during the reset sees it and ends with
                                      ``apb_pslverr``, whatever the clocks' phase.
                                      Inside the core it must outlast the reset
                                      synchronizer's two cycles and the gate enables'
                                      register. The APB condition governs, and 48
                                      cycles leave 4.1 ns over it.
``bcn_rst_n``   4 ``bcn_clk`` cycles  One edge clears the receiver and drops its
                (12.8 ns)             request. Within one more cycle the core sees the
                                      request fall and lowers its acknowledge, which
                                      takes three of its 4.5 cycles. Two cycles then
                                      carry the low acknowledge through the
                                      receiver's synchronizer, so the receiver leaves
                                      reset with the handshake idle.
``apb_presetn`` 4 ``apb_pclk`` cycles The same sequence for the bridge's request and
                (40 ns)               the register file's acknowledge.
=============== ===================== =================================================

Power recovery of release 1.2
-----------------------------

Release 1.2 recovers leakage and power on release 1.1's routed database, with
the function, the clock tree and the timing margins unchanged. This section
was written from release 1.1's database and sign-off before the recovery ran,
and set the 1.2 configuration's goals; its margin and the rule on registers
were revised after two trials, and its rule on near-critical paths after a
third, as the subsection Goals of release 1.2 says. ``make eco2-tables-plan`` writes its
tables again: the sign-off figures come from the power check's per-instance
table and the workload's activity of a whole 1.1 run (here the release run of
commit ``d5b75f9``, run record "Release 1.1"), the SS leakage from
``eco/power_report.tcl`` on 1.1's final database and extraction, with the SS
views alone, and the slack of each candidate from ``eco/power.tcl`` run with
``ECO2_PLAN_ONLY``, which changes nothing.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power at TT over the workload, release run of 1.1:

=============== ======== ======================================================
Figure          mW       Note
=============== ======== ======================================================
total           119.86
internal         49.04
switching         7.61
leakage           3.21   of which the SRAMs' typical views give 3.09
clock             6.03
sequential       14.01
combinational     4.64
macro            95.17   35.17 from the SRAM views and 60.0 from the
                         specification's fixed figures (16 x 3.0 and 8 x 1.5)
=============== ======== ======================================================

At SS (0.63 V, 100 C), the flow's report on the same database gives 3.749 mW
of leakage: 0.655 mW in kit cells, 5.7 times their 0.115 mW at TT, and
3.094 mW in the SRAMs, whose only view is typical, so that figure is the TT
one. The kit cells are where the leakage budget can be worked on.

By threshold, kit cells only (mW; TT from sign-off, SS from the flow):

=====  ======  ========  ========  =========  ==========  ==========
Vt     cells   total TT  internal  switching  leakage TT  leakage SS
=====  ======  ========  ========  =========  ==========  ==========
SLVT    5,448     6.746     2.949      3.699       0.098       0.488
LVT     6,114     1.496     0.987      0.502       0.008       0.060
RVT    64,052    16.441    13.173      3.259       0.009       0.107
all    75,614    24.683    17.108      7.460       0.115       0.655
=====  ======  ========  ========  =========  ==========  ==========

SLVT is 7.2% of the cells and 85% of the kit cells' leakage at TT (75% at
SS): one SLVT cell leaks about 100 times an RVT cell at TT.

By region, kit cells only, from each cell's centre against the clock regions'
columns:

============================ ====== ======== ========= ========== ==========
Column                       cells  total TT switching leakage TT leakage SS
============================ ====== ======== ========= ========== ==========
control (control and beacon)  6,393    1.485     0.307      0.024      0.121
tables and servo             13,454    4.403     0.965      0.034      0.207
lane 0                       16,058    5.275     1.714      0.021      0.119
lane 1                       14,944    4.946     1.573      0.013      0.080
lane 2                       14,311    4.737     1.532      0.014      0.079
lane 3                       10,454    3.837     1.369      0.008      0.049
============================ ====== ======== ========= ========== ==========

Each lane's four SRAMs draw 5.77 to 5.78 mW of the views' power and the
tables' eight 12.07 mW, beside the fixed figures.

By class (the clock network split into the trunk, the five regional gates and
the local trees with the ungated stage):

============== ====== ======== ========= ========== ==========
Class          cells  total TT switching leakage TT leakage SS
============== ====== ======== ========= ========== ==========
trunk               5    0.120     0.071      0.000      0.000
regional gates      5    0.007     0.001      0.000      0.000
local trees       560    5.901     3.538      0.026      0.123
registers      15,945   14.012     0.993      0.018      0.143
other logic    59,099    4.644     2.858      0.071      0.389
SRAMs              24   35.173     0.152      3.094      3.094
============== ====== ======== ========= ========== ==========

The clock network (trunk, gates and local trees) draws 6.03 mW, 10% of the
59.86 mW that the views give, almost all of it in the local trees, which are
SLVT by design (section "Clock trunk"); the recovery does not touch it.

Measures and estimates
~~~~~~~~~~~~~~~~~~~~~~

Threshold recovery. Each logic cell goes up one threshold at a time (SLVT to
LVT to RVT) while every path through it keeps the recovery margin below. The
masters keep their footprint and pins, so no cell moves and no wire is
routed again. Not touched: the 570 cells of the clock network, the 99 cells
on the gate-enable paths from each lane's and the tables' enable registers to
their regional gates together with every other load of those paths' nets,
and every register. A register's clock pin loads its clock leaf, and its
threshold changes that load by about 3% (SDFHx1: 0.462 fF at LVT, 0.448 fF at
RVT), which moves the clock arrivals; sign-off counts the port budgets from
the register nearest the mean arrival, so a swapped register moves every port
path (by 0.04 ps on a trial). The synchronizers are registers and stay too.
A cell with a pin under the margin is near-critical; the cells on its nets
and the loads of the nets into their drivers form its neighbourhood, 5,730
cells in all. As first planned, the neighbourhoods kept their thresholds, so
that no load or input slew of a near-critical path changed. The recovery now
checks each change instead on the pins whose paths it can alter (subsection
Recovery margin), and a neighbour changes where those keep their slack. The
slack table before any change, for a margin of 25 ps, with the
neighbourhoods apart:

================= ====== ===== ===== ============= ============= ==============
Setup slack (ps)  cells  SLVT  LVT   leakage saved leakage saved internal saved
                                     TT (mW)       SS (mW)       TT (mW)
================= ====== ===== ===== ============= ============= ==============
265 and more          91    48    43        0.0003        0.0017         0.0001
85 to 265          6,070 2,387 3,683        0.0180        0.1145         0.0074
40 to 85           2,392 1,271 1,121        0.0108        0.0668         0.0019
25 to 40             143   111    32        0.0011        0.0067         0.0001
neighbourhoods    1,142   695   447             -             -              -
================= ====== ===== ===== ============= ============= ==============

The savings are each cell's Liberty leakage at its threshold less that at
RVT, averaged over its states, and 10% (SLVT) or 5% (LVT) of its internal
power, the kit's step in internal energy (NAND2x1 at TT). Cells with 15 ps or
more above the margin should all reach a higher threshold, since a path of
that slack can take several swaps of 3 to 5 ps; they are expected to save
0.029 mW of leakage and 0.009 mW of internal power at TT, and 0.18 mW of
leakage at SS, more than a quarter of the kit cells' 0.655 mW there.

Downsizing. Of the cells that have a smaller size of the same function and
pins (4,723, leaving out the sizes that the flow bars), ``eco/downsize.py``
finds 516 whose routed landings on M1, each via from M2 and each M1 wire or
patch inside the cell, lie inside the smaller cell's pin of the same name and
keep the M1 spacing to its other pins and obstructions, with the same origin
and orientation: 482 of them are INVx2 that can become INVx1, whose pins are
the same. These are downsized where the margin allows, so no wire is routed
again and the clock nets' wires stay as they are. The 516 cells draw
0.074 mW of internal and 0.243 mW of switching power at TT; an INVx1 has half
the internal energy and half the input capacitance of an INVx2, so the
expected saving is about 0.05 mW. Repair's buffers cannot shrink this way:
a smaller buffer's output pin is shorter, and their routed landings fall
outside it; resizing them would need routing that holds every clock net's
wires, which this release does not do.

Recovery margin
~~~~~~~~~~~~~~~

A changed cell keeps 25 ps of setup slack at SS and 12 ps of hold slack at SS
and FF (or its hold before the change, if that was lower) on every path
through it, in both modes, on 1.1's final extraction, with the constraints
read after the extraction as sign-off reads them. Release 1.1's worst setup
is +10.1 ps in sign-off and +9.4 ps in the flow. Endpoint by endpoint, the
flow read up to 8.8 ps more slack than sign-off on release 1.1's paths from
ports, whose budgets count from the mean clock arrival (its median reads
6.5 ps less), and up to 5.5 ps more on paths from registers; a path slowed
by a swap read 9.6 ps more on a trial. With 25 ps, every recovered path keeps
more than 15 ps in sign-off, above 1.1's worst. Its worst hold is +9.9 ps at
FF in sign-off and +10.3 ps in the flow; 12 ps keeps 1.7 ps above the flow's
worst.

A cell's change alters the delays and slews of the paths through its own
pins and, through its input capacitance, of the paths through the output
pins that drive its inputs; no wire changes, so no other path does. Each
change is checked on those pins: each pin's floor is its setup and hold
slack before any change, or the margin where that is lower, so a path under
the margin loses nothing and no other path falls under it. No register
changes, so every clock arrival stays. The worst slacks and every
gate-enable slack thus stay as in 1.1.

Each round changes every cell that keeps the margin plus the round's
headroom. Where pins then fall under their floors, the cells changed in that
round that reach them go back half at a time, those worth least first (a
change from LVT before one from SLVT, which saves about ten times as much,
then the least slack), until every floor holds, so that a path keeps as many
of its changes as it can carry. A cell that went back may change again in a
later round; the schedule ends with two rounds at the margin itself.

The 5% on-chip variation is inside that timing: the SDC's derates apply to the
changed cells' slower delays as to every other cell, so the margin only has
to cover what the derates leave out. The SRAMs have a typical view only, which
the SDC derates by 1.10 late and 0.90 early. The recovery times them instead
as the kit's slowest cell scales from TT to SS (AO21x1 RVT, x1.47) and its
fastest from TT to FF (x0.72), each with the 5% variation: 1.55 late and 0.68
early on their delays and their setup and hold constraints. A path from or to
an SRAM is thus recovered only while it would keep the margin with an SS view
of the SRAM; about 100 ps of an SRAM's 218 ps clock to output is set aside on
each such path.

No change may put a pin of its cell, or of the net that the cell drives,
over 90% of the kit's 320 ps slew limit (288 ps) or over a capacitance limit
in the recovery session; cells on a pin over those limits before the
recovery keep their threshold and size. The 10% covers the difference
between the flow's slew and sign-off's, which read up to 2.5% more on the
first trial of the recovery (run record "Power recovery of release 1.2").

After the changes, ``eco/power_check.tcl`` reads the final database and its
extraction, which the finish stage writes after fill as for release 1.1, and
fails unless every worst slack of each mode at SS and FF and every gate-enable
setup and hold slack is at or above release 1.1's, and no pin is over a slew
or capacitance limit. The flow's repair rounds
run between the recovery and fill, as in the other releases, and change
nothing while the flow's own margins stand.

Goals of release 1.2
~~~~~~~~~~~~~~~~~~~~

The goals were set from the first estimate, for a 15 ps margin with the
registers among the candidates (10,297 candidates above the margin, 0.038 mW
of leakage and 0.073 mW of internal power expected at TT), before the
recovery ran, and are kept as set:

- ``power_mw`` at most 119.77 and ``leakage_power_mw`` at most 3.189 (sign-off
  at TT): each asks for half of that estimate's saving (0.16 mW of power, of
  which 0.038 mW leakage).
- ``cells_resized`` at most 10,813: the 10,297 candidates and the 516 cells
  that may shrink.
- ``cells_added``, ``cells_removed``, ``cells_moved`` and ``nets_rerouted``:
  0.

The margin and the register rule above came from two trials that sign-off
read (run record "Power recovery of release 1.2"). With them the estimate is
0.029 mW of leakage and about 0.06 mW of power at TT, so the power goal asks
for more than the revised estimate's half. With the near-critical
neighbourhoods kept whole, the recovery saved 0.070 mW and missed the power
goal; the check of each change on the pins that it alters, and the undo by
halves, then reached it (run record "Power recovery of release 1.2").

SRAM clocks on idle banks and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs' views charge their clock pin's energy on every edge, whether the
enable is high or not. From sign-off's per-instance power and the workload's
activity at each SRAM's clock and enable pins (``eco/power_table.py sram``),
taking the enable's duty over the share of cycles in which the SRAM's clock
runs:

================== ============= ============= ================== =========================
SRAMs              clocked share enable duty   edges with enable  internal power while idle
================== ============= ============= ================== =========================
lane buffers (16)  34.5%         26.2%         76%                0.314 mW each, 5.0 mW
tables (8)         36.5%         1.5 to 2.5%   4 to 7%            1.29 to 1.32 mW each, 10.5 mW
================== ============= ============= ================== =========================

The regional gates already stop the lanes' SRAM clocks while a lane is idle.
Of the views' 31.9 mW of SRAM internal power, 15.5 mW is drawn on edges with
the enable low: 10.5 mW in the tables, whose banks are read once a beacon or
burst and are otherwise idle, and 5.0 mW in the lane buffers between bursts.
Gating each SRAM's clock with its enable, or each table bank's and each lane
buffer's, in the RTL would save up to those 15.5 mW at TT (13% of the block),
less a clock gate's own power (the five regional gates draw 0.007 mW
together), and would add a gate's delay to the macros' clock, which the tree
then balances. The specification's fixed 60 mW of SRAM power does not follow
the activity in sign-off; if the arrays' real power follows their accesses,
the saving grows. That is an RTL change for a later release, not part of 1.2.

Revision 2
----------

Revision 2 stops each SRAM's clock on the edges at which the SRAM is not
accessed, which removes most of the 15.5 mW found in the subsection "SRAM
clocks on idle banks and lanes". Its function, registers, ID (``8'h02``),
outline, pins and pin order are those of releases 1.1 and 1.2. It is laid
out again from synthesis, and release 1.2's threshold recovery then runs as
a stage on its routed database. This section was written before the layout
ran, and it sets the goals of the revision-2 configuration.

Sources
~~~~~~~

``make rev2-source`` copies release 1.1's patched sources, which
``make eco-source`` writes to ``build/eco/src``, to ``build/rev2/src`` and
applies ``rev2/sram_clock_gates.patch``. The patch puts a leaf clock gate, the
clock-gate wrapper ``ssc_clock_gate`` with the kit's ICGx2_ASAP7_75t_R, in
each SRAM wrapper (``ssc_sram_256x32`` and ``ssc_sram_256x64``) in front of
the macro's clock pin. Its enable is the macro's own ``ce``, and its test
enable is the regional gates' own (``test_mode``, passed down as
``test_enable``). Nothing else changes. Of the 24 leaf gates, eight are
under the tables' regional gate and four under each lane's:

================== ============================================= ============================ ========================
Behind the gate of Leaf gates                                    Enable                       Logic after its register
================== ============================================= ============================ ========================
tables             ``u_tables.g_bank[b].u_phase``, ``u_latency`` ``phase_ce``, ``latency_ce`` none
lane *i*, RX side  ``g_lane[i].u_rx.u_buffer0``, ``u_buffer1``   ``memory_ce_q[b]``           none
lane *i*, TX side  ``g_lane[i].u_tx.u_buffer0``, ``u_buffer1``   ``buffer_ce[b]``             two or three gates
================== ============================================= ============================ ========================

In the TX lanes ``buffer_ce[b]`` is
``buffer_we[b] | (read_state_q == READ_ACTIVE && send_buffer_q == b)``, decoded
from registers. It stays decoded, because a register there would move every
TX buffer access by a cycle, and revision 2 keeps release 1.1's timing of
every access.

The flow runs from synthesis in ``build/rev2`` (``make rev2``) with the
scripts of the releases. A change to a flow script that the released stages
share must leave the final DEFs of releases 1.0, 1.1 and 1.2 exactly as they
were, and a comparison of the three shows it before the change lands.

Leaf gates
~~~~~~~~~~

A leaf gate drives one macro clock pin, 25 fF in both SRAM views, and about
1 fF of wire, from an input slew of about 35 ps. Sign-off holds every clock
pin's slew to 60 ps on ASAP7. For that load the kit's NLDM tables give:

===================== ============ =========== =========== ===============
Cell                  delay SS     slew SS     slew TT     clock pin (SS)
===================== ============ =========== =========== ===============
ICGx2 RVT (RTL)       110 ps       188 ps      117 ps      2.06 fF
ICGx6p67DC LVT        39 ps        49 ps       32 ps       5.75 fF
ICGx8DC RVT           48 ps        51 ps       32 ps       5.56 fF
ICGx8DC LVT           36 ps        42 ps       28 ps       5.75 fF
ICGx8DC SLVT          29 ps        37 ps       25 ps       5.94 fF
===================== ============ =========== =========== ===============

The RTL's cell gives three times the slew limit at SS, and every LVT cell
below ICGx6p67DC misses it too. ICGx8DC in LVT, the plan's base threshold,
leaves 18 ps of the limit for the wire and the derate and has the shortest
delay of the LVT cells (26 ps at TT, 19 ps at FF). The RVT cell keeps only
9 ps of margin, and the SLVT cell would count against the SLVT share and
leaks about ten times as much.

Before global placement the layout swaps each leaf gate's master to
ICGx8DC_ASAP7_75t_L (``leaf_gate_cell`` in the flow's settings). It finds the
leaf gates by query, as the clock gates whose output drives SRAM clock pins
and nothing else, and places each one, fixed, on the free site nearest that
pin over every row segment, 1.5 um outside the macro's halo on the pin's
side. The flow marks every ICG dont_use, so repair
never sizes one, and after the tree it keeps the leaf gates and their output
nets as they are.

Cases
~~~~~

A leaf gate's latch is transparent while its clock is low and holds while it
is high, and the gate's output is its clock ANDed with the latch. A macro
therefore gets a rising edge exactly when its ``ce`` was high just before
it, and samples that same ``ce`` at that edge. An edge with ``ce`` high does
what it did in release 1.2, and an edge with ``ce`` low, which only drove
the view's ``rd_out`` to X, no longer reaches the macro.

Reset entry and exit. When ``core_rst_n`` falls, the synchronized reset
forces every regional gate open, and the ``ce`` registers clear at the next
edge (in TX, ``write_valid_q`` and ``read_state_q``, from which
``buffer_ce`` is decoded). A macro whose ``ce`` was already high gets that
edge and completes its access, as in release 1.2. From then on every ``ce``
is low and no macro sees an edge, and since every ``ce`` leaves reset low,
the first edge after the release clocks no macro either.

A regional gate closing and reopening while a ``ce`` is high. A closed
regional gate holds its clock low, so each leaf latch below it follows its
``ce``, which cannot change, because its registers sit behind the same
gate. The first regional edge after reopening reaches the macro only if
``ce`` is high then, and the macro samples that same ``ce``. An access
requested before the close happens at that edge, with its held address and
data, as in release 1.2.

The tables' clear after reset. ``phase_ce`` and ``latency_ce`` are high on
every clear cycle, so every clear write is clocked. With R the first edge at
which the tables see the reset released, both macros of every bank see:

========= ===================== ====================== ========================
Edge      ``clear_address``     ``ce``, ``we``,        Macros
          after the edge        ``addr`` after it
========= ===================== ====================== ========================
R         1                     1, 1, 0                no edge (``ce`` was 0)
R + 1     2                     1, 1, 1                write 0 at address 0
R + k     k + 1                 1, 1, k                write 0 at address k - 1
R + 255   0, clearing ends      1, 1, 255              write 0 at address 254
R + 256   0                     from the requests      write 0 at address 255
========= ===================== ====================== ========================

Read data held across idle cycles. The kit's SRAM model drives ``rd_out``
to X on an edge with ``ce`` low. With the gate there is no such edge, so
``rd_out`` holds the last word read. The RTL uses read data only in the
cycle after a read. The tables load their read registers only then
(``phase_read_pending``), and the lanes register ``rd_out`` on every edge
but use it only as a TX payload word or behind an RX read tag, so neither
the X nor the held word is used. In simulation ``host_rx_data`` can now
show the last word read while ``host_rx_valid`` is low, where it showed X.

Scan shift. ``test_mode`` holds every leaf gate open, as it holds the
regional gates, so in scan shift every macro sees every shift edge as in
release 1.2, takes arbitrary accesses from the scan flops and holds
undefined data afterwards. The core reset that starts functional use clears
the tables. When ``test_mode`` falls, a latch whose clock is low takes
``ce`` at once and one whose clock is high holds 1 until the clock falls, so
no clock pulse at a macro is cut short.

Clock tree
~~~~~~~~~~

The trunk, the regional gates, the ungated branch's stage and the taps are
those of the section "Clock trunk". Below each regional gate the tree
builder balances a leaf gate's clock pin against the flops, counting the
time behind the gate (its delay and its output wire). The leaf gate's clock
pin is therefore a sink whose target is the flops' less the gate's delay,
and the macro clock pin behind it lands on the flops' target. The gate's
clock pin, 5.75 fF at SS, takes the place of the macro's 25 fF in the tree.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Budget
     - Specification
     - Plan
   * - trunk arrival at each regional gate
     - 150 to 190 ps
     - 170 ps, taps within 10 ps, as released
   * - leaf gate delay at SS
     - inside the insertion
     - 36 ps on 26 fF, 34 to 39 ps over input slews of 20 to 60 ps, so
       36 +- 3 ps
   * - insertion at every flop and macro clock pin
     - at most 380 ps
     - flops as released: trunk 170, gate or matched stage 30, local tree
       145 +- 15, so 345 +- 25 ps. Macros: trunk 170, regional gate 30,
       local tree to the leaf gate 109 +- 15, leaf gate 36 +- 3, so
       345 +- 28 ps
   * - skew across the core domain
     - at most 60 ps
     - taps 10, gate mismatch 5, local windows 30, leaf gate 6, so 51 ps

The worst insertion is 373 ps at a macro clock pin, 7 ps inside the limit,
and the skew is 9 ps inside its limit. The gate's load is fixed, so its
spread comes from its input slew alone. ``make clock-report`` counts each
macro clock pin behind a leaf gate as a sink of its region, gives the slew
at TT at every macro clock pin, and lists the leaf gates apart.

Timing
~~~~~~

A leaf gate's enable is a one-cycle path from the ``ce`` register to the
gate's enable pin, captured at the gate's clock arrival, the gate's delay
before the flops'. It launches at about 345 ps and is captured at 309 ps
plus the period, at 1,020 ps. Of the 675 ps between, the setup uncertainty
takes 20 ps, the launch flop's clock-to-output about 75 ps and ICGx8DC's
enable setup about 85 ps at SS, which leaves about 495 ps for the logic and
the wire before derates. The path is a wire from a register beside the
macro in the RX lanes and the tables. In the TX lanes it has two or three
gates, and the clock report (``make clock-report``, which ``make signoff``
runs on every layout) gives the setup and hold slack of the eight TX leaf
gates' enables by name (``g_lane[i].u_tx.u_buffer0.u_clock_gate.u_icg`` and
``u_buffer1``). For hold the launch comes the gate's delay after the capture
(19 ps at FF), and the kit's hold requirement on the enable is negative.

The SRAM input paths (``addr_in``, ``we_in``, ``wd_in`` and ``ce_in``) and
output paths (``rd_out`` to the read registers) see the macro's clock at the
gate's output. The tree counts the gate's delay, so that arrival is about
release 1.2's insertion, and these paths keep their budgets of the section
"Timing plan". The macro's clock slew becomes the gate's, 42 ps at SS,
inside the range of the views' tables.

Setup is timed at SS with 20 ps of uncertainty and 5% OCV (the SRAMs' typical
view with its 10% derate), and hold at SS and FF, in both modes. Revision 2
adds no timing exception.

Power and goals
~~~~~~~~~~~~~~~

Release 1.2 read 119.769 mW in all and 3.162 mW of leakage at TT over the
workload (release run of 1.2). The leaf gates stop the 15.5 mW of SRAM
internal power drawn on edges with the enable low, less their own power and
a change in the tree's load. Their internal power is the kit's TT Liberty
energy of ICGx8DC_ASAP7_75t_L on CLK and GCLK at 35 ps and 26 fF (4.1 fJ for
an edge passed, 1.5 fJ for one stopped) over each macro's clocked edges. The
load term is C·V² on each clocked edge for the 18.8 fF that the tree no
longer drives at a macro (25 fF less the gate's 6.2 fF at TT), less 26 fF
on each edge that the gate passes.

==================================================== ========== ==========
mW at TT over the workload                           Tables (8) Lanes (16)
==================================================== ========== ==========
SRAM clock power on edges with the enable low        -10.5      -5.0
leaf gates' internal power                           +0.007     +0.027
tree load, and the macro pin on the edges passed     -0.035     +0.004
leaf gates' leakage                                  +0.0001    +0.0001
net change                                           -10.53     -4.97
==================================================== ========== ==========

The small terms cancel to within 0.003 mW, so the estimate is a saving of
15.5 mW, about 104.3 mW in all. The goals of the revision-2 configuration
were set from it before the layout ran:

================== ============================= ========= =============
Figure             Release 1.2                   Estimate  Goal
================== ============================= ========= =============
power_mw           119.769 (release run of 1.2)  104.3     at most 112.0
leakage_power_mw   3.162 (release run of 1.2)    3.162     at most 3.189
================== ============================= ========= =============

The power goal asks for half of the estimated saving, 119.77 less 7.75 mW,
rounded down, and stays at 112.0, because the SRAM views' clock energy per
edge and the workload's activity are the estimate's only basis. The leakage
goal is release 1.2's. The SRAM views leak 3.094 mW, which leaves 0.095 mW
for the kit cells. A fresh layout starts near release 1.1's 0.115 mW, and
release 1.2's recovery reached 0.068 mW, so this goal rests on the recovery
stage. The recovery keeps its margins and rules (section "Power recovery of
release 1.2"), and revision 2 keeps its SLVT share and the kit cells' SS
leakage at or below release 1.2's 2.38% (release run of 1.2) and 0.429 mW
(run record "Power recovery of release 1.2").

Integration
~~~~~~~~~~~

Revision 2 replaces release 1.2 in the chip without a change there. Its
ports, pin shapes and places, pin order (Finfoot-SSC integration notes,
section Pin order) and outline are release 1.2's, and its sign-off
configuration, ``finfoot_ssc_rev2``, holds them to release 1.2's final DEF
in its frozen table. The function, registers and ID, the modes, the
constraints, port budgets, reset lengths and supply pins are unchanged. The
hand-off views are built again from revision 2's database, so the Liberty
models, SPEF, netlist and clock-tree report are new.

Speed grade 1.5625 GHz
----------------------

The speed grade (release 3.0) is the same block for 100 Gb/s lanes at
50 GBd PAM4. Its core clock is still the line rate over 64, now 1.5625 GHz
(640.0 ps), which is 71.1 ps shorter than the 711.111 ps of releases 1.0 to
2.0. Every port behaves cycle for cycle as in release 2.0, and the registers,
the ID (``8'h02``), the ports, pin places, pin order and outline are release
2.0's, so the chip can take either grade in the same place. The beacon, APB
and scan shift clocks are unchanged, and every other target of the
specification stays in its own unit: port budgets and uncertainty in ps, the
clock tree's targets, 5% OCV, the SLVT share, utilization, IR drop, payload
words per slot, the servo latency in core cycles and a one-cycle regional
gate enable. This section was written before the grade's final layout ran,
and it sets the goal of the grade's sign-off configuration.

Sources and checks
~~~~~~~~~~~~~~~~~~

``make grade-source`` copies release 2.0's sources from ``build/rev2/src``
to ``build/100g/src``, applies ``grade/speed_grade.patch`` and writes the two
modes' constraints there with ``core_period`` set to 640. No other line of the
constraints changes. ``make grade`` runs the flow from synthesis in
``build/100g`` with the releases' scripts, then release 1.2's threshold
recovery, the repair rounds, fill and the GDS, as for revision 2. Releases
1.0 to 2.0 keep building to the same final DEFs.

The grade's sign-off configuration is ``signoff/finfoot_ssc_100g.toml``
(name ``finfoot_ssc_100g``). It holds the specification's limits with
``core_clk`` at 0.64 ns, runs the workload for power at ``+period_ns=0.64``
and holds ports, pins, pin order and outline to release 2.0's final DEF in
its frozen table. ``make grade-test`` runs the locked testbench's twelve runs
on the grade's RTL at 0.64 ns, and ``make grade-lockstep`` runs them with
the grade and release 2.0 clocked together, comparing every output port at
every core edge.

What changes with the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure that counts core cycles keeps its count, so the interface's
rules hold as written. In time they shrink by 640 / 711.111, which is 0.9.

=========================================== =============== ===============
Figure                                      1.40625 GHz     1.5625 GHz
=========================================== =============== ===============
core period                                 711.111 ps      640.0 ps
line rate of a lane, 64 bits a cycle        90 Gb/s         100 Gb/s
payload of a lane, 227 of 256 words         79.8 Gb/s       88.7 Gb/s
core cycles in a beacon cycle (3.2 ns)      4.5             5
slot, 256 cycles                            182.04 ns       163.84 ns
schedule cycle, 64 slots                    11.65 us        10.49 us
lane gate reopen lead, at least one slot    182.04 ns       163.84 ns
tables' clear after a core reset            182.04 ns       163.84 ns
servo latency, 7 cycles of the 10 allowed   4.98 of 7.11 ns 4.48 of 6.40 ns
largest advance, 1,024 bits at G = 16       11.38 ns        10.24 ns
=========================================== =============== ===============

The lane gate's reopen lead comes from the two-slot lookahead of the gate
control (Finfoot-SSC interface, section Clock gates), which opens a lane's
gate at least one slot before the burst's first buffer read. The lead stays
256 cycles. The host fills a TX buffer one word a cycle, so its time to fill
shrinks with the slot. The advance is held to 64 x G bits, and a bit now
lasts 10.0 ps, so at the default guard the advance covers up to 10.24 ns of
path skew. Time of day, timestamps, link latency
and LATENCY_COMP count core cycles, so every endpoint of one fabric must run
the same grade. The beacon path's delay is fixed in time, so LATENCY_COMP
must be calibrated again for the grade: a value of 1,000 cycles set at
1.40625 GHz stands for 1,111 cycles at 1.5625 GHz.

Timing budgets
~~~~~~~~~~~~~~

The port budgets stay in ps. They count from the mean clock arrival at the
registers, and the block's side of a port path gets the period less the
budget less the 20 ps of setup uncertainty, so the block takes the whole
71.1 ps. The crossings and the reset inputs are bounded by one period of the
capturing clock (``set_max_delay`` with ``-ignore_clock_latency``), so only
those into the core tighten.

.. list-table::
   :header-rows: 1
   :widths: 44 28 14 14

   * - Path
     - Budget
     - 711.111 ps
     - 640.0 ps
   * - SerDes ports, block's side
     - period less 250 and 20
     - 441.1
     - 370.0
   * - host ports, block's side
     - period less 320 and 20
     - 371.1
     - 300.0
   * - time-of-day ports, block's side
     - period less 390 and 20
     - 301.1
     - 230.0
   * - scan ports of the core chains in functional mode, outside and block's
       side
     - 30% of the period outside
     - 213.3 and 477.8
     - 192.0 and 428.0
   * - beacon and APB ports, block's side
     - their own clocks
     - 1,880 and 5,980
     - unchanged
   * - SRAM read into its register (218 ps, 240 ps derated)
     - period less 20 and 240
     - 451.1
     - 380.0
   * - regional gate enable, gates and wire
     - see below
     - 391
     - 320
   * - leaf gate enable, logic and wire
     - see below
     - 495
     - 424
   * - beacon to core and APB to core
     - one core period
     - 711.1
     - 640.0
   * - core to beacon and core to APB
     - one beacon or APB period
     - 3,200 and 10,000
     - unchanged
   * - ``core_rst_n`` to its synchronizer and the port gates
     - one core period
     - 711.1
     - 640.0
   * - ``core_rst_n`` to host and SerDes outputs
     - one core period less the output budget
     - 391.1 and 461.1
     - 320.0 and 390.0

A regional gate's enable launches at about 345 ps and is captured at the
gate's clock arrival of 170 ps plus the period, at 810 ps. Of the 465 ps
between, the setup uncertainty takes 20 ps, the launch flop's clock-to-output
about 75 ps and the ICG's enable setup about 50 ps, which leaves 320 ps for at
most four gates and up to 230 um of wire. Release 2.0's worst register to a
regional gate kept +106.8 ps, so about +35.7 ps was expected at 640 ps, and
the trial read -0.1 ps on that path, which starts at the core reset
synchronizer (subsection "Trial at 640 ps"). A leaf
gate's enable is captured at 309 ps plus the period, at 949 ps, and after
20 ps, 75 ps and ICGx8DC's 85 ps of enable setup it keeps 424 ps.

Hold does not depend on the period. The hold buffers that release 2.0 needed
at FF are needed again, and on a port input they take from the setup budget
above (three on ``host_tx_valid[1]``, about 90 ps at SS).

Clock tree
~~~~~~~~~~

The trunk, the five regional gates, the ungated branch's stage, the 24 leaf
gates and the taps are revision 2's, and their targets are absolute, so the
tree's plan stays as in the section "Clock trunk" and the subsection "Clock
tree" of Revision 2: trunk 150 to 190 ps, insertion at most 380 ps at every
flop and macro clock pin, skew at most 60 ps. The planned insertion of
345 ps is 54% of the new period, and release 2.0's routed 339.2 to 363.3 ps
is 53 to 57%. Insertion is common to launch and capture, so it takes nothing
from a path between registers. Sign-off's window for the port registers'
clock arrival is 5% of the period around their mean, 32.0 ps (35.6 ps at
711.111 ps), and the plan's 25 ps stays inside it.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

The core clock is now 5 times the beacon clock, not 4.5 times. The two are
still frequency-locked with an unknown phase, so the beacon crossing stays
asynchronous, with its four-phase handshake and two-stage synchronizers. No
synchronizer bound and no constraint depends on the ratio. Each crossing's
bound is one period of its capturing clock, and only the beacon reset's
derivation counts core cycles against a beacon cycle. Each first stage has
71.1 ps less to resolve before the second samples it.

=============== ==================== ======================== ========================
Reset           Minimum length       1.40625 GHz              1.5625 GHz
=============== ==================== ======================== ========================
``core_rst_n``  48 ``core_clk``      34.13 ns. Three APB      30.72 ns. Three APB
                cycles               cycles are 42.2 core     cycles are 46.875 core
                                     cycles, and 48 leave     cycles, and 48 leave
                                     4.13 ns over them.       0.72 ns over them.
``bcn_rst_n``   4 ``bcn_clk`` cycles 12.8 ns. The core's      12.8 ns. The core's
                                     three cycles take        three cycles take
                                     2.13 ns of one beacon    1.92 ns of one beacon
                                     cycle.                   cycle.
``apb_presetn`` 4 ``apb_pclk``       40 ns. The core's three  40 ns. The core's three
                cycles               cycles take 2.13 ns of   cycles take 1.92 ns of
                                     one APB cycle.           one APB cycle.
=============== ==================== ======================== ========================

The 48-cycle minimum stays, because the APB condition of the section
"Resets" still holds at 1.5625 GHz, with 0.72 ns (1.1 core cycles) to spare.
The beacon and APB lengths count their own clocks, and the core's part of
them now takes less time. The interface and the integration notes give the grade's figures in
ns beside release 2.0's.

Trial at 640 ps
~~~~~~~~~~~~~~~

Release 2.0's RTL was synthesized and placed at 640 ps with scan flops, the
regional and leaf gates, 5% OCV and the 20 and 8 ps of uncertainty, and the
clock tree was then built and timed at SS in the functional mode (run
record "Speed grade trial"). Synthesis gave 64,756 cells and 15,945
registers.

============================================== ============ ================
Stage                                          Worst setup  Endpoints under
                                                            0 ps
============================================== ============ ================
placement, ideal clocks, after repair          -0.9 ps      1
behind the built tree, before its repair       -40.5 ps     105
behind the built tree, after its repair        -2.8 ps      9
============================================== ============ ================

The endpoints were then listed by path class from a second timing of the
repaired database. It reads the reset paths to the ports up to 1.9 ps below
the flow's report (-4.7 against -2.8 ps at ``host_rx_valid[3]``), and counts
18 endpoints under 0 ps where the flow counts 9.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 9 53

   * - Class
     - Under 0 ps
     - Under 32 ps
     - Worst (ps)
     - Worst path
   * - TX leaf-gate enable
     - 0
     - 0
     - 92.3
     - ``g_lane[1].u_tx.read_state_q[1]`` to
       ``g_lane[1].u_tx.u_buffer1.u_clock_gate.u_icg/ENA``
   * - leaf-gate enable, RX and tables
     - 0
     - 0
     - 230.3
     - ``g_lane[2].u_rx.memory_ce_q[0]`` to
       ``g_lane[2].u_rx.u_buffer0.u_clock_gate.u_icg/ENA``
   * - regional gate enable
     - 1
     - 5
     - -0.1
     - ``u_core_reset.stage2`` to ``g_lane_gate[2].u_gate.u_icg/ENA``
   * - reset fanout to port registers
     - 13
     - 23
     - -4.7
     - ``u_core_reset.stage2`` to ``host_rx_valid[3]``
   * - host RX
     - 4
     - 257
     - -2.6
     - ``host_rx_ready[0]`` to
       ``g_lane[0].u_rx.u_host.host_rx_data_q[19]``
   * - host TX
     - 0
     - 26
     - 2.2
     - ``host_tx_last[2]`` to ``g_lane[2].u_tx.u_host.count_q[1]``
   * - time of day
     - 0
     - 125
     - 5.1
     - ``u_tod.tod_value[14]`` to ``tod_time[14]``
   * - servo
     - 0
     - 47
     - 0.2
     - ``u_regfile.cfg_ki[4]`` to ``u_servo.term_sum[31]``
   * - aligner
     - 0
     - 29
     - 7.7
     - ``g_lane[0].u_rx.u_realign.word_q[56]`` to
       ``g_lane[0].u_rx.u_parse.u_crc.data_term_q[17]``
   * - CRC
     - 0
     - 19
     - 7.5
     - ``g_lane[0].u_tx.word_q[18]`` to
       ``g_lane[0].u_tx.u_crc.data_term_q[20]``
   * - arbiters
     - 0
     - 1
     - 28.5
     - ``g_lane[0].u_tx.tbl_peer[9]`` to
       ``u_tables.g_bank[0].u_arbiter.priority_mask[8]``
   * - others
     - 0
     - 122
     - 6.3
     - ``sd_tx_ready[2]`` to ``g_lane[2].u_tx.sd_tx_data_q[16]``

The listing adds every clock gate's enable to the endpoints under 32 ps and
counts each endpoint once, at its worst path. All five regional gates read
-0.1 to 12.3 ps, and every worst path to them starts at the core reset
synchronizer, which opens the gates during reset, and not at the enable
flops.

The reset class fails, and the time-of-day class comes within 5.1 ps, for
the same reason: distance from a register with internal loads.
``host_rx_valid``, ``host_tx_ready``, ``sd_tx_valid`` and ``sd_rx_ready`` are
each the AND of a port register and the synchronized core reset, so they
fall with the reset input. The synchronizer's second stage drives the resets
of the whole core, so its path to the north and south pins runs through a
long buffer tree: 55 ps of clock-to-output, about 190 ps of buffers and
wire, then the port, against 300 ps. ``tod_time`` is driven by the count
register ``tod_value``, which has loads inside the control region. Its clock
arrives 54.6 ps after the reference register's, and clock-to-output (65 ps)
with an inverter, a buffer and the wire to the west pins (121 ps) take
186 ps. Against the 230 ps budget less that lateness, with 15.4 ps of
common-path credit, 5.1 ps are left.

Fixes by path class
~~~~~~~~~~~~~~~~~~~

The RTL changes are retiming, a register's next value computed ahead, a
register copied for distance, and logic moved across a register where no port
or figure of the specification fixes the latency. Each keeps every port's
behaviour and the servo's 7 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Class
     - Change in ``grade/speed_grade.patch``
   * - reset fanout to port registers
     - The core reset synchronizer gets eight copies of its second stage,
       ``u_core_reset.g_copies.copy_stage2[0]`` to ``[7]``, one for each lane's north
       port gates and one for each lane's south port gates. Each takes the
       first stage as the second stage does, so all release on the same
       edge. Synthesis merges equal registers, so the copies are kept apart
       from the second stage. In test mode the reset input still acts
       directly.
   * - time of day
     - A copy of the count register for the output pins,
       ``u_tod.time_copy``, loaded with the same next value and placed at the
       west edge, away from the count's internal loads. It is kept apart
       from the count for the same reason.
   * - host RX (speed grade H1 of the Finfoot-SSC design review)
     - ``host_rx_ready`` is registered alone at its pin. Each RX host
       register is held as two registers, its next value if the word is
       taken and if it is not, and the registered ready selects between them
       after the registers. The selection then sits on the output paths
       (300 ps).
   * - host TX (speed grade H2)
     - The next values of ``host_tx_ready_q``, the count and the buffer
       state are computed from registered state for each value of
       ``host_tx_valid`` and ``host_tx_last``, so the inputs only select
       late. The 300 ps carry two mux levels, the wire from the north edge
       and about 90 ps of hold buffers, which leaves about 100 ps by
       estimate.
   * - TX leaf-gate enable
     - ``buffer_ce`` becomes a register whose next value is decoded from the
       next-state values, for the same access in the same cycle. All 24
       leaf-gate enables are then flop outputs, and design review finding G2
       no longer applies to the grade.
   * - regional gate enable
     - No RTL change. The copies take the port gates off the second stage's
       load, and the five enables' slacks are reported by name as before.
   * - servo, aligner, CRC, arbiters and others
     - No RTL change. They are left to repair and to SLVT within the 25%
       share.

The host RX, host TX and TX leaf-gate changes were being written when this
section was written. A first layout of the grade with only the reset copies
and the time-of-day copy closed in the flow at +5.0 ps at SS after one
repair round on the routed database, and sign-off's timing read +2.6 ps of
setup and +10.0 ps of hold on it. The grade's final figures come from its
layout with every change above.

Power and goal
~~~~~~~~~~~~~~

The workload runs the same cycles at either grade, so the energy per cycle
stays and the switching and internal power scale with the frequency, by
711.111 / 640 = 1.111. Leakage does not scale. Sign-off adds the
specification's fixed 3.0 mW for each 256x64 macro and 1.5 mW for each
256x32 macro (60 mW) to the views' power, with no term for the clock or the
activity, so the estimate keeps the 60 mW fixed. Release 2.0's figures are
its release run (run record "Revision 2 layout").

============================================= =========== ==========
mW at TT over the workload                    Release 2.0 At 640 ps
============================================= =========== ==========
trunk, regional gates and leaf gates          0.235       0.261
local trees                                   5.694       6.327
registers                                     13.817      15.352
other logic                                   4.595       5.106
SRAM views                                    16.530      18.367
switching and internal power                  40.871      45.412
leakage                                       3.145       3.145
SRAM arrays, specification's fixed figures    60.0        60.0
total                                         104.02      108.56
============================================= =========== ==========

The class rows are each class's total less its leakage, and they add up to
sign-off's internal and switching power (33.361 and 7.510 mW), which scale
to 37.068 and 8.344 mW. The estimate leaves out the grade's added
registers, 428 of them (87 a lane for the RX host with its ready register,
64 for the time of day, 8 reset copies and 8 TX enables), which at the registers' mean of
0.96 uW each add about 0.4 mW. SLVT up to the 25% share adds at most
about 0.3 mW of leakage at TT (about 19,000 cells at the 18 nW that each
SLVT cell of release 1.1 leaked). With both the grade comes to about
109.3 mW.

================== =========================== ========= =============
Figure             Release 2.0                 Estimate  Goal
================== =========================== ========= =============
power_mw           104.02 (release run of 2.0) 108.56    at most 112.0
================== =========================== ========= =============

The goal is revision 2's, so that the endpoint's power budget holds for
either grade, and it leaves 3.4 mW over the estimate. If the arrays' real
power followed the clock, their 60 mW would become 66.7 mW and the grade
115.2 mW, over the goal. The specification gives the array figures without a
frequency and sign-off holds them fixed, so the goal rests on that reading.
Release 1.2's threshold recovery runs as a stage, as in revision 2.
