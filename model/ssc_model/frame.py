# Slot grid and burst format

from dataclasses import dataclass

from .crc import crc32_words

WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1

LOCK_IDLE_WORD = 0xAAAA_AAAA_AAAA_AAAA
PREAMBLE_WORD = 0x0F21_DDB6_6CAD_4A26

SLOT_CYCLES = 256
SLOT_BITS = SLOT_CYCLES * WORD_BITS
CALENDAR_SLOTS = 64
GRID_STEP_CYCLE = 247
TX_START_CYCLE = 248

# Header 0, header 1 and the CRC word, plus the aligner's spill word
FIXED_WORDS = 4


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


@dataclass(frozen=True)
class Frame:
    """Lengths from the FRAME register, in words, and the SERVO clamp."""
    guard: int = 16
    lock_idle: int = 4
    preamble: int = 1
    payload_max: int = 227
    servo_clamp: int = 4

    @property
    def reserve(self):
        return SLOT_CYCLES - (self.guard + self.lock_idle + self.preamble
                              + FIXED_WORDS + self.payload_max)

    @property
    def fits(self):
        # Keep room at the slot's end for the largest shortening
        return self.lock_idle >= 1 and self.reserve >= self.servo_clamp

    @property
    def max_skew(self):
        return WORD_BITS * self.guard

    @property
    def nominal_preamble_position(self):
        return WORD_BITS * (self.guard + self.lock_idle)

    @property
    def search_last_cycle(self):
        return 2 * self.guard + self.lock_idle + 2


DEFAULT_FRAME = Frame()


@dataclass(frozen=True)
class Header:
    source: int
    destination: int
    length: int
    advance: int
    returned_skew: int
    launch_time: int

    def words(self):
        header0 = (to_unsigned(self.source, 10)
                   | to_unsigned(self.destination, 10) << 10
                   | to_unsigned(self.length, 8) << 20
                   | to_unsigned(self.advance, 16) << 32
                   | to_unsigned(self.returned_skew, 16) << 48)
        return [header0, to_unsigned(self.launch_time, 64)]


def parse_header(header0, header1):
    return Header(source=header0 & 0x3FF,
                  destination=(header0 >> 10) & 0x3FF,
                  length=(header0 >> 20) & 0xFF,
                  advance=to_signed(header0 >> 32, 16),
                  returned_skew=to_signed(header0 >> 48, 16),
                  launch_time=header1)


def crc_word(header, payload):
    return crc32_words(header.words() + list(payload))


def burst_words(frame, header, payload):
    """Words from the first lock-idle word to the CRC word, before alignment."""
    words = [LOCK_IDLE_WORD] * frame.lock_idle
    words += [PREAMBLE_WORD] * frame.preamble
    words += header.words()
    words += list(payload)
    words.append(crc_word(header, payload))
    return words


def pack_bits(words):
    bits = 0
    for index, word in enumerate(words):
        bits |= (word & WORD_MASK) << (WORD_BITS * index)
    return bits


def unpack_bits(bits, count):
    return [(bits >> (WORD_BITS * index)) & WORD_MASK for index in range(count)]


def shift_bits(bits, shift):
    """Move a stream later by `shift` bits, or earlier if negative."""
    if shift >= 0:
        return bits << shift
    return bits >> -shift
