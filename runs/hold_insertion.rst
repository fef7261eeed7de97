Hold margin and insertion
=========================

The whole sign-off on the layout of commit ``a3d0758`` kept 2.4 ps of hold at
FF, on the beacon data inputs, and its latest clock pin read 385.4 ps at SS
with the 5% late derate. This record covers the two changes that followed,
each judged on the routed layout, and a first attempt that missed.

Hold at FF
----------

The ECO stage repaired hold to 5 ps on the routing stage's SPEF, then routed
the 99 new buffers and extracted again. The repair's own estimate ended at
7.2 ps, and the extracted wires gave 2.6 ps at the same end::

    final |  8 |  99 |  0 | +0.0% |   7.223 |   0.000 | u_bcn_rx.word\[12\]$_DFF_P_/D
    timing eco func_ff  setup   172.3 ps ... hold     2.6 ps

The ECO's view and the sign-off's agree (2.6 ps against 2.4 ps). The loss is
between the repair's estimate of the new buffers' wires and their routed
wires. The ECO now repairs to 8 ps and runs in rounds, each a session of its
own that starts from the last round's extracted SPEF, until every scene keeps
6 ps on extracted wires, 1 ps above the target for the sign-off's own
extraction. On the next layout one round was enough: hold at FF went from
4.0 ps after routing to 9.0 ps extracted, and the sign-off read 8.9 ps.

Insertion
---------

Every gated region is delayed at its root to the ungated control region's
mean insertion, so the control region's tree sets the insertion of all six.
Its matched stage, ``u_free_stage.u_buf``, is a BUFx4 and drove the wire to
the tree's root, which sits in the middle of sinks spread across the whole
die: 10.5 fF at 52 ps of slew, 75 ps against the gates' 40 ps::

    1   10.48   51.70   74.56  233.47 ^ u_free_stage.u_buf/Y (BUFx4_ASAP7_75t_R)

The first attempt made the trunk's corner stage SLVT (trunk 166 to 160 ps) and
left BUFx4 and BUFx6f out of the local trees, after a BUFx6f at a branch of
lane 0 had clocked the latest pin at 66 ps of slew. The trunk fell as planned,
but the control tree rebuilt slower and the latest derated pin read 384.5 ps,
so the regions followed it up. The second run kept both changes and hung the
control tree on a BUFx12f beside the matched stage. The balancing target fell
from 331.7 to 325.5 ps and the latest derated pin to 379.1 ps.

Results
-------

Figures at SS unless named. Insertion and trunk are the clock report's
(``make clock-report``) late arrival without derates, with the 5% derated
reading beside it. Slack is the sign-off's (``--only timing``).

=============================== ====================== ======================
Figure                          Before (``a3d0758``)   After (``e75c1af``)
=============================== ====================== ======================
Setup slack                     +19.5 ps               +12.9 ps
Hold slack, FF                  +2.4 ps                +8.9 ps
Hold slack, SS                  +19.2 ps               +22.0 ps
Trunk at the five gates         165.7 to 168.1 ps      159.0 to 159.9 ps
Trunk, derated early and late   152.4 to 176.5 ps      145.9 to 167.9 ps
Insertion, every pin            348.0 to 367.1 ps      344.5 to 361.0 ps
Insertion, derated latest       385.4 ps               379.1 ps
Skew across the core domain     19.1 ps                16.5 ps
Sign-off's mean arrival         347.8 ps               348.0 ps
Sign-off's clock skew           17.3 ps                22.3 ps
Cell area                       26,040 um2             26,000 um2
SLVT share                      5.7%                   6.7%
=============================== ====================== ======================

The derated insertion now meets 380 ps by 0.9 ps. With the early derate the
trunk reads 145.9 ps at the earliest gate, under 150 ps: the trunk window and
the insertion bound are held on the late arrival without derates, as the
Finfoot-SSC plan, section Clock tree as routed, states. Setup slack fell by
6.6 ps, on a host port path, and stays positive at every corner. The TT and
FF figures are in the clock report, which was not compared with the first
layout's at those corners.
