Finfoot-SSC design review
=========================

Before design work began, the plan was reviewed by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. The plan was
then fixed. A second review of the fixed plan found five more cases, all of
which held, and their fixes are part of the Finfoot-SSC interface. Later work
that changes the architecture gets the same review.

Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it. Testbench runs are named by their
arguments (``+test=...``). The results of the runs are kept with the runs, not
here.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The TX split of a skew ``s`` into floor(s/64) guard words and s mod 64
       bits of delay moved the burst the wrong way. With ``s`` = 100 the burst
       left 28 bits early, and with ``s`` = 63 it left 63 bits late.
     - high
     - The guard shrinks by ``n = ceil(s/64)`` words and the aligner delays by
       ``64n - s`` bits, so the burst leaves exactly ``s`` bits early.
     - ``+test=skew_sweep``: TX into RX through a delay line, every bit part
       0 to 63 and several word parts
   * - R2
     - The stored phase included the sender's own advance. Over a 200-bit
       path both ends stored 200, both advanced by it and then measured 0, so
       the entries flipped every exchange or stuck at (200, 0).
     - high
     - The header carries the advance that the sender applied, and the RX
       adds it to the measured offset, which gives the path's own skew. S1
       below refines this fix.
     - ``+test=skew_sweep`` in both directions; the model's two-endpoint test
   * - R3
     - The header had no payload length. The RX could not find the CRC of a
       short burst among the idle words, nor place ``host_rx_last``.
     - high
     - Header 0 carries the payload length under the CRC, and the RX checks
       the CRC after the header and that many words.
     - ``+test=burst_lengths``: 1, 100 and PAYLOAD_MAX words
   * - R4
     - A lane's ready and valid port registers were in its gated region and
       froze at 1 when the gate closed. A host burst offered just after the
       close completed every handshake and was lost, and ``sd_tx_valid``
       stayed high outside the slot.
     - high
     - Before the enable falls, the lane lowers ``host_tx_ready``,
       ``host_rx_valid``, ``sd_tx_valid`` and ``sd_rx_ready`` and reports
       idle. ``host_tx_valid`` with a free buffer opens the gate, and words
       offered to a gated lane are counted.
     - ``+test=lane_gating``: ``host_tx_valid`` held across the close, the next
       burst starting at every cycle from 4 before to 4 after the close
       decision, ``sd_rx_valid`` while gated
   * - R5
     - The ungated branch had no stage to match the ICG, so the ``tod_*``
       registers were clocked about 80 ps ahead of the lane registers, over
       the 60 ps skew limit, and the port registers spread beyond sign-off's
       window.
     - high
     - A buffer stage matched to the ICG at the ungated tap (a tied-on ICG
       would leave its registers untimed), and every local tree built to one
       window, 345 +- 25 ps at SS.
     - Own clock report of insertion and skew per region at every flop and
       macro clock pin, from the routed database; sign-off's clock check of
       the port registers' spread
   * - R6
     - The eight 256x32 macros in one column of mirrored pairs need 168 um,
       more than the die's height of about 150 to 165 um.
     - high
     - A 2 x 2 array of mirrored pairs, about 84 um tall and 45 um wide, in
       line with the lanes' middle band.
     - Floorplan script's macro placement; floorplan check
   * - R7
     - A time-of-day correction applied at any cycle of the slot repeated or
       skipped slot events. A correction of -2 at cycle 1 gave two strobes,
       +1 at cycle 247 skipped the TX start at cycle 248, and RX words placed
       by grid position moved in mid-burst.
     - medium
     - ``tod_time`` takes the correction at once, but the slot grid takes it
       only at one fixed slot cycle, so every slot event fires once per slot.
       Lanes count words from the burst's start or the preamble.
     - ``+test=tod_corrections``: all lanes busy, corrections of +-1 and
       +-CLAMP at every cycle of the slot
   * - R8
     - A negative skew grew the guard and pushed a full burst past cycle 255,
       and a skew beyond the guard needed a start before the pipeline could
       begin.
     - medium
     - The skew is held to 0 to 64 x G, out-of-range entries are clamped and
       counted, and the defaults leave room for the aligner's spill word.
     - ``+test=skew_sweep``: back-to-back TX slots with skews -1, 0, the
       largest and one past it
   * - R9
     - With only a synchronous reset, a ready or valid output let one transfer
       through at the first edge after the reset input fell, and up to three
       behind a closed gate.
     - medium
     - Each ready and valid output is ANDed after its port register with the
       domain's asynchronously asserted synchronized reset.
     - ``+test=reset_each`` with an assertion on any handshake while a reset
       input is low; ``+test=reset_all +seed=1``; ``+test=crossing_resets``
   * - R10
     - The gate opened in slot ``s`` for a burst in ``s+1``, which left only
       246 to 248 gated edges before the first buffer read, short of a full
       slot.
     - medium
     - The gate looks two slots ahead and opens for a burst in ``s``,
       ``s+1`` or ``s+2``.
     - ``+test=lane_gating``: gated edges from reopening to the first TX buffer
       read, at least 256
   * - R11
     - The ports had one ``scan_in`` and one ``scan_out``, while at least
       seven chains are needed for 4,350 or more core flops in chains of at
       most 1,000 within one domain, plus the beacon and APB domains.
     - medium
     - ``scan_in`` and ``scan_out`` are SCAN_CHAINS bits wide, set from the
       flop count.
     - Scan shift simulation through every chain; scan check of chain count,
       length and one clock a chain
   * - R12
     - Utilization sized at placement lands at 63 to 68% after tree, hold and
       repair buffers, and sign-off's figure divides by the whole core,
       keep-out included.
     - medium
     - Utilization is measured on the routed database over the core less the
       keep-out by the project's own script, and the outline comes from a
       trial route.
     - Own utilization script on the placed and routed databases, with
       sign-off's figure beside it
   * - R13
     - The servo latency goal read only the workload run, so an 11-cycle
       beacon in another run would pass.
     - medium
     - The goal holds the worst beacon over every run.
     - Every run that sees a beacon prints ``FIGURE servo_latency_cycles``
   * - R14
     - The specification's cell ceiling of 160,000 lets the design grow well
       past the roughly 110,000 cells that sign-off can run on the build
       machine.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings
       alone move the count by half. LANES is set from the first synthesis to
       come nearest 80,000, which keeps the design inside sign-off's capacity.
     - Cell count of the first synthesis in the runs table
   * - R15
     - The specification's limits set no goal on clock latency or skew.
     - medium
     - None. Sign-off's figures count registers only and leave out the macro
       clock pins, which share the latency target, so the project's own
       report measures every flop and macro clock pin.
     - Own clock report from the routed database

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The tables stored the skew measured from a peer, but TX used it as the
       skew to that peer. Over fibres of different length in the two
       directions, or with a grid offset between the endpoints, the two
       differ, and the entries never settled.
     - high
     - PHASE holds the skew measured from the peer and the advance to the
       peer apart. Header 0 returns the measured skew, and the receiver stores
       it as its advance to the sender.
     - ``+test=skew_sweep``; the model's two-endpoint test
   * - S2
     - A locked correction could shorten a slot so that a full burst with
       ``s`` = 0 overlapped the next slot's burst with ``s`` = 64 x G.
     - high
     - A reserve of 4 words at the slot's end, and the locked correction
       taken per slot clamped to it.
     - ``+test=tod_corrections``; the model's test
   * - S3
     - RX lanes overwrote good table entries while the time of day was
       unlocked, with offsets measured against a wrong grid.
     - medium
     - An RX lane writes an entry only if ``tod_locked`` was high from the
       preamble to the CRC check.
     - ``+test=beacon_errors``
   * - S4
     - Backpressure on the slot-timed SerDes streams had no defined outcome.
     - medium
     - ``sd_rx_ready`` stays high while a lane is open, and a whole burst
       with no free buffer is dropped and counted. ``sd_tx_ready`` must be
       high through a burst, or the burst is aborted and counted.
     - ``+test=backpressure``
   * - S5
     - A burst with a bad CRC-32 could reach the host.
     - high
     - A buffer is released to the host only after a good CRC-32, and is
       otherwise discarded and counted.
     - ``+test=backpressure``

