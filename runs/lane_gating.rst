Lane gated off and on
=====================

The ``lane_gating`` run closes every lane's gate between two bursts and opens
it again a full slot before the next one, then lets a burst hold its gate
open after its calendar entry is cleared. Each burst is compared bit for bit
at the far end of its line, at its bit position in the slot. The run took
over the earlier ``gating`` run, whose checks form its first phase. It
passed on the RTL in Verilator and in the simulator, and in the release run's
gate simulation on the synthesized and the routed netlist, from three random
starts and from all ones. The lines below are from the routed netlist's run
from the first random start (``gatesim/final/run.test=lane_gating.seed1.log``
of the release run on commit ``2d31170``); the RTL's log has the same lines.

Lane 3, the farthest lane, sends at the largest advance of 1,024 bits over a
1,024-bit forward path::

    [24300] lane 3 first burst, slot 264965: 227 payload words sent with advance 1024 in 235 line words
            (slot cycles 0 to 234); far end over 1024 bits: 235 line words, 0 differ, first at slot cycle 16,
            preamble at bit 1280 of the slot (nominal 1280)
    [24750] lane 3 gate enable fell at slot 264966 cycle 3 (cycle 24262), outputs at slot 264966 cycle 2
    [25425] lane 3 gate enable rose at slot 264969 cycle 0 (cycle 25027), outputs at slot 264969 cycle 2;
            slot 264969 passes before the TX read at slot 264970 cycle 0
    [25836] lane 3 second burst, slot 264971: 227 payload words sent with advance 1024 in 235 line words
            (slot cycles 0 to 234); far end over 1024 bits: 235 line words, 0 differ, first at slot cycle 16,
            preamble at bit 1280 of the slot (nominal 1280)

The other lanes show the same gate edges, with bursts of 200, 120 and 227
words at advances of 229, 600 and 64 bits. In every burst before and after
the gating, 0 line words differ and the first word and the preamble sit in
the same place against the slot grid.

In the second phase the calendar entry is cleared after the TX decision, so
only the burst keeps its gate open::

    [30586] lane 3 calendar empty in slot 267523: last word at slot 267523 cycle 234,
            outputs fell at slot 267523 cycle 237, gate enable fell at slot 267523 cycle 238
    [33652] lane 3 calendar empty in slot 267535: last word at slot 267535 cycle 235,
            outputs fell at slot 267535 cycle 238, gate enable fell at slot 267535 cycle 239

The gate enable's edges are found at the ports, from the words that
``RX_STATUS.GATED_WORDS`` counts while the gate is closed, so the run reads
no internal signal and logs the same on a netlist. A probe outside the run
matched these cycles with the enable register's edges on the RTL.

Gate-enable slack
-----------------

The clock report (``handoff/finfoot_ssc_clock.rpt``, release run) times the
path from each gate's enable flop to its gate with the 5% derates. The worst
path to every enable starts at the core reset synchronizer.

======== ================= ================= ============= =================
Gate     Setup, SS (func)  Setup, FF (func)  Hold, FF      Setup, SS (scan)
======== ================= ================= ============= =================
tables   171.9 ps          404.3 ps          219.9 ps      9460.8 ps
lane0    217.5 ps          433.4 ps          196.8 ps      9506.4 ps
lane1    154.7 ps          402.8 ps          216.8 ps      9443.5 ps
lane2    170.6 ps          391.6 ps          232.8 ps      9459.5 ps
lane3    243.8 ps          439.6 ps          185.4 ps      9532.7 ps
======== ================= ================= ============= =================

Not checked: a mutant that keeps ``tx_idle[2]`` high survives, because the
pending term that holds the gate open already covers every sequence the
bench found, so the idle term's own share is not shown by this run.
