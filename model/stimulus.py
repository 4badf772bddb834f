# Strobe patterns and bus operation codes

WRITE = 1
READ_COMPARE = 2
READ_IGNORE = 3

SAMPLE_CYCLES = 36


def regular_cycles(start, count, gap=SAMPLE_CYCLES):
    return [start + gap * index for index in range(count)]


def fractional_cycles(start, count, phase, numerator=1125, denominator=30.72):
    """Return strobe cycles for a rate of denominator MSPS on a numerator MHz clock.

    The gaps are 36 or 37 cycles, set by an accumulator that starts at phase (0 to 1).
    """
    cycles = []
    position = float(start) + phase
    step = numerator / denominator
    for _ in range(count):
        cycles.append(int(position))
        position += step
    return cycles
