Speed grade trial
=================

Before any RTL change, release 2.0's RTL was synthesized, placed and given
its clock tree at the grade's 640 ps with scan flops, regional and leaf
gates, 5% OCV and 20 and 8 ps of uncertainty (``make grade-trial``, folder
``build/100g/trial``, scripts of commit ``14ffd06``). Synthesis gave 64,756
cells with 15,945 registers. The endpoints under 32 ps (5% of the period)
were listed at SS in the functional mode by ``grade/trial_ends.tcl`` and
sorted by ``grade/trial_classes.py``, each endpoint once at its worst path.

Flow readings at SS::

    timing tree func_ss  setup   -40.5 ps, TNS   -1340.7 ps,   105 ends
    timing cts func_ss   setup    -2.8 ps, TNS     -16.3 ps,     9 ends

The first line is behind the built tree before its repair, the second after
it. At placement, with ideal clocks after the placement's repair, one
endpoint failed, by 0.9 ps.

Classes
-------

Behind the tree after its repair (the listing times the repaired database
afresh and reads the reset paths 1.9 ps lower than the flow's own report):

=============================== ===== ====== ======= ================================================
Class                           < 0   < 32   Worst   Worst path
=============================== ===== ====== ======= ================================================
TX leaf-gate enable             0     0      +92.3   ``read_state_q[1]`` to lane 1 ``u_buffer1`` ENA
leaf-gate enable, RX and tables 0     0      +230.3  ``memory_ce_q[0]`` to lane 2 ``u_buffer0`` ENA
regional gate enable            1     5      -0.1    ``u_core_reset.stage2`` to lane 2's gate
reset fanout to port registers  13    23     -4.7    ``u_core_reset.stage2`` to ``host_rx_valid[3]``
host RX                         4     257    -2.6    ``host_rx_ready[0]`` to ``host_rx_data_q[19]``
host TX                         0     26     +2.2    ``host_tx_last[2]`` to ``count_q[1]``
time of day                     0     125    +5.1    ``tod_value[14]`` to ``tod_time[14]``
servo                           0     47     +0.2    ``cfg_ki[4]`` to ``term_sum[31]``
aligner                         0     29     +7.7    ``word_q[56]`` to the RX CRC's ``data_term_q[17]``
CRC                             0     19     +7.5    ``word_q[18]`` to the TX CRC's ``data_term_q[20]``
arbiters                        0     1      +28.5   ``tbl_peer[9]`` to bank 0's ``priority_mask[8]``
others                          0     122    +6.3    ``sd_tx_ready[2]`` to ``sd_tx_data_q[16]``
=============================== ===== ====== ======= ================================================

The reset class and the time-of-day class have one cause, distance from a
register with internal loads (Finfoot-SSC plan, section Speed grade
1.5625 GHz). The host classes read far better than the plan expected
(-58 and -62 ps), because the tree's repair buffers the inputs; the TX leaf
enables keep 92 ps. The planned H1 and leaf-enable changes were made all
the same, as the plan asks, so that no port input fans out to a lane's
registers and every leaf enable is a flop output.

First layouts
-------------

A layout with only the eight copies of the reset's second stage and the
copy of the time of day (``build/100g/lead``) closed in the flow at +5.0 ps
at SS after one repair round. Sign-off's timing group on it read +2.6 ps of
setup and +10.0 ps of hold, and the comparison of every endpoint found the
cause of the difference between the flow and sign-off:

- With sign-off's own SPEF read into the flow's session, the flow's
  register paths agreed with sign-off within 0.3 ps and its input port
  paths were never more than 0.1 ps kinder. With the router's own
  extraction, register paths read up to 12.8 ps and input port paths up to
  13.3 ps kinder (``grid_time[29]`` to ``rx_time_q[29]``, 12.8 ps; a
  ``host_tx_peer`` input, 9.3 ps). Long wires carry the difference.
- The flow read the constraints before extraction, so the port budgets'
  reference register was chosen on estimated wires. On the same layout a
  hold path at FF (``host_rx_ready[3]`` to ``credits_used_q[1]``) read
  2.7 ps in the flow and 8.2 ps with the constraints read after the SPEF.
- Output ports read 13 to 44 ps worse in the flow than in sign-off, with the
  same SPEF and in a session of one corner too. The router's timer picks a
  different reference register and common-path credit for an output's
  required time than sign-off's. This errs on the safe side and stays.

The grade therefore takes its parasitics from the open extractor with the
kit's via resistance, as sign-off does, and reads the constraints again
after each SPEF (``signoff_timing`` in the layout settings). The router's
own extraction with the kit's via resistance set on the cut layers gave a
SPEF identical to the one without, so it could not stand in.

Not checked
-----------

The trial's listing was not repeated on the grade's patched RTL; the
grade's own layout record gives its classes after routing.