Review of the lane gate hold
----------------------------

The lane gate hold of release 1.1 (GATE_HOLD), and the rule for when the core
reset ends on the APB side, were reviewed before the RTL change by a reviewer
who had no part in them and was given only the Finfoot-SSC interface, the
Finfoot-SSC plan and the change. Six faults were reported (H1 to H6), and H0
is the case of the 1.0 interface that the change's review raised. H1 held in part:
the bridge as built meets the edge that the rule names, but the rule claimed a
certain outcome for accesses that can go either way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H0
     - Carried to the 1.0 interface from the review of this change. The
       interface said that an APB access in the first cycle after any reset
       ends completes normally. The bridge sees the core reset through a
       two-stage synchronizer, so when ``core_rst_n`` rises just before an
       ``apb_pclk`` edge and the first stage resolves late, an access set up
       at that edge is still seen in reset and ends with ``apb_pslverr``. The
       simulator has no metastability, so the testbench passed.
     - medium
     - The interface states, from the synchronizers as built, the
       ``apb_pclk`` edge from which an access after a core reset completes
       normally, and the bench places its first access after each core reset
       at that edge. The bridge as built meets the rule, so no RTL change.
     - ``+test=reset_each``, ``+test=reset_all`` and ``+test=crossing_resets``
   * - H1
     - The first text said that an access set up before the edge where the
       core reset ends for the APB side always ends with ``apb_pslverr``.
       With ``core_rst_n`` rising well clear of a ``core_clk`` edge and an
       ``apb_pclk`` edge 0.4 ns after the core's release, the bridge sees the
       core running two APB edges earlier, and such an access completes
       normally. The reviewer also took the edge itself as unreachable. The
       bridge decides from its synchronizer's output at the second edge after
       the setup, so its latest view of the release (both first stages late)
       still lets an access set up at that edge complete.
     - high
     - Only an access set up while ``core_rst_n`` is low is sure to end with
       ``apb_pslverr``. One set up at the second ``apb_pclk`` edge after the
       third ``core_clk`` edge that follows the rise, or later, completes
       normally, and one set up between may end either way. No RTL change.
     - ``+test=reset_each`` and ``+test=crossing_resets`` place the access
       after each core reset at that edge
   * - H2
     - The Registers section still said that an access while the core is in
       reset, or one waiting when the core reset ends, ends with
       ``apb_pslverr``, which the new window contradicts for an access set up
       just before the edge.
     - medium
     - The outcome is stated once, by setup edge, and the older sentences are
       replaced by it.
     - As H1
   * - H3
     - "As if the calendar had a burst in every slot" could be read as calendar
       entries, which would keep a cleared lane open for up to three more
       slots (about 475 ns) and make STATUS read after the clearing write show
       the gate still open.
     - medium
     - The hold is one more open request of the lane, beside the calendar.
       With nothing else open, the outputs are lowered and the enable falls
       within 4 ``core_clk`` cycles of the clear, before the write completes.
     - ``+test=lane_gating``: the enable is checked every cycle after a clear
       in mid-slot, and STATUS after the clearing write
   * - H4
     - Words offered while the gate was open but ``sd_rx_ready`` was low (the
       cycles before a close and after a reopen) were refused and counted
       nowhere, so the SerDes count and GATED_WORDS did not add up to the
       words offered, which defeats the bring-up count that the hold serves.
     - medium
     - The refused words that no counter sees are bounded and stated: 2 after
       a reopen and 1 before the close of a quiet lane, so a SerDes can
       account for every word. Counting them in GATED_WORDS was left out,
       because the count of words offered to a closed gate is how the
       testbench finds the enable's edges at the ports, and those checks
       would be lost. No RTL change.
     - ``+test=lane_gating``: words offered every cycle across hold set and
       clear, with taken plus GATED_WORDS plus 3 equal to offered
   * - H5
     - A burst written into a held lane with no TX slot kept the gate open
       after the clear for as long as it waited, which the text, saying that a
       waiting burst "still finishes first", did not tell.
     - medium
     - The text states that such a burst keeps the gate open until it is sent
       in a TX slot, and that you give the lane its TX slots or stop the host
       before the clear. This is the 1.0 rule for a waiting burst, so no RTL
       change.
     - ``+test=lane_gating``: a burst written while held with no TX slot keeps
       the gate open after the clear, and leaves whole once a TX slot is
       written
   * - H6
     - GATE_HOLD and STATUS bits above ``LANES-1`` were not defined.
     - low
     - They read 0 and ignore writes.
     - ``+test=lane_gating`` writes all ones to GATE_HOLD and reads back the
       lane bits alone

