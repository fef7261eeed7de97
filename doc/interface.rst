Finfoot-SSC interface
=====================

Finfoot-SSC is the slot-synchronization and guard-time controller of one
optical port of a time-slotted fabric endpoint. This guide gives what you see
at its ports and registers: the streams, the burst format on the SerDes lanes,
the beacon format, the register map and the outcome wherever two requests can
meet. The floorplan, clocking and budgets are in the plan (Finfoot-SSC plan).

Parameters
----------

=============== ======= =====================================================
Parameter       Default Meaning
=============== ======= =====================================================
``LANES``       4       Number of TX and RX lane pairs, 2 to 4.
``SCAN_CHAINS`` 22      Number of scan chains. Set from the flop count.
=============== ======= =====================================================

Lane buses are packed vectors. Lane ``i`` uses bits ``[64*i+63:64*i]`` of a
data bus, ``[10*i+9:10*i]`` of a peer bus and bit ``i`` of a one-bit-per-lane
signal.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

=============== === ======= ========================================================
Port            Dir Edge    Description
=============== === ======= ========================================================
``core_clk``    in  north   Core clock, 1.40625 GHz (711.111 ps), from the PLL.
                            1.5625 GHz (640.0 ps) in releases 3.0 to 3.2.
``core_rst_n``  in  west    Core reset, active low, asynchronous assertion.
``bcn_clk``     in  west    Beacon clock, 312.5 MHz, from the timing channel CDR.
``bcn_rst_n``   in  west    Beacon reset, active low, asynchronous assertion.
``apb_pclk``    in  west    APB clock, 100 MHz.
``apb_presetn`` in  west    APB reset, active low, asynchronous assertion.
=============== === ======= ========================================================

The three clocks are asynchronous to each other. Release 3.0, the 1.5625 GHz
speed grade, behaves at every port cycle for cycle as release 2.0, so every
rule in this guide that counts ``core_clk`` cycles holds for it as written.
Where a figure is also given in ns, release 3.0's is given beside it.
Release 3.1 is release 3.0 with the rules of Time of day for an unlocked
difference and of RX for the search as given here. Up to release 3.0, a
difference left when the block locks before slot cycle 247 is taken only in
locked steps, an RX lane finds one burst in a window, and a preamble that
starts fewer than 7 words after the previous CRC word is missed. Release
3.2 is release 3.1 in which a beacon with an error of 0 leaves no unlocked
difference, as Time of day gives. In release 3.1 such a beacon, received
while ``tod_locked`` is low, makes the next slot cycle 247 take the whole
difference even after a lock, so a slot can be skipped while locked.

Every output of the core domain changes only just after a rising edge of
``core_clk``, and every APB output just after a rising edge of ``apb_pclk``,
so you can sample each at the next rising edge of its clock. The exception is
a reset input falling, at which the ready and valid outputs of its domain fall
at once (see Stream handshakes).

