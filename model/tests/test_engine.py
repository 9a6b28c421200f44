import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import addressing  # noqa: E402
import engine  # noqa: E402
import twiddle  # noqa: E402
from addressing import IDFT_PRB_COUNTS  # noqa: E402

FFT_SNR_DB = 55.0
IDFT_SNR_DB = 50.0


def noise(rng, count, level):
    values = np.clip(np.round(rng.normal(0, level, size=(count, 2))), -32768, 32767).astype(int)
    return [(int(real), int(imag)) for real, imag in values]


def complex_array(samples):
    return np.array([complex(real, imag) for real, imag in samples])


def snr_db(reference, value):
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(value - reference) ** 2))


def run_fft(samples, n1536):
    buffer = engine.new_buffer()
    engine.write_time_samples(buffer, samples, n1536)
    model = engine.Engine()
    exponent = model.fft(buffer, n1536)
    return model, buffer, exponent


@pytest.fixture(scope="module")
def transformed():
    rng = np.random.default_rng(7)
    result = {}
    for n1536 in (False, True):
        size = addressing.carrier(n1536)[0]
        samples = noise(rng, size, 5000)
        result[n1536] = (samples,) + run_fft(samples, n1536)
    return result


@pytest.mark.parametrize("n1536", [False, True])
def test_fft_matches_numpy(transformed, n1536):
    samples, _, buffer, exponent = transformed[n1536]
    size = len(samples)
    rotation = np.exp(-1j * np.pi * np.arange(size) / size)
    reference = np.fft.fft(complex_array(samples) * rotation)
    bins = complex_array(engine.read_bins(buffer, n1536)) * 2.0 ** exponent
    snr = snr_db(reference, bins)
    print("FFT %d: exponent %d, SNR %.1f dB" % (size, exponent, snr))
    assert snr >= FFT_SNR_DB


@pytest.mark.parametrize("n1536", [False, True])
def test_full_scale_tone_does_not_overflow(n1536):
    size = addressing.carrier(n1536)[0]
    phase = 2 * np.pi * 5 * np.arange(size) / size
    samples = [(int(round(32767 * np.cos(value))), int(round(32767 * np.sin(value))))
               for value in phase]
    model, buffer, exponent = run_fft(samples, n1536)
    weights = [(-32768, -32768)] * 100
    model.idft(buffer, n1536, 0, 25, weights)
    assert exponent >= 11


def idft_snr(transformed, n1536, prb_start, prb_count, rng):
    """Inverse DFT of the engine's own FFT output against a double-precision DFT."""
    size, prbs = addressing.carrier(n1536)
    _, fft_model, fft_buffer, _ = transformed[n1536]
    weights = [(int(rng.integers(-16384, 16384)), int(rng.integers(-16384, 16384)))
               for _ in range(prbs)]
    buffer = [row[:] for row in fft_buffer]
    model = engine.Engine()
    model.buffer_headroom = fft_model.buffer_headroom
    bins = complex_array(engine.read_bins(buffer, n1536))
    subcarriers = np.arange(12 * prb_start, 12 * (prb_start + prb_count))
    section = bins[(subcarriers - 6 * prbs) % size]
    weight = np.array([complex(*weights[prb_start + index // 12])
                       for index in range(12 * prb_count)]) / 2 ** 14
    reference = np.fft.ifft(section * weight) * 12 * prb_count
    exponent = model.idft(buffer, n1536, prb_start, prb_count, weights)
    time = complex_array(engine.read_section_time(buffer, n1536, prb_start, prb_count))
    return exponent, snr_db(reference, time * 2.0 ** exponent)


@pytest.mark.parametrize("prb_count", IDFT_PRB_COUNTS)
def test_idft_matches_double_precision(transformed, prb_count):
    rng = np.random.default_rng(prb_count)
    results = []
    for n1536 in (False, True):
        size, prbs = addressing.carrier(n1536)
        if prb_count > prbs:
            continue
        prb_start = int(rng.integers(0, prbs - prb_count + 1))
        exponent, snr = idft_snr(transformed, n1536, prb_start, prb_count, rng)
        results.append((size, prb_start, exponent, snr))
        assert snr >= IDFT_SNR_DB
    for size, prb_start, exponent, snr in results:
        print("IDFT %d at PRB %d of N=%d: exponent %d, SNR %.1f dB" % (
            12 * prb_count, prb_start, size, exponent, snr))


def test_wrong_pair_map_is_caught(transformed):
    """Reading the bins with the time placement instead of the pair map fails the FFT check."""
    samples, _, buffer, exponent = transformed[False]
    size = len(samples)
    rotation = np.exp(-1j * np.pi * np.arange(size) / size)
    reference = np.fft.fft(complex_array(samples) * rotation)
    wrong = []
    for word in range(size // 2):
        bank, address = addressing.time_word(word, False)
        wrong.extend(engine.unpack(buffer[bank][address]))
    assert snr_db(reference, complex_array(wrong) * 2.0 ** exponent) < FFT_SNR_DB


# SECTIONS ACROSS THE CARRIER CENTRE
# At 15 MHz the centre falls inside PRB 37, between its subcarriers 5 and 6 (bins 1535 and 0),
# and at 20 MHz between PRB 49 and 50.
CENTRE_SECTIONS = [(True, 0, 64), (True, 1, 64), (True, 11, 64), (True, 37, 1), (True, 36, 2),
                   (True, 35, 5), (True, 0, 75), (False, 0, 64), (False, 49, 2)]


@pytest.mark.parametrize("n1536, prb_start, prb_count", CENTRE_SECTIONS)
def test_section_across_the_centre(transformed, n1536, prb_start, prb_count):
    rng = np.random.default_rng(prb_start + prb_count)
    exponent, snr = idft_snr(transformed, n1536, prb_start, prb_count, rng)
    print("IDFT %d at PRB %d of N=%d: exponent %d, SNR %.1f dB" % (
        12 * prb_count, prb_start, addressing.carrier(n1536)[0], exponent, snr))
    assert snr >= IDFT_SNR_DB


def test_phase_step_with_a_short_shift_is_caught(transformed, monkeypatch):
    """The power of two of 12 P kept in three bits (a shift of 0 instead of 8 for P = 64)."""
    def short_shift(length, inverse):
        odd, power = length, 0
        while odd % 2 == 0:
            odd //= 2
            power += 1
        constant = round(2 ** twiddle.PHASE_BITS / odd) >> (power % 8)
        return constant if inverse else (-constant) % (1 << twiddle.PHASE_BITS)

    monkeypatch.setattr(twiddle, "phase_constant", short_shift)
    rng = np.random.default_rng(1)
    _, snr = idft_snr(transformed, True, 1, 64, rng)
    assert snr < IDFT_SNR_DB