Review of revision 2
--------------------

Revision 2 (Finfoot-SSC plan, section Revision 2) was reviewed in the same
way: one reviewer who had no part in the plan was given the requirements and
the plan with its new section, and worked cases through the change, the
common accesses first, then limits, errors and mode changes, then the
budgets. The first three rows were known from the plan's own derivation
before the review; the fourth came up while the section was written, and the
last two are the reviewer's.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The RTL's clock-gate wrapper is the kit's ICGx2, the only gate that the
       locked testbench models. On a macro clock pin (25 fF) it gives 117 ps
       of slew at TT and 188 ps at SS, against sign-off's 60 ps clock-pin
       limit, and 110 ps of delay at SS, a third of the insertion budget.
     - high
     - The layout gives every leaf gate ICGx8DC in LVT before placement and
       fixes it beside its macro's clock pin: 28 ps of slew at TT and 36 ps
       of delay at SS on that load. The RTL keeps ICGx2, so the testbench
       and the equivalence proof see the same function.
     - ``make clock-report``: slew at TT at every macro clock pin against
       60 ps and each leaf gate's delay at SS; sign-off ``clocks`` and
       ``electrical``
   * - G2
     - In the TX lanes the macro enable ``buffer_ce`` is decoded from
       registers in two or three gates, so the leaf gate's enable is not a
       register output, as it is in the RX lanes and the tables, and its
       setup is captured at the gate's clock, the gate's delay ahead of the
       flops'.
     - medium
     - The decode stays, because a register there would move every TX buffer
       access by a cycle. The budget leaves about 495 ps for the gates and
       the wire, and the eight TX leaf-gate enable slacks are reported by
       name.
     - ``make clock-report``, leaf-gate enable table; sign-off ``slack``
       (gating checks) in both modes
   * - G3
     - The tables' macros are enabled on 4 to 7% of the edges that reach
       them (1.5 to 2.5% of all cycles over a clocked share of 36.5%), so
       10.5 mW of the views' clock power is drawn with the enable low, and
       5.0 mW in the lane buffers.
     - medium
     - This is the change's reason: each macro's clock is gated by its own
       enable. The power goal of the revision-2 configuration asks for half
       the estimated saving.
     - sign-off ``power`` and ``goals`` on the workload, whole run of
       ``finfoot_ssc_rev2``
   * - G4
     - The regional gates' placement procedure ranks rows by their distance
       in y alone and takes the first row segment with a free site within
       400 sites. For the tables' west bank pairs that was the control
       column's segment, so four leaf gates landed 10 to 18 um from their
       clock pins, on the far side of the phase macro.
     - medium
     - Leaf gates take the free site nearest the point over every row
       segment, by distance in x and y. The regional gates keep their
       procedure, so the released layouts stay as they were.
     - ``make check-floorplan`` on revision 2: every leaf gate within 5 um
       of its macro's halo and clock pin
   * - G5
     - The leaf-gate step took any ICG that drives an SRAM clock pin. In
       releases 1.0 to 1.2 the macro clock pins hang on the regional gates'
       nets, so a rebuild of a released layout would have swapped the five
       regional gates to the leaf cell and moved them beside a macro,
       changing the trunk taps and every later DEF.
     - high
     - A leaf gate is a clock gate whose output drives SRAM clock pins and
       nothing else.
     - The final DEFs of releases 1.0, 1.1 and 1.2 rebuilt with the changed
       scripts, compared with those of the released scripts
   * - G6
     - The plan said that every run reports the eight TX leaf-gate enable
       slacks by name. The flow's stages name only the lane 3 regional gate
       and list the five worst enables.
     - low
     - The plan names the clock report, which ``make signoff`` runs on
       revision 2, as the place where they are reported.
     - ``make clock-report`` on revision 2

