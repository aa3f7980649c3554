#!/usr/bin/env python3
"""Carrier-recovery test cases

Writes the input and expected output of every test case to tests/cases/ from the reference
model in model/cr_model.py. Run it from the repository root:

    python3 model/gen_cases.py [--out tests/cases] [--only NAME ...]

The sources are seeded, so a run gives the same files on any machine. The symbols are made
with Python's own random and math modules, and the model is integer only.

File format
-----------

``NAME.vec`` has one line per clk cycle with the fields
``rst_n eq_valid eq_data check dm_valid dm_slip dm_data fexp_valid fexp_freq`` in hexadecimal
(widths 1, 1, 256, 1, 1, 1, 256, 1 and 4 digits). The testbench drives the inputs of line j
just after rising edge j and compares the outputs just before edge j + 1 as check says:

* 1: every output equals the line.
* 2: the line is in the entry into a reset, whose timing the specification leaves open. Each
  group of outputs, ``dm_valid dm_slip dm_data`` and ``fexp_valid fexp_freq``, equals the line
  or shows the reset values (all zero). The line holds what the model gives without that
  reset, which is the word and the frequency still in the pipeline.
* 0: the outputs are not compared with the line.

On every line, whatever check says, dm_data must be zero and dm_slip low while dm_valid is
low.

``NAME.cfg`` holds ``CTRL GAIN INIT_FREQ SLIP_THR`` for the cases that do not run with the
reset values. These values are written over the ring while rst_n is low.

The first line of a ``.vec`` file starts with ``#`` and names the case and its generator. The
testbench skips it. Two other kinds of line may stand between the cycle lines:

* ``repeat K N``: the K cycle lines before it are played N more times, in order. The
  generator writes it only where those lines repeat exactly, inputs and expected outputs.
* ``read AA VVVVVVVV``: a ring read of register AA that must return VVVVVVVV, started with
  the next cycle line. The generator places reads of ``FREQ`` and ``SLIP_COUNT`` only where
  both hold still for STATUS_STILL lines before and after, so the age of the snapshot does
  not matter.

Every case starts with rst_n low for 16 lines, so rst_n is first sampled high at edge 17 and
the word on line 20 is the first that the block accepts. Checking starts at line 20. A case
with a .cfg file keeps eq_valid low up to line 289 and starts checking at line 280, because
the clk copies of the configuration are reloaded at an unknown time during the 256-cycle
loop hold, and the last held update of f (edge 276) is the first that must use them. A reset
pulse of 16 lines starting at line a marks lines a + 5 to a + 12 with check 2. Bubbles carry
random data.

Cases
-----

workload
    QPSK at radius 90 with an offset of 0.02 turn per symbol, Wiener phase noise of
    7e-4 turn per symbol (about 200 kHz of combined linewidth at 64 GBd) and Gaussian
    noise of 10 per component. eq_valid is high from line 16 to the end. The loop runs
    from line 277 and has settled by line 600, so lines 600 to the end are steady state.
clean
    QPSK points (±64, ±64) at zero offset and constant phase. Every valid word leaves
    unchanged, so dm_data equals eq_data 21 lines later.
offsets
    Clean QPSK in segments of constant offset, in the order 0.006, -0.006, -0.05, -0.1,
    -0.05, 0.05 and 0.1 turn per symbol, then 0.11 turn per symbol with noise of 12 per
    component, where the estimator needs its centre on 4f. Each step between segments is
    below 1/8 turn per symbol, so f follows without aliasing.
freq_step
    Clean QPSK at zero offset, so f is exactly 0, and a step to 0.02 turn per symbol that
    starts with the word on line 500 (STEP_LINE). From that word on, every symbol, lane 0
    included, is 0.02 turn ahead of the symbol before it. The first update of f that sees
    the step is at edge 509, fexp_freq changes on line 510, the lane phase register that
    carries it is loaded at edge 513 and is taken by the word on line 509, whose dm_data is
    on line 530. The loop delay is thus 513 - 500 = 13 cycles.
block_step
    Low-noise QPSK at zero offset with a phase step every 24 lines from line 60, placed at
    lane 8p + j of the word with p = 0 to 7 in turn and j drawn at random. The steps are
    +0.06, then -0.07, then +0.09 turn, eight of each, so the unwrapped phase crosses
    several quarter turns and each block position carries a step in each direction.
bubbles_0100, bubbles_0200
    ENABLE 0 with INIT_FREQ 0x0100 or 0x0200, so f is held at INIT_FREQ. The source has
    exactly that offset and advances its phase only with valid words, and the valid words
    come with bubbles of 1 and 20 cycles, single valid words between bubbles and
    alternating patterns. bubbles_0200 also holds two words that slip in block 7 and are
    followed by a bubble (1 cycle and 20 cycles), so the slip of block 7 is found in the
    bubble's cycle and must still mark the word before it.
reset_mid
    The workload source at 0.01 turn per symbol with two rst_n pulses of 16 lines at lines
    400 and 560, the second during the loop hold that follows the first. eq_valid stays
    high, so a valid word is on the line of the first accepted cycle after each pulse
    (lines 420 and 580), and the loop restarts from INIT_FREQ after each hold.
slip
    QPSK at zero offset with noise of 2 per component and phase steps of exactly 1/8 turn
    at block boundaries (lane 8B of a word, B = 0 to 7 in turn, the sign alternating every
    eight steps). A step of 1/8 turn is ambiguous by a quarter turn, so each one marks a
    word with dm_slip, and the step at B = 7 marks a slip in block 7 of a word that is
    followed by a valid word.
full_scale
    ENABLE 0 with INIT_FREQ 0xE010 (-8176). The source turns by -1/8 turn per symbol and
    uses full-scale points such as (127, 127), (-128, -128), (127, 0), (0, -128) and
    (100, 100), so the NCO turns diagonal points onto the axes and I_r or Q_r needs its
    ninth bit. The residual of 16 units per symbol makes the block phase turn the symbols
    back, so the ninth bit reaches the sliced output. A bubble follows every 49 words.
fast_loop
    GAIN 1 and INIT_FREQ 0x1800 with QPSK at 0.11 turn per symbol and noise of 20 per
    component. The loop starts from INIT_FREQ when the hold ends. The first valid word since
    reset (line 290) is skipped, because its lane 0 difference has no symbol before it, so f
    first changes at edge 300 with the word on line 291. f then
    moves by tens of units a cycle and Δ often lies near the edge of its range, so the
    outputs depend on the exact cycle whose f sets the centre of Δ.
freq_clamp
    INIT_FREQ 0x1E00 and QPSK at 0.13 turn per symbol with noise of 2 per component, above
    the pull-in range, so f climbs to 8191 and stays clamped there while the measured
    frequency lies beyond it. Steps to 0.03 and -0.07 turn per symbol follow, then -0.13,
    where f is clamped at -8192. FREQ and SLIP_COUNT are read at each clamp.
slip_count
    ENABLE 0 with INIT_FREQ 0xE000, so f is -8192, and symbols that turn by -1/8 turn per
    symbol. Every other word is turned by a further 1/8 turn, so each word after the first
    slips in block 0. The case plays 65,001 such words, a still stretch in which
    SLIP_COUNT is read as 65,000, 1,000 more, which take the count past 0xFFFF, and a still
    stretch in which it is read as 0xFFFF. Eight word patterns repeat, so most of the file is
    repeat lines.
pull_in_below, pull_in_above
    GAIN 8, the loop running from INIT_FREQ 0 or 0x0F00 (3840), and QPSK at radius 90 with
    noise of 2 per component at 0.03 turn per symbol (1966 units). f must pull in from below
    and from above and end within 2 units of 1966. A loop filter without fraction bits, which
    steps by (fm - f) >>> 8, stops up to 255 units short from below.
every_other
    The reset values of the registers (ENABLE 1, GAIN 4, INIT_FREQ 0) and eq_valid high on
    the even lines from line 16 on. The source at radius 90 with noise of 2 per component
    advances 0.01 turn per valid symbol (655 units), so f must be updated by isolated valid
    words, whose lane 0 difference spans the bubble before them, and end within 2 units of 655.
"""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from cr_model import (COPIES, FREQ_MAX, FREQ_MIN, LANES, LATENCY, WORD_LANES,  # noqa: E402
                      Config, pack_word, rounded, run)

