"""Carrier-recovery reference model

Bit-exact, cycle-accurate model of the clk-domain data path of cr_top. Every value in the
data path is a Python integer, and each step of the block specification has its own
function below.

Usage from Python, with model/ on the path:

    from cr_model import CarrierRecovery, Config, run
    model = CarrierRecovery(Config(ctrl=1, gain=4, init_freq=0, slip_thr=0x400))
    outputs = model.step(rst_n, eq_valid, symbols)

``symbols`` holds the 64 lanes of ``eq_data`` as (I, Q) pairs. One call is one rising edge
of clk: the inputs are the values sampled at that edge, and the returned ``Outputs`` are
the output registers just after it, with the count of words with ``dm_slip`` that the
clk side holds for ``SLIP_COUNT``. ``run(config, lines)`` takes a list of
(rst_n, eq_valid, symbols) per cycle and returns the outputs seen in each cycle, with
entry j holding what the DUT shows just before edge j + 1. Pass ``trace=True`` to keep the
internal values of every word in ``model.trace`` (lane phases, Δ sums, windows, raw and
unwrapped block phases).
"""

import math
from dataclasses import dataclass, field
from functools import lru_cache

PHASE_W = 8
NCO_W = 16
LANES = 8
COPIES = 8
WORD_LANES = LANES * COPIES
LATENCY = 21
BUFFER_DELAY = 10
LOOP_HOLD_CYCLES = 256
RESET_DELAY = 4
FREQ_MIN = -(1 << 13)
FREQ_MAX = (1 << 13) - 1
FRACTION_W = 15
SLIP_COUNT_MAX = 0xFFFF


def rounded(value):
    """Round half away from zero."""
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def wrap(value, width):
    """Two's complement value of the low ``width`` bits."""
    half = 1 << (width - 1)
    return ((value + half) & ((1 << width) - 1)) - half


def clamp(value, low, high):
    return max(low, min(high, value))


def sat8(value):
    return clamp(value, -128, 127)


def sat_freq(value):
    return clamp(value, FREQ_MIN, FREQ_MAX)


# Tables

@dataclass(frozen=True)
class Tables:
    width: int
    cos: tuple
    sin: tuple
    vector_x: tuple
    vector_y: tuple
    steps: tuple


@lru_cache(maxsize=None)
def tables(width=PHASE_W):
    """Rotation, vector and CORDIC step tables for a phase width."""
    turn = 2 * math.pi
    rotation = [turn * k / (1 << width) for k in range(1 << width)]
    vector = [turn * m / (1 << (width - 2)) for m in range(1 << (width - 2))]
    return Tables(
        width=width,
        cos=tuple(rounded(256 * math.cos(a)) for a in rotation),
        sin=tuple(rounded(256 * math.sin(a)) for a in rotation),
        vector_x=tuple(rounded(127 * math.cos(a)) for a in vector),
        vector_y=tuple(rounded(127 * math.sin(a)) for a in vector),
        steps=tuple(rounded(math.atan(2.0 ** -i) / turn * (1 << (width + 4)))
                    for i in range(width + 1)))


# CORDIC angles

def cordic_step(x, y, z, i, angle):
    if y >= 0:
        return x + (y >> i), y - (x >> i), z + angle
    return x - (y >> i), y + (x >> i), z - angle


@lru_cache(maxsize=None)
def lane_angle(i, q, width=PHASE_W):
    """θq of a symbol, its angle modulo a quarter turn in units of 2^-W turn."""
    steps = tables(width).steps

    # fold into the first quadrant
    x, y = (-i, -q) if i < 0 else (i, q)
    if y < 0:
        x, y = -y, x
    x, y = x * 32, y * 32

    # fixed step 0, then steps 1 to W
    x, y, z = x + y, y - x, steps[0]
    for k in range(1, width + 1):
        x, y, z = cordic_step(x, y, z, k, steps[k])

    return ((z + 8) >> 4) % (1 << (width - 2))


@lru_cache(maxsize=None)
def block_angle(x, y, width=PHASE_W):
    """Raw block phase α of a window sum, in units of 2^-(W+2) turn."""
    steps = tables(width).steps

    # move into the right half plane
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (width + 3)
    x, y = x * 2, y * 2

    for k in range(width + 1):
        x, y, z = cordic_step(x, y, z, k, steps[k])

    return wrap((z + 8) >> 4, width)


# Lane front end and residual

def delta_center(freq, width=PHASE_W):
    return freq >> (NCO_W - width)


def fourth_power_difference(theta, theta_before, center, width=PHASE_W):
    """Δ of one lane, centred on four times the frequency estimate."""
    return center + wrap(theta - theta_before - center, width - 2)


