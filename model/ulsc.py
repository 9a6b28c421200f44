import os
import sys

import numpy as np

# The engine model imports its neighbours by plain name.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import engine  # noqa: E402
import twiddle  # noqa: E402

# SUBSYSTEM SIZES
TILES = 8
LOCAL_AXC = 6
AXC_COUNT = TILES * LOCAL_AXC
DESCRIPTOR_SLOTS = 32
SYMBOL_WRAP = 140
AHEAD_WINDOW = 70
BANK_PRBS = 100

KIND_PUSCH = 0
KIND_PUCCH = 1
KIND_SRS = 2

MESSAGE_SECTION = 1
MESSAGE_WEIGHTS = 2
MESSAGE_SWAP = 3

# SPINE REGISTERS
SPINE_ID = 0x000
MBIST_STATUS = 0x008
BAD_TAG = 0x010
CTL_BAD = 0x014
BURSTS = 0x018
SPINE_SECTIONS = 0x01C
SPINE_ID_VALUE = 0x554C5343

# TILE REGISTERS
TILE_ID = 0x000
CARRIER = 0x004
TABLE_ADDR = 0x008
TABLE_DATA = 0x00C
BURST_OK = 0x010
BURST_BAD = 0x014
JOB_EMPTY = 0x018
DESC_STALE = 0x01C
DESC_BAD = 0x020
WEIGHT_DROP = 0x024
DESC_OVERFLOW = 0x028
TILE_SECTIONS = 0x02C
TILE_STATUS = 0x030
TILE_ID_BASE = 0x54494C00
LANES = 2

TILE_COUNTERS = (BURST_OK, BURST_BAD, JOB_EMPTY, DESC_STALE, DESC_BAD, WEIGHT_DROP, DESC_OVERFLOW,
                 TILE_SECTIONS)
SPINE_COUNTERS = (BAD_TAG, CTL_BAD, BURSTS, SPINE_SECTIONS)
COUNTER_MAX = 65535


class Ambiguous(Exception):
    """The outcome of a case would depend on timing that the order-level model does not see."""


# CARRIERS AND BURSTS
def carrier_size(n1536):
    return 1536 if n1536 else 2048


def carrier_prbs(n1536):
    return 75 if n1536 else 100


def cyclic_prefix(n1536, symbol):
    long_prefix = symbol in (0, 7)
    if n1536:
        return 120 if long_prefix else 108
    return 160 if long_prefix else 144


def burst_beats(n1536, symbol):
    return (cyclic_prefix(n1536, symbol) + carrier_size(n1536)) // 2


def extended_symbol(subframe, symbol):
    return 14 * subframe + symbol


def is_behind(message_symbol, job_symbol):
    """A message is behind a job when it lies 70 or more extended symbols before it."""
    return (message_symbol - job_symbol) % SYMBOL_WRAP >= AHEAD_WINDOW


def smooth_length(prb_count):
    """True when P is of the form 2^a 3^b 5^c."""
    if prb_count < 1:
        return False
    for radix in (2, 3, 5):
        while prb_count % radix == 0:
            prb_count //= radix
    return prb_count == 1


def subcarrier_bins(first_prb, prb_count, n1536):
    """FFT bins of a section's subcarriers, in subcarrier order (bin 0 is just above DC)."""
    size = carrier_size(n1536)
    start = 12 * first_prb - 6 * carrier_prbs(n1536)
    return (start + np.arange(12 * prb_count)) % size


# SAMPLE PACKING
def pack_samples(samples):
    """Complex integer samples to 64-bit beats, first sample in [31:0], I in the low half."""
    real = np.asarray(np.real(samples), dtype=np.int64) & 0xFFFF
    imag = np.asarray(np.imag(samples), dtype=np.int64) & 0xFFFF
    words = (real | (imag << 16)).astype(np.uint64)
    return words[0::2] | (words[1::2] << np.uint64(32))


def unpack_beats(beats):
    beats = np.asarray(beats, dtype=np.uint64)
    words = np.empty(2 * len(beats), dtype=np.int64)
    words[0::2] = (beats & np.uint64(0xFFFFFFFF)).astype(np.int64)
    words[1::2] = (beats >> np.uint64(32)).astype(np.int64)
    real = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    imag = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return real + 1j * imag


def to_word16(value):
    return int(value) & 0xFFFF


# CONTROL MESSAGES
def section_message(axc, subframe, symbol, kind, final, section_id, first_prb, prb_count):
    header = (MESSAGE_SECTION << 28) | (axc << 22) | (subframe << 18) | (symbol << 14)
    header |= (kind << 12) | (int(final) << 11)
    body = (section_id << 20) | (first_prb << 13) | (prb_count << 6)
    return [(1, 0, header), (0, 1, body)]


