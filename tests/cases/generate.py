#!/usr/bin/env python3
# =============================================================================
# generate.py: testbench cases of Tramore-CPR from the reference model
# =============================================================================

import argparse
import hashlib
import math
import random
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT))

from model.tcpr_model import Config, simulate  # noqa: E402


# =============================================================================
# Design constants
# =============================================================================

PACKAGE = ROOT / "rtl" / "tcpr_pkg.sv"


def read_window_taps(package):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+WINDOW_TAPS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"WINDOW_TAPS not found in {package}")
    taps = int(match.group(1))
    if taps % 2 == 0 or not 5 <= taps <= 13:
        raise SystemExit(f"WINDOW_TAPS {taps} in {package} is not an odd value from 5 to 13")
    return taps


TAPS = read_window_taps(PACKAGE)
HALF = (TAPS - 1) // 2

# The core reset synchronizer has two stages, so the beat sampled on the third
# rising edge after rst_n rises is beat 0.
BEAT0_DELAY = 2

# The output of beat 8b needs fit b + 15, which follows beat 8b + 127 by at
# least the 32 cycles of the solver.
LATENCY_MIN = 159
LATENCY_MAX = 300

CORE_PERIOD = 0.941
APB_PERIOD = 5.0
PCLK_CYCLES = APB_PERIOD / CORE_PERIOD
ACCESS_CYCLES = 2 * PCLK_CYCLES + 0.5
POLL_CYCLES = 4 * PCLK_CYCLES + 0.5
ALIGN_CYCLES = PCLK_CYCLES + 1

CORE_RESET_CYCLES = 32
APB_RESET_CYCLES = 8

SIGNATURE_BEATS = 256
FNV_BASIS = 0xCBF29CE484222325
FNV_PRIME = 0x100000001B3

# testbench memory sizes
STIMULUS_WORDS = 65536
EXPECT_WORDS = 131072
OBSERVED_WORDS = 131072
FIT_WORDS = 32768
SCRIPT_WORDS = 4096
SIGNATURE_WORDS = 1024
ROTATION_WORDS = 4096

NONE = 0xFFFFFFFF
ANY = 0xFFFFFFFE


# =============================================================================
# Register map
# =============================================================================

CTRL = 0x000
ENERGY_SCALE = 0x004
PILOT_SPACING = 0x008
WEIGHT = 0x010
RELIABILITY = 0x080
THETA = 0x100
KAPPA = 0x104
GAIN = 0x108
PILOT_SLIPS = 0x10C
LOAD = 0x110


def config_registers(config):
    registers = {ENERGY_SCALE: config.scale & 0xF, PILOT_SPACING: config.spacing & 0xFF}
    for i, weight in enumerate(config.weights):
        registers[WEIGHT + 4 * i] = weight & 0x3F
    for i, entry in enumerate(config.table):
        registers[RELIABILITY + 4 * i] = entry & 0x3F
    return registers


def config_key(config):
    return (config.scale, config.spacing, tuple(config.weights), tuple(config.table))


def default_config():
    return Config.default(TAPS)


def make_config(scale=8, spacing=32, weights=None, table=None):
    config = default_config()
    config.scale = scale
    config.spacing = spacing
    if weights is not None:
        config.weights = list(weights)
    if table is not None:
        config.table = list(table)
    return config


def symmetric_weights(centre, outer):
    """Weights w(0) = centre and w(1..M) from the list outer, padded with its last value."""
    weights = [centre] + [outer[min(i, len(outer) - 1)] for i in range(HALF)]
    return weights


# =============================================================================
# Script operations
# =============================================================================

OP_WAIT_CYCLE = 1
OP_WAIT_PCLK = 2
OP_WRITE = 3
OP_READ = 4
OP_POLL = 5
OP_APB_RESET = 6
OP_COEF = 7
OP_LOAD = 8
OP_END = 9
OP_WRITE_RESET = 10

LOAD_BASE = 0
LOAD_POLL = 1
LOAD_EITHER = 2
LOAD_RECORD = 3


# =============================================================================
# Symbol source
# =============================================================================

QAM_LEVELS = (-3, -1, 1, 3)


def quantize(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def pack(points):
    word = 0
    for lane, (i, q) in enumerate(points):
        word |= ((i & 0xFF) | (q & 0xFF) << 8) << (16 * lane)
    return word


def ideal_power(point, scale):
    return min(127.0, abs(point) ** 2 / 2 ** scale)


class Channel:
    """Continuous symbol stream: phase model, gain, noise and pilot grid."""

    def __init__(self, seed, gain=1.0, noise=2.0, kappa=0, theta=0.0, drift=0.0,
                 spacing=32, first_pilot=0, corner_share=None, config=None):
        self.rng = random.Random(seed)
        self.gain = gain
        self.noise = noise
        self.kappa = kappa
        self.theta = theta
        self.drift = drift
        self.spacing = spacing
        self.first_pilot = first_pilot
        self.corner_share = corner_share
        self.config = config or default_config()
        self.symbol = 0
        self.valid_symbols = 0
        self.phase_hold = None
        self.off_grid = 0

    def phase(self, k):
        if self.phase_hold is not None:
            return self.phase_hold
        return self.theta + self.drift * k

    def level(self):
        if self.corner_share is not None and self.rng.random() < self.corner_share:
            return self.rng.choice((-3, 3))
        return self.rng.choice(QAM_LEVELS)

    def beats(self, count, valid=None, modulation="16qam", extra_pilots=(), pilots=True,
              noise=None):
        """count beats; valid is a list of 0/1 or None; extra_pilots holds beat-lane pairs."""
        noise = self.noise if noise is None else noise
        extra = set(extra_pilots)
        ideal = []
        flags = []
        valid_list = [1] * count if valid is None else list(valid)
        for n in range(count):
            for lane in range(4):
                if not valid_list[n]:
                    ideal.append(0j)
                    flags.append(0)
                    continue
                on_grid = pilots and (self.valid_symbols - self.first_pilot) % self.spacing == 0 \
                    and self.valid_symbols >= self.first_pilot
                is_pilot = on_grid or (n, lane) in extra
                if (n, lane) in extra and not on_grid:
                    self.off_grid += 1
                if is_pilot or modulation == "qpsk":
                    point = complex(self.rng.choice((-3, 3)), self.rng.choice((-3, 3)))
                else:
                    point = complex(self.level(), self.level())
                ideal.append(point * 32 * self.gain)
                flags.append(1 if is_pilot else 0)
                self.valid_symbols += 1

        scale = self.config.scale
        weights = self.config.weights
        powers = [0.0] * HALF + [ideal_power(x, scale) for x in ideal] + [0.0] * HALF
        out = []
        for n in range(count):
            points = []
            bits = 0
            for lane in range(4):
                k = 4 * n + lane
                if not valid_list[n]:
                    points.append((0, 0))
                    continue
                window = powers[k:k + 2 * HALF + 1]
                nrg = sum(weights[abs(j - HALF)] * window[j] for j in range(2 * HALF + 1)) / 64
                nrg = min(nrg, 127.0)
                turns = self.phase(self.symbol + k) + self.kappa * (nrg - 64) / 2 ** 20
                x = ideal[k] * complex(math.cos(2 * math.pi * turns), math.sin(2 * math.pi * turns))
                if noise:
                    x += complex(self.rng.gauss(0, noise), self.rng.gauss(0, noise))
                points.append((quantize(x.real), quantize(x.imag)))
                bits |= flags[k] << lane
            out.append((valid_list[n], pack(points) if valid_list[n] else 0, bits))
        self.symbol += 4 * count
        return out


def random_beats(rng, count, valid_share=0.8, pilot_share=0.05):
    out = []
    for _ in range(count):
        valid = 1 if rng.random() < valid_share else 0
        bits = 0
        for lane in range(4):
            if rng.random() < pilot_share:
                bits |= 1 << lane
        out.append((valid, rng.getrandbits(64), bits))
    return out


def idle_beats(count):
    return [(0, 0, 0)] * count


# =============================================================================
# Procedural stream (rebuilt by the testbench)
# =============================================================================

def lfsr_step(state):
    return (state >> 1) ^ (0x80200003 if state & 1 else 0)


def rotation_table(amplitude, scale=8):
    """Corner point amplitude * (1 + j) turned by index / 4096 of a turn."""
    # Every entry is the nearest lattice point whose power p at this scale is
    # that of the unrounded corner. With p and E constant, det stays 0 and no
    # kappa is fitted from rounding noise. Such a kappa saturates and makes the
    # frame slip at wide windows.
    power = (2 * amplitude * amplitude + (1 << scale - 1)) >> scale
    table = []
    for index in range(ROTATION_WORDS):
        angle = 2 * math.pi * index / ROTATION_WORDS
        x = amplitude * (math.cos(angle) - math.sin(angle))
        y = amplitude * (math.sin(angle) + math.cos(angle))
        nearest = None
        for i in range(math.floor(x) - 1, math.floor(x) + 3):
            for q in range(math.floor(y) - 1, math.floor(y) + 3):
                if (i * i + q * q + (1 << scale - 1)) >> scale != power:
                    continue
                distance = (i - x) ** 2 + (q - y) ** 2
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, i, q)
        if nearest is None or nearest[0] > 1.0:
            raise ValueError(f"no lattice point of power {power} near index {index}")
        table.append(nearest[1:])
    return table


