"""Bit-exact reference model of the Rondavel-CSM partition and profile exchange.

A vector is a numpy int64 array of shape (1024, 2), I in column 0 and Q in
column 1. Floats appear only in the twiddle table's construction.
"""

import math
from dataclasses import dataclass, field

import numpy as np

POINTS = 1024
STAGES = 5
BUTTERFLIES = 256
WINDOW_TAPS = 256
PRE_TAPS = 64
PROFILE_BEATS = 16
TAPS_PER_BEAT = 16
TAGS = 64
CHAINS = 4
BEATS_IN = 256
BEATS_OUT = 128
NOISE_FIRST = 384
NOISE_LAST = 639
POWER_SHIFT = 2
WEIGHT_FRACTION = 15
WEIGHT_MAX = (1 << WEIGHT_FRACTION) - 1
EMPTY_FIRST = 255
EMPTY_LAST = 0

ACCUMULATE = 1
READ = 2

DEFAULT_CONTROL = 0x330F
DEFAULT_THRESHOLD = 0x60
DEFAULT_TIMEOUT = 1024

NULL_BINS = tuple([0, 1, 2] + list(range(501, 524)) + [1022, 1023])


class ModelError(Exception):
    """Raised where the specification leaves the outcome to timing or to SRAM contents."""


# Number formats

def sat16(value):
    """Clamp to -32,768 and 32,767."""
    return np.clip(value, -32768, 32767)


def usat16(value):
    """Clamp to 0 and 65,535."""
    return np.clip(value, 0, 65535)


def vector(values):
    """Copy any (1024, 2) integer array-like into a model vector."""
    result = np.array(values, dtype=np.int64)
    if result.shape != (POINTS, 2):
        raise ValueError(f"expected shape (1024, 2), got {result.shape}")
    return result


# Index maps

def digitrev(index):
    """Reverse the five base-4 digits of an index from 0 to 1023."""
    result = 0
    for _ in range(STAGES):
        result = (result << 2) | (index & 3)
        index >>= 2
    return result


def bank(position):
    """Bank (0 to 3 within a set) of a vector position."""
    total = 0
    for _ in range(STAGES):
        total += position & 3
        position >>= 2
    return total & 3


def address(position):
    """SRAM address of a vector position."""
    return position >> 2


DIGITREV = np.array([digitrev(index) for index in range(POINTS)], dtype=np.int64)


def butterfly_operands(stage):
    """Element indices e_q of every butterfly of a stage, shape (256, 4)."""
    group = 4 ** (STAGES - stage)
    stride = group // 4
    butterfly = np.arange(BUTTERFLIES)
    j = butterfly % stride
    g = butterfly // stride
    q = np.arange(4)
    return g[:, None] * group + j[:, None] + q[None, :] * stride


def twiddle_exponents(stage):
    """Twiddle index j*q*4^s of every butterfly output of a stage, shape (256, 4)."""
    stride = 4 ** (STAGES - stage - 1)
    j = np.arange(BUTTERFLIES) % stride
    q = np.arange(4)
    return j[:, None] * q[None, :] * 4 ** stage


def twiddle(index, inverse):
    """(wr, wi) of W(index): +sin for the IFFT, -sin for the FFT."""
    angle = 2 * math.pi * index / POINTS
    sine = math.sin(angle) if inverse else -math.sin(angle)
    return math.floor(16384 * math.cos(angle) + 0.5), math.floor(16384 * sine + 0.5)


TWIDDLES = {
    inverse: np.array([twiddle(index, inverse) for index in range(POINTS)], dtype=np.int64)
    for inverse in (True, False)
}
OPERANDS = [butterfly_operands(stage) for stage in range(STAGES)]
EXPONENTS = [twiddle_exponents(stage) for stage in range(STAGES)]


