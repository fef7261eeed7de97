# Two-endpoint link tests

import unittest

from ssc_model.frame import DEFAULT_FRAME, SLOT_BITS, Frame
from ssc_model.link import (Endpoint, Fibre, arrival_slot, carry, path_skew,
                            slot_starts, transfer, valid_cycles)
from ssc_model.rx import (BAD_CRC, DROPPED, GOOD, MEASURED_SKEW_RULE,
                          RETURNED_SKEW_RULE, PeerEntry)

# Endpoint B's grid starts two cycles after A's
GRID_OFFSET = 128
A_TO_B = Fibre(delay=3 * SLOT_BITS + 128)
B_TO_A = Fibre(delay=3 * SLOT_BITS + 256)


def payload_of(length, seed=1):
    return [(seed * 0x9E37_79B9_7F4A_7C15 + index) & ((1 << 64) - 1) for index in range(length)]


def exchange(rule, rounds=4):
    """Arrival offsets of A to B and B to A bursts, alternating."""
    first = Endpoint(own_peer=0x011, grid_offset=0, rule=rule)
    second = Endpoint(own_peer=0x222, grid_offset=GRID_OFFSET, rule=rule)
    forward = []
    backward = []
    entries = []
    for round_index in range(rounds):
        _, burst = transfer(first, second, A_TO_B, 8 * round_index, payload_of(20))
        forward.append(burst.arrival)
        _, burst = transfer(second, first, B_TO_A, 8 * round_index + 4, payload_of(20))
        backward.append(burst.arrival)
        entries.append((first.entry(0x222), second.entry(0x011)))
        second.rx.host_read(100)
        first.rx.host_read(100)
    return forward, backward, entries