Review of the speed grade
-------------------------

The 1.5625 GHz speed grade (Finfoot-SSC plan, section Speed grade 1.5625 GHz)
was reviewed in the same way: one reviewer who had no part in the plan was
given the requirements and the plan with its new section, with the released
project to read as evidence. The reviewer recomputed as sound the slack
shifts from release 2.0's sign-off, the regional gate enable budget
(+35.7 ps), the power estimate (108.56 mW), the payload (88.7 Gb/s per
lane), the insertion as a share of the period, the beacon and APB reset
lengths at a 5:1 beacon ratio, the testbench's clocks, the beacon and APB
timing at 640 ps, and the SRAM views' least period (157 ps), and reported
one high and two low findings. Their IDs repeat those of the review of the
lane gate hold, so other documents name them speed grade H1 to H3.

A second reviewer, who had no part in the plan or the change, then worked
concrete cases through the plan's new section and the RTL patch: the
sustained workload first, then limits, errors and mode changes, then every
budget, which it recomputed without a fault. It reported three medium and
three low findings (H4 to H9), all fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - Release 1.0's worst path runs from ``host_rx_ready[3]`` to lane 3's
       ``host_rx_data_q`` (+12.9 ps), and 65 of the 76 endpoints under
       25 ps in release 1.2's flow are RX host registers fed by
       ``host_rx_ready``. The RX host already computes both outcomes, so
       the first planned fix removed one gate (about 20 ps) and left about
       -38 ps at 640 ps. The delay is the input's buffer tree to 86 loads.
     - high
     - ``host_rx_ready`` is registered alone at its pin, each RX host
       register is held as two registers (its next value if the word is
       taken and if it is not), and the registered ready selects between
       them after the registers, on the output paths (300 ps). The port
       behaves as before.
     - Trial placement at 640 ps with the host RX class's slack;
       ``make grade-test`` and ``make grade-lockstep``, which compares every
       output port with release 2.0 at every core edge
   * - H2
     - In the TX host, ``host_tx_ready_q``, the count, ``open_q``,
       ``fill_buffer_q``, ``write_close_q`` and the overlength event depend
       on both ``host_tx_valid`` and ``host_tx_last``, so one input passes
       two mux levels. The three hold buffers on ``host_tx_valid[1]`` (about
       90 ps at SS) stay, because hold at FF does not change with the
       period.
     - low
     - The next values are computed ahead for each value of the two inputs.
       The 300 ps budget carries the two mux levels, the wire from the north
       edge and the hold delay, with about 100 ps left by estimate, to be
       confirmed on the grade's placement.
     - Trial placement, then the grade's placement and sign-off slack of the
       host TX class
   * - H3
     - The interface and the integration notes give 711.111 ps, the core
       reset's 48 cycles as 34.1 ns and a functional-mode scan budget of
       0.213 ns. At 640 ps these are 30.72 ns, 0.72 ns over the three APB
       cycles (the testbench's shortest reset is 30.11 ns), and 0.192 ns.
       Nothing fails.
     - low
     - The 48-cycle minimum stays. The grade's figures stand beside release
       2.0's, with the margin stated.
     - Testbench reset runs at ``+period_ns=0.64`` (``make grade-test``)
   * - H4
     - The reset synchronizer built its copies of the second stage in every
       instance. The beacon and APB synchronizers each held one kept copy
       that drove nothing and was reset by their reset inputs, which the
       crossing entries do not list.
     - medium
     - The copies are built only where the instance asks for them (the core
       synchronizer, eight copies). Sign-off's crossings check then showed
       that a synchronizer's first stage may feed one flop only, so the
       copies take the second stage instead. The count of added registers is 87 a
       lane, 64 for the time of day and 8 reset copies.
     - Synthesis of the grade: no copy under ``u_bcn_reset`` or
       ``u_apb_reset``; sign-off's crossings check
   * - H5
     - The TX host selected its next state by indexing with
       ``{host_tx_valid, host_tx_last}``. In a four-state chip simulation
       where the host leaves ``host_tx_last`` unknown with valid low, or
       either input unknown during the core reset, the whole state and
       ``host_tx_ready`` went unknown and stayed so. Release 2.0 stays
       known in both cases.
     - medium
     - The selection is written with conditionals, so that equal options
       merge to a known value and every option is zero in reset.
     - ``make grade-test`` and ``make grade-lockstep`` for the function. No
       run drives ``host_tx_last`` unknown, so the case itself rests on the
       conditional operators' merge of equal options and is not simulated
   * - H6
     - The integration notes' scan figures (15,926 flops in 22 chains,
       longest chain 881 flops, a full load of 8.81 us) are release 2.0's.
       The grade adds 420 scan flops and 8 reset copies outside the chains,
       so a test program built from those figures loads the longest chains
       short.
     - medium
     - The notes give the grade's chain lengths and load time from its
       routed netlist.
     - ``make check-scan`` and ``make scan-shift`` on the grade's layout,
       which read the chains from its netlist
   * - H7
     - LATENCY_COMP counts core cycles, while the beacon path's delay is
       fixed in time. A value of 1,000 cycles set for 711 ns of path at
       1.40625 GHz leaves the time of day 111 cycles off at 1.5625 GHz.
     - low
     - The plan and the integration notes state that LATENCY_COMP must be
       calibrated again for the grade.
     - Documents only
   * - H8
     - The plan said that two classes fail in the trial, while its table
       shows the time-of-day class at +5.1 ps with no failing endpoint, and
       its delay breakdown for that path left about 45 ps, not 5.1 ps.
     - low
     - The text says the class came within 5.1 ps, with a breakdown that
       adds up to the measured path.
     - Run record "Speed grade trial"
   * - H9
     - The plan cited the run record "Speed grade trial" and a first
       layout's figures that no run record or row held.
     - low
     - Run record "Speed grade trial" with its rows in the run table.
     - Run record "Speed grade trial"
