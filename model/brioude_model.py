import math
from dataclasses import dataclass

import numpy as np

RECORD_WORDS = 512
SEARCH_LAGS = 256
TABLE_ENTRIES = 512
LANES = 4
MID_SCALE = 0x8000
CODE_MAX = 0xFFFF
FIELD_MIN = -32768
FIELD_MAX = 32767
FRACTION_BITS = 4
ACCUMULATOR_BITS = 25

LAGS = 24
PASS_OVERHEAD = 6
COMPARE_CLOCKS = 2
FINAL_OVERHEAD = 2

LFSR_TAPS = 0x80200003
DITHER_SEED = 0xB5AD4ECE
RECORD_SEED = 0x00000001
RECORD_BASE = 0x4000

DEFAULT_SHIFT = 12
GAIN_LIMIT = 0.5


# field helpers

def signed16(value):
    value &= 0xFFFF
    if value & 0x8000:
        return value - 0x10000
    return value


def saturate_field(value):
    return max(FIELD_MIN, min(FIELD_MAX, value))


def saturate_code(value):
    return max(0, min(CODE_MAX, value))


def word_codes(word):
    return [(word >> (16 * lane)) & 0xFFFF for lane in range(LANES)]


def codes_word(codes):
    word = 0
    for lane, code in enumerate(codes):
        word |= (int(code) & 0xFFFF) << (16 * lane)
    return word


def words_to_codes(words):
    return np.array([word_codes(int(word)) for word in words], dtype=np.int64).reshape(-1, LANES)


def codes_to_words(codes):
    return [codes_word(row) for row in np.asarray(codes)]


def snl_index(code):
    return code >> 7


def mem_index(code, previous):
    return ((code >> 11) << 4) | (previous >> 12)


# tables

@dataclass
class Tables:
    offset: np.ndarray
    slope: np.ndarray
    correction: np.ndarray

    @classmethod
    def identity(cls):
        zeros = np.zeros(TABLE_ENTRIES, dtype=np.int64)
        return cls(zeros.copy(), zeros.copy(), zeros.copy())

    def copy(self):
        return Tables(self.offset.copy(), self.slope.copy(), self.correction.copy())

    def snl_entry(self, index):
        return ((int(self.offset[index]) & 0xFFFF) << 16) | (int(self.slope[index]) & 0xFFFF)

    def mem_entry(self, index):
        return int(self.correction[index]) & 0xFFFF

    def set_snl_entry(self, index, entry):
        self.offset[index] = signed16(entry >> 16)
        self.slope[index] = signed16(entry)

    def set_mem_entry(self, index, entry):
        self.correction[index] = signed16(entry)


# lanes

def lane_sum(code, previous, tables):
    index = code >> 7
    fraction = code & 0x7F
    offset = int(tables.offset[index])
    slope = int(tables.slope[index])
    correction = int(tables.correction[mem_index(code, previous)])
    interpolation = (slope * fraction) >> 7
    sum1 = (code << 4) + offset + interpolation
    sum2 = sum1 + correction + 8
    return sum2 >> FRACTION_BITS


def lane_code(code, previous, tables):
    return saturate_code(lane_sum(code, previous, tables))


def lane_clipped(code, previous, tables):
    return not 0 <= lane_sum(code, previous, tables) <= CODE_MAX


def lane_word(word, previous_lane3, tables):
    codes = word_codes(word)
    previous = [previous_lane3] + codes[:3]
    return codes_word([lane_code(codes[lane], previous[lane], tables) for lane in range(LANES)])


def word_clipped(word, previous_lane3, tables):
    codes = word_codes(word)
    previous = [previous_lane3] + codes[:3]
    return any(lane_clipped(codes[lane], previous[lane], tables) for lane in range(LANES))


def lane_stream(words, tables, valid=None, previous_lane3=MID_SCALE):
    outputs = []
    for clock, word in enumerate(words):
        word = int(word)
        if valid is None or valid[clock]:
            outputs.append(lane_word(word, previous_lane3, tables))
        else:
            outputs.append(codes_word([MID_SCALE] * LANES))
        previous_lane3 = (word >> 48) & 0xFFFF
    return outputs


def clip_stream(words, tables, valid=None, previous_lane3=MID_SCALE):
    clips = []
    for clock, word in enumerate(words):
        word = int(word)
        clips.append((valid is None or bool(valid[clock])) and word_clipped(word, previous_lane3, tables))
        previous_lane3 = (word >> 48) & 0xFFFF
    return clips


