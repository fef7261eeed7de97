Own checks on the first routed database
=======================================

The project's own checks cover what the sign-off command does not measure:
the clock tree figures, utilization over the core less the keep-out, the SLVT
share, a four-state reset check, a scan shift through every chain, the scan
rules and the equivalence of the last netlist with the RTL. Each is a make
target that prints its progress and ends with a PASS or FAIL line, and each
exits 1 on a failure or on an input that it can't read. The tools that run
each target are listed in ``tools/checks.mk``.

The runs below used the second RTL snapshot with 22 scan chains, placed,
clock-tree built and routed (``build/pnr/4_place.odb``, ``5_cts.odb`` and
``6_route.odb`` with its ``6_route.spef``).

Results
-------

=============== ================================ ===============================================
Target          Input                            Result
=============== ================================ ===============================================
clock-report    6_route.odb with 6_route.spef    PASS: trunk 177.6 to 179.5 ps, insertion at
                                                 most 371.2 ps, skew 18.9 ps
utilization     6_route.odb (4_place.odb beside) FAIL: 56.68% of the core less the keep-out
                                                 (placed 55.37%, whole core 55.68%)
slvt-share      6_route.odb                      PASS: 6.18% of 75,800 cells
check-scan      4_place.odb                      PASS: 5 of 5 checks
scan-shift      netlist of 6_route.odb           PASS: 22 chains flushed, 86 to 881 flops
xcheck          RTL, netlist of 6_route.odb      RTL PASS, netlist FAIL on ``scan_out``
equiv           netlist of 6_route.odb           PASS: equivalent, in 27 s
=============== ================================ ===============================================

The clock report holds its figures at SS without the 5% derates, as the tree
builder sees them, and prints the late derated figure beside each. Lane 3's
gate enable had 258.2 ps of slack from ``u_gate_ctrl.enable_q[3]`` and
148.9 ps from the core reset synchronizer, with the derates::

    lane3    g_lane_gate\[3\].u_gate.u_icg       4 stages  178.8 ps ( 187.7)
    lane1     3230 pins   92 tree cells  min  360.4 max  371.2 ( 389.7) spread  10.7 ps
    clock report: core domain skew 18.9 ps, from g_lane[3].u_tx.u_aligner.previous_q[39]$_DFF_P_/CLK to g_lane[1].u_tx.u_entry.lock_idle_q[0]$_DFF_P_/CLK
    CLOCK REPORT PASS

On ``5_cts.odb``, timed on placement estimates and not held, three regions
reached 380.8 to 382.4 ps, so the limit of 380 ps is met by routing's
estimate alone with about 10 ps to spare.

Misses
------

Utilization is 5.3 points under the target of 62%. Standard-cell area grew
5.4% from placement to routing (11,153.2 to 11,754.6 um2), less than the die
was sized for, so the outline has to shrink.

The four-state check passes on the RTL and fails on the netlist, where
``scan_out`` is unknown in all 2,000 samples after the resets, on 15 of the
22 chains. In the RTL it is tied low. In the netlist each chain ends on its
last flop, and most chains end on a datapath register with no reset
(``g_lane[0].u_rx.line2_q[26]``, for example), which a closed lane gate never
loads. Every other control output was known in every sample. Driving each
scan output through an AND with ``scan_en`` in the stitching step would keep
it low in functional use, as in the RTL, and would let the equivalence check
keep ``scan_out``.

Each check seen to fail
-----------------------

Each check was run once on a bad copy of its input in ``build/checks/bad/``,
which is not committed.

**check-scan.** A copy of ``4_place.odb`` with the SE pin of
``u_bcn_rx.word[30]`` moved from the scan enable tree to ``test_mode`` (an
odb script: ``[$flop findITerm SE] connect [[$block findBTerm test_mode]
getNet]``)::

    make check-scan SCAN_DB=build/checks/bad/scan_enable_fault.odb
    FAIL scan_enable: 1 faults, first u_bcn_rx.word\[30\]$_DFF_P_ takes SE from test_mode
    4 passed, 1 failed
    CHECK SCAN FAIL

**scan-shift.** A copy of the netlist with the same flop's SE tied low::

    sed '371621s/\.SE(net4105)/.SE(1'"'"'b0)/' build/checks/netlist.v > build/checks/bad/scan_enable_low.v
    make scan-shift CHECKS_NETLIST=build/checks/bad/scan_enable_low.v
    scan shift: chain 20 cycle 184: scan_out 0, expected 1
    scan shift: chain 20 length  184 not inverting: 825 bits compared, 422 wrong
    SCAN SHIFT FAIL: 1 of 22 chains

