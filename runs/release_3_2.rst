Release 3.2
===========

Release 3.2 mends one fault of release 3.1's time of day and is laid out
anew from its RTL at 640 ps by ``make rel32`` in ``build/rel32``
(Finfoot-SSC plan, section Release 3.2).

Fault and mend
--------------

Release 3.1 set the flags of an unlocked difference for every correction
that arrived while ``tod_locked`` was low, a correction of 0 included,
although ``tod_time`` shows none for it. When the block locked before the
next slot cycle 247, that cycle took the locking beacon's difference whole
instead of as a locked step. With LOCK.COUNT 2, an unlock by an error of
+100, a beacon of error 0 at slot cycle 4 and the locking beacon of error
+1 30 cycles later, the strobe after the lock came 511 cycles after the
slot's own and the slot number grew by 2 while ``tod_locked`` stayed high,
so one slot of the fabric never started and its calendar entries were not
served.

The servo now loads a flag of a nonzero correction together with the
correction, and the time of day counts a correction as unlocked only with
that flag. The grid's step logic, among the grade's closest paths, gains one
register input. The reference model's sequencer already counted only a
nonzero correction. No other place counted a correction of 0 as a
difference: the held and pending differences add the correction itself.

Test
----

Three cases in ``tod_corrections``, in ``rel32/grid_zero_correction.patch``:

- LOCK.COUNT 2: lock, unlock by +100, three slots, a beacon of error 0 at
  slot cycle 4 and the locking beacon of error +1 30 cycles later.
- LOCK.COUNT 4 after a core reset: the error-0 correction due at slot cycle
  250 of the slot before the lock's, then the lock at cycle 197.
- The same with the error-0 correction due at slot cycle 12 of the lock's
  own slot, and the lock at cycle 210.

Each checks that ``tod_locked`` stays high, that ``tod_time`` moves by 2
two cycles after it rises, that the lock's slot lasts 256 cycles and
exactly one of the next two 255, that the slot number grows by 1 at each
strobe and that lane 0 sends its burst two slots on. On release 3.1's RTL
all three fail::

    [10241] ERROR tod_corrections: error 0, then lock at error +1, LOCK.COUNT 2: slot skipped while locked: strobe 1 after the lock came 511 cycles after the previous one, slot number grew by 2

On release 3.2's RTL every run passes, the twelve in 13.7 s, of which
``tod_corrections`` takes about 0.6 s more than before.

Layout
------

``make rel32`` ran the grade's flow with release 3.1's settings, leaf
clusters of at most 28 sinks included, at 8 threads in 20 minutes. The
clock trees kept three levels in every region. The rebuild in a fresh clone
gave a final DEF byte for byte equal to the working build's, and release
3.1's rebuild there one equal to release 3.1's.

===================== ============ ============
Flow reading at SS    Release 3.1  Release 3.2
===================== ============ ============
after the tree        -21.9 ps     -2.1 ps
after routing         +16.4 ps     +7.3 ps
at finish             +16.4 ps     +14.9 ps
hold at FF, finish    +9.9 ps      +10.5 ps
insertion at finish   337 to 353   348 to 367
===================== ============ ============

Synthesis gave 67,088 cells in the flow (release 3.1: 67,190); the final
cell area is 26,472 um2, 62.8% of the core less the keep-out, with 2.7%
SLVT cells. The repair rounds after the threshold recovery took setup from
+7.3 to +14.9 ps.

Sign-off
--------

In a fresh clone with an empty build folder, ``make rel31`` and ``make
rel32`` built both layouts at commit ``6cb3ccc`` (40 minutes at 8 threads),
whose layout inputs are those of ``ce4dd2b``. After the update to
``ce4dd2b``, ``make signoff SIGNOFF_ARGS=--record`` kept the layouts by
their input hashes, copied the release's sources again with the test, and
ran release 3.2's views, its whole sign-off run (82 minutes at 8 jobs) and
its own checks, and ended ``MAKE SIGNOFF PASS`` after 195 minutes. The
whole run ended::

    PASS  faults       4 of 4 items passed, 2143 s
    PASS  mutants      2 of 2 items passed, 4615 s
    figures: synth_cells=67064 ... wire_length_um=6.0289e+05 power_mw=107.61 period_ns=0.64 setup_slack_ns=0.013709 hold_slack_ns=0.010449 ...
    SIGNOFF PASS finfoot_ssc_rel32: 31 passed; not applicable: antenna, levels, record

The faults check saw the bench fail on each planted fault::

    zero_correction_unlocked  fail run/test=tod_corrections: [10241] ERROR tod_corrections: error 0, then lock at error +1, LOCK.COUNT 2: slot skipped while locked ...
    grid_fast_lock            fail run/test=tod_corrections: [915] ERROR tod_corrections: fast lock, LOCK.COUNT 1 ...
                              fail run/test=beacon_errors
    window_one_burst          fail run/test=burst_lengths, fail run/test=backpressure
    search_after_result       fail run/test=backpressure: [20680] ERROR backpressure: lane 0: received burst of 250 words ...

Mutants: 27 of 30 and 18 of 20 (control) caught. The survivors are release
1.0's two (the servo clamp's comparison, ``tx_idle[2]`` in the lane idle
term), release 3.0's lane 3 ``result_good_q`` in ``misaddressed_event``,
and release 3.1's two (the reset of lane 2's ``freed_read_q`` logic, lane
0's ``search_open`` with its CHECK_WORD term stuck at 1); no test was added
for them. Coverage 97.6% of lines and 96.7% of branches. Static IR drop
1.24% at the control region's clock root buffer (release 3.1: 0.71%).

============================ ============ ============
Figure                       Release 3.1  Release 3.2
============================ ============ ============
setup at SS                  +17.4 ps     +13.7 ps
hold at FF                   +10.1 ps     +10.4 ps
power at TT, workload        107.2 mW     107.61 mW
cells at synthesis           67,166       67,064
wire length                  603,190 um   602,889 um
insertion, late, no derate   345.8-361.5  355.8-375.7
insertion, late, derated     379.6        394.4
============================ ============ ============

The release run, ``signoff run signoff/finfoot_ssc_rel32.toml --release
-j 4`` in the working checkout on the same commit (its final DEF byte for
byte the clone's), took 188 minutes beside the clone's runs and ended::

    PASS  faults       4 of 4 items passed, 2212 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS finfoot_ssc_rel32: 32 passed; not applicable: antenna, levels

The own checks in the clone passed: clock report, utilization (62.77%),
SLVT share (2.73%), floorplan and scan checks, scan shift, the X check, the
equivalence proof of the final netlist against the RTL, and the SRAM clock
checks on the RTL and the final netlist in both simulators (835,055 pulses
in the twelve runs, 0 errors). ``make rel32-test`` passed in the working
checkout in 35 minutes, most of it the bench's build.
