First whole sign-off
====================

The whole sign-off ran on the first routed layout that the router's checker
found clean: the 277 x 173 um die, stacked SRAMs one row apart, scan outputs
gated by ``scan_en``, built by this flow at 8 threads. It took 23 minutes at
``-j 6``.

Verdict
-------

::

    SIGNOFF FAIL finfoot_ssc (not signed off): 26 passed; failed: mutants,
    structure, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every timing, layout and deck check passed. The three that failed:

- ``structure``: ``apb_paddr[0]``, ``apb_paddr[1]`` and ``apb_penable`` are
  unread. The byte address bits are ignored by the register map, and the
  bridge starts an access on ``apb_psel``. Both are now listed under
  ``[[allow]]`` with their reasons.
- ``mutants``: 23 of 30 drawn mutants caught (at least 26 needed); 18 of 20
  in control logic. The survivors point at checks the bench lacks: the
  calendar lookahead of every entry, a lane's quiesce before its gate closes,
  a counter read after its event, arbiter order, and the servo clamp at very
  large integral sums.
- ``record``: ``runs/signoff.csv`` did not exist yet; it is written by a run
  with ``--record``.

Figures
-------

=============================== ===================
Figure                          Value
=============================== ===================
Setup slack, SS                 +1.7 ps
Hold slack, FF                  +7.8 ps
Clock latency / skew (registers) 363 ps / 23.9 ps
Clock slew at TT                30.1 ps
Port registers' spread          8.2 ps
Power at TT (workload)          121.1 mW, 95.2 mW of it SRAMs
Static IR drop                  1.21% (8.5 mV)
Lines / branches covered        96.9% / 95.8%
Router violations / DRC         0 / 0 (45,271 markers of stock rules)
Synthesized cells               63,968
Utilization (sign-off's basis)  55.6%
=============================== ===================

The own utilization script read 56.6% over the core less the keep-out, so
the outline was then sized by a trial route (run record "Outline for 62%
utilization").