**xcheck.** A copy of the RTL in which ``apb_pslverr_q`` of the APB bridge
loses its reset::

    cp -r rtl build/checks/bad/rtl_pslverr
    sed -i '/^      apb_pslverr_q <= 1.b0;$/d' build/checks/bad/rtl_pslverr/ssc_apb_bridge.sv
    make xcheck RTL_DIR=build/checks/bad/rtl_pslverr
    xcheck: apb_pslverr is unknown (000000000000000X) at 100000
    xcheck: apb_pslverr unknown in 35 of 2000 samples
    XCHECK FAIL: 35 unknown samples
    xcheck: rtl failed

**equiv.** A copy of the netlist with the output buffer of ``tod_locked``
turned into an inverter::

    sed 's/^ BUFx2_ASAP7_75t_L output7271 / INVx2_ASAP7_75t_L output7271 /' build/checks/netlist.v > build/checks/bad/inverted_tod_locked.v
    make equiv RTL_DIR=build/flow/rtl_snap2 SCAN_CHAINS=22 CHECKS_NETLIST=build/checks/bad/inverted_tod_locked.v
    equiv: exit 1, see /var/cache/finfoot-ssc/build/checks/equiv/proof.log
    EQUIV FAIL

A first try, with one AND2 cell of the control logic turned into an OR2,
ended after 10.7 minutes with no answer, which fails too. The check
also fails when the RTL is not the one that was built, because its own
synthesis must give the flow's netlist byte for byte::

    equiv: synthesis of rtl differs from build/synth/finfoot_ssc.v; give the flow's RTL_DIR and SCAN_CHAINS

**slvt-share.** A copy of ``6_route.odb`` with two thirds of its RVT cells
swapped to their SLVT twins::

    slvt share: 75560 cells counted: SLVT 47213, LVT 6798, RVT 21549
    SLVT SHARE FAIL: 62.48% of the cells, over 25%

**utilization** fails on the routed database itself (above), and on a
database without routed wires given as the routed one::

    make utilization ROUTED_DB=build/pnr/4_place.odb
    utilization: build/pnr/4_place.odb has no routed wires, and the limit is held on the routed database
    UTILIZATION FAIL

**clock-report.** The placed database, which has no tree::

    make clock-report CLOCK_DBS=build/pnr/4_place.odb
    clock report: no tree below the lane3 tap
    clock report: insertion up to 8794.6 ps in lane3 at g_lane[3].u_rx.u_table.tbl_returned[13]$_DFFE_PP_/CLK, over 380.0
    CLOCK REPORT FAIL: 19 misses

Not checked
-----------

The equivalence proof holds ``scan_en`` and ``test_mode`` at 0, so the scan
and test paths are left out, and ``scan_out`` is taken off both sides. With
three clocks the proof leaves out glitches on clocks and resets and the
clock-domain crossings, which sign-off's crossing check covers. The simulations
use the kit's RVT behavioural models, renamed for LVT and SLVT, with no
delays, and the SRAM models with plain writes, so the scan shift shows the
chains' order and polarity but not their timing. Scan shift timing is left
to sign-off's scan mode.

Slack gate of the finish stage
------------------------------

The finish stage now fails on negative setup or hold slack in any scene
unless ``signoff/pending`` lists ``finfoot_ssc:slack``. With the bound raised
to 100 ps in a scratch copy it failed as it should::

    finish: FAIL, max slack 17.135 ps in func_ss; min slack 19.522 ps in func_ss;
    min slack 2.621 ps in func_ff; ...

With the real bound it passed on the same database.

Checks of release 1.2
---------------------

Release 1.2 adds two checks of its own, each run once on a bad input, in a
scratch folder that is not committed:

- ``make equiv-netlist`` proves the last netlist against another netlist of
  the design, in every mode. Run on release 1.1's database against its own
  final netlist it passed; against a copy of that netlist with the inverter
  ``_066519_`` turned into a BUFx2 the proof ended not equivalent (exit 1)
  and the target printed ``EQUIV NETLIST FAIL`` (excerpt in
  ``tools/logs/equiv_netlist_bad.txt``).

- ``eco/power_check.tcl`` holds the final database of the power recovery to
  release 1.1's margins and to the slew and capacitance limits. With the
  noted setup margin at SS raised to 20.0 ps in a copy of
  ``6_power.margins`` it failed::

      power check: setup_func_ss                                20.00 ->      9.41 ps
      power check: margins below release 1.1's on the final extraction: setup_func_ss

  and the session exited 1.

  The recovery stage's own comparison failed on a real fault in its first
  trial, when slacks were read in the wrong unit and the worst setup fell to
  -0.2 ps: ``power: margins below release 1.1's: setup_func_ss
  setup_func_ff``.
