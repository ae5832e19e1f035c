import json
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import brioude_model as bm
from model import closed_loop as cl
from model.dac_model import DacModel

sys.path.insert(0, str(Path(__file__).resolve().parent / "cases"))

import make_cases

CASES = json.loads((Path(__file__).parent / "cases" / "records.json").read_text())
PHASE = CASES["phase"]


def dac():
    return DacModel(**CASES["dac"])


def record_codes(case):
    if case["kind"] == "plateau":
        return cl.plateau_record(case["code"])
    if case["kind"] == "ramp":
        return cl.ramp_record(case["first"], case["step"])
    if case["kind"] == "tone":
        return cl.tone_record(case["period_words"], case["amplitude"])
    return cl.calibration_codes()


def rule_shift(codes, delay):
    visits = max(bm.entry_visits(bm.codes_to_words(codes), delay, PHASE))
    return visits, bm.fastest_shift(visits)


def random_tables(generator, spread=3000):
    return bm.Tables(generator.integers(-spread, spread, bm.TABLE_ENTRIES),
                     generator.integers(-spread, spread, bm.TABLE_ENTRIES),
                     generator.integers(-spread, spread, bm.TABLE_ENTRIES))


def figure(name, value):
    print(f"FIGURE {name} {value}")


# lanes

def test_lane_identity():
    generator = np.random.default_rng(1)
    words = [int(word) for word in generator.integers(0, 2 ** 63, 200, dtype=np.uint64)]
    assert bm.lane_stream(words, bm.Tables.identity()) == words


def test_lane_worked_example():
    tables = bm.Tables.identity()
    tables.offset[0x1234 >> 7] = -40
    tables.slope[0x1234 >> 7] = 100
    tables.correction[bm.mem_index(0x1234, 0x8000)] = 24
    assert bm.lane_code(0x1234, 0x8000, tables) == 4662
    tables.slope[0x1234 >> 7] = -100
    assert bm.lane_code(0x1234, 0x8000, tables) == 4656


def test_lane_saturation():
    tables = bm.Tables.identity()
    tables.offset[0xFFF0 >> 7] = bm.FIELD_MAX
    tables.offset[0x0005 >> 7] = bm.FIELD_MIN
    assert bm.lane_code(0xFFF0, 0xFFF0, tables) == 0xFFFF
    assert bm.lane_code(0x0005, 0x0005, tables) == 0


def test_lane_previous_code():
    tables = bm.Tables.identity()
    tables.correction[bm.mem_index(0x1000, 0xF000)] = 160
    word = bm.codes_word([0x1000, 0x1000, 0x1000, 0xF000])
    outputs = bm.lane_stream([word, word], tables, valid=[False, True])
    assert bm.word_codes(outputs[0]) == [0x8000] * 4
    assert bm.word_codes(outputs[1]) == [0x100A, 0x1000, 0x1000, 0xF000]
    assert bm.word_codes(bm.lane_stream([word], tables)[0])[0] == 0x1000


def test_lane_vector_matches_scalar():
    generator = np.random.default_rng(2)
    tables = random_tables(generator, 32768)
    codes = generator.integers(0, 65536, (300, bm.LANES))
    words = bm.codes_to_words(codes)
    expected = bm.words_to_codes(bm.lane_stream(words, tables, previous_lane3=0x1234))
    assert np.array_equal(bm.lane_codes(codes, tables, previous_lane3=0x1234), expected)


# clipped flag

def clip_tables():
    tables = bm.Tables.identity()
    tables.offset[0] = -1033
    tables.offset[1] = -2056
    tables.offset[510] = 2055
    tables.offset[511] = 1016
    return tables


def test_lane_clip_boundaries():
    tables = clip_tables()
    assert bm.lane_sum(0x0040, 0x8000, tables) == -1
    assert bm.lane_sum(0x0041, 0x8000, tables) == 0
    assert bm.lane_sum(0x0080, 0x8000, tables) == 0
    assert bm.lane_sum(0xFFBF, 0x8000, tables) == bm.CODE_MAX
    assert bm.lane_sum(0xFF7F, 0x8000, tables) == bm.CODE_MAX
    assert bm.lane_sum(0xFFC0, 0x8000, tables) == bm.CODE_MAX + 1
    assert bm.lane_clipped(0x0040, 0x8000, tables)
    assert bm.lane_clipped(0xFFC0, 0x8000, tables)
    for code in (0x0041, 0x0080, 0xFFBF, 0xFF7F):
        assert bm.lane_code(code, 0x8000, tables) in (0, bm.CODE_MAX)
        assert not bm.lane_clipped(code, 0x8000, tables)