def weights_message(axc, bank, first_prb, weights):
    """weights: complex integers with 14 fractional bits, one for each PRB from first_prb."""
    header = (MESSAGE_WEIGHTS << 28) | (axc << 22) | (bank << 21) | (first_prb << 14)
    header |= len(weights) << 7
    words = [(1, 0, header)]
    for weight in weights:
        words.append((0, 0, to_word16(np.real(weight)) | (to_word16(np.imag(weight)) << 16)))
    words[-1] = (words[-1][0], 1, words[-1][2])
    return words


def swap_message(axc, bank, subframe, symbol):
    header = (MESSAGE_SWAP << 28) | (axc << 22) | (bank << 21) | (subframe << 17) | (symbol << 13)
    return [(1, 1, header)]


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed16(value):
    return ((value & 0xFFFF) ^ 0x8000) - 0x8000


# EGRESS FORMAT
def block_exponent(components):
    """Least right shift that brings every component into -256 to 255."""
    for shift in range(8):
        shifted = components >> shift
        if shifted.min() >= -256 and shifted.max() <= 255:
            return shift
    raise ValueError("component outside 16 bits")


def pack_payload(samples):
    """BFP blocks of 28 bytes for 12 P complex samples, as a list of bytes."""
    real = np.asarray(np.real(samples), dtype=np.int64)
    imag = np.asarray(np.imag(samples), dtype=np.int64)
    stream = []
    for block in range(len(real) // 12):
        components = np.empty(24, dtype=np.int64)
        components[0::2] = real[12 * block:12 * block + 12]
        components[1::2] = imag[12 * block:12 * block + 12]
        shift = block_exponent(components)
        bits = 0
        for value in components >> shift:
            bits = (bits << 9) | (int(value) & 0x1FF)
        stream.append(shift)
        stream.extend(bits.to_bytes(27, "big"))
    return stream


def section_header(axc, subframe, symbol, kind, section_id, first_prb, prb_count, exponent):
    assert 0 <= exponent < 64, "block exponent outside its header field"
    header = (axc << 58) | (subframe << 54) | (symbol << 50) | (kind << 48)
    header |= (section_id << 36) | (first_prb << 29) | (prb_count << 22) | (exponent << 16)
    return header


def section_beats(header, samples):
    """Beats of one section as (first, last, data), the header beat first."""
    stream = pack_payload(samples)
    stream.extend([0] * (-len(stream) % 8))
    beats = [(1, 0, header)]
    for offset in range(0, len(stream), 8):
        beats.append((0, 0, int.from_bytes(bytes(stream[offset:offset + 8]), "big")))
    beats[-1] = (beats[-1][0], 1, beats[-1][2])
    return beats


# ENGINE ADAPTER
def table_words():
    """The 256 entries of a lane table, as written with TABLE_DATA."""
    return twiddle.table_contents()


def integer_pairs(samples):
    return [(int(np.real(value)), int(np.imag(value))) for value in samples]


def complex_array(pairs):
    return np.array([real + 1j * imag for real, imag in pairs], dtype=complex)


class JobEngine:
    """The engine model working on one job's buffer, with natural-order reads of the results."""

    def __init__(self, table, samples, n1536):
        self.n1536 = n1536
        self.engine = engine.Engine(list(table))
        self.buffer = engine.new_buffer()
        engine.write_time_samples(self.buffer, integer_pairs(samples), n1536)
        self.fft_exponent = self.engine.fft(self.buffer, n1536)

    def despread(self, first_prb, prb_count, weights):
        """Weighted inverse DFT of one section in place; returns its block exponent."""
        return self.engine.idft(self.buffer, self.n1536, first_prb, prb_count,
                                integer_pairs(weights))

    def bins(self, first_prb, prb_count):
        natural = complex_array(engine.read_bins(self.buffer, self.n1536))
        return natural[subcarrier_bins(first_prb, prb_count, self.n1536)]

    def time_samples(self, first_prb, prb_count):
        return complex_array(engine.read_section_time(self.buffer, self.n1536, first_prb,
                                                      prb_count))


# SECTIONS AND JOBS
class Descriptor:
    def __init__(self, local, subframe, symbol, kind, final, section_id, first_prb, prb_count):
        self.local = local
        self.subframe = subframe
        self.symbol = symbol
        self.kind = kind
        self.final = final
        self.section_id = section_id
        self.first_prb = first_prb
        self.prb_count = prb_count
        self.extended = extended_symbol(subframe, symbol)


class Section:
    def __init__(self, tile, axc, descriptor, exponent, samples, phase, bank=None):
        self.tile = tile
        self.bank = bank
        self.axc = axc
        self.descriptor = descriptor
        self.exponent = exponent
        self.samples = samples
        self.phase = phase
        header = section_header(axc, descriptor.subframe, descriptor.symbol, descriptor.kind,
                                descriptor.section_id, descriptor.first_prb,
                                descriptor.prb_count, exponent)
        self.beats = section_beats(header, samples)


class Job:
    def __init__(self, local, subframe, symbol, n1536, samples, burst_number):
        self.local = local
        self.subframe = subframe
        self.symbol = symbol
        self.extended = extended_symbol(subframe, symbol)
        self.n1536 = n1536
        self.samples = samples
        self.burst_number = burst_number
        self.uses_bank = False


# TILE
class Tile:
    def __init__(self, index):
        self.index = index
        self.weights = np.zeros((2, LOCAL_AXC, BANK_PRBS), dtype=complex)
        self.table = [0] * 256
        self.reset()

    def reset(self):
        """Core reset: SRAM contents stay, every job, descriptor and register is lost."""
        self.carrier = 0
        self.table_address = 0
        self.counters = dict.fromkeys(TILE_COUNTERS, 0)
        self.store = []
        self.current_bank = [0] * LOCAL_AXC
        self.pending_swap = [None] * LOCAL_AXC
        self.jobs = []

    def count(self, counter, amount=1):
        self.counters[counter] = min(COUNTER_MAX, self.counters[counter] + amount)

    def n1536(self, local):
        return bool((self.carrier >> local) & 1)

    # REGISTERS
    def write(self, address, data):
        if address == CARRIER:
            self.carrier = data & 0x1FF
        elif address == TABLE_ADDR:
            self.table_address = data & 0xFF
        elif address == TABLE_DATA:
            self.table[self.table_address] = data & 0xFFFFFFFF
            self.table_address = (self.table_address + 1) & 0xFF
        elif address in self.counters:
            self.counters[address] = 0

    def read(self, address):
        if address == TILE_ID:
            return TILE_ID_BASE + LANES
        if address == CARRIER:
            return self.carrier
        if address == TABLE_ADDR:
            return self.table_address
        if address in self.counters:
            return self.counters[address]
        if address == TILE_STATUS:
            return 0
        return None

    # INGRESS
    def burst(self, local, subframe, symbol, beats, burst_number):
        """A burst forwarded by the spine. Returns True when it became a job."""
        n1536 = self.n1536(local)
        if local >= LOCAL_AXC or len(beats) != burst_beats(n1536, symbol):
            self.count(BURST_BAD)
            return False
        self.count(BURST_OK)
        samples = unpack_beats(beats)[cyclic_prefix(n1536, symbol):]
        self.jobs.append(Job(local, subframe, symbol, n1536, samples, burst_number))
        return True

    # MESSAGES
    def message(self, words, burst_number):
        header = words[0]
        kind = field(header, 31, 28)
        local = field(header, 27, 22) // TILES
        if kind == MESSAGE_SECTION:
            self.section_message(local, words, burst_number)
        elif kind == MESSAGE_WEIGHTS:
            self.weights_message(local, words, burst_number)
        elif kind == MESSAGE_SWAP:
            self.swap_message(local, words, burst_number)

    def section_message(self, local, words, burst_number):
        if len(words) != 2:
            self.count(DESC_BAD)
            return
        header, body = words
        descriptor = Descriptor(local, field(header, 21, 18), field(header, 17, 14),
                                field(header, 13, 12), bool(field(header, 11, 11)),
                                field(body, 31, 20), field(body, 19, 13), field(body, 12, 6))
        prbs = carrier_prbs(self.n1536(local))
        valid = descriptor.subframe <= 9 and descriptor.symbol <= 13 and descriptor.kind <= 2
        valid = valid and descriptor.prb_count >= 1
        valid = valid and descriptor.first_prb + descriptor.prb_count <= prbs
        valid = valid and field(header, 10, 0) == 0 and field(body, 5, 0) == 0
        if descriptor.kind == KIND_PUSCH:
            valid = valid and smooth_length(descriptor.prb_count)
        if not valid:
            self.count(DESC_BAD)
            return
        self.check_order(local, burst_number, descriptor.extended)
        if len(self.store) >= DESCRIPTOR_SLOTS:
            if self.jobs:
                raise Ambiguous("tile %d: the store may or may not be full" % self.index)
            self.count(DESC_OVERFLOW)
            return
        self.store.append(descriptor)

    def weights_message(self, local, words, burst_number):
        header = words[0]
        bank = field(header, 21, 21)
        first_prb = field(header, 20, 14)
        prb_count = field(header, 13, 7)
        valid = first_prb % 4 == 0 and prb_count % 4 == 0 and prb_count >= 4
        valid = valid and first_prb + prb_count <= BANK_PRBS and field(header, 6, 0) == 0
        if not valid or len(words) != 1 + prb_count:
            # A message cut short keeps the bank words that were complete before the cut.
            self.count(DESC_BAD)
            if not valid:
                return
        self.check_bank(local, burst_number)
        dropped = False
        weights = [signed16(word) + 1j * signed16(word >> 16) for word in words[1:]]
        for group in range(len(weights) // 4):
            if bank == self.current_bank[local]:
                dropped = True
                continue
            for offset in range(4):
                prb = first_prb + 4 * group + offset
                self.weights[bank, local, prb] = weights[4 * group + offset]
        if dropped:
            self.count(WEIGHT_DROP)

    def swap_message(self, local, words, burst_number):
        header = words[0]
        subframe = field(header, 20, 17)
        symbol = field(header, 16, 13)
        if subframe > 9 or symbol > 13 or field(header, 12, 0) != 0:
            self.count(DESC_BAD)
            return
        self.check_bank(local, burst_number)
        self.pending_swap[local] = (field(header, 21, 21), extended_symbol(subframe, symbol))

    # TIMING GUARDS
    def check_order(self, local, burst_number, message_symbol):
        """A descriptor that may meet a job's FFT end from either side makes the case ambiguous.
        The FFT end of a job of any AxC drops the descriptors behind it."""
        for job in self.jobs:
            if burst_number < job.burst_number + 2:
                continue
            meets = is_behind(message_symbol, job.extended)
            if job.local == local:
                meets = meets or message_symbol == job.extended
            if meets:
                raise Ambiguous("tile %d: descriptor for local AxC %d may miss or meet the job "
                                "of burst %d" % (self.index, local, job.burst_number))

    def check_bank(self, local, burst_number):
        """Weights and swaps may race a job that takes its bank, unless the job is recent. The
        FFT end of a job of any AxC also retires a pending swap that the job has reached, so a
        message behind such a swap may race that job too."""
        pending = self.pending_swap[local]
        for job in self.jobs:
            if burst_number < job.burst_number + 2:
                continue
            retires = pending is not None and not is_behind(job.extended, pending[1])
            if job.local == local or retires:
                raise Ambiguous("tile %d: weights or swap for local AxC %d may race the job of "
                                "burst %d" % (self.index, local, job.burst_number))

    # JOBS
    def settle(self, keep, axc_of, phase):
        """Complete every job but the `keep` most recent ones, in arrival order. Returns the
        sections and the number of completed jobs after the last one with output."""
        sections = []
        trailing = 0
        while len(self.jobs) > keep:
            output = self.run(self.jobs.pop(0), axc_of, phase)
            trailing = 0 if output else trailing + 1
            sections.extend(output)
        return sections, trailing

    def run(self, job, axc_of, phase):
        # FFT END
        # Descriptors of every AxC behind the job are stale, and every pending swap that the
        # job has reached takes effect.
        held = []
        for descriptor in self.store:
            if is_behind(descriptor.extended, job.extended):
                self.count(DESC_STALE)
            else:
                held.append(descriptor)
        for local, swap in enumerate(self.pending_swap):
            if swap is not None and not is_behind(job.extended, swap[1]):
                self.current_bank[local] = swap[0]
                self.pending_swap[local] = None
        own = [d for d in held if d.local == job.local and d.extended == job.extended]
        self.store = [d for d in held if d not in own]
        if not any(d.final for d in own):
            self.count(JOB_EMPTY)
            return []

        work = JobEngine(self.table, job.samples, job.n1536)
        exponents = {}
        for descriptor in own:
            if descriptor.kind != KIND_PUSCH:
                continue
            if not job.uses_bank:
                job.uses_bank = True
                swap = self.pending_swap[job.local]
                if swap is not None and not is_behind(job.extended, swap[1]):
                    self.current_bank[job.local] = swap[0]
                    self.pending_swap[job.local] = None
            weights = self.weights[self.current_bank[job.local], job.local]
            exponents[id(descriptor)] = work.despread(descriptor.first_prb, descriptor.prb_count,
                                                      weights)

        sections = []
        for descriptor in own:
            if descriptor.kind == KIND_PUSCH:
                samples = work.time_samples(descriptor.first_prb, descriptor.prb_count)
                exponent = work.fft_exponent + exponents[id(descriptor)]
            else:
                samples = work.bins(descriptor.first_prb, descriptor.prb_count)
                exponent = work.fft_exponent
            bank = self.current_bank[job.local] if job.uses_bank else None
            sections.append(Section(self.index, axc_of(self.index, job.local), descriptor,
                                    exponent, samples, phase, bank))
            self.count(TILE_SECTIONS)
        return sections


# SPINE
class Ulsc:
    """Order-level model of the subsystem: tags, messages, jobs, matching, weights and egress.

    Events are applied in the order of the case script. A job's FFT end is placed as late as the
    three sample buffers allow (when its tile starts a burst, every job but the two most recent
    has ended), or at settle() or finish(). The script must keep every outcome independent of
    where that point falls in time, and the timing guards raise Ambiguous where it does not.
    """

    def __init__(self):
        self.tiles = [Tile(index) for index in range(TILES)]
        self.sections = []
        self.burst_number = 0
        self.spine_reset()

    def spine_reset(self):
        self.counters = dict.fromkeys(SPINE_COUNTERS, 0)
        self.message_words = []
        self.message_length = 0
        self.discarding = True

    def count(self, counter, amount=1):
        self.counters[counter] = min(COUNTER_MAX, self.counters[counter] + amount)

    @staticmethod
    def axc_of(tile, local):
        return local * TILES + tile

    # RING
    def ring_write(self, node, address, data, broadcast=False):
        if broadcast:
            for tile in self.tiles:
                tile.write(address, data)
        elif node == 0:
            if address in self.counters:
                self.counters[address] = 0
        else:
            self.tiles[node - 1].write(address, data)

    def ring_read(self, node, address):
        if node == 0:
            if address == SPINE_ID:
                return SPINE_ID_VALUE
            if address in self.counters:
                return self.counters[address]
            return None
        return self.tiles[node - 1].read(address)

    # INGRESS
    def burst(self, axc, subframe, symbol, beats, new_burst=True):
        """One burst as offered on the ingress port. The rest of a burst cut by a core reset
        is no new burst of the case."""
        if new_burst:
            self.burst_number += 1
        if axc >= AXC_COUNT or symbol > 13 or subframe > 9:
            self.count(BAD_TAG)
            return
        self.count(BURSTS)
        tile = self.tiles[axc % TILES]
        self.collect(tile.settle(2, self.axc_of, 1)[0])
        tile.burst(axc // TILES, subframe, symbol, beats, self.burst_number)

    # CONTROL
    def control(self, words):
        for first, last, data in words:
            self.control_word(first, last, data)

    def control_word(self, first, last, data):
        if first:
            if self.message_words:
                self.count(CTL_BAD)
                self.deliver()
            self.discarding = False
            kind = field(data, 31, 28)
            axc = field(data, 27, 22)
            if kind not in (MESSAGE_SECTION, MESSAGE_WEIGHTS, MESSAGE_SWAP) or axc >= AXC_COUNT:
                self.count(CTL_BAD)
                self.discarding = True
                return
            if kind == MESSAGE_SECTION:
                self.message_length = 2
            elif kind == MESSAGE_WEIGHTS:
                self.message_length = 1 + field(data, 13, 7)
            else:
                self.message_length = 1
            self.message_words = [data]
        elif self.discarding:
            return
        else:
            self.message_words.append(data)

        if len(self.message_words) == self.message_length:
            self.deliver()
            if not last:
                self.count(CTL_BAD)
            self.discarding = True
        elif last:
            self.count(CTL_BAD)
            self.deliver()
            self.discarding = True

    def deliver(self):
        axc = field(self.message_words[0], 27, 22)
        self.tiles[axc % TILES].message(self.message_words, self.burst_number)
        self.message_words = []

    # JOBS AND EGRESS
    def collect(self, sections):
        self.sections.extend(sections)
        self.count(SPINE_SECTIONS, len(sections))

    def settle(self):
        """Every job offered so far has ended (the script guarantees it by pacing). Returns the
        largest number of jobs without output that end a tile's queue."""
        trailing = 0
        for tile in self.tiles:
            sections, tile_trailing = tile.settle(0, self.axc_of, 1)
            self.collect(sections)
            trailing = max(trailing, tile_trailing)
        return trailing

    def finish(self):
        self.settle()

    def core_reset(self):
        """Jobs in flight may or may not leave, so their sections and all earlier ones are phase 0."""
        for tile in self.tiles:
            self.collect(tile.settle(0, self.axc_of, 0)[0])
        for section in self.sections:
            section.phase = 0
        for tile in self.tiles:
            tile.reset()
        self.spine_reset()

    def tile_sections(self, tile):
        return [section for section in self.sections if section.tile == tile]
