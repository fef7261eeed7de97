# Frame format tests

import unittest

from ssc_model.frame import (DEFAULT_FRAME, FIXED_WORDS, LOCK_IDLE_WORD,
                             PREAMBLE_WORD, SLOT_CYCLES, WORD_MASK, Frame,
                             Header, pack_bits, parse_header, shift_bits,
                             unpack_bits)
from ssc_model.rx import find_preamble


class FrameTest(unittest.TestCase):

    def test_default_slot_budget(self):
        frame = DEFAULT_FRAME
        self.assertEqual((frame.guard, frame.lock_idle, frame.preamble, frame.reserve,
                          frame.payload_max), (16, 4, 1, 4, 227))
        self.assertEqual(frame.guard + frame.lock_idle + frame.preamble + FIXED_WORDS
                         + frame.reserve + frame.payload_max, SLOT_CYCLES)
        self.assertTrue(frame.fits)
        self.assertFalse(Frame(payload_max=228).fits)
        self.assertFalse(Frame(lock_idle=0, payload_max=231).fits)

    def test_header_field_positions(self):
        header = Header(source=0x3A5, destination=0x15A, length=227,
                        advance=-3, returned_skew=1024, launch_time=0x1234_5678_9ABC)
        header0, header1 = header.words()
        self.assertEqual(header0 & 0x3FF, 0x3A5)
        self.assertEqual((header0 >> 10) & 0x3FF, 0x15A)
        self.assertEqual((header0 >> 20) & 0xFF, 227)
        self.assertEqual((header0 >> 28) & 0xF, 0)
        self.assertEqual((header0 >> 32) & 0xFFFF, 0xFFFD)
        self.assertEqual(header0 >> 48, 1024)
        self.assertEqual(header1, 0x1234_5678_9ABC)
        self.assertEqual(parse_header(header0, header1), header)

    def test_preamble_never_matches_early(self):
        # Check every window that ends inside the preamble's first 63 bits
        for idle_words in range(5):
            for guard_bits in (0, 1, 63, 64, 1024):
                bits = 0
                position = guard_bits
                for _ in range(idle_words):
                    bits |= LOCK_IDLE_WORD << position
                    position += 64
                bits |= PREAMBLE_WORD << position
                matches = [start for start in range(position + 64)
                           if (bits >> start) & WORD_MASK == PREAMBLE_WORD]
                self.assertEqual(matches, [position], (idle_words, guard_bits))

    def test_preamble_found_at_every_offset(self):
        for idle_words in range(5):
            for position in list(range(64, 192)) + [1280 - 1024, 1280, 1280 + 1151]:
                start = position - 64 * idle_words
                if start < 0:
                    continue
                words = [LOCK_IDLE_WORD] * idle_words + [PREAMBLE_WORD, WORD_MASK, 0]
                bits = shift_bits(pack_bits(words), start)
                stream = unpack_bits(bits, 260)
                cycle, found = find_preamble(DEFAULT_FRAME, stream)
                self.assertEqual(found, position)
                self.assertEqual(cycle, position // 64 + 1)


if __name__ == "__main__":
    unittest.main()
