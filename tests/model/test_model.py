"""Checks of the reference model against floating-point math."""

import cmath
import math
import pathlib
import random
import sys

import numpy
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_coeff_pkg
import washita_model as wm

FFT_BOUND = 3.0

# Reconstruction with unit weights on one element, as the specification states it
RECONSTRUCTION_DB = 37.0


def unit_weights(value=32767):
    # beam 0 takes every element at value, beam 1 at -j times value
    return [[[((value, 0), (0, -value)) for _ in range(16)] for _ in range(16)] for _ in range(4)]


def element_weights():
    # element 0 alone at 1.0 in both beams
    weights = [[[((0, 0), (0, 0)) for _ in range(16)] for _ in range(16)] for _ in range(4)]
    weights[0][0] = [((32767, 0), (32767, 0)) for _ in range(16)]
    return weights


def tone_block(frame, bin_position, amplitude):
    block = []
    for n in range(16):
        phase = 2 * math.pi * bin_position / 16 * (16 * frame + n)
        block.append((round(amplitude * math.cos(phase)), round(amplitude * math.sin(phase))))
    return block


def max_dft_error(twiddles, trials=200):
    generator = random.Random(5)
    worst = 0.0
    for _ in range(trials):
        values = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(16)]
        signal = numpy.array([complex(*value) for value in values])
        for inverse in (False, True):
            result = wm.fft16(values, inverse=inverse, twiddles=twiddles)
            if inverse:
                reference = numpy.fft.ifft(signal) * 16 / 32
            else:
                reference = numpy.fft.fft(signal) / 32
            worst = max(worst, max(abs(complex(*result[k]) - reference[k]) for k in range(16)))
    return worst


# Transform

def test_fft_matches_dft():
    assert max_dft_error(wm.TWIDDLES) < FFT_BOUND


def test_wrong_twiddle_is_detected():
    broken = list(wm.TWIDDLES)
    broken[3] = (broken[3][1], broken[3][0])
    assert max_dft_error(broken, trials=20) > FFT_BOUND


def test_slot_order_is_bit_reversed():
    assert [wm.bitrev4(t) for t in range(16)] == [0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15]
    assert wm.slot_order(list(range(16)))[1] == 8


# Prototype

@pytest.mark.parametrize("taps", [3, 4, 5])
def test_prototype_is_symmetric(taps):
    h = wm.prototype(taps)
    assert len(h) == 16 * taps
    assert h[0] == 0
    assert h[1:] == h[:0:-1]
    assert max(h) == 32767
    assert all(-32768 <= value <= 32767 for value in h)


def test_coefficient_package_is_current():
    committed = (ROOT / "rtl" / "common" / "dbf_coeff_pkg.sv").read_text()
    assert committed == gen_coeff_pkg.render()


# Analysis and synthesis

def test_subband_tone_lands_in_its_subband():
    taps = 4
    partition = wm.Partition(taps)
    for frame in range(taps + 2):
        blocks = [tone_block(frame, 5, 1500) for _ in range(4)]
        partition.frame(blocks)
    for spectra in partition.spectra:
        for spectrum in spectra:
            power = [re * re + im * im for re, im in spectrum]
            assert power.index(max(power)) == 5
            assert max(power) > 1000 * sorted(power)[-2]


def round_trip_snr(taps, bin_position, frames=30):
    # 16 elements at 1/16 each, so the beam should be the tone at the gain of one element
    bf = wm.Beamformer(taps)
    bf.load_band(0, wm.band_words(unit_weights(2048)))
    assert bf.band_switch(0)
    inputs = []
    outputs = []
    for frame in range(frames):
        block = tone_block(frame, bin_position, 1500)
        inputs += [complex(*sample) for sample in block]
        samples = bf.frame([block] * 16)
        outputs += [complex(i, q) for beam, i, q in samples if beam == 0]
    settle = 16 * (taps + 2)
    delay = 16 * taps
    x = numpy.array(inputs[settle - delay:len(outputs) - delay])
    y = numpy.array(outputs[settle:])
    gain = numpy.vdot(x, y) / numpy.vdot(x, x)
    error = y - gain * x
    return 10 * math.log10(numpy.vdot(gain * x, gain * x).real / numpy.vdot(error, error).real), abs(gain)


