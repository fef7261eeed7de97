# Beacon format and receiver

from .crc import crc16_bytes

BEACON_SYNC = 0xB5C3_A6F1

GOOD = "good"
BAD_CRC = "bad_crc"
BAD_SLOT = "bad_slot"


def slot_of(timestamp):
    return (timestamp >> 8) & 0xFFFF


def beacon_crc(timestamp, slot):
    data = timestamp.to_bytes(8, "big") + slot.to_bytes(2, "big")
    return crc16_bytes(data)


def make_beacon(timestamp, slot=None, crc=None):
    """Four beacon words; a given slot or CRC overrides the correct one."""
    if slot is None:
        slot = slot_of(timestamp)
    if crc is None:
        crc = beacon_crc(timestamp, slot)
    return [BEACON_SYNC, timestamp >> 32, timestamp & 0xFFFF_FFFF, slot << 16 | crc]


def check_beacon(words):
    """Verdict and timestamp of words 1 to 3 after a sync word."""
    timestamp = words[1] << 32 | words[2]
    slot = words[3] >> 16
    if words[3] & 0xFFFF != beacon_crc(timestamp, slot):
        return BAD_CRC, timestamp
    if slot != slot_of(timestamp):
        return BAD_SLOT, timestamp
    return GOOD, timestamp


def receive_beacons(stream):
    """Verdicts of the beacons in a stream of (word, valid) pairs."""
    results = []
    collected = None
    for word, valid in stream:
        if not valid:
            continue

        # Wait for the sync word, then take three more valid words
        if collected is None:
            if word == BEACON_SYNC:
                collected = [word]
            continue
        collected.append(word)
        if len(collected) == 4:
            results.append(check_beacon(collected))
            collected = None
    return results
