import math

PHASE_BITS = 40             # exact phase accumulator, turns x 2^40
PHASE_KEEP = 28             # phase handed to the table lookup
TABLE_SIZE = 256            # one octant at 1/2048 turn
TWO_PI_Q12 = round(2 * math.pi * 2 ** 12)
EPSILON_SHIFT = 16          # residual angle in 2^-24 rad
SIN_45 = round(math.sin(math.pi / 4) * 2 ** 16)
ONE_MINUS_COS_45 = round((1 - math.cos(math.pi / 4)) * 2 ** 17)
TAYLOR_BOUND = 1.2e-6
SINE_ENTRY_ROUNDING = 2.0 ** -17
ONE_MINUS_COSINE_ENTRY_ROUNDING = 2.0 ** -18
OUTPUT_ROUNDING = 2.0 ** -17
UNIT = 1 << 16              # coefficient 1.0, Q2.16

# Octant unfolding: (cosine source is sine, cosine negated, sine source is cosine, sine negated)
OCTANTS = (
    (False, False, False, False),
    (True, False, True, False),
    (True, True, True, False),
    (False, True, False, False),
    (False, True, False, True),
    (True, True, True, True),
    (True, False, True, True),
    (False, False, False, True),
)


def table_entry(index):
    """Entry i of the table: [15:0] round(sin(theta) 2^16), [31:16] round((1-cos(theta)) 2^17)."""
    theta = 2 * math.pi * index / 2048
    sine = round(math.sin(theta) * 2 ** 16)
    one_minus_cosine = round((1 - math.cos(theta)) * 2 ** 17)
    assert 0 <= sine < 65536 and 0 <= one_minus_cosine < 65536
    return (one_minus_cosine << 16) | sine


def table_contents():
    return [table_entry(index) for index in range(TABLE_SIZE)]


def phase_constant(length, inverse):
    """Phase increment per exponent step, about 2^40 / T: round(2^40 / odd part) >> power of two.

    Negated modulo 2^40 when forward.
    """
    odd, power = length, 0
    while odd % 2 == 0:
        odd //= 2
        power += 1
    constant = round(2 ** PHASE_BITS / odd) >> power
    if inverse:
        return constant
    return (-constant) % (1 << PHASE_BITS)


def phase(exponent, constant):
    """28-bit phase (turns x 2^28) of exponent X: (X * constant mod 2^40) >> 12."""
    return ((exponent * constant) % (1 << PHASE_BITS)) >> (PHASE_BITS - PHASE_KEEP)


def fold(phase28):
    """Rounded table index, octant, folded index (0..256) and signed residual (2^-28 turn)."""
    rounded = (phase28 + (1 << 16)) >> 17
    residual = ((phase28 + (1 << 16)) & 0x1FFFF) - (1 << 16)
    index = rounded & 2047
    octant = index >> 8
    within = index & 255
    if octant & 1:
        return octant, 256 - within, -residual
    return octant, within, residual


def residual_angle(residual):
    """Residual angle in units of 2^-24 rad, rounded."""
    return (residual * TWO_PI_Q12 + (1 << (EPSILON_SHIFT - 1))) >> EPSILON_SHIFT


def corrected(phase28, table):
    """Cosine and sine before the final rounding, in units of 2^-38.

    cos = 1 - C 2^-17 - E (S >> 2) 2^-38 and sin = S 2^-16 + E 2^-24 - E (C >> 3) 2^-38, with
    S and C the entry's sine and one minus cosine and E the residual angle in 2^-24 rad.
    """
    octant, folded, residual = fold(phase28)
    angle = residual_angle(residual)
    if folded == 256:
        sine, one_minus_cosine = SIN_45, ONE_MINUS_COS_45
    else:
        sine, one_minus_cosine = table[folded] & 0xFFFF, table[folded] >> 16
    cosine_folded = (1 << 38) - (one_minus_cosine << 21) - angle * (sine >> 2)
    sine_folded = (sine << 22) + (angle << 14) - angle * (one_minus_cosine >> 3)
    cosine_from_sine, cosine_negated, sine_from_cosine, sine_negated = OCTANTS[octant]
    cosine_value = sine_folded if cosine_from_sine else cosine_folded
    sine_value = cosine_folded if sine_from_cosine else sine_folded
    if cosine_negated:
        cosine_value = -cosine_value
    if sine_negated:
        sine_value = -sine_value
    return cosine_value, sine_value


def twiddle(phase28, table):
    """Twiddle exp(j 2 pi phase) as (cos, sin), 18-bit Q2.16 integers."""
    cosine_value, sine_value = corrected(phase28, table)
    return (cosine_value + (1 << 21)) >> 22, (sine_value + (1 << 21)) >> 22


def twiddle_of(exponent, length, inverse, table):
    """Twiddle exp(-+j 2 pi X / T) for exponent X of phase length T."""
    return twiddle(phase(exponent, phase_constant(length, inverse)), table)
