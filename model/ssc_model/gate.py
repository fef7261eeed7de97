# Gate control

from .frame import CALENDAR_SLOTS, SLOT_CYCLES, TX_START_CYCLE

LOOKAHEAD_SLOTS = 2


def calendar_burst(calendar, slot):
    """True if the calendar has a TX or RX burst in `slot`."""
    return calendar[slot % CALENDAR_SLOTS] != 0


def gate_open(calendar, slot, tx_pending=False, rx_pending=False,
              host_tx_valid=False, tx_buffer_free=True, in_reset=False,
              lookahead=LOOKAHEAD_SLOTS):
    """Lane gate state for slot `slot`, decided at its slot cycle 0."""
    if in_reset or tx_pending or rx_pending:
        return True
    if host_tx_valid and tx_buffer_free:
        return True
    return any(calendar_burst(calendar, slot + ahead) for ahead in range(lookahead + 1))


def gated_edges_before_read(calendar, burst_slot, slot_lengths, enable_delay,
                            lookahead=LOOKAHEAD_SLOTS):
    """Gated clock edges from reopening to the first TX buffer read of a burst.

    The lane is idle before, `slot_lengths` maps a slot to its length in
    cycles (256 less its step), and the enable reaches the gate
    `enable_delay` cycles after slot cycle 0.
    """
    first_open = burst_slot
    while first_open > burst_slot - CALENDAR_SLOTS and gate_open(
            calendar, first_open - 1, lookahead=lookahead):
        first_open -= 1

    # Count cycles from the opening slot's start to cycle 248 of the slot before the burst
    cycles = 0
    for slot in range(first_open, burst_slot - 1):
        cycles += slot_lengths.get(slot, SLOT_CYCLES)
    step = SLOT_CYCLES - slot_lengths.get(burst_slot - 1, SLOT_CYCLES)
    cycles += TX_START_CYCLE - step
    return cycles - enable_delay
