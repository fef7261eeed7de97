Release 3.1
===========

Release 3.1 repairs three faults of release 3.0's RTL, which every earlier
release shares, and is laid out anew from its RTL at 640 ps by ``make
rel31`` in ``build/rel31`` (Finfoot-SSC plan, section Release 3.1).

Faults and repairs
------------------

1. The slot grid after a fast lock. The time of day took a pending
   difference whole at slot cycle 247 only while ``tod_locked`` was low.
   When the block locked between an unlocked correction and that cycle (two
   beacons 30 cycles apart with LOCK.COUNT 1, five beacons 45 cycles apart
   with COUNT 4, or a move past LOCK.EXIT and a relock in one slot), the
   whole difference was left to locked steps of SERVO.CLAMP cycles a slot,
   and the grid never reached the time of day. Two flags in the time of day
   now follow a correction that arrives while ``tod_locked`` is low, and
   slot cycle 247 takes the difference whole even if the block has locked
   since, with no locked step planned or held until then.
2. One burst a search window. An RX lane cleared its search on accepting a
   preamble, so a second burst in the same window was never searched for and
   was counted nowhere. The window now ends only at its last slot cycle.
3. A burst close after the previous CRC word. The lane searched only while
   its parser was idle, and the parser stayed busy through the CRC
   comparison and result, so a preamble that started fewer than 7 words
   after the previous CRC word was lost, which the FRAME rule allowed at one
   burst per slot (3 words apart at G 0, L 1, CLAMP 0, and 6 after a
   shortened slot at the defaults with an early burst). The comparison and
   result now run as two stages beside the parser's state machine, and the
   search takes windows from the last payload word on, so a preamble from
   the third word after the CRC word is found. The buffer claim moves one
   cycle after the find, so that the previous burst's result in that cycle
   counts, and the previous burst's lock flag is carried through its check.

Tests
-----

The tests are in release 3.1's copy of the testbench, inside its twelve
runs, and in the reference model, all in ``rel31/grid_rx_repairs.patch``.

- ``tod_corrections`` locks the block before slot cycle 247 of an unlocked
  correction in three ways (COUNT 1 after two beacons, COUNT 4 after five,
  and a move and relock while locked) with random timestamps, and checks six
  strobes after each lock for whole slots of ``tod_time``, and a lane's
  burst in the slot that the time of day names. The bench's grid reference
  takes an unlocked difference whole at the next slot cycle 247. The
  model's sequencer follows the same rule, with two tests.
- ``burst_lengths`` places two good bursts in one window (default FRAME,
  and G 60, L 2, PAYLOAD_MAX 20), good bursts after a bad length, drops with
  the host stalled, and the nearest found and missed places at the window's
  end, after a CRC word and after a bad header 0, with the counters
  unchanged for a missed preamble.
- ``backpressure`` receives full bursts in consecutive slots 3, 5 and 6
  words apart (G 0, L 1, CLAMP 0; G 0, L 2, CLAMP 1; G 1, L 1, CLAMP 2),
  early bursts after slots that locked steps shortened to 252 cycles, and
  bursts close after a CRC word within one window.
- The bench's RX reference searches to the window's end and restarts at the
  third word after a CRC word, the fifth after a bad header 0.

On release 3.0's RTL the three runs fail, for example::

    [915] ERROR tod_corrections: fast lock, LOCK.COUNT 1: tod_slot_strobe 1 after the lock at tod_time 8ce356e9d0cd0915, 21 cycles from a slot boundary of tod_time
    [16561] ERROR burst_lengths: lane 0: received burst of 3 words from 2f0, preamble at slot 288034 cycle 28, never reached the host; a later burst came first
    [20680] ERROR backpressure: lane 0: received burst of 250 words from 3e0, preamble at slot 313647 cycle 1, never reached the host; a later burst came first

With only the window repair, ``burst_lengths`` passes and ``backpressure``
fails; with only the search repair, ``burst_lengths`` fails, and of
``backpressure`` only its last task, two bursts close together in one
window, fails, since it needs both. With the repairs every run passes
(``make rel31-test``, 20 minutes, most of it the bench's build). The bench's
wall time over the twelve runs grew from about 12 to about 13 s.

Layout
------

The first layout ran the grade's flow unchanged. The tree builder gave the
control region's tree a fourth level (leaves of up to 40 sinks, latency 168
to 176 ps against 118 to 127 in release 3.0), and the balance delayed the
other regions by three stages each to match it::

    clocks:   core domain: taps within 2.3 ps, insertion 370.2 to 387.5 ps, mean 380.2 ps, skew 17.3 ps
    clocks: finish clock targets: FAIL, insertion reaches 387.5 ps, over 380
    power check: setup_func_ss                                 3.27 ->      3.23 ps
    Error: power_check.tcl, 53 power check: margins below release 1.1's on the final extraction: setup_func_ss

