import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import gen_cases  # noqa: E402
import ulsc  # noqa: E402
from ulsc import KIND_PUCCH, KIND_PUSCH, KIND_SRS  # noqa: E402


# DIRECT FORMAT REFERENCE
def reference_payload(samples):
    """The egress payload written straight from the format: exponents, 9-bit fields, 64-bit beats."""
    components = np.stack([np.real(samples), np.imag(samples)], axis=1).astype(np.int64)
    blocks = components.reshape(-1, 24)
    shifts = np.arange(8)[:, None, None]
    fits = ((blocks[None] >> shifts) >= -256) & ((blocks[None] >> shifts) <= 255)
    exponents = np.argmax(fits.all(axis=2), axis=0)
    mantissas = (blocks >> exponents[:, None]) & 0x1FF

    bits = []
    for exponent, row in zip(exponents, mantissas):
        bits.append((exponent >> np.arange(7, -1, -1)) & 1)
        bits.append(((row[:, None] >> np.arange(8, -1, -1)) & 1).ravel())
    stream = np.concatenate(bits)
    stream = np.concatenate([stream, np.zeros(-len(stream) % 64, dtype=np.int64)])
    weights = 1 << np.arange(63, -1, -1, dtype=np.uint64)
    beats = (stream.reshape(-1, 64).astype(np.uint64) * weights).sum(axis=1, dtype=np.uint64)
    return [int(beat) for beat in beats]


def random_samples(rng, prb_count):
    values = rng.integers(-32768, 32768, size=(12 * prb_count, 2))
    scale = rng.integers(0, 9, size=(12 * prb_count, 1))
    values = values >> scale
    return values[:, 0] + 1j * values[:, 1]


def test_payload_matches_format_reference():
    rng = np.random.default_rng(7)
    for prb_count in (1, 2, 3, 7, 48, 100):
        samples = random_samples(rng, prb_count)
        beats = ulsc.section_beats(0x1234, samples)
        assert [data for _, _, data in beats[1:]] == reference_payload(samples)
        assert len(beats) == 1 + int(np.ceil(3.5 * prb_count))
        assert [first for first, _, _ in beats] == [1] + [0] * (len(beats) - 1)
        assert [last for _, last, _ in beats] == [0] * (len(beats) - 1) + [1]
        if prb_count % 2:
            assert beats[-1][2] & 0xFFFFFFFF == 0


def test_payload_reference_sees_swapped_components():
    rng = np.random.default_rng(8)
    samples = random_samples(rng, 4)
    swapped = np.imag(samples) + 1j * np.real(samples)
    beats = ulsc.section_beats(0, swapped)
    assert [data for _, _, data in beats[1:]] != reference_payload(samples)


@pytest.mark.parametrize("value, shift", [(255, 0), (-256, 0), (256, 1), (-257, 1), (511, 1),
                                          (512, 2), (32767, 7), (-32768, 7), (0, 0)])
def test_block_exponent(value, shift):
    components = np.zeros(24, dtype=np.int64)
    components[5] = value
    assert ulsc.block_exponent(components) == shift


def test_header_fields():
    header = ulsc.section_header(47, 9, 13, KIND_SRS, 0xABC, 99, 100, 63)
    assert header >> 58 == 47
    assert (header >> 54) & 0xF == 9
    assert (header >> 50) & 0xF == 13
    assert (header >> 48) & 0x3 == KIND_SRS
    assert (header >> 36) & 0xFFF == 0xABC
    assert (header >> 29) & 0x7F == 99
    assert (header >> 22) & 0x7F == 100
    assert (header >> 16) & 0x3F == 63
    assert header & 0xFFFF == 0


# ENGINE STAND-IN FOR RULE TESTS
class RecordingEngine:
    """Replaces the engine model where only the order of events matters. Each PUSCH section's
    samples carry the weight of its first PRB, so a test can see which bank it used."""

    fft_exponent = 0

    def __init__(self, table, samples, n1536):
        self.weights = {}

    def despread(self, first_prb, prb_count, weights):
        self.weights[first_prb] = weights[first_prb]
        return 1

    def bins(self, first_prb, prb_count):
        return np.zeros(12 * prb_count, dtype=complex)

    def time_samples(self, first_prb, prb_count):
        return np.full(12 * prb_count, self.weights[first_prb] / 64)