class Procedural:
    """All-pilot QPSK on a phase ramp, as the testbench builds it."""

    def __init__(self, amplitude, step, phase=0, seed=1):
        self.amplitude = amplitude
        self.table = rotation_table(amplitude)
        self.step = step & 0xFFFFFFFF
        self.phase = phase & 0xFFFFFFFF
        self.seed = seed
        self.state = seed

    def beats(self, count):
        out = []
        for _ in range(count):
            points = []
            for _lane in range(4):
                i, q = self.table[self.phase >> 20]
                quadrant = self.state & 3
                if quadrant == 1:
                    i, q = -q, i
                elif quadrant == 2:
                    i, q = -i, -q
                elif quadrant == 3:
                    i, q = q, -i
                points.append((i, q))
                self.phase = (self.phase + self.step) & 0xFFFFFFFF
                self.state = lfsr_step(self.state)
            out.append((1, pack(points), 0xF))
        return out


# =============================================================================
# Run builder
# =============================================================================

class Epoch:
    def __init__(self, reset_cycle, c0):
        self.reset_cycle = reset_cycle
        self.c0 = c0
        self.end = None
        self.candidates = [(ANY, ANY, {})]
        self.keep = None
        self.model_beats = None
        self.signature = None
        self.checks = []


class Run:
    def __init__(self, name, pclk_phase_ps, seed):
        self.name = name
        self.pclk_phase_ps = pclk_phase_ps
        self.rng = random.Random(seed)
        self.cycles = []
        self.script = []
        self.epochs = []
        self.apb_time = 12 * PCLK_CYCLES
        self.staging = config_registers(default_config())
        self.procedural = None
        self.throughput = None
        self.notes = []

    # core side ----------------------------------------------------------------

    @property
    def now(self):
        return len(self.cycles)

    def beats(self, beats):
        for valid, data, pilot in beats:
            self.cycles.append((1, valid, pilot, data))

    def core_reset(self, length=CORE_RESET_CYCLES, traffic=None):
        start = self.now
        traffic = traffic or idle_beats(length)
        if len(traffic) != length:
            raise ValueError("traffic during reset must cover the reset")
        for valid, data, pilot in traffic:
            self.cycles.append((0, valid, pilot, data))
        if self.epochs:
            self.epochs[-1].end = start
        epoch = Epoch(start, self.now + BEAT0_DELAY)
        self.epochs.append(epoch)
        return epoch

    @property
    def epoch(self):
        return self.epochs[-1]

    def beat_cycle(self, n):
        return self.epoch.c0 + n

    def beat_now(self):
        return self.now - self.epoch.c0

    # APB side ------------------------------------------------------------------

    def command(self, op, mode=0, addr=0, param=0, data=0, mask=0, cost=0.0):
        self.script.append((op, mode, addr, param & 0xFFFFFFFF, data & 0xFFFFFFFF,
                            mask & 0xFFFFFFFF))
        self.apb_time += cost

    def at(self, cycle):
        """Anchors the APB sequence at a core cycle."""
        cycle = int(cycle)
        if self.apb_time > cycle:
            raise ValueError(f"{self.name}: APB anchor {cycle} before the sequencer is free "
                             f"({self.apb_time:.0f})")
        self.command(OP_WAIT_CYCLE, param=cycle)
        self.apb_time = cycle + ALIGN_CYCLES

    def at_or_after(self, cycle):
        self.at(max(int(cycle), self.free_at()))

    def free_at(self):
        return int(math.ceil(self.apb_time))

    def wait_pclk(self, count):
        self.command(OP_WAIT_PCLK, param=count, cost=count * PCLK_CYCLES)

    def write(self, addr, data, error=0, track=True):
        self.command(OP_WRITE, mode=error, addr=addr, data=data, cost=ACCESS_CYCLES)
        if track and not error and addr in self.staging:
            self.staging[addr] = data & self.field_mask(addr)

    def read(self, addr, data, mask=0xFFFFFFFF, error=0):
        self.command(OP_READ, mode=error, addr=addr, data=data, mask=mask, cost=ACCESS_CYCLES)

    def poll(self, addr, data, mask=0xFFFFFFFF, tries=12):
        self.command(OP_POLL, addr=addr, param=tries, data=data, mask=mask,
                     cost=tries * POLL_CYCLES)

    def apb_reset(self, length=APB_RESET_CYCLES):
        self.command(OP_APB_RESET, param=length, cost=(length + 3) * PCLK_CYCLES)
        self.staging = config_registers(default_config())

    def write_reset(self, addr, data, delay_ps, length=APB_RESET_CYCLES):
        """A write with the APB reset asserted delay_ps from its completing edge."""
        self.command(OP_WRITE_RESET, addr=addr, param=length, data=data, mask=delay_ps,
                     cost=(length + 4) * PCLK_CYCLES)
        self.staging = config_registers(default_config())

    def coef(self, addr, true_value=0, tolerance=None, signed_value=False):
        self.command(OP_COEF, mode=1 if signed_value else 0, addr=addr, data=true_value,
                     mask=NONE if tolerance is None else tolerance, cost=ACCESS_CYCLES)

    def load(self, mode, slot=0, delta=0, tries=16):
        cost = ACCESS_CYCLES if mode != LOAD_POLL else tries * POLL_CYCLES
        self.command(OP_LOAD, mode=mode, addr=LOAD, param=slot, data=delta, mask=tries, cost=cost)

    def end_script(self):
        self.command(OP_END)

    @staticmethod
    def field_mask(addr):
        if addr == ENERGY_SCALE:
            return 0xF
        if addr == PILOT_SPACING:
            return 0xFF
        return 0x3F

    def stage(self, config):
        """Writes the staging registers that differ from config."""
        for addr, value in config_registers(config).items():
            if self.staging.get(addr) != value:
                self.write(addr, value)

    def apply(self):
        self.write(CTRL, 1, track=False)

    # candidates ----------------------------------------------------------------

    def load_candidates(self, apply_cycle, first_offset=1, span=9):
        """Blocks at which an apply issued at apply_cycle can take effect."""
        block = (apply_cycle - self.epoch.c0) // 8
        return [block + first_offset + i for i in range(span)]


