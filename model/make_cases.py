#!/usr/bin/env python3
"""Write the bench vectors of every scenario into tests/cases/<scenario>/."""

import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

import csm_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
AMPLITUDE = 4096.0

# Noise below the signal, by chain. Chains differ so that the floor, the
# threshold and the averaging all reach the output.
SNR_DB = (25.0, 20.0, 15.0, 10.0)
FULL_SCALE = 30000.0
USED_TONES = [tone for tone in range(-500, 501) if abs(tone) >= 3]


# Channels

class Source:
    """Seeded random numbers from random.random() alone, which Python keeps stable across versions."""

    def __init__(self, *seed):
        self.generator = random.Random("/".join(str(part) for part in seed))

    def uniform(self, low, high):
        return low + (high - low) * self.generator.random()

    def integer(self, low, high):
        return low + int(self.generator.random() * (high - low + 1))

    def gauss(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
        return radius * math.cos(2.0 * math.pi * self.generator.random())


def tone_of(k):
    return k if k < 512 else k - 1024


def quantize(values, source):
    """Round to 16 bits and fill the null bins with random junk."""
    bins = np.zeros((model.POINTS, 2), dtype=np.int64)
    for k in range(model.POINTS):
        if k in model.NULL_BINS:
            bins[k] = (source.integer(-32768, 32767), source.integer(-32768, 32767))
        else:
            value = values[k]
            bins[k] = (min(max(round(value.real), -32768), 32767), min(max(round(value.imag), -32768), 32767))
    return bins


def add_noise(values, scale, snr_db, source):
    sigma = scale * 10.0 ** (-snr_db / 20.0) / math.sqrt(2.0)
    return [value + complex(sigma * source.gauss(), sigma * source.gauss()) for value in values]


def response(paths):
    """Bins of a sum of (gain, delay) paths, continuous across DC."""
    return [sum(gain * complex(math.cos(-2 * math.pi * tone_of(k) * delay / model.POINTS),
                               math.sin(-2 * math.pi * tone_of(k) * delay / model.POINTS))
                for gain, delay in paths)
            for k in range(model.POINTS)]


def multipath_bins(source, chain):
    """Sparse multipath channel, about 2^12 per used bin, noise by chain."""
    count = source.integer(2, 6)
    delays = [source.uniform(0.0, 120.0) for _ in range(count)]
    if source.uniform(0.0, 1.0) < 0.3:
        delays[0] = source.uniform(-40.0, 0.0)
    paths = []
    for delay in delays:
        spread = math.exp(-max(delay, 0.0) / 40.0)
        paths.append((complex(source.gauss(), source.gauss()) * math.sqrt(spread / 2.0), delay))

    values = response(paths)
    used_power = sum(abs(values[tone % model.POINTS]) ** 2 for tone in USED_TONES) / len(USED_TONES)
    scale = AMPLITUDE / math.sqrt(used_power)
    values = [value * scale for value in values]
    return quantize(add_noise(values, AMPLITUDE, SNR_DB[chain], source), source)


def full_scale_bins(source, chain):
    """One path of magnitude 30,000 at a whole tap, noise 25 dB below it."""
    delay = source.integer(2, 10)
    phase = source.uniform(0.0, 2.0 * math.pi)
    values = response([(FULL_SCALE * complex(math.cos(phase), math.sin(phase)), delay)])
    return quantize(add_noise(values, FULL_SCALE, SNR_DB[0], source), source)


# Scenarios

def traffic(seed, numbers_by_chain, tag_of, bins_of=multipath_bins):
    """Estimates for each chain, numbered and tagged, from one seed."""
    estimates = {}
    for chain, numbers in numbers_by_chain.items():
        estimates[chain] = [
            model.InputEstimate(number, tag_of(chain, number), bins_of(Source(seed, chain, number), chain))
            for number in numbers
        ]
    return estimates


def by_estimate(chain, number):
    return number % 4


def all_chains(count):
    return {chain: range(count) for chain in range(model.CHAINS)}


DEFAULTS = model.Config()


def workload():
    return [model.Phase(traffic("workload", all_chains(8), by_estimate))]


def fullscale():
    return [model.Phase(traffic("fullscale", all_chains(2), lambda chain, number: 5, full_scale_bins))]


def config_change():
    new = model.Config(control=0x110F, threshold=0x50)
    return [model.Phase(traffic("config", all_chains(5), by_estimate), configs=[(0, DEFAULTS), (2, new)])]


def mask():
    numbers = {0: range(4), 1: range(4), 2: range(4), 3: range(2, 4)}
    configs = [(0, model.Config(control=0x3307)), (2, DEFAULTS)]
    return [model.Phase(traffic("mask", numbers, by_estimate), configs=configs)]


def mismatch():
    def tag_of(chain, number):
        return 0 if (chain, number) == (2, 1) else number
    return [model.Phase(traffic("mismatch", all_chains(3), tag_of))]


def silent():
    return [model.Phase(traffic("silent", {chain: range(3) for chain in range(3)}, by_estimate))]


def bist():
    # The mid-traffic runs start after estimates 2 and 5 have drained, so
    # they clear the valid bits before estimates 3 and 6. Those take tag 0
    # again, which estimates 0 and 3 wrote, so that their outputs show the
    # clearing.
    def tag_of(chain, number):
        return number % 3
    return [model.Phase(traffic("bist", all_chains(7), tag_of), bist_before=[0, 3, 6])]


def rejoin():
    # Chains 0 to 2 skip estimate 1, which chain 3 sends alone, and then
    # come back with chain 3 for five rounds
    numbers = {0: [0, 2, 3, 4, 5, 6], 1: [0, 2, 3, 4, 5, 6], 2: [0, 2, 3, 4, 5, 6], 3: range(7)}
    return [model.Phase(traffic("rejoin", numbers, by_estimate))]


def drain():
    # Chain 0 stays silent under a short timeout. Every tag is used once, so
    # the BIST that the bench runs in the traffic changes no output.
    numbers = {chain: range(3) for chain in range(1, 4)}
    configs = [(0, model.Config(timeout=600))]
    return [model.Phase(traffic("drain", numbers, by_estimate), configs=configs)]


def stagger():
    # One estimate a chain, all tag 3, begun just before CONTROL = 0x4200
    # reaches the core, so the change is numbered 1
    configs = [(0, DEFAULTS), (1, model.Config(control=0x4200))]
    return [model.Phase(traffic("stagger", all_chains(1), lambda chain, number: 3), configs=configs)]


def late():
    # Chain 3 begins estimate 0 long after the timeout has closed its beat 0
    # and the others have written the profile, and is answered alone. Then
    # all four send estimate 1 together.
    configs = [(0, model.Config(timeout=948))]
    estimates = traffic("late", all_chains(2), lambda chain, number: 11)
    return [model.Phase(estimates, configs=configs, late=[(3, 0)])]


def enable():
    # Mask 0x5 from the start, all four chains from estimate 2. Chains 1 and
    # 3 are answered alone in estimates 0 and 1 while chains 0 and 2
    # accumulate the same tag, so the bench judges only the framing of those.
    configs = [(0, model.Config(control=0x3305)), (2, DEFAULTS)]
    unordered = [(chain, number) for chain in (1, 3) for number in (0, 1)]
    estimates = traffic("enable", all_chains(4), lambda chain, number: 6)
    return [model.Phase(estimates, configs=configs, unordered=unordered)]


def outside():
    # Mask 0x3 and no timeout. Chains 0 to 2 begin estimate 0 together, and
    # chain 3 begins it after CONTROL = 0x3203 (E = 1) has become active, so
    # it keeps number 0 and runs two iterations alone on the profile that
    # chains 0 and 1 wrote. Chain 2 reads that tag while they accumulate
    # it, so the bench judges only its framing there. CONTROL = 0x330f,
    # written at rest, is numbered 1 as well and brings all four chains
    # into three barriers.
    first = model.Config(control=0x3303, timeout=0)
    change = model.Config(control=0x3203, timeout=0)
    configs = [(0, first), (1, change), (1, model.Config(timeout=0))]
    estimates = traffic("outside", all_chains(4), lambda chain, number: 9)
    return [model.Phase(estimates, configs=configs, late=[(3, 0)], unordered=[(2, 0)],
                        own_configs={(3, 0): change})]


def unmasked():
    # One round under the defaults, then mask 0 and no timeout, with chain 3
    # silent while chains 0 to 2 send estimate 1 alone. CONTROL = 0x330f,
    # written at rest, is numbered 2 and puts chain 3 at 2 with the others.
    configs = [(0, DEFAULTS), (1, model.Config(control=0x3300, timeout=0)), (2, model.Config(timeout=0))]
    numbers = {0: range(5), 1: range(5), 2: range(5), 3: [0, 2, 3, 4]}
    estimates = traffic("unmasked", numbers, lambda chain, number: 12)
    return [model.Phase(estimates, configs=configs)]


def prompt():
    # One round under the defaults, then mask 0 and no timeout, with chain 2
    # silent while chains 0, 1 and 3 send estimate 1 alone. CONTROL = 0x330f,
    # written at rest with the next round offered as its data phase ends, is
    # numbered 2 and puts chain 2 at 2 with the others.
    configs = [(0, DEFAULTS), (1, model.Config(control=0x3300, timeout=0)), (2, model.Config(timeout=0))]
    numbers = {0: range(5), 1: range(5), 2: [0, 2, 3, 4], 3: range(5)}
    estimates = traffic("prompt", numbers, lambda chain, number: 17)
    return [model.Phase(estimates, configs=configs)]


def lone():
    # One round under the defaults, then CONTROL = 0x3304 at rest and chain 2
    # alone sends estimate 1, a barrier of one. CONTROL = 0x330f at rest is
    # numbered 2, and chains 0, 1 and 3 skip 1.
    configs = [(0, DEFAULTS), (1, model.Config(control=0x3304)), (2, DEFAULTS)]
    numbers = {0: [0, 2], 1: [0, 2], 2: range(3), 3: [0, 2]}
    estimates = traffic("lone", numbers, lambda chain, number: 18)
    return [model.Phase(estimates, configs=configs)]


def early():
    # Chain 3 skips estimate 0 and is timed out of it. It then begins each
    # round a little before the others. Its first beat, late for 0, waits
    # until they start estimate 1, so it takes 1 with them, and every
    # round is one barrier of all four.
    numbers = {0: range(6), 1: range(6), 2: range(6), 3: range(1, 6)}
    estimates = traffic("early", numbers, lambda chain, number: 21)
    return [model.Phase(estimates)]


RESET_BEFORE = 6
RESET_AFTER = 2


def resets():
    before = model.Phase(traffic("resets", all_chains(RESET_BEFORE), by_estimate))
    after = model.Phase(traffic("resets-after", all_chains(RESET_AFTER), by_estimate))
    return [before, after]


def ahb():
    return [model.Phase(traffic("workload", all_chains(1), by_estimate))]


def config_lines(phase):
    lines = []
    for number, config in phase.configs:
        if number == 0:
            lines += [config.control, config.threshold, config.timeout]
        else:
            lines += [config.control, config.threshold, number]
    return lines


SCENARIOS = {
    "workload": workload,
    "fullscale": fullscale,
    "stalls": workload,
    "config": config_change,
    "mask": mask,
    "mismatch": mismatch,
    "silent": silent,
    "bist": bist,
    "resets": resets,
    "ahb": ahb,
    "rejoin": rejoin,
    "drain": drain,
    "stagger": stagger,
    "late": late,
    "enable": enable,
    "outside": outside,
    "unmasked": unmasked,
    "early": early,
    "prompt": prompt,
    "lone": lone,
}


# Files

def hex_lines(values):
    return [f"{value:08x}" for value in values]


def scenario_files(name):
    """File name to list of lines for one scenario."""
    phases = SCENARIOS[name]()
    outcome = model.simulate(model.Scenario(name, phases))
    files = {}

    for chain in range(model.CHAINS):
        fe = []
        for phase in phases:
            for estimate in phase.estimates.get(chain, []):
                fe += model.fe_lines(estimate.tag, estimate.bins)
        det = []
        for estimate in outcome.outputs[chain]:
            det += model.det_lines(estimate.tag, estimate.noise, estimate.bins)
        files[f"fe{chain}.mem"] = fe
        files[f"det{chain}.mem"] = det

    counts = [sum(len(phase.estimates.get(chain, [])) for phase in phases) for chain in range(model.CHAINS)]
    files["counts.mem"] = hex_lines(counts)
    files["config.mem"] = hex_lines(config_lines(phases[0]))
    files["status.mem"] = hex_lines(outcome.chain_status(chain) for chain in range(model.CHAINS))
    for chain in range(model.CHAINS):
        files[f"status{chain}.mem"] = hex_lines(estimate.chain_status for estimate in outcome.outputs[chain])
    files["registers.mem"] = hex_lines([outcome.timeouts, outcome.errors])
    if len(phases) > 1:
        files["reset.mem"] = hex_lines(len(phases[0].estimates.get(chain, [])) for chain in range(model.CHAINS))
    return files, outcome


def text(lines):
    return "".join(line + "\n" for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed files, write nothing")
    parser.add_argument("--only", nargs="*", choices=sorted(SCENARIOS), help="scenarios to do")
    arguments = parser.parse_args()

    problems = []
    for name in arguments.only or SCENARIOS:
        files, outcome = scenario_files(name)
        folder = CASES / name

        if arguments.check:
            for file_name, lines in files.items():
                path = folder / file_name
                if not path.is_file():
                    problems.append(f"{name}/{file_name}: missing")
                    continue
                problems += model.compare_lines(lines, path.read_text().splitlines(), f"{name}/{file_name}")
            continue

        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.glob("*.mem"):
            if stale.name not in files:
                stale.unlink()
        for file_name, lines in files.items():
            (folder / file_name).write_text(text(lines))
        counts = [len(outcome.outputs[chain]) for chain in range(model.CHAINS)]
        print(f"{name}: estimates {counts}, timeouts {outcome.timeouts}, errors {outcome.errors:#x}")

    if arguments.check:
        for problem in problems[:20]:
            print(problem)
        print(f"{len(problems)} differences")
        return 1 if problems else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