@pytest.fixture
def model(monkeypatch):
    monkeypatch.setattr(ulsc, "JobEngine", RecordingEngine)
    return ulsc.Ulsc()


def silent_burst(model, axc, subframe, symbol, beats=None):
    tile = model.tiles[axc % ulsc.TILES]
    n1536 = tile.n1536(axc // ulsc.TILES)
    if beats is None:
        beats = ulsc.burst_beats(n1536, symbol)
    model.burst(axc, subframe, symbol, np.zeros(beats, dtype=np.uint64))


def descriptors(axc, subframe, symbol, final=True, first_id=0):
    allocation = [(KIND_PUCCH, 0, 2), (KIND_PUSCH, 4, 8)]
    words = []
    for index, (kind, first_prb, prb_count) in enumerate(allocation):
        last = final and index == len(allocation) - 1
        words += ulsc.section_message(axc, subframe, symbol, kind, last, first_id + index,
                                      first_prb, prb_count)
    return words


def counters(model, tile):
    names = {ulsc.BURST_OK: "ok", ulsc.BURST_BAD: "bad", ulsc.JOB_EMPTY: "empty",
             ulsc.DESC_STALE: "stale", ulsc.DESC_BAD: "desc_bad", ulsc.WEIGHT_DROP: "drop",
             ulsc.DESC_OVERFLOW: "overflow", ulsc.TILE_SECTIONS: "sections"}
    return {name: model.tiles[tile].counters[address] for address, name in names.items()
            if model.tiles[tile].counters[address]}


def used_weight(section):
    return section.samples[0] * 64


# CYCLIC PREFIX AND LENGTH
def test_burst_lengths():
    assert [ulsc.burst_beats(False, symbol) for symbol in (0, 1, 6, 7, 13)] == \
        [1104, 1096, 1096, 1104, 1096]
    assert [ulsc.burst_beats(True, symbol) for symbol in (0, 1, 6, 7, 13)] == \
        [828, 822, 822, 828, 822]


@pytest.mark.parametrize("n1536, symbol", [(False, 0), (False, 3), (True, 7), (True, 12)])
def test_prefix_removed(n1536, symbol):
    tile = ulsc.Tile(0)
    tile.carrier = int(n1536)
    size = ulsc.carrier_size(n1536)
    prefix = ulsc.cyclic_prefix(n1536, symbol)
    samples = np.arange(prefix + size) - 3000 + 1j * (np.arange(prefix + size) % 97)
    assert tile.burst(0, 0, symbol, ulsc.pack_samples(samples), 1)
    assert np.array_equal(tile.jobs[0].samples, samples[prefix:])


@pytest.mark.parametrize("n1536, symbol, beats", [(False, 0, 1096), (False, 1, 1104),
                                                  (False, 0, 1103), (True, 0, 1104),
                                                  (True, 2, 828), (False, 4, 0)])
def test_wrong_length_discarded(model, n1536, symbol, beats):
    model.ring_write(1, ulsc.CARRIER, int(n1536))
    silent_burst(model, 0, 0, symbol, beats)
    assert counters(model, 0) == {"bad": 1}
    assert model.tiles[0].jobs == []


def test_bad_tag(model):
    for axc, subframe, symbol in ((48, 0, 0), (63, 0, 0), (0, 10, 0), (0, 0, 14)):
        model.burst(axc, subframe, symbol, np.zeros(1096, dtype=np.uint64))
    assert model.counters[ulsc.BAD_TAG] == 4
    assert model.counters[ulsc.BURSTS] == 0
    silent_burst(model, 47, 0, 1)
    assert model.counters[ulsc.BURSTS] == 1
    assert counters(model, 7) == {"ok": 1}
    assert model.tiles[7].jobs[0].local == 5


# DESCRIPTOR MATCHING
def test_job_runs_in_descriptor_order(model):
    model.control(descriptors(9, 0, 1))
    silent_burst(model, 9, 0, 1)
    model.finish()
    assert [s.descriptor.section_id for s in model.sections] == [0, 1]
    assert [s.axc for s in model.sections] == [9, 9]
    assert counters(model, 1) == {"ok": 1, "sections": 2}


@pytest.mark.parametrize("final", [True, False])
def test_final_mark_needed(model, final):
    model.control(descriptors(0, 0, 0, final=final))
    silent_burst(model, 0, 0, 0)
    model.finish()
    if final:
        assert counters(model, 0) == {"ok": 1, "sections": 2}
    else:
        assert counters(model, 0) == {"ok": 1, "empty": 1}
        assert model.tiles[0].store == []


def test_missing_control_is_empty(model):
    silent_burst(model, 0, 0, 0)
    model.finish()
    assert counters(model, 0) == {"ok": 1, "empty": 1}


def test_late_descriptors_become_stale(model):
    silent_burst(model, 0, 0, 5)
    model.settle()
    model.control(descriptors(0, 0, 5))
    model.control(descriptors(0, 0, 6))
    silent_burst(model, 0, 0, 6)
    model.finish()
    assert counters(model, 0) == {"ok": 2, "empty": 1, "stale": 2, "sections": 2}


@pytest.mark.parametrize("after_fft_end", [False, True])
def test_stale_flood_counted_once(model, after_fft_end):
    # Descriptors behind both jobs count once, at whichever FFT end sweeps them.
    flood = gen_cases.stale_flood(0, gen_cases.STALE_FLOOD_COUNT)
    model.control(descriptors(0, 0, 3))
    silent_burst(model, 0, 0, 3)
    if after_fft_end:
        model.settle()
    model.control(flood)
    model.control(descriptors(0, 0, 4, first_id=2))
    silent_burst(model, 0, 0, 4)
    model.finish()
    assert counters(model, 0) == {"ok": 2, "stale": gen_cases.STALE_FLOOD_COUNT, "sections": 4}


def test_descriptors_ahead_are_kept(model):
    model.control(descriptors(0, 0, 2, first_id=10))
    model.control(descriptors(0, 0, 1))
    silent_burst(model, 0, 0, 1)
    model.control(descriptors(0, 0, 3, first_id=20))
    silent_burst(model, 0, 0, 2)
    model.finish()
    assert [s.descriptor.section_id for s in model.sections] == [0, 1, 10, 11]
    assert len(model.tiles[0].store) == 2


@pytest.mark.parametrize("message_symbol, behind", [(0, False), (68, False), (69, True),
                                                    (139, False), (138, True), (70, True)])
def test_window_wraps(message_symbol, behind):
    # The job is subframe 9 symbol 13, extended symbol 139.
    assert ulsc.is_behind(message_symbol, 139) == behind


def test_stale_across_subframe_wrap(model):
    model.control(descriptors(0, 9, 13, first_id=1))
    model.control(descriptors(0, 0, 0, first_id=5))
    silent_burst(model, 0, 0, 0)
    model.finish()
    assert counters(model, 0) == {"ok": 1, "stale": 2, "sections": 2}
    assert [s.descriptor.section_id for s in model.sections] == [5, 6]


def test_other_axc_at_same_symbol_untouched(model):
    model.control(descriptors(8, 0, 1))
    silent_burst(model, 0, 0, 1)
    silent_burst(model, 8, 0, 1)
    model.finish()
    assert counters(model, 0) == {"ok": 2, "empty": 1, "sections": 2}


def test_other_axc_ahead_untouched(model):
    model.control(descriptors(8, 0, 2))
    silent_burst(model, 0, 0, 1)
    silent_burst(model, 8, 0, 2)
    model.finish()
    assert counters(model, 0) == {"ok": 2, "empty": 1, "sections": 2}


def test_other_axc_behind_stale(model):
    # Local AxC 1 sends no burst for symbol 0, so its descriptors go at the next job of any AxC.
    model.control(descriptors(8, 0, 0))
    silent_burst(model, 0, 0, 1)
    model.finish()
    assert counters(model, 0) == {"ok": 1, "empty": 1, "stale": 2}
    assert model.tiles[0].store == []


def test_store_overflow(model):
    for index in range(17):
        model.control(descriptors(0, 0, 3, final=False, first_id=2 * index))
    assert counters(model, 0) == {"overflow": 2}
    assert len(model.tiles[0].store) == 32


def test_overflow_with_jobs_in_flight_is_ambiguous(model):
    silent_burst(model, 0, 0, 0)
    with pytest.raises(ulsc.Ambiguous):
        for index in range(17):
            model.control(descriptors(0, 0, 3, final=False, first_id=2 * index))


def test_descriptor_two_bursts_late_is_ambiguous(model):
    silent_burst(model, 0, 0, 0)
    silent_burst(model, 1, 0, 0)
    model.control(descriptors(0, 0, 1))
    silent_burst(model, 2, 0, 0)
    with pytest.raises(ulsc.Ambiguous):
        model.control(descriptors(0, 0, 0))


# MESSAGES
def test_malformed_messages(model):
    model.control([(1, 1, 0x0 << 28)])
    model.control([(1, 0, 0x7 << 28), (0, 1, 0)])
    model.control(ulsc.section_message(48, 0, 0, KIND_PUCCH, True, 0, 0, 2))
    assert model.counters[ulsc.CTL_BAD] == 3
    assert all(not tile.store for tile in model.tiles)

    model.control(ulsc.section_message(0, 0, 0, KIND_PUCCH, True, 0, 96, 5))
    model.control(ulsc.section_message(0, 0, 0, KIND_PUSCH, True, 0, 0, 7))
    model.control(ulsc.section_message(0, 0, 0, KIND_PUCCH, True, 0, 0, 0))
    model.control(ulsc.section_message(0, 0, 14, KIND_PUCCH, True, 0, 0, 1))
    model.ring_write(1, ulsc.CARRIER, 1)
    model.control(ulsc.section_message(0, 0, 0, KIND_PUCCH, True, 0, 74, 2))
    assert counters(model, 0) == {"desc_bad": 5}
    model.control(ulsc.section_message(0, 0, 0, KIND_PUCCH, True, 0, 73, 2))
    assert len(model.tiles[0].store) == 1


def test_message_cut_early(model):
    header, _ = ulsc.section_message(1, 0, 0, KIND_PUCCH, True, 0, 0, 2)
    model.control([(header[0], 1, header[2])])
    assert model.counters[ulsc.CTL_BAD] == 1
    assert counters(model, 1) == {"desc_bad": 1}

    model.control([header] + ulsc.section_message(1, 0, 0, KIND_PUCCH, True, 3, 0, 2))
    assert model.counters[ulsc.CTL_BAD] == 2
    assert [d.section_id for d in model.tiles[1].store] == [3]


def test_words_after_the_length_are_discarded(model):
    words = ulsc.section_message(2, 0, 0, KIND_PUCCH, True, 4, 0, 2)
    words = [words[0], (0, 0, words[1][2]), (0, 0, 0x31602000), (0, 1, 0x31602000)]
    model.control(words)
    assert model.counters[ulsc.CTL_BAD] == 1
    assert [d.section_id for d in model.tiles[2].store] == [4]
    assert model.tiles[2].pending_swap == [None] * ulsc.LOCAL_AXC


def test_reset_discards_until_first(model):
    weights = ulsc.weights_message(5, 1, 0, [complex(1, 0)] * 4)
    model.control(weights[:4])
    model.core_reset()
    model.control([(0, 1, gen_cases.CUT_SWAP)])
    assert model.tiles[5].pending_swap == [None] * ulsc.LOCAL_AXC
    model.control(ulsc.swap_message(5, 1, 0, 1))
    assert model.tiles[5].pending_swap[0] == (1, 1)


def test_cut_word_reads_as_swap():
    assert ulsc.field(gen_cases.CUT_SWAP, 31, 28) == ulsc.MESSAGE_SWAP
    assert ulsc.field(gen_cases.CUT_SWAP, 27, 22) == 5
    assert ulsc.field(gen_cases.CUT_SWAP, 12, 0) == 0


# WEIGHTS AND SWAPS
def weight_values(value):
    return [complex(value, -value)] * 100


def test_write_to_current_bank_dropped(model):
    model.control(ulsc.weights_message(0, 0, 0, weight_values(100)))
    model.control(ulsc.weights_message(0, 0, 4, weight_values(100)[:8]))
    model.control(ulsc.weights_message(0, 1, 0, weight_values(200)))
    assert counters(model, 0) == {"drop": 2}
    assert model.tiles[0].weights[0, 0, 0] == 0
    assert model.tiles[0].weights[1, 0, 99] == complex(200, -200)


def test_swap_applies_at_first_inverse_transform(model):
    model.control(ulsc.weights_message(0, 1, 0, weight_values(300)))
    model.control(ulsc.swap_message(0, 1, 0, 2))
    for symbol in (1, 2, 3):
        model.control(descriptors(0, 0, symbol, first_id=2 * symbol))
        silent_burst(model, 0, 0, symbol)
    model.finish()
    pusch = [s for s in model.sections if s.descriptor.kind == KIND_PUSCH]
    assert [used_weight(s) for s in pusch] == [0, complex(300, -300), complex(300, -300)]
    assert model.tiles[0].current_bank[0] == 1


def test_swap_retires_at_fft_end_without_pusch(model):
    model.control(ulsc.weights_message(0, 1, 0, weight_values(300)))
    model.control(ulsc.swap_message(0, 1, 0, 0))
    model.control(ulsc.section_message(0, 0, 0, KIND_PUCCH, True, 0, 0, 2))
    silent_burst(model, 0, 0, 0)
    model.finish()
    assert model.tiles[0].current_bank[0] == 1
    assert model.tiles[0].pending_swap[0] is None


def test_swap_retires_at_other_axc_job(model):
    model.control(ulsc.weights_message(8, 1, 0, weight_values(300)))
    model.control(ulsc.swap_message(8, 1, 0, 1))
    silent_burst(model, 0, 0, 0)
    model.finish()
    assert model.tiles[0].pending_swap[1] == (1, 1)
    silent_burst(model, 0, 0, 1)
    model.finish()
    assert model.tiles[0].current_bank[1] == 1
    assert model.tiles[0].pending_swap[1] is None


@pytest.mark.parametrize("distance, applies", [(0, True), (69, True), (70, False), (139, False)])
def test_swap_window_at_fft_end(model, distance, applies):
    model.control(ulsc.swap_message(8, 1, 0, 0))
    symbol = distance % 14
    subframe = distance // 14
    silent_burst(model, 0, subframe, symbol)
    model.finish()
    assert model.tiles[0].current_bank[1] == int(applies)


def test_swap_held_past_70_symbols_without_pusch(model):
    model.control(ulsc.weights_message(0, 1, 0, weight_values(300)))
    model.control(ulsc.swap_message(0, 1, 0, 5))
    for extended in range(3, 80, 4):
        model.control(ulsc.section_message(0, extended // 14, extended % 14, KIND_SRS, True, 0, 0, 2))
        silent_burst(model, 0, extended // 14, extended % 14)
        model.finish()
    model.control(descriptors(0, 5, 10, first_id=8))
    silent_burst(model, 0, 5, 10)
    model.finish()
    pusch = [s for s in model.sections if s.descriptor.kind == KIND_PUSCH]
    assert [used_weight(s) for s in pusch] == [complex(300, -300)]


def test_swap_across_subframe_wrap(model):
    model.control(ulsc.weights_message(0, 1, 0, weight_values(300)))
    model.control(ulsc.swap_message(0, 1, 0, 0))
    model.control(descriptors(0, 9, 13))
    silent_burst(model, 0, 9, 13)
    model.control(descriptors(0, 0, 0, first_id=4))
    silent_burst(model, 0, 0, 0)
    model.finish()
    pusch = [s for s in model.sections if s.descriptor.kind == KIND_PUSCH]
    assert [used_weight(s) for s in pusch] == [0, complex(300, -300)]


def test_new_swap_replaces_pending(model):
    model.control(ulsc.swap_message(0, 1, 0, 1))
    model.control(ulsc.swap_message(0, 0, 0, 1))
    model.control(descriptors(0, 0, 1))
    silent_burst(model, 0, 0, 1)
    model.finish()
    assert model.tiles[0].current_bank[0] == 0


def test_weights_of_one_axc_alone(model):
    model.control(ulsc.weights_message(8, 1, 0, weight_values(400)))
    assert np.count_nonzero(model.tiles[0].weights[1, 1]) == 100
    assert np.count_nonzero(model.tiles[0].weights) == 100


def test_weights_racing_a_job_are_ambiguous(model):
    model.control(descriptors(0, 0, 0))
    silent_burst(model, 0, 0, 0)
    silent_burst(model, 1, 0, 0)
    model.control(ulsc.weights_message(0, 1, 0, weight_values(1)))
    silent_burst(model, 2, 0, 0)
    with pytest.raises(ulsc.Ambiguous):
        model.control(ulsc.weights_message(0, 1, 0, weight_values(1)))


def test_core_reset_state(model):
    model.control(ulsc.weights_message(0, 1, 0, weight_values(300)))
    model.control(ulsc.swap_message(0, 1, 0, 0))
    model.control(descriptors(0, 0, 0))
    silent_burst(model, 0, 0, 0)
    model.ring_write(1, ulsc.CARRIER, 3)
    model.core_reset()
    assert model.sections and all(s.phase == 0 for s in model.sections)
    assert model.tiles[0].current_bank[0] == 0
    assert model.tiles[0].carrier == 0
    assert model.tiles[0].weights[1, 0, 0] == complex(300, -300)
    assert counters(model, 0) == {}


# RULES AGAINST DELIBERATELY WRONG INPUTS
def outcome(model, steps):
    for step in steps:
        if step[0] == "burst":
            silent_burst(model, *step[1:])
        else:
            model.control(step[1])
    model.finish()
    banks = [s.bank for s in model.sections if s.descriptor.kind == KIND_PUSCH]
    return counters(model, 0), banks


RULES = {
    "stale": ([("control", descriptors(0, 5, 5)), ("burst", 0, 0, 5)],
              [("control", descriptors(0, 5, 4)), ("burst", 0, 0, 5)],
              ({"ok": 1, "empty": 1, "stale": 2}, [])),
    "final": ([("control", descriptors(0, 0, 1)), ("burst", 0, 0, 1)],
              [("control", descriptors(0, 0, 1, final=False)), ("burst", 0, 0, 1)],
              ({"ok": 1, "sections": 2}, [0])),
    "swap": ([("control", ulsc.swap_message(0, 1, 0, 4)), ("control", descriptors(0, 0, 4)),
              ("burst", 0, 0, 4)],
             [("control", ulsc.swap_message(0, 1, 0, 5)), ("control", descriptors(0, 0, 4)),
              ("burst", 0, 0, 4)],
             ({"ok": 1, "sections": 2}, [1])),
    "drop": ([("control", ulsc.weights_message(0, 1, 0, weight_values(5)))],
             [("control", ulsc.weights_message(0, 0, 0, weight_values(5)))],
             ({}, [])),
}


@pytest.mark.parametrize("rule", sorted(RULES))
def test_rule_holds(model, rule):
    steps, _, expected = RULES[rule]
    assert outcome(model, steps) == expected


@pytest.mark.parametrize("rule", sorted(RULES))
def test_rule_fails_on_wrong_input(model, rule):
    _, wrong, expected = RULES[rule]
    with pytest.raises(AssertionError):
        assert outcome(model, wrong) == expected


# REGISTERS
def test_counters_saturate_and_clear(model):
    tile = model.tiles[0]
    tile.counters[ulsc.JOB_EMPTY] = 65535
    silent_burst(model, 0, 0, 0)
    model.finish()
    assert tile.counters[ulsc.JOB_EMPTY] == 65535
    model.ring_write(1, ulsc.JOB_EMPTY, 0x1234)
    assert model.ring_read(1, ulsc.JOB_EMPTY) == 0
    assert model.ring_read(1, ulsc.TILE_ID) == 0x54494C02


# WHOLE SYMBOL AGAINST FLOATING POINT
def decode_section(beats):
    """Values of a section from its beats, in input sample LSB units."""
    header = beats[0][2]
    prb_count = (header >> 22) & 0x7F
    exponent = (header >> 16) & 0x3F
    stream = b"".join(data.to_bytes(8, "big") for _, _, data in beats[1:])
    values = []
    for block in range(prb_count):
        chunk = stream[28 * block:28 * block + 28]
        shift = chunk[0]
        bits = int.from_bytes(chunk[1:], "big")
        fields = [(bits >> (9 * (23 - index))) & 0x1FF for index in range(24)]
        fields = [value - 512 if value & 0x100 else value for value in fields]
        for index in range(12):
            values.append(complex(fields[2 * index], fields[2 * index + 1]) * 2.0 ** (shift + exponent))
    return np.array(values)


def float_reference(samples, n1536, allocation, weights, shift=True):
    size = ulsc.carrier_size(n1536)
    rotation = np.exp(-1j * np.pi * np.arange(size) / size) if shift else 1
    spectrum = np.fft.fft(samples * rotation)
    outputs = []
    for kind, first_prb, prb_count in allocation:
        bins = spectrum[ulsc.subcarrier_bins(first_prb, prb_count, n1536)]
        if kind == KIND_PUSCH:
            weighted = bins * np.repeat(weights[first_prb:first_prb + prb_count], 12) / 2 ** 14
            outputs.append(np.fft.ifft(weighted) * len(weighted))
        else:
            outputs.append(bins)
    return outputs


def symbol_snr(n1536, symbol, allocation, seed, shift=True):
    rng = np.random.default_rng(seed)
    model = ulsc.Ulsc()
    model.ring_write(1, ulsc.TABLE_ADDR, 0, broadcast=True)
    for word in ulsc.table_words():
        model.ring_write(1, ulsc.TABLE_DATA, word, broadcast=True)
    model.ring_write(4, ulsc.CARRIER, int(n1536) << 2)
    axc = 19
    weights = gen_cases.weight_set(rng)
    model.control(ulsc.weights_message(axc, 1, 0, list(weights)))
    model.control(ulsc.swap_message(axc, 1, 1, symbol))
    model.control(gen_cases.section_words(axc, 1, symbol, allocation))
    beats = gen_cases.waveform(rng, n1536, 2000)
    prefix_change = ulsc.cyclic_prefix(n1536, 0) - ulsc.cyclic_prefix(n1536, symbol)
    beats = beats[prefix_change // 2:]
    model.burst(axc, 1, symbol, beats)
    model.finish()
    assert [s.axc for s in model.sections] == [axc] * len(allocation)

    samples = ulsc.unpack_beats(beats)[ulsc.cyclic_prefix(n1536, symbol):]
    references = float_reference(samples, n1536, allocation, weights, shift)
    results = []
    for section, reference in zip(model.sections, references):
        power = np.mean(np.abs(reference) ** 2)
        engine_error = section.samples * 2.0 ** section.exponent - reference
        egress_error = decode_section(section.beats) - reference
        results.append((10 * np.log10(power / np.mean(np.abs(engine_error) ** 2)),
                        10 * np.log10(power / np.mean(np.abs(egress_error) ** 2))))
    return results


@pytest.mark.parametrize("n1536, symbol, plan", [(False, 0, None), (False, 5, "B20"),
                                                 (True, 7, "C15"), (True, 2, "D15")])
def test_symbol_against_float(n1536, symbol, plan):
    allocation = gen_cases.REFERENCE if plan is None else gen_cases.MIXED_ALLOCATIONS[plan]
    results = symbol_snr(n1536, symbol, allocation, 11 + symbol)
    for (kind, first_prb, prb_count), (engine_snr, egress_snr) in zip(allocation, results):
        print("N %d kind %d PRB %d+%d SNR engine %.1f dB, egress %.1f dB"
              % (ulsc.carrier_size(n1536), kind, first_prb, prb_count, engine_snr, egress_snr))
    assert min(engine for engine, _ in results) > 50
    assert min(egress for _, egress in results) > 40


def test_float_reference_needs_the_half_subcarrier_shift():
    results = symbol_snr(False, 1, gen_cases.REFERENCE, 3, shift=False)
    assert max(egress for _, egress in results) < 20


# CASE FILES
def read_mem(path, digits):
    """Lines of a case file, checked for the generator's first line, width and end line."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER
    assert lines[-1] == "f" * digits
    for line in lines[1:]:
        assert len(line) == digits and int(line, 16) >= 0
    return [int(line, 16) for line in lines[1:-1]]


@pytest.fixture(scope="module")
def small_case(tmp_path_factory):
    case = gen_cases.mbist()
    root = tmp_path_factory.mktemp("cases")
    case.write(str(root))
    return case, os.path.join(str(root), "mbist")


def test_case_files_read_back(small_case):
    case, folder = small_case
    config = read_mem(os.path.join(folder, "config.mem"), 14)
    assert config[0] == (1 << 52) | (1 << 48) | (ulsc.TABLE_ADDR << 32)
    assert [line & 0xFFFFFFFF for line in config[1:257]] == ulsc.table_words()

    bursts = read_mem(os.path.join(folder, "bursts.mem"), 24)
    assert [(line >> 88, (line >> 64) & 0xFFFF, (line >> 32) & 0xFFFFFFFF) for line in bursts] == \
        [(0, 1104, 0), (gen_cases.TONE_AXC, 1104, 1104)]
    waves = read_mem(os.path.join(folder, "waves.mem"), 16)
    assert len(waves) == 2 * 1104

    # The tone AxC's weights, swap and single section follow the first burst.
    control = read_mem(os.path.join(folder, "control.mem"), 16)
    assert [line >> 48 for line in control] == [0] * 114 + [1] * 104
    assert (control[0] >> 32) & 3 == 2 and (control[100] >> 32) & 3 == 1
    assert (control[101] >> 32) & 3 == 3
    assert (control[114] >> 32) & 3 == 2 and (control[215] >> 32) & 3 == 3

    expected = read_mem(os.path.join(folder, "expected.mem"), 18)
    flags = [line >> 64 for line in expected]
    assert sum(flag & 2 for flag in flags) // 2 == 7
    assert all(flag & 4 for flag in flags)
    assert [line & ((1 << 64) - 1) for line in expected] == \
        [data for section in case.model.sections for _, _, data in section.beats]

    registers = read_mem(os.path.join(folder, "registers.mem"), 14)
    assert registers[0] == ulsc.SPINE_ID_VALUE
    assert (0 << 48) | (ulsc.SPINE_SECTIONS << 32) | 7 in registers


def test_case_file_reader_rejects_a_bad_line(small_case, tmp_path):
    _, folder = small_case
    with open(os.path.join(folder, "bursts.mem")) as handle:
        lines = handle.read().splitlines()
    bad = tmp_path / "bursts.mem"
    bad.write_text("\n".join(lines[:1] + [lines[1][1:]] + lines[2:]) + "\n")
    with pytest.raises(AssertionError):
        read_mem(str(bad), 24)
