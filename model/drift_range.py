#!/usr/bin/env python3
# =============================================================================
# drift_range.py: how fast a laser phase drift the reference model follows
# =============================================================================
#
# Runs the bit-exact reference model on 16QAM with a pilot every 32 symbols,
# Gaussian noise of the given rms in ADC steps on I and on Q, unit gain, no
# nonlinear phase and the default configuration, with the phase turning at a
# constant rate in turns per symbol. The stream is the testbench's own
# (Channel of the case generator); a recording wrapper of its random source
# keeps the points that were sent. For each rate it prints how far the output
# symbols lie from the sent points, in ADC steps, over each tenth of the run,
# and how many of them are nearer another 16QAM point than the one sent.
#
#   python3 model/drift_range.py 4.5e-5 1.2e-4 --turns 34
#
# The figure of the specification (section 5.5) comes from this command.

import argparse
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

from model.tcpr_model import simulate  # noqa: E402
import generate  # noqa: E402


class Recorder:
    """Random source that keeps every choice() it returns."""

    def __init__(self, rng):
        self.rng = rng
        self.choices = []

    def choice(self, values):
        value = self.rng.choice(values)
        self.choices.append(value)
        return value

    def gauss(self, mu, sigma):
        return self.rng.gauss(mu, sigma)

    def random(self):
        raise RuntimeError("the drift run uses no corner share")


def lanes(word):
    out = []
    for lane in range(4):
        i = (word >> (16 * lane)) & 0xFF
        q = (word >> (16 * lane + 8)) & 0xFF
        out.append((i - 256 if i > 127 else i, q - 256 if q > 127 else q))
    return out


def nearest(v):
    return max(-96, min(96, 64 * math.floor(v / 64) + 32))


def run(rate, turns, noise, seed):
    beats_total = int(math.ceil(turns / rate / 4))
    channel = generate.Channel(seed, gain=1.0, noise=noise, kappa=0, drift=rate, spacing=32)
    recorder = Recorder(channel.rng)
    channel.rng = recorder
    beats = channel.beats(beats_total)
    if len(recorder.choices) != 2 * 4 * beats_total:
        raise RuntimeError("unexpected number of drawn levels")
    sent = [(32 * recorder.choices[2 * k], 32 * recorder.choices[2 * k + 1])
            for k in range(4 * beats_total)]
    result = simulate(beats, taps=generate.TAPS)
    if not result.range_ok:
        print(f"rate {rate:.3g}: sums out of range")
    rows = []
    tenth = beats_total // 10
    for part in range(10):
        errors = []
        wrong = 0
        for n in range(part * tenth, (part + 1) * tenth):
            out = result.out[n]
            if out is None:
                continue
            for lane, (x, y) in enumerate(lanes(out[1])):
                i, q = sent[4 * n + lane]
                errors.append(math.hypot(x - i, y - q))
                wrong += (nearest(x), nearest(y)) != (i, q)
        if not errors:
            rows.append((part, 0, None, None, 0))
            continue
        rms = math.sqrt(sum(e * e for e in errors) / len(errors))
        rows.append((part, len(errors), rms, max(errors), wrong))
    return beats_total, result, rows


def main():
    parser = argparse.ArgumentParser(description="Drift that the reference model follows.")
    parser.add_argument("rates", nargs="+", type=float, help="drift in turns per symbol")
    parser.add_argument("--turns", type=float, default=34.0, help="turns of the drift")
    parser.add_argument("--noise", type=float, default=1.0, help="rms noise in ADC steps")
    parser.add_argument("--seed", type=int, default=25)
    args = parser.parse_args()
    print(f"WINDOW_TAPS {generate.TAPS}, 16QAM, pilot spacing 32, noise {args.noise} "
          f"steps rms, seed {args.seed}")
    for rate in args.rates:
        beats_total, result, rows = run(rate, args.turns, args.noise, args.seed)
        print(f"rate {rate:.3g} turn/symbol: {beats_total} beats, {args.turns:g} turns, "
              f"slips {result.slips[-1] if result.slips else 0}")
        print("  tenth  symbols  rms error (steps)  max error (steps)  off the sent point")
        for part, count, rms, peak, wrong in rows:
            if rms is None:
                print(f"  {part:5d}  {count:7d}  {'-':>17}  {'-':>17}  {'-':>17}")
            else:
                print(f"  {part:5d}  {count:7d}  {rms:17.1f}  {peak:17.1f}  {wrong:17d}")


if __name__ == "__main__":
    main()