RESET_LINES = 16
STATUS_STILL = 200
ADDR_FREQ = 0x05
ADDR_SLIP_COUNT = 0x06
FIRST_CHECKED = RESET_LINES + 4
ENTRY_FIRST = 5
ENTRY_LAST = 12
CONFIG_FIRST_CHECKED = RESET_LINES + 264
CONFIG_FIRST_VALID = 290
STEP_LINE = 500
SLIP_WORDS_BEFORE = 65001
SLIP_WORDS_AFTER = 1000
PULL_IN_OFFSET = 0.03
PULL_IN_LINES = 2500


def clip8(value):
    return max(-128, min(127, rounded(value)))


class Source:
    """QPSK stream whose carrier phase advances only with valid symbols."""

    def __init__(self, rng, radius=90.0, offset=0.0, linewidth=0.0, noise=0.0):
        self.rng = rng
        self.radius = radius
        self.offset = offset
        self.linewidth = linewidth
        self.noise = noise
        self.phase = 0.0

    def word(self, steps=None, extra=None):
        """64 symbols. ``steps`` maps a lane to a lasting phase step, ``extra`` gives a
        phase per block for this word only."""
        rng = self.rng
        symbols = []
        for lane in range(WORD_LANES):
            self.phase += self.offset
            if self.linewidth:
                self.phase += rng.gauss(0.0, self.linewidth)
            if steps and lane in steps:
                self.phase += steps[lane]
            angle = 0.125 + rng.randrange(4) / 4 + self.phase
            if extra:
                angle += extra[lane // LANES]
            i = self.radius * math.cos(2 * math.pi * angle)
            q = self.radius * math.sin(2 * math.pi * angle)
            if self.noise:
                i += rng.gauss(0.0, self.noise)
                q += rng.gauss(0.0, self.noise)
            symbols.append((clip8(i), clip8(q)))
        self.phase %= 1.0
        return symbols


class Case:
    def __init__(self, name, seed, config=None, period=0):
        self.name = name
        self.config = config
        self.period = period
        self.rng = random.Random(seed)
        self.lines = []
        self.unchecked = set()
        self.marks = {}
        self.reads = {}
        self.pulses = []
        self.entries = {}
        first_checked = CONFIG_FIRST_CHECKED if config else FIRST_CHECKED
        self.unchecked.update(range(first_checked))

    def __len__(self):
        return len(self.lines)

    def garbage(self):
        return [(self.rng.randrange(-128, 128), self.rng.randrange(-128, 128))
                for _ in range(WORD_LANES)]

    def add(self, rst_n, eq_valid, symbols):
        self.lines.append((rst_n, eq_valid, symbols))

    # hold reset at the start

    def start(self, source=None):
        """rst_n low for 16 lines, with traffic on eq_data if a source is given."""
        for _ in range(RESET_LINES):
            self.add(0, 0, [(0, 0)] * WORD_LANES)
        if self.config:
            self.idle(CONFIG_FIRST_VALID - len(self))
        elif source:
            self.traffic(source, FIRST_CHECKED - RESET_LINES)

    # add bubbles and valid words

    def idle(self, count):
        for _ in range(count):
            self.add(1, 0, self.garbage())

    def traffic(self, source, count, **word_options):
        for _ in range(count):
            self.add(1, 1, source.word(**word_options))

    def reset_pulse(self, source, length=RESET_LINES):
        """rst_n low for ``length`` lines while valid traffic continues."""
        start = len(self)
        for _ in range(length):
            self.add(0, 1, source.word())
        self.pulses.append((start, length))
        return start

    # run the model and write the files

    def simulate(self, trace=True):
        config = self.config or Config()
        if trace:
            self.expected, self.model = run(config, self.lines, trace=True)
            self.words = {word.line: word for word in self.model.trace}
        else:
            self.expected = run(config, self.lines)
        self.simulate_entries(config)

    def simulate_entries(self, config):
        """The outputs of the reset entry lines as the model gives them without that pulse."""
        for start, length in self.pulses:
            first, last = start + ENTRY_FIRST, start + ENTRY_LAST
            lines = list(self.lines[:last + 1])
            for j in range(start, min(start + length, len(lines))):
                rst_n, eq_valid, symbols = lines[j]
                lines[j] = (1, eq_valid, symbols)
            without = run(config, lines)
            assert without[:start + ENTRY_FIRST] == self.expected[:start + ENTRY_FIRST], start
            for j in range(first, last + 1):
                self.entries[j] = without[j]

    def read_status(self, line):
        """Ring reads of FREQ and SLIP_COUNT from ``line`` on, where both hold still."""
        span = self.expected[line - STATUS_STILL:line + STATUS_STILL]
        assert len(span) == 2 * STATUS_STILL, line
        freq, count = span[0].fexp_freq, span[0].slip_count
        assert all(out.fexp_freq == freq and out.slip_count == count for out in span), line
        self.reads[line] = [(ADDR_FREQ, freq & 0xFFFFFFFF), (ADDR_SLIP_COUNT, count)]
        return count

    def rows(self):
        rows = []
        for j, ((rst_n, eq_valid, symbols), out) in enumerate(zip(self.lines, self.expected)):
            check = 0 if j in self.unchecked else 1
            if j in self.entries and check:
                check, out = 2, self.entries[j]
            rows.append(f"{rst_n:x} {eq_valid:x} {pack_word(symbols):0256x} {check:x} "
                        f"{out.dm_valid:x} {out.dm_slip:x} {out.dm_data:0256x} "
                        f"{out.fexp_valid:x} {out.fexp_freq & 0xFFFF:04x}")
        return rows

    def compressed(self, rows):
        """Rows with read directives, and each run of whole periods that repeat the period
        before them replaced by one repeat directive."""
        k = self.period
        text = []
        j = 0

        def repeats(j):
            return (k and j >= k and j + k <= len(rows) and rows[j:j + k] == rows[j - k:j]
                    and not any(line in self.reads for line in range(j, j + k)))

        while j < len(rows):
            if repeats(j):
                count = 0
                while repeats(j):
                    count += 1
                    j += k
                text.append(f"repeat {k} {count}")
                continue
            for address, value in self.reads.get(j, []):
                text.append(f"read {address:02x} {value:08x}")
            text.append(rows[j])
            j += 1
        return text

    def write(self, folder):
        text = [f"# {self.name}: generated by model/gen_cases.py from model/cr_model.py, do not edit"]
        text += self.compressed(self.rows())
        (folder / f"{self.name}.vec").write_text("\n".join(text) + "\n")
        config_file = folder / f"{self.name}.cfg"
        if self.config:
            c = self.config
            config_file.write_text(f"{c.ctrl:08x} {c.gain:08x} {c.init_freq & 0xFFFF:08x} "
                                   f"{c.slip_thr:08x}\n")
        elif config_file.exists():
            config_file.unlink()

    def checks(self):
        """No valid lane is (0, 0), whose lane angle the text states two ways."""
        for j, (rst_n, eq_valid, symbols) in enumerate(self.lines):
            assert not (eq_valid and (0, 0) in symbols), f"{self.name}: (0, 0) on line {j}"


def output_lines(case):
    return [j for j, out in enumerate(case.expected) if out.dm_valid]


def steady_frequency(case, first, last):
    values = [case.expected[j].fexp_freq for j in range(first, last)]
    return sum(values) / len(values)


# case builders

def workload():
    case = Case("workload", 1)
    source = Source(case.rng, offset=0.02, linewidth=7e-4, noise=10.0)
    case.start(source)
    case.traffic(source, 1400 - len(case))
    case.simulate()
    measured = steady_frequency(case, 600, len(case)) / 65536
    assert abs(measured - 0.02) < 5e-4, measured
    return case


def clean():
    case = Case("clean", 2)
    source = Source(case.rng, radius=64 * math.sqrt(2))
    case.start(source)
    case.traffic(source, 400 - len(case))
    case.simulate()
    for j in output_lines(case):
        assert case.expected[j].dm_symbols == case.lines[j - LATENCY][2], j
    assert len(output_lines(case)) == 400 - FIRST_CHECKED - LATENCY
    return case


def offsets():
    case = Case("offsets", 3)
    source = Source(case.rng, offset=0.006)
    case.start(source)
    case.traffic(source, 370 - len(case))
    segments = [(-0.006, 0.0), (-0.05, 0.0), (-0.1, 0.0), (-0.05, 0.0), (0.05, 0.0),
                (0.1, 0.0)]
    ends = [(0.006, len(case))]
    for offset, noise in segments:
        source.offset, source.noise = offset, noise
        case.traffic(source, 170)
        ends.append((offset, len(case)))
    source.offset, source.noise = 0.11, 12.0
    case.traffic(source, 300)
    ends.append((0.11, len(case)))
    case.simulate()
    for offset, end in ends:
        measured = steady_frequency(case, end - 40, end) / 65536
        assert abs(measured - offset) < 3e-4, (offset, measured)
    return case


def freq_step():
    case = Case("freq_step", 4)
    source = Source(case.rng)
    case.start(source)
    case.traffic(source, STEP_LINE - len(case))
    source.offset = 0.02
    case.traffic(source, 700 - len(case))
    case.simulate()
    changed = [j for j, out in enumerate(case.expected) if out.fexp_freq != 0]
    assert changed[0] == STEP_LINE + 10, changed[:3]
    before = case.words[STEP_LINE + 8]
    after = case.words[STEP_LINE + 9]
    assert before.freq == 0 and after.freq != 0
    return case


def block_step():
    case = Case("block_step", 5)
    source = Source(case.rng, noise=4.0)
    case.start(source)
    case.traffic(source, 60 - len(case))
    for n, step in enumerate([0.06] * 8 + [-0.07] * 8 + [0.09] * 8):
        lane = LANES * (n % COPIES) + case.rng.randrange(LANES)
        case.traffic(source, 1, steps={lane: step})
        case.traffic(source, 23)
    case.traffic(source, 700 - len(case))
    case.simulate()
    return case


BUBBLE_PATTERN = [(1, 30), (0, 1), (1, 20), (0, 20), (1, 20), (0, 1), (1, 1), (0, 1),
                  (1, 1), (0, 20), (1, 1), (0, 1), (1, 10), (0, 1), (1, 2), (0, 1), (1, 2),
                  (0, 1), (1, 1), (0, 2), (1, 1), (0, 20), (1, 20), (0, 1), (1, 30)]


def bubble_traffic(case, source):
    for valid, count in BUBBLE_PATTERN:
        if valid:
            case.traffic(source, count)
        else:
            case.idle(count)


def block7_slip(case, source, bubbles):
    """Word whose blocks 6 and 7 sit 0.075 and 0.175 turn off, then a bubble.

    Windows 6 and 7 then point to 0 and to 1/2 turn in the fourth power, so α jumps by 1/8
    turn at block 7. The source continues 1/8 turn further on."""
    extra = [0.0] * 6 + [0.075, 0.175]
    case.add(1, 1, source.word(extra=extra))
    line = len(case) - 1
    case.idle(bubbles)
    source.phase += 0.125
    case.marks.setdefault("block7_slip", []).append(line)


def bubbles(init_freq, slip_events):
    name = f"bubbles_{init_freq:04x}"
    case = Case(name, 6 + init_freq, Config(ctrl=0, gain=4, init_freq=init_freq))
    source = Source(case.rng, offset=init_freq / 65536, noise=4.0)
    case.start()
    bubble_traffic(case, source)
    if slip_events:
        case.traffic(source, 20)
        block7_slip(case, source, 1)
        case.traffic(source, 20)
        block7_slip(case, source, 20)
        case.traffic(source, 20)
    bubble_traffic(case, source)
    case.simulate()
    for line in case.marks.get("block7_slip", []):
        word = case.words[line]
        assert word.valid and word.block_slip[COPIES - 1], line
        assert case.expected[line + LATENCY].dm_slip == 1
        assert not case.lines[line + 1][1]
    for j in output_lines(case):
        word = case.words[j - LATENCY]
        assert word.freq == case.config.initial_frequency
    return case


def reset_mid():
    case = Case("reset_mid", 7)
    source = Source(case.rng, offset=0.01, linewidth=7e-4, noise=8.0)
    case.start(source)
    case.traffic(source, 400 - len(case))
    first = case.reset_pulse(source)
    case.traffic(source, 560 - len(case))
    second = case.reset_pulse(source)
    case.traffic(source, 1000 - len(case))
    case.simulate()
    for pulse in (first, second):
        accepted = pulse + RESET_LINES + 4
        assert not case.words[accepted - 1].valid and case.words[accepted].valid
        assert case.expected[accepted + LATENCY].dm_valid == 1
    return case


def slip():
    case = Case("slip", 9)
    source = Source(case.rng, noise=1.0)
    case.start(source)
    case.traffic(source, 300 - len(case))
    for n in range(16):
        sign = 1 if n < 8 else -1
        case.traffic(source, 1, steps={LANES * (n % COPIES): sign * 0.125})
        case.traffic(source, 29)
    case.traffic(source, 800 - len(case))
    case.simulate()
    slips = [j for j, out in enumerate(case.expected) if out.dm_slip]
    block7 = [w.line for w in case.model.trace if w.valid and w.block_slip[COPIES - 1]]
    assert len(slips) >= 16, slips
    assert any(case.lines[line + 1][1] for line in block7), block7
    return case


def full_scale_word(rng, first_symbol):
    """Full-scale points that turn by -1/8 turn per symbol."""
    full = {1: 127, -1: -128}
    symbols = []
    for lane in range(WORD_LANES):
        octant = (1 + 2 * rng.randrange(4) - (first_symbol + lane)) % 8
        x = round(math.cos(math.pi * octant / 4))
        y = round(math.sin(math.pi * octant / 4))
        if rng.random() < 0.25:
            symbols.append((100 * x, 100 * y))
        else:
            symbols.append((full[x] if x else 0, full[y] if y else 0))
    return symbols


def full_scale():
    case = Case("full_scale", 9, Config(ctrl=0, gain=4, init_freq=0xE010))
    case.start()
    count = 0
    for n in range(300):
        if n % 50 == 49:
            case.idle(1)
            continue
        case.add(1, 1, full_scale_word(case.rng, count))
        count += WORD_LANES
    case.simulate()
    wide = 0
    for word in case.model.trace:
        if word.valid and word.output:
            for (i, q), (i_out, q_out) in zip(word.rotated, word.output):
                narrow = -128 <= i <= 127 and -128 <= q <= 127
                wide += not narrow and -127 < i_out < 127 and -127 < q_out < 127
    assert wide > 1000, wide
    return case


def fast_loop():
    case = Case("fast_loop", 10, Config(ctrl=1, gain=1, init_freq=0x1800))
    source = Source(case.rng, offset=0.11, noise=20.0)
    case.start()
    case.traffic(source, 600 - len(case))
    case.simulate()
    start = CONFIG_FIRST_VALID + 10
    assert case.expected[start].fexp_freq == 0x1800
    assert case.expected[start + 1].fexp_freq != 0x1800
    return case


def freq_clamp():
    case = Case("freq_clamp", 11, Config(ctrl=1, gain=4, init_freq=0x1E00))
    source = Source(case.rng, offset=0.13, noise=2.0)
    case.start()
    case.traffic(source, 1000 - len(case))
    high = len(case)
    for offset in (0.03, -0.07):
        source.offset = offset
        case.traffic(source, 170)
    source.offset = -0.13
    case.traffic(source, 700)
    case.simulate()

    # f rests on each clamp while the measured frequency lies beyond it
    for line, edge in ((high - 300, FREQ_MAX), (len(case) - 250, FREQ_MIN)):
        case.read_status(line)
        assert case.expected[line].fexp_freq == edge, (line, case.expected[line].fexp_freq)
        beyond = [w for w in case.model.trace if w.valid and line - 200 <= w.line < line
                  and (w.measured - edge) * edge >= 16 * abs(edge)]
        assert len(beyond) > 100, (edge, len(beyond))
    return case


def eighth_turn_word(quadrants, turned):
    """Symbols at -1/8 turn per symbol, the whole word turned by 1/8 turn if asked."""
    symbols = []
    for lane, quadrant in enumerate(quadrants):
        angle = 0.125 + quadrant / 4 - lane / 8 + (0.125 if turned else 0.0)
        symbols.append((clip8(90 * math.cos(2 * math.pi * angle)),
                        clip8(90 * math.sin(2 * math.pi * angle))))
    return symbols


def slip_count():
    case = Case("slip_count", 12, Config(ctrl=0, gain=4, init_freq=0xE000), period=8)
    quadrants = [[case.rng.randrange(4) for _ in range(WORD_LANES)] for _ in range(8)]
    still = [eighth_turn_word(q, False) for q in quadrants]
    alternating = [eighth_turn_word(q, n % 2 == 1) for n, q in enumerate(quadrants)]

    def words(pattern, count):
        for n in range(count):
            case.add(1, 1, pattern[n % 8])

    case.start()
    words(alternating, SLIP_WORDS_BEFORE)
    words(still, 2 * STATUS_STILL + 100)
    first_read = len(case) - STATUS_STILL - 50
    words(alternating, SLIP_WORDS_AFTER)
    words(still, 2 * STATUS_STILL + 100)
    second_read = len(case) - STATUS_STILL - 50
    case.simulate(trace=False)

    # the count is exact before it saturates and stays at full scale after
    slips = sum(out.dm_slip for out in case.expected)
    assert case.read_status(first_read) == SLIP_WORDS_BEFORE - 1
    assert case.read_status(second_read) == 0xFFFF
    assert slips >= 0xFFFF + 400, slips
    return case


def pull_in(name, seed, init_freq):
    case = Case(name, seed, Config(ctrl=1, gain=8, init_freq=init_freq))
    source = Source(case.rng, offset=PULL_IN_OFFSET, noise=2.0)
    case.start()
    case.traffic(source, PULL_IN_LINES - len(case))
    case.simulate()

    # f ends within 2 units of the offset, after starting on the given side of it
    target = PULL_IN_OFFSET * 65536
    first = case.expected[CONFIG_FIRST_VALID].fexp_freq
    assert (first - target) * (init_freq - target) > 0, first
    settled = steady_frequency(case, len(case) - 200, len(case))
    assert abs(settled - target) < 2, settled
    return case


def every_other():
    case = Case("every_other", 14)
    source = Source(case.rng, offset=0.01, noise=2.0)
    case.start()
    while len(case) < 900:
        case.traffic(source, 1)
        case.idle(1)
    case.simulate()

    # isolated valid words move f to the offset
    settled = steady_frequency(case, len(case) - 200, len(case))
    assert abs(settled - 0.01 * 65536) < 2, settled
    assert not any(case.lines[j][1] and case.lines[j + 1][1] for j in range(len(case) - 1))
    return case


BUILDERS = {
    "workload": workload,
    "clean": clean,
    "offsets": offsets,
    "freq_step": freq_step,
    "block_step": block_step,
    "bubbles_0100": lambda: bubbles(0x0100, False),
    "bubbles_0200": lambda: bubbles(0x0200, True),
    "reset_mid": reset_mid,
    "slip": slip,
    "full_scale": full_scale,
    "fast_loop": fast_loop,
    "freq_clamp": freq_clamp,
    "slip_count": slip_count,
    "pull_in_below": lambda: pull_in("pull_in_below", 15, 0),
    "pull_in_above": lambda: pull_in("pull_in_above", 16, 0x0F00),
    "every_other": every_other,
}


def main():
    parser = argparse.ArgumentParser(description="Write the carrier-recovery test cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*", choices=sorted(BUILDERS))
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    total = 0
    for name in args.only or BUILDERS:
        case = BUILDERS[name]()
        case.checks()
        case.write(folder)
        slips = sum(out.dm_slip for out in case.expected)
        valid = sum(out.dm_valid for out in case.expected)
        print(f"gen_cases: {name}: {len(case)} lines, {valid} output words, {slips} with slip")
        total += len(case)
    print(f"gen_cases: {total} lines in {folder}")


if __name__ == "__main__":
    main()