def lane_phase(base, freq, lane):
    return (base + lane * freq) % (1 << NCO_W)


def phase_index(phase, width=PHASE_W):
    return phase >> (NCO_W - width)


def residual_index(theta, k, width=PHASE_W):
    return (theta - k + (1 << (width - 3))) % (1 << (width - 2))


def nco_rotate(i, q, c, s):
    """Symbol turned by minus the lane phase, 9 bits a component."""
    return wrap((i * c + q * s + 128) >> 8, 9), wrap((q * c - i * s + 128) >> 8, 9)


def block_rotate(i, q, c, s):
    """Buffered symbol turned by minus the block phase and sliced to 8 bits."""
    return sat8((i * c + q * s + 128) >> 8), sat8((q * c - i * s + 128) >> 8)


# Frequency loop

def measured_frequency(fsum, width=PHASE_W):
    if width <= 10:
        return fsum << (10 - width)
    return fsum >> (width - 10)


def loop_start(freq):
    return (freq << FRACTION_W) + (1 << (FRACTION_W - 1))


def loop_filter(accumulator, measured, gain):
    step = (loop_start(measured) - accumulator) >> gain
    return clamp(accumulator + step, FREQ_MIN << FRACTION_W, ((FREQ_MAX + 1) << FRACTION_W) - 1)


def loop_frequency(accumulator):
    return accumulator >> FRACTION_W


def nco_advance(psi, freq, valid):
    return (psi + 64 * freq) % (1 << NCO_W) if valid else psi


# Unwrap

def slip_threshold(slip_thr, width=PHASE_W):
    return slip_thr >> (14 - width)


def unwrap(positions, carried, threshold, width=PHASE_W):
    """Unwrap one cycle of eight (α, valid) positions.

    Returns the eight Φ, the eight slip flags and the carried (α, q) for the next cycle.
    """
    alpha_p, q_p = carried
    half = 1 << (width - 1)
    phases, slips = [], []
    for alpha, valid in positions:
        if not valid:
            phases.append(((q_p << width) + alpha_p) % (1 << (width + 2)))
            slips.append(False)
            continue
        d = alpha - alpha_p
        e = -1 if d >= half else (1 if d < -half else 0)
        q = (q_p + e) % 4
        phases.append(((q << width) + alpha) % (1 << (width + 2)))
        slips.append(half - threshold < abs(d) < half + threshold)
        alpha_p, q_p = alpha, q
    return phases, slips, (alpha_p, q_p)


# Word layout on eq_data and dm_data

def pack_word(symbols):
    value = 0
    for lane, (i, q) in enumerate(symbols):
        value |= (((i & 0xFF) << 8) | (q & 0xFF)) << (16 * lane)
    return value


def unpack_word(value):
    symbols = []
    for lane in range(WORD_LANES):
        field16 = (value >> (16 * lane)) & 0xFFFF
        symbols.append((wrap(field16 >> 8, 8), wrap(field16 & 0xFF, 8)))
    return symbols


# Cycle model

@dataclass
class Config:
    ctrl: int = 0x1
    gain: int = 0x4
    init_freq: int = 0x0
    slip_thr: int = 0x400

    @property
    def enable(self):
        return bool(self.ctrl & 1)

    @property
    def gain_shift(self):
        return self.gain & 0xF

    @property
    def initial_frequency(self):
        return sat_freq(wrap(self.init_freq & 0xFFFF, 16))


@dataclass
class Word:
    """A word of eq_data and what the pipeline computed for it."""
    line: int
    valid: bool
    symbols: list
    psi: int = 0
    freq: int = 0
    theta: list = None
    phase: list = None
    center: int = 0
    west: int = 0
    est_fsum: list = None
    block_sum: list = None
    rotated: list = None
    fsum: int = 0
    measured: int = 0
    window: list = None
    window_valid: list = None
    estimate: list = None
    block_phase: list = field(default_factory=lambda: [0] * COPIES)
    block_slip: list = field(default_factory=lambda: [False] * COPIES)
    slip: bool = False
    output: list = None


@dataclass
class Outputs:
    dm_valid: int = 0
    dm_slip: int = 0
    dm_symbols: list = None
    fexp_valid: int = 0
    fexp_freq: int = 0
    slip_count: int = 0

    @property
    def dm_data(self):
        return pack_word(self.dm_symbols) if self.dm_symbols else 0


