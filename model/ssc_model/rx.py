# RX lane

from dataclasses import dataclass, field

from .frame import (PREAMBLE_WORD, WORD_BITS, WORD_MASK, clamp, pack_bits,
                    parse_header, crc_word, to_signed, to_unsigned,
                    unpack_bits)

GOOD = "good"
BAD_CRC = "bad_crc"
BAD_LENGTH = "bad_length"
MISADDRESSED = "misaddressed"
NOT_FOUND = "not_found"
DROPPED = "dropped"

# Store rules for the advance to the source
RETURNED_SKEW_RULE = "returned"
MEASURED_SKEW_RULE = "measured"


@dataclass
class PeerEntry:
    skew_from: int = 0
    advance_to: int = 0
    latency: int = 0

    def phase_word(self):
        return to_unsigned(self.skew_from, 16) | to_unsigned(self.advance_to, 16) << 16

    def latency_word(self):
        return to_unsigned(self.latency, 32)


@dataclass
class RxBurst:
    verdict: str
    found_cycle: int = None
    position: int = None
    arrival: int = None
    header: object = None
    payload: list = field(default_factory=list)
    check_cycle: int = None
    write: bool = False
    entry: PeerEntry = None
    skew_clamped: bool = False


def find_preamble(frame, words, first_cycle=1):
    """Slot cycle and stream position of the first preamble, or None."""
    last_cycle = min(frame.search_last_cycle, len(words) - 1)
    for cycle in range(first_cycle, last_cycle + 1):
        window = words[cycle - 1] | words[cycle] << WORD_BITS
        for offset in range(WORD_BITS):
            if (window >> offset) & WORD_MASK == PREAMBLE_WORD:
                return cycle, WORD_BITS * (cycle - 1) + offset
    return None


def aligned_words(words, position, count):
    return unpack_bits(pack_bits(words) >> position, count)


def stored_entry(frame, arrival, header, rule, slot_time, position):
    """Table entry of the source, and whether the skew was clamped."""
    measured = arrival + header.advance
    skew = clamp(measured, 0, frame.max_skew)
    if rule == RETURNED_SKEW_RULE:
        advance = header.returned_skew
    else:
        advance = skew
    latency = to_signed(slot_time + position // WORD_BITS - header.launch_time, 32)
    return PeerEntry(skew_from=skew, advance_to=advance, latency=latency), skew != measured


def receive_burst(frame, words, own_peer, slot_time, valid=None, locked=None,
                  rule=RETURNED_SKEW_RULE, first_cycle=1):
    """Search, parse and check one burst of an RX slot."""
    if valid is not None:
        words = [word if flag else 0 for word, flag in zip(words, valid)]
    found = find_preamble(frame, words, first_cycle)
    if found is None:
        return RxBurst(verdict=NOT_FOUND)
    found_cycle, position = found
    arrival = position - frame.nominal_preamble_position

    # Parse the header after the preamble words
    header_index = frame.preamble
    header0, header1 = aligned_words(words, position, header_index + 2)[header_index:]
    header = parse_header(header0, header1)
    burst = RxBurst(verdict=GOOD, found_cycle=found_cycle, position=position,
                    arrival=arrival, header=header)
    if not 1 <= header.length <= frame.payload_max:
        burst.verdict = BAD_LENGTH
        burst.check_cycle = found_cycle + header_index
        return burst

    # Check the CRC word at header plus length
    count = header_index + 2 + header.length + 1
    aligned = aligned_words(words, position, count)
    payload = aligned[header_index + 2:-1]
    burst.check_cycle = found_cycle + count - 1
    if aligned[-1] != crc_word(header, payload):
        burst.verdict = BAD_CRC
        return burst
    if header.destination != own_peer:
        burst.verdict = MISADDRESSED
        return burst
    burst.payload = payload

    # Write the entry only if locked from the preamble to the CRC check
    burst.entry, burst.skew_clamped = stored_entry(frame, arrival, header, rule,
                                                   slot_time, position)
    if locked is None:
        burst.write = True
    else:
        burst.write = all(locked[found_cycle:burst.check_cycle + 1])
    return burst


class RxLane:
    """One RX lane with its two buffers, counters and the host readout."""

    def __init__(self, frame, own_peer, rule=RETURNED_SKEW_RULE):
        self.frame = frame
        self.own_peer = own_peer
        self.rule = rule
        self.held = []
        self.read_index = 0
        self.counters = {"crc_errors": 0, "dropped": 0, "skew_clamps": 0,
                         "misaddressed": 0}

    def sd_rx_ready(self):
        # Stay ready with both buffers busy so that the SerDes words never shift
        return True

    def receive_slot(self, words, slot_time, table, valid=None, locked=None):
        found = find_preamble(self.frame, words)
        if found is None:
            return RxBurst(verdict=NOT_FOUND)

        # Drop the whole burst when no buffer is free
        if len(self.held) == 2:
            self.counters["dropped"] += 1
            return RxBurst(verdict=DROPPED, found_cycle=found[0], position=found[1])

        burst = receive_burst(self.frame, words, self.own_peer, slot_time,
                              valid=valid, locked=locked, rule=self.rule)
        if burst.verdict in (BAD_CRC, BAD_LENGTH):
            self.counters["crc_errors"] += 1
        elif burst.verdict == MISADDRESSED:
            self.counters["misaddressed"] += 1
        elif burst.verdict == GOOD:
            self.held.append(burst)
            if burst.write:
                table[burst.header.source] = burst.entry
                if burst.skew_clamped:
                    self.counters["skew_clamps"] += 1
        return burst

    def host_read(self, limit):
        """Up to `limit` host words as (data, source peer, last)."""
        words = []
        while self.held and len(words) < limit:
            burst = self.held[0]
            last = self.read_index == len(burst.payload) - 1
            words.append((burst.payload[self.read_index], burst.header.source, last))
            self.read_index += 1
            if last:
                self.held.pop(0)
                self.read_index = 0
        return words
