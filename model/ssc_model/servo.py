# Servo

from dataclasses import dataclass

from .frame import clamp, to_signed


@dataclass(frozen=True)
class ServoSettings:
    kp: int = 1
    ki: int = 6
    i_enable: bool = True
    clamp: int = 4
    lock_enter: int = 2
    lock_exit: int = 32
    lock_count: int = 4
    latency_comp: int = 0


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return clamp(value, -high - 1, high)


class Servo:
    def __init__(self, settings=ServoSettings()):
        self.settings = settings
        self.locked = False
        self.integral = 0
        self.in_row = 0
        self.first = True
        self.last_error = 0

    def beacon(self, timestamp, tod_sample):
        """Correction in cycles for one beacon record."""
        settings = self.settings
        error = to_signed(timestamp + settings.latency_comp - tod_sample, 64)
        self.last_error = saturate(error, 32)

        # Count any error of the first beacon as large, so it sets the time
        small = abs(error) <= settings.lock_enter and not (self.first and error != 0)
        self.first = False

        # Apply the whole error on a beacon that locks or unlocks the block
        was_locked = self.locked
        if self.locked:
            if abs(error) > settings.lock_exit:
                self.locked = False
                self.in_row = 0
        else:
            self.in_row = self.in_row + 1 if small else 0
            if self.in_row >= max(settings.lock_count, 1):
                self.locked = True

        if not (was_locked and self.locked):
            self.integral = 0
            return error

        self.integral = saturate(self.integral + error, 32)
        correction = error >> settings.kp
        if settings.i_enable:
            correction += self.integral >> settings.ki
        return clamp(correction, -settings.clamp, settings.clamp)
