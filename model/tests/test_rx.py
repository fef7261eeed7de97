# RX lane tests

import unittest

from ssc_model.frame import (DEFAULT_FRAME, PREAMBLE_WORD, WORD_MASK,
                             pack_bits, shift_bits, unpack_bits)
from ssc_model.rx import (BAD_CRC, BAD_LENGTH, GOOD, MISADDRESSED, NOT_FOUND,
                          PeerEntry, receive_burst)
from ssc_model.tx import tx_slot

FRAME = DEFAULT_FRAME


def arriving(advance, shift, length=4, source=3, destination=9, returned=0,
             tx_time=0x100, flip_bit=None):
    """RX words of a burst sent with `advance` that the path moves `shift` bits later."""
    payload = [(0x1111_2222_3333_4444 * (index + 1)) & WORD_MASK for index in range(length)]
    tx = tx_slot(FRAME, source, destination, payload, advance, returned, tx_time)
    bits = shift_bits(pack_bits(tx.line()), shift)
    if flip_bit is not None:
        bits ^= 1 << flip_bit
    return unpack_bits(bits, 260), payload


class RxTest(unittest.TestCase):

    def test_arrival_offset_at_every_bit(self):
        for advance in (0, 37, 1024):
            for shift in list(range(-64, 130)) + [1000, 1024, 1100, 1151]:
                words, payload = arriving(advance, shift)
                burst = receive_burst(FRAME, words, 9, 0x300)
                self.assertEqual(burst.verdict, GOOD, (advance, shift))
                self.assertEqual(burst.arrival, shift - advance)
                self.assertEqual(burst.position, FRAME.nominal_preamble_position + shift - advance)
                self.assertEqual(burst.payload, payload)

    def test_stored_entry(self):
        # Store a + s as the skew from the source and the returned skew as the advance
        words, _ = arriving(100, 260, returned=-5, tx_time=0x1000)
        burst = receive_burst(FRAME, words, 9, 0x1300)
        self.assertEqual(burst.arrival, 160)
        self.assertEqual(burst.entry, PeerEntry(skew_from=260, advance_to=-5, latency=0x302))
        self.assertEqual(burst.entry.phase_word(), 0xFFFB_0104)
        self.assertFalse(burst.skew_clamped)

    def test_stored_skew_clamp(self):
        for advance, shift, stored in ((200, -10, 0), (0, 1100, 1024), (0, 1024, 1024)):
            words, _ = arriving(advance, shift)
            burst = receive_burst(FRAME, words, 9, 0)
            self.assertEqual(burst.entry.skew_from, stored)
            self.assertEqual(burst.skew_clamped, shift != stored)

    def test_search_window_end(self):
        # Find a preamble that starts in slot cycle 37 and none that starts later
        limit = 64 * (2 * FRAME.guard + FRAME.lock_idle + 1) + 63
        for position, found in ((limit, True), (limit + 1, False)):
            words = unpack_bits(PREAMBLE_WORD << position, 260)
            burst = receive_burst(FRAME, words, 9, 0)
            self.assertEqual(burst.verdict != NOT_FOUND, found)

    def test_discarded_bursts(self):
        words, _ = arriving(0, 0, destination=8)
        self.assertEqual(receive_burst(FRAME, words, 9, 0).verdict, MISADDRESSED)
        for bit in (64 * 21 + 3, 64 * 22, 64 * 23 + 5, 64 * 27 + 31):
            words, _ = arriving(0, 0, flip_bit=bit)
            burst = receive_burst(FRAME, words, 9, 0)
            self.assertEqual(burst.verdict, BAD_CRC, bit)
            self.assertFalse(burst.write)
            self.assertEqual(burst.payload, [])

        # Reject a nonzero upper half of the CRC word
        words, _ = arriving(0, 0, flip_bit=64 * 27 + 32)
        self.assertEqual(receive_burst(FRAME, words, 9, 0).verdict, BAD_CRC)

        # Reject payload lengths 0 and above PAYLOAD_MAX before the CRC
        for length in (0, 228):
            words, _ = arriving(0, 0)
            words[21] = (words[21] & ~(0xFF << 20)) | length << 20
            self.assertEqual(receive_burst(FRAME, words, 9, 0).verdict, BAD_LENGTH)

    def test_valid_low_words_count_as_zero(self):
        words, _ = arriving(0, 17)
        valid = [True] * 260
        self.assertEqual(receive_burst(FRAME, words, 9, 0, valid=valid).verdict, GOOD)
        valid[25] = False
        self.assertEqual(receive_burst(FRAME, words, 9, 0, valid=valid).verdict, BAD_CRC)

    def test_write_needs_lock_to_crc_check(self):
        words, _ = arriving(0, 0, length=10)
        burst = receive_burst(FRAME, words, 9, 0)
        self.assertEqual((burst.found_cycle, burst.check_cycle), (21, 34))
        for low_cycle, write in ((20, True), (21, False), (34, False), (35, True)):
            locked = [True] * 260
            locked[low_cycle] = False
            burst = receive_burst(FRAME, words, 9, 0, locked=locked)
            self.assertEqual(burst.verdict, GOOD)
            self.assertEqual(burst.write, write, low_cycle)


if __name__ == "__main__":
    unittest.main()
