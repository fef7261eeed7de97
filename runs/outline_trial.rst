Outline for 62% utilization
===========================

The first routed layout, on a 277 x 173 um die sized at placement, landed at
56.6% of the core less the keep-out (own utilization script), because the
tree, hold and repair buffers added only 5.4% of cell area after placement.
The plan sizes the outline from a trial route instead (finding R12).

Sizing
------

The routed cells, taps and SRAMs take 26,040 um2. At 62% that needs 42,000
um2 of core less the 830 um2 of keep-out inside it, so a core of about
262.8 x 164.2 um at 1.6:1, and with the 1.08 um margins a die of 265 x
166 um (1.596:1, 43,990 um2).

Trial
-----

The same commit's flow ran from synthesis to fill in a scratch copy with only
the die changed, at 6 threads.

=============================== ============== ==============
Figure                          277 x 173 um   265 x 166 um
=============================== ============== ==============
Utilization, core less keep-out 56.6%          61.8%
Utilization, whole core         55.6%          60.6%
Setup WNS, SS (func)            +4.7 ps        +17.1 ps
Hold WNS, FF                    +7.9 ps        +2.6 ps
Router's checker markers        0              0
Core insertion, SS              345 to 369 ps  341 to 358 ps
Core skew, SS                   23.4 ps        17.3 ps
=============================== ============== ==============

The global route of the smaller die started with overflow on 3,069 gcell
edges of the first routes, which rip-up and reroute cleared; detailed routing
ended with no marker. The outline 265 x 166 um is taken into
``flow/settings.tcl``. Hold at FF keeps only 2.6 ps, on the beacon inputs,
and insertion at SS was read without the 5% derates, as the clock report
states.