@pytest.mark.parametrize("lane", range(bm.LANES))
def test_clip_stream_each_lane(lane):
    tables = clip_tables()
    words = []
    for code in (0x0040, 0x0041, 0xFFC0, 0xFF7F, 0x8000):
        codes = [bm.MID_SCALE] * bm.LANES
        codes[lane] = code
        words.append(bm.codes_word(codes))
    assert bm.clip_stream(words, tables) == [True, False, True, False, False]
    assert bm.clip_stream(words, tables, valid=[False] * len(words)) == [False] * len(words)


def test_lane_clips_vector_matches_scalar():
    generator = np.random.default_rng(3)
    tables = random_tables(generator, 32768)
    codes = generator.integers(0, 65536, (300, bm.LANES))
    words = bm.codes_to_words(codes)
    expected = bm.clip_stream(words, tables, previous_lane3=0x1234)
    clips = bm.lane_clips(codes, tables, previous_lane3=0x1234)
    assert clips.any(axis=1).tolist() == expected
    assert 0 < sum(expected) < len(expected)


def test_clipped_flag_replies():
    clips = [False] * 40
    clips[5] = True
    # held over clocks with no clip, carried by the first reply only
    assert bm.clipped_replies(clips, [20, 30, 39]) == [True, False, False]
    # a clip on the reply's own edge goes into the next reply
    assert bm.clipped_replies(clips, [5, 20]) == [False, True]
    assert bm.clipped_replies(clips, [6, 20]) == [True, False]
    assert bm.clipped_replies(clips, [4, 20]) == [False, True]


def test_clipped_flag_never_lost():
    generator = np.random.default_rng(4)
    for _ in range(200):
        clips = (generator.random(60) < 0.05).tolist()
        edges = sorted(generator.choice(60, 6, replace=False).tolist())
        replies = bm.clipped_replies(clips, edges)
        bounds = [0] + edges
        for number, edge in enumerate(edges):
            assert replies[number] == any(clips[bounds[number]:edge])


def test_clipped_flag_reset():
    flag = bm.ClippedFlag()
    flag.clock(True)
    flag.reset()
    assert flag.clock(False, reply=True) is False


# correlator

def calibration_capture(delay, phase=PHASE, tables=None):
    stream, start = cl.cyclic_stream(cl.calibration_codes())
    history, capture, _ = cl.capture_record(stream, start, tables or bm.Tables.identity(), dac(),
                                            delay, phase)
    return history, capture


@pytest.mark.parametrize("delay", CASES["search"]["calibration_delays"])
def test_search_calibration_record(delay):
    history, capture = calibration_capture(delay)
    result = bm.search(history, capture, PHASE)
    figure(f"search_calibration_delay_{delay}", f"lag={result.lag} corr={result.corr}")
    assert result.found
    assert result.lag == delay


def test_search_every_phase():
    for phase in range(bm.LANES):
        history, capture = calibration_capture(17, phase)
        assert bm.search(history, capture, phase).lag == 17


@pytest.mark.parametrize("lags", [8, 16, 24])
def test_pass_schedule_matches_sums(lags):
    history, capture = calibration_capture(100)
    sums = bm.correlations(history, capture, PHASE)
    assert np.array_equal(bm.correlations_by_pass(history, capture, PHASE, lags), sums)


def test_accumulator_width():
    history = [bm.codes_word([0x0000] * bm.LANES)] * bm.RECORD_WORDS
    capture = [0x0000] * bm.RECORD_WORDS
    sums = bm.correlations(history, capture, 0)
    assert sums[0] == 2 ** 23
    assert sums.max() < 2 ** (bm.ACCUMULATOR_BITS - 1)


def test_selection_rule():
    sums = np.zeros(bm.SEARCH_LAGS, dtype=np.int64)
    sums[10] = 502 * 100
    sums[40] = 472 * 100
    sums[200] = 312 * 101
    assert bm.select_lag(sums) == bm.SearchResult(200, 312 * 101, True)
    sums[200] = 0
    assert bm.select_lag(sums) == bm.SearchResult(10, 502 * 100, True)
    assert bm.select_lag(-np.abs(sums)) == bm.SearchResult(0, 0, False)


def test_search_fast_tone_sign():
    case = CASES["search"]["fast_tone"]
    stream = cl.tone_samples(1024, case["period_words"], case["amplitude"], start=-512)
    history, capture, _ = cl.capture_record(stream, 512, bm.Tables.identity(), dac(),
                                            case["delay"], PHASE)
    sums = bm.correlations(history, capture, PHASE)
    result = bm.select_lag(sums)
    figure("search_fast_tone", f"lag={result.lag} C(4)={sums[4]} C(20)={sums[20]}")
    assert sums[4] < -3.4e6
    assert abs(sums[4]) > sums[20] > 3.3e6
    assert result.found
    assert result.lag % case["period_words"] == case["delay"] % case["period_words"]
    assert result.corr > 0


