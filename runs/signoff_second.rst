Whole sign-off on the 265 x 166 um outline
==========================================

The whole sign-off ran with ``--record`` on the layout of the 265 x 166 um
outline, built by this flow at 8 threads, with the twelve-run testbench. It
took 21 minutes at ``-j 8`` and wrote ``runs/signoff.csv``.

::

    SIGNOFF OPEN finfoot_ssc (not signed off): 27 passed; open: mutants;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open check is ``mutants`` (listed in ``signoff/pending``): 25 of
30 drawn mutants caught, at least 26 needed, and 18 of 20 in control logic.
The new ``calendar_sweep`` run and the wider gating and counter checks caught
two more than the first run. The survivors are arbiter order within a bank
(``request_below``), the register file's error flag after a table access,
the servo clamp at very large integral sums (``below_clamp``), a lane gate
closing before its TX side has quiesced (``tx_idle`` in ``lane_idle``), and an
inverted input of the ungated branch's clock stage. The next tests are a TX
burst with a large advance that is still sending when its gate is due to
close, and table requests from every requester in one cycle with the order
of service read back.

=============================== ================= =================
Figure                          First (277 x 173) This (265 x 166)
=============================== ================= =================
Setup slack, SS                 +1.7 ps           +19.5 ps
Hold slack, FF                  +7.8 ps           +2.4 ps
Clock latency / skew            363 / 23.9 ps     348 / 17.3 ps
Clock slew at TT                30.1 ps           28.5 ps
Port registers' spread          8.2 ps            8.6 ps
Power at TT (workload)          121.1 mW          121.0 mW
Static IR drop                  1.21%             0.78%
Utilization (sign-off's basis)  55.6%             60.6%
Router violations / DRC         0 / 0             0 / 0
Mutants caught                  23 of 30          25 of 30
=============================== ================= =================

Hold at FF keeps 2.4 ps, on the beacon data inputs; the ECO stage repairs
only what misses 5 ps, so this margin is as the flow leaves it.
