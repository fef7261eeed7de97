# Two endpoints at the slot level

from dataclasses import dataclass

from .frame import (DEFAULT_FRAME, SLOT_BITS, SLOT_CYCLES, pack_bits,
                    shift_bits, unpack_bits)
from .rx import RETURNED_SKEW_RULE, PeerEntry, RxLane
from .sequencer import SlotSequencer
from .tx import STREAM_WORDS, tx_slot


@dataclass(frozen=True)
class Fibre:
    """One direction of a link, as a delay in bits from line to line."""
    delay: int


class Endpoint:
    """One block with one lane pair, its peer table and its grid phase.

    `grid_offset` is how many bits later than a common reference this
    endpoint's slot grid starts.
    """

    def __init__(self, own_peer, grid_offset=0, frame=DEFAULT_FRAME,
                 rule=RETURNED_SKEW_RULE):
        self.own_peer = own_peer
        self.grid_offset = grid_offset
        self.frame = frame
        self.table = {}
        self.rx = RxLane(frame, own_peer, rule)
        self.tx_counters = {"aborts": 0, "skew_clamps": 0, "sent": 0}

    def entry(self, peer):
        return self.table.get(peer, PeerEntry())

    def send(self, destination, payload, slot, sd_tx_ready=None):
        entry = self.entry(destination)
        tx = tx_slot(self.frame, self.own_peer, destination, payload,
                     entry.advance_to, entry.skew_from, slot * SLOT_CYCLES,
                     sd_tx_ready=sd_tx_ready)
        if tx.skew_clamped:
            self.tx_counters["skew_clamps"] += 1
        if tx.aborted:
            self.tx_counters["aborts"] += 1
        else:
            self.tx_counters["sent"] += 1
        return tx

    def receive(self, words, slot, locked=None):
        return self.rx.receive_slot(words, slot * SLOT_CYCLES, self.table, locked=locked)


def arrival_slot(sender, receiver, fibre, slot):
    """Receiver's slot nearest to the arrival of the sender's slot `slot`."""
    lag = fibre.delay + sender.grid_offset - receiver.grid_offset
    return slot + (lag + SLOT_BITS // 2) // SLOT_BITS


def path_skew(sender, receiver, fibre, slot=0):
    """Bits by which a burst sent with no advance lands after nominal."""
    lag = fibre.delay + sender.grid_offset - receiver.grid_offset
    return lag - SLOT_BITS * (arrival_slot(sender, receiver, fibre, slot) - slot)


def carry(tx, sender, receiver, fibre, slot):
    """Receiver's RX slot number and the words it sees from slot cycle 0."""
    shift = path_skew(sender, receiver, fibre, slot)
    words = unpack_bits(shift_bits(pack_bits(tx.line()), shift), STREAM_WORDS)
    return arrival_slot(sender, receiver, fibre, slot), words


def transfer(sender, receiver, fibre, slot, payload, locked=None, sd_tx_ready=None):
    """Send one burst from `sender` in `slot` and receive it."""
    tx = sender.send(receiver.own_peer, payload, slot, sd_tx_ready=sd_tx_ready)
    rx_slot, words = carry(tx, sender, receiver, fibre, slot)
    burst = receiver.receive(words, rx_slot, locked=locked)
    return tx, burst


def slot_starts(frame, corrections, slots):
    """Core cycle at which each slot starts, with corrections by cycle."""
    sequencer = SlotSequencer(frame.servo_clamp)
    starts = {0: 0}
    cycle = 0
    while len(starts) <= slots:
        _, grid = sequencer.cycle(corrections.get(cycle, 0))
        cycle += 1
        if grid % SLOT_CYCLES == 0:
            starts[grid // SLOT_CYCLES] = cycle
    return starts


def valid_cycles(frame, start, payload_length, table_advance):
    """Core cycles with sd_tx_valid high for a burst whose slot starts at `start`."""
    payload = [index + 1 for index in range(payload_length)]
    tx = tx_slot(frame, 1, 2, payload, table_advance, 0, 0)
    return {start + cycle for cycle, valid in enumerate(tx.valid) if valid}