def lane_sums(codes, tables, previous_lane3=MID_SCALE):
    codes = np.asarray(codes, dtype=np.int64).reshape(-1, LANES)
    previous = np.empty_like(codes)
    previous[:, 1:] = codes[:, :3]
    previous[0, 0] = previous_lane3
    previous[1:, 0] = codes[:-1, 3]
    index = codes >> 7
    fraction = codes & 0x7F
    correction = tables.correction[((codes >> 11) << 4) | (previous >> 12)]
    interpolation = (tables.slope[index] * fraction) >> 7
    sum1 = (codes << 4) + tables.offset[index] + interpolation
    sum2 = sum1 + correction + 8
    return sum2 >> FRACTION_BITS


def lane_codes(codes, tables, previous_lane3=MID_SCALE):
    return np.clip(lane_sums(codes, tables, previous_lane3), 0, CODE_MAX)


def lane_clips(codes, tables, previous_lane3=MID_SCALE):
    sums = lane_sums(codes, tables, previous_lane3)
    return (sums < 0) | (sums > CODE_MAX)


# clipped flag, CORE_STATUS bit 12

class ClippedFlag:
    def __init__(self):
        self.value = False

    def reset(self):
        self.value = False

    # one core clock edge; clip is a valid word clipped at the DAC port on
    # this edge, and a reply loaded on the same edge returns the flag as it
    # stood before the edge
    def clock(self, clip, reply=False):
        carried = self.value
        if reply:
            self.value = bool(clip)
            return carried
        self.value = self.value or bool(clip)
        return None


def clipped_replies(clips, reply_edges):
    flag = ClippedFlag()
    replies = []
    edges = set(reply_edges)
    for edge, clip in enumerate(clips):
        carried = flag.clock(clip, edge in edges)
        if carried is not None:
            replies.append(carried)
    return replies


# correlator

def history_samples(history, phase):
    codes = np.array([(int(word) >> (16 * phase)) & 0xFFFF for word in history], dtype=np.int64)
    return codes


def correlator_byte(codes):
    return (np.asarray(codes, dtype=np.int64) >> 8) - 128


def correlations(history, capture, phase):
    played = correlator_byte(history_samples(history, phase))
    captured = correlator_byte(capture)
    full = np.correlate(captured, played, mode="full")
    return full[RECORD_WORDS - 1:RECORD_WORDS - 1 + SEARCH_LAGS].astype(np.int64)


def correlations_by_pass(history, capture, phase, lags=LAGS):
    played = correlator_byte(history_samples(history, phase))
    captured = correlator_byte(capture)
    passes = math.ceil(SEARCH_LAGS / lags)
    result = np.zeros(SEARCH_LAGS, dtype=np.int64)
    for pass_number in range(passes):
        accumulator = [0] * lags
        shift_register = [0] * lags
        for j in range(RECORD_WORDS):
            source = j - lags * pass_number
            incoming = int(played[source]) if source >= 0 else 0
            shift_register = [incoming] + shift_register[:-1]
            for unit in range(lags):
                accumulator[unit] += int(captured[j]) * shift_register[unit]
        for unit in range(lags):
            lag = lags * pass_number + unit
            if lag < SEARCH_LAGS:
                result[lag] = accumulator[unit]
    return result


@dataclass
class SearchResult:
    lag: int
    corr: int
    found: bool


def select_lag(sums):
    best = None
    for lag in range(SEARCH_LAGS):
        value = int(sums[lag])
        if value <= 0:
            continue
        if best is None or value * (RECORD_WORDS - best) > int(sums[best]) * (RECORD_WORDS - lag):
            best = lag
    if best is None:
        return SearchResult(0, 0, False)
    return SearchResult(best, int(sums[best]), True)


def search(history, capture, phase):
    return select_lag(correlations(history, capture, phase))


def search_cycles(lags=LAGS, pass_overhead=PASS_OVERHEAD, compare_clocks=COMPARE_CLOCKS,
                  final_overhead=FINAL_OVERHEAD):
    passes = math.ceil(SEARCH_LAGS / lags)
    last_pass_lags = SEARCH_LAGS - lags * (passes - 1)
    return passes * (RECORD_WORDS + pass_overhead) + compare_clocks * last_pass_lags + final_overhead