# =============================================================================
# Expected values
# =============================================================================

def model_output(run, beats, loads):
    key = (hashlib.sha1(repr(beats).encode()).hexdigest(),
           tuple(sorted((b, config_key(c)) for b, c in loads.items())))
    cache = run.model_cache
    if key not in cache:
        cache[key] = simulate(beats, loads, taps=TAPS)
    return cache[key]


def expect_word(entry):
    if entry is None:
        return 0
    valid, data, pilot, block, gain = entry
    return (1 << 87) | (valid << 86) | (block << 85) | (pilot << 64 + 16) | (gain << 64) | data


def fnv(value, word):
    value = ((value ^ (word & 0xFFFFFFFFFFFFFFFF)) * FNV_PRIME) & 0xFFFFFFFFFFFFFFFF
    value = ((value ^ (word >> 64)) * FNV_PRIME) & 0xFFFFFFFFFFFFFFFF
    return value


def epoch_beats(run, epoch):
    beats = []
    for rst, valid, pilot, data in run.cycles[epoch.c0:epoch.end]:
        beats.append((valid, data, pilot))
    return beats


def build_expectations(run):
    run.model_cache = {}
    run.sets = []
    run.set_index = {}
    run.candidate_rows = []
    run.expect_words = []
    run.fit_words = []
    run.signatures = []
    for epoch in run.epochs:
        beats = epoch_beats(run, epoch)
        length = len(beats)
        keep = epoch.keep if epoch.keep is not None else max(0, length - LATENCY_MIN)
        keep = min(keep, length)
        epoch.keep = keep
        model_length = length if epoch.model_beats is None else epoch.model_beats
        model_input = beats[:model_length]
        epoch.first_candidate = len(run.candidate_rows)
        base_result = None
        base_set = None
        for position, (key0, key1, loads) in enumerate(epoch.candidates):
            result = model_output(run, model_input, loads)
            for check in epoch.checks:
                check(result, loads)
            if position == 0:
                base_result = result
                set_id = store_set(run, epoch, result, None, None, keep)
                base_set = set_id
            else:
                set_id = store_set(run, epoch, result, base_result, base_set, keep)
            run.candidate_rows.append((key0, key1, set_id))
        epoch.candidate_count = len(epoch.candidates)
        epoch.min_checked = sum(
            1 for n in range(keep)
            if n < len(base_result.out) and base_result.out[n] is not None
            and epoch.c0 + n + LATENCY_MAX < epoch.end)


def store_set(run, epoch, result, base_result, base_set, keep):
    out = result.out[:keep] + [None] * max(0, keep - len(result.out))
    fits = result.fits
    if base_result is None:
        first = 0
        fit_first = 0
    else:
        base_out = base_result.out[:keep] + [None] * max(0, keep - len(base_result.out))
        first = next((n for n in range(keep) if out[n] != base_out[n]), keep)
        fit_first = next((j for j in range(min(len(fits), len(base_result.fits)))
                          if fits[j] != base_result.fits[j]),
                         min(len(fits), len(base_result.fits)))
    signature = epoch.signature if base_result is None else None
    key = (id(result), first, fit_first, keep, signature, base_set)
    if key in run.set_index:
        return run.set_index[key]

    words = [expect_word(entry) for entry in out[first:]]
    if signature is not None:
        sig_first, sig_end = signature
        chunk_words = words[sig_first:sig_end]
        for start in range(0, len(chunk_words), SIGNATURE_BEATS):
            value = FNV_BASIS
            for word in chunk_words[start:start + SIGNATURE_BEATS]:
                if not word >> 87:
                    raise ValueError(f"{run.name}: signature range holds an unchecked beat")
                value = fnv(value, word & ((1 << 87) - 1))
            run.signatures.append(value)
        words = words[:sig_first] + words[sig_end:]

    entry = (len(run.expect_words), first, len(words), len(run.fit_words), fit_first,
             len(fits) - fit_first, NONE if base_set is None else base_set)
    run.expect_words.extend(words)
    run.fit_words.extend((theta << 32) | (kappa << 16) | gain for theta, kappa, gain in fits[fit_first:])
    run.sets.append(entry)
    set_id = len(run.sets) - 1
    run.set_index[key] = set_id
    return set_id


# =============================================================================
# Files
# =============================================================================

def banner(what):
    return f"// Generated by tests/cases/generate.py from model/tcpr_model.py: {what}. Do not edit.\n"


