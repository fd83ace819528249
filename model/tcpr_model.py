# ============================================================================
# tcpr_model.py: bit-exact reference model of Tramore-CPR
# ============================================================================

import math


# ============================================================================
# Readings of open points
# ============================================================================

# Beats after the end of the list are taken as invalid (p = 0) by the energy
# window. With False, fit j is only reported once the look-ahead of the energy
# window past beat 8j + 7 lies inside the list as well.
TAIL_IS_IDLE = True

# A field that a fit keeps holds its value in C(j - 1), the register as fit j
# is written. With "held", a kept kappa is the kh of the snapshot instead.
KEPT_KAPPA_SOURCE = "register"

# Fit indices read by each user of the coefficient register
PROVISIONAL_LAG = 8      # provisional derotator and frame use C(b - 8)
FINAL_LEAD = 15          # final derotator and out_gain use C(b + 15)
HELD_LAG = 5             # kh of snapshot j is kappa of C(j - 5)

RESET_COEFFICIENTS = (0, 0, 0)


# ============================================================================
# Formats and narrowing
# ============================================================================

BEAT_LANES = 4
BLOCK_BEATS = 8
WINDOW_BEATS = 256
HISTORY_BLOCKS = WINDOW_BEATS // BLOCK_BEATS
ENERGY_CENTRE = 64
PILOT_WEIGHT = 63
QUARTER_TURN = 256
MASK32 = (1 << 32) - 1


def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, low, high):
    if x < low:
        return low
    if x > high:
        return high
    return x


def wrap10(x):
    return ((x + 512) & 1023) - 512


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


# ============================================================================
# Sine table
# ============================================================================

QUARTER_WAVE = [math.floor(256 * math.sin(2 * math.pi * i / 1024) + 0.5)
                for i in range(257)]


def sine_cosine(m):
    quadrant = m >> 8
    i = m & 255
    low = QUARTER_WAVE[i]
    high = QUARTER_WAVE[256 - i]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


SINE = [sine_cosine(m)[0] for m in range(1024)]
COSINE = [sine_cosine(m)[1] for m in range(1024)]


# ============================================================================
# Data path pieces
# ============================================================================

DETECTOR_GAIN = {2: 10430, 10: 2086, 18: 1159}


def power(i, q, scale):
    return sat(rnd(i * i + q * q, scale), 0, 127)


def energy(powers, weights):
    """powers holds p(k - M) .. p(k + M)."""
    taps = len(powers)
    centre = taps // 2
    total = 0
    for j in range(taps):
        total += weights[abs(j - centre)] * powers[j]
    return sat(rnd(total, 6), 0, 127)


def derotation_phase(theta, kappa, nrg):
    phi = (theta + rnd(kappa * (nrg - ENERGY_CENTRE), 4)) & 0xFFFF
    return rnd(phi, 6) & 1023


def derotate(i, q, m):
    sine = SINE[m]
    cosine = COSINE[m]
    rotated_i = sat(rnd(i * cosine + q * sine, 8), -128, 127)
    rotated_q = sat(rnd(q * cosine - i * sine, 8), -128, 127)
    return rotated_i, rotated_q


def decide(v, pilot):
    if pilot:
        return 3 if v >= 0 else -3
    if v < -64:
        return -3
    if v < 0:
        return -1
    if v < 64:
        return 1
    return 3


def residual_phase(rotated_i, rotated_q, decision_i, decision_q):
    z = rotated_q * decision_i - rotated_i * decision_q
    gain = DETECTOR_GAIN[decision_i * decision_i + decision_q * decision_q]
    return sat(rnd(z * gain, 12), -512, 511)


def evm_index(rotated_i, rotated_q, decision_i, decision_q):
    v = abs(rotated_i - 32 * decision_i) + abs(rotated_q - 32 * decision_q)
    return sat(rnd(v, 1), 0, 31)


def pilot_amplitude(rotated_i, rotated_q):
    return sat(rnd((abs(rotated_i) + abs(rotated_q)) * 181, 8), 0, 255)


def soft_weight(valid, pilot, index, table, error):
    if not valid:
        return 0
    if error < -QUARTER_TURN or error > QUARTER_TURN:
        return 0
    if pilot:
        return PILOT_WEIGHT
    return table[index]