# dither generator

def lfsr_next(state):
    if state & 1:
        return (state >> 1) ^ LFSR_TAPS
    return state >> 1


def rotate_left_11(state):
    return ((state << 11) | (state >> 21)) & 0xFFFFFFFF


def dither_state_after(state, count):
    for _ in range(count):
        state = lfsr_next(state)
    return state


def dither_states(count, seed=DITHER_SEED):
    states = []
    state = seed
    for _ in range(count):
        states.append(state)
        state = lfsr_next(state)
    return states


# calibration record

def calibration_record(seed=RECORD_SEED):
    state = seed
    codes = []
    for _ in range(RECORD_WORDS * LANES):
        for _ in range(16):
            state = lfsr_next(state)
        codes.append(RECORD_BASE + ((state & 0xFFFF) >> 1))
    return [codes_word(codes[LANES * word:LANES * word + LANES]) for word in range(RECORD_WORDS)]


# estimator

def played_codes(history, index, phase):
    word = int(history[index])
    code = (word >> (16 * phase)) & 0xFFFF
    if phase > 0:
        return code, (word >> (16 * (phase - 1))) & 0xFFFF
    if index == 0:
        return code, None
    return code, (int(history[index - 1]) >> 48) & 0xFFFF


def walk_steps(magnitude, code, state, ko, ks, km, dither=True):
    if not dither:
        state = 0
    step_offset = ((magnitude << 4) + (state & 0xFFFF & ((1 << ko) - 1))) >> ko
    slope_dither = rotate_left_11(state) & 0x3FFFFF & ((1 << (7 + ks)) - 1)
    step_slope = (((magnitude * (code & 0x7F)) << 4) + slope_dither) >> (7 + ks)
    step_correction = ((magnitude << 4) + ((state >> 16) & ((1 << km) - 1))) >> km
    return step_offset, step_slope, step_correction


def walk(tables, history, capture, lag, phase, ko=DEFAULT_SHIFT, ks=DEFAULT_SHIFT,
         km=DEFAULT_SHIFT, dither=True, updates=None, seed=DITHER_SEED):
    offset = [int(value) for value in tables.offset]
    slope = [int(value) for value in tables.slope]
    correction = [int(value) for value in tables.correction]
    state = seed

    for i in range(RECORD_WORDS - lag):
        code, previous = played_codes(history, i, phase)
        error = int(capture[i + lag]) - code
        steps = walk_steps(abs(error), code, state, ko, ks, km, dither)
        sign = (error > 0) - (error < 0)

        index = code >> 7
        offset[index] = saturate_field(offset[index] - sign * steps[0])
        slope[index] = saturate_field(slope[index] - sign * steps[1])

        memory = None
        if previous is not None:
            memory = mem_index(code, previous)
            correction[memory] = saturate_field(correction[memory] - sign * steps[2])

        if updates is not None:
            snl_word = ((offset[index] & 0xFFFF) << 16) | (slope[index] & 0xFFFF)
            mem_word = None if memory is None else correction[memory] & 0xFFFF
            updates.append((i, index, snl_word, memory, mem_word))
        state = lfsr_next(state)

    return Tables(np.array(offset, dtype=np.int64), np.array(slope, dtype=np.int64),
                  np.array(correction, dtype=np.int64))


# stability rule

def entry_visits(history, lag, phase):
    snl = np.zeros(TABLE_ENTRIES, dtype=np.int64)
    mem = np.zeros(TABLE_ENTRIES, dtype=np.int64)
    for i in range(RECORD_WORDS - lag):
        code, previous = played_codes(history, i, phase)
        snl[code >> 7] += 1
        if previous is not None:
            mem[mem_index(code, previous)] += 1
    return int(snl.max()), int(mem.max())


def loop_gain(visits, ko, ks, km):
    return visits * (2.0 ** -ko + 2.0 ** -ks + 2.0 ** -km)


def loop_gain_by_kind(snl_visits, mem_visits, ko, ks, km):
    return snl_visits * (2.0 ** -ko + 2.0 ** -ks) + mem_visits * 2.0 ** -km


def fastest_shift(visits, limit=GAIN_LIMIT):
    for shift in range(16):
        if loop_gain(visits, shift, shift, shift) <= limit:
            return shift
    return None