class CarrierRecovery:
    """clk domain of cr_top, advanced one rising edge per call of ``step``."""

    def __init__(self, config=None, width=PHASE_W, trace=False):
        self.config = config or Config()
        self.width = width
        self.tables = tables(width)
        self.edge = 0
        self.rst_samples = {}
        self.words = {}
        self.trace = [] if trace else None

        # registers with reset
        self.psi = 0
        self.nco_freq = 0
        self.freq = 0
        self.accumulator = loop_start(0)
        self.wrap_theta = 0
        self.word_seen = False
        self.hold_count = 0
        self.held_before = True
        self.carried = (0, 0)
        self.slip_count = 0
        self.nco_freq_at = {}
        self.outputs = Outputs(dm_symbols=[(0, 0)] * WORD_LANES)

    def word(self, line):
        return self.words.get(line) or Word(line=line, valid=False,
                                            symbols=[(0, 0)] * WORD_LANES)

    def in_reset(self, edge):
        return self.rst_samples.get(edge - RESET_DELAY, 0) == 0

    # Stage 1: input register and NCO pair

    def stage_input(self, line, eq_valid, symbols, psi, nco_freq):
        word = Word(line=line, valid=bool(eq_valid), symbols=list(symbols),
                    psi=psi, freq=nco_freq)
        self.words[line] = word

    # Stage 4: lane angle and lane phase

    def stage_lane(self, word):
        word.theta = [lane_angle(i, q, self.width) for i, q in word.symbols]
        word.phase = []
        for copy in range(COPIES):
            base = (word.psi + LANES * copy * word.freq) % (1 << NCO_W)
            word.phase += [lane_phase(base, word.freq, i) for i in range(LANES)]

    # Stages 5 and 6: Δ sums, residual vectors, block sums, rotation products

    def stage_sums(self, word, center):
        tab = self.tables
        thetas = [word.west] + word.theta
        word.center = center
        deltas = [fourth_power_difference(thetas[lane + 1], thetas[lane], center, self.width)
                  for lane in range(WORD_LANES)]
        word.est_fsum = [wrap(sum(deltas[LANES * p:LANES * (p + 1)]), self.width + 2)
                         for p in range(COPIES)]

        vectors, rotated = [], []
        for (i, q), theta, phase in zip(word.symbols, word.theta, word.phase):
            k = phase_index(phase, self.width)
            m = residual_index(theta, k, self.width)
            vectors.append((tab.vector_x[m], tab.vector_y[m]))
            rotated.append(nco_rotate(i, q, tab.cos[k], tab.sin[k]))
        word.rotated = rotated

        word.block_sum = []
        for p in range(COPIES):
            block = vectors[LANES * p:LANES * (p + 1)]
            if word.valid:
                word.block_sum.append((wrap(sum(v[0] for v in block), 11),
                                       wrap(sum(v[1] for v in block), 11)))
            else:
                word.block_sum.append((0, 0))

    # Stage 8: sum of the partial sums

    def stage_fsum(self, word):
        word.fsum = wrap(sum(word.est_fsum), self.width + 5)
        word.measured = measured_frequency(word.fsum, self.width)

    # Stage 9: window sums

    def stage_window(self, word):
        before = self.word(word.line - 1)
        previous = before.block_sum or [(0, 0)] * COPIES
        sums = previous[-2:] + word.block_sum
        word.window, word.window_valid = [], []
        for p in range(COPIES):
            three = sums[p:p + 3]
            word.window.append((wrap(sum(s[0] for s in three), 13),
                                wrap(sum(s[1] for s in three), 13)))
            word.window_valid.append(before.valid if p == 0 else word.valid)

    # Stage 13: block CORDIC

    def stage_block_angle(self, word):
        word.estimate = [block_angle(x, y, self.width) for x, y in word.window]

    # Stages 15 and 16: unwrap, block 7 of the previous word first

    def stage_unwrap(self, word):
        before = self.word(word.line - 1)
        positions = list(zip(word.estimate, word.window_valid))
        threshold = slip_threshold(self.config.slip_thr & 0xFFFF, self.width)
        phases, slips, self.carried = unwrap(positions, self.carried, threshold, self.width)

        before.block_phase[COPIES - 1] = phases[0]
        before.block_slip[COPIES - 1] = slips[0]
        before.slip = any(before.block_slip)
        word.block_phase[:COPIES - 1] = phases[1:]
        word.block_slip[:COPIES - 1] = slips[1:]

    # Stages 17 to 21: block derotation and slicing

    def stage_output(self, word):
        tab = self.tables
        if not word.valid:
            return Outputs(dm_symbols=[(0, 0)] * WORD_LANES)
        symbols = []
        for p in range(COPIES):
            b = word.block_phase[p] >> 2
            for i, q in word.rotated[LANES * p:LANES * (p + 1)]:
                symbols.append(block_rotate(i, q, tab.cos[b], tab.sin[b]))
        word.output = symbols
        return Outputs(dm_valid=1, dm_slip=int(word.slip), dm_symbols=symbols)

    # One rising edge

    def step(self, rst_n, eq_valid, symbols):
        self.edge += 1
        t = self.edge
        self.rst_samples[t] = int(rst_n)
        reset = self.in_reset(t)
        config = self.config

        # update f from the valid word at stage 9, unless it is the first since reset
        held = self.hold_count < LOOP_HOLD_CYCLES or not config.enable
        loop_word = self.word(t - 9)
        if held:
            accumulator = loop_start(config.initial_frequency)
        elif loop_word.valid and self.word_seen:
            accumulator = loop_filter(self.accumulator, loop_word.measured, config.gain_shift)
        else:
            accumulator = self.accumulator
        freq = loop_frequency(accumulator)
        word_seen = self.word_seen or loop_word.valid

        # wrap register: lane 63's angle of the last valid word at stage 4
        wrap_word = self.word(t - 5)
        wrap_theta = wrap_word.theta[-1] if wrap_word.valid and wrap_word.theta else self.wrap_theta

        # advance the NCO after a valid word took its phase
        psi = nco_advance(self.psi, self.nco_freq, self.word(t - 2).valid)
        nco_freq = self.freq
        hold_count = min(self.hold_count + 1, LOOP_HOLD_CYCLES)
        fexp_freq = self.freq

        # count the words shown with dm_slip, saturating at full scale
        slip_count = min(self.slip_count + self.outputs.dm_slip, SLIP_COUNT_MAX)

        # run the feed-forward stages, oldest word first
        outputs = self.stage_output(self.word(t - LATENCY))
        if t - 15 in self.words:
            self.stage_unwrap(self.words[t - 15])
        if t - 13 in self.words:
            self.stage_block_angle(self.words[t - 13])
        if t - 9 in self.words:
            self.stage_window(self.words[t - 9])
        if t - 8 in self.words:
            self.stage_fsum(self.words[t - 8])
        if t - 6 in self.words:
            # Centre Δ on the copy's cor_nco_freq register as loaded at the edge before
            # stage 6, which holds f_n(t - 3) during the cycle that forms est_fsum.
            center = delta_center(self.nco_freq_at.get(t - 3, 0), self.width)
            self.stage_sums(self.words[t - 6], center)
        if t - 4 in self.words:
            self.stage_lane(self.words[t - 4])

        # clear every register with reset and every valid in flight
        if reset:
            psi = nco_freq = freq = hold_count = fexp_freq = slip_count = wrap_theta = 0
            word_seen = False
            accumulator = loop_start(0)
            self.carried = (0, 0)
            for line, word in self.words.items():
                if line >= t - LATENCY:
                    word.valid = False
                    word.window_valid = [False] * COPIES
            outputs = Outputs(dm_symbols=[(0, 0)] * WORD_LANES)
        if t - 4 in self.words:
            self.words[t - 4].west = wrap_theta
        self.stage_input(t - 1, eq_valid and not reset, symbols, psi, nco_freq)

        self.psi, self.nco_freq, self.freq, self.hold_count = psi, nco_freq, freq, hold_count
        self.accumulator, self.wrap_theta, self.word_seen = accumulator, wrap_theta, word_seen
        self.slip_count = slip_count
        self.nco_freq_at[t] = nco_freq
        # fexp_freq and fexp_valid show the update of f at the edge before, and whether it ran
        outputs.fexp_freq = fexp_freq
        outputs.fexp_valid = int(not self.held_before)
        outputs.slip_count = slip_count
        self.held_before = held or reset
        self.outputs = outputs
        self.retire(t)
        return outputs

    def retire(self, edge):
        self.nco_freq_at.pop(edge - 8, None)
        self.rst_samples.pop(edge - 8, None)
        old = edge - LATENCY - 2
        if old in self.words:
            word = self.words.pop(old)
            if self.trace is not None:
                self.trace.append(word)


def run(config, lines, width=PHASE_W, trace=False):
    """Outputs seen in each cycle for a list of (rst_n, eq_valid, symbols)."""
    model = CarrierRecovery(config, width, trace)
    seen = [model.outputs]
    for rst_n, eq_valid, symbols in lines[:-1]:
        seen.append(model.step(rst_n, eq_valid, symbols))
    if not trace:
        return seen
    model.trace += [model.words[line] for line in sorted(model.words)]
    return seen, model
