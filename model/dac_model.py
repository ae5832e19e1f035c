from dataclasses import dataclass

import numpy as np

from .brioude_model import CODE_MAX, MID_SCALE


@dataclass
class DacModel:
    bow: float = 24.0

    # offsets only step down: a step up would leave output codes that no input reaches
    segment_offsets: tuple = (2.0, 1.0, -0.5, -2.0)
    memory_linear: float = 0.5
    memory_square: float = 0.01

    def static_error(self, codes):
        codes = np.asarray(codes, dtype=np.int64)
        position = (codes - MID_SCALE) / MID_SCALE
        offsets = np.asarray(self.segment_offsets)[codes >> 14]
        return self.bow * (1.0 - position * position) + offsets

    def memory_error(self, codes, previous):
        codes = np.asarray(codes, dtype=np.int64)
        previous = np.asarray(previous, dtype=np.int64)
        difference = (codes >> 12) - (previous >> 12)
        return self.memory_linear * difference + self.memory_square * difference * np.abs(difference)

    def analog(self, samples, previous=MID_SCALE):
        samples = np.asarray(samples, dtype=np.int64).reshape(-1)
        before = np.concatenate(([previous], samples[:-1]))
        return samples + self.static_error(samples) + self.memory_error(samples, before)


def adc_codes(analog, noise=0.0, rng=None):
    analog = np.asarray(analog, dtype=float)
    if noise > 0.0:
        analog = analog + noise * rng.standard_normal(analog.shape)
    return np.clip(np.floor(analog + 0.5), 0, CODE_MAX).astype(np.int64)
