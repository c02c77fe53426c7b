"""Bit-exact reference model of Washita-DBF, frame by frame.

Beamformer(taps) is the whole die: reset(), bist(), load_band(), band_switch(), set_state(),
frame(samples, dropped_after) -> 32 output samples or []. Partition and Top are its two levels.
"""

import math

SUBBANDS = 16
ELEMENTS = 4
PARTITIONS = 4
BEAMS = 2
STATES = 4
BANK_WORDS = 256
FRAME_CYCLES = ELEMENTS * SUBBANDS
OUTPUT_SAMPLES = BEAMS * SUBBANDS


# Number formats

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, lsb, bits):
    """Signed bit field of a port or memory word."""
    value = (word >> lsb) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def bitrev4(index):
    return int(f"{index:04b}"[::-1], 2)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# Prototype filter

# Frequency-sampling design with P[k]**2 + P[taps-k]**2 = 1, P[1] (and P[2] at five taps)
# chosen for the least reconstruction error. h[0] is zero, so h is symmetric about L/2 and
# the modulation phases of both banks are multiples of a quarter turn.
PROTOTYPE_P = {3: (0.916,), 4: (0.972, math.sqrt(0.5)), 5: (0.994, 0.875)}


def prototype_points(taps):
    p = [1.0] + list(PROTOTYPE_P[taps])
    while len(p) < taps:
        p.append(math.sqrt(1.0 - p[taps - len(p)] ** 2))
    return p


def prototype(taps):
    length = SUBBANDS * taps
    p = prototype_points(taps)
    c = [0.0] + [p[0] + 2 * sum((-1) ** k * p[k] * math.cos(2 * math.pi * k * n / length) for k in range(1, taps))
                 for n in range(1, length)]
    peak = max(c)
    return [math.floor(32767 * value / peak + 0.5) for value in c]


# Radix-2^2 FFT

TWIDDLES = [(round_half_away(16384 * math.cos(-2 * math.pi * i / 16)),
             round_half_away(16384 * math.sin(-2 * math.pi * i / 16))) for i in range(16)]


def _rotate(value, quarter, negate, inverse):
    # (-j)**quarter * (-1)**negate, or (+j)**quarter for the inverse
    re, im = value
    if quarter:
        re, im = (-im, re) if inverse else (im, -re)
    if negate:
        re, im = -re, -im
    return re, im


def _half_sum(a, b):
    return ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)


def fft16(values, inverse=False, twiddles=TWIDDLES):
    """16-point transform of 16 (re, im) pairs; returns bins in natural order, DFT / 32."""
    a = {}
    for k1 in range(2):
        for n2 in range(2):
            for n3 in range(4):
                a[n2, n3, k1] = _half_sum(values[4 * n2 + n3], _rotate(values[4 * n2 + n3 + 8], 0, k1, inverse))

    out = [None] * 16
    for k1 in range(2):
        for k2 in range(2):
            c = []
            for n3 in range(4):
                b = _half_sum(a[0, n3, k1], _rotate(a[1, n3, k1], k1, k2, inverse))
                wr, wi = twiddles[n3 * (k1 + 2 * k2)]
                if inverse:
                    wi = -wi
                c.append(((b[0] * wr - b[1] * wi) >> 15, (b[0] * wi + b[1] * wr) >> 15))

            for l1 in range(2):
                d0 = _half_sum(c[0], _rotate(c[2], 0, l1, inverse))
                d1 = _half_sum(c[1], _rotate(c[3], 0, l1, inverse))
                for l2 in range(2):
                    out[k1 + 2 * k2 + 4 * (l1 + 2 * l2)] = _half_sum(d0, _rotate(d1, l1, l2, inverse))
    return out


def slot_order(values):
    """Natural order to the transform's output order (slot t carries index bitrev4(t))."""
    return [values[bitrev4(t)] for t in range(16)]


# Weighted subband sample to one real value: Re((-j)**quarter * X * w), at full width

def real_part(value, weight, quarter):
    xr, xi = value
    wr, wi = weight
    re = xr * wr - xi * wi
    im = xr * wi + xi * wr
    return (re, im, -re, -im)[quarter % 4]


