import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import addressing  # noqa: E402
from addressing import IDFT_PRB_COUNTS  # noqa: E402


def check_pass(one_pass):
    """Check one pass's schedule; returns (bubbles, cycles) or raises AssertionError."""
    cycles, bubbles, log = addressing.schedule_pass(one_pass.butterflies, one_pass.radix)
    read_words = []
    written_words = []
    for read, write in log:
        if read is not None:
            read_words.append((read.bank, read.address))
        if write is not None:
            written_words.append((write.bank, write.address))
        if read is not None and write is not None:
            assert read.bank != write.bank, "read and write in one bank"
    words = [(element.bank, element.address)
             for butterfly in one_pass.butterflies for element in butterfly]
    assert len(set(words)) == len(words), "a word is used twice in one pass"
    assert sorted(read_words) == sorted(words)
    assert sorted(written_words) == sorted(words)
    last_read = max(cycle for cycle, (read, _) in enumerate(log) if read is not None)
    idle = sum(1 for read, _ in log[:last_read] if read is None)
    assert idle == bubbles, "a cycle without a read that is not a counted bubble"
    return bubbles, cycles


def section_starts(prb_count, prbs):
    last = prbs - prb_count
    return sorted(set(range(0, last + 1, 5)) | {last})


# PLACEMENT
@pytest.mark.parametrize("n1536", [False, True])
def test_time_words_fill_the_buffer_once(n1536):
    size = addressing.carrier(n1536)[0]
    words = [addressing.time_word(word, n1536) for word in range(size // 2)]
    assert len(set(words)) == len(words)
    assert all(0 <= bank < 4 and 0 <= address < 256 for bank, address in words)


@pytest.mark.parametrize("n1536", [False, True])
def test_bin_pairs_fill_the_buffer_once(n1536):
    size = addressing.carrier(n1536)[0]
    words = [addressing.fft_pair_word(pair, n1536) for pair in range(size // 2)]
    assert len(set(words)) == len(words)
    assert set(words) == {addressing.time_word(word, n1536) for word in range(size // 2)}


@pytest.mark.parametrize("prb_count", IDFT_PRB_COUNTS)
def test_section_time_pairs_stay_in_the_section(prb_count):
    for n1536 in (False, True):
        prbs = addressing.carrier(n1536)[1]
        if prb_count > prbs:
            continue
        for prb_start in section_starts(prb_count, prbs):
            frequency = {addressing.idft_position_word(position, prb_start, n1536)
                         for position in range(6 * prb_count)}
            time = [addressing.idft_pair_word(pair, prb_start, prb_count, n1536)
                    for pair in range(6 * prb_count)]
            assert len(frequency) == 6 * prb_count
            assert set(time) == frequency


# PASS SCHEDULES (R2)
@pytest.mark.parametrize("n1536", [False, True])
def test_fft_passes_move_one_word_a_cycle(n1536):
    passes = addressing.fft_passes(n1536)
    assert [one_pass.kind for one_pass in passes] == ["rotation"] + ["twiddle"] * 4 + ["cross"]
    for one_pass in passes:
        bubbles, _ = check_pass(one_pass)
        assert bubbles == 0


@pytest.mark.parametrize("prb_count", IDFT_PRB_COUNTS)
def test_idft_passes_read_and_write_apart(prb_count):
    """Every length and carrier, sections at both ends and between: invariants, counted bubbles."""
    words = 0
    bubbles = 0
    for n1536 in (False, True):
        prbs = addressing.carrier(n1536)[1]
        if prb_count > prbs:
            continue
        for prb_start in section_starts(prb_count, prbs):
            for one_pass in addressing.idft_passes(prb_start, prb_count, n1536):
                pass_bubbles, _ = check_pass(one_pass)
                bubbles += pass_bubbles
                words += 6 * prb_count
    print("P=%d: %d bubbles in %d word reads (%.2f%%)" % (
        prb_count, bubbles, words, 100.0 * bubbles / words))
    assert bubbles <= 0.15 * words


def test_naive_placement_is_caught():
    """The schedule check fails when the FFT output pairs sit at bank = address mod 4."""
    passes = addressing.build_passes(
        addressing.idft_radices(48),
        lambda position, digits: (position % 4, position // 4),
        2, "weight", 1)
    failures = 0
    for one_pass in passes:
        try:
            bubbles, _ = check_pass(one_pass)
            failures += bubbles > 0
        except AssertionError:
            failures += 1
    assert failures > 0


# CYCLE BUDGET
def test_reference_symbol_budget():
    steps = addressing.reference_symbol_cycles()
    total = 0
    for name, (cycles, bubbles) in steps:
        print("%-9s %6d cycles, %d bubbles" % (name, cycles, bubbles))
        total += cycles
    print("one AxC symbol %d cycles, six %d (limit 60268)" % (total, 6 * total))
    assert 6 * total <= 60268
