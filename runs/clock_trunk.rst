Clock trunk and local trees
===========================

The trunk was built on the placement of the second RTL snapshot with three
rules and four sets of stage cells, and each result was routed, extracted
and timed at SS before the next change. The last two sets were rerun on the
third snapshot. Figures are nominal arrivals, midway between early and late,
in ps.

Structure
---------

``flow/trunk.tcl`` finds the six taps as the loads of the ``core_clk``
port's net (the five regional gates and ``u_free_stage.u_buf``), the
keep-out as the blockage at the die's top edge and the SRAM band from the
macros. It then places five stages:

===================== ========== ============== ===================================
Stage                 Cell       Place (um)     Drives
===================== ========== ============== ===================================
clock_trunk_entry     BUFx12f_L  245.0, 169.8   down the keep-out's west side, 34 um
clock_trunk_corner    BUFx10_L   244.9, 135.8   west along the spine, 115 um
clock_trunk_centre    BUFx16f_L  130.4, 135.8   both branch points, 72 um each way
clock_trunk_west      BUFx16f_L  58.9, 135.8    control, tables and lane 0 gates
clock_trunk_east      BUFx16f_L  202.5, 135.8   lane 1, 2 and 3 gates
===================== ========== ============== ===================================

The spine runs midway between the SRAM band and the keep-out, and each branch
point drops on M7 to the band's middle, where the gates sit in their
channels, then runs along it on M6. Every tap passes the same four buffers.
Lane 2's branch is 48 um long against 99 um for lanes 1 and 3, but the three
share one driver, and the taps came out within 0.9 ps, so no branch was
lengthened.

Below the taps the tree builder builds the six local trees, named by
``-clk_nets``, and the beacon and APB trees. The local trees came out 118 to
183 ps deep, because lane 3's tree reaches flops that placement put beside
the tables, 180 um west of its gate. ``flow/cts.tcl`` then puts delay
buffers between each early tap and its tree until every region's mean
insertion lies within 6 ps of the latest region's (ten buffers on the third
snapshot, three of them for the tables). The SRAM clock pins are sinks of
their region's tree.

Trunk rule and layers
---------------------

The first rule was twice the least width and spacing on M6 and M7. The
router wrote it at the least width and spacing, with a warning that the
layers' width table lacks the rule's width (the excerpt is in the tools'
route log).

The kit's width table on those layers is 0.032, 0.16, 0.288 um and wider, so
no double width exists. The rule now takes 0.16 um, the first width above
the least, and 0.144 um, twice the spacing that the kit asks of a wire that
wide. Only the 5 um beside the pins is written as taper.

``set_routing_layers -clock M6-M7`` did not hold the trunk: on the third
snapshot the centre's net ran 74 of its 144 um on M4 at the least width,
and the east taps arrived 7 ps after the west ones. The trunk's nets now
get their layers net by net, through the tool's own command.

Stage cells
-----------

=================================== =========== =========== ================== ==========
Corner / centre / branch points     Trunk, est. Trunk, ext. Insertion mean/max Setup WNS
=================================== =========== =========== ================== ==========
BUFx16f / BUFx16f / BUFx16f         136         157         336 / 347          -1.9
BUFx10 / BUFx10 / BUFx10            158         184         366 / 374          -12.5
BUFx10 / BUFx10 / BUFx16f           152         176         354 / 363          +3.6
BUFx10 / BUFx10 / BUFx16f, 3rd      152         173         369 / 379          +11.9
BUFx10 / BUFx16f / BUFx16f, 3rd     143         162         357 / 366          +37.8
=================================== =========== =========== ================== ==========

Placement estimates read the trunk 19 to 26 ps faster than extraction, since
they count less capacitance on the wide wires, so the trunk's window is held
on the routed database and the CTS stage only lists what its estimates
read. On the third snapshot the delayed regions grew 6 ps more than the
others from estimate to extraction, which left the second set 1.5 ps under
the 380 ps limit. The last set puts the trunk 12 ps above its 150 ps bound
and the latest flop 14 ps under 380 ps.

Two faults in timing the trunk were found on the way. The layout tool's extraction
reaches the timer only through a SPEF file, which the scripts now write and
read back; before that, the routed figures were those of the global routes.
And sign-off's timer read no wire on the trunk (a mean insertion of 270 ps
against 369 ps), because each stage's net had the stage's own name, and its
SPEF reader took the net's nodes (``clock_trunk_east:123``) for pins of that
instance. The nets are now named ``clock_trunk_*_net``.

Not checked
-----------

Insertion and skew are judged at SS and FF, not at TT. The taps' matching
was not measured with crosstalk.
