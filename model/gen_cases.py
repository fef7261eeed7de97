# Test case generator
#
# Usage: python3 model/gen_cases.py FOLDER
#
# Every file is read with $readmemh into an array of 64-bit words. Its first
# line is a comment that names this generator, the first value is the number
# of records, and fixed-size records follow, one value a line as 16 hex
# digits. Signed values are in 64-bit two's complement. Frame settings are the
# register defaults (G = 16, L = 4, P = 1, PAYLOAD_MAX = 227, CLAMP = 4).
#
# crc32.hex, 231 values a record:
#   0        payload length N
#   1, 2     header 0, header 1
#   3..229   payload words, zero after N
#   230      CRC word {32'h0, CRC-32}
#
# beacons.hex, 5 values a record:
#   0..3     beacon words 0 to 3, each on bcn_data[31:0] with bcn_valid high
#   4        verdict: 0 good, 1 bad CRC-16, 2 bad slot number
#
# tx_slots.hex, 757 values a record:
#   0        sender's PHASE entry for the destination, [31:16] advance to it
#            (clamped to 0 .. 64*G when used) and [15:0] skew measured from it
#   1        source peer (CONTROL.OWN_PEER)
#   2        destination peer (host_tx_peer)
#   3        payload length N
#   4        grid time of slot cycle 0 of the TX slot
#   5        applied advance s
#   6        1 if TX_ERRORS.SKEW_CLAMPS counts the burst
#   7, 8, 9  header 0, header 1 and the CRC word on the line
#   10..236  payload words from the host, zero after N
#   237..496 sd_tx_data at slot cycles 0 to 259
#   497..756 sd_tx_valid at slot cycles 0 to 259 (0 or 1)
#
# rx_arrivals.hex, 500 values a record:
#   0        receiver's CONTROL.OWN_PEER
#   1        grid time of slot cycle 0 of the RX slot
#   2        1 if a preamble is found
#   3        slot cycle at which it is found (window of words c-1 and c)
#   4        stream position p of its first bit
#   5        arrival offset a = p - 64*(G+L)
#   6        verdict: 0 good, 1 bad CRC-32, 2 other destination,
#            3 bad payload length, 4 no preamble
#   7        1 if the source's table entry is written
#   8        PHASE entry written, [31:16] advance, [15:0] skew
#   9        LATENCY entry written
#   10       1 if RX_STATUS.SKEW_CLAMPS counts the burst
#   11       source peer from header 0
#   12       payload length from header 0
#   13..239  payload words to the host, zero after N or for a discarded burst
#   240..499 sd_rx_data at slot cycles 0 to 259, all with sd_rx_valid high

import os
import sys

from ssc_model.beacon import BAD_CRC as BEACON_BAD_CRC
from ssc_model.beacon import GOOD as BEACON_GOOD
from ssc_model.beacon import BAD_SLOT, check_beacon, make_beacon
from ssc_model.frame import (DEFAULT_FRAME, SLOT_CYCLES, WORD_MASK, Header,
                             crc_word, pack_bits, shift_bits, to_unsigned,
                             unpack_bits)
from ssc_model.rx import (BAD_CRC, BAD_LENGTH, GOOD, MISADDRESSED, NOT_FOUND,
                          receive_burst)
from ssc_model.tx import STREAM_WORDS, tx_slot

FRAME = DEFAULT_FRAME
GENERATOR = "model/gen_cases.py"
BEACON_VERDICTS = {BEACON_GOOD: 0, BEACON_BAD_CRC: 1, BAD_SLOT: 2}
RX_VERDICTS = {GOOD: 0, BAD_CRC: 1, MISADDRESSED: 2, BAD_LENGTH: 3, NOT_FOUND: 4}

