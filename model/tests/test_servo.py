# Servo tests

import unittest

from ssc_model.servo import Servo, ServoSettings


def locked_servo(settings=ServoSettings()):
    servo = Servo(settings)
    for _ in range(settings.lock_count):
        servo.beacon(1000, 1000)
    return servo


class ServoTest(unittest.TestCase):

    def test_first_beacon_sets_the_time(self):
        servo = Servo()
        self.assertEqual(servo.beacon(5_000_000, 3), 4_999_997)
        self.assertFalse(servo.locked)

        # Count a small first error as large, so locking needs four more
        servo = Servo()
        self.assertEqual(servo.beacon(101, 100), 1)
        for _ in range(3):
            servo.beacon(100, 100)
        self.assertFalse(servo.locked)
        servo.beacon(100, 100)
        self.assertTrue(servo.locked)

    def test_lock_needs_count_in_a_row(self):
        servo = Servo()
        servo.beacon(0, 0)
        servo.beacon(2, 0)
        servo.beacon(0, 3)
        servo.beacon(0, 0)
        servo.beacon(0, 2)
        self.assertFalse(servo.locked)
        self.assertEqual(servo.in_row, 2)
        servo.beacon(0, 0)
        servo.beacon(-2, 0)
        self.assertTrue(servo.locked)

    def test_locked_pi_terms_and_clamp(self):
        servo = locked_servo()
        self.assertEqual(servo.integral, 0)
        self.assertEqual(servo.beacon(1003, 1000), 1)

        # Note that a negative integral shifts to -1, not 0
        self.assertEqual(servo.beacon(1000, 1005), -4)
        self.assertEqual(servo.beacon(1030, 1000), 4)
        self.assertEqual(servo.beacon(1000, 1032), -4)
        self.assertTrue(servo.locked)

        # Add the integral term once it reaches 64
        servo = locked_servo(ServoSettings(clamp=255, lock_exit=200))
        corrections = [servo.beacon(31, 0) for _ in range(3)]
        self.assertEqual(corrections, [15, 15, 15 + 1])
        servo = locked_servo(ServoSettings(clamp=255, lock_exit=200, i_enable=False))
        self.assertEqual([servo.beacon(31, 0) for _ in range(3)], [15, 15, 15])

    def test_unlock_takes_whole_error(self):
        servo = locked_servo()
        self.assertEqual(servo.beacon(1033, 1000), 33)
        self.assertFalse(servo.locked)
        self.assertEqual(servo.integral, 0)

    def test_saturation(self):
        servo = Servo(ServoSettings(lock_exit=255, lock_enter=255, lock_count=1))
        servo.beacon(1, 0)
        servo.beacon(0, 0)
        self.assertTrue(servo.locked)
        servo.integral = 0x7FFF_FFF0
        servo.beacon(200, 0)
        self.assertEqual(servo.integral, 0x7FFF_FFFF)
        servo.beacon(1 << 40, 0)
        self.assertEqual(servo.last_error, 0x7FFF_FFFF)
        self.assertFalse(servo.locked)

    def test_latency_compensation(self):
        servo = Servo(ServoSettings(latency_comp=-7))
        self.assertEqual(servo.beacon(100, 90), 3)


if __name__ == "__main__":
    unittest.main()
