# ============================================================================
# test_tcpr_model.py: unit tests of the Tramore-CPR reference model
# ============================================================================

import cmath
import math
import random

import pytest

from model import tcpr_model as model
from model.tcpr_model import (
    COSINE, Config, QUARTER_WAVE, SINE, decide, derotate, derotation_phase,
    energy, evm_index, frame_of, pilot_amplitude, power, residual_phase, rnd,
    sat, signed, simulate, soft_weight, solve, trunc_div, wrap10)


# ============================================================================
# Stimulus
# ============================================================================

QAM_LEVELS = (-3, -1, 1, 3)


def pack(points):
    word = 0
    for lane, (i, q) in enumerate(points):
        word |= ((i & 0xFF) | (q & 0xFF) << 8) << (16 * lane)
    return word


def quantize(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def make_stream(blocks, gain=1.0, theta=0.0, kappa=0, drift=0.0,
                pilot_offset=0, pilot_spacing=32, all_pilots=False,
                corners_only=False, seed=1, taps=9):
    """Beats of 16QAM data and QPSK pilots on the phase model.

    theta and drift are in turns (drift per symbol), kappa in 2^-20 turn per
    energy step. The energy that sets the nonlinear phase is taken from the
    unrotated symbols with the default window.
    """
    rng = random.Random(seed)
    count = 32 * blocks
    half = (taps - 1) // 2
    weights = Config.default(taps).weights
    levels = (-3, 3) if corners_only else QAM_LEVELS
    pilots = []
    ideal = []
    for k in range(count):
        is_pilot = all_pilots or (k - pilot_offset) % pilot_spacing == 0
        choices = (-3, 3) if is_pilot else levels
        ideal.append(complex(rng.choice(choices), rng.choice(choices)) * 32 * gain)
        pilots.append(is_pilot)

    powers = [0] * half
    powers += [power(quantize(x.real), quantize(x.imag), 8) for x in ideal]
    powers += [0] * half
    beats = []
    for n in range(count // 4):
        points = []
        flags = 0
        for lane in range(4):
            k = 4 * n + lane
            nrg = energy(powers[k:k + 2 * half + 1], weights)
            turns = theta + kappa * (nrg - 64) / 2 ** 20 + drift * k
            x = ideal[k] * cmath.exp(2j * math.pi * turns)
            points.append((quantize(x.real), quantize(x.imag)))
            flags |= pilots[k] << lane
        beats.append((1, pack(points), flags))
    return beats


IDLE = (0, 0, 0)


# ============================================================================
# Narrowing and tables
# ============================================================================

def test_narrowing():
    assert rnd(5, 1) == 3
    assert rnd(-5, 1) == -2
    assert rnd(-6, 1) == -3
    assert rnd(383, 8) == 1
    assert rnd(384, 8) == 2
    assert rnd(-384, 8) == -1
    assert rnd(25, 0) == 25
    assert sat(200, -128, 127) == 127
    assert sat(-129, -128, 127) == -128
    assert wrap10(511) == 511
    assert wrap10(512) == -512
    assert wrap10(-513) == 511
    assert wrap10(1024 + 7) == 7
    assert trunc_div(-7, 2) == -3
    assert trunc_div(7, -2) == -3
    assert trunc_div(-7, -2) == 3
    assert signed(0xFFFFFFF6, 32) == -10
    assert signed(0x7FFF, 16) == 32767


def test_sine_table():
    for i in range(257):
        exact = 256 * math.sin(2 * math.pi * i / 1024)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6
    assert QUARTER_WAVE[0] == 0
    assert QUARTER_WAVE[128] == 181
    assert QUARTER_WAVE[256] == 256
    assert all(a <= b for a, b in zip(QUARTER_WAVE, QUARTER_WAVE[1:]))

    assert (SINE[0], COSINE[0]) == (0, 256)
    assert (SINE[256], COSINE[256]) == (256, 0)
    assert (SINE[512], COSINE[512]) == (0, -256)
    assert (SINE[768], COSINE[768]) == (-256, 0)
    assert (SINE[300], COSINE[300]) == (QUARTER_WAVE[212], -QUARTER_WAVE[44])
    for m in range(1024):
        assert SINE[m] == COSINE[(m - 256) % 1024]
        assert SINE[m] == -SINE[(-m) % 1024]


def test_derotation():
    assert derotation_phase(0x8000, 0, 10) == 512
    assert derotation_phase(0, -16, 65) == 0
    assert derotation_phase(0x0020, 0, 0) == 1
    assert derotation_phase(0x001F, 0, 0) == 0
    assert derotation_phase(0, 1000, 0) == 962
    assert derotate(96, 0, 256) == (0, -96)
    assert derotate(0, 96, 256) == (96, 0)
    assert derotate(-128, -128, 128) == (-128, 0)
    assert derotate(40, -20, 0) == (40, -20)
    assert derotate(100, 0, 85) == (87, -50)


def test_power_and_energy():
    assert power(-128, -128, 8) == 127
    assert power(96, 96, 8) == 72
    assert power(96, 32, 8) == 40
    assert power(32, 32, 8) == 8
    assert power(3, 4, 0) == 25
    assert power(3, 4, 1) == 13
    assert power(127, 127, 15) == 1

    weights = Config.default(9).weights
    assert energy([40] * 9, weights) == 40
    assert energy([0, 0, 0, 0, 72, 0, 0, 0, 0], weights) == 18
    assert energy([0, 0, 0, 72, 0, 0, 0, 0, 0], weights) == 7
    assert energy([127] * 9, [63] * 5) == 127


# ============================================================================
# Slicer, phase detector, soft weight
# ============================================================================

def test_slicer_decisions():
    cases = {-128: -3, -65: -3, -64: -1, -1: -1, 0: 1, 63: 1, 64: 3, 127: 3}
    for value, expected in cases.items():
        assert decide(value, 0) == expected
    assert decide(0, 1) == 3
    assert decide(-1, 1) == -3
    assert decide(20, 1) == 3


def test_phase_detector():
    assert residual_phase(32, 32, 1, 1) == 0
    assert residual_phase(32, 40, 1, 1) == 20
    assert residual_phase(40, 32, 1, 1) == -20
    assert residual_phase(96, 40, 3, 1) == 12
    assert residual_phase(90, 100, 3, 3) == 8
    assert residual_phase(-128, 127, 1, 1) == 511
    assert residual_phase(127, -128, 1, 1) == -512


def test_evm_index():
    assert evm_index(32, 32, 1, 1) == 0
    assert evm_index(33, 32, 1, 1) == 1
    assert evm_index(35, 30, 1, 1) == 3
    assert evm_index(-90, 100, -3, 3) == 5
    assert evm_index(127, -128, 3, -3) == 31
    assert evm_index(0, 0, 3, 3) == 31


def test_pilot_amplitude():
    assert pilot_amplitude(96, 96) == 136
    assert pilot_amplitude(-96, 96) == 136
    assert pilot_amplitude(127, 127) == 180
    assert pilot_amplitude(-128, -128) == 181
    assert pilot_amplitude(0, 1) == 1


def test_soft_weight():
    table = Config.default().table
    assert soft_weight(1, 0, 0, table, 0) == 63
    assert soft_weight(1, 0, 5, table, 0) == 53
    assert soft_weight(1, 0, 31, table, 0) == 1
    assert soft_weight(1, 1, 31, table, 0) == 63
    assert soft_weight(0, 1, 0, table, 0) == 0
    assert soft_weight(1, 1, 0, table, 256) == 63
    assert soft_weight(1, 1, 0, table, -256) == 63
    assert soft_weight(1, 1, 0, table, 257) == 0
    assert soft_weight(1, 0, 0, table, -257) == 0


# ============================================================================
# Configuration
# ============================================================================

def test_default_config():
    assert Config.default(5).weights == [40, 6, 6]
    assert Config.default(9).weights == [16, 6, 6, 6, 6]
    assert Config.default(11).weights == [4, 6, 6, 6, 6, 6]
    assert Config.default(13).weights == [0, 6, 6, 6, 6, 6, 6]
    default = Config.default()
    assert (default.scale, default.spacing) == (8, 32)
    assert default.table[0] == 63 and default.table[31] == 1
    assert Config(0, 2, [0] * 5, [0] * 32).fields(9)[1] == 4
    with pytest.raises(ValueError):
        default.fields(11)


# ============================================================================
# Solver
# ============================================================================

def test_solver_regular():
    # e = 5 + c on two symbols: theta 5 steps, kappa 1 step per energy step
    snapshot = (2, 10, 100, 20, 150, 0, 0)
    assert solve(snapshot, 0, (0, 0, 0), 0) == (320, 1024, 0)
    assert solve(snapshot, 1023, (0, 0, 0), 0) == ((1023 * 64 + 320) & 0xFFFF, 1024, 0)

    # Quotients truncate toward zero
    snapshot = (2, 3, 9, -11 & 0xFFFFFFFF, -18 & 0xFFFFFFFF, 0, 0)
    assert solve(snapshot, 0, (0, 0, 0), 0) == ((-320) & 0xFFFF, -341, 0)

    # kappa saturates
    snapshot = (2, 1, 1, 100, 100, 0, 0)
    assert solve(snapshot, 0, (7, 7, 7), 0) == (0, 32767, 7)


def test_solver_special_cases():
    # Empty window keeps theta and kappa
    assert solve((0, 0, 0, 0, 0, 1, 136), 5, (1000, -300, 77), 55) == (1000, -300, 34816)

    # Constant energy: kappa kept, theta with the held kappa's share removed
    snapshot = (630, -12600 & 0xFFFFFFFF, 252000, 6300, -126000 & 0xFFFFFFFF, 0, 0)
    theta, kappa, gain = solve(snapshot, 3, (9, -77, 500), 400)
    assert (theta, gain) == (3 * 64 + 1140, 500)
    assert kappa == (400 if model.KEPT_KAPPA_SOURCE == "held" else -77)

    # Offset saturates in the constant energy case
    snapshot = (1, 0, 0, 600, 0, 0, 0)
    assert solve(snapshot, 0, (0, 0, 0), 0)[0] == 32767

    # Gain
    assert solve((0,) * 5 + (32, 136 * 32 + 5), 0, (0, 0, 0), 0)[2] == 34856
    assert solve((0,) * 5 + (1, 300), 0, (0, 0, 0), 0)[2] == 65535
    assert solve((0,) * 5 + (0, 0), 0, (0, 0, 123), 0)[2] == 123


# ============================================================================
# Whole slice
# ============================================================================

def block_configs(count, loads, taps=9):
    current = Config.default(taps)
    configs = []
    for b in range(count):
        current = loads.get(b, current)
        configs.append(current)
    return configs


def unpack(data, lane):
    i = (data >> (16 * lane)) & 0xFF
    q = (data >> (16 * lane + 8)) & 0xFF
    return i - 256 * (i >> 7), q - 256 * (q >> 7)


def coefficient(result, j):
    if j < 0:
        return model.RESET_COEFFICIENTS
    theta, kappa, gain = result.fits[j]
    return theta, signed(kappa, 16), gain


def random_beats(count, seed):
    rng = random.Random(seed)
    beats = []
    for n in range(count):
        valid = rng.random() > 0.1
        beats.append((int(valid), rng.getrandbits(64), rng.getrandbits(4) & rng.getrandbits(4)))
    return beats


@pytest.mark.parametrize("taps", (5, 9, 13))
def test_trace_matches_pieces(taps):
    """Every traced value of a random stream with loads, from the pieces."""
    half = (taps - 1) // 2
    beats = random_beats(8 * 60, 3) + make_stream(20, theta=0.1, kappa=800, taps=taps)
    loads = {10: Config(6, 32, [20, 10, 4, 2, 5, 3, 1][:half + 1], list(range(32))),
             40: Config(9, 7, Config.default(taps).weights, [60 - i for i in range(32)])}
    result = simulate(beats, loads, taps=taps, trace=True)
    configs = block_configs(len(beats) // 8, loads, taps)

    symbols = []
    for n, (valid, data, pilot) in enumerate(beats):
        for lane in range(4):
            i, q = unpack(data, lane) if valid else (0, 0)
            symbols.append((i, q, (pilot >> lane) & 1 if valid else 0, valid))
    powers = [0] * half
    for k, (i, q, _, _) in enumerate(symbols):
        powers.append(power(i, q, configs[k // 32].scale))
    powers += [0] * half

    for k, (i, q, pilot, valid) in enumerate(symbols):
        b = k // 32
        config = configs[b]
        nrg = energy(powers[k:k + taps], config.weights)
        theta, kappa, _ = coefficient(result, b - 8)
        m = derotation_phase(theta, kappa, nrg)
        x, y = derotate(i, q, m)
        decision_i, decision_q = decide(x, pilot), decide(y, pilot)
        r = residual_phase(x, y, decision_i, decision_q)
        ph = (m + r) % 1024
        e = wrap10(ph - result.frames[b])
        index = evm_index(x, y, decision_i, decision_q)
        s = soft_weight(valid, pilot, index, config.table, e)
        a = pilot_amplitude(x, y)
        assert result.trace[k] == (nrg, m, r, ph, e, s, a, nrg - 64), k


def window_sums(result, b):
    """Seven sums of the window at the end of block b, from the trace."""
    cumulative = []
    total = 0
    previous = 0
    for frame in result.frames:
        total += wrap10(frame - previous)
        previous = frame
        cumulative.append(total)

    sums = [0] * 7
    last = 8 * b + 7
    for n in range(max(0, last - 255), last + 1):
        moved = cumulative[b] - cumulative[n // 8]
        for k in range(4 * n, 4 * n + 4):
            _, _, _, _, e, s, a, c = result.trace[k]
            e -= moved
            sums[0] += s
            sums[1] += s * c
            sums[2] += s * c * c
            sums[3] += s * e
            sums[4] += s * c * e
    return sums


def test_window_sums_and_frame_correction():
    """Snapshots against the window recomputed in the current frame."""
    beats = make_stream(120, gain=1.1, theta=0.3, kappa=300, drift=3e-5, seed=5)
    result = simulate(beats, trace=True)
    moves = [wrap10(f - p) for p, f in zip([0] + result.frames, result.frames)]
    assert sum(1 for delta in moves if delta) > 20

    for b in range(0, 120, 7):
        expected = window_sums(result, b)
        assert list(result.snapshots[b][:5]) == [v & 0xFFFFFFFF for v in expected[:5]], b


def test_window_sums_drain_to_zero():
    beats = make_stream(150, gain=1.2, kappa=500, drift=3e-5, seed=7)
    beats += [IDLE] * 255
    result = simulate(beats)
    assert any(result.sums)
    result = simulate(beats + [IDLE])
    assert result.sums == (0,) * 7
    assert result.range_ok


def test_frame_follows_fit():
    beats = make_stream(80, theta=0.35, drift=2e-5, seed=11)
    result = simulate(beats)
    for b, frame in enumerate(result.frames):
        expected = frame_of(result.fits[b - 8][0]) if b >= 8 else 0
        assert frame == expected
    assert result.frames[-1] != 0


def test_fit_schedule():
    """Fits follow the snapshots, with kh from C(j - 5)."""
    beats = make_stream(80, gain=1.1, theta=-0.05, kappa=600, seed=13)
    beats += make_stream(80, gain=1.1, all_pilots=True, seed=14)
    result = simulate(beats, trace=True)
    assert result.fit_count == 160
    assert len(result.snapshots) == 160
    constant_energy = 0
    for j in range(result.fit_count):
        snapshot = result.snapshots[j]
        s0, s1, s2 = snapshot[0], signed(snapshot[1], 32), snapshot[2]
        if s0 and s0 * s2 == s1 * s1:
            constant_energy += 1
        held = coefficient(result, j - 5)[1]
        expected = solve(snapshot, result.frames[j], coefficient(result, j - 1), held)
        assert coefficient(result, j) == expected, j
    assert constant_energy > 40
    assert coefficient(result, 79)[1] != 0


def test_outputs():
    beats = make_stream(60, gain=1.05, theta=0.02, kappa=400, seed=17)
    for n in range(100, 140):
        beats[n] = (0, beats[n][1], beats[n][2])
    result = simulate(beats, trace=True)
    assert len(result.out) == len(beats)
    for n, entry in enumerate(result.out):
        b = n // 8
        if b + 15 >= result.fit_count:
            assert entry is None
            continue
        valid, data, pilot = beats[n]
        theta, kappa, gain = coefficient(result, b + 15)
        if not valid:
            assert entry == (0, 0, 0, int(n % 8 == 0), gain)
            continue
        points = []
        for lane in range(4):
            i, q = unpack(data, lane)
            nrg = result.trace[4 * n + lane][0]
            points.append(derotate(i, q, derotation_phase(theta, kappa, nrg)))
        assert entry == (1, pack(points), pilot, int(n % 8 == 0), gain)
    assert result.out[8 * 44 - 1] is not None
    assert result.out[8 * 45] is None


def test_fit_count_and_tail():
    beats = make_stream(10)[:75]
    result = simulate(beats)
    assert result.fit_count == 9
    assert len(result.fits) == 9
    assert len(result.slips) == 75
    assert len(result.frames) == 10


def test_tail_look_ahead(monkeypatch):
    beats = make_stream(10)
    assert simulate(beats).fit_count == 10
    monkeypatch.setattr(model, "TAIL_IS_IDLE", False)
    assert simulate(beats).fit_count == 9
    assert simulate(beats + [IDLE]).fit_count == 10
    assert simulate(beats, taps=13).fit_count == 9
    assert simulate(beats + [IDLE], taps=13).fit_count == 9
    assert simulate(beats + [IDLE] * 2, taps=13).fit_count == 10


def test_pilot_grid():
    # Pilots every 32 valid symbols from symbol 5, idle beats in between
    beats = make_stream(40, pilot_offset=5, seed=19)
    beats = beats[:50] + [IDLE] * 3 + beats[50:]
    assert simulate(beats).slips[-1] == 0

    # Three injected pilots off the grid, one on it
    injected = list(beats)
    for n, lane in ((20, 0), (90, 3), (140, 2), (204, 1)):
        valid, data, pilot = injected[n]
        injected[n] = (valid, data, pilot | 1 << lane)
    slips = simulate(injected).slips
    assert slips[-1] == 3
    assert slips[19] == 0 and slips[20] == 1
    assert slips[89] == 1 and slips[90] == 2

    # A pilot flag on an idle beat is ignored
    idle_pilot = list(beats)
    idle_pilot[51] = (0, 0, 0xF)
    assert simulate(idle_pilot).slips[-1] == 0

    # A load unlocks the grid, which locks again on the new spacing
    shifted = make_stream(20, pilot_offset=5, seed=21) + make_stream(20, pilot_offset=10, pilot_spacing=16, seed=22)
    load = Config.default()
    load.spacing = 16
    assert simulate(shifted).slips[-1] > 0
    assert simulate(shifted, {20: load}).slips[-1] == 0

    # Spacing below 4 acts as 4
    tight = [(1, 0, 0b0001)] * 16
    load.spacing = 1
    assert simulate(tight, {0: load}).slips[-1] == 0
    tight[8] = (1, 0, 0b0011)
    assert simulate(tight, {0: load}).slips[-1] == 1


def test_pilot_slips_saturate():
    beats = [(1, 0, 0b1111)] * 20000
    assert simulate(beats).slips[-1] == 0xFFFF


# ============================================================================
# Fitted values and ranges
# ============================================================================

KAPPA_TRUE = 400
GAIN_TRUE = 1.05
THETA_TRUE = 0.02


def test_known_kappa_and_gain():
    """Fitted kappa within 15%, gain within 1% and theta within 2^-10 turn.

    The 8-bit input quantizes the phase of an inner 16QAM point by up to 2.4
    steps of 2^-10 turn, and that error depends on the phase alone, so it
    leaves a bias of some percent in kappa that varies with theta.
    """
    beats = make_stream(300, gain=GAIN_TRUE, theta=THETA_TRUE, kappa=KAPPA_TRUE, seed=23)
    result = simulate(beats)
    expected_gain = 96 * math.sqrt(2) * GAIN_TRUE * 256
    for theta, kappa, gain in result.fits[-20:]:
        assert abs(signed(kappa, 16) - KAPPA_TRUE) <= 0.15 * KAPPA_TRUE
        assert abs(gain - expected_gain) <= 0.01 * expected_gain
        assert abs(signed(theta - round(THETA_TRUE * 65536), 16)) <= 64


def full_scale_load():
    """p saturates beyond radius 90, and E at 127 for most symbols."""
    config = Config.default()
    config.scale = 6
    config.weights = [40, 10, 10, 10, 10]
    return {0: config}


def test_sums_stay_in_range_full_scale():
    """Full-scale 16QAM and pilots over half a turn of drift, then a drain."""
    beats = make_stream(1000, gain=0.93, kappa=300, drift=0.5 / 32 / 1024, seed=29)
    beats += [IDLE] * 256
    result = simulate(beats, full_scale_load(), trace=True)
    assert result.range_ok
    assert result.sums == (0,) * 7
    assert max(entry[0] for entry in result.trace) == 127
    assert sum(1 for entry in result.trace if entry[0] == 127) > 0.9 * len(result.trace)
    moves = sum(1 for p, f in zip(result.frames, result.frames[1:]) if p != f)
    assert moves > 100
    turns = sum(wrap10(f - p) for p, f in zip([0] + result.frames, result.frames)) / 1024
    assert turns > 0.45


def test_range_limits():
    """Range limits of the sums, and the largest window of full-scale pilots."""
    assert model.in_range((0xFFFFFFFF, -(1 << 31), 0, (1 << 31) - 1, 0, 0, 0))
    assert not model.in_range((0, 0, 0, 0, 1 << 31, 0, 0))
    assert not model.in_range((-1, 0, 0, 0, 0, 0, 0))
    assert not model.in_range((0, -(1 << 31) - 1, 0, 0, 0, 0, 0))

    beats = make_stream(40, gain=127 / 96, all_pilots=True, seed=31)
    result = simulate(beats)
    assert result.range_ok
    # The last snapshot sees the idle tail through the energy look-ahead
    snapshot = result.snapshots[-2]
    assert snapshot[0] == 64512
    assert snapshot[2] == 64512 * 62 * 62
    assert snapshot[5] == 1024
    assert snapshot[6] == 1024 * 180


def test_history_wraps():
    """Frame drift past 32 turns wraps the history and still drains to zero."""
    beats = make_stream(8600, gain=0.93, all_pilots=True, drift=4 / 32 / 1024, seed=37)
    beats += [IDLE] * 256
    result = simulate(beats, full_scale_load())
    assert result.history_wrapped
    assert result.range_ok
    assert result.sums == (0,) * 7