def test_search_slow_tone():
    case = CASES["search"]["slow_tone"]
    stream = cl.tone_samples(1024, case["period_words"], case["amplitude"], start=-512)
    lags = []
    for delay in case["delays"]:
        history, capture, _ = cl.capture_record(stream, 512, bm.Tables.identity(), dac(), delay,
                                                PHASE)
        lags.append(bm.search(history, capture, PHASE).lag)
    figure("search_slow_tone", " ".join(f"delay={d} lag={l}" for d, l in zip(case["delays"], lags)))
    assert lags[0] == case["delays"][0]

    # a slow tone has a broad peak that the shrinking overlap moves, so it is no alignment record
    assert lags[1] != case["delays"][1]


def test_search_cycles():
    cycles = {lags: bm.search_cycles(lags) for lags in (8, 16, 24)}
    figure("search_cycles", " ".join(f"LAGS={lags}:{count}" for lags, count in cycles.items()))
    assert cycles == {8: 16594, 16: 8322, 24: 5732}
    assert cycles[16] <= 8400


# dither generator and estimator

def test_dither_generator():
    assert bm.dither_states(4) == [0xB5AD4ECE, 0x5AD6A767, 0xAD4B53B0, 0x56A5A9D8]
    assert bm.rotate_left_11(0xB5AD4ECE) == 0x6A7675AD
    assert bm.dither_state_after(bm.DITHER_SEED, 3) == 0x56A5A9D8


def single_sample(code, previous, measured, phase=1):
    codes = [0x8000] * bm.LANES
    codes[phase] = code
    if phase > 0:
        codes[phase - 1] = previous
    history = [bm.codes_word(codes)] + [bm.codes_word([0x8000] * bm.LANES)] * 511
    capture = [0] * 511 + [measured]
    return history, capture


def test_walk_worked_example():
    history, capture = single_sample(0x6A7F, 0x6A7F, 0x6A7F + 30)
    tables = bm.walk(bm.Tables.identity(), history, capture, 511, 1, 10, 10, 10)
    assert tables.offset[212] == -1
    assert tables.slope[212] == 0
    assert tables.correction[214] == 0
    assert np.count_nonzero(tables.offset) == 1

    history, capture = single_sample(0x6A7F, 0x6A7F, 0x6A7F - 30)
    assert bm.walk(bm.Tables.identity(), history, capture, 511, 1, 10, 10, 10).offset[212] == 1

    truncated = bm.walk(bm.Tables.identity(), history, capture, 511, 1, 10, 10, 10, dither=False)
    assert np.count_nonzero(truncated.offset) == 0


def test_walk_memory_skipped_at_first_sample():
    history, capture = single_sample(0x6A7F, 0, 0x6A7F + 1000, phase=0)
    tables = bm.walk(bm.Tables.identity(), history, capture, 511, 0, 4, 4, 4)
    assert tables.offset[212] < 0
    assert np.count_nonzero(tables.correction) == 0

    history, capture = single_sample(0x6A7F, 0x6A7F, 0x6A7F + 1000, phase=1)
    tables = bm.walk(bm.Tables.identity(), history, capture, 511, 1, 4, 4, 4)
    assert tables.correction[214] == -1000


def test_walk_sequential_and_saturating():
    record = cl.plateau_record(0x6A7F)
    history = bm.codes_to_words(record)
    capture = [0x6A7F + 2000] * bm.RECORD_WORDS
    updates = []
    tables = bm.walk(bm.Tables.identity(), history, capture, 12, 1, 0, 0, 0, updates=updates)
    assert len(updates) == 500
    assert [bm.signed16(word >> 16) for _, _, word, _, _ in updates[:2]] == [-32000, bm.FIELD_MIN]
    assert tables.offset[212] == bm.FIELD_MIN
    assert tables.correction[214] == bm.FIELD_MIN


def test_walk_zero_error():
    record = bm.codes_to_words(cl.calibration_codes())
    capture = [(word >> 16) & 0xFFFF for word in record]
    tables = bm.walk(bm.Tables.identity(), record, capture, 0, 1, 0, 0, 0)
    assert not np.any(tables.offset) and not np.any(tables.slope) and not np.any(tables.correction)


# closed loop

