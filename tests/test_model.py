# Reference model tests

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import nse_model as model  # noqa: E402

LAGS = model.read_lags()


def symbol(i, q, level_i, level_q):
    """Symbol from soft values and the decided levels (-3, -1, +1, +3)."""
    code = ((level_i + 3) // 2) | (((level_q + 3) // 2) << 2)
    return model.pack_symbol(i, q, code)


# error unit

def test_decision_error_is_clamped():
    # soft (+127, +127) decided as (-96, -96)
    r, t, ring = model.error_unit(symbol(127, 127, -3, -3))
    assert ring == 2
    assert (127 + 96) * -3 * 2 == -1338
    assert (-1338 * 60) >> 8 == -314
    assert r == -255
    assert t == 0


def test_gain_and_ring_of_each_level_pair():
    assert model.error_unit(symbol(33, 32, 1, 1)) == ((1 * 181) >> 8, (-1 * 181) >> 8, 0)
    assert model.error_unit(symbol(96 + 10, 32, 3, 1))[2] == 1
    assert model.error_unit(symbol(-96, 96, -3, 3))[2] == 2
    assert model.error_unit(symbol(-96, 96, -3, 3))[:2] == (0, 0)


@pytest.mark.parametrize("i, q", [(127, 127), (-128, -128), (127, -128), (-128, 127)])
def test_full_scale_errors_stay_in_nine_bits(i, q):
    for code in range(16):
        r, t, _ = model.error_unit(model.pack_symbol(i, q, code))
        assert -255 <= r <= 255
        assert -255 <= t <= 255


def test_rounding_is_toward_minus_infinity():
    # u = -1 on the inner ring: -181 >> 8 is -1, not 0
    r, _, _ = model.error_unit(symbol(31, 32, 1, 1))
    assert r == -1


# patterns and results arithmetic

def test_patterns():
    assert len(model.USED_PATTERNS) == 27
    energies = sorted({model.pattern_energy(p) for p in model.USED_PATTERNS})
    assert energies == [6, 14, 22, 30, 38, 46, 54]


def test_quotient_truncates_and_saturates():
    assert model.quotient(1, 3) == 85
    assert model.quotient(-1, 3) == -85
    assert model.quotient(1, -3) == -85
    assert model.quotient(5, 0) == 0
    assert model.quotient(1 << 40, 1) == (1 << 31) - 1
    assert model.quotient(-(1 << 40), 1) == -(1 << 31)


def straight_line(lags, intercept, slope):
    return [intercept + slope * k for k in range(lags + 1)]


@pytest.mark.parametrize("lags", [2, 3, 4])
def test_intercept_of_a_straight_line(lags):
    coefficients, divisor = model.INTERCEPT[lags]
    assert len(coefficients) == lags
    for intercept, slope in [(1000, -37), (-52000, 411), (7, 0)]:
        line = straight_line(lags, intercept, slope)
        numerator = sum(c * line[k + 1] for k, c in enumerate(coefficients))
        assert numerator == divisor * intercept
        results = model.fit(([0] * 64, [0] * 64), line, line, 64, lags)
        assert results["NLI_AMPLITUDE"] == model.quotient(intercept, 64)


def test_inner_ring_window_has_no_fit():
    window = model.window_of_stream(LAGS, gen_cases.stream(11, rings=model.RINGS_INNER), 64)
    results = window.results()
    n = results["SYMBOL_COUNT"]
    assert n == 64 * 32
    assert results["debug"]["D"] == 36 * n * n - (6 * n) ** 2 == 0
    assert results["no_fit"] == 1
    assert results["ASE_FLOOR"] == 0
    assert results["POWER_AMPLITUDE"] != 0


def test_one_energy_with_three_rings_has_no_fit():
    window = model.window_of_stream(LAGS, gen_cases.stream(12, rings=model.RINGS_ROTATE), 64)
    count, _ = window.bins()
    assert {model.pattern_energy(p) for p in range(64) if count[p]} == {30}
    assert window.results()["no_fit"] == 1


def test_empty_window():
    results = model.window_of_stream(LAGS, gen_cases.stream(13, threshold=0), 64).results()
    assert model.result_tuple(results) == (0, 1, 0, 0, 0, 0, 0)


def test_count_wraps_at_sixteen_bits():
    window = model.Window(LAGS)
    window.counts[5][0x2A] = 65536 + 5
    window.sums[5][0x2A] = 12345
    count, total = window.bins()
    assert count[0x2A] == 5
    assert total[0x2A] == 12345


def test_wrapped_counts_change_only_the_ase_fit():
    # the same word in 65,537 valid cycles: every count passes 65,535 and wraps to 1
    window = model.window_of_stream(LAGS, gen_cases.stream(14), 1)
    once = window.results()
    repeats = model.COUNT_MODULO + 1
    window.counts = [[count * repeats for count in lane] for lane in window.counts]
    window.sums = [[total * repeats for total in lane] for lane in window.sums]
    window.amplitude = [value * repeats for value in window.amplitude]
    window.phase = [value * repeats for value in window.phase]
    window.valid_cycles *= repeats
    wrapped = window.results()
    assert wrapped["SYMBOL_COUNT"] == 32 * repeats
    assert wrapped["debug"]["Nb"] == once["debug"]["Nb"] == 32
    for name in ("NLI_AMPLITUDE", "NLI_PHASE", "POWER_AMPLITUDE", "POWER_PHASE"):
        assert wrapped[name] == once[name]
    assert wrapped["ASE_FLOOR"] != once["ASE_FLOOR"]


def test_lag_sums_use_the_history_fields():
    history = model.history_for(LAGS)
    quiet = model.pack_symbol(32, 32, 0b1010)
    loud = model.pack_symbol(52, 32, 0b1010)
    word = [[loud] * history + [quiet] * 16, [quiet] * (history + 16)]
    window = model.Window(LAGS)
    window.add_word(word)
    r_loud = model.error_unit(loud)[0]
    # only current symbol 0 reaches the history at lag 1
    assert window.amplitude[0] == 0
    assert window.amplitude[1] == 0
    word[0][history] = loud
    window = model.Window(LAGS)
    window.add_word(word)
    assert window.amplitude[0] == r_loud * r_loud
    assert window.amplitude[1] == r_loud * r_loud


# generator

def test_xorshift32():
    state = 1
    values = []
    for _ in range(3):
        state = model.xorshift32(state)
        values.append(state)
    assert values == [270369, 67634689, 2647435461]


def test_codes_for_each_ring():
    for bits in range(8):
        assert model.ring_of_code(model.code_for_ring(0, bits)) == 0
        assert model.ring_of_code(model.code_for_ring(1, bits)) == 1
        assert model.ring_of_code(model.code_for_ring(2, bits)) == 2


def test_stream_history_follows_the_previous_word():
    stream = model.Stream(LAGS, 99)
    history = model.history_for(LAGS)
    _, first = stream.step()
    _, second = stream.step()
    for pol in range(2):
        assert second[pol][:history] == first[pol][-history:]


def test_gaps_and_program():
    params = gen_cases.stream(21, rings=model.RINGS_CYCLE, gaps=[(2, 3)], program={0: 2, 1: 2})
    cycles = model.stream_cycles(LAGS, params, 6)
    assert [valid for valid, _ in cycles] == [1, 1, 0, 0, 1, 1]
    history = model.history_for(LAGS)
    for _, word in cycles[:2]:
        assert all(model.error_unit(s)[2] == 2 for s in word[0][history:])


def test_offset_table_matches_direct_windows():
    params = gen_cases.stream(31)
    length = 40
    table = model.offset_table(LAGS, params, length, 3, 6)
    cycles = model.stream_cycles(LAGS, params, 6 + 2 * length)
    for offset in (3, 5, 6):
        for index in range(2):
            window = model.Window(LAGS)
            first = offset + index * length
            for valid, word in cycles[first:first + length]:
                if valid:
                    window.add_word(word)
            assert model.result_tuple(window.results()) == model.result_tuple(table[(offset, index)])


# committed cases

@pytest.mark.parametrize("run", ["workload", "ring", "fullscale"])
def test_cases_are_current(run, tmp_path):
    function = next(f for f in gen_cases.RUNS if f.__name__ == run)
    lines = gen_cases.build(function, gen_cases.RUNS.index(function), LAGS)
    with open(os.path.join(gen_cases.CASES, run + ".txt")) as handle:
        assert handle.read().splitlines() == lines


# saturating revision

def inner_word():
    """Tap word with every symbol on the inner ring, so every lane hits pattern 0."""
    history = model.history_for(LAGS)
    return [[symbol(32, 32, 1, 1)] * (history + 16) for _ in range(2)]


@pytest.mark.parametrize("saturating", [False, True])
def test_count_at_the_limit(saturating):
    window = model.Window(LAGS, saturating)
    window.counts[3][0] = model.COUNT_MODULO - 1
    window.sums[3][0] = 1234
    window.add_word(inner_word(), cycle=7)
    window.add_word(inner_word(), cycle=8)
    if saturating:
        assert window.lane_count(3, 0) == model.COUNT_MODULO - 1
        assert window.sums[3][0] == 1234
        assert window.overflow == {3: 7}
        assert window.lane_count(4, 0) == 2
    else:
        assert window.lane_count(3, 0) == 1
        assert window.overflow == {}
    assert window.valid_cycles == 2


def test_saturated_window_cannot_remove_a_word():
    window = model.Window(LAGS, True)
    window.counts[0][0] = model.COUNT_MODULO - 1
    window.add_word(inner_word(), cycle=0)
    with pytest.raises(ValueError):
        window.add_word(inner_word(), -1)


# generator modes for the divider and the overflow flags

def test_comb_window_needs_quotient_bit_26():
    results = model.window_of_stream(LAGS, gen_cases.stream(15, mode=model.MODE_COMB, nli=0), 64).results()
    assert results["no_fit"] == 0
    assert results["ASE_FLOOR"] < 0
    assert (-results["ASE_FLOOR"] >> 26) == 1


def test_ramp_lanes_start_one_cycle_apart():
    stream = model.Stream(LAGS, 16, rings=model.RINGS_RAMP)
    first_hit = {}
    for cycle in range(24):
        _, word = stream.step()
        for pol in range(2):
            rings = [model.error_unit(symbol_)[2] for symbol_ in word[pol]]
            for j in range(model.SYMBOLS_PER_POL):
                n = model.history_for(LAGS) + j
                if rings[n - 2:n + 1] == [2, 2, 2]:
                    first_hit.setdefault(16 * pol + j, cycle)
    expected = {lane: (16 if lane % 16 < 2 else lane % 16) + 3 * (lane // 16) for lane in range(32)}
    assert first_hit == expected
