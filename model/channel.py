import math
import random

import polar

LLR_SCALE = 4
LLR_MIN = -8
LLR_MAX = 7
REFERENCE_SIGMA = 0.47


def quantize(sample):
    return max(LLR_MIN, min(LLR_MAX, math.floor(sample * LLR_SCALE + 0.5)))


def transmit(code_bits, sigma, rng):
    # BPSK maps code bit 0 to +1, so a positive LLR favours 0
    return [quantize((1 - 2 * bit) + rng.gauss(0.0, sigma)) for bit in code_bits]


def noiseless(code_bits):
    return [quantize(1 - 2 * bit) for bit in code_bits]


def erased():
    return [0] * polar.N


def row_channel(u, sigma, rng):
    code_bits = polar.encode(u)
    if sigma == 0:
        return noiseless(code_bits)
    return transmit(code_bits, sigma, rng)


# NOISE EDGE

def at_noise_edge(decoding):
    return all(count > 0 for count in decoding.stage_corrected) and not any(decoding.stage_failed)


def edge_verdict(decoding):
    """-1 when the noise should fall, +1 when it should rise, 0 at the edge."""
    if any(decoding.stage_failed):
        return -1
    if not all(count > 0 for count in decoding.stage_corrected):
        return 1
    return 0


class EdgeSearch:
    """Walks sigma towards the noise edge, one trial codeword at a time."""

    def __init__(self, sigma, seed, step=0.02):
        self.sigma = sigma
        self.step = step
        self.rng = random.Random(seed)

    def next_trial(self):
        return self.sigma, self.rng.getrandbits(32)

    def record(self, decoding):
        verdict = edge_verdict(decoding)
        self.sigma = round(self.sigma * (1 + verdict * self.step), 4)
        return verdict == 0
