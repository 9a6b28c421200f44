BANKS = 4
WORDS_PER_BANK = 256

# Pipeline delays of the engine in cycles, shared with the RTL.
READ_TO_WRITE = 18          # last read of a butterfly to its first write, as decided
JOB_START_CYCLES = 13       # command accepted to the first read decision
JOB_END_CYCLES = 1          # last write decision plus one to the done pulse
WRITE_QUEUE = 6             # butterfly outputs waiting for a free bank

IDFT_PRB_COUNTS = (1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30, 32, 36,
                   40, 45, 48, 50, 54, 60, 64, 72, 75, 80, 81, 90, 96, 100)


# CARRIERS
def carrier(n1536):
    """Return (N, number of PRBs) of a carrier."""
    return (1536, 75) if n1536 else (2048, 100)


def digit_sum4(value):
    total = 0
    while value:
        total += value & 3
        value >>= 2
    return total


def reverse4(value):
    """Reverse the four base-4 digits of an 8-bit value."""
    result = 0
    for _ in range(4):
        result = (result << 2) | (value & 3)
        value >>= 2
    return result


# RADIX PLANS
def fft_radices(n1536):
    """Radices of the half-length transform that each lane runs, in pass order."""
    return [4, 4, 4, 4, 3 if n1536 else 4]


def idft_radices(prb_count):
    """Radices of the half-length inverse transform (6 x P points), in pass order."""
    half = 6 * prb_count
    counts = {}
    for radix in (2, 3, 5):
        counts[radix] = 0
        while half % radix == 0:
            half //= radix
            counts[radix] += 1
    assert half == 1, "P must be 2^a 3^b 5^c"
    fours, twos = divmod(counts[2], 2)
    return [5] * counts[5] + [3] * counts[3] + [2] * twos + [4] * fours


def strides(radices):
    """Position stride of each digit: the product of the radices of later passes."""
    result = []
    for index in range(len(radices)):
        product = 1
        for radix in radices[index + 1:]:
            product *= radix
        result.append(product)
    return result


def weights(radices):
    """Weight of each digit in the output index: the product of the radices of earlier passes."""
    result = []
    product = 1
    for radix in radices:
        result.append(product)
        product *= radix
    return result


def digits_of(value, radices, digit_weights):
    """Split value into digits of the given radices and weights."""
    digits = [0] * len(radices)
    order = sorted(range(len(radices)), key=lambda index: -digit_weights[index])
    for index in order:
        digits[index], value = divmod(value, digit_weights[index])
    return digits


# PHYSICAL PLACEMENT
def fft_word(digits):
    """Bank and address of an FFT lane position given by its five digits."""
    address = (digits[0] << 6) | (digits[1] << 4) | (digits[2] << 2) | digits[3]
    bank = sum(digits) % BANKS
    return bank, address


def time_word(word, n1536):
    """Bank and address of time word w (samples 2w and 2w+1) before the FFT."""
    last = 3 if n1536 else 4
    upper, low = divmod(word, last)
    return (low + digit_sum4(upper)) % BANKS, upper


def lane_output_word(index):
    """Bank and address of the word that holds lane output index k after the lane passes."""
    return ((index >> 8) + digit_sum4(index & 255)) % BANKS, reverse4(index & 255)


def cross_source(pair, half):
    """Lane output index of the word that receives output pair `pair` of the cross pass."""
    if 2 * pair < half:
        return 2 * pair
    return 2 * pair - half + 1


def fft_pair_word(pair, n1536):
    """Bank and address of bins 2m and 2m+1 after the FFT."""
    half = carrier(n1536)[0] // 2
    return lane_output_word(cross_source(pair, half))


