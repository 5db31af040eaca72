"""Behavioural noise-coupled two-step SAR-assisted modulator.

A 5-bit coarse conversion leaves a residue that the 6-bit fine stage converts
after a gain error, a coupling from the previous fine code and the dither.
The conversion error of each sample is coupled into the next one, which
shapes it by 1 - z^-1 as the front end's noise coupling does.
"""

import math

import numpy as np

DITHER_AMPLITUDE = 8.0
COARSE_STEP = 16.0


class FrontEnd:
    """The gain and coupling are what the block should learn, as g / 2^16 and c / 2^15."""

    def __init__(self, gain=1.0, coupling=0.0):
        self.gain = gain
        self.coupling = coupling
        self.error = 0.0
        self.fine_prev = 0

    def sample(self, x, dither):
        sign = 2 * dither - 1
        v = x - self.error
        coarse = min(max(math.floor(v / COARSE_STEP + 0.5) + 16, 0), 31)
        residue = v - (coarse - 16) * COARSE_STEP

        # the fine stage sees the residue through its own gain
        z = (residue + DITHER_AMPLITUDE * sign + self.coupling * self.fine_prev) / self.gain
        fine = min(max(math.floor(z + 0.5), -32), 31)

        level = ((coarse - 16) * COARSE_STEP + self.gain * fine
                 - self.coupling * self.fine_prev - DITHER_AMPLITUDE * sign)
        self.error = min(max(level - v, -COARSE_STEP), COARSE_STEP)
        self.fine_prev = fine
        return coarse, fine

    def word(self, samples, dither):
        """Four samples with the dither word that the block sent for them."""
        return tuple(zip(*(self.sample(x, (dither >> i) & 1) for i, x in enumerate(samples))))

    def convert(self, signal, dither, round_trip):
        """Words for every cycle. signal: (cycles, 4) in fine LSBs; dither: mod_dither per cycle.

        round_trip is a number or a per-cycle list; the word at cycle c carries
        the dither that mod_dither showed after edge c - round_trip.
        """
        words = []
        for cycle, samples in enumerate(signal):
            trip = round_trip[cycle] if isinstance(round_trip, (list, tuple)) else round_trip
            words.append(self.word(samples, dither[cycle - trip] if cycle >= trip else 0))
        return words


def tone(cycles, amplitude, frequency, noise=0.0, seed=1):
    """Sine plus white noise in fine LSBs, four samples a cycle; frequency in cycles per output sample."""
    rng = np.random.default_rng(seed)
    index = np.arange(4 * cycles)
    wave = amplitude * np.sin(2 * np.pi * frequency * index / 16)
    if noise:
        wave = wave + rng.normal(0.0, noise, wave.shape)
    return wave.reshape(cycles, 4).tolist()
