import addressing
import twiddle

CONSTANT_BITS = 15          # butterfly constants, Q2.15
PRODUCT_SHIFT = 14          # multiplier output keeps 2 fractional bits
FRACTION_BITS = 2

# Butterfly constants: round(c 2^15)
HALF_NEGATED = -(1 << 14)
QUARTER_NEGATED = -(1 << 13)
SIN_60 = 28378
FIVE_COS = 18318            # (cos(2pi/5) - cos(4pi/5)) / 2
FIVE_SIN = 31164            # sin(2pi/5)
FIVE_SIN_DIFFERENCE = -11904    # sin(4pi/5) - sin(2pi/5)
FIVE_SIN_SUM = 50425        # sin(2pi/5) + sin(4pi/5)

# Guard bits of a pass by kind and radix
GUARD_BITS = {
    ("rotation", 4): 3, ("rotation", 3): 3,
    ("twiddle", 2): 2, ("twiddle", 3): 2, ("twiddle", 4): 3, ("twiddle", 5): 3,
    ("weight", 2): 4, ("weight", 3): 4, ("weight", 4): 5, ("weight", 5): 5,
    ("cross", 2): 2,
}


# WORDS
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    """Two complex samples of a 64-bit word: lane 0 from [31:0], lane 1 from [63:32]."""
    return [(signed(word >> (32 * lane), 16), signed(word >> (32 * lane + 16), 16))
            for lane in range(2)]


def pack(samples):
    word = 0
    for lane, (real, imag) in enumerate(samples):
        word |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * lane)
    return word


def new_buffer():
    return [[0] * addressing.WORDS_PER_BANK for _ in range(addressing.BANKS)]


# ARITHMETIC
def multiply(sample, coefficient):
    """Complex product of a 16-bit sample and a Q2.16 coefficient, rounded to 2 fraction bits."""
    sample_real, sample_imag = sample
    coefficient_real, coefficient_imag = coefficient
    real = sample_real * coefficient_real - sample_imag * coefficient_imag
    imag = sample_real * coefficient_imag + sample_imag * coefficient_real
    rounding = 1 << (PRODUCT_SHIFT - 1)
    return (real + rounding) >> PRODUCT_SHIFT, (imag + rounding) >> PRODUCT_SHIFT


def constant_multiply(constant, value):
    """Real constant (Q2.15) times a complex value, rounded."""
    rounding = 1 << (CONSTANT_BITS - 1)
    return ((value[0] * constant + rounding) >> CONSTANT_BITS,
            (value[1] * constant + rounding) >> CONSTANT_BITS)


def add(*values):
    return sum(value[0] for value in values), sum(value[1] for value in values)


def negate(value):
    return -value[0], -value[1]


def times_j(value):
    return -value[1], value[0]


def butterfly(inputs, inverse):
    """Radix 2, 3, 4 or 5 DFT of the inputs (forward sign exp(-j), inverse exp(+j))."""
    radix = len(inputs)
    if radix == 2:
        return [add(inputs[0], inputs[1]), add(inputs[0], negate(inputs[1]))]
    if radix == 4:
        x0, x1, x2, x3 = inputs
        sum_even, difference_even = add(x0, x2), add(x0, negate(x2))
        sum_odd, difference_odd = add(x1, x3), add(x1, negate(x3))
        rotated = times_j(difference_odd)
        if not inverse:
            rotated = negate(rotated)
        return [add(sum_even, sum_odd), add(difference_even, rotated),
                add(sum_even, negate(sum_odd)), add(difference_even, negate(rotated))]

    # Radix 3 runs in the radix-5 structure with inputs in slots 0, 1 and 4.
    if radix == 3:
        x0, x1, x2, x3, x4 = inputs[0], inputs[1], (0, 0), (0, 0), inputs[2]
        constants = (HALF_NEGATED, 0, SIN_60, 0, 0)
    else:
        x0, x1, x2, x3, x4 = inputs
        constants = (QUARTER_NEGATED, FIVE_COS, FIVE_SIN, FIVE_SIN_DIFFERENCE, FIVE_SIN_SUM)
    total = add(x1, x4, x2, x3)
    sum_difference = add(x1, x4, negate(x2), negate(x3))
    difference_sum = add(x1, negate(x4), x2, negate(x3))
    difference_1 = add(x1, negate(x4))
    difference_2 = add(x2, negate(x3))
    term_a = constant_multiply(constants[0], total)
    term_b = constant_multiply(constants[1], sum_difference)
    term_e = constant_multiply(constants[2], difference_sum)
    term_f = constant_multiply(constants[3], difference_2)
    term_g = constant_multiply(constants[4], difference_1)
    output_0 = add(x0, total)
    base = add(x0, term_a)
    quadrature_1 = add(term_e, term_f)
    quadrature_2 = add(term_g, negate(term_e))
    rotated_1 = times_j(quadrature_1)
    rotated_2 = times_j(quadrature_2)
    if not inverse:
        rotated_1, rotated_2 = negate(rotated_1), negate(rotated_2)
    output_1 = add(base, term_b, rotated_1)
    output_4 = add(base, term_b, negate(rotated_1))
    output_2 = add(base, negate(term_b), rotated_2)
    output_3 = add(base, negate(term_b), negate(rotated_2))
    if radix == 3:
        return [output_0, output_1, output_4]
    return [output_0, output_1, output_2, output_3, output_4]