# Partition

# Both banks follow the polyphase-plus-FFT structure of "A 6×5×4mm³ General Purpose Audio
# Sensor Node with a 4.7μW Audio Processing IC" (section "Audio Processing IC").

class Partition:
    """Four elements: analysis bank, weight banks and element sums."""

    def __init__(self, taps):
        self.taps = taps
        self.coeff = prototype(taps)
        self.banks = [[0] * BANK_WORDS for _ in range(2)]
        self.active = 0
        self.reset()

    def reset(self):
        self.history = [[[(0, 0)] * self.taps for _ in range(SUBBANDS)] for _ in range(ELEMENTS)]
        self.active = 0
        self.known = False
        self.swap_armed = False
        self.state = 0
        self.next_state = 0
        self.sums = None
        self.spectra = None

    def bist(self):
        self.reset()
        self.banks = [[0] * BANK_WORDS for _ in range(2)]

    @property
    def shadow(self):
        return 1 - self.active

    def write_shadow(self, address, word):
        self.banks[self.shadow][address] = word & ((1 << 64) - 1)

    def arm_swap(self):
        self.swap_armed = True

    def set_state(self, state):
        self.next_state = state & 3

    def analysis(self, element, samples):
        """Both polyphase filters of one element block; updates that element's history.

        Returns the branch outputs of window A, which ends with the block, and of window B,
        which ends half a block earlier, each in cycle order.
        """
        h = self.coeff
        taps = self.taps
        window_a = []
        window_b = []
        for j in range(SUBBANDS):
            line = [samples[j]] + self.history[element][j]
            a = [sum(h[SUBBANDS * (taps - 1 - t) + j] * line[t][part] for t in range(taps)) for part in (0, 1)]
            if j < SUBBANDS // 2:
                b = [sum(h[SUBBANDS * (taps - 1 - t) + j + 8] * line[t][part] for t in range(taps)) for part in (0, 1)]
            else:
                b = [sum(h[SUBBANDS * (taps - 1 - t) + j - 8] * line[t + 1][part] for t in range(taps))
                     for part in (0, 1)]
            window_a.append((wrap(a[0] >> 12, 16), wrap(a[1] >> 12, 16)))
            window_b.append((wrap(b[0] >> 12, 16), wrap(b[1] >> 12, 16)))
            self.history[element][j] = line[:taps]
        return window_a, window_b

    def frame(self, samples, dropped_after=None):
        """samples[element][n] = (I, Q). Returns 16 sums (b0 I, b0 Q, b1 I, b1 Q) by subband, or None."""
        if self.swap_armed:
            self.active = self.shadow
            self.known = True
            self.swap_armed = False
        self.state = self.next_state

        sums = [[0, 0, 0, 0] for _ in range(SUBBANDS)]
        self.spectra = []
        for e in range(ELEMENTS):
            block = []
            for n in range(SUBBANDS):
                cycle = SUBBANDS * e + n
                if dropped_after is not None and cycle >= dropped_after:
                    block.append((0, 0))
                else:
                    block.append((field(samples[e][n][0], 0, 12), field(samples[e][n][1], 0, 12)))
            window_a, window_b = self.analysis(e, block)
            spectrum_a = fft16(window_a)
            spectrum_b = fft16(window_b)
            self.spectra.append((spectrum_a, spectrum_b))

            for k in range(SUBBANDS):
                word = self.banks[self.active][(self.state << 6) | (e << 4) | k]
                for b in range(BEAMS):
                    weight = (field(word, 32 * b, 16), field(word, 32 * b + 16, 16))
                    sums[k][2 * b] += wrap(real_part(spectrum_a[k], weight, k) >> 11, 21)
                    sums[k][2 * b + 1] += wrap(real_part(spectrum_b[k], weight, k + 1) >> 11, 21)

        if dropped_after is not None or not self.known:
            self.sums = None
        else:
            self.sums = [tuple(wrap(value, 23) for value in subband) for subband in sums]
        return self.sums


# Top