def write_words(path, what, words, digits):
    with open(path, "w") as handle:
        handle.write(banner(what))
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_run(run):
    folder = CASES / run.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    total = run.now
    for epoch in run.epochs:
        if epoch.end is None:
            epoch.end = total
    build_expectations(run)

    # stimulus outside the procedural range
    if run.procedural:
        proc_start, proc_cycles, proc = run.procedural
    else:
        proc_start, proc_cycles, proc = total, 0, None
    stimulus = []
    for cycle, (rst, valid, pilot, data) in enumerate(run.cycles):
        if proc_start <= cycle < proc_start + proc_cycles:
            continue
        stimulus.append((rst << 69) | (valid << 68) | (pilot << 64) | data)

    # limits of the testbench memories
    checks = [
        (len(stimulus), STIMULUS_WORDS, "stimulus"),
        (len(run.expect_words), EXPECT_WORDS, "expected beats"),
        (sum(e.keep for e in run.epochs), OBSERVED_WORDS, "observed beats"),
        (len(run.fit_words), FIT_WORDS, "fits"),
        (len(run.script) + 1, SCRIPT_WORDS, "script"),
        (len(run.signatures), SIGNATURE_WORDS, "signatures"),
    ]
    for size, limit, what in checks:
        if size > limit:
            raise ValueError(f"{run.name}: {size} {what} exceed {limit}")

    run.end_script()
    observed_base = 0
    epoch_words = []
    signature_offset = 0
    for epoch in run.epochs:
        if epoch.signature:
            sig_first, sig_end = epoch.signature
            chunks = (sig_end - sig_first) // SIGNATURE_BEATS
        else:
            sig_first = sig_end = epoch.keep
            chunks = 0
        epoch_words += [epoch.c0, epoch.end, epoch.reset_cycle, epoch.keep, observed_base,
                        epoch.first_candidate, epoch.candidate_count, epoch.min_checked,
                        sig_first, sig_end, signature_offset, 0]
        observed_base += epoch.keep
        signature_offset += chunks

    throughput = run.throughput or (NONE, 0, 0)
    if proc:
        proc_words = [proc_start, proc_cycles, proc.phase_start, proc.step, proc.state_start, 0xF]
    else:
        proc_words = [total, 0, 0, 0, 1, 0]
    run_words = [total, run.pclk_phase_ps, len(run.epochs), len(run.script)] + proc_words + \
        list(throughput) + [BEAT0_DELAY, LATENCY_MAX]

    write_words(folder / "run.memh", f"{run.name} run parameters", run_words, 8)
    write_words(folder / "epochs.memh", f"{run.name} epochs", epoch_words, 8)
    write_words(folder / "candidates.memh", f"{run.name} load candidates",
                [word for row in run.candidate_rows for word in (row[0], row[1], row[2], 0)], 8)
    write_words(folder / "sets.memh", f"{run.name} expected sets",
                [word for entry in run.sets for word in entry + (0,)], 8)
    write_words(folder / "stimulus.memh", f"{run.name} input per core cycle", stimulus, 18)
    write_words(folder / "expect.memh", f"{run.name} expected output beats",
                run.expect_words, 22)
    write_words(folder / "fits.memh", f"{run.name} expected fits", run.fit_words, 12)
    script_words = [(op << 120) | (mode << 112) | (addr << 96) | (param << 64) | (data << 32) | mask
                    for op, mode, addr, param, data, mask in run.script]
    write_words(folder / "script.memh", f"{run.name} APB script", script_words, 32)
    if run.signatures:
        write_words(folder / "signatures.memh", f"{run.name} output signatures",
                    run.signatures, 16)
    if proc:
        write_words(folder / "rotation.memh", f"{run.name} rotated corner point",
                    [((q & 0xFF) << 8) | (i & 0xFF) for i, q in proc.table], 4)

    size = sum(path.stat().st_size for path in folder.iterdir())
    compared = sum(e.min_checked for e in run.epochs)
    print(f"{run.name:12s} {total:6d} cycles {len(run.epochs):3d} epochs {len(run.sets):3d} sets "
          f"{compared:6d} beats checked at least {size / 1024:7.1f} KiB")
    for note in run.notes:
        print(f"{'':12s} {note}")


# =============================================================================
# Common pieces
# =============================================================================

def power_up(run, traffic=None):
    """Initial reset of both domains."""
    run.core_reset(40, traffic)


def check_true(condition, message):
    if not condition:
        raise AssertionError(message)


def fit_reads(run, start_beat, end_beat, every, kappa=None, gain=None, theta=None):
    for beat in range(start_beat, end_beat, every):
        run.at_or_after(run.beat_cycle(beat))
        run.coef(KAPPA, *(kappa or (0, None)), signed_value=True)
        run.coef(GAIN, *(gain or (0, None)))
        run.coef(THETA, *(theta or (0, None)))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# =============================================================================
# workload
# =============================================================================

WORKLOAD_KAPPA = 400
WORKLOAD_GAIN = 1.05
WORKLOAD_THETA = 0.02
KAPPA_TOLERANCE = 60      # 15 % of the true kappa
GAIN_TOLERANCE = 365      # 1 % of the true gain
THETA_TOLERANCE = 64      # 2^-10 turn


def run_workload():
    run = Run("workload", 1300, 101)

    # theta is read at E = 64, about 20 energy steps above the mean, so the
    # error of kappa reaches it magnified. Wide windows narrow the spread of E
    # and raise that error, and at a noise of 2.0 theta leaves its tolerance.
    channel = Channel(11, gain=WORKLOAD_GAIN, noise=1.0, kappa=WORKLOAD_KAPPA,
                      theta=WORKLOAD_THETA)
    power_up(run, channel.beats(40))
    beats = 4000
    run.beats(channel.beats(beats))
    true_gain = round(96 * math.sqrt(2) * WORKLOAD_GAIN * 256)
    true_theta = round(WORKLOAD_THETA * 65536)
    fit_reads(run, 640, 3800, 320, (WORKLOAD_KAPPA, KAPPA_TOLERANCE), (true_gain, GAIN_TOLERANCE),
              (true_theta, THETA_TOLERANCE))
    run.read(PILOT_SLIPS, 0)
    run.throughput = (0, 256, beats - LATENCY_MIN - 1)

    def fitted(result, loads):
        for theta, kappa, gain in result.fits[80:]:
            check_true(abs(signed16(kappa) - WORKLOAD_KAPPA) <= KAPPA_TOLERANCE,
                       f"workload: model kappa {signed16(kappa)} off the true value")
            check_true(abs(gain - true_gain) <= GAIN_TOLERANCE, "workload: model gain off")
            check_true(abs(signed16(theta - true_theta)) <= THETA_TOLERANCE,
                       "workload: model theta off")
        check_true(result.slips[-1] == 0, "workload: slips")
    run.epoch.checks.append(fitted)
    run.notes.append(f"true kappa {WORKLOAD_KAPPA} +- {KAPPA_TOLERANCE}, gain {true_gain} +- "
                     f"{GAIN_TOLERANCE}, theta {true_theta} +- {THETA_TOLERANCE}")
    return run


# =============================================================================
# drift
# =============================================================================

