# Time of day and slot sequencer

from .frame import GRID_STEP_CYCLE, SLOT_CYCLES, TX_START_CYCLE


def slot_cycle_sequence(step):
    """Slot cycles shown in a locked slot that takes a step of `step` cycles."""
    if step >= 0:
        return list(range(TX_START_CYCLE - step)) + list(range(TX_START_CYCLE, SLOT_CYCLES))
    return (list(range(TX_START_CYCLE)) + [GRID_STEP_CYCLE] * -step
            + list(range(TX_START_CYCLE, SLOT_CYCLES)))


class SlotSequencer:
    """tod_time and the grid time, one core cycle per call of `cycle`.

    While locked, a shortening is planned at slot cycle 248 for the next
    slot, which then skips the cycles before 248, and a lengthening repeats
    slot cycle 247 while the difference is negative. While unlocked, slot
    cycle 247 takes the whole difference: whole slots at once and the rest by
    repeating 247.
    """

    def __init__(self, servo_clamp, start=0, locked=True):
        self.servo_clamp = servo_clamp
        self.locked = locked
        self.tod = start
        self.grid = start
        self.owed = 0
        self.planned = 0
        self.repeats = 0

    def cycle(self, correction=0):
        """Move to the next cycle; a correction c moves tod_time by 1 + c."""
        self.tod += 1 + correction
        self.owed += correction
        slot_cycle = self.grid % SLOT_CYCLES

        # Plan the next slot's shortening at the TX start
        if slot_cycle == TX_START_CYCLE and self.locked and self.owed > 0:
            self.planned = min(self.owed, self.servo_clamp, GRID_STEP_CYCLE)
            self.owed -= self.planned

        # Repeat or skip cycles only before cycle 248, so every slot event fires once
        holding = False
        if self.planned and slot_cycle == GRID_STEP_CYCLE - self.planned:
            next_grid = self.grid + 1 + self.planned
            self.planned = 0
        elif slot_cycle == GRID_STEP_CYCLE and not self.locked and self.owed:
            if self.owed % SLOT_CYCLES == 0:
                next_grid = self.grid + 1 + self.owed
            else:
                next_grid = self.grid + SLOT_CYCLES * (self.owed // SLOT_CYCLES + 1)
            self.owed -= next_grid - self.grid - 1
        elif (slot_cycle == GRID_STEP_CYCLE and self.locked and self.owed < 0
              and self.repeats < self.servo_clamp):
            next_grid = self.grid
            self.owed += 1
            holding = True
        else:
            next_grid = self.grid + 1

        self.repeats = self.repeats + 1 if holding else 0
        self.grid = next_grid
        return self.tod, self.grid