def frame_of(theta):
    return rnd(theta, 6) & 1023


# ============================================================================
# Solver
# ============================================================================

def solve(snapshot, frame, previous, held_kappa):
    """One fit from a snapshot, the previous register value and kh."""
    s0, s1, s2, s3, s4, pilots, amplitudes = snapshot
    s0 = signed(s0, 32)
    s1 = signed(s1, 32)
    s2 = signed(s2, 32)
    s3 = signed(s3, 32)
    s4 = signed(s4, 32)
    theta, kappa, gain = previous

    if s0 != 0:
        det = s0 * s2 - s1 * s1
        if det != 0:
            offset = trunc_div((s2 * s3 - s1 * s4) * 64, det)
            kappa = sat(trunc_div((s0 * s4 - s1 * s3) * 1024, det), -32768, 32767)
        else:
            offset = trunc_div(s3 * 1024 - held_kappa * s1, s0 * 16)
            if KEPT_KAPPA_SOURCE == "held":
                kappa = held_kappa
        theta = (frame * 64 + sat(offset, -32768, 32767)) & 0xFFFF

    if pilots != 0:
        gain = sat(trunc_div(amplitudes * 256, pilots), 0, 65535)

    return theta, kappa, gain


# ============================================================================
# Configuration
# ============================================================================

class Config:
    def __init__(self, scale, spacing, weights, table):
        self.scale = scale
        self.spacing = spacing
        self.weights = list(weights)
        self.table = list(table)

    @staticmethod
    def default(taps=9):
        half = (taps - 1) // 2
        weights = [sat(64 - 12 * half, 0, 63)] + [6] * half
        table = [63 - 2 * i for i in range(32)]
        return Config(8, 0x20, weights, table)

    def fields(self, taps):
        """Register contents as the core sees them."""
        half = (taps - 1) // 2
        if len(self.weights) != half + 1:
            raise ValueError(f"{taps} taps need {half + 1} weights")
        if len(self.table) != 32:
            raise ValueError("the reliability table has 32 entries")
        return (self.scale & 0xF,
                max(self.spacing & 0xFF, 4),
                [w & 0x3F for w in self.weights],
                [t & 0x3F for t in self.table])

    def __repr__(self):
        return (f"Config(scale={self.scale}, spacing={self.spacing}, "
                f"weights={self.weights}, table={self.table})")


# ============================================================================
# Simulation
# ============================================================================

class Result:
    def __init__(self):
        self.out = []
        self.fits = []
        self.fit_count = 0
        self.slips = []
        self.snapshots = []
        self.sums = ()
        self.frames = []
        self.history_wrapped = False
        self.range_ok = True
        self.trace = None


SUM_LOW = (0, -(1 << 31), 0, -(1 << 31), -(1 << 31), 0, 0)
SUM_HIGH = (MASK32, (1 << 31) - 1, MASK32, (1 << 31) - 1, (1 << 31) - 1,
            MASK32, MASK32)


def in_range(sums):
    for value, low, high in zip(sums, SUM_LOW, SUM_HIGH):
        if value < low or value > high:
            return False
    return True