README = """\
Generated test cases
====================

The files in this folder are written by model/gen_cases.py from the reference
model in model/ssc_model, so regenerate them with it rather than edit them;
``make cases`` fails when they differ from what the generator writes. Each
file is read with ``$readmemh`` into an array of 64-bit words: a comment line
names the generator, the first value is the record count, and fixed-size
records follow with one 16-digit hex value a line and signed values in 64-bit
two's complement, all at the register defaults. crc32.hex holds CRC-32
vectors of 231 values (payload length, header 0, header 1, 227 payload words
padded with zero, CRC word). beacons.hex holds beacons of 5 values (the four
32-bit words and a verdict of 0 good, 1 bad CRC-16 or 2 bad slot number).
tx_slots.hex holds TX slots of 757 values (the sender's PHASE entry, source,
destination, payload length, grid time of slot cycle 0, applied advance,
clamp flag, header 0, header 1, CRC word, 227 payload words, then
``sd_tx_data`` and ``sd_tx_valid`` for slot cycles 0 to 259). rx_arrivals.hex
holds RX slots of 500 values (own peer, grid time of slot cycle 0, found flag,
found slot cycle, preamble position, arrival offset, verdict of 0 good, 1 bad
CRC-32, 2 other destination, 3 bad length or 4 no preamble, write flag, PHASE
and LATENCY entries written, clamp flag, source, payload length, 227 payload
words to the host, then ``sd_rx_data`` for slot cycles 0 to 259, every word
with ``sd_rx_valid`` high). The field offsets are listed at the top of the
generator.
"""


def pattern(seed, count):
    """Deterministic payload words from a 64-bit xorshift generator."""
    state = (seed * 0x9E37_79B9_7F4A_7C15 + 1) & WORD_MASK
    words = []
    for _ in range(count):
        state ^= (state << 13) & WORD_MASK
        state ^= state >> 7
        state ^= (state << 17) & WORD_MASK
        words.append(state)
    return words


def padded(words, length):
    return list(words) + [0] * (length - len(words))


def phase_word(advance, skew):
    return to_unsigned(skew, 16) | to_unsigned(advance, 16) << 16


def write_file(folder, name, title, records):
    lines = ["// %s, generated by %s" % (title, GENERATOR), "%016x" % len(records)]
    for record in records:
        lines += ["%016x" % to_unsigned(value, 64) for value in record]
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s: %d records of %d values" % (name, len(records), len(records[0])))


def crc32_records():
    records = []
    cases = [(1, 0), (1, 1), (2, 2), (3, 3), (8, 4), (100, 5), (226, 6), (227, 7)]
    for length, seed in cases:
        payload = pattern(seed, length)
        header = Header(source=seed * 37 % 1024, destination=seed * 101 % 1024,
                        length=length, advance=seed * 129 - 200,
                        returned_skew=1024 - seed * 77, launch_time=pattern(seed, 1)[0])
        records.append([length] + header.words() + padded(payload, FRAME.payload_max)
                       + [crc_word(header, payload)])

    # Add all-zero and all-one payloads
    for fill in (0, WORD_MASK):
        header = Header(source=0, destination=1023, length=227, advance=0,
                        returned_skew=0, launch_time=0)
        payload = [fill] * 227
        records.append([227] + header.words() + payload + [crc_word(header, payload)])
    return records


def beacon_records():
    records = []
    timestamps = [0, 0x100, 0xFF, 0x1234_5678_9ABC_DEF0, 0xFFFF_FFFF_FFFF_FFFF,
                  0x0000_0001_0000_FF00, 0xB5C3_A6F1_B5C3_A6F1]
    for timestamp in timestamps:
        records.append(make_beacon(timestamp))

    # Break the CRC-16 by flipping bits in each covered field
    for index, bit in ((1, 0), (1, 31), (2, 7), (2, 16), (3, 16), (3, 31), (3, 0), (3, 15)):
        words = make_beacon(0x0000_0042_0013_3700)
        words[index] ^= 1 << bit
        records.append(words)

    # Give a slot number other than T[23:8] with a good CRC-16
    for timestamp, slot in ((0x0000_0000_0013_3700, 0x1338), (0x0000_0000_0013_3700, 0x3713),
                            (0x0000_0000_FFFF_FF00, 0x0000), (0, 1)):
        records.append(make_beacon(timestamp, slot=slot))

    for words in records:
        words.append(BEACON_VERDICTS[check_beacon(words)[0]])
    return records


def tx_records():
    records = []
    cases = []
    returned = [0, 384, 1024, 17, 0, 700, 1]
    for skew_index, advance in enumerate((0, 1, 63, 64, 100, 1000, 1024)):
        for length in (1, 100, 227):
            cases.append((advance, returned[skew_index], length))

    # Clamp out-of-range advances
    cases += [(-1, 5, 100), (1025, 5, 100), (2000, 5, 100), (-1024, 5, 1)]

    for number, (advance, returned_skew, length) in enumerate(cases):
        source = (number * 53 + 3) % 1024
        destination = (number * 211 + 9) % 1024
        slot_time = (0x1000 + number * 0x1_0100) * SLOT_CYCLES
        payload = pattern(100 + number, length)
        tx = tx_slot(FRAME, source, destination, payload, advance, returned_skew, slot_time)
        header = tx.header
        records.append([phase_word(advance, returned_skew), source, destination, length,
                        slot_time, tx.advance, int(tx.skew_clamped)]
                       + header.words() + [crc_word(header, payload)]
                       + padded(payload, FRAME.payload_max)
                       + tx.words + [int(valid) for valid in tx.valid])
    return records