Host streams (north edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== === ============= ==============================================
Port                Dir Width         Description
=================== === ============= ==============================================
``host_tx_data``    in  64 x LANES    Payload word of the burst to send.
``host_tx_peer``    in  10 x LANES    Destination peer, read with the first word.
``host_tx_last``    in  LANES         Last word of the burst.
``host_tx_valid``   in  LANES         Word valid.
``host_tx_ready``   out LANES         Lane takes a word.
``host_rx_data``    out 64 x LANES    Payload word of a received burst.
``host_rx_peer``    out 10 x LANES    Source peer of the burst, held for every word.
``host_rx_last``    out LANES         Last word of the burst.
``host_rx_valid``   out LANES         Word valid.
``host_rx_ready``   in  LANES         Host takes a word.
=================== === ============= ==============================================

SerDes streams (south edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== === ============= ==============================================
Port                Dir Width         Description
=================== === ============= ==============================================
``sd_tx_data``      out 64 x LANES    Line word, bit 0 first on the line.
``sd_tx_valid``     out LANES         Word carries burst bits.
``sd_tx_ready``     in  LANES         SerDes takes the word.
``sd_rx_data``      in  64 x LANES    Line word, bit 0 first on the line.
``sd_rx_valid``     in  LANES         SerDes offers a word.
``sd_rx_ready``     out LANES         Lane takes the word.
=================== === ============= ==============================================

Beacon (west edge, ``bcn_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== === ===== =========================================
Port            Dir Width Description
=============== === ===== =========================================
``bcn_data``    in  32    Beacon word.
``bcn_valid``   in  1     Word valid.
=============== === ===== =========================================

Configuration (west edge, ``apb_pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

APB3 slave: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[15:0]``, ``apb_pwdata[31:0]`` in, and ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr`` out. Addresses are byte addresses of 32-bit
registers, and ``apb_paddr[1:0]`` is ignored.

Time of day (west edge, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== === ===== ================================================
Port                  Dir Width Description
===================== === ===== ================================================
``tod_time``          out 64    Time of day in core cycles.
``tod_slot_strobe``   out 1     High for one cycle at cycle 0 of every slot.
``tod_locked``        out 1     The servo is locked to the beacons.
===================== === ===== ================================================

Test (west edge)
~~~~~~~~~~~~~~~~

=============== === ============ ==================================================
Port            Dir Width        Description
=============== === ============ ==================================================
``test_mode``   in  1            Holds every clock gate open and bypasses the reset
                                 synchronizers. Tie low in functional mode.
``scan_en``     in  1            Scan shift enable. Tie low in functional mode.
``scan_in``     in  SCAN_CHAINS  Scan chain inputs.
``scan_out``    out SCAN_CHAINS  Scan chain outputs. Low in the RTL, where the
                                 chains are not yet stitched.
=============== === ============ ==================================================

Stream handshakes
~~~~~~~~~~~~~~~~~

Every stream follows the valid and ready rule: a word moves at a rising edge of
``core_clk`` where both are high. Valid never waits for ready. Once a valid
output is high, it stays high and its word stays unchanged until the word
moves. The host may lower ``host_tx_valid``, or change its word, before the
word moves. The SerDes TX stream is the exception: ``sd_tx_ready`` must be
high on every word with ``sd_tx_valid``, and a refused word aborts the burst
(see TX lane framer). While a domain's reset input is low, every ready and
valid output of that domain is low in the same cycle, so no port accepts a
transfer.

Slot grid
---------

Every endpoint of the fabric transmits into a grid of 256-cycle slots. The
block counts the grid in a 64-bit grid time whose low 8 bits are the cycle in
the slot (the slot cycle) and whose upper bits are the slot number. The grid
time follows ``tod_time`` (see Time of day). A slot schedule has 64 slots,
and slot ``n`` uses calendar entry ``n mod 64``.

A word is *at slot cycle c* on a SerDes port when it is on the port during
cycle ``c``, that is, after the edge that starts cycle ``c`` of the grid and
before the next. Bit ``b`` of the word at slot cycle ``c`` has stream position
``64*c + b`` in that slot.

Burst format
~~~~~~~~~~~~

A burst is a sequence of 64-bit words. The lengths come from the FRAME
register.

============= ================ ===============================================
Part          Words (default)  Content
============= ================ ===============================================
guard         ``G`` (16)       No burst bits. ``sd_tx_valid`` low.
lock idle     ``L`` (4)        ``64'hAAAA_AAAA_AAAA_AAAA``, for CDR lock.
preamble      ``P`` (1)        ``64'h0F21_DDB6_6CAD_4A26``, repeated P times.
header 0      1                See below.
header 1      1                Launch grid time, 64 bits.
payload       ``N`` (1 to 227) The host's words, in order.
CRC           1                ``{32'h0, CRC-32}`` over header 0, header 1
                               and the payload.
spill         1                The aligner's last partial word.
reserve       ``R`` (4)        Unused. Absorbs a slot shortened by a correction.
============= ================ ===============================================

At the defaults, ``G + L + P + 2 + 1 + 1 + R`` is 29 words, so a slot carries
up to 227 payload words. You must keep
``G + L + P + 4 + R + PAYLOAD_MAX`` at or below 256 and ``2*G + L + 2`` at or
below 255 when you change FRAME or SERVO.CLAMP, and ``L`` at 1 or more.

Header 0:

======== ================================================================
Bits     Field
======== ================================================================
[9:0]    Source peer (CONTROL.OWN_PEER of the sender).
[19:10]  Destination peer.
[27:20]  Payload length ``N`` in words, 1 to PAYLOAD_MAX.
[31:28]  Zero.
[47:32]  Applied advance ``s`` in bits, signed.
[63:48]  Returned skew: the sender's measured skew *from* the destination,
         in bits, signed.
======== ================================================================

Header 1 holds the launch grid time: the sender's grid time of slot cycle
``G + L`` of its TX slot, where the preamble would start with no advance.

The CRC-32 is that of IEEE 802.3 (polynomial ``04C11DB7``, reflected, initial
value and final XOR ``FFFFFFFF``), taken over the bytes of each word from byte
0 (bits [7:0]) to byte 7, so its check value over the ASCII bytes
``123456789`` is ``CBF43926``. A CRC word whose upper 32 bits are not zero
counts as a bad CRC.

TX: skew and advance
~~~~~~~~~~~~~~~~~~~~

Each burst leaves ``s`` bits early, where ``s`` is the advance to its
destination from the peer table, clamped to ``0 .. 64*G``. A clamp
increments TX_ERRORS.SKEW_CLAMPS. With ``n = ceil(s/64)``, the framer shrinks
the guard to ``G - n`` words, and the aligner delays the burst by
``64*n - s`` bits. The first preamble bit is then at stream position
``64*(G+L) - s``. Delay bits ahead of the first lock-idle bit and after the
CRC are zero. ``sd_tx_valid`` is high on every word that carries a burst bit
(lock idle to CRC, plus the spill word when the delay is not zero), and
``sd_tx_data`` is zero while it is low.

RX: arrival offset and stored values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An RX lane searches its input for the preamble at every bit offset, from slot
cycle 0 of an RX slot up to a preamble that starts in slot cycle
``2*G + L + 1``, and finds every burst in that window. Words that the SerDes
offers with ``sd_rx_valid`` low count as zero words. The preamble that starts at stream
position ``p`` has the arrival offset ``a = p - 64*(G+L)`` bits. From the
first preamble word, the lane counts ``P`` preamble words, the two header
words, ``N`` payload words and the CRC word.

After a good CRC-32, for a burst whose destination is OWN_PEER, the lane
writes the source's table entry:

- the measured skew ``a + s`` (``s`` from header 0), clamped to ``0 .. 64*G``,
  with a clamp counted in RX_STATUS.SKEW_CLAMPS;
- the advance to the source, which is header 0's returned skew, as sent;
- the link latency, the local grid time of the slot cycle that holds the
  first preamble bit less header 1, of which LATENCY holds the low 32 bits.

The lane writes the entry only if ``tod_locked`` was high from the fourth
cycle after the word that holds the first preamble bit was on ``sd_rx_data``
to the eighth cycle after the CRC word was; otherwise the entry keeps its old
value. A burst with a payload length of 0 or above PAYLOAD_MAX, a bad
CRC-32, or another destination is discarded whole and its buffer is freed. No
word of it reaches the host. The checks are made in that order, and the first
that fails decides the counter: RX_ERRORS.CRC_ERRORS for a bad length or CRC,
RX_STATUS.MISADDRESSED for another destination. SKEW_CLAMPS counts only a
clamp of an entry that is written.

The link latency counts from the nominal launch, so it does not include the
sender's advance: once the advance equals the path's skew, the latency falls
by about ``s/64`` cycles.

A word counts as received only when ``sd_rx_valid`` and ``sd_rx_ready`` are
both high. After a burst, the lane finds a preamble whose first bit lies in
the third word after the burst's CRC word or later, and misses one that
starts in the first or second word after it. A bad length is decided at
header 0, and the lane then finds a preamble whose first bit lies in the
fifth word after header 0 or later. At one burst per slot, with every burst
no later than its nominal place and at most ``G`` words early, consecutive
bursts are at least ``L + 2`` words apart, so none is missed. Each lane holds one table write in service and one
waiting; a third that falls due meanwhile is lost, which needs three checked
bursts within about 265 cycles.

Because the sender's header returns the skew that it measured from you, and
you store it as your advance to that sender, both directions of a link settle
after one exchange each way, even when the two fibres differ.

TX lane framer
--------------

The host writes a burst into a free buffer of the lane: the first word with
``host_tx_peer``, and ``host_tx_last`` on the last. A burst has 1 to
PAYLOAD_MAX words. A burst whose PAYLOAD_MAX-th word comes without
``host_tx_last`` is closed at that word and counted in TX_STATUS.OVERLENGTH,
and the next word starts a new burst to the peer on ``host_tx_peer`` with it.
``host_tx_ready`` is high while the lane is open and a buffer can take a
word.

At slot cycle 0 of slot ``k``, if the calendar has a TX burst in slot
``k+1``, ``tod_locked`` is high and a buffer holds a burst whose first word
is written, the lane takes the oldest such burst for slot ``k+1`` and reads
its destination's table entry. If that burst is complete at slot cycle 248
of slot ``k``, it is sent in slot ``k+1``; otherwise slot ``k+1`` carries
nothing and the burst waits for the next TX slot. Bursts leave in the order in
which the host wrote them. The buffer is freed after its last payload word is
read. A first word counts as written at slot cycle 0 if it moved at the edge
that starts slot cycle 255 of the slot before, and a burst counts as complete
if its last word moved by the edge that starts the last cycle before slot
cycle 248: slot cycle 247, slot cycle ``247 - d`` in a slot that a locked step
shortens by ``d`` cycles, or the last of the cycles that hold slot cycle 247 in
a slot that a step lengthens. The table entry must arrive at least 4 cycles
before slot cycle 248, or the slot carries nothing. TX_ERRORS.SKEW_CLAMPS
counts once for each burst started with a clamped advance. TX_STATUS.SENT
counts a burst when its last word leaves with ``sd_tx_ready`` high. A change
of FRAME reaches the lanes 2 to 3 cycles later, so you must not change it
while bursts are scheduled.

``sd_tx_ready`` must be high on every word with ``sd_tx_valid``. If it is low
on such a word, the lane aborts the burst: ``sd_tx_valid`` stays low from the
next word to the end of the slot, the buffer is freed, and TX_ERRORS.ABORTS
counts it. A refused last word also counts as an abort.

RX lane
-------

``sd_rx_ready`` is high while the lane is open. The lane takes a burst into a
free buffer. If both buffers are in use when a preamble is found, or when the
previous burst's result is decided if that comes later, it drops the whole
burst and counts RX_ERRORS.DROPPED. A buffer is in use until the lane has read
its burst's last word out for the host, up to 5 words before the host takes
it. A burst with a good CRC-32 is
released to the host. Released bursts are read out on ``host_rx_*`` in the
order of arrival, one at a time, each with the source peer on
``host_rx_peer`` and ``host_rx_last`` on its last word. The host may hold
``host_rx_ready`` low for any time.

Clock gates
-----------

Each lane's TX and RX share one regional clock gate. It is open in slot
``k`` if the lane's calendar has a TX or RX burst in slot ``k``, ``k+1`` or
``k+2``, if a TX buffer holds an unsent or partly written burst, while a TX
burst is still on the line, if an RX buffer holds words that the host has not
taken, if ``host_tx_valid`` is high while a TX buffer is free, or while the
core reset is active. A burst that has started therefore leaves whole, even
if its calendar entry is cleared after the TX decision. Before the gate
closes, the lane lowers ``host_tx_ready``, ``host_rx_valid``,
``sd_tx_valid`` and ``sd_rx_ready``. While the gate is closed these outputs
stay low, and words offered on ``sd_rx_valid`` are not taken and are counted
in RX_STATUS.GATED_WORDS. Words refused while the gate is still or already
open, with ``sd_rx_ready`` low, are counted nowhere: the 2 cycles after a
reopen, and the cycles from the fall of the outputs to the fall of the enable
before a close, 1 when the lane is quiet. So the words that a SerDes offers
across one open and close of a quiet lane are those it saw taken, those in
GATED_WORDS and 3 more. The outputs rise again no earlier than the second
edge after the gate reopens.

From release 1.1, GATE_HOLD keeps a lane's gate open for link bring-up,
when a lane must stay clocked with an empty calendar. While bit ``i`` of
GATE_HOLD is set, lane ``i``'s gate stays open as it would for a burst in
every slot: the hold is one more open request of the lane, beside the
calendar, the buffers and the host. The enable rises at the first edge of
``core_clk`` after the bit is set in the core, STATUS bit ``[8+i]`` reads 1,
and the tables-and-servo gate follows as for any open lane gate. The hold
changes nothing else, and the calendar alone decides when a burst is sent or
searched for. An open lane with no burst scheduled takes every word that the
SerDes offers (``sd_rx_ready`` is high), so the SerDes sees each word
accepted and can count it. The lane searches such words for no preamble and
stores none of them. Its ``sd_tx_valid`` stays low, and ``host_tx_ready``
follows the buffers as in any open lane.

When the bit is cleared, the hold's request ends at once. If nothing else
keeps the gate open, the lane lowers its outputs and the enable falls
within 4 ``core_clk`` cycles of the clear. Both happen before the
write completes on the APB side, so a STATUS read after the write shows the
gate closed. A burst on the line finishes first. A burst waiting in a TX
buffer keeps the gate open until it is sent in a TX slot of the calendar, so
give the lane its TX slots, or keep the host from writing, before you clear
the bit.

The tables-and-servo gate is open while any lane gate is open, from the
beacon's sync word until the servo has applied its correction, while an APB
access to the tables is pending, while the tables are cleared, and while the
core reset is active.

Beacons, time of day and servo
------------------------------

Beacon format
~~~~~~~~~~~~~

A beacon is four words with ``bcn_valid`` high. Words with ``bcn_valid`` low
between them are skipped.

==== =================================================================
Word Content
==== =================================================================
0    Sync word ``32'hB5C3_A6F1``.
1    Timestamp ``T[63:32]``.
2    Timestamp ``T[31:0]``.
3    ``[31:16]`` slot number, which must equal ``T[23:8]``;
     ``[15:0]`` CRC-16 over words 1, 2 and word 3's bits [31:16].
==== =================================================================

The CRC-16 is CRC-16/CCITT-FALSE (polynomial ``1021``, initial value
``FFFF``, not reflected, no final XOR) over the ten bytes from the most
significant byte of word 1 down to the low byte of the slot number. Its check
value over ``123456789`` is ``29B1``.

While no beacon is in progress, the receiver waits for a valid word equal to
the sync word and ignores every other word. A beacon with a bad CRC-16 or a
slot number that does not match is dropped and counted in
BEACON_ERRORS.BAD. A good beacon is held and passed to the core. A good
beacon that completes while the previous one is still held is dropped and
counted in BEACON_ERRORS.OVERRUNS.

Time of day
~~~~~~~~~~~

``tod_time`` counts core cycles and moves by one each cycle. A correction
``c`` from the servo makes ``tod_time`` move by ``1 + c`` in one cycle.

The grid time follows ``tod_time`` in steps taken at slot cycle 247. While
``tod_locked`` is high, the grid takes the difference in locked steps of at
most SERVO.CLAMP cycles a slot, and the rest in later slots. How many cycles
a slot takes, from 0 to SERVO.CLAMP, is free. A locked step that shortens a
slot by ``d`` cycles is planned at slot cycle 248 of the slot before, so a
correction that arrives later waits one slot, and it jumps from slot cycle
``247 - d`` to 248. A planned shortening is taken even if the block unlocks
before it, and the unlocked difference then waits for the next slot cycle
247. A locked lengthening holds slot cycle 247 while the difference is
negative, for at most SERVO.CLAMP cycles. The reserve ``R`` at the slot's end
is SERVO.CLAMP words, so a slot shortened by a locked step never makes two
bursts overlap on the line.

A correction that ``tod_time`` shows while ``tod_locked`` is low leaves an
unlocked difference. A beacon whose error is 0 shows no correction, so it
leaves none. A beacon that changes ``tod_locked`` changes it two cycles
before ``tod_time`` shows its correction, so the correction of the beacon that
unlocks the block is unlocked and that of the beacon that locks it is not.
The grid takes the whole difference, modulo ``2**64``, at the next slot cycle
247, even if the block has locked since: the slot number jumps and that slot
is lengthened by 0 to 255 cycles. A correction that ``tod_time`` shows by slot
cycle 246 is taken at that slot's cycle 247, and a later one at the next
slot's. Until then the grid
plans no locked shortening and holds no locked lengthening, but a shortening
planned before takes its slot. While ``tod_locked`` is low at slot cycle 247,
the grid takes the whole difference in the same way.

During the core reset ``tod_time`` and the grid time are 0 and
``tod_slot_strobe`` is high, so the first cycle after the reset is slot
cycle 0. Slot events (``tod_slot_strobe``, calendars, buffer swaps, the TX
pipeline start at slot cycle 248 and the RX search) follow the grid time, not
``tod_time``.

Servo
~~~~~

When a beacon's record leaves the crossing, the servo samples the value that
``tod_time`` shows in that cycle (``t``) and forms the phase error
``e = T + LATENCY_COMP - t``.

- While unlocked, the correction is ``e`` and the integral is cleared.
- While locked, the integral ``I`` (signed 32-bit, saturating) becomes
  ``I + e``, and the correction is ``(e >>> KP) + (I >>> KI)`` (the second
  term only if SERVO.I_ENABLE is 1), clamped to ``+-CLAMP``.

The block becomes locked after LOCK.COUNT beacons in a row with ``|e|`` at or
below LOCK.ENTER, and unlocked on a beacon with ``|e|`` above LOCK.EXIT. The
first beacon after a core reset always sets the time (``|e|`` is taken as
above LOCK.ENTER unless it is 0). The PI terms apply only to a beacon that
finds the block locked and leaves it locked; the beacon that locks it and the
beacon that unlocks it apply ``e`` in full and clear the integral. A
LOCK.COUNT of 0 acts as 1. A beacon held
through a core reset may be taken after it; its timestamp is then late by the
time it was held, and the next beacon corrects the time. From the capture cycle to the first cycle in
which ``tod_time`` shows the corrected value, at most 10 core cycles pass.
SERVO_ERROR holds the last ``e``, saturated to 32 bits.

Peer tables
-----------

Each of the 1,024 peers has two 32-bit entries, held in eight 256x32 macros,
banked by ``peer[9:8]``.

======= ====================================================================
Entry   Content
======= ====================================================================
PHASE   ``[15:0]`` skew measured from the peer, ``[31:16]`` advance to the
        peer, both in bits and signed.
LATENCY Link latency from the peer, in core cycles, signed, low 32 bits.
======= ====================================================================

After a core reset the block clears every entry to zero, which takes 256
cycles. STATUS.TABLES_READY is low meanwhile, and table accesses wait.

Each bank serves one request a cycle, chosen by a round-robin arbiter among
the TX reads of every lane, the RX writes of every lane and the APB access.
Every request is granted within ``2*LANES + 1`` cycles once the tables are
ready, and completes 3 cycles after its grant. An APB access to the tables
completes within 16 core cycles of reaching the core once STATUS.TABLES_READY
is high. Requests that meet in one bank are served one after the other in
the arbiter's order, which is free, so only the bound above holds for each.
Requests to one entry in one cycle each complete as if alone in
that order: a read returns the whole old or the whole new entry, and of two
writes one is kept whole. PHASE and LATENCY of one peer are written together
by an RX lane.

Registers
---------

APB accesses cross into the core, so each takes several APB cycles. An
access to an address outside the map also ends with ``apb_pslverr`` and has
no effect. Every other access ends with ``apb_pslverr`` low, whatever the
access before it. Writes to read-only registers are ignored. A reset of the
APB domain alone loses only the access in flight; a write in flight may or
may not take effect.

The APB side sees the core reset through two synchronizers: the core's own
two-stage reset synchronizer on ``core_clk``, then a two-stage synchronizer on
``apb_pclk`` in the bridge. Either first stage may resolve one edge late, and
the bridge decides an access from its synchronizer's output two edges after
the setup phase (``apb_psel`` high at a rising edge of ``apb_pclk``). The
outcome therefore follows from the setup edge:

- An access set up while ``core_rst_n`` is low ends with ``apb_pslverr``,
  reads zero and has no effect.
- An access set up at the second rising edge of ``apb_pclk`` after the third
  rising edge of ``core_clk`` that follows the rise of ``core_rst_n``, or
  later, completes normally. For the APB side, the core reset ends at that
  edge.
- An access set up between the two may end either way. If it ends with
  ``apb_pslverr``, it has no effect.

An access in flight when a core reset starts may end either way too.
``apb_prdata`` is unknown until the first access completes. Counters are 16
bits, saturate, and are cleared by the core reset only. A calendar entry takes
effect for the next slot if it is written before slot cycle 253; one written
in slot cycles 253 to 255 may take effect a schedule cycle later. STATUS bits
[11:8] show each lane gate's enable. GATE_HOLD bits ``[31:LANES]`` and STATUS
bits ``[11:8+LANES]`` read 0, and writes to them are ignored. So do the bits
of every read-write register that the table does not list. A CALENDAR read
returns the value last written. To a lane whose gate is closed, write an
entry two slots ahead. An entry written in the slot before takes the lane's
words from slot cycle 2 of its slot. A write to CONTROL, SERVO, LOCK or
LATENCY_COMP reaches the lanes and the servo a few cycles after it reaches
the core, so you must not change one while a burst or beacon that uses it is
in flight.

=========================== ============= ====== ===========================================
Address                     Name          Access Fields (reset value)
=========================== ============= ====== ===========================================
``0x0000``                  ID            RO     ``[31:16]`` ``16'h55C5``, ``[15:8]`` LANES,
                                                 ``[7:0]`` ``8'h02`` (``8'h01`` in
                                                 release 1.0)
``0x0004``                  CONTROL       RW     ``[9:0]`` OWN_PEER (0)
``0x0008``                  FRAME         RW     ``[7:0]`` G (16), ``[15:8]`` L (4),
                                                 ``[19:16]`` P (1), ``[31:24]``
                                                 PAYLOAD_MAX (227)
``0x000C``                  SERVO         RW     ``[4:0]`` KP (1), ``[12:8]`` KI (6),
                                                 ``[15]`` I_ENABLE (1), ``[23:16]``
                                                 CLAMP (4)
``0x0010``                  LOCK          RW     ``[7:0]`` ENTER (2), ``[15:8]`` EXIT (32),
                                                 ``[19:16]`` COUNT (4)
``0x0014``                  LATENCY_COMP  RW     ``[31:0]`` signed cycles (0)
``0x0018``                  STATUS        RO     ``[0]`` locked, ``[1]`` TABLES_READY,
                                                 ``[11:8]`` lane gate open
``0x001C``                  BEACON_ERRORS RO     ``[15:0]`` BAD, ``[31:16]`` OVERRUNS
``0x0020``                  SERVO_ERROR   RO     ``[31:0]`` last phase error ``e``
``0x0024``                  GATE_HOLD     RW     ``[LANES-1:0]`` HOLD, one bit a lane (0);
                                                 from release 1.1, unmapped before
``0x0040 + 0x10*i``         RX_ERRORS     RO     ``[15:0]`` CRC_ERRORS, ``[31:16]`` DROPPED
``0x0044 + 0x10*i``         RX_STATUS     RO     ``[15:0]`` GATED_WORDS, ``[23:16]``
                                                 SKEW_CLAMPS, ``[31:24]`` MISADDRESSED
``0x0048 + 0x10*i``         TX_ERRORS     RO     ``[15:0]`` ABORTS, ``[31:16]`` SKEW_CLAMPS
``0x004C + 0x10*i``         TX_STATUS     RO     ``[15:0]`` SENT, ``[31:16]`` OVERLENGTH
``0x1000 + 0x100*i + 4*k``  CALENDAR      RW     ``[0]`` TX, ``[1]`` RX in schedule slot
                                                 ``k`` of lane ``i`` (0)
``0x8000 + 8*p``            PHASE         RW     peer ``p``'s PHASE entry
``0x8004 + 8*p``            LATENCY       RW     peer ``p``'s LATENCY entry
=========================== ============= ====== ===========================================

The 8-bit fields RX_STATUS.SKEW_CLAMPS and MISADDRESSED saturate at 255.

Resets
------

Each reset clears its own domain alone.

=============== ============================== =====================================
Reset           Minimum length                 What it clears
=============== ============================== =====================================
``core_rst_n``  48 ``core_clk`` cycles         Every core register: ToD, servo, lock,
                (34.1 ns, over three APB       grid, calendars, gate control, lanes,
                cycles). At 1.5625 GHz they    buffers' state, registers and counters.
                last 30.72 ns, 0.72 ns over    The tables are cleared after it ends.
                three APB cycles.
``bcn_rst_n``   4 ``bcn_clk`` cycles           The beacon receiver and its held record.
``apb_presetn`` 4 ``apb_pclk`` cycles          The APB bridge and the access in flight.
=============== ============================== =====================================

A core reset ends every burst in flight, on both sides, and the host must
offer its burst again. A beacon reset drops the beacon being received and the
held one; the core takes no record from it. An APB access in the first cycle
after any reset ends completes normally. For the core reset, that cycle is the
edge that Registers gives for the APB side. The core reset also clears
GATE_HOLD, so every held gate closes under the normal rule after it.
