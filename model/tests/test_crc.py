# CRC tests

import binascii
import random
import unittest
import zlib

from ssc_model.crc import crc16_bytes, crc32_bytes, crc32_words


class CrcTest(unittest.TestCase):

    def test_crc32_check_value(self):
        self.assertEqual(crc32_bytes(b"123456789"), 0xCBF4_3926)

    def test_crc32_words_match_zlib(self):
        generator = random.Random(32)
        for count in (1, 2, 3, 100, 229):
            words = [generator.getrandbits(64) for _ in range(count)]
            data = b"".join(word.to_bytes(8, "little") for word in words)
            self.assertEqual(crc32_words(words), zlib.crc32(data))

    def test_crc16_check_value(self):
        self.assertEqual(crc16_bytes(b"123456789"), 0x29B1)

    def test_crc16_matches_binascii(self):
        generator = random.Random(16)
        for _ in range(50):
            data = bytes(generator.getrandbits(8) for _ in range(10))
            self.assertEqual(crc16_bytes(data), binascii.crc_hqx(data, 0xFFFF))


if __name__ == "__main__":
    unittest.main()