@pytest.mark.parametrize("taps", [3, 4, 5])
@pytest.mark.parametrize("bin_position", [3.0, 3.5, 6.25])
def test_round_trip_of_tone(taps, bin_position):
    snr, gain = round_trip_snr(taps, bin_position)
    print(f"TAPS {taps}: tone at {bin_position} SNR {snr:.1f} dB, gain {gain:.3f}")
    assert snr > RECONSTRUCTION_DB
    assert 0.6 < gain < 0.8


def element_round_trip(taps, bank=None, frames=120, rms=300, seed=1):
    """Unit weights on element 0 with white noise on it: error of beam 0 against the input
    delayed 16*TAPS samples at the best complex gain, in dB below the signal."""
    bf = wm.Beamformer(taps)
    if bank is not None:
        bf.top.separate = bank
    bf.load_band(0, wm.band_words(element_weights()))
    assert bf.band_switch(0)
    generator = random.Random(seed)
    inputs = []
    outputs = []
    for frame in range(frames):
        block = [(max(-2048, min(2047, round(generator.gauss(0, rms)))),
                  max(-2048, min(2047, round(generator.gauss(0, rms))))) for _ in range(16)]
        inputs += [complex(*sample) for sample in block]
        samples = bf.frame([block] + [[(0, 0)] * 16] * 15)
        outputs += [complex(i, q) for beam, i, q in samples if beam == 0]
    settle = 16 * taps + 80
    delay = 16 * taps
    x = numpy.array(inputs[settle - delay:len(outputs) - delay])
    y = numpy.array(outputs[settle:])
    gain = numpy.vdot(x, y) / numpy.vdot(x, x)
    error = y - gain * x
    return 10 * math.log10(numpy.vdot(gain * x, gain * x).real / numpy.vdot(error, error).real), gain


@pytest.mark.parametrize("taps", [3, 4, 5])
def test_unit_weight_beam_is_its_element(taps):
    ratio, gain = element_round_trip(taps)
    print(f"TAPS {taps}: white noise on one element, error {ratio:.1f} dB below the signal, gain {gain:.4f}")
    assert ratio > RECONSTRUCTION_DB
    assert abs(gain - 0.68) < 0.05


def test_unpaired_separation_is_detected():
    # without the conjugate partner, window B's part is window A's and aliasing stays
    def unpaired(v):
        parts = [v[(j + 4) % 16] for j in range(16)]
        return parts, parts
    ratio, _ = element_round_trip(3, bank=unpaired, frames=40)
    assert ratio < 20


def test_beams_are_weighted_separately():
    bf = wm.Beamformer(4)
    bf.load_band(1, wm.band_words(unit_weights(2048)))
    bf.band_switch(1)
    for frame in range(8):
        samples = bf.frame([tone_block(frame, 2, 1000)] * 16)
    beam0 = [complex(i, q) for beam, i, q in samples if beam == 0]
    beam1 = [complex(i, q) for beam, i, q in samples if beam == 1]
    for a, b in zip(beam0, beam1):
        assert abs(b - a * -1j) <= 0.02 * abs(a) + 2


# Number formats

def test_full_scale_input_never_wraps(monkeypatch):
    wrapped = []
    original = wm.wrap

    def counting_wrap(value, bits):
        result = original(value, bits)
        if result != value:
            wrapped.append(bits)
        return result

    monkeypatch.setattr(wm, "wrap", counting_wrap)
    generator = random.Random(9)
    weights = [[[((generator.choice([-32768, 32767]), generator.choice([-32768, 32767])),
                  (generator.choice([-32768, 32767]), generator.choice([-32768, 32767])))
                 for _ in range(16)] for _ in range(16)] for _ in range(4)]
    bf = wm.Beamformer(5)
    bf.load_band(0, wm.band_words(weights))
    bf.band_switch(0)
    peak = 0
    saturated = 0
    for frame in range(8):
        samples = [[(generator.choice([-2048, 2047]), generator.choice([-2048, 2047])) for _ in range(16)]
                   for _ in range(16)]
        bf.frame(samples)
        for partition in bf.partitions:
            peak = max(peak, max(abs(value) for spectra in partition.spectra for spectrum in spectra
                                 for bin_ in spectrum for value in bin_))
        saturated += sum(abs(value) >= 32767 for block in bf.top.spectra for bin_ in block for value in bin_)
    print(f"full-scale random input: FFT peak {peak}, saturated Y parts {saturated} of {8 * 64}")
    assert wrapped == []


