# Beacon tests

import unittest

from ssc_model.beacon import (BAD_CRC, BAD_SLOT, BEACON_SYNC, GOOD,
                              check_beacon, make_beacon, receive_beacons)


class BeaconTest(unittest.TestCase):

    def test_good_beacon(self):
        for timestamp in (0, 0x1234_5678_9ABC_DEF0, (1 << 64) - 1):
            words = make_beacon(timestamp)
            self.assertEqual(words[0], BEACON_SYNC)
            self.assertEqual(words[3] >> 16, (timestamp >> 8) & 0xFFFF)
            self.assertEqual(check_beacon(words), (GOOD, timestamp))

    def test_known_crc(self):
        # Compare with binascii's CRC-CCITT over the bytes 00 .. 00 01 00 00 01
        words = make_beacon(0x0000_0000_0000_0100)
        self.assertEqual(words[1:], [0, 0x100, 0x0001_87AC])

    def test_every_bit_error_is_bad_crc(self):
        words = make_beacon(0x0000_0123_4567_89AB)
        for index in (1, 2, 3):
            for bit in range(32):
                broken = list(words)
                broken[index] ^= 1 << bit
                self.assertEqual(check_beacon(broken)[0], BAD_CRC, (index, bit))

    def test_slot_number_mismatch(self):
        timestamp = 0x0000_0000_00AB_CD00
        for slot in (0xABCC, 0xABCE, 0x0000, 0xFFFF):
            self.assertEqual(check_beacon(make_beacon(timestamp, slot=slot))[0], BAD_SLOT)

    def test_stream_search(self):
        first = make_beacon(0x1000)
        second = make_beacon(0x2000, crc=0)
        stream = [(0x1234, True), (BEACON_SYNC, False), (first[0], True), (0, False)]
        stream += [(word, True) for word in first[1:]]
        stream += [(0xDEAD_BEEF, True)]
        stream += [(word, index % 2 == 0) for index, word in enumerate(
            [second[0], 0, second[1], 0, second[2], 0, second[3]])]
        self.assertEqual(receive_beacons(stream), [(GOOD, 0x1000), (BAD_CRC, 0x2000)])

        # Take a sync word inside a beacon as data
        third = make_beacon(BEACON_SYNC << 32)
        self.assertEqual(receive_beacons([(word, True) for word in third]),
                         [(GOOD, BEACON_SYNC << 32)])


if __name__ == "__main__":
    unittest.main()
