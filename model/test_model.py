"""Carrier-recovery model tests

Run from the repository root with ``python3 -m pytest model/test_model.py -q``. The last
test writes every case again into a temporary folder and compares it with tests/cases.
"""

import math
import pathlib
import random
import re
import sys

import pytest

MODEL = pathlib.Path(__file__).resolve().parent
ROOT = MODEL.parent
sys.path.insert(0, str(MODEL))

import cr_model as m  # noqa: E402
import gen_cases as g  # noqa: E402

WIDTHS = range(8, 13)
ZERO_WORD = [(0, 0)] * m.WORD_LANES


def qpsk_lines(count, offset=0.0, noise=0.0, seed=1, radius=90.0):
    """Reset for 16 lines, then ``count`` valid words from a seeded source."""
    rng = random.Random(seed)
    source = g.Source(rng, radius=radius, offset=offset, noise=noise)
    lines = [(0, 0, ZERO_WORD)] * g.RESET_LINES
    lines += [(1, 1, source.word()) for _ in range(count)]
    return lines


def settled_frequency(seen, first):
    values = [out.fexp_freq for out in seen[first:]]
    return sum(values) / len(values)


# Parameters and tables

def package_values(path):
    text = path.read_text()
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;", text)}


def test_package_parameters_match_model():
    values = package_values(ROOT / "rtl" / "cr_pkg.sv")
    expected = {"PHASE_W": m.PHASE_W, "NCO_W": m.NCO_W, "LANES": m.LANES,
                "COPIES": m.COPIES, "LATENCY": m.LATENCY, "BUFFER_DELAY": m.BUFFER_DELAY,
                "LOOP_HOLD_CYCLES": m.LOOP_HOLD_CYCLES, "FREQ_MAX": m.FREQ_MAX,
                "FREQ_MIN": m.FREQ_MIN}
    for name, value in expected.items():
        assert values.get(name) == value, name


def case_table(text, name):
    body = re.search(rf"function automatic logic \[\d+:0\] {name}\(.*?endfunction", text, re.S)
    assert body, name
    entries = re.findall(r"(\d+)'d(\d+): \w+ = \d+'d(\d+);", body.group(0))
    return {int(index): int(value) for _, index, value in entries}


def test_table_package_matches_formulas():
    text = (ROOT / "rtl" / "cr_tables_pkg.sv").read_text()
    width = int(re.search(r"TABLE_PHASE_W = (\d+);", text).group(1))
    assert width == m.PHASE_W
    tab = m.tables(width)
    octant = 1 << (width - 3)
    vector_octant = 1 << (width - 5)
    assert case_table(text, "rotation_cos") == {k: tab.cos[k] for k in range(octant + 1)}
    assert case_table(text, "rotation_sin") == {k: tab.sin[k] for k in range(octant + 1)}
    assert case_table(text, "vector_cos") == {k: tab.vector_x[k] for k in range(vector_octant + 1)}
    assert case_table(text, "vector_sin") == {k: tab.vector_y[k] for k in range(vector_octant + 1)}
    assert case_table(text, "cordic_step") == dict(enumerate(tab.steps))


def octant_symmetric(cos, sin):
    """Whole table equals its first octant mirrored and turned."""
    size = len(cos)
    quarter, eighth = size // 4, size // 8
    for k in range(size):
        turn, rest = divmod(k, quarter)
        c, s = (cos[rest], sin[rest]) if rest <= eighth else (sin[quarter - rest], cos[quarter - rest])
        for _ in range(turn):
            c, s = -s, c
        if (c, s) != (cos[k], sin[k]):
            return False
    return True


@pytest.mark.parametrize("width", WIDTHS)
def test_tables_follow_octant_symmetry(width):
    tab = m.tables(width)
    assert octant_symmetric(tab.cos, tab.sin)
    assert octant_symmetric(tab.vector_x, tab.vector_y)
    assert max(map(abs, tab.cos + tab.sin)) == 256
    assert tab.vector_x[0] == 127 and tab.vector_y[0] == 0


# CORDIC angles

def circular_error(value, exact, modulus):
    return (value - exact + modulus / 2) % modulus - modulus / 2


@pytest.mark.parametrize("width", (8, 10))
def test_lane_angle_within_one_unit(width):
    quarter = 1 << (width - 2)
    worst = 0.0
    for i in range(-128, 128):
        for q in range(-128, 128):
            if i * i + q * q < 64 * 64:
                continue
            exact = math.atan2(q, i) / (2 * math.pi) * (1 << width)
            worst = max(worst, abs(circular_error(m.lane_angle(i, q, width), exact, quarter)))
    print(f"lane angle: worst error {worst:.3f} unit")
    assert worst <= 1.0