# Frame rules

def test_unknown_bank_and_dropped_frames_are_not_sent():
    bf = wm.Beamformer(3)
    bf.load_band(0, wm.band_words(unit_weights()))
    blocks = [tone_block(0, 1, 800)] * 16
    assert bf.frame(blocks) == []

    assert bf.band_switch(0)
    assert not bf.band_switch(1)
    assert len(bf.frame(blocks)) == 32
    assert bf.known and not bf.switch_running

    kept = [[list(part) for part in line] for line in bf.top.partial[0]]
    assert bf.frame(blocks, dropped_after=20) == []
    assert bf.top.partial[0] == kept
    assert bf.partitions[0].history[1][3][0] == blocks[1][3]
    assert bf.partitions[0].history[1][4][0] == (0, 0)
    assert bf.partitions[0].history[1][4][1] == blocks[1][4]

    bf.reset()
    assert bf.frame(blocks) == []
    assert bf.partitions[0].history[0][0] == [blocks[0][0], (0, 0), (0, 0)]
    bf.bist()
    assert bf.library[0][0] == 0 and not bf.known


def test_state_selects_bank_address():
    assert wm.bank_address(2, 1, 7) == 0b10_01_0111
    bf = wm.Beamformer(3)
    weights = unit_weights()
    weights[1] = [[((0, 0), (0, 0))] * 16 for _ in range(16)]
    bf.load_band(0, wm.band_words(weights))
    bf.band_switch(0)
    bf.set_state(1)
    for frame in range(4):
        samples = bf.frame([tone_block(frame, 4, 1000)] * 16)
    assert all(i == 0 and q == 0 for _, i, q in samples)


# Port words

def test_port_words_round_trip():
    assert wm.pack_elem([(1, 2), (-1, 0), (0, 0), (0, -2048)]) == (
        1 | 2 << 12 | 0xFFF << 24 | 0x800 << 84)
    assert wm.unpack_elem(wm.pack_elem([(5, -6), (7, 8), (-9, 10), (2047, -2048)])) == [
        (5, -6), (7, 8), (-9, 10), (2047, -2048)]
    assert wm.pack_sum(1, 2, 3, 4) == 2 | 1 << 23 | 4 << 46 | 3 << 69
    assert wm.unpack_sum(wm.pack_sum(-1, 4194303, -4194304, 7)) == (-1, 4194303, -4194304, 7)
    assert wm.unpack_beam(wm.pack_beam(-32768, 32767)) == (-32768, 32767)
    assert wm.unpack_weight(wm.pack_weight((1, -2), (-3, 4))) == ((1, -2), (-3, 4))
    word = wm.library_word([1, 2, 3, 1 << 63])
    assert wm.lanes(word) == [1, 0, 2, 0, 3, 0, 0, 1 << 31]
    assert wm.lane_address(1, 3, 5) == 0x2000 + 96 + 20
    frame = [[(e, n) for n in range(16)] for e in range(16)]
    cycles = wm.frame_cycles(frame)
    assert wm.unpack_elem(cycles[17]) == [(1, 1), (5, 1), (9, 1), (13, 1)]


@pytest.mark.parametrize("taps", [3, 4, 5])
def test_analysis_bank_rejects_distant_tone(taps):
    # a tone 3.25 subbands away from subband 5 must be at least 40 dB down there
    def level(bin_position):
        partition = wm.Partition(taps)
        peak = 0.0
        for frame in range(3 * taps):
            block = tone_block(frame, bin_position, 2000)
            for window in partition.analysis(0, block):
                spectrum = wm.fft16(window)
                if frame >= taps:
                    peak = max(peak, abs(complex(*spectrum[5])))
        return peak

    assert 20 * math.log10(max(level(8.25), 1e-3) / level(5.0)) < -40.0
