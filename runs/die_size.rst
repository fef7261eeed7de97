Die size from the first synthesis
=================================

The die is sized so that the routed design reaches 62% utilization, measured
as the area of cells, taps and SRAMs over the core less the PLL keep-out.
Clock tree, hold and repair buffers add area after placement, so the
placement should land near 55%.

Derivation
----------

============================================ ===========
Item                                         Area (um2)
============================================ ===========
Cells from synthesis                         9,329
Scan flops in place of plain flops           1,138
Port buffers and placement repair            about 450
Taps and end caps                            about 80
SRAMs by LEF (16 x 702.2, 8 x 351.1)         14,045
Placed total                                 about 25,040
============================================ ===========

At 55% the core less the keep-out is 45,500 um2, and the keep-out takes
836 um2 of the core. A core of 1.6 to 1, with 1.08 um to the die edge on
every side, then gives a die of about 276 x 172 um.

The plan's 252 x 157 um assumed fewer cells. A first placement at
270 x 168 um landed at 58.0%, over the aim::

    Design area 25283 um^2 57% utilization.

============ ========== =========================== ========
Die (um)     Core (um2) Utilization (core less PLL) WNS (ps)
============ ========== =========================== ========
270 x 168    44,403     58.0%                       22.6
277 x 173    46,954     54.9%                       18.6
============ ========== =========================== ========

The die is now 277 x 173 um (1.60 to 1). If cells grow by 8 to 24% from
placement to routing, the routed design lands at 57 to 61%. The outline is
to be confirmed by a trial route and then joins the limits.

Arrangement
-----------

The 24 SRAMs sit in a middle band 84 um tall, centred in the core. Each lane
is a column 49.4 um wide: two TX buffers stacked and mirrored on its west
side, two RX buffers stacked on its east side, and a 12 um channel between
them that all their pins face. Lanes stand back to back with 4 um between
their stacks, lane 3 against the east edge. The tables form a 2 x 2 array of
bank pairs west of lane 0, 49.4 um wide, each pair's phase and latency SRAMs
facing a 6 um channel. The control region takes the 24 um left at the west
edge, beside its pins.
