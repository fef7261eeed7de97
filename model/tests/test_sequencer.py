# Slot sequencer tests

import unittest

from ssc_model.frame import GRID_STEP_CYCLE, SLOT_CYCLES, TX_START_CYCLE
from ssc_model.sequencer import SlotSequencer, slot_cycle_sequence


def run(sequencer, cycles, corrections):
    """Grid values for `cycles` cycles, starting with the current one."""
    grids = [sequencer.grid]
    for cycle in range(cycles):
        grids.append(sequencer.cycle(corrections.get(cycle, 0))[1])
    return grids


def slot_events(grids, slot_cycle):
    """Slot numbers in which the grid enters `slot_cycle`, in order."""
    events = []
    previous = None
    for grid in grids:
        if grid % SLOT_CYCLES == slot_cycle and grid != previous:
            events.append(grid // SLOT_CYCLES)
        previous = grid
    return events


def slot_lengths(grids):
    starts = [index for index, grid in enumerate(grids)
              if grid % SLOT_CYCLES == 0 and (index == 0 or grids[index - 1] != grid)]
    return [later - earlier for earlier, later in zip(starts, starts[1:])]


class SequencerTest(unittest.TestCase):

    def test_slot_shapes(self):
        for step in range(1, 5):
            cycles = slot_cycle_sequence(step)
            self.assertEqual(len(cycles), SLOT_CYCLES - step)
            self.assertEqual(set(range(SLOT_CYCLES)) - set(cycles),
                             set(range(TX_START_CYCLE - step, TX_START_CYCLE)))
            cycles = slot_cycle_sequence(-step)
            self.assertEqual(len(cycles), SLOT_CYCLES + step)
            self.assertEqual(cycles.count(247), 1 + step)
            self.assertEqual(sorted(set(cycles)), list(range(SLOT_CYCLES)))

    def test_every_slot_event_once(self):
        for correction in (1, -1, 4, -4):
            for arrival in range(SLOT_CYCLES, 2 * SLOT_CYCLES):
                sequencer = SlotSequencer(servo_clamp=4)
                grids = run(sequencer, 5 * SLOT_CYCLES, {arrival: correction})
                for slot_cycle in (0, TX_START_CYCLE):
                    events = slot_events(grids, slot_cycle)
                    self.assertEqual(events, list(range(events[0], events[0] + len(events))),
                                     (correction, arrival, slot_cycle))

                # Shorten the slot after the next TX start, or lengthen at the next cycle 247
                if correction > 0:
                    stepped = 2 if arrival % SLOT_CYCLES <= TX_START_CYCLE else 3
                else:
                    stepped = 1 if arrival % SLOT_CYCLES <= GRID_STEP_CYCLE else 2
                expected = [SLOT_CYCLES] * 4
                expected[stepped] -= correction
                self.assertEqual(slot_lengths(grids)[:4], expected, (correction, arrival))
                self.assertEqual(sequencer.grid, sequencer.tod)

    def test_step_follows_slot_shape(self):
        for correction, stepped in ((3, 1), (-2, 0)):
            sequencer = SlotSequencer(servo_clamp=4)
            grids = run(sequencer, 3 * SLOT_CYCLES, {10: correction})
            cycles = [grid % SLOT_CYCLES for grid in grids if grid // SLOT_CYCLES == stepped]
            self.assertEqual(cycles, slot_cycle_sequence(correction))

    def test_clamp_per_slot(self):
        for sign in (1, -1):
            sequencer = SlotSequencer(servo_clamp=4)
            grids = run(sequencer, 6 * SLOT_CYCLES, {10: 4 * sign, 20: 4 * sign, 30: 3 * sign})
            lengths = slot_lengths(grids)
            if sign > 0:
                self.assertEqual(lengths[:5], [256, 252, 252, 253, 256])
            else:
                self.assertEqual(lengths[:4], [260, 260, 259, 256])
            self.assertEqual(sequencer.grid, sequencer.tod)

    def test_unlocked_takes_whole_difference(self):
        for correction in (5000, -70000, 256, 100, -3):
            sequencer = SlotSequencer(servo_clamp=4, locked=False)
            grids = run(sequencer, 3 * SLOT_CYCLES, {10: correction})
            self.assertEqual(sequencer.grid, sequencer.tod, correction)

            # Keep cycle 248 after 247 and skip no cycle inside a slot
            for earlier, later in zip(grids, grids[1:]):
                if earlier % SLOT_CYCLES == GRID_STEP_CYCLE:
                    self.assertIn(later % SLOT_CYCLES, (GRID_STEP_CYCLE, TX_START_CYCLE))
                else:
                    self.assertEqual(later, earlier + 1)


if __name__ == "__main__":
    unittest.main()