class LinkTest(unittest.TestCase):

    def test_asymmetric_paths_settle(self):
        sender = Endpoint(own_peer=0x011)
        receiver = Endpoint(own_peer=0x222, grid_offset=GRID_OFFSET)
        self.assertEqual(path_skew(sender, receiver, A_TO_B), 0)
        self.assertEqual(path_skew(receiver, sender, B_TO_A), 384)

        forward, backward, entries = exchange(RETURNED_SKEW_RULE)
        print("\n  returned-skew rule: A to B arrivals %s, B to A arrivals %s" % (forward, backward))
        self.assertEqual(forward, [0, 0, 0, 0])
        self.assertEqual(backward, [384, 0, 0, 0])
        a_entry, b_entry = entries[-1]
        self.assertEqual((a_entry.skew_from, a_entry.advance_to), (384, 0))
        self.assertEqual((b_entry.skew_from, b_entry.advance_to), (0, 384))
        self.assertEqual(entries[1], entries[3])

        # Show that storing a + s as the advance never lands at nominal
        forward, backward, _ = exchange(MEASURED_SKEW_RULE)
        print("  measured-skew rule: A to B arrivals %s, B to A arrivals %s" % (forward, backward))
        self.assertEqual(forward, [0, -384, -384, -384])
        self.assertEqual(backward, [384, 384, 384, 384])

    def test_arrival_slot_with_large_grid_offset(self):
        sender = Endpoint(own_peer=1, grid_offset=-9000)
        receiver = Endpoint(own_peer=2, grid_offset=9000)
        fibre = Fibre(delay=3 * SLOT_BITS + 18000 + 200)
        self.assertEqual(arrival_slot(sender, receiver, fibre, 10), 13)
        self.assertEqual(path_skew(sender, receiver, fibre), 200)
        _, burst = transfer(sender, receiver, fibre, 10, payload_of(5))
        self.assertEqual((burst.verdict, burst.arrival), (GOOD, 200))

    def test_link_latency(self):
        first = Endpoint(own_peer=1)
        second = Endpoint(own_peer=2, grid_offset=GRID_OFFSET)
        transfer(first, second, A_TO_B, 0, payload_of(3))
        transfer(second, first, B_TO_A, 4, payload_of(3))
        self.assertEqual(first.entry(2).latency, 3 * 256 + 384 // 64)
        self.assertEqual(second.entry(1).latency, 3 * 256)

    def test_shortened_slot_keeps_bursts_apart(self):
        # Shorten slot 1 by 4 cycles between a full burst at s = 0 and one at s = 64 * G
        print()
        for frame, overlap in ((DEFAULT_FRAME, 0), (Frame(payload_max=231), 3)):
            starts = slot_starts(frame, {100: frame.servo_clamp}, 3)
            self.assertEqual(starts[2] - starts[1], 256 - frame.servo_clamp)
            early = valid_cycles(frame, starts[1], frame.payload_max, 0)
            late = valid_cycles(frame, starts[2], frame.payload_max, frame.max_skew)
            common = sorted(early & late)
            print("  reserve %d: overlapping cycles %s" % (frame.reserve, common))
            self.assertEqual(len(common), overlap)
            self.assertEqual(frame.fits, overlap == 0)

    def test_unlocked_burst_leaves_table(self):
        first = Endpoint(own_peer=1)
        second = Endpoint(own_peer=2, grid_offset=GRID_OFFSET)
        old = PeerEntry(skew_from=7, advance_to=9, latency=11)
        second.table[1] = old
        for low_cycles in (range(260), [21], [25], [44]):
            locked = [True] * 260
            for cycle in low_cycles:
                locked[cycle] = False
            _, burst = transfer(first, second, A_TO_B, 0, payload_of(20), locked=locked)
            self.assertEqual((burst.verdict, burst.write), (GOOD, False))
            self.assertIs(second.table[1], old)
            self.assertEqual(len(second.rx.host_read(1000)), 20)

        # Write once locked from the preamble to the CRC check
        locked = [True] * 260
        locked[20] = False
        locked[45] = False
        transfer(first, second, A_TO_B, 0, payload_of(20), locked=locked)
        self.assertEqual(second.table[1].skew_from, 0)
        self.assertEqual(second.table[1].latency, 768)

    def test_rx_backpressure_drops_whole_bursts(self):
        first = Endpoint(own_peer=1)
        third = Endpoint(own_peer=3, grid_offset=-300)
        second = Endpoint(own_peer=2, grid_offset=GRID_OFFSET)
        third_to_second = Fibre(delay=2 * SLOT_BITS + 723)
        skew = path_skew(third, second, third_to_second)

        # Fill both buffers while the host takes nothing
        for slot in (0, 1):
            _, burst = transfer(first, second, A_TO_B, slot, payload_of(50, slot))
            self.assertEqual(burst.verdict, GOOD)
        _, burst = transfer(third, second, third_to_second, 2, payload_of(50, 7))
        self.assertEqual(burst.verdict, DROPPED)
        self.assertEqual(second.rx.counters["dropped"], 1)
        self.assertTrue(second.rx.sd_rx_ready())
        self.assertNotIn(3, second.table)

        # Drain the host side and take the next burst at its true skew
        taken = second.rx.host_read(1000)
        self.assertEqual([data for data, _, _ in taken], payload_of(50, 0) + payload_of(50, 1))
        self.assertEqual([index for index, (_, _, last) in enumerate(taken) if last], [49, 99])
        _, burst = transfer(third, second, third_to_second, 3, payload_of(50, 8))
        self.assertEqual(burst.verdict, GOOD)
        self.assertEqual(skew, 295)
        self.assertEqual(second.table[3].skew_from, skew)
        print("\n  dropped %d, stored skew %d for a path skew of %d"
              % (second.rx.counters["dropped"], second.table[3].skew_from, skew))

    def test_sd_tx_ready_low_aborts(self):
        first = Endpoint(own_peer=1)
        second = Endpoint(own_peer=2, grid_offset=GRID_OFFSET)
        ready = [True] * 260
        ready[30] = False
        tx, burst = transfer(first, second, A_TO_B, 0, payload_of(20), sd_tx_ready=ready)
        self.assertTrue(tx.aborted)
        self.assertFalse(any(tx.valid[31:]))
        self.assertEqual((first.tx_counters["aborts"], first.tx_counters["sent"]), (1, 0))
        self.assertEqual(burst.verdict, BAD_CRC)
        self.assertEqual(second.rx.host_read(1000), [])
        self.assertNotIn(1, second.table)

    def test_bad_crc_never_reaches_host(self):
        first = Endpoint(own_peer=1)
        second = Endpoint(own_peer=2, grid_offset=GRID_OFFSET)
        payload = payload_of(20)
        for bit in (64 * 21 + 40, 64 * 22 + 1, 64 * 30 + 17, 64 * 43 + 3):
            tx = first.send(2, payload, 0)
            rx_slot, words = carry(tx, first, second, A_TO_B, 0)
            words[bit // 64] ^= 1 << (bit % 64)
            burst = second.receive(words, rx_slot)
            self.assertEqual(burst.verdict, BAD_CRC, bit)
        self.assertEqual(second.rx.counters["crc_errors"], 4)
        self.assertEqual(second.rx.host_read(1000), [])
        self.assertEqual(second.table, {})


if __name__ == "__main__":
    unittest.main()
