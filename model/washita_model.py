"""Bit-exact reference model of Washita-DBF.

Beamformer(taps) is the whole die; Partition and Top are its two levels.
"""

import math

SUBBANDS = 16
ELEMENTS = 4
PARTITIONS = 4
BEAMS = 2
STATES = 4


# Prototype filter

def prototype(taps):
    length = SUBBANDS * taps

    def sinc(x):
        if x == 0:
            return 1.0
        return math.sin(math.pi * x) / (math.pi * x)

    window = [0.54 - 0.46 * math.cos(2 * math.pi * n / (length - 1)) for n in range(length)]
    c = [sinc((n - (length - 1) / 2) / SUBBANDS) * window[n] for n in range(length)]
    peak = max(c)
    return [math.floor(32767 * value / peak + 0.5) for value in c]
