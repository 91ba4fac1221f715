"""Upstream channel: ONU bursts with ISI, DC offset and noise, sampled to six bits."""

import math
import random
from dataclasses import dataclass

from gusset_model import LANES, prbs_bits


@dataclass
class Link:
    """One ONU's path to the OLT, in units of the sample LSB.

    `cursors` is the pulse response in symbols, with the main cursor at `main`.
    """

    amplitude: float = 15.0
    cursors: tuple = (1.0,)
    main: int = 0
    dc: float = 0.0
    noise: float = 0.0


class Waveform:
    """The sample stream at the west pins, 12 symbols per cycle."""

    def __init__(self, cycles, idle_noise=1.0, seed=1):
        self.cycles = cycles
        self.random = random.Random(seed)
        self.level = [0.0] * (LANES * cycles)
        self.sigma = [idle_noise] * (LANES * cycles)

    def add_burst(self, start, bits, link):
        """Send `bits` from cycle `start`, lane 0. The pulse tails run on past the last bit."""
        base = LANES * start
        for index, bit in enumerate(bits):
            symbol = link.amplitude * (1.0 if bit else -1.0)
            for offset, weight in enumerate(link.cursors):
                n = base + index + offset - link.main
                if 0 <= n < len(self.level):
                    self.level[n] += weight * symbol
        for n in range(base, min(base + len(bits), len(self.level))):
            self.level[n] += link.dc
            self.sigma[n] = link.noise

    def add_constant(self, start, count, value):
        """A stuck input, for histogram tests: `count` symbols held at `value`."""
        base = LANES * start
        for n in range(base, base + count):
            self.level[n] += value

    def samples(self):
        values = []
        for level, sigma in zip(self.level, self.sigma):
            noisy = level + (self.random.gauss(0.0, sigma) if sigma > 0 else 0.0)
            values.append(max(-32, min(31, math.floor(noisy + 0.5))))
        return [tuple(values[LANES * t:LANES * (t + 1)]) for t in range(self.cycles)]


def burst_bits(prbs_seed, preamble, payload, generator):
    """Preamble reference bits followed by random payload bits."""
    bits = prbs_bits(prbs_seed, LANES * preamble)
    bits += [generator.getrandbits(1) for _ in range(LANES * payload)]
    return bits
