# Gate control tests

import unittest

from ssc_model.gate import gate_open, gated_edges_before_read


def calendar_with(*slots):
    calendar = [0] * 64
    for slot in slots:
        calendar[slot % 64] = 1
    return calendar


class GateTest(unittest.TestCase):

    def test_open_slots(self):
        calendar = calendar_with(10)
        opened = [slot for slot in range(64) if gate_open(calendar, slot)]
        self.assertEqual(opened, [8, 9, 10])
        calendar = calendar_with(1)
        self.assertEqual([slot for slot in range(64) if gate_open(calendar, slot)],
                         [0, 1, 63])

    def test_open_for_pending_work(self):
        calendar = calendar_with()
        self.assertFalse(gate_open(calendar, 5))
        self.assertTrue(gate_open(calendar, 5, tx_pending=True))
        self.assertTrue(gate_open(calendar, 5, rx_pending=True))
        self.assertTrue(gate_open(calendar, 5, in_reset=True))
        self.assertTrue(gate_open(calendar, 5, host_tx_valid=True))
        self.assertFalse(gate_open(calendar, 5, host_tx_valid=True, tx_buffer_free=False))

    def test_full_slot_before_first_read(self):
        calendar = calendar_with(20)
        for enable_delay in range(9):
            for step in (-4, 0, 4):
                lengths = {18: 256 - step, 19: 256 - step}
                edges = gated_edges_before_read(calendar, 20, lengths, enable_delay)
                self.assertGreaterEqual(edges, 256, (enable_delay, step))

    def test_one_slot_lookahead_falls_short(self):
        # Keep the failing case of a one-slot lookahead
        calendar = calendar_with(20)
        edges = [gated_edges_before_read(calendar, 20, {19: 256 - step}, delay, lookahead=1)
                 for step in (0, 4) for delay in (0, 2)]
        self.assertEqual(edges, [248, 246, 244, 242])


if __name__ == "__main__":
    unittest.main()
