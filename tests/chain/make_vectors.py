#!/usr/bin/env python3
"""Write the partition unit test's vectors into tests/cases/chain/.

One partition runs three estimates against a profile engine that serves
this chain alone (mask 0001). The first and third estimate share a tag, so
the third one averages into a valid profile; the second is a full-scale
channel whose tap powers saturate. Expected outputs come from the reference
model. With --check the committed files are compared and nothing is written.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import csm_model as model  # noqa: E402
import make_cases  # noqa: E402

CASES = ROOT / "tests" / "cases" / "chain"
AVERAGING_SHIFT = 3

# (tag, window iterations, threshold, channel)
ESTIMATES = [
    (5, 3, 0x60, make_cases.multipath_bins),
    (9, 1, 0x40, make_cases.full_scale_bins),
    (5, 2, 0x80, make_cases.multipath_bins),
]


def control(iterations):
    return AVERAGING_SHIFT << 12 | iterations << 8 | 0x1


def scenario():
    estimates = []
    configs = []
    for number, (tag, iterations, threshold, channel) in enumerate(ESTIMATES):
        bins = channel(make_cases.Source("chain-unit", number), 0)
        estimates.append(model.InputEstimate(number, tag, bins))
        configs.append((number, model.Config(control=control(iterations), threshold=threshold)))
    return model.Scenario("chain", [model.Phase({0: estimates}, configs=configs)])


def shifted(weights, taps, step):
    """Weights of the given candidate taps moved `step` taps later, 0 where none is left."""
    moved = weights.copy()
    for tap in taps:
        source = tap - step
        moved[tap] = weights[source] if 0 <= source < model.WINDOW_TAPS else 0
    return moved


def weight_delay_differences():
    """Output bins that change when the weights of one half come a tap early or late.

    At two lanes the weight of tap c >= 64 is applied in the first read
    cycle of its butterfly and that of c < 64 in the second, so each half
    has its own delay. A delay one cycle off applies a neighbouring tap's
    weight, and the vectors must show that for either half and direction.
    """
    differences = []
    for number, result in enumerate(model.simulate(scenario()).outputs[0]):
        for half, taps in (("c < 64", range(model.PRE_TAPS)), ("c >= 64", range(model.PRE_TAPS, model.WINDOW_TAPS))):
            for step in (-1, 1):
                bins = model.fft_weighted(result.taps, shifted(result.weights, taps, step))
                changed = int(np.count_nonzero(np.any(bins != result.bins, axis=1)))
                differences.append((number, half, step, changed))
    return differences


def quiet_null_bins():
    """Estimates with a null bin at 0, which would hide an extended value taken from the SRAM word."""
    return [estimate.number for estimate in scenario().phases[0].estimates[0]
            if not np.all(np.any(model.vector(estimate.bins)[list(model.NULL_BINS)] != 0, axis=1))]


def files():
    chosen = scenario()
    phase = chosen.phases[0]
    outcome = model.simulate(chosen)
    results = outcome.outputs[0]

    fe = []
    config = []
    accumulate = []
    det = []
    status = []
    for estimate, result, (tag, iterations, threshold, _) in zip(phase.estimates[0], results, ESTIMATES):
        fe += model.fe_lines(estimate.tag, estimate.bins)
        config.append(f"{estimate.number:02x}{iterations:02x}{threshold:02x}")
        _, _, own_floor, powers = model.partition_front(estimate.bins)
        for beat in range(model.PROFILE_BEATS):
            words = powers[beat * model.TAPS_PER_BEAT:(beat + 1) * model.TAPS_PER_BEAT]
            data = "".join(f"{int(words[i]):04x}" for i in reversed(range(model.TAPS_PER_BEAT)))
            accumulate.append(f"{own_floor:04x}{data}")
        det += model.det_lines(result.tag, result.noise, result.bins)
        status.append(f"{result.chain_status:08x}")

    return {
        "fe.mem": fe,
        "config.mem": config,
        "accumulate.mem": accumulate,
        "det.mem": det,
        "status.mem": status,
        "engine.mem": [f"{AVERAGING_SHIFT:02x}", f"{len(ESTIMATES):02x}"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    arguments = parser.parse_args()

    blind = [case for case in weight_delay_differences() if case[3] == 0]
    for number, half, step, _ in blind:
        print(f"estimate {number}: weights of {half} moved by {step} tap leave the output unchanged")
    for number in quiet_null_bins():
        print(f"estimate {number}: a null bin holds 0")
    if blind or quiet_null_bins():
        return 1

    written = files()
    if arguments.check:
        problems = []
        for name, lines in written.items():
            path = CASES / name
            if not path.is_file():
                problems.append(f"{name}: missing")
                continue
            problems += model.compare_lines(lines, path.read_text().splitlines(), name)
        for problem in problems[:20]:
            print(problem)
        print(f"{len(problems)} differences")
        return 1 if problems else 0

    CASES.mkdir(parents=True, exist_ok=True)
    for name, lines in written.items():
        (CASES / name).write_text("".join(line + "\n" for line in lines))
    print(f"wrote {len(written)} files to {CASES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
