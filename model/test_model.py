"""Checks of the reference model; run with pytest from any directory."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import csm_model as model
import make_cases


def complex_of(values):
    return values[:, 0] + 1j * values[:, 1]


def random_vector(seed, limit):
    return np.random.default_rng(seed).integers(-limit, limit, size=(model.POINTS, 2))


# Transforms

@pytest.mark.parametrize("seed", range(8))
def test_ifft_matches_numpy_within_rounding(seed):
    bins = random_vector(seed, 8192)
    expected = np.fft.ifft(complex_of(bins))
    error = np.abs(complex_of(model.ifft(bins)) - expected)
    assert error.max() < 3.0


@pytest.mark.parametrize("seed", range(8))
def test_fft_matches_numpy_within_rounding(seed):
    taps = random_vector(100 + seed, 256)
    expected = np.fft.fft(complex_of(taps))
    error = np.abs(complex_of(model.fft(taps)) - expected)
    assert error.max() < 0.002 * np.abs(expected).max() + 8


@pytest.mark.parametrize("seed", range(4))
def test_round_trip_has_unit_gain(seed):
    bins = random_vector(200 + seed, 8192)
    error = model.fft(model.ifft(bins)) - bins
    assert np.sqrt((error ** 2).mean() / (bins ** 2).mean()) < 0.01


def test_single_tap_after_ifft():
    bins = np.zeros((model.POINTS, 2), dtype=np.int64)
    bins[:, 0] = 4096
    taps = model.ifft(bins)
    assert taps[0].tolist() == [4096, 0]
    assert not taps[1:].any()


def test_last_stage_twiddles_are_unity():
    assert not model.EXPONENTS[model.STAGES - 1].any()
    assert model.TWIDDLES[True][0].tolist() == [16384, 0]
    assert model.TWIDDLES[False][256].tolist() == [0, -16384]
    assert model.TWIDDLES[True][256].tolist() == [0, 16384]


# Index maps and banks

def test_digit_reversal():
    assert model.digitrev(1) == 256
    assert model.digitrev(0b0110) == 0b1001 << 6
    assert all(model.digitrev(model.digitrev(index)) == index for index in range(model.POINTS))
    assert sorted(model.DIGITREV.tolist()) == list(range(model.POINTS))


def test_slot_holds_digit_reversed_output():
    bins = random_vector(7, 4096)
    slots = model.run_stages(bins, True)
    expected = np.fft.ifft(complex_of(bins))
    for slot in (0, 1, 5, 300, 1023):
        assert abs(complex_of(slots)[slot] - expected[model.digitrev(slot)]) < 3.0


def test_bank_and_address_cover_every_word_once():
    pairs = {(model.bank(position), model.address(position)) for position in range(model.POINTS)}
    assert len(pairs) == model.POINTS


@pytest.mark.parametrize("stage", range(model.STAGES))
def test_butterfly_operands_in_four_banks(stage):
    operands = model.OPERANDS[stage]
    assert sorted(operands.ravel().tolist()) == list(range(model.POINTS))
    for elements in operands:
        inverse_banks = {model.bank(int(element)) for element in elements}
        forward_banks = {model.bank(model.digitrev(int(element))) for element in elements}
        assert inverse_banks == {0, 1, 2, 3}
        assert forward_banks == {0, 1, 2, 3}


def test_consecutive_positions_in_four_banks():
    for base in range(0, model.POINTS, 4):
        assert {model.bank(base + q) for q in range(4)} == {0, 1, 2, 3}


def test_one_noise_tap_per_last_stage_butterfly():
    for elements in model.OPERANDS[model.STAGES - 1]:
        taps = [model.digitrev(int(element)) for element in elements]
        assert sum(model.NOISE_FIRST <= tap <= model.NOISE_LAST for tap in taps) == 1


def test_weighted_pass_visits_candidate_taps_in_order():
    operands = model.OPERANDS[0]
    for cycle in range(model.WINDOW_TAPS):
        butterfly = (cycle + 192) % model.BUTTERFLIES
        operand = 3 if cycle < 64 else 0
        assert operands[butterfly, operand] == model.CANDIDATE_TAPS[cycle]


def test_two_lane_pairs_need_one_extended_value_a_cycle():
    nulls = set(model.NULL_BINS)
    operands = model.OPERANDS[0]
    for elements in operands:
        for pair in ((0, 1), (2, 3)):
            assert sum(int(elements[q]) in nulls for q in pair) <= 1
    crossed = [butterfly for butterfly, elements in enumerate(operands)
               if any(all(int(elements[q]) in nulls for q in pair) for pair in ((0, 2), (1, 3)))]
    assert crossed == [0, 1, 2, 254, 255]


# Extension

def test_extension_by_hand():
    bins = np.zeros((model.POINTS, 2), dtype=np.int64)
    bins[model.NULL_BINS, :] = 12345
    bins[499] = (100, -50)
    bins[500] = (110, -40)
    bins[524] = (30000, 0)
    bins[525] = (20000, 0)
    bins[3] = (10, 7)
    bins[4] = (13, 9)
    bins[1021] = (20, -7)
    bins[1020] = (18, -9)

    result = model.extend(bins)

    assert result[501].tolist() == [120, -30]
    assert result[511].tolist() == [220, 70]
    assert result[523].tolist() == [32767, 0]
    assert result[512].tolist() == [32767, 0]
    assert result[2].tolist() == [7, 5]
    assert result[1].tolist() == [4, 3]
    assert result[1022].tolist() == [22, -5]
    assert result[1023].tolist() == [24, -3]
    # P = (1, 1), M = (26, -1): DC = floor((27, 0) / 2)
    assert result[0].tolist() == [13, 0]
    untouched = [k for k in range(model.POINTS) if k not in model.NULL_BINS]
    assert (result[untouched] == bins[untouched]).all()


def test_extension_dc_rounds_down():
    bins = np.zeros((model.POINTS, 2), dtype=np.int64)
    bins[3] = (-1, 1)
    bins[4] = (-1, 1)
    bins[1021] = (-2, 0)
    bins[1020] = (-2, 0)
    assert model.extend(bins)[0].tolist() == [-2, 0]


# Window, weights and exchange

def test_window_by_hand():
    profile = np.full(model.WINDOW_TAPS, 4, dtype=np.int64)
    profile[70] = 1000
    profile[90] = 500
    first, last, noise = model.window_iteration(profile, 8, 0x30)
    assert (first, last) == (70, 90)
    assert noise == (4 * 235 + 21 * 8) >> 8

    first, last, noise, tap_weights = model.window(profile, 8, 0x30, 2)
    assert (first, last, noise) == (70, 90, 4)
    assert tap_weights[70] == (996 << 15) // 1000
    assert tap_weights[80] == 0
    assert tap_weights[90] == (496 << 15) // 500
    assert tap_weights[69] == 0


def test_empty_window_keeps_floor():
    profile = np.full(model.WINDOW_TAPS, 3, dtype=np.int64)
    first, last, noise, tap_weights = model.window(profile, 10, 0x30, 3)
    assert (first, last, noise) == (model.EMPTY_FIRST, model.EMPTY_LAST, 10)
    assert not tap_weights.any()


def test_weight_saturates_at_zero_floor():
    profile = np.zeros(model.WINDOW_TAPS, dtype=np.int64)
    profile[5] = 77
    assert model.window(profile, 0, 0x30, 1)[3][5] == 32767


def test_engine_first_write_then_average():
    engine = model.ProfileEngine()
    config = model.Config()
    ones = np.full(model.WINDOW_TAPS, 400, dtype=np.int64)
    presented = {chain: (9, ones * (chain + 1), 100 * (chain + 1)) for chain in range(model.CHAINS)}

    first = engine.accumulate(presented, config)
    assert first.answer[0] == (400 * 10) >> 2
    assert first.floor == 1000 >> 2

    presented = {chain: (9, ones * 0, 0) for chain in range(model.CHAINS)}
    second = engine.accumulate(presented, config)
    assert second.answer[0] == 1000 + ((0 - 1000) >> 3)
    assert second.floor == 0


def test_engine_tag_vote_and_timeout():
    engine = model.ProfileEngine()
    powers = np.ones(model.WINDOW_TAPS, dtype=np.int64)
    presented = {0: (4, powers, 0), 1: (7, powers, 0), 2: (7, powers, 0)}
    barrier = engine.accumulate(presented, model.Config())
    assert barrier.tag == 7
    assert barrier.accumulated == [1, 2]
    assert barrier.tag_errors == [0]
    assert barrier.timed_out == [3]
    assert engine.errors == 1
    assert engine.timeouts == 1

    tie = engine.accumulate({1: (3, powers, 0), 2: (5, powers, 0)}, model.Config(control=0x3306))
    assert tie.tag == 3


def test_solo_read_of_invalid_profile_is_refused():
    with pytest.raises(model.ModelError):
        model.ProfileEngine().read(0, 0)


# Committed vectors

def read_lines(path):
    return path.read_text().splitlines()


def simulate_from_files(folder):
    counts = [int(line, 16) for line in read_lines(folder / "counts.mem")]
    config = [int(line, 16) for line in read_lines(folder / "config.mem")]
    estimates = {}
    for chain in range(model.CHAINS):
        if counts[chain]:
            parsed = model.parse_fe_lines(read_lines(folder / f"fe{chain}.mem"))
            assert len(parsed) == counts[chain]
            estimates[chain] = [model.InputEstimate(number, tag, bins) for number, (tag, bins) in enumerate(parsed)]
    phase = model.Phase(estimates, configs=[(0, model.Config(*config[:3]))])
    outcome = model.simulate(model.Scenario(folder.name, [phase]))
    return {
        chain: [line for estimate in outcome.outputs[chain]
                for line in model.det_lines(estimate.tag, estimate.noise, estimate.bins)]
        for chain in range(model.CHAINS)
    }


WORKLOAD = make_cases.CASES / "workload"


def test_committed_workload_matches_model():
    expected = simulate_from_files(WORKLOAD)
    for chain in range(model.CHAINS):
        actual = read_lines(WORKLOAD / f"det{chain}.mem")
        assert model.compare_lines(expected[chain], actual, f"det{chain}") == []


def test_corrupted_expectation_fails():
    expected = simulate_from_files(WORKLOAD)[1]
    corrupted = read_lines(WORKLOAD / "det1.mem")
    line = corrupted[300]
    corrupted[300] = line[:40] + ("0" if line[40] != "0" else "1") + line[41:]
    problems = model.compare_lines(expected, corrupted, "det1")
    assert len(problems) == 1
    assert "line 300" in problems[0]
    assert model.compare_lines(expected, corrupted[:-1], "det1")


@pytest.mark.parametrize("name", ["mismatch", "silent", "mask", "late", "enable", "outside", "unmasked", "early",
                                  "prompt", "lone"])
def test_committed_cases_are_current(name):
    files, _ = make_cases.scenario_files(name)
    for file_name, lines in files.items():
        assert model.compare_lines(lines, read_lines(make_cases.CASES / name / file_name), file_name) == []


# What the scenarios can see

def outputs_of(phases):
    outcome = model.simulate(model.Scenario("variant", phases))
    return [(estimate.noise, estimate.bins.tobytes()) for chain in range(model.CHAINS)
            for estimate in outcome.outputs[chain]]


def differences(first, second):
    return sum(one != other for one, other in zip(first, second))


def simulated(case, timeouts):
    phase = case()[0]
    outcome = model.simulate(model.Scenario(case.__name__, [phase]))
    assert outcome.timeouts == timeouts
    return phase, outcome


def renumbered(estimates):
    return [model.InputEstimate(number, estimate.tag, estimate.bins) for number, estimate in enumerate(estimates)]


def one_behind(phase, chain):
    estimates = dict(phase.estimates)
    estimates[chain] = renumbered(phase.estimates[chain])
    return estimates


def assert_number_at_rest_seen(phase, chain):
    """`chain` one number behind the others, with a timeout for its absence
    from their last estimate, would give other outputs."""
    moved = model.Phase(one_behind(phase, chain),
                        configs=[phase.configs[0], (1, model.Config(control=0x3300)), (2, model.Config())])
    assert differences(outputs_of([phase]), outputs_of([moved])) > 0


@pytest.mark.parametrize("number", [1, 3, 99])
def test_config_case_sees_the_change_number(number):
    phase = make_cases.config_change()[0]
    moved = model.Phase(phase.estimates, configs=[(0, phase.configs[0][1]), (number, phase.configs[1][1])])
    assert differences(outputs_of([phase]), outputs_of([moved])) > 0


def test_resets_case_sees_the_cleared_valid_bits():
    before, after = make_cases.resets()
    offset = make_cases.RESET_BEFORE
    joined = {
        chain: before.estimates[chain] + [model.InputEstimate(estimate.number + offset, estimate.tag, estimate.bins)
                                          for estimate in after.estimates[chain]]
        for chain in range(model.CHAINS)
    }
    assert differences(outputs_of([before, after]), outputs_of([model.Phase(joined)])) > 0


def test_late_case_sees_the_exclusion():
    phase, outcome = simulated(make_cases.late, 1)
    assert outcome.outputs[3][0].solo
    assert outcome.outputs[3][0].noise == outcome.outputs[0][0].noise

    # Had chain 3 taken part, the outputs would differ
    joined = model.Phase(phase.estimates, configs=phase.configs)
    assert differences(outputs_of([phase]), outputs_of([joined])) > 0


def test_enable_case_sees_the_change_number():
    phase = make_cases.enable()[0]
    outcome = model.simulate(model.Scenario("enable", [phase]))
    early = model.Phase(phase.estimates, configs=[phase.configs[0], (1, phase.configs[1][1])],
                        unordered=phase.unordered)
    early_outcome = model.simulate(model.Scenario("early", [early]))
    assert outcome.timeouts == 0
    assert [estimate.noise for estimate in outcome.outputs[3][2:]] == \
        [estimate.noise for estimate in outcome.outputs[0][2:]]
    defined = [(estimate.noise, estimate.bins.tobytes()) for chain in range(model.CHAINS)
               for estimate in outcome.outputs[chain][2:]]
    moved = [(estimate.noise, estimate.bins.tobytes()) for chain in range(model.CHAINS)
             for estimate in early_outcome.outputs[chain][2:]]
    assert differences(defined, moved) > 0


def test_outside_case_sees_the_new_set_of_chain_3():
    phase, outcome = simulated(make_cases.outside, 0)
    assert outcome.outputs[3][0].solo
    assert [estimate.solo for estimate in outcome.outputs[3][1:]] == [False] * 3

    # With the old set's three iterations chain 3's first output would differ
    old_set = model.Phase(phase.estimates, configs=phase.configs, late=phase.late, unordered=phase.unordered)
    assert differences(outputs_of([phase]), outputs_of([old_set])) > 0


def test_unmasked_case_sees_the_number_of_chain_3():
    phase, outcome = simulated(make_cases.unmasked, 0)
    assert [estimate.solo for estimate in outcome.outputs[3]] == [False] * 4
    assert_number_at_rest_seen(phase, 3)


def test_prompt_case_sees_the_number_of_chain_2():
    phase, outcome = simulated(make_cases.prompt, 0)
    assert [estimate.solo for estimate in outcome.outputs[2]] == [False] * 4

    # The bench also plays it with chain 2 alone in the spell's mask, which
    # gives the same outputs
    alone = model.Phase(phase.estimates, configs=[phase.configs[0], (1, model.Config(control=0x3304, timeout=0)),
                                                  phase.configs[2]])
    assert differences(outputs_of([phase]), outputs_of([alone])) == 0
    assert_number_at_rest_seen(phase, 2)


def test_lone_case_sees_the_barrier_of_chain_2():
    phase, outcome = simulated(make_cases.lone, 0)
    assert [estimate.solo for estimate in outcome.outputs[2]] == [False] * 3
    assert [barrier.accumulated for _, _, barrier in outcome.barriers] == [[0, 1, 2, 3], [2], [0, 1, 2, 3]]

    # Chains 0, 1 and 3 one number behind chain 2, so that chain 2 is timed
    # out of each of their rounds, would give other outputs
    behind = {chain: renumbered(phase.estimates[chain]) for chain in (0, 1, 3)}
    behind[2] = phase.estimates[2]
    moved = model.Phase(behind, configs=[phase.configs[0], (1, model.Config())])
    assert differences(outputs_of([phase]), outputs_of([moved])) > 0


def test_early_case_sees_the_rejoin():
    phase, outcome = simulated(make_cases.early, 1)
    assert [estimate.solo for estimate in outcome.outputs[3]] == [False, False, False, False, False]

    # Chain 3 one behind and answered alone in every round
    alone = model.Phase(one_behind(phase, 3), late=[(3, number) for number in range(5)])
    assert model.simulate(model.Scenario("alone", [alone])).timeouts == 6
    assert differences(outputs_of([phase]), outputs_of([alone])) > 0


def test_workload_case_sees_the_averaging():
    phase = make_cases.workload()[0]
    shifted = model.Phase(phase.estimates, configs=[(0, model.Config(control=0x230F))])
    assert differences(outputs_of([phase]), outputs_of([shifted])) > 0


# Window weight delay

def test_chain_vectors_see_a_weight_delay_off_by_one():
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "chain"))
    import make_vectors
    differences = make_vectors.weight_delay_differences()
    assert len(differences) == 12
    assert all(changed > 0 for *_, changed in differences)


def test_weight_shift_in_an_empty_half_is_not_seen():
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "chain"))
    import make_vectors
    weights = np.zeros(model.WINDOW_TAPS, dtype=np.int64)
    weights[100:140] = 20000
    assert np.array_equal(make_vectors.shifted(weights, range(model.PRE_TAPS), 1), weights)
    assert not np.array_equal(make_vectors.shifted(weights, range(model.PRE_TAPS, model.WINDOW_TAPS), 1), weights)