def bank_words(by_position):
    """Contents of the four banks of a set, shape (4, 256), as 32-bit words.

    For the IFFT a position is an element slot. For the FFT element e lies at
    position digitrev(e), so pass slots[DIGITREV] for its traced slots.
    """
    by_position = vector(by_position)
    result = np.zeros((4, POINTS // 4), dtype=np.int64)
    for position in range(POINTS):
        result[bank(position), address(position)] = word(by_position[position])
    return result


# Extension of guard and DC tones

def extend(bins):
    """Replace the null bins by extrapolation from the edge tones.

    Every other bin passes unchanged. DC is the floor of (P + M) / 2, with no
    rounding term, because the specification writes it as a plain shift.
    """
    source = vector(bins)
    result = source.copy()

    for k in range(501, 512):
        result[k] = sat16(source[500] + (k - 500) * (source[500] - source[499]))
    for k in range(512, 524):
        result[k] = sat16(source[524] + (524 - k) * (source[524] - source[525]))
    for k in (1, 2):
        result[k] = sat16(source[3] + (3 - k) * (source[3] - source[4]))
    for k in (1022, 1023):
        result[k] = sat16(source[1021] + (k - 1021) * (source[1021] - source[1020]))

    plus = source[3] + 3 * (source[3] - source[4])
    minus = source[1021] + 3 * (source[1021] - source[1020])
    result[0] = sat16((plus + minus) >> 1)
    return result


# Transforms

def transform_stage(slots, stage, inverse):
    """One radix-4 pass on element slots; returns the new slots."""
    operands = OPERANDS[stage]
    x = slots[operands]

    t0 = x[:, 0] + x[:, 2]
    t1 = x[:, 0] - x[:, 2]
    t2 = x[:, 1] + x[:, 3]
    t3 = x[:, 1] - x[:, 3]
    j_t3 = np.stack([-t3[:, 1], t3[:, 0]], axis=-1)

    y0 = t0 + t2
    y2 = t0 - t2
    if inverse:
        y1 = t1 + j_t3
        y3 = t1 - j_t3
    else:
        y1 = t1 - j_t3
        y3 = t1 + j_t3
    y = np.stack([y0, y1, y2, y3], axis=1)

    if inverse:
        y = sat16((y + 2) >> 2)
    else:
        y = sat16(y)

    w = TWIDDLES[inverse][EXPONENTS[stage]]
    yr = y[..., 0]
    yi = y[..., 1]
    wr = w[..., 0]
    wi = w[..., 1]
    z = np.stack([
        sat16((yr * wr - yi * wi + 8192) >> 14),
        sat16((yr * wi + yi * wr + 8192) >> 14),
    ], axis=-1)

    result = slots.copy()
    result[operands] = z
    return result


def run_stages(slots, inverse, trace=None):
    """Five passes on element slots; slot e then holds output digitrev(e)."""
    slots = vector(slots)
    for stage in range(STAGES):
        slots = transform_stage(slots, stage, inverse)
        if trace is not None:
            trace.append(slots)
    return slots


def ifft(bins, trace=None):
    """Inverse transform, scaled by 1/1024; returns the 1,024 taps in tap order.

    Bins enter in natural order (position equals element slot). If trace is a
    list, the element slots after every stage are appended to it, which is
    also the content of the banks by position.
    """
    slots = run_stages(bins, True, trace)
    return slots[DIGITREV]


def fft(taps, trace=None):
    """Forward transform, unscaled; takes taps in tap order and returns bins.

    Element e is tap e, stored at position digitrev(e), so bin k ends at
    position k. The traced element slots are by element, not by position.
    """
    slots = run_stages(taps, False, trace)
    return slots[DIGITREV]


# Noise floor and tap powers

def tap_power(taps):
    """usat16((hr*hr + hi*hi) >> 10) of every tap given."""
    taps = np.asarray(taps, dtype=np.int64)
    return usat16((taps[..., 0] * taps[..., 0] + taps[..., 1] * taps[..., 1]) >> POWER_SHIFT)


def noise_floor(taps):
    """N_own: mean power of taps 384 to 639."""
    total = int(tap_power(vector(taps)[NOISE_FIRST:NOISE_LAST + 1]).sum())
    return int(usat16(total >> 8))


CANDIDATE_TAPS = (np.arange(WINDOW_TAPS) - PRE_TAPS) % POINTS


def tap_powers(taps):
    """Powers of the 256 candidate taps, t = 0 to 255 for tap (t - 64) mod 1024."""
    return tap_power(vector(taps)[CANDIDATE_TAPS])


# Window and weights

def window_iteration(profile, noise, threshold):
    """One window iteration; returns (first, last, new noise).

    With no tap above the level the window is empty, reported as first 255
    and last 0, so the test first <= t <= last holds for no tap.
    """
    profile = np.asarray(profile, dtype=np.int64)
    level = (threshold * noise) >> 4
    above = np.nonzero(profile > level)[0]
    if above.size == 0:
        return EMPTY_FIRST, EMPTY_LAST, noise

    first = int(above[0])
    last = int(above[-1])
    outside = int(profile.sum()) - int(profile[first:last + 1].sum())
    new_noise = int(usat16((outside + (last - first + 1) * noise) >> 8))
    return first, last, new_noise


def weights(profile, first, last, noise):
    """Wiener weights q[t], 15-bit fractions.

    The quotient saturates at 32,767: with a floor of 0 the formula gives
    exactly 1.0, which a 15-bit fraction cannot hold.
    """
    profile = np.asarray(profile, dtype=np.int64)
    result = np.zeros(WINDOW_TAPS, dtype=np.int64)
    for t in range(first, last + 1):
        power = int(profile[t])
        if power > noise:
            result[t] = min(((power - noise) << WEIGHT_FRACTION) // power, WEIGHT_MAX)
    return result


def iteration_count(iterations):
    """Window iterations that run for a configured count (0 acts as 1)."""
    return max(1, iterations & 3)


def window(profile, floor, threshold, iterations):
    """Window iterations on one profile; returns (first, last, N_I, weights)."""
    noise = floor
    first, last = EMPTY_FIRST, EMPTY_LAST
    for _ in range(iteration_count(iterations)):
        first, last, noise = window_iteration(profile, noise, threshold)
    return first, last, noise, weights(profile, first, last, noise)


def fft_weighted(taps, tap_weights):
    """Weight the candidate taps, zero every other tap, and transform forward."""
    taps = vector(taps)
    windowed = np.zeros((POINTS, 2), dtype=np.int64)
    q = np.asarray(tap_weights, dtype=np.int64)[:, None]
    windowed[CANDIDATE_TAPS] = (taps[CANDIDATE_TAPS] * q + 16384) >> WEIGHT_FRACTION
    return fft(windowed)


# Partition

@dataclass
class ChainConfig:
    """Configuration that a partition shadows with the first beat of an estimate."""
    estimate: int = 0
    tag: int = 0
    iterations: int = 3
    threshold: int = DEFAULT_THRESHOLD


@dataclass
class PartitionResult:
    """Everything one partition computes for one estimate."""
    extended: np.ndarray
    taps: np.ndarray
    own_floor: int
    powers: np.ndarray
    floor: int
    first: int
    last: int
    noise: int
    weights: np.ndarray
    bins: np.ndarray
    commands: list


def partition_front(bins):
    """Extension, IFFT, own floor and candidate powers: (extended, taps, N_own, powers)."""
    extended = extend(bins)
    taps = ifft(extended)
    return extended, taps, noise_floor(taps), tap_powers(taps)


def partition_estimate(bins, exchange_answer_fn, cfg):
    """Run one estimate of a partition against an exchange.

    exchange_answer_fn(command, estimate, tag, beat, data, noise) returns the
    answer (16 powers, noise) to one command. data is the beat's 16 powers
    for ACCUMULATE and None for READ; noise is N_own on every command. The
    noise of the beat 0 answer is N_0. The commands are issued in the partition's
    order: ACCUMULATE beats 0 to 15, READ beats 0 to 15 for each further
    window iteration, READ beats 0 to 15 for the weights.
    """
    extended, taps, own_floor, powers = partition_front(bins)
    commands = []

    def profile_pass(command):
        answers = []
        noises = []
        for beat in range(PROFILE_BEATS):
            data = None
            if command == ACCUMULATE:
                data = powers[beat * TAPS_PER_BEAT:(beat + 1) * TAPS_PER_BEAT]
            answer, noise = exchange_answer_fn(command, cfg.estimate, cfg.tag, beat, data, own_floor)
            commands.append((command, beat))
            answers.append(np.asarray(answer, dtype=np.int64))
            noises.append(int(noise))
        return np.concatenate(answers), noises[0]

    profile, floor = profile_pass(ACCUMULATE)
    first, last, noise = window_iteration(profile, floor, cfg.threshold)
    for _ in range(iteration_count(cfg.iterations) - 1):
        profile, _ = profile_pass(READ)
        first, last, noise = window_iteration(profile, noise, cfg.threshold)

    profile, _ = profile_pass(READ)
    tap_weights = weights(profile, first, last, noise)
    output = fft_weighted(taps, tap_weights)
    return PartitionResult(extended, taps, own_floor, powers, floor, first, last, noise,
                           tap_weights, output, commands)


def output_beats(bins):
    """The 128 output beats of an estimate, each a list of 8 (I, Q) tones."""
    bins = vector(bins)
    return [bins[8 * beat:8 * beat + 8] for beat in range(BEATS_OUT)]


# Profile engine

@dataclass
class Config:
    """The configuration registers that reach the core."""
    control: int = DEFAULT_CONTROL
    threshold: int = DEFAULT_THRESHOLD
    timeout: int = DEFAULT_TIMEOUT

    @property
    def mask(self):
        return self.control & 0xF

    @property
    def iterations(self):
        return (self.control >> 8) & 3

    @property
    def avg_shift(self):
        return (self.control >> 12) & 7


@dataclass
class Barrier:
    """Outcome of the ACCUMULATE barriers of one estimate number."""
    tag: int
    accumulated: list
    tag_errors: list
    timed_out: list
    answer: np.ndarray
    floor: int


class ProfileEngine:
    """The top's 64 stored profiles, their valid bits and the floor register."""

    def __init__(self):
        self.store = np.zeros((TAGS, WINDOW_TAPS), dtype=np.int64)
        self.valid = [False] * TAGS
        self.floor = 0
        self.timeouts = 0
        self.errors = 0

    def clear_valid(self):
        """After BIST every valid bit is clear."""
        self.valid = [False] * TAGS

    def read(self, tag, beat):
        """Solo READ of one beat: (16 powers, floor register)."""
        if not self.valid[tag]:
            raise ModelError(f"READ of tag {tag}, whose profile is not valid: SRAM contents are undefined")
        words = self.store[tag, beat * TAPS_PER_BEAT:(beat + 1) * TAPS_PER_BEAT].copy()
        return words, self.floor

    def accumulate(self, presented, config):
        """Close the barriers of one estimate number.

        presented maps each chain that sends this estimate to (tag, 256 powers,
        N_own). Participants of the mask that send nothing are left out by the
        timeout and counted. Returns a Barrier, or None when no participant
        is present.
        """
        participants = [chain for chain in range(CHAINS) if config.mask >> chain & 1]
        present = [chain for chain in participants if chain in presented]
        absent = [chain for chain in participants if chain not in presented]
        if not present:
            return None
        if absent and config.timeout == 0:
            raise ModelError(f"chains {absent} never arrive and the timeout is disabled")
        self.timeouts = min(self.timeouts + len(absent), 0xFFFF)

        votes = {}
        for chain in present:
            votes.setdefault(presented[chain][0], []).append(chain)
        most = max(len(chains) for chains in votes.values())
        tag = min((chains[0], tag) for tag, chains in votes.items() if len(chains) == most)[1]
        accumulated = votes[tag]
        tag_errors = [chain for chain in present if chain not in accumulated]
        for chain in tag_errors:
            self.errors |= 1 << chain

        power_sum = sum(np.asarray(presented[chain][1], dtype=np.int64) for chain in accumulated)
        mean = usat16(power_sum >> 2)
        if self.valid[tag]:
            old = self.store[tag]
            new = old + ((mean - old) >> config.avg_shift)
        else:
            new = mean
        self.store[tag] = new
        self.valid[tag] = True
        self.floor = int(usat16(sum(presented[chain][2] for chain in accumulated) >> 2))
        return Barrier(tag, accumulated, tag_errors, absent, new.copy(), self.floor)


# Top

@dataclass
class InputEstimate:
    """One estimate sent to one chain: its number, tag and 1,024 bins."""
    number: int
    tag: int
    bins: np.ndarray


@dataclass
class Phase:
    """Traffic from one core reset to the next.

    estimates maps a chain to its estimates in order. configs lists
    (E, Config) with the first at E = 0; of two changes with one E the
    later applies. bist_before lists estimate numbers before which a BIST
    run clears the valid bits. late lists (chain, number) for an estimate
    answered alone after the others have written every beat of its tag: a
    chain of the mask is left out by the timeout and counted. unordered
    lists (chain, number) for an estimate answered alone while others
    accumulate its tag, whose result is not defined; the model answers it
    after their write, with zeros while the profile is invalid. own_configs
    maps (chain, number) to the Config of an estimate that a chain enabled
    in neither set starts once a change is active, which takes the new set
    whatever its number.
    """
    estimates: dict
    configs: list = field(default_factory=lambda: [(0, Config())])
    bist_before: list = field(default_factory=list)
    late: list = field(default_factory=list)
    unordered: list = field(default_factory=list)
    own_configs: dict = field(default_factory=dict)


@dataclass
class Scenario:
    """A bench scenario: phases separated by core resets."""
    name: str
    phases: list


@dataclass
class OutputEstimate:
    """One estimate as the detector sees it, with the chain's status."""
    phase: int
    number: int
    tag: int
    noise: int
    first: int
    last: int
    bins: np.ndarray
    solo: bool
    taps: np.ndarray = field(default=None, repr=False, compare=False)
    weights: np.ndarray = field(default=None, repr=False, compare=False)

    @property
    def chain_status(self):
        return self.noise | self.first << 16 | self.last << 24


@dataclass
class Outcome:
    """What the bench sees: outputs per chain and the end-of-run registers."""
    outputs: dict
    timeouts: int
    errors: int
    barriers: list

    def chain_status(self, chain):
        estimates = self.outputs[chain]
        return estimates[-1].chain_status if estimates else 0


def config_for(configs, number):
    """The configuration that applies to an estimate number."""
    chosen = None
    for start, config in sorted(configs, key=lambda item: item[0]):
        if start <= number:
            chosen = config
    if chosen is None:
        raise ValueError(f"no configuration for estimate {number}")
    return chosen


def simulate_phase(phase, phase_index, engine, outputs, barriers):
    """Estimates of one phase in number order, every chain against one engine."""
    by_number = {}
    for chain, estimates in phase.estimates.items():
        for estimate in estimates:
            if estimate.number in by_number.get(chain, {}):
                raise ValueError(f"chain {chain} has estimate {estimate.number} twice")
            by_number.setdefault(chain, {})[estimate.number] = estimate

    numbers = sorted({number for chain in by_number.values() for number in chain})
    for number in numbers:
        if number in phase.bist_before:
            engine.clear_valid()
        config = config_for(phase.configs, number)
        sending = {chain: estimates[number] for chain, estimates in by_number.items() if number in estimates}

        presented = {}
        for chain, estimate in sending.items():
            if config.mask >> chain & 1 and (chain, number) not in phase.late:
                _, _, own_floor, powers = partition_front(estimate.bins)
                presented[chain] = (estimate.tag, powers, own_floor)
        barrier = engine.accumulate(presented, config)
        barriers.append((phase_index, number, barrier))

        for chain in sorted(sending):
            estimate = sending[chain]
            solo = barrier is None or chain not in barrier.accumulated
            free = (chain, number) in phase.unordered
            if solo and barrier is not None and estimate.tag == barrier.tag and not free \
                    and (chain, number) not in phase.late:
                raise ModelError(f"chain {chain} is answered alone on tag {estimate.tag}, "
                                 f"which estimate {number} accumulates: the order is timing-dependent")

            # A chain answered alone gets the floor register that this
            # estimate's beat 0 has set, because its READs are served only
            # after the barrier that left it out has closed.
            def answer(command, _number, tag, beat, _data, _noise, barrier=barrier, solo=solo, free=free):
                if command == ACCUMULATE and not solo:
                    words = barrier.answer[beat * TAPS_PER_BEAT:(beat + 1) * TAPS_PER_BEAT]
                    return words, barrier.floor
                if free and not engine.valid[tag]:
                    return np.zeros(TAPS_PER_BEAT, dtype=np.int64), engine.floor
                return engine.read(tag, beat)

            own = phase.own_configs.get((chain, number), config)
            cfg = ChainConfig(number, estimate.tag, own.iterations, own.threshold)
            result = partition_estimate(estimate.bins, answer, cfg)
            outputs[chain].append(OutputEstimate(phase_index, number, estimate.tag, result.noise,
                                                 result.first, result.last, result.bins, solo,
                                                 result.taps, result.weights))


def simulate(scenario):
    """Expected outputs and registers of a scenario.

    Timing is not modelled: estimates are taken in number order, each closing
    its barriers before the next. A core reset starts a phase with a fresh
    engine (valid bits, floor and counters clear).
    """
    outputs = {chain: [] for chain in range(CHAINS)}
    barriers = []
    engine = None
    for phase_index, phase in enumerate(scenario.phases):
        engine = ProfileEngine()
        simulate_phase(phase, phase_index, engine, outputs, barriers)
    return Outcome(outputs, engine.timeouts if engine else 0, engine.errors if engine else 0, barriers)


# Vector files

def word(sample):
    """A complex sample as the 32-bit word, I high and Q low."""
    return (int(sample[0]) & 0xFFFF) << 16 | (int(sample[1]) & 0xFFFF)


def unword(value):
    """The (I, Q) pair of a 32-bit word."""
    def signed(half):
        return half - 0x10000 if half & 0x8000 else half
    return signed(value >> 16 & 0xFFFF), signed(value & 0xFFFF)


def fe_lines(tag, bins):
    """The 256 fe beats of an estimate: tag then 128 bits, bin 4b + 3 leftmost."""
    bins = vector(bins)
    lines = []
    for beat in range(BEATS_IN):
        data = "".join(f"{word(bins[4 * beat + q]):08x}" for q in reversed(range(4)))
        lines.append(f"{tag:02x}{data}")
    return lines


def det_lines(tag, noise, bins):
    """The 128 det beats of an estimate: tag, noise, then 256 bits, bin 8b + 7 leftmost."""
    lines = []
    for tones in output_beats(bins):
        data = "".join(f"{word(tones[q]):08x}" for q in reversed(range(8)))
        lines.append(f"{tag:02x}{noise:04x}{data}")
    return lines


def parse_fe_lines(lines):
    """Estimates (tag, bins) from fe beats, 256 lines each."""
    if len(lines) % BEATS_IN:
        raise ValueError(f"{len(lines)} fe lines is not a whole number of estimates")
    estimates = []
    for start in range(0, len(lines), BEATS_IN):
        bins = np.zeros((POINTS, 2), dtype=np.int64)
        tags = set()
        for beat, line in enumerate(lines[start:start + BEATS_IN]):
            if len(line) != 34:
                raise ValueError(f"fe line {start + beat} has {len(line)} digits, not 34")
            tags.add(int(line[:2], 16))
            for q in range(4):
                value = int(line[2 + 8 * (3 - q):10 + 8 * (3 - q)], 16)
                bins[4 * beat + q] = unword(value)
        if len(tags) != 1:
            raise ValueError(f"estimate at fe line {start} changes its tag")
        estimates.append((tags.pop(), bins))
    return estimates


def compare_lines(expected, actual, label=""):
    """Differences between two lists of beats, as readable lines (empty when equal)."""
    problems = []
    if len(expected) != len(actual):
        problems.append(f"{label}: {len(actual)} lines where {len(expected)} are expected")
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want.strip().lower() != got.strip().lower():
            problems.append(f"{label} line {index}: expected {want.strip()} got {got.strip()}")
    return problems