The first level of the control tree sat at (93, 108) um, between the bulk of
the region's sinks in the west and a few gate-control and reset-copy flops
near the lanes, and split two ways. Two trials from the same placement
changed the leaf clusters alone: at most 28 sinks a leaf (the most that the
control region's leaves drove in releases 2.0 and 3.0), and at most 30 um
across. Both gave the control tree three levels; the second left the lanes
with trees of up to six levels and +1.6 ps after the repair rounds, the
first +16.4 ps after routing. Release 3.1 takes the first
(``rel31/layout.mk``), and its rebuild in the working checkout gave a final
DEF byte for byte equal to the trial's.

===================== ============ ============ ============ ============
Flow reading at SS    Release 3.0  3.1, first   3.1, 30 um   3.1, final
===================== ============ ============ ============ ============
after the tree        -7.6 ps      -12.2 ps     -12.9 ps     -21.9 ps
after routing         +7.8 ps      -4.1 ps      -13.5 ps     +16.4 ps
at finish             +13.4 ps     +3.2 ps      not run      +16.4 ps
insertion at finish   334 to 353   370 to 388   not run      337 to 353
===================== ============ ============ ============ ============

Synthesis gave 67,190 cells (release 3.0: 66,034); the final cell area is
26,436 um2, 62.7% of the core less the keep-out, with 2.9% SLVT cells.

Sign-off
--------

In the working checkout on commit ``79e4248``, ``signoff run
signoff/finfoot_ssc_rel31.toml --record -j 8`` took 83 minutes and ended::

    PASS  faults       3 of 3 items passed, 1305 s
    PASS  mutants      2 of 2 items passed, 3638 s
    figures: synth_cells=67166 ... wire_length_um=6.0319e+05 power_mw=107.2 period_ns=0.64 setup_slack_ns=0.017426 hold_slack_ns=0.010118 ...
    SIGNOFF PASS finfoot_ssc_rel31: 31 passed; not applicable: antenna, levels, record

The faults check saw the bench fail on each planted fault::

    grid_fast_lock       fail run/test=tod_corrections: [915] ERROR tod_corrections: fast lock, LOCK.COUNT 1: tod_slot_strobe 1 after the lock ...
                         fail run/test=beacon_errors
    window_one_burst     fail run/test=burst_lengths: [16561] ERROR burst_lengths: lane 0: received burst of 3 words from 2f0 ... never reached the host
                         fail run/test=backpressure
    search_after_result  fail run/test=backpressure: [20680] ERROR backpressure: lane 0: received burst of 250 words from 3e0 ... never reached the host

Mutants: 27 of 30 and 18 of 20 (control) caught. The survivors are release
1.0's two, release 3.0's third, a reset of lane 2's ``freed_read_q`` logic
and lane 0's ``search_open`` with its CHECK_WORD term stuck at 1, which
differs only for a preamble in the third or fourth word after a bad header
0 on lane 0; no test was added for it. Coverage 97.6% of lines and 96.7% of
branches.

The own checks on the same database passed: clock report, utilization
(62.68%), SLVT share (2.92%), floorplan and scan checks, scan shift, the X
check, the equivalence proof of the final netlist against the RTL, and the
SRAM clock checks on the RTL and the final netlist in both simulators
(828,710 pulses in the twelve runs, 0 errors).

============================ ============ ============
Figure                       Release 3.0  Release 3.1
============================ ============ ============
setup at SS                  +14.9 ps     +17.4 ps
hold at FF                   +10.2 ps     +10.1 ps
power at TT, workload        106.76 mW    107.2 mW
cells at synthesis           66,010       67,166
wire length                  592,693 um   603,190 um
insertion, late, no derate   341.9-360.4  345.8-361.5
============================ ============ ============

The release run, ``signoff run signoff/finfoot_ssc_rel31.toml --release -j
4``, started beside the whole run and had not ended when the session
closed; it had passed every check that it had reached. ``make signoff`` was
not run from a clean checkout of release 3.1 in this session.