@pytest.mark.parametrize("name", list(CASES["records"]))
def test_convergence_at_rule_shift(name):
    case = CASES["records"][name]
    codes = record_codes(case)
    visits, shift = rule_shift(codes, case["delay"])
    aligned = case["delay"] if case["kind"] == "plateau" else None
    result = cl.run_loop(codes, dac(), case["delay"], PHASE, case["records"], (shift,) * 3,
                         "overlapped", dither_reload=False, lag=aligned)
    figure(f"converge_{name}", f"visits={visits} shift={shift} "
           f"gain={bm.loop_gain(visits, shift, shift, shift):.3f} records={case['records']} "
           f"start={result.peak_errors[0]:.1f} peak={result.final_peak:.2f} "
           f"rms={result.final_rms:.2f} lags={sorted(set(result.lags))}")
    if aligned is not None:
        assert result.lags == []
    elif case["kind"] == "tone":
        assert result.lags[-1] % case["period_words"] == case["delay"] % case["period_words"]
    else:
        assert result.lags[-1] == case["delay"]
    assert result.final_rms < 0.5
    assert result.final_peak < 1.6


def test_convergence_at_default_shift():
    case = CASES["records"]["plateau"]
    codes = record_codes(case)
    result = cl.run_loop(codes, dac(), case["delay"], PHASE, 20, schedule="overlapped",
                         lag=case["delay"])
    figure("converge_plateau_default", f"peak={result.final_peak:.2f}")
    assert result.final_peak < 1.0

    case = CASES["records"]["ramp"]
    result = cl.run_loop(record_codes(case), dac(), case["delay"], PHASE, 300,
                         schedule="overlapped", lag=case["delay"], dither_reload=False)
    figure("converge_ramp_default", f"peak={result.final_peak:.2f} rms={result.final_rms:.2f}")
    assert result.final_rms < 0.6


@pytest.mark.parametrize("name", ["plateau", "calibration"])
def test_truncation_leaves_error(name):
    case = CASES["records"][name]
    codes = record_codes(case)
    shift = rule_shift(codes, case["delay"])[1]
    result = cl.run_loop(codes, dac(), case["delay"], PHASE, 100, (shift,) * 3, "overlapped",
                         dither=False, lag=case["delay"])
    figure(f"truncation_{name}", f"shift={shift} peak={result.final_peak:.2f} "
           f"rms={result.final_rms:.2f}")
    assert result.final_peak > min(10.0, 2 ** shift / 32)


def test_dither_reload_stalls_repeated_record():
    case = CASES["records"]["calibration"]
    codes = record_codes(case)
    shift = rule_shift(codes, case["delay"])[1]
    result = cl.run_loop(codes, dac(), case["delay"], PHASE, 600, (shift,) * 3, "overlapped",
                         lag=case["delay"], dither_reload=True)
    figure("dither_reload_calibration", f"peak={result.final_peak:.2f} "
           f"rms={result.final_rms:.2f}")
    assert result.final_rms > 1.0


# stability rule

def test_stability_rule_figures():
    assert bm.loop_gain(500, 10, 10, 10) == pytest.approx(1.465, abs=1e-3)
    assert bm.loop_gain(512, 12, 12, 12) == 0.375
    assert bm.fastest_shift(500) == 12
    assert bm.fastest_shift(12) == 7
    assert bm.loop_gain_by_kind(12, 12, 7, 7, 7) == bm.loop_gain(12, 7, 7, 7)


@pytest.mark.parametrize("schedule,shifts,diverges", [
    ("overlapped", (10, 10, 10), True),
    ("sequential", (10, 10, 10), False),
    ("overlapped", (11, 12, 12), False),
    ("overlapped", (12, 12, 12), False),
])
def test_plateau_stability(schedule, shifts, diverges):
    case = CASES["records"]["plateau"]
    codes = record_codes(case)
    assert bm.entry_visits(bm.codes_to_words(codes), case["delay"], PHASE) == (500, 500)
    result = cl.run_loop(codes, dac(), case["delay"], PHASE, 30, shifts, schedule,
                         lag=case["delay"])
    figure(f"stability_{schedule}_{'_'.join(map(str, shifts))}",
           f"gain={bm.loop_gain(500, *shifts):.3f} "
           f"errors={[round(error, 1) for error in result.peak_errors[:12]]} "
           f"final={result.final_peak:.1f}")
    if diverges:
        assert max(result.peak_errors[-5:]) > 40 * result.peak_errors[0]
    else:
        assert result.final_peak < 1.0


def test_generated_cases_current():
    for name, text in make_cases.build().items():
        assert (Path(make_cases.HERE) / name).read_text() == text, name


def test_calibration_record_has_no_short_period():
    codes = cl.calibration_codes().reshape(-1)
    assert codes.min() >= 0x4000 and codes.max() <= 0xBFFF
    for period in range(1, bm.RECORD_WORDS * bm.LANES):
        assert not np.array_equal(codes[period:], codes[:-period])
