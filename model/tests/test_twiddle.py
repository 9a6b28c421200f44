import math
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import twiddle  # noqa: E402
from addressing import IDFT_PRB_COUNTS  # noqa: E402

# Every phase length the engine uses: rotation and FFT twiddles at 2N, inverse at 12 P.
LENGTHS = [(4096, False), (3072, False)] + [(12 * prb_count, True)
                                             for prb_count in IDFT_PRB_COUNTS]


def worst_errors(table, length, inverse):
    """Largest error of the corrected value (before the final rounding) and of the output."""
    constant = twiddle.phase_constant(length, inverse)
    sign = 1 if inverse else -1
    worst_corrected = 0.0
    worst_output = 0.0
    for exponent in range(length):
        angle = sign * 2 * math.pi * exponent / length
        phase = twiddle.phase(exponent, constant)
        cosine, sine = twiddle.corrected(phase, table)
        worst_corrected = max(worst_corrected,
                              abs(cosine / 2 ** 38 - math.cos(angle)),
                              abs(sine / 2 ** 38 - math.sin(angle)))
        cosine, sine = twiddle.twiddle(phase, table)
        worst_output = max(worst_output,
                           abs(cosine / 2 ** 16 - math.cos(angle)),
                           abs(sine / 2 ** 16 - math.sin(angle)))
    return worst_corrected, worst_output


def test_table_format():
    table = twiddle.table_contents()
    assert len(table) == 256
    assert table[0] == 0
    for index, entry in enumerate(table):
        theta = 2 * math.pi * index / 2048
        assert abs((entry & 0xFFFF) / 2 ** 16 - math.sin(theta)) <= 2 ** -17
        assert abs((entry >> 16) / 2 ** 17 - (1 - math.cos(theta))) <= 2 ** -18


@pytest.mark.parametrize("length,inverse", LENGTHS)
def test_every_twiddle_within_bound(length, inverse):
    """Entry rounding plus 1.2e-6 before the output rounding, plus 2^-17 after it."""
    table = twiddle.table_contents()
    corrected, output = worst_errors(table, length, inverse)
    bound = twiddle.SINE_ENTRY_ROUNDING + twiddle.TAYLOR_BOUND
    assert corrected <= bound
    assert output <= bound + twiddle.OUTPUT_ROUNDING


def test_unit_twiddle_is_exact():
    table = twiddle.table_contents()
    for length, inverse in LENGTHS:
        assert twiddle.twiddle_of(0, length, inverse, table) == (twiddle.UNIT, 0)


def test_bad_entry_is_caught():
    """One entry off by 8 LSB breaks the bound for a length that uses it."""
    table = twiddle.table_contents()
    table[37] += 8
    corrected, _ = worst_errors(table, 4096, False)
    assert corrected > twiddle.SINE_ENTRY_ROUNDING + twiddle.TAYLOR_BOUND