def run_drift():
    run = Run("drift", 2100, 102)
    ramp = 3500
    channel = Channel(12, gain=1.2, noise=1.5, kappa=300, drift=0.5 / (4 * ramp))
    power_up(run, channel.beats(40))
    run.beats(channel.beats(ramp))
    channel.phase_hold = 0.5
    run.beats(channel.beats(120))
    drained = run.beat_now() + 300
    run.beats(idle_beats(300))
    run.beats(channel.beats(64))
    run.beats(idle_beats(16 * 8 + LATENCY_MAX))
    fit_reads(run, 600, ramp, 480)
    run.at(run.beat_cycle(drained + 200))
    run.coef(THETA)
    run.coef(KAPPA, signed_value=True)

    def drained_to_zero(result, loads):
        check_true(result.range_ok, "drift: sums out of range")
        moved = sum(((f - p + 512) & 1023) - 512 for p, f in zip([0] + result.frames, result.frames))
        check_true(abs(moved) >= 480, f"drift: frame moved only {moved}")
        prefix = simulate(epoch_beats(run, run.epoch)[:drained], loads, taps=TAPS)
        check_true(prefix.sums == (0,) * 7, f"drift: sums {prefix.sums} after the drain")
    run.epoch.checks.append(drained_to_zero)
    return run


# =============================================================================
# wrap
# =============================================================================

# The provisional fit trails its symbols by about 24 blocks, and the detector
# flattens errors near an eighth of a turn. At 4.5 steps a block the lag comes
# close to that and the frame slips back by quarter turns.
WRAP_AMPLITUDE = 89
WRAP_STEPS_PER_BLOCK = 4.0
WRAP_BEATS = 75000


def run_wrap():
    run = Run("wrap", 3700, 103)
    step = round(WRAP_STEPS_PER_BLOCK / 32768 * 2 ** 32)
    proc = Procedural(WRAP_AMPLITUDE, step, phase=0, seed=0x1D872B41)
    power_up(run, idle_beats(40))
    run.beats(proc.beats(64))
    proc_start = run.now
    proc.phase_start = proc.phase
    proc.state_start = proc.state
    run.beats(proc.beats(WRAP_BEATS))
    run.procedural = (proc_start, WRAP_BEATS, proc)
    proc_first = 64
    run.beats(proc.beats(64))
    drained = run.beat_now() + 300
    run.beats(idle_beats(300))
    run.beats(proc.beats(64))
    run.beats(idle_beats(16 * 8 + LATENCY_MAX))
    for beat in range(1000, WRAP_BEATS, 7000):
        run.at(run.beat_cycle(beat))
        run.coef(THETA)
        run.coef(KAPPA, signed_value=True)
        run.coef(GAIN)
    run.at(run.beat_cycle(drained + 200))
    run.read(PILOT_SLIPS, 0xFFFF)
    run.coef(THETA)
    chunks = WRAP_BEATS // SIGNATURE_BEATS
    run.epoch.signature = (proc_first, proc_first + chunks * SIGNATURE_BEATS)

    def wrapped(result, loads):
        check_true(result.history_wrapped, "wrap: history did not wrap")
        check_true(result.range_ok, "wrap: sums out of range")
        check_true(result.slips[-1] == 0xFFFF, "wrap: slips not saturated")
        prefix = simulate(epoch_beats(run, run.epoch)[:drained], loads, taps=TAPS)
        check_true(prefix.sums == (0,) * 7, f"wrap: sums {prefix.sums} after the drain")
    run.epoch.checks.append(wrapped)
    run.notes.append(f"procedural all-pilot QPSK, {WRAP_STEPS_PER_BLOCK} steps a block over "
                     f"{WRAP_BEATS} beats")
    return run


# =============================================================================
# singular
# =============================================================================

STEEP_KAPPA = 50000


def run_singular():
    run = Run("singular", 900, 104)
    channel = Channel(14, gain=1.0, noise=2.0, kappa=600, theta=0.0)
    power_up(run, channel.beats(40))
    run.beats(channel.beats(800))
    constant_start = run.beat_now()
    constant = channel.beats(400, modulation="qpsk", noise=0)
    # constant energy needs exact corners, so the phase model is left out here
    rng = random.Random(41)
    flat = []
    for valid, data, pilot in constant:
        points = [(rng.choice((-96, 96)), rng.choice((-96, 96))) for _ in range(4)]
        flat.append((1, pack(points), pilot))
    run.beats(flat)
    run.beats(idle_beats(300))
    run.beats([(1, pack([(96, 96)] * 4), 0)])
    run.beats(idle_beats(15))
    run.beats(channel.beats(500))

    # Near-singular windows drive kappa past its range in both directions.
    # All-pilot QPSK alternates between levels one energy step either side of
    # E = 64, and the steep slope then stays inside the QPSK decisions. Noise
    # is left out because it blurs the levels and pulls the fit back into range.
    weights = default_config().weights
    weight_sum = weights[0] + 2 * sum(weights[1:])
    corner_power = 2 * 96 ** 2 / 256
    levels = [math.sqrt(energy * 64 / weight_sum / corner_power) for energy in (63, 65)]
    steep = Channel(42, noise=0, spacing=1)
    for kappa in (STEEP_KAPPA, -STEEP_KAPPA):
        steep.kappa = kappa
        for chunk in range(25):
            steep.gain = levels[chunk % 2]
            run.beats(steep.beats(16, modulation="qpsk"))
        if kappa > 0:
            run.beats(channel.beats(300))
    run.beats(idle_beats(16 * 8 + LATENCY_MAX))
    fit_reads(run, 500, run.beat_now() - LATENCY_MAX, 250)

    def singular_windows(result, loads):
        regular = zero_det = empty = 0
        for s0, s1, s2, *_ in result.snapshots:
            s1 = s1 - (1 << 32) if s1 >> 31 else s1
            if s0 == 0:
                empty += 1
            elif s0 * s2 - s1 * s1 == 0:
                zero_det += 1
            else:
                regular += 1
        check_true(zero_det >= 10 and empty >= 3 and regular >= 50,
                   f"singular: windows regular {regular}, det 0 {zero_det}, empty {empty}")
        check_true(any(signed16(kappa) != 0 for _, kappa, _ in result.fits[90:140]),
                   "singular: no kappa held")
        kappas = [kappa for _, kappa, _ in result.fits]
        check_true(0x7FFF in kappas and 0x8000 in kappas, "singular: kappa never saturates")
    run.epoch.checks.append(singular_windows)
    run.notes.append(f"constant energy from beat {constant_start}")
    return run


# =============================================================================
# fullscale
# =============================================================================