def scale(value, shift):
    """Round half up and drop the fraction bits plus the pass shift."""
    total = shift + FRACTION_BITS
    rounding = 1 << (total - 1)
    result = ((value[0] + rounding) >> total, (value[1] + rounding) >> total)
    assert all(-32768 <= part < 32768 for part in result), "pass overflow"
    return result


def magnitude_bits(sample):
    """OR of the components' magnitude bits (one's complement of negative values)."""
    bits = 0
    for part in sample:
        bits |= (~part if part < 0 else part) & 0x7FFF
    return bits


def headroom(bits):
    return 15 - bits.bit_length()


# ENGINE
class Engine:
    """One tile's engine: twiddle table, buffer headroom and the job steps."""

    def __init__(self, table=None):
        self.table = table if table is not None else twiddle.table_contents()
        self.buffer_headroom = 0
        self.pass_shifts = []

    def run_passes(self, buffer, passes, length, inverse, first_headroom, coefficient_of):
        input_headroom = first_headroom
        total_shift = 0
        self.pass_shifts = []
        for one_pass in passes:
            shift = max(0, GUARD_BITS[(one_pass.kind, one_pass.radix)] - input_headroom)
            self.pass_shifts.append(shift)
            total_shift += shift
            bits = 0
            for elements in one_pass.butterflies:
                products = [[], []]
                for element in elements:
                    samples = unpack(buffer[element.bank][element.address])
                    for lane in range(2):
                        coefficient = coefficient_of(one_pass, element, lane)
                        products[lane].append(multiply(samples[lane], coefficient))
                if one_pass.kind == "cross":
                    first = butterfly([products[0][0], products[1][0]], inverse)
                    second = butterfly([products[0][1], products[1][1]], inverse)
                    outputs = [(first[0], second[0]), (first[1], second[1])]
                else:
                    lanes = [butterfly(products[lane], inverse) for lane in range(2)]
                    outputs = list(zip(lanes[0], lanes[1]))
                for element, pair in zip(elements, outputs):
                    samples = [scale(value, shift) for value in pair]
                    for sample in samples:
                        bits |= magnitude_bits(sample)
                    buffer[element.bank][element.address] = pack(samples)
            input_headroom = headroom(bits)
        return total_shift, input_headroom

    def fft(self, buffer, n1536):
        """FFT of the symbol in place; returns the block exponent."""
        size = addressing.carrier(n1536)[0]
        length = 2 * size

        def coefficient_of(one_pass, element, lane):
            if one_pass.kind == "rotation":
                exponent = 2 * element.position + lane
            elif one_pass.kind == "cross":
                exponent = element.exponent if lane == 1 else 0
            else:
                exponent = element.exponent
            return twiddle.twiddle_of(exponent, length, False, self.table)

        exponent, final_headroom = self.run_passes(
            buffer, addressing.fft_passes(n1536), length, False, 0, coefficient_of)
        self.buffer_headroom = final_headroom
        return exponent

    def idft(self, buffer, n1536, prb_start, prb_count, weights):
        """Inverse DFT of one section in place; weights[p] = (I, Q) of PRB p (Q2.14)."""
        length = 12 * prb_count

        def coefficient_of(one_pass, element, lane):
            if one_pass.kind == "weight":
                real, imag = weights[prb_start + element.prb]
                return real * 4, imag * 4
            if one_pass.kind == "cross":
                exponent = element.exponent if lane == 1 else 0
            else:
                exponent = element.exponent
            return twiddle.twiddle_of(exponent, length, True, self.table)

        exponent, final_headroom = self.run_passes(
            buffer, addressing.idft_passes(prb_start, prb_count, n1536), length, True,
            self.buffer_headroom, coefficient_of)
        self.buffer_headroom = min(self.buffer_headroom, final_headroom)
        return exponent


# BUFFER ACCESS IN NATURAL ORDER
def write_time_samples(buffer, samples, n1536):
    """Place N time samples (I, Q) as the ingress does."""
    for word in range(len(samples) // 2):
        bank, address = addressing.time_word(word, n1536)
        buffer[bank][address] = pack(samples[2 * word:2 * word + 2])


def read_bins(buffer, n1536):
    size = addressing.carrier(n1536)[0]
    bins = []
    for pair in range(size // 2):
        bank, address = addressing.fft_pair_word(pair, n1536)
        bins.extend(unpack(buffer[bank][address]))
    return bins


def read_section_time(buffer, n1536, prb_start, prb_count):
    samples = []
    for pair in range(6 * prb_count):
        bank, address = addressing.idft_pair_word(pair, prb_start, prb_count, n1536)
        samples.extend(unpack(buffer[bank][address]))
    return samples
