# TX lane framer tests

import unittest

from ssc_model.frame import (DEFAULT_FRAME, LOCK_IDLE_WORD, PREAMBLE_WORD,
                             WORD_MASK, crc_word, pack_bits, parse_header)
from ssc_model.tx import skew_split, split_host_bursts, tx_slot

FRAME = DEFAULT_FRAME
NOMINAL = FRAME.nominal_preamble_position


def payload_of(length):
    return [(0x0101_0101_0101_0101 * (index + 1)) & WORD_MASK for index in range(length)]


class TxTest(unittest.TestCase):

    def test_skew_split(self):
        # Check the examples that moved the burst the wrong way
        self.assertEqual(skew_split(100), (2, 28))
        self.assertEqual(skew_split(63), (1, 1))
        for advance in range(FRAME.max_skew + 1):
            shrink, delay = skew_split(advance)
            self.assertTrue(0 <= delay <= 63)
            self.assertEqual(64 * shrink - delay, advance)

    def test_burst_leaves_s_bits_early(self):
        payload = payload_of(3)
        for advance in range(FRAME.max_skew + 1):
            tx = tx_slot(FRAME, 1, 2, payload, advance, 0, 0)
            bits = pack_bits(tx.words)
            start = NOMINAL - advance
            self.assertEqual((bits >> start) & WORD_MASK, PREAMBLE_WORD, advance)
            idle_start = start - 64 * FRAME.lock_idle
            self.assertEqual((bits >> idle_start) & WORD_MASK, LOCK_IDLE_WORD)
            self.assertEqual(bits & ((1 << idle_start) - 1), 0)

    def test_valid_flags_and_zero_data(self):
        for length in (1, 100, 227):
            for advance in range(FRAME.max_skew + 1):
                tx = tx_slot(FRAME, 1, 2, payload_of(length), advance, 0, 0)
                start = 64 * FRAME.guard - advance
                end = start + 64 * (FRAME.lock_idle + FRAME.preamble + 3 + length)
                for cycle, (word, valid) in enumerate(zip(tx.words, tx.valid)):
                    carries = cycle * 64 < end and cycle * 64 + 64 > start
                    self.assertEqual(valid, carries, (length, advance, cycle))
                    if not valid:
                        self.assertEqual(word, 0)
                last = max(cycle for cycle, valid in enumerate(tx.valid) if valid)
                self.assertLessEqual(last, 255 - FRAME.reserve - 1)

    def test_header_and_crc(self):
        payload = payload_of(100)
        tx = tx_slot(FRAME, 0x155, 0x2AA, payload, 300, 77, 0x4400)
        bits = pack_bits(tx.words) >> (NOMINAL - 300 + 64)
        header0 = bits & WORD_MASK
        header1 = (bits >> 64) & WORD_MASK
        header = parse_header(header0, header1)
        self.assertEqual((header.source, header.destination, header.length),
                         (0x155, 0x2AA, 100))
        self.assertEqual((header.advance, header.returned_skew), (300, 77))
        self.assertEqual(header.launch_time, 0x4400 + FRAME.guard + FRAME.lock_idle)
        crc = (bits >> (64 * 102)) & WORD_MASK
        self.assertEqual(crc, crc_word(header, payload))
        self.assertEqual(crc >> 32, 0)

    def test_advance_clamp(self):
        for table_advance, applied, clamped in ((-1, 0, True), (0, 0, False),
                                                (1024, 1024, False), (1025, 1024, True)):
            tx = tx_slot(FRAME, 1, 2, payload_of(1), table_advance, 0, 0)
            self.assertEqual((tx.advance, tx.skew_clamped), (applied, clamped))

    def test_abort_on_refused_word(self):
        ready = [True] * 260
        ready[40] = False
        tx = tx_slot(FRAME, 1, 2, payload_of(50), 0, 0, 0, sd_tx_ready=ready)
        self.assertTrue(tx.aborted)
        self.assertTrue(tx.valid[40])
        self.assertFalse(any(tx.valid[41:]))
        self.assertFalse(any(tx.words[41:]))
        self.assertEqual(tx.line()[40], 0)

        # Ignore a refusal outside the burst
        ready = [True] * 260
        ready[5] = False
        self.assertFalse(tx_slot(FRAME, 1, 2, payload_of(50), 0, 0, 0, sd_tx_ready=ready).aborted)

    def test_overlength_host_burst(self):
        words = [(index, False) for index in range(230)] + [(999, True)]
        bursts, open_burst, overlength = split_host_bursts(FRAME, words)
        self.assertEqual([len(burst) for burst in bursts], [227, 4])
        self.assertEqual((open_burst, overlength), ([], 1))
        bursts, _, overlength = split_host_bursts(FRAME, [(0, False)] * 226 + [(1, True)])
        self.assertEqual(([len(burst) for burst in bursts], overlength), ([227], 0))
        bursts, _, overlength = split_host_bursts(FRAME, [(0, False)] * 227)
        self.assertEqual(([len(burst) for burst in bursts], overlength), ([227], 1))


if __name__ == "__main__":
    unittest.main()
