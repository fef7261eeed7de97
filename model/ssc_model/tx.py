# TX lane framer

from dataclasses import dataclass

from .frame import (WORD_BITS, Header, burst_words, clamp, pack_bits,
                    unpack_bits)

STREAM_WORDS = 260


@dataclass
class TxSlot:
    words: list
    valid: list
    ready: list
    header: Header
    advance: int
    skew_clamped: bool
    aborted: bool

    def line(self):
        """Words that the SerDes took, with zero where it took none."""
        return [word if valid and ready else 0
                for word, valid, ready in zip(self.words, self.valid, self.ready)]


def skew_split(advance):
    """Guard words to drop and aligner delay in bits for an advance of s bits."""
    shrink = -(-advance // WORD_BITS)
    delay = WORD_BITS * shrink - advance
    return shrink, delay


def applied_advance(frame, table_advance):
    advance = clamp(table_advance, 0, frame.max_skew)
    return advance, advance != table_advance


def tx_slot(frame, source, destination, payload, table_advance, returned_skew,
            slot_time, sd_tx_ready=None, count=STREAM_WORDS):
    """SerDes words of one TX slot from slot cycle 0, with their valid flags."""
    if not 1 <= len(payload) <= frame.payload_max:
        raise ValueError("payload length %d out of range" % len(payload))
    advance, skew_clamped = applied_advance(frame, table_advance)
    header = Header(source=source, destination=destination,
                    length=len(payload), advance=advance,
                    returned_skew=returned_skew,
                    launch_time=slot_time + frame.guard + frame.lock_idle)
    burst = burst_words(frame, header, payload)

    # Place the first lock-idle bit s bits ahead of the guard's end
    shrink, delay = skew_split(advance)
    start = WORD_BITS * (frame.guard - shrink) + delay
    words = unpack_bits(pack_bits(burst) << start, count)
    first = start // WORD_BITS
    last = (start + WORD_BITS * len(burst) - 1) // WORD_BITS
    valid = [first <= cycle <= last for cycle in range(count)]

    # Abort on the first valid word that the SerDes refuses
    ready = list(sd_tx_ready) if sd_tx_ready is not None else [True] * count
    aborted = False
    for cycle in range(count):
        if aborted:
            words[cycle] = 0
            valid[cycle] = False
        elif valid[cycle] and not ready[cycle]:
            aborted = True

    return TxSlot(words=words, valid=valid, ready=ready, header=header,
                  advance=advance, skew_clamped=skew_clamped, aborted=aborted)


def split_host_bursts(frame, host_words):
    """Cut (data, last) host words into bursts, as the lane does at PAYLOAD_MAX."""
    bursts = []
    current = []
    overlength = 0
    for data, last in host_words:
        current.append(data)

        # Close a burst at PAYLOAD_MAX words, counting it if it has no last
        if last or len(current) == frame.payload_max:
            if not last:
                overlength += 1
            bursts.append(current)
            current = []
    return bursts, current, overlength
