First full synthesis
====================

The first synthesis of the whole design ran on a snapshot of the RTL taken
when the lint passed and no unit was a stub any longer. It ran at the slow
corner with LVT as the base, RVT and SLVT beside it, the functional
constraints, and every register kept under its name and polarity.

Cell count
----------

=========================== =========== ===========
Figure                      12 chains   22 chains
=========================== =========== ===========
Cells, SRAMs included       62,471      63,124
Registers                   15,626      15,626
Cell area (um2)             9,289       9,329
SRAM area by Liberty (um2)  13,759      13,759
SLVT share of cells         6.3%        5.5%
Estimated miss at 711 ps    68 ps       85 ps
=========================== =========== ===========

At ``LANES = 4`` the design has about 63,100 cells, 21% under the planned
80,000, so the sizing parameter stays at 4. The second column is the netlist
that the layout uses: the scan ports were widened to 22 chains by the
``SCAN_CHAINS`` parameter.

Registers by region decide the chain count. Each lane holds 3,140 flops (TX
1,110, RX 2,030), the tables and servo 1,022, the control region 1,765, the
beacon domain 185 and the APB domain 88. Chains of at most 1,000 flops that
stay within one region need four for each lane, two for the tables, two for
the control region and one each for the beacon and APB domains, 22 in all.
The RTL's default of 12 fails the stitching step with::

    scan stitch: 15427 core flops need chains of 1022, over 1000; raise SCAN_CHAINS

Timing estimate
---------------

The estimate of the layout put the latest path from the core reset
synchronizer's last stage to the ready and valid port gates::

    Note: [FLOW-046] the latest path runs from u_core_reset.stage2$_DFF_PN0_/QN to host_tx_ready[3]

The synchronized reset fans out to every control register of the core, and
synthesis leaves that tree to the layout. After placement this path met its
bound with 41 ps to spare (First placement of the full design), so it needs
no change in the RTL.

Open items
----------

- Synthesis warns that ``g_lane[i].u_rx.lock_offset_q`` has no reset and
  reaches the RX buffers' pins unknown after power-up. The RX lane must show
  that no such value is ever written or read as data.