class Top:
    """Adder tree, time-shared IFFT and synthesis bank of both beams."""

    def __init__(self, taps):
        self.taps = taps
        self.coeff = prototype(taps)
        self.reset()

    def reset(self):
        # partial[b][j][part][i]: output frame m - taps + i of beam b, sample j, in units of 2**5
        self.partial = [[[[0] * self.taps for _ in range(2)] for _ in range(SUBBANDS)] for _ in range(BEAMS)]
        self.spectra = None
        self.blocks = None

    def separate(self, v):
        """Window A and window B parts of one IFFT block, by time index j."""
        parts_a = []
        parts_b = []
        for j in range(SUBBANDS):
            p = v[(j + 4) % SUBBANDS]
            q = v[(12 - j) % SUBBANDS]
            parts_a.append(((p[0] + q[0] + 1) >> 1, (p[1] - q[1] + 1) >> 1))
            parts_b.append(((p[0] - q[0] + 1) >> 1, (p[1] + q[1] + 1) >> 1))
        return parts_a, parts_b

    def frame(self, partition_sums):
        """partition_sums: four lists of 16 (b0 I, b0 Q, b1 I, b1 Q). Returns 32 (beam, I, Q)."""
        h = self.coeff
        taps = self.taps
        spectra = [[], []]
        for k in range(SUBBANDS):
            for b in range(BEAMS):
                z_a = sum(sums[k][2 * b] for sums in partition_sums)
                z_b = sum(sums[k][2 * b + 1] for sums in partition_sums)
                assert wrap(z_a, 25) == z_a and wrap(z_b, 25) == z_b
                spectra[b].append((sat((z_a + 4) >> 3, 16), sat((z_b + 4) >> 3, 16)))
        self.spectra = spectra

        blocks = []
        for b in range(BEAMS):
            parts_a, parts_b = self.separate(fft16(spectra[b], inverse=True))
            block = []
            for j in range(SUBBANDS):
                sample = []
                for part in (0, 1):
                    total = self.partial[b][j][part] + [0]
                    for t in range(taps):
                        total[t + 1] += (h[SUBBANDS * t + j] * parts_a[j][part]) >> 5
                        if j < SUBBANDS // 2:
                            total[t + 1] += (h[SUBBANDS * t + j + 8] * parts_b[j][part]) >> 5
                        else:
                            total[t] += (h[SUBBANDS * t + j - 8] * parts_b[j][part]) >> 5
                    sample.append(sat((total[0] + 128) >> 8, 16))
                    self.partial[b][j][part] = [sat(value, 25) for value in total[1:]]
                block.append(tuple(sample))
            blocks.append(block)
        self.blocks = blocks

        return [(b, blocks[b][j][0], blocks[b][j][1]) for j in range(SUBBANDS) for b in range(BEAMS)]


# Whole die

class Beamformer:
    """Four partitions and the top, at frame granularity."""

    def __init__(self, taps):
        self.taps = taps
        self.partitions = [Partition(taps) for _ in range(PARTITIONS)]
        self.top = Top(taps)
        self.library = [[0] * BANK_WORDS for _ in range(2)]
        self.reset()

    def reset(self):
        """Core reset: histories cleared, weights unknown, bank and library contents kept."""
        for partition in self.partitions:
            partition.reset()
        self.top.reset()
        self.band = 0
        self.state = 0
        self.sums = [None] * PARTITIONS

    def bist(self):
        """BIST run: as a core reset, every weight bank and library word ends as zero, STEER is kept."""
        steering = self.state
        self.reset()
        self.set_state(steering)
        for partition in self.partitions:
            partition.bist()
        self.library = [[0] * BANK_WORDS for _ in range(2)]

    def load_band(self, band, words):
        self.library[band] = [word & ((1 << 256) - 1) for word in words]

    def write_lane(self, band, address, lane, value):
        word = self.library[band][address]
        mask = 0xFFFFFFFF << (32 * lane)
        self.library[band][address] = (word & ~mask) | ((value & 0xFFFFFFFF) << (32 * lane))

    def read_lane(self, band, address, lane):
        return (self.library[band][address] >> (32 * lane)) & 0xFFFFFFFF

    @property
    def switch_running(self):
        return any(partition.swap_armed for partition in self.partitions)

    @property
    def known(self):
        return all(partition.known for partition in self.partitions)

    def band_switch(self, band):
        """Write every shadow bank from the library and arm the swap for the next frame.

        Returns False, with no effect, while an earlier switch waits to swap.
        """
        if self.switch_running:
            return False
        self.band = band & 1
        for address in range(BANK_WORDS):
            word = self.library[self.band][address]
            for p, partition in enumerate(self.partitions):
                partition.write_shadow(address, word >> (64 * p))
        for partition in self.partitions:
            partition.arm_swap()
        return True

    def set_state(self, state):
        """Steering state for the frames that follow."""
        self.state = state & 3
        for partition in self.partitions:
            partition.set_state(self.state)

    def frame(self, samples, dropped_after=None):
        """samples[element 0..15][n 0..15] = (I, Q); dropped_after is the first slot cycle with
        elem_valid low, or None. Returns the frame's 32 beam samples (beam, I, Q) or [] when not sent.
        """
        self.sums = [partition.frame(samples[ELEMENTS * p:ELEMENTS * p + ELEMENTS], dropped_after)
                     for p, partition in enumerate(self.partitions)]
        if any(sums is None for sums in self.sums):
            assert all(sums is None for sums in self.sums)
            return []
        return self.top.frame(self.sums)


