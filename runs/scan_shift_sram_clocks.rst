SRAM clocks in scan shift
=========================

From release 2.0 on, each SRAM's clock pin sits behind its own leaf clock
gate, whose test enable is driven by ``test_mode``. The SRAM clock checks run
with ``test_mode`` low, and until this change the scan shift simulation
watched only ``scan_out``, so a leaf gate that stayed shut in scan shift
would have passed every check.

The scan shift simulation now also counts the rising edges at the clock pin
(``clk``) of every ``fakeram_256x64`` and ``fakeram7_256x32`` instance while
the chains shift, and each count must equal the number of ``core_clk``
rising edges. The instances and their clock pin are read from the netlist and
the SRAM models, and the run fails unless the netlist holds 24 of them. Only
an edge that reaches 1 counts, so a pin that swings between 0 and X counts
none.

Results
-------

Each release was run on the netlist of its final database, with
``make scan-shift`` and the release's ``BUILD`` folder:

======= =========================== =========== ======================== ======
Release Netlist                     Shift edges Edges at each SRAM clock Result
======= =========================== =========== ======================== ======
1.0     build/checks/netlist.v      1009        1009 at all 24           PASS
1.1     build/eco/checks/netlist.v  1012        1012 at all 24           PASS
1.2     build/eco2/checks/netlist.v 1012        1012 at all 24           PASS
2.0     build/rev2/checks/netlist.v 1011        1011 at all 24           PASS
======= =========================== =========== ======================== ======

The release 2.0 run ended with::

    scan shift: macro u_tables.g_bank[3].u_phase.u_ram/clk       1011 rising edges of 1011
    SCAN SHIFT PASS: 22 chains flushed, 24 SRAM clocks at every shift edge

Fault
-----

A copy of release 2.0's netlist had the test enable of the leaf gate in
front of ``g_lane[0].u_rx.u_buffer0.u_ram`` tied low::

    sed "280204s/\.SE(net42)/.SE(1'b0)/" build/rev2/checks/netlist.v \
      > build/rev2/checks/bad/leaf_gate_se_low.v
    make scan-shift BUILD=build/rev2 RTL_DIR=build/rev2/src/rtl \
      CHECKS_DIR=build/rev2/checks/bad CHECKS_NETLIST=build/rev2/checks/bad/leaf_gate_se_low.v
    scan shift: macro g_lane[0].u_rx.u_buffer0.u_ram/clk          266 rising edges of 1011, wrong
    SCAN SHIFT FAIL: 0 of 22 chains, 1 of 24 SRAM clocks

The gate's functional enable is driven from scan flops, so with the test
enable low the macro still took the 266 edges on which the shifted data set
that enable. Every chain still flushed. The check also failed on a missing
netlist, on 24 macros where 25 were asked for (``SCAN_MACROS=25``) and on a
simulation cut off after 1 s (``SCAN_SHIFT_TIMEOUT=1``).

Not checked
-----------

The simulation runs without delays and holds ``test_mode`` high from the
start, so the pulse width at a macro and the fall of ``test_mode`` are not
seen. The beacon and APB clock ports toggle with ``core_clk`` but feed no
SRAM, so only ``core_clk`` edges are counted.