def section_first_pair(prb_start, n1536):
    """FFT bin pair of the first two subcarriers of a section."""
    size, prbs = carrier(n1536)
    return (6 * prb_start - 3 * prbs) % (size // 2)


def idft_position_word(position, prb_start, n1536):
    """Bank and address of IDFT lane position j of a section (subcarriers 2j and 2j+1)."""
    half = carrier(n1536)[0] // 2
    pair = (section_first_pair(prb_start, n1536) + position) % half
    return fft_pair_word(pair, n1536)


def idft_pair_word(pair, prb_start, prb_count, n1536):
    """Bank and address of time samples 2q and 2q+1 of a section after its inverse transform."""
    radices = idft_radices(prb_count)
    half = 6 * prb_count
    index = cross_source(pair, half)
    digits = digits_of(index, radices, weights(radices))
    position = sum(digit * stride for digit, stride in zip(digits, strides(radices)))
    return idft_position_word(position, prb_start, n1536)


PAIR_MAP_LATENCY = 11       # cycles from pair index to bank and address in pair_map


def pair_word(n1536, time_domain, prb_start, prb_count, pair):
    """The drain's map: pair j of a section in natural order to its word.

    A frequency-domain section (PUCCH, SRS) reads subcarriers 12 p0 + 2j and 2j+1, a despread
    PUSCH section reads time samples 2j and 2j+1.
    """
    if time_domain:
        return idft_pair_word(pair, prb_start, prb_count, n1536)
    return idft_position_word(pair, prb_start, n1536)


# PASS SCHEDULES
class Element:
    """One word access of a pass: lane position, twiddle exponent and weight PRB."""

    __slots__ = ("position", "bank", "address", "exponent", "prb")

    def __init__(self, position, bank, address, exponent, prb):
        self.position = position
        self.bank = bank
        self.address = address
        self.exponent = exponent
        self.prb = prb


class Pass:
    """One pass: kind, radix, butterflies (lists of elements) and the phase length T."""

    def __init__(self, kind, radix, butterflies):
        self.kind = kind
        self.radix = radix
        self.butterflies = butterflies


def lane_pass_order(radices, index):
    """Digit vectors of one lane pass, element digit fastest, then digits 0, 1, ... in order."""
    levels = [index] + [digit for digit in range(len(radices)) if digit != index]
    digits = [0] * len(radices)
    total = 1
    for radix in radices:
        total *= radix
    for _ in range(total):
        yield list(digits)
        for level in levels:
            digits[level] += 1
            if digits[level] < radices[level]:
                break
            digits[level] = 0


def build_passes(radices, placement, lane_exponent_scale, first_kind, cross_scale):
    """Pass list of a job. `placement` maps (position, digits) to (bank, address)."""
    sigma = strides(radices)
    tau = weights(radices)
    passes = []
    for index, radix in enumerate(radices):
        sub_length = tau[index] * radix
        butterflies = []
        current = []
        for digits in lane_pass_order(radices, index):
            position = sum(d * s for d, s in zip(digits, sigma))
            bank, address = placement(position, digits)
            lower = sum(digits[j] * tau[j] for j in range(index))
            exponent = digits[index] * lower * lane_exponent_scale * sigma[index]
            current.append(Element(position, bank, address, exponent, position // 6))
            if len(current) == radix:
                butterflies.append(current)
                current = []
        kind = first_kind if index == 0 else "twiddle"
        passes.append(Pass(kind, radix, butterflies))
        assert sub_length * sigma[index] == sigma[0] * radices[0]

    half = sigma[0] * radices[0]
    butterflies = []
    for pair in range(half // 2):
        current = []
        for output in (2 * pair, 2 * pair + 1):
            digits = digits_of(output, radices, tau)
            position = sum(d * s for d, s in zip(digits, sigma))
            bank, address = placement(position, digits)
            current.append(Element(position, bank, address, output * cross_scale, 0))
        butterflies.append(current)
    passes.append(Pass("cross", 2, butterflies))
    return passes


def fft_passes(n1536):
    """Passes of the FFT: rotation pass, twiddle passes, cross pass. Phase length T = 2N."""
    return build_passes(fft_radices(n1536), lambda position, digits: fft_word(digits), 4,
                        "rotation", 2)


def idft_passes(prb_start, prb_count, n1536):
    """Passes of one section's inverse transform. Phase length T = L = 12 P."""
    return build_passes(idft_radices(prb_count),
                        lambda position, digits: idft_position_word(position, prb_start, n1536),
                        2, "weight", 1)


# BANK SCHEDULE
def schedule_pass(butterflies, radix, reads_per_word=1):
    """Cycle-level read and write schedule of one pass.

    With one lane (LANES = 1) every word is read twice in a row, once for each sample.

    Butterfly outputs enter a write queue of WRITE_QUEUE words READ_TO_WRITE cycles after the
    butterfly's last read. Each cycle the engine reads the next word of the pass and writes the
    oldest queued word whose bank differs from the read bank, preferring one in the bank of the
    following read. When every queued word is in the read bank, the read goes ahead and nothing
    is written, unless the queue could not take the next butterfly; then the read is skipped (a
    bubble) and the oldest word is written. Returns (cycles from the first read to the last
    write plus one, bubbles, per-cycle log of (read, write)).
    """
    reads = [element for butterfly in butterflies for element in butterfly
             for _ in range(reads_per_word)]
    group = radix * reads_per_word
    ready_at = {}
    queue = []
    cycle = 0
    read_index = 0
    bubbles = 0
    next_batch = 0
    writes = 0
    log = []
    while writes < len(reads) // reads_per_word:
        if ready_at.get(next_batch) == cycle:
            queue.extend(butterflies[next_batch])
            assert len(queue) <= WRITE_QUEUE, "write queue overrun"
            next_batch += 1
        read = reads[read_index] if read_index < len(reads) else None
        following = reads[read_index + 1] if read_index + 1 < len(reads) else None
        write = None
        if queue:
            eligible = [entry for entry in queue if read is None or entry.bank != read.bank]
            preferred = [entry for entry in eligible
                         if following is not None and entry.bank == following.bank]
            if preferred:
                write = preferred[0]
            elif eligible:
                write = eligible[0]
            elif len(queue) > WRITE_QUEUE - radix:
                write = queue[0]
                read = None
                bubbles += 1
            if write is not None:
                queue.remove(write)
                writes += 1
        if read is not None:
            if read_index % group == group - 1:
                ready_at[read_index // group] = cycle + READ_TO_WRITE
            read_index += 1
        log.append((read, write))
        cycle += 1
    return cycle, bubbles, log


def job_cycles(passes, lanes=2):
    """Engine cycles of one job step, command to done, and the bubbles it contains."""
    total = JOB_START_CYCLES + JOB_END_CYCLES
    bubbles = 0
    for one_pass in passes:
        repeat = 2 if lanes == 1 else 1
        cycles, pass_bubbles, _ = schedule_pass(one_pass.butterflies, one_pass.radix, repeat)
        total += cycles
        bubbles += pass_bubbles
    return total, bubbles


def reference_symbol_cycles(lanes=2):
    """Cycles of one 20 MHz AxC symbol with the reference allocation."""
    steps = [("fft", job_cycles(fft_passes(False), lanes))]
    start = 2
    for prbs in (48, 24, 16, 8):
        steps.append(("idft %d" % prbs, job_cycles(idft_passes(start, prbs, False), lanes)))
        start += prbs
    return steps
