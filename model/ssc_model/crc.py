# Burst and beacon CRCs

CRC32_POLYNOMIAL_REFLECTED = 0xEDB8_8320
CRC16_POLYNOMIAL = 0x1021


def crc32_advance(state, word, bits=64):
    """Shift the low `bits` bits of `word` into a CRC-32 state, bit 0 first."""
    for index in range(bits):
        feedback = (state ^ (word >> index)) & 1
        state >>= 1
        if feedback:
            state ^= CRC32_POLYNOMIAL_REFLECTED
    return state


def crc32_bytes(data):
    state = 0xFFFF_FFFF
    for byte in data:
        state = crc32_advance(state, byte, 8)
    return state ^ 0xFFFF_FFFF


def crc32_words(words):
    """CRC-32 over 64-bit words, each taken from byte 0 (bits [7:0]) to byte 7."""
    state = 0xFFFF_FFFF
    for word in words:
        state = crc32_advance(state, word)
    return state ^ 0xFFFF_FFFF


def crc16_bytes(data):
    """CRC-16/CCITT-FALSE: initial value FFFF, not reflected, no final XOR."""
    state = 0xFFFF
    for byte in data:
        for index in range(7, -1, -1):
            feedback = ((state >> 15) ^ (byte >> index)) & 1
            state = (state << 1) & 0xFFFF
            if feedback:
                state ^= CRC16_POLYNOMIAL
    return state
