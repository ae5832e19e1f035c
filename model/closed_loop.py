from dataclasses import dataclass, field

import numpy as np

from . import brioude_model as bm
from .dac_model import DacModel, adc_codes


# records, as codes of shape (512, 4) in play order

def plateau_record(code):
    return np.full((bm.RECORD_WORDS, bm.LANES), code, dtype=np.int64)


def ramp_record(first, step):
    samples = first + step * np.arange(bm.RECORD_WORDS * bm.LANES, dtype=np.int64)
    return np.clip(samples, 0, bm.CODE_MAX).reshape(-1, bm.LANES)


def tone_samples(count, period_words, amplitude, start=0, centre=bm.MID_SCALE):
    sample = np.arange(start * bm.LANES, (start + count) * bm.LANES, dtype=np.float64)
    wave = centre + amplitude * np.sin(2.0 * np.pi * sample / (bm.LANES * period_words))
    return np.clip(np.floor(wave + 0.5), 0, bm.CODE_MAX).astype(np.int64).reshape(-1, bm.LANES)


def tone_record(period_words, amplitude, centre=bm.MID_SCALE):
    return tone_samples(bm.RECORD_WORDS, period_words, amplitude, 0, centre)


def calibration_codes():
    return bm.words_to_codes(bm.calibration_record())


# one record through lanes, converter and loopback

def capture_record(stream, start, tables, dac, delay, phase, noise=0.0, rng=None):
    corrected = bm.lane_codes(stream, tables)
    analog = dac.analog(corrected.reshape(-1)).reshape(-1, bm.LANES)
    record = slice(start, start + bm.RECORD_WORDS)
    history = bm.codes_to_words(stream[record])
    watched = np.arange(start, start + bm.RECORD_WORDS) - delay
    capture = adc_codes(analog[watched, phase], noise, rng)
    error = analog[record, phase] - stream[record, phase]
    return history, capture, error


def cyclic_stream(record):
    return np.tile(record, (3, 1)), 2 * bm.RECORD_WORDS


@dataclass
class LoopResult:
    tables: bm.Tables
    peak_errors: list = field(default_factory=list)
    rms_errors: list = field(default_factory=list)
    lags: list = field(default_factory=list)

    @property
    def final_peak(self):
        return self.peak_errors[-1]

    @property
    def final_rms(self):
        return self.rms_errors[-1]


def run_loop(record, dac=None, delay=20, phase=1, records=20, shifts=(bm.DEFAULT_SHIFT,) * 3,
             schedule="sequential", dither=True, dither_reload=False, lag=None, noise=0.0,
             noise_seed=1, tables=None):
    dac = dac or DacModel()
    tables = tables.copy() if tables is not None else bm.Tables.identity()
    rng = np.random.default_rng(noise_seed)
    stream, start = cyclic_stream(record)
    ko, ks, km = shifts
    walked = bm.RECORD_WORDS - delay
    result = LoopResult(tables)

    def measure():
        error = capture_record(stream, start, tables, dac, delay, phase)[2][:walked]
        result.peak_errors.append(float(np.max(np.abs(error))))
        result.rms_errors.append(float(np.sqrt(np.mean(error * error))))

    def align(history, capture):
        if lag is not None:
            return lag
        found = bm.search(history, capture, phase)
        result.lags.append(found.lag if found.found else None)
        return found.lag if found.found else None

    measure()
    dither_seed = bm.DITHER_SEED
    pending = None
    for _ in range(records):
        history, capture, _ = capture_record(stream, start, tables, dac, delay, phase, noise, rng)
        taken = (history, capture, align(history, capture))

        if schedule == "sequential":
            current = taken
        elif schedule == "overlapped":
            current, pending = pending, taken
        else:
            raise ValueError(schedule)

        if current is not None and current[2] is not None:
            tables = bm.walk(tables, current[0], current[1], current[2], phase, ko, ks, km, dither,
                             seed=dither_seed)
            # reloading the seed gives each sample of a repeated record the same dither value in
            # every walk, so an entry visited a few times per walk keeps a biased step
            if not dither_reload:
                dither_seed = bm.dither_state_after(dither_seed, bm.RECORD_WORDS - current[2])
        measure()

    result.tables = tables
    return result