def test_lane_angle_of_diagonal_points():
    for a in range(1, 129):
        for i, q in ((a, a), (-a, -a), (a, -a), (-a, a)):
            if max(i, q) <= 127:
                assert m.lane_angle(i, q) == 1 << (m.PHASE_W - 3), (i, q)


def test_lane_angle_of_origin():
    assert m.lane_angle(0, 0) == 7


@pytest.mark.parametrize("width", WIDTHS)
def test_block_angle_of_axis_windows(width):
    for k in range(1, 25):
        assert m.block_angle(127 * k, 0, width) == 0


def test_block_angle_accuracy():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(20000):
        radius, angle = rng.uniform(127, 3048), rng.uniform(-math.pi, math.pi)
        x, y = round(radius * math.cos(angle)), round(radius * math.sin(angle))
        exact = math.atan2(y, x) / (2 * math.pi) * (1 << m.PHASE_W)
        worst = max(worst, abs(circular_error(m.block_angle(x, y), exact, 1 << m.PHASE_W)))
    print(f"block angle: worst error {worst:.3f} unit of 2^-W turn")
    assert worst < 3.0


# Small steps

def test_fourth_power_difference_is_centred():
    turn = 1 << (m.PHASE_W - 2)
    half = turn // 2
    for center in (-half, -half // 2, 0, half // 2, half - 1):
        for a in range(0, turn, 7):
            for b in range(0, turn, 11):
                delta = m.fourth_power_difference(a, b, center)
                assert (delta - (a - b)) % turn == 0
                assert center - half <= delta < center + half


def test_nco_rotation_keeps_ninth_bit():
    tab = m.tables()
    eighth = 1 << (m.PHASE_W - 3)
    assert m.nco_rotate(127, 127, tab.cos[eighth], tab.sin[eighth]) == (180, 0)
    assert m.nco_rotate(-128, -128, tab.cos[eighth], tab.sin[eighth]) == (-181, 0)
    assert m.block_rotate(180, 0, tab.cos[0], tab.sin[0]) == (127, 0)


def test_unwrap_counts_quarter_turns_and_skips():
    width, half = 10, 512
    positions = [(500, True), (-500, True), (0, False), (-100, True),
                 (400, True), (-300, True), (0, False), (300, True)]
    phases, slips, carried = m.unwrap(positions, (0, 0), 64, width)
    assert phases == [500, 524, 524, 924, 1424, 1748, 1748, 1324]
    assert slips == [True, False, False, False, True, False, False, False]
    assert carried == (300, 1)

    # edges of the count and of the slip window
    assert m.unwrap([(half - 1, True)], (-1, 0), 0, width)[2] == (half - 1, 3)
    assert m.unwrap([(-half, True)], (0, 0), 0, width)[2] == (-half, 0)
    assert not any(m.unwrap([(half - 64, True)], (0, 0), 64, width)[1])
    assert all(m.unwrap([(half - 63, True)], (0, 0), 64, width)[1])


def test_unwrap_keeps_state_when_nothing_is_valid():
    positions = [(123, False)] * 8
    phases, slips, carried = m.unwrap(positions, (-7, 3), 64, 10)
    assert carried == (-7, 3)
    assert phases == [(3 * 1024 - 7) % 4096] * 8
    assert not any(slips)


# Whole model

def test_clean_qpsk_passes_unchanged():
    lines = qpsk_lines(340, radius=64 * math.sqrt(2))
    seen = m.run(m.Config(), lines)
    checked = 0
    for j, out in enumerate(seen):
        if out.dm_valid:
            assert out.dm_symbols == lines[j - m.LATENCY][2], j
            checked += 1
    print(f"clean: {checked} words unchanged")
    assert checked == len(lines) - g.FIRST_CHECKED - m.LATENCY
    assert all(out.fexp_freq == 0 for out in seen)


def test_reset_timing_and_latency():
    lines = qpsk_lines(320)
    seen = m.run(m.Config(), lines)
    first_high_edge = g.RESET_LINES + 1
    first_output = first_high_edge + 3 + m.LATENCY
    assert [out.dm_valid for out in seen[first_output - 1:first_output + 1]] == [0, 1]
    rises = [j for j in range(1, len(seen)) if seen[j].fexp_valid and not seen[j - 1].fexp_valid]
    # the first running update is at edge r + 260, and fexp_valid shows it after edge r + 261
    assert rises == [first_high_edge + 5 + m.LOOP_HOLD_CYCLES]


def test_reset_pulse_of_sixteen_cycles():
    lines = qpsk_lines(400, offset=0.01)
    start = 200
    for j in range(start, start + 16):
        lines[j] = (0,) + lines[j][1:]
    seen, model = m.run(m.Config(), lines, trace=True)
    words = {word.line: word for word in model.trace}
    accepted = start + 16 + 4
    assert not words[accepted - 1].valid and words[accepted].valid
    assert all(out.dm_valid == 0 for out in seen[start + 5:accepted + m.LATENCY])
    assert seen[accepted + m.LATENCY].dm_valid == 1
    assert words[accepted].psi == 0 and words[accepted].freq == 0


@pytest.mark.parametrize("offset", [0.006, -0.05, 0.1])
def test_loop_settles_at_constant_offset(offset):
    seen = m.run(m.Config(), qpsk_lines(700, offset=offset))
    target = offset * 65536
    measured = settled_frequency(seen, 600)
    print(f"offset {offset}: f settles at {measured:.1f}, target {target:.1f}")
    assert abs(measured - target) < 20
    assert all(out.fexp_valid for out in seen[600:])
    assert not any(out.dm_slip for out in seen[600:])


def test_loop_delay_is_thirteen_cycles():
    base = qpsk_lines(420)
    step_line = 380
    rng = random.Random(5)
    source = g.Source(rng, offset=0.02)
    stepped = base[:step_line] + [(1, 1, source.word()) for _ in base[step_line:]]
    runs = []
    for lines in (base, stepped):
        _, model = m.run(m.Config(), lines, trace=True)
        runs.append({word.line: word for word in model.trace})
    differing = [line for line in range(step_line, len(base) - 30)
                 if runs[0][line].phase != runs[1][line].phase]
    first = differing[0]
    lane_phase_edge = first + 4
    print(f"loop delay: step on line {step_line}, first lane phase change taken "
          f"by line {first} at edge {lane_phase_edge}")
    assert first == step_line + 9
    assert lane_phase_edge - step_line == 13


def test_no_bias_near_pull_in_edge(monkeypatch):
    offset = 0.11
    lines = qpsk_lines(900, offset=offset, noise=12.0, seed=4)
    centred = settled_frequency(m.run(m.Config(), lines), 500)
    monkeypatch.setattr(m, "delta_center", lambda freq, width=m.PHASE_W: 0)
    uncentred = settled_frequency(m.run(m.Config(), lines), 500)
    target = offset * 65536
    print(f"offset {offset} with noise: centred {centred:.1f}, "
          f"centred on zero {uncentred:.1f}, target {target:.1f}")
    assert abs(centred - target) < 20
    assert abs(uncentred - target) > 1000


def test_bubbles_keep_nco_phase_steps():
    config = m.Config(ctrl=0, gain=4, init_freq=0x0100)
    lines = [(0, 0, ZERO_WORD)] * g.RESET_LINES + [(1, 0, ZERO_WORD)] * 274
    pattern = [1, 0, 1] + [0] * 20 + [1, 1, 0, 1, 0, 0, 1] + [1] * 5
    source = g.Source(random.Random(6), offset=1 / 256)
    lines += [(1, valid, source.word() if valid else ZERO_WORD) for valid in pattern]
    lines += [(1, 1, source.word())] * 30
    _, model = m.run(config, lines, trace=True)
    valid = [word for word in model.trace if word.valid]
    steps = {(b.psi - a.psi) % 65536 for a, b in zip(valid, valid[1:])}
    assert steps == {64 * 0x0100}
    assert valid[0].psi == 0


def test_cases_are_current(tmp_path):
    committed = ROOT / "tests" / "cases"
    assert committed.is_dir(), "tests/cases is missing"
    for name, build in g.BUILDERS.items():
        case = build()
        case.checks()
        case.write(tmp_path)
        for suffix in (".vec", ".cfg"):
            fresh, kept = tmp_path / (name + suffix), committed / (name + suffix)
            assert fresh.exists() == kept.exists(), kept
            if fresh.exists():
                assert fresh.read_bytes() == kept.read_bytes(), kept
        print(f"case {name}: {len(case)} lines match")
    generated = {".vec", ".cfg"}
    assert sorted(p.name for p in committed.iterdir() if p.suffix in generated) == sorted(p.name for p in tmp_path.iterdir())