def simulate(beats, loads=None, taps=9, trace=False):
    if taps % 2 == 0 or not 5 <= taps <= 13:
        raise ValueError("WINDOW_TAPS is odd, from 5 to 13")
    half = (taps - 1) // 2
    loads = loads or {}
    beat_count = len(beats)
    block_count = (beat_count + BLOCK_BEATS - 1) // BLOCK_BEATS
    symbol_count = BEAT_LANES * beat_count
    result = Result()

    # Configuration of each block
    current = Config.default(taps).fields(taps)
    block_config = []
    for b in range(block_count):
        if b in loads:
            current = loads[b].fields(taps)
        block_config.append(current)

    # Input stage
    valid = [0] * beat_count
    pilot_bits = [0] * beat_count
    symbol_i = [0] * symbol_count
    symbol_q = [0] * symbol_count
    symbol_pilot = [0] * symbol_count
    for n, (beat_valid, data, pilot) in enumerate(beats):
        if not beat_valid:
            continue
        valid[n] = 1
        pilot_bits[n] = pilot & 0xF
        for lane in range(BEAT_LANES):
            k = BEAT_LANES * n + lane
            i = (data >> (16 * lane)) & 0xFF
            q = (data >> (16 * lane + 8)) & 0xFF
            symbol_i[k] = i - 256 if i & 0x80 else i
            symbol_q[k] = q - 256 if q & 0x80 else q
            symbol_pilot[k] = (pilot >> lane) & 1

    # Power, padded by half a window on both sides
    powers = [0] * (symbol_count + 2 * half)
    for k in range(symbol_count):
        scale = block_config[k // (BEAT_LANES * BLOCK_BEATS)][0]
        i = symbol_i[k]
        q = symbol_q[k]
        value = i * i + q * q
        if scale:
            value = (value + (1 << (scale - 1))) >> scale
        powers[k + half] = 127 if value > 127 else value

    # Energy window
    energies = [0] * symbol_count
    for k in range(symbol_count):
        weights = block_config[k // (BEAT_LANES * BLOCK_BEATS)][2]
        centre = k + half
        total = weights[0] * powers[centre]
        for j in range(1, half + 1):
            total += weights[j] * (powers[centre - j] + powers[centre + j])
        total = (total + 32) >> 6
        energies[k] = 127 if total > 127 else total

    # Running state
    coefficients = []
    sums = [0] * 7
    arrivals = [[] for _ in range(7)]
    frame = 0
    history = []
    cumulative = 0
    locked = False
    grid_position = 0
    slips = 0
    range_ok = True
    trace_list = [] if trace else None
    wrapped = False

    def fit(j):
        return coefficients[j] if j >= 0 else RESET_COEFFICIENTS

    for b in range(block_count):
        _, spacing, _, table = block_config[b]
        theta, kappa, _ = fit(b - PROVISIONAL_LAG)

        # Frame switch and correction
        new_frame = frame_of(theta) if b >= PROVISIONAL_LAG else 0
        delta = wrap10(new_frame - frame)
        frame = new_frame
        result.frames.append(frame)
        cumulative += delta
        if cumulative < -32768 or cumulative > 32767:
            wrapped = True
        history.append(cumulative & 0xFFFF)
        sums[3] -= delta * sums[0]
        sums[4] -= delta * sums[1]
        if range_ok and not in_range(sums):
            range_ok = False
        if b >= HISTORY_BLOCKS:
            correction = signed(history[b] - history[b - HISTORY_BLOCKS], 16)
        else:
            correction = 0

        # Configuration load
        if b in loads:
            locked = False

        for n in range(BLOCK_BEATS * b, min(BLOCK_BEATS * (b + 1), beat_count)):
            beat_valid = valid[n]
            term_s = term_sc = term_scc = term_se = term_sce = 0
            term_pilots = term_amplitude = 0

            for k in range(BEAT_LANES * n, BEAT_LANES * n + BEAT_LANES):
                i = symbol_i[k]
                q = symbol_q[k]
                pilot = symbol_pilot[k]
                nrg = energies[k]
                c = nrg - 64

                # Provisional derotator
                phi = (theta + ((kappa * c + 8) >> 4)) & 0xFFFF
                m = ((phi + 32) >> 6) & 1023
                sine = SINE[m]
                cosine = COSINE[m]
                x = (i * cosine + q * sine + 128) >> 8
                x = -128 if x < -128 else 127 if x > 127 else x
                y = (q * cosine - i * sine + 128) >> 8
                y = -128 if y < -128 else 127 if y > 127 else y

                # Slicer and phase detector
                if pilot:
                    decision_i = 3 if x >= 0 else -3
                    decision_q = 3 if y >= 0 else -3
                else:
                    decision_i = -3 if x < -64 else -1 if x < 0 else 1 if x < 64 else 3
                    decision_q = -3 if y < -64 else -1 if y < 0 else 1 if y < 64 else 3
                z = y * decision_i - x * decision_q
                r = (z * DETECTOR_GAIN[decision_i * decision_i + decision_q * decision_q]
                     + 2048) >> 12
                r = -512 if r < -512 else 511 if r > 511 else r
                ph = (m + r) & 1023
                e = ((ph - frame + 512) & 1023) - 512

                # Soft weight and amplitude
                if not beat_valid or e < -QUARTER_TURN or e > QUARTER_TURN:
                    s = 0
                elif pilot:
                    s = PILOT_WEIGHT
                else:
                    v = abs(x - 32 * decision_i) + abs(y - 32 * decision_q)
                    index = (v + 1) >> 1
                    s = table[31 if index > 31 else index]
                a = ((abs(x) + abs(y)) * 181 + 128) >> 8
                if a > 255:
                    a = 255

                # Arriving terms
                sc = s * c
                term_s += s
                term_sc += sc
                term_scc += sc * c
                term_se += s * e
                term_sce += sc * e
                if pilot:
                    term_pilots += 1
                    term_amplitude += a

                if trace_list is not None:
                    trace_list.append((nrg, m, r, ph, e, s, a, c))

            # Net change, departing terms rebuilt from their stored fields
            arriving = (term_s, term_sc, term_scc, term_se, term_sce,
                        term_pilots, term_amplitude)
            for index in range(7):
                arrivals[index].append(arriving[index])
            if n >= WINDOW_BEATS:
                old = n - WINDOW_BEATS
                departing = (
                    arrivals[0][old],
                    arrivals[1][old],
                    arrivals[2][old],
                    arrivals[3][old] - correction * arrivals[0][old],
                    arrivals[4][old] - correction * arrivals[1][old],
                    arrivals[5][old],
                    arrivals[6][old])
            else:
                departing = (0,) * 7
            for index in range(7):
                sums[index] += arriving[index] - departing[index]
            if range_ok and not in_range(sums):
                range_ok = False

            # Pilot grid
            if beat_valid:
                flags = pilot_bits[n]
                for lane in range(BEAT_LANES):
                    if flags >> lane & 1:
                        if not locked:
                            locked = True
                            grid_position = -lane % spacing
                        elif (grid_position + lane) % spacing:
                            slips = min(slips + 1, 0xFFFF)
                if locked:
                    grid_position = (grid_position + BEAT_LANES) % spacing
            result.slips.append(slips)

        # Snapshot and fit
        if BLOCK_BEATS * b + BLOCK_BEATS <= beat_count:
            snapshot = tuple(value & MASK32 for value in sums)
            held = fit(b - HELD_LAG)[1]
            coefficients.append(solve(snapshot, frame, fit(b - 1), held))
            result.snapshots.append(snapshot)

    # Completed fits
    if TAIL_IS_IDLE:
        look_ahead = 0
    else:
        look_ahead = (BEAT_LANES - 1 + half) // BEAT_LANES
    fit_count = max(0, (beat_count - look_ahead) // BLOCK_BEATS)
    del coefficients[fit_count:]
    del result.snapshots[fit_count:]
    result.fit_count = fit_count
    result.fits = [(theta, kappa & 0xFFFF, gain)
                   for theta, kappa, gain in coefficients]

    # Final derotator and outputs
    out = result.out
    for n in range(beat_count):
        b = n // BLOCK_BEATS
        if b + FINAL_LEAD >= fit_count:
            out.append(None)
            continue
        theta, kappa, gain = coefficients[b + FINAL_LEAD]
        block_flag = 1 if n % BLOCK_BEATS == 0 else 0
        if not valid[n]:
            out.append((0, 0, 0, block_flag, gain))
            continue
        word = 0
        for lane in range(BEAT_LANES):
            k = BEAT_LANES * n + lane
            i = symbol_i[k]
            q = symbol_q[k]
            phi = (theta + ((kappa * (energies[k] - 64) + 8) >> 4)) & 0xFFFF
            m = ((phi + 32) >> 6) & 1023
            sine = SINE[m]
            cosine = COSINE[m]
            x = (i * cosine + q * sine + 128) >> 8
            x = -128 if x < -128 else 127 if x > 127 else x
            y = (q * cosine - i * sine + 128) >> 8
            y = -128 if y < -128 else 127 if y > 127 else y
            word |= ((x & 0xFF) | (y & 0xFF) << 8) << (16 * lane)
        out.append((1, word, pilot_bits[n], block_flag, gain))

    result.sums = tuple(value & MASK32 for value in sums)
    result.history_wrapped = wrapped
    result.range_ok = range_ok
    result.trace = trace_list
    return result