def run_fullscale():
    run = Run("fullscale", 4400, 105)
    ramp = 2000
    channel = Channel(15, gain=1.4, noise=1.0, kappa=300, drift=0.25 / (2 * ramp), spacing=8,
                      corner_share=0.85)
    power_up(run, channel.beats(40))
    run.beats(channel.beats(ramp // 2))

    # Clipping bends a drifting corner off the QPSK points, and a wider window
    # then holds a wild kappa through the constant energy that follows. The
    # drift therefore stops on a quarter turn before the corners go full scale.
    channel.phase_hold = 0.25
    channel.gain = 1.8
    channel.corner_share = 1.0
    run.beats(channel.beats(ramp // 2))

    # mixed energies at full scale
    channel.corner_share = 0.5
    run.beats(channel.beats(400))
    run.beats(idle_beats(300))
    run.beats(channel.beats(48))
    run.beats(idle_beats(16 * 8 + LATENCY_MAX))
    fit_reads(run, 500, ramp, 500)

    def full_scale(result, loads):
        check_true(result.range_ok, "fullscale: sums out of range")
        traced = simulate(epoch_beats(run, run.epoch), loads, taps=TAPS, trace=True)
        energies = [entry[0] for entry in traced.trace[:4 * ramp]]
        amplitudes = [entry[6] for entry in traced.trace if entry[5] == 63]
        check_true(max(energies) == 127, "fullscale: E never reaches 127")
        check_true(sum(1 for value in energies if value >= 120) > 0.15 * len(energies),
                   "fullscale: E not near 127")
        check_true(len(amplitudes) > 1000 and max(amplitudes) >= 178,
                   "fullscale: pilots too small")
    run.epoch.checks.append(full_scale)
    return run


# =============================================================================
# pilots
# =============================================================================

def gap_pattern(rng, count, share):
    return [0 if rng.random() < share else 1 for _ in range(count)]


def run_pilots():
    run = Run("pilots", 1700, 106)
    channel = Channel(16, gain=1.0, noise=2.0, theta=0.05, first_pilot=5)
    power_up(run, idle_beats(40))
    rng = random.Random(61)
    first_half = 900
    valid = gap_pattern(rng, first_half, 0.1)
    for n in range(100, 140):
        valid[n] = 0
    extra = []
    for n in (420, 530, 610, 777):
        valid[n] = 1
        extra.append((n, 2))
    run.beats(channel.beats(first_half, valid=valid, extra_pilots=extra))
    first_count = channel.off_grid
    valid = gap_pattern(rng, 1100, 0.1)
    extra = [(n, lane) for n, lane in ((250, 1), (400, 3), (533, 0), (670, 2), (800, 1))]
    for n, _ in extra:
        valid[n] = 1
    run.beats(channel.beats(1100, valid=valid, extra_pilots=extra))
    total_count = channel.off_grid
    run.beats(idle_beats(16 * 8 + LATENCY_MAX))

    run.at(run.beat_cycle(first_half + 30))
    run.read(PILOT_SLIPS, first_count)
    run.at(run.beat_cycle(first_half + 900))
    run.read(PILOT_SLIPS, total_count)
    run.coef(GAIN)

    def slips(result, loads):
        check_true(result.slips[-1] == total_count,
                   f"pilots: model counts {result.slips[-1]} slips, {total_count} injected")
        check_true(result.slips[first_half - 1] == first_count,
                   "pilots: slips before the first read")
        check_true(total_count >= 7, "pilots: too few off-grid pilots")
    run.epoch.checks.append(slips)
    run.notes.append(f"{total_count} off-grid pilots injected")
    return run


# =============================================================================
# gaps
# =============================================================================

def run_gaps():
    run = Run("gaps", 2900, 111)
    channel = Channel(21, gain=1.0, noise=2.0, kappa=300, theta=-0.03)
    power_up(run, channel.beats(40))
    rng = random.Random(71)
    lengths = [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 15, 16, 17, 23, 31, 32, 33, 63, 64, 65,
               100, 127, 128, 129]
    rng.shuffle(lengths)
    valid = [1] * 64
    for length in lengths:
        valid += [0] * length + [1] * rng.randint(5, 60)
    extra = []
    position = len(valid)
    valid += [1] * 200
    for offset in (37, 91, 150):
        extra.append((position + offset, 1 + offset % 3))
    run.beats(channel.beats(len(valid), valid=valid, extra_pilots=extra))
    injected = channel.off_grid
    run.beats(idle_beats(300))
    run.beats(channel.beats(600, valid=gap_pattern(rng, 600, 0.3)))
    run.beats(idle_beats(16 * 8 + LATENCY_MAX))
    run.at(run.beat_cycle(len(valid) + 1100))
    run.read(PILOT_SLIPS, injected)
    run.coef(THETA)

    def gaps(result, loads):
        check_true(result.slips[-1] == injected and injected >= 2, "gaps: slips")
        check_true(any(snapshot[0] == 0 for snapshot in result.snapshots), "gaps: no empty window")
    run.epoch.checks.append(gaps)
    return run


# =============================================================================
# config
# =============================================================================

def config_b():
    return make_config(scale=7, spacing=16, weights=symmetric_weights(24, [8, 6, 4, 2, 2, 2]),
                       table=[63 - i for i in range(32)])


def config_d():
    config = default_config()
    config.scale = 9
    config.weights[0] = 40
    config.weights[HALF] = 0
    for i, value in ((2, 12), (7, 60), (20, 33)):
        config.table[i] = value
    return config


def run_config():
    run = Run("config", 700, 107)
    channel = Channel(17, gain=1.0, noise=2.0, kappa=450, theta=0.04)
    power_up(run, channel.beats(40))

    # reset values, errors and reserved bits
    run.read(CTRL, 0)
    run.read(ENERGY_SCALE, 8)
    run.read(PILOT_SPACING, 0x20)
    default = default_config()
    for i, weight in enumerate(default.weights):
        run.read(WEIGHT + 4 * i, weight)
    for i in (0, 1, 17, 31):
        run.read(RELIABILITY + 4 * i, 63 - 2 * i)
    run.read(0x00C, 0, error=1)
    run.read(WEIGHT + 4 * (HALF + 1), 0, error=1)
    run.read(0x114, 0, error=1)
    run.read(0xFFC, 0, error=1)
    run.write(THETA, 0x12345678, error=1)
    run.write(0x00C, 0xFFFFFFFF, error=1)
    run.write(ENERGY_SCALE, 0xFFFFFFF5, track=False)
    run.read(ENERGY_SCALE, 0x5)
    run.write(ENERGY_SCALE, 8)
    run.write(RELIABILITY + 4 * 3, 0xFFFFFFC0, track=False)
    run.read(RELIABILITY + 4 * 3, 0)
    run.write(RELIABILITY + 4 * 3, 57)
    run.write(CTRL, 0, track=False)
    run.read(CTRL, 0)

    # epoch 0: staging in mid-traffic, apply, staging writes in flight
    run.beats(channel.beats(3000))
    b = config_b()
    run.stage(b)
    run.load(LOAD_BASE)
    apply_cycle = run.free_at() + 8
    run.at(apply_cycle)
    run.apply()
    run.write(ENERGY_SCALE, 10)
    run.write(WEIGHT + 4, 11)
    run.write(RELIABILITY + 4 * 5, 3)
    run.read(ENERGY_SCALE, 10)
    run.poll(CTRL, 0, 1)
    run.load(LOAD_POLL, 0, 1)
    candidates = run.load_candidates(apply_cycle)
    run.epoch.candidates = [(block, ANY, {block: b}) for block in candidates]
    run.epoch.keep = (candidates[-1] + 60) * 8
    run.notes.append(f"epoch 0 load candidates {candidates[0]} to {candidates[-1]}")
    fit_reads(run, (candidates[-1] + 40) * 8, (candidates[-1] + 40) * 8 + 600, 300)

    # two applies back to back that send the copy the core already holds
    run.stage(b)
    run.load(LOAD_BASE)
    run.apply()
    run.apply()
    run.poll(CTRL, 0, 1)
    run.load(LOAD_POLL, 1, 2)
    run.read(PILOT_SLIPS, 0)

    # APB reset alone, then two applies queued behind a long core reset
    reset_cycle = run.now + 60
    run.at(reset_cycle - 150)
    run.apb_reset()
    run.read(ENERGY_SCALE, 8)
    run.read(CTRL, 0)
    run.at(reset_cycle + 20)
    run.apply()
    run.stage(config_d())
    run.apply()
    run.read(CTRL, 1)
    run.beats(channel.beats(60))
    run.core_reset(260, channel.beats(260))
    run.beats(channel.beats(1400))
    run.at(run.beat_cycle(400))
    run.load(LOAD_RECORD)
    run.read(CTRL, 0)
    run.read(PILOT_SLIPS, 0)
    run.epoch.candidates = [(block, ANY, {block: config_d()}) for block in range(16)]
    run.epoch.keep = (16 + 32) * 8
    fit_reads(run, 700, 1200, 250)
    run.beats(idle_beats(LATENCY_MAX))
    return run


# =============================================================================
# core_reset
# =============================================================================

def config_a():
    config = config_b()
    config.scale = 9
    config.spacing = 32
    config.weights[0] = 30
    config.weights[2] = 3
    config.table[4] = 20
    config.table[9] = 61
    return config


CORE_OFFSETS = 40
OFFSET_APPLY_BEAT = 300


def offset_epoch_traffic():
    channel = Channel(181, gain=1.0, noise=2.0, kappa=500, theta=0.01)
    return channel.beats(OFFSET_APPLY_BEAT + 200 + CORE_OFFSETS + CORE_RESET_CYCLES)


def run_core_reset():
    run = Run("core_reset", 3100, 108)
    channel = Channel(18, gain=1.0, noise=2.0, kappa=500, theta=-0.02)
    power_up(run, channel.beats(40))

    # epoch 0: apply X, then a core reset in the middle of a table rewrite
    x = config_b()
    run.stage(x)
    apply_cycle = run.free_at() + 8
    run.at(apply_cycle)
    run.load(LOAD_BASE)
    run.apply()
    run.poll(CTRL, 0, 1)
    run.load(LOAD_POLL, 0, 1)
    candidates = run.load_candidates(apply_cycle)
    run.epoch.candidates = [(block, ANY, {block: x}) for block in candidates]
    run.epoch.keep = (candidates[-1] + 40) * 8
    rewrite = run.free_at() + 20
    run.at(rewrite)
    table = list(x.table)
    for i in range(0, 32, 4):
        table[i] = (5 * i + 7) % 64
    for i in range(8):
        run.write(RELIABILITY + 4 * i, table[i])
    reset_cycle = run.free_at() + 2
    if reset_cycle < run.now:
        raise ValueError(f"core_reset: epoch 0 ends at {run.now}, reset wanted at {reset_cycle}")
    run.beats(channel.beats(reset_cycle - run.now))
    for i in range(8, 32):
        run.write(RELIABILITY + 4 * i, table[i])
    run.core_reset(CORE_RESET_CYCLES, channel.beats(CORE_RESET_CYCLES))
    run.notes.append(f"table rewrite from cycle {rewrite}, core reset at {reset_cycle}")

    # epoch 1: the core loads X by itself, and A is applied for the sweep
    auto_candidates = list(range(0, 12))
    run.epoch.candidates = [(block, ANY, {block: x}) for block in auto_candidates]
    run.epoch.keep = (auto_candidates[-1] + 32) * 8
    run.beats(channel.beats(1000))
    run.at(run.beat_cycle(500))
    run.load(LOAD_RECORD)
    run.stage(config_a())
    run.apply()
    run.poll(CTRL, 0, 1)
    run.core_reset(CORE_RESET_CYCLES, channel.beats(CORE_RESET_CYCLES))

    # offset sweep: every epoch loads the copy applied in the epoch before
    configs = (config_b(), config_a())
    held = config_a()
    for offset in range(CORE_OFFSETS + 1):
        epoch = run.epoch
        traffic = offset_epoch_traffic()
        epoch.candidates = [(block, ANY, {block: held}) for block in auto_candidates]
        epoch.keep = OFFSET_APPLY_BEAT + 12 - LATENCY_MIN
        epoch.model_beats = epoch.keep + 16 * 8 + 8
        run.at(run.beat_cycle(120))
        run.load(LOAD_RECORD)
        if offset == CORE_OFFSETS:
            run.beats(traffic[:OFFSET_APPLY_BEAT + 200])
            break
        following = configs[offset % 2]
        run.stage(following)
        run.at(run.beat_cycle(OFFSET_APPLY_BEAT))
        run.apply()
        reset_at = run.beat_cycle(OFFSET_APPLY_BEAT) + 12 + offset
        length = reset_at - run.now
        run.beats(traffic[:length])
        run.core_reset(CORE_RESET_CYCLES, traffic[length:length + CORE_RESET_CYCLES])
        held = following
    run.beats(idle_beats(LATENCY_MAX))
    run.notes.append(f"{CORE_OFFSETS} reset offsets after an apply {OFFSET_APPLY_BEAT} beats "
                     "into each epoch")
    return run


# =============================================================================
# apb_reset
# =============================================================================

APB_RESET_DELAYS = [-1000, 300, 1000, 1800] + [2500 + 5000 * k for k in range(11)]
APB_APPLY_BEAT = 260


def run_apb_reset():
    run = Run("apb_reset", 2600, 109)
    channel = Channel(19, gain=1.0, noise=2.0, kappa=400, theta=0.03)
    power_up(run, channel.beats(40))
    x = config_d()
    for delay in APB_RESET_DELAYS:
        traffic = Channel(191, gain=1.0, noise=2.0, kappa=400, theta=0.03).beats(600)
        epoch = run.epoch
        run.at(run.beat_cycle(150))
        run.load(LOAD_BASE)
        run.stage(x)
        apply_cycle = run.beat_cycle(APB_APPLY_BEAT)
        run.at(apply_cycle)
        run.write_reset(CTRL, 1, delay)
        run.read(ENERGY_SCALE, 8)

        # The status request needs two pclk edges through its synchronizer
        # after the APB side leaves reset, so the copies change at the fifth
        # edge after presetn rises at the earliest. The second access
        # completes at that edge and must still read the cleared THETA.
        run.read(THETA, 0)
        run.read(CTRL, 0)
        run.at(apply_cycle + 300)
        run.load(LOAD_EITHER)
        candidates = run.load_candidates(apply_cycle, first_offset=1, span=10)
        epoch.candidates = [(NONE, ANY, {})]
        if delay >= 0:
            epoch.candidates += [(block, ANY, {block: x}) for block in candidates]
        reset_at = apply_cycle + 340
        run.beats(traffic[:reset_at - run.now])
        run.core_reset(CORE_RESET_CYCLES, traffic[500:500 + CORE_RESET_CYCLES])
    run.beats(channel.beats(700))
    run.beats(idle_beats(LATENCY_MAX))
    run.at(run.beat_cycle(400))
    run.read(CTRL, 0)
    run.coef(GAIN)

    def old_and_new_differ(result, loads):
        if loads:
            return
        block = (APB_APPLY_BEAT + 16) // 8
        loaded = model_output(run, epoch_beats(run, run.epochs[0])[:len(result.out)], {block: x})
        differing = sum(1 for a, b in zip(result.out[:run.epochs[0].keep], loaded.out)
                        if a is not None and a != b)
        check_true(differing > 50, f"apb_reset: old and new configuration differ in {differing} beats")
        run.notes.append(f"old and new configuration differ in {differing} checked beats")
    run.epochs[0].checks.append(old_and_new_differ)
    run.notes.append(f"{len(APB_RESET_DELAYS)} APB reset delays after an apply, "
                     f"{APB_RESET_DELAYS[0]} to {APB_RESET_DELAYS[-1]} ps")
    return run


# =============================================================================
# both_resets
# =============================================================================

def random_config(rng):
    config = default_config()
    config.scale = rng.randint(5, 10)
    config.spacing = rng.choice((8, 16, 32, 64))
    for i in rng.sample(range(HALF + 1), 2):
        config.weights[i] = rng.randint(0, 63)
    for i in rng.sample(range(32), 6):
        config.table[i] = rng.randint(0, 63)
    return config


def both_resets(run, rng, start_cycle, end_together):
    """Both resets at their minimum lengths, starting or ending together."""
    apb_cycles = APB_RESET_CYCLES * PCLK_CYCLES
    if end_together:
        core_start = start_cycle + int(apb_cycles) - CORE_RESET_CYCLES
        run.at(start_cycle)
    else:
        core_start = start_cycle
        run.at(start_cycle - 1)
    run.apb_reset()
    run.read(CTRL, 0)
    run.read(ENERGY_SCALE, 8)
    run.beats(random_beats(rng, core_start - run.now))
    run.core_reset(CORE_RESET_CYCLES, random_beats(rng, CORE_RESET_CYCLES))


def run_both_resets():
    run = Run("both_resets", 4100, 110)
    rng = random.Random(2024)
    power_up(run, random_beats(rng, 40))

    # epoch 0: random traffic and a random configuration
    run.beats(random_beats(rng, 700))
    run.at(run.beat_cycle(100))
    config = random_config(rng)
    run.stage(config)
    run.load(LOAD_BASE)
    apply_cycle = run.free_at() + 4
    run.at(apply_cycle)
    run.apply()
    run.poll(CTRL, 0, 1)
    run.load(LOAD_POLL, 0, 1)
    candidates = run.load_candidates(apply_cycle)
    run.epoch.candidates = [(block, ANY, {block: config}) for block in candidates]
    run.epoch.keep = (candidates[-1] + 24) * 8
    for _ in range(12):
        addr = RELIABILITY + 4 * rng.randrange(32)
        run.write(addr, rng.randint(0, 63))
    start = max(run.now, run.free_at()) + 20
    both_resets(run, rng, start, end_together=False)

    # epoch 1: random again, with a transfer in flight when both resets end
    run.beats(random_beats(rng, 600))
    config = random_config(rng)
    run.at(run.beat_cycle(100))
    run.stage(config)
    apply_cycle = run.now + 20
    run.at(apply_cycle)
    run.apply()
    epoch = run.epoch
    first_load = (apply_cycle - epoch.c0) // 8 + 1

    # The window looks ahead into the next block, so a load at block L can
    # already change fit L - 1, which the outputs of block L - 16 use.
    epoch.keep = 8 * (first_load - 16)
    both_resets(run, rng, apply_cycle + 20, end_together=True)

    def load_unseen(result, loads):
        loaded = simulate(epoch_beats(run, epoch), {first_load: config}, taps=TAPS)
        check_true(loaded.out[:epoch.keep] == result.out[:epoch.keep],
                   "both_resets: a load in flight shows in the checked beats")
    epoch.checks.append(load_unseen)

    # epoch 2: data after the resets
    channel = Channel(20, gain=1.0, noise=2.0, kappa=350, theta=0.07)
    run.beats(channel.beats(900))
    run.beats(idle_beats(LATENCY_MAX))
    run.at(run.beat_cycle(600))
    run.coef(KAPPA, signed_value=True)
    run.read(CTRL, 0)
    return run


# =============================================================================
# Main
# =============================================================================

RUNS = {
    "workload": run_workload,
    "drift": run_drift,
    "wrap": run_wrap,
    "singular": run_singular,
    "fullscale": run_fullscale,
    "pilots": run_pilots,
    "config": run_config,
    "core_reset": run_core_reset,
    "apb_reset": run_apb_reset,
    "both_resets": run_both_resets,
    "gaps": run_gaps,
}


def main():
    global TAPS, HALF, CASES
    parser = argparse.ArgumentParser(description="Writes the testbench cases.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--package", type=Path, default=PACKAGE,
                        help="package file that sets WINDOW_TAPS (default: rtl/tcpr_pkg.sv)")
    parser.add_argument("--out", type=Path, default=CASES,
                        help="folder that receives the cases (default: tests/cases)")
    args = parser.parse_args()
    TAPS = read_window_taps(args.package)
    HALF = (TAPS - 1) // 2
    CASES = args.out.resolve()
    names = args.runs or list(RUNS)
    print(f"WINDOW_TAPS {TAPS}")
    for name in names:
        write_run(RUNS[name]())


if __name__ == "__main__":
    main()