# Port words

def pack_elem(samples):
    """elem_data[95:0] of one cycle from four partitions' (I, Q)."""
    word = 0
    for p, (i, q) in enumerate(samples):
        word |= ((i & 0xFFF) | (q & 0xFFF) << 12) << (24 * p)
    return word


def unpack_elem(word):
    return [(field(word, 24 * p, 12), field(word, 24 * p + 12, 12)) for p in range(PARTITIONS)]


def frame_cycles(samples):
    """The 64 elem_data words of a frame, samples[element 0..15][n 0..15] = (I, Q)."""
    return [pack_elem([samples[ELEMENTS * p + cycle // SUBBANDS][cycle % SUBBANDS] for p in range(PARTITIONS)])
            for cycle in range(FRAME_CYCLES)]


def pack_sum(b0_i, b0_q, b1_i, b1_q):
    """sum_data[91:0]: beam 1 I, beam 1 Q, beam 0 I, beam 0 Q from the top bit down."""
    mask = (1 << 23) - 1
    return (b0_q & mask) | (b0_i & mask) << 23 | (b1_q & mask) << 46 | (b1_i & mask) << 69


def unpack_sum(word):
    """sum_data to (b0 I, b0 Q, b1 I, b1 Q)."""
    return (field(word, 23, 23), field(word, 0, 23), field(word, 69, 23), field(word, 46, 23))


def pack_beam(i, q):
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def unpack_beam(word):
    return field(word, 0, 16), field(word, 16, 16)


def pack_weight(beam0, beam1):
    """64-bit bank word from two (I, Q) Q15 weights."""
    return pack_beam(*beam0) | pack_beam(*beam1) << 32


def unpack_weight(word):
    return unpack_beam(word), unpack_beam(word >> 32)


def bank_address(state, element, subband):
    return (state & 3) << 6 | (element & 3) << 4 | (subband & 15)


def library_word(partition_words):
    """256-bit library word from the four partitions' 64-bit bank words."""
    word = 0
    for p, value in enumerate(partition_words):
        word |= (value & ((1 << 64) - 1)) << (64 * p)
    return word


def lanes(word):
    """The eight 32-bit lanes of a library word, lane l in bits 32l+31:32l."""
    return [(word >> (32 * lane)) & 0xFFFFFFFF for lane in range(8)]


def lane_address(band, address, lane):
    """AHB byte address of one lane of a library word."""
    return band * 0x2000 + address * 32 + 4 * lane


def band_words(weights):
    """Library contents from weights[state][element 0..15][subband] = ((I, Q) beam 0, (I, Q) beam 1)."""
    words = []
    for address in range(BANK_WORDS):
        state, e, k = address >> 6, (address >> 4) & 3, address & 15
        words.append(library_word([pack_weight(*weights[state][ELEMENTS * p + e][k]) for p in range(PARTITIONS)]))
    return words