def rx_record(own_peer, advance, shift, length, number, returned_skew=0,
              destination=None, flip_bit=None, length_field=None):
    """One RX case: a burst sent with `advance` that the path moves `shift` bits later."""
    source = (number * 97 + 5) % 1024
    if destination is None:
        destination = own_peer
    tx_time = (0x2000 + number * 0x101) * SLOT_CYCLES
    rx_time = tx_time + 3 * SLOT_CYCLES
    payload = pattern(500 + number, length)
    tx = tx_slot(FRAME, source, destination, payload, advance, returned_skew, tx_time)
    bits = shift_bits(pack_bits(tx.line()), shift)
    if flip_bit is not None:
        bits ^= 1 << flip_bit
    words = unpack_bits(bits, STREAM_WORDS)

    # Overwrite the length field of header 0 in place
    if length_field is not None:
        position = FRAME.nominal_preamble_position + shift - tx.advance + 64 * FRAME.preamble
        bits = pack_bits(words)
        bits &= ~(0xFF << (position + 20))
        bits |= length_field << (position + 20)
        words = unpack_bits(bits, STREAM_WORDS)

    burst = receive_burst(FRAME, words, own_peer, rx_time)
    found = burst.verdict != NOT_FOUND
    record = [own_peer, rx_time, int(found),
              burst.found_cycle or 0, burst.position or 0, burst.arrival or 0,
              RX_VERDICTS[burst.verdict], int(burst.write)]
    if burst.write:
        record += [burst.entry.phase_word(), burst.entry.latency_word(),
                   int(burst.skew_clamped)]
    else:
        record += [0, 0, 0]
    if found:
        record += [burst.header.source, burst.header.length]
    else:
        record += [0, 0]
    record += padded(burst.payload, FRAME.payload_max) + words
    return record


def rx_records():
    records = []
    cases = []

    # Sweep every bit of the arrival offset, then whole words
    for shift in range(64):
        cases.append(dict(advance=0, shift=shift, length=4))
    for shift in (64, 100, 384, 1000, 1024, 1100, 1151):
        cases.append(dict(advance=0, shift=shift, length=4))

    # Vary the advance, the returned skew and the length
    cases += [dict(advance=1024, shift=1024, length=100, returned_skew=384),
              dict(advance=100, shift=0, length=1, returned_skew=-5),
              dict(advance=100, shift=-10, length=1),
              dict(advance=63, shift=63, length=227, returned_skew=1024),
              dict(advance=0, shift=0, length=227),
              dict(advance=500, shift=500, length=227, returned_skew=77)]

    # Discard bursts with a bad CRC-32, another destination or a bad length
    nominal = FRAME.nominal_preamble_position
    cases += [dict(advance=0, shift=0, length=10, flip_bit=nominal + 64 * 5 + 9),
              dict(advance=0, shift=0, length=10, flip_bit=nominal + 64 * 13 + 7),
              dict(advance=0, shift=0, length=10, destination=0x3FF),
              dict(advance=0, shift=0, length=10, length_field=0),
              dict(advance=0, shift=0, length=10, length_field=228)]

    # Miss a preamble that starts after the search window
    cases.append(dict(advance=0, shift=1152, length=4))

    for number, case in enumerate(cases):
        own_peer = (number * 331 + 17) % 1024
        records.append(rx_record(own_peer, number=number, **case))
    return records


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: python3 %s FOLDER" % GENERATOR)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write_file(folder, "crc32.hex", "CRC-32 vectors", crc32_records())
    write_file(folder, "beacons.hex", "Beacons", beacon_records())
    write_file(folder, "tx_slots.hex", "TX slot streams", tx_records())
    write_file(folder, "rx_arrivals.hex", "RX arrivals", rx_records())
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(README)
    print("wrote README.rst")


if __name__ == "__main__":
    main()
