#!/usr/bin/env python3
"""Receiver parameter generator."""

import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SV_PATH = os.path.join(ROOT, "rtl", "core", "rx_params_pkg.sv")
H_PATH = os.path.join(ROOT, "model", "include", "rx_params.h")

# Frame layout
FRAME_LEN = 4096
BLOCK_LEN = 32
SYNC_START, SYNC_LEN = 0, 16
TRAIN_START, TRAIN_LEN = 16, 32
HEADER_START, HEADER_LEN = 48, 16
PAYLOAD_START = 64
PILOTS = (FRAME_LEN - PAYLOAD_START) // BLOCK_LEN
PAYLOAD_SYMBOLS = FRAME_LEN - PAYLOAD_START - PILOTS
KNOWN_LEN = SYNC_LEN + TRAIN_LEN

# Sequence seeds, chosen by --search and fixed here so the tables never move
KNOWN_SEEDS = (0x0AF, 0x015)
PILOT_SEEDS = (0x1A3, 0x05D)
HMASK_SEEDS = (0x0F1, 0x13C)

# Interpolator kernel, a cubic in v = mu - 1/2 over the window samples x[-1]
# to x[2] (see kernel_weights). Chosen by --search-kernel and fixed here,
# because the interpolator implements these fractions as shifts.
KERNEL = {"a": 1 / 32, "b": 1 / 4, "d": 5 / 32, "f": 1 / 8}

# Matched filter, taps 0 to 16 of a symmetric filter. Chosen by --search-mf
# and fixed here: every coefficient has at most two non-adjacent-form digits,
# so each product costs at most one adder. The taps include the prefilter of
# the interpolator kernel.
ROLL_OFF = 0.12
MF_TAPS = 33
MF_COEF_BITS = 10
MF_HALF = (-4, 20, -40, 40, -15, -4, -4, 10, 10, -17, -20, 32, 40, -80, -66, 224, 256)
# Limits of the combined error of transmit filter, matched filter and kernel,
# over every mu and at mu = 0
COMBINED_LIMIT_DB = -48.0
COMBINED_LIMIT_MU0_DB = -50.0
MU_POINTS = 33
# Output gain at the Nyquist peak and its tolerance, which keeps the level
# that the equalizer taps and timing gains assume
MF_GAIN = 0.99
MF_GAIN_TOLERANCE = 0.005
# Weight of the output noise against the error in --search-mf
NOISE_WEIGHT = 5e-5
# Every product drops this many LSBs before the sum, and a constant makes up
# for their mean. The extra noise is 0.04 LSB^2 at the output.
MF_DROP = 6

# Loop delays in symbols per variant (long-hop, short-hop)
TRACK_DELAY = (6, 13)
FAST_DELAY = (3, 4)
LMS_DELAY = (8, 13)

# Tracker and refinement, long-hop then short-hop
DETECTOR_SHIFT = 15
SMOOTHER_SUMS = (8, 8)
REFINE_LAG = 7
EQ_TAPS = 4

# CRC and scrambler
CRC32_POLY = 0x04C11DB7
CRC32_POLY_REFLECTED = 0xEDB88320
CRC16_POLY = 0x1021
CRC8_POLY = 0x07
SCRAMBLER_LEN = 23
SCRAMBLER_TAP = 17


def prbs9(seed, count):
    state = seed & 0x1FF
    bits = []
    for _ in range(count):
        out = (state >> 8) & 1
        bits.append(out)
        state = ((state << 1) & 0x1FF) | (out ^ ((state >> 4) & 1))
    return bits


def qpsk(bits):
    return [(bits[2 * m] << 1) | bits[2 * m + 1] for m in range(len(bits) // 2)]


def to_complex(symbols):
    return [complex(1 if s & 2 else -1, 1 if s & 1 else -1) for s in symbols]


def correlation(a, b, lag):
    total = 0j
    for n in range(len(a)):
        m = n + lag
        if 0 <= m < len(b):
            total += a[n].conjugate() * b[m]
    return abs(total)


def sidelobe(a):
    return max(correlation(a, a, lag) for lag in range(1, len(a)))


def cross_peak(a, b):
    return max(correlation(a, b, lag) for lag in range(-len(a) + 1, len(b)))


def known_sequence(seed):
    return qpsk(prbs9(seed, 2 * KNOWN_LEN))


def search_known():
    print("searching PRBS9 seeds for SYNC and TRAIN")
    ranked = []
    for seed in range(1, 512):
        seq = to_complex(known_sequence(seed))
        ranked.append((sidelobe(seq), sidelobe(seq[:SYNC_LEN]), seed))
    ranked.sort()
    best = ranked[:48]
    choice = None
    for x in range(len(best)):
        for y in range(x + 1, len(best)):
            a = to_complex(known_sequence(best[x][2]))
            b = to_complex(known_sequence(best[y][2]))
            score = (max(best[x][0], best[y][0], cross_peak(a, b),
                         cross_peak(a[:SYNC_LEN], b[:SYNC_LEN]) * 3),
                     best[x][1] + best[y][1])
            if choice is None or score < choice[0]:
                choice = (score, best[x][2], best[y][2])
    print("best pair 0x%03X 0x%03X" % (choice[1], choice[2]))
    return choice[1], choice[2]


def rrc(t, beta):
    if abs(t) < 1e-12:
        return 1 - beta + 4 * beta / math.pi
    if abs(abs(4 * beta * t) - 1) < 1e-9:
        return beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                      + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    return ((math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta)))
            / (math.pi * t * (1 - (4 * beta * t) ** 2)))


def mf_coefficients():
    return list(MF_HALF) + list(MF_HALF[-2::-1])


def naf_digits(value):
    value, count = abs(value), 0
    while value:
        if value & 1:
            value -= 2 - (value & 3)
            count += 1
        value >>= 1
    return count


def kernel_weights(mu, kernel=KERNEL):
    # Weights of x[-1], x[0], x[1], x[2] in y = C0 + v C1 + v^2 C2 + v^3 C3
    a, b, d, f = kernel["a"], kernel["b"], kernel["d"], kernel["f"]
    v = mu - 0.5
    c0 = (a, 0.5 - a, 0.5 - a, a)
    c1 = (-d, 3 * d - 1, 1 - 3 * d, d)
    c2 = (b, -b, -b, b)
    c3 = (-f, 3 * f, -3 * f, f)
    return [c0[k] + v * (c1[k] + v * (c2[k] + v * c3[k])) for k in range(4)]


# Symbols on each side of the combined pulse
SPAN = 30


def combined_matrices(kernel=KERNEL, points=MU_POINTS, taps=MF_TAPS):
    # For each mu, the symbol-spaced pulse of an ideal transmit filter, the
    # matched filter and the kernel, one row per symbol and one column per tap.
    # Window sample k lies k - mu T/2 samples from the interpolated instant.
    centre = (taps - 1) // 2
    matrices = []
    for point in range(points):
        mu = point / (points - 1)
        weights = kernel_weights(mu, kernel)
        shape = {}
        rows = []
        for j in range(-SPAN, SPAN + 1):
            row = [0.0] * taps
            for k, w in zip((-1, 0, 1, 2), weights):
                for n in range(taps):
                    offset = 2 * j + k + centre - n
                    if offset not in shape:
                        shape[offset] = rrc((offset - mu) / 2, ROLL_OFF)
                    row[n] += w * shape[offset]
            rows.append(row)
        matrices.append((mu, rows))
    return matrices


def combined_figures(coef, matrices):
    # Per mu: the peak, the self-ISI, and the error against the mean peak
    # times the ideal raised-cosine, which adds the change of gain with mu
    pulses = [(mu, [sum(c * m for c, m in zip(coef, row)) for row in rows]) for mu, rows in matrices]
    mean = sum(p[SPAN] for _, p in pulses) / len(pulses)
    figures = []
    for mu, p in pulses:
        isi = sum(v * v for j, v in enumerate(p) if j != SPAN)
        error = isi + (p[SPAN] - mean) ** 2
        figures.append((mu, p[SPAN], 10 * math.log10(isi / p[SPAN] ** 2), 10 * math.log10(error / mean ** 2)))
    return mean, figures


def noise_loss_db(coef, kernel=KERNEL, points=MU_POINTS):
    # White input noise at the interpolator output, averaged over mu, against
    # an ideal matched filter of the same peak gain
    total = 0.0
    for point in range(points):
        weights = kernel_weights(point / (points - 1), kernel)
        response = [0.0] * (len(coef) + 3)
        for n, c in enumerate(coef):
            for k, w in enumerate(weights):
                response[n + k] += c * w
        total += sum(v * v for v in response) / points
    ideal = sum(rrc(n / 2, ROLL_OFF) ** 2 for n in range(-400, 401))
    mean, _ = combined_figures(coef, combined_matrices(kernel, 3, len(coef)))
    return 10 * math.log10(total * ideal / mean ** 2)


def fold(rows, taps):
    # Columns of the taps 0 to 16 of a symmetric filter
    half = (taps + 1) // 2
    return [[row[h] + (row[taps - 1 - h] if taps - 1 - h != h else 0.0) for h in range(half)] for row in rows]


def solve(matrix, vector):
    # Gaussian elimination with partial pivoting
    size = len(vector)
    work = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(work[r][col]))
        work[col], work[pivot] = work[pivot], work[col]
        for r in range(col + 1, size):
            factor = work[r][col] / work[col][col]
            for c in range(col, size + 1):
                work[r][c] -= factor * work[col][c]
    result = [0.0] * size
    for r in range(size - 1, -1, -1):
        result[r] = (work[r][size] - sum(work[r][c] * result[c] for c in range(r + 1, size))) / work[r][r]
    return result


def continuous_mf(kernel, peak, points=MU_POINTS, taps=MF_TAPS, rounds=12):
    # Least-squares taps for a target peak, reweighted towards the worst mu,
    # with the output noise of white input as a penalty
    matrices = combined_matrices(kernel, points, taps)
    half = (taps + 1) // 2
    grams, targets = [], []
    for _, rows in matrices:
        folded = fold(rows, taps)
        grams.append([[sum(r[a] * r[b] for r in folded) for b in range(half)] for a in range(half)])
        targets.append([peak * folded[SPAN][a] for a in range(half)])
    lags = [0.0] * taps
    for point in range(points):
        weights = kernel_weights(point / (points - 1), kernel)
        for lag in range(4):
            lags[lag] += sum(weights[k] * weights[k + lag] for k in range(4 - lag)) / points
    noise = [[0.0] * taps for _ in range(taps)]
    for n in range(taps):
        for m in range(taps):
            noise[n][m] = lags[abs(n - m)]
    fold_noise = [[0.0] * half for _ in range(half)]
    for n in range(taps):
        for m in range(taps):
            fold_noise[min(n, taps - 1 - n)][min(m, taps - 1 - m)] += noise[n][m]

    emphasis = [1.0] * points
    for _ in range(rounds):
        matrix = [[NOISE_WEIGHT * fold_noise[a][b] + sum(emphasis[p] * grams[p][a][b] for p in range(points)) / points
                   for b in range(half)] for a in range(half)]
        vector = [sum(emphasis[p] * targets[p][a] for p in range(points)) / points for a in range(half)]
        half_taps = solve(matrix, vector)
        coef = half_taps + half_taps[-2::-1]
        errors = []
        for mu, rows in matrices:
            pulse = [sum(c * m for c, m in zip(coef, row)) for row in rows]
            errors.append(sum(v * v for j, v in enumerate(pulse) if j != SPAN) + (pulse[SPAN] - peak) ** 2)
        mean = sum(errors) / points
        emphasis = [e * (x / mean) ** 0.7 for e, x in zip(emphasis, errors)]
        scale = sum(emphasis) / points
        emphasis = [e / scale for e in emphasis]
    return half_taps, max(10 * math.log10(x / peak ** 2) for x in errors)


def search_kernel(points=11):
    # Score every kernel whose fractions need at most one adder beyond single
    # shifts by the worst error of least-squares filter taps
    def fractions(low, high):
        return [k / 256 for k in range(int(low * 256), int(high * 256) + 1) if k and naf_digits(k) <= 2]

    ranked = []
    for a in fractions(0.0, 0.07):
        for b in fractions(0.18, 0.32):
            for d in fractions(0.08, 0.26):
                for f in fractions(0.06, 0.22):
                    extra = sum(naf_digits(round(x * 256)) - 1 for x in (a, b, d, f))
                    if extra > 1:
                        continue
                    kernel = {"a": a, "b": b, "d": d, "f": f}
                    _, worst = continuous_mf(kernel, MF_GAIN * 512, points, rounds=8)
                    ranked.append((worst, extra, a, b, d, f))
    ranked.sort()
    print("kernels by worst error with least-squares taps (%d mu points)" % points)
    for worst, extra, a, b, d, f in ranked[:12]:
        print("  %.2f dB, %d extra adders: a %d/256, b %d/256, d %d/256, f %d/256"
              % (worst, extra, a * 256, b * 256, d * 256, f * 256), flush=True)


def search_mf(scales=(-0.004, -0.002, 0.0, 0.002, 0.004)):
    # Round the least-squares taps to nearby values of at most two digits,
    # then improve the worst error one tap at a time
    taps = MF_TAPS
    half = (taps + 1) // 2
    matrices = combined_matrices()
    folded = [(mu, fold(rows, taps)) for mu, rows in matrices]
    limit = 1 << (MF_COEF_BITS - 1)
    for scale in scales:
        peak = MF_GAIN * (1 + scale) * 512
        start, worst = continuous_mf(KERNEL, peak)
        print("peak %.1f: least-squares taps, worst error %.2f dB" % (peak, worst), flush=True)
        choices = []
        for v in start:
            spread = max(6, int(abs(v) * 0.15))
            values = [w for w in range(int(v) - spread, int(v) + spread + 1) if naf_digits(w) <= 2 and abs(w) < limit]
            choices.append(sorted(values, key=lambda w: abs(w - v))[:6])
        current = [c[0] for c in choices]
        pulses = [[sum(c * m for c, m in zip(current, row)) for row in rows] for _, rows in folded]

        def score(pulses):
            mean = sum(p[SPAN] for p in pulses) / len(pulses)
            worst = max(sum(v * v for v in p) - p[SPAN] ** 2 + (p[SPAN] - mean) ** 2 for p in pulses)
            penalty = 0.0 if abs(mean / (MF_GAIN * 512) - 1) <= MF_GAIN_TOLERANCE else 1.0
            return 10 * math.log10(worst / mean ** 2) + 100 * penalty

        best = score(pulses)
        for _ in range(4):
            for h in range(half):
                for w in choices[h]:
                    delta = w - current[h]
                    if not delta:
                        continue
                    trial = [[v + delta * row[h] for v, row in zip(p, rows)] for p, (_, rows) in zip(pulses, folded)]
                    value = score(trial)
                    if value < best:
                        current[h], pulses, best = w, trial, value
        coef = current + current[-2::-1]
        mean, _ = combined_figures(coef, matrices)
        odd = sorted({abs(c) >> ((abs(c) & -abs(c)).bit_length() - 1) for c in coef if c})
        print("  quantized: worst error %.2f dB, gain %.4f, %d digits, odd factors %s, noise loss %.3f dB, %s"
              % (best, mean / 512, sum(naf_digits(c) for c in current), odd, noise_loss_db(coef),
                 tuple(current)), flush=True)


def mf_bias(coef):
    # Mean of the bits that |c| x drops, with the sign of c, for uniform low
    # bits of x, in units of the LSB left after the drop
    total = 0.0
    for c in coef:
        if c:
            low = MF_DROP - (abs(c) & -abs(c)).bit_length() + 1
            if low > 0:
                total += (1 if c > 0 else -1) * (1 - 2.0 ** -low) / 2
    return int(round(total))


def mf_peak(coef):
    # Largest output magnitude of the filter over all 12-bit inputs
    shift = mf_shift(coef) - MF_DROP
    bias = mf_bias(coef) + (1 << (shift - 1))
    high = sum((2047 * c) >> MF_DROP if c > 0 else -((-2048 * -c) >> MF_DROP) for c in coef if c)
    low = sum((-2048 * c) >> MF_DROP if c > 0 else -((2047 * -c) >> MF_DROP) for c in coef if c)
    return max(abs((high + bias) >> shift), abs((low + bias) >> shift))


def mf_shift(coef):
    # Pick the shift that puts the Nyquist peak gain, after the kernel and
    # averaged over mu, between 0.5 and 1
    mean, _ = combined_figures(coef, combined_matrices(points=3, taps=len(coef)))
    return int(math.ceil(math.log2(mean)))


def crc8(data_bits):
    reg = 0
    for bit in data_bits:
        msb = (reg >> 7) & 1
        reg = (reg << 1) & 0xFF
        if msb ^ bit:
            reg ^= CRC8_POLY
    return reg


def order_tables():
    rows = []
    for k in range(2, 11):
        bits = PAYLOAD_SYMBOLS * k
        b = bits // 8
        rows.append((k, 2 ** (15 - (k + 1) // 2), b, b - 4, bits - 8 * b))
    return rows


def build():
    known = [known_sequence(s) for s in KNOWN_SEEDS]
    pilots = [qpsk(prbs9(s, 2 * PILOTS)) for s in PILOT_SEEDS]
    hmask = []
    for s in HMASK_SEEDS:
        value = 0
        for bit in prbs9(s, 32):
            value = (value << 1) | bit
        hmask.append(value)
    kernel = {name: int(value * 32) for name, value in KERNEL.items()}
    if any(kernel[name] != value * 32 for name, value in KERNEL.items()):
        raise SystemExit("interpolator kernel fractions must be multiples of 1/32")
    coef = mf_coefficients()
    if max(naf_digits(c) for c in coef) > 2 or max(abs(c) for c in coef) >= 2 ** (MF_COEF_BITS - 1):
        raise SystemExit("matched filter coefficients break their limits")
    mean, figures = combined_figures(coef, combined_matrices())
    gain = mean / 2 ** mf_shift(coef)
    worst = max(f[3] for f in figures)
    if worst > COMBINED_LIMIT_DB or figures[0][3] > COMBINED_LIMIT_MU0_DB:
        raise SystemExit("combined error of matched filter and kernel %.2f dB (%.2f dB at mu = 0) is above "
                         "its limits of %.1f dB (%.1f dB)"
                         % (worst, figures[0][3], COMBINED_LIMIT_DB, COMBINED_LIMIT_MU0_DB))
    if abs(gain / MF_GAIN - 1) > MF_GAIN_TOLERANCE:
        raise SystemExit("output gain %.4f is outside %.3f +/- %.1f %%" % (gain, MF_GAIN, 100 * MF_GAIN_TOLERANCE))
    return {
        "sync": [k[:SYNC_LEN] for k in known],
        "train": [k[SYNC_LEN:] for k in known],
        "pilot": pilots,
        "hmask": hmask,
        "orders": order_tables(),
        "mf": coef,
        "mf_shift": mf_shift(coef),
        "mf_bias": mf_bias(coef),
        "mf_peak": mf_peak(coef),
        "mf_gain": gain,
        "kernel": kernel,
        "combined": figures,
    }


def report(p):
    print("known sequences (48 symbols, peak 96)")
    seqs = [to_complex(p["sync"][i] + p["train"][i]) for i in range(2)]
    for i in range(2):
        auto48 = sidelobe(seqs[i])
        auto16 = sidelobe(seqs[i][:SYNC_LEN])
        print("  stream %d seed 0x%03X: autocorrelation sidelobe %.1f (%.1f dB), SYNC alone %.1f of 32 (%.1f dB)"
              % (i, KNOWN_SEEDS[i], auto48, 20 * math.log10(auto48 / 96), auto16, 20 * math.log10(auto16 / 32)))
    x48 = cross_peak(seqs[0], seqs[1])
    x16 = cross_peak(seqs[0][:SYNC_LEN], seqs[1][:SYNC_LEN])
    print("  cross-correlation peak %.1f (%.1f dB), SYNC alone %.1f of 32 (%.1f dB)"
          % (x48, 20 * math.log10(x48 / 96), x16, 20 * math.log10(x16 / 32)))
    pil = [to_complex(q) for q in p["pilot"]]
    print("pilot cross-correlation at lag 0: %.1f of %d" % (correlation(pil[0], pil[1], 0), 2 * PILOTS))
    print("header masks 0x%08X 0x%08X" % tuple(p["hmask"]))
    print("matched filter %d taps, %d-bit coefficients, %d digits, shift %d, gain %.4f, noise %.3f dB "
          "above an ideal matched filter"
          % (MF_TAPS, MF_COEF_BITS, sum(naf_digits(c) for c in MF_HALF), p["mf_shift"], p["mf_gain"],
             noise_loss_db(p["mf"])))
    print("matched filter products drop %d LSBs, bias %d, peak output %d"
          % (MF_DROP, p["mf_bias"], p["mf_peak"]))
    print("transmit filter, matched filter and kernel against the raised-cosine (limits %.1f dB, %.1f dB at mu = 0)"
          % (COMBINED_LIMIT_DB, COMBINED_LIMIT_MU0_DB))
    print("  mu      gain    self-ISI    error")
    step = (MU_POINTS - 1) // 16
    for mu, peak, isi, error in p["combined"][::step]:
        print("  %.4f  %.4f  %6.2f dB  %6.2f dB" % (mu, peak / 2 ** p["mf_shift"], isi, error))
    worst = max(p["combined"], key=lambda f: f[3])
    print("  worst error %.2f dB at mu = %.4f" % (worst[3], worst[0]))


def sv_list(values, fmt="%d", per_line=12, indent="        "):
    lines = []
    for i in range(0, len(values), per_line):
        lines.append(indent + ", ".join(fmt % v for v in values[i:i + per_line]))
    return ",\n".join(lines)


def sv_table(name, values, width):
    value = 0
    for n, v in enumerate(values):
        value |= (v & ((1 << width) - 1)) << (n * width)
    bits = width * len(values)
    chunks = []
    top = bits
    while top > 0:
        size = top % 128 or 128
        part = (value >> (top - size)) & ((1 << size) - 1)
        chunks.append("%d'h%0*X" % (size, (size + 3) // 4, part))
        top -= size
    return "    localparam logic [%d:0] %s = {\n        %s\n    };" % (bits - 1, name, ",\n        ".join(chunks))


def write_sv(p):
    orders = p["orders"]
    out = []
    out.append("// Generated by scripts/gen_params.py, do not edit")
    out.append("package rx_params_pkg;")
    out.append("")
    out.append("    // frame layout")
    for name, value in (("FRAME_LEN", FRAME_LEN), ("BLOCK_LEN", BLOCK_LEN),
                        ("SYNC_START", SYNC_START), ("SYNC_LEN", SYNC_LEN),
                        ("TRAIN_START", TRAIN_START), ("TRAIN_LEN", TRAIN_LEN),
                        ("HEADER_START", HEADER_START), ("HEADER_LEN", HEADER_LEN),
                        ("PAYLOAD_START", PAYLOAD_START), ("PILOTS", PILOTS),
                        ("PAYLOAD_SYMBOLS", PAYLOAD_SYMBOLS)):
        out.append("    localparam int %s = %d;" % (name, value))
    out.append("")
    out.append("    // CRC and scrambler")
    out.append("    localparam logic [31:0] CRC32_POLY = 32'h%08X;" % CRC32_POLY)
    out.append("    localparam logic [31:0] CRC32_POLY_REFLECTED = 32'h%08X;" % CRC32_POLY_REFLECTED)
    out.append("    localparam logic [31:0] CRC32_INIT = 32'hFFFFFFFF;")
    out.append("    localparam logic [31:0] CRC32_XOROUT = 32'hFFFFFFFF;")
    out.append("    localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;")
    out.append("    localparam logic [15:0] CRC16_POLY = 16'h%04X;" % CRC16_POLY)
    out.append("    localparam logic [7:0] CRC8_POLY = 8'h%02X;" % CRC8_POLY)
    out.append("    localparam int SCRAMBLER_LEN = %d;" % SCRAMBLER_LEN)
    out.append("    localparam int SCRAMBLER_TAP = %d;" % SCRAMBLER_TAP)
    out.append("")
    out.append("    // matched filter, T/2 spacing")
    out.append("    localparam int MF_TAPS = %d;" % MF_TAPS)
    out.append("    localparam int MF_COEF_BITS = %d;" % MF_COEF_BITS)
    out.append("    localparam int MF_SHIFT = %d;" % p["mf_shift"])
    out.append("    localparam int MF_DROP = %d;" % MF_DROP)
    out.append("    localparam int MF_BIAS = %d;" % p["mf_bias"])
    out.append("    localparam int MF_PEAK = %d;" % p["mf_peak"])
    out.append("")
    out.append("    // interpolator kernel in 1/32")
    for name in ("a", "b", "d", "f"):
        out.append("    localparam int TR_KERNEL_%s = %d;" % (name.upper(), p["kernel"][name]))
    out.append("")
    out.append("    // loop delays in symbols")
    out.append("    localparam int TRACK_DELAY_LONG = %d;" % TRACK_DELAY[0])
    out.append("    localparam int TRACK_DELAY_SHORT = %d;" % TRACK_DELAY[1])
    out.append("    localparam int FAST_DELAY_LONG = %d;" % FAST_DELAY[0])
    out.append("    localparam int FAST_DELAY_SHORT = %d;" % FAST_DELAY[1])
    out.append("    localparam int LMS_DELAY_LONG = %d;" % LMS_DELAY[0])
    out.append("    localparam int LMS_DELAY_SHORT = %d;" % LMS_DELAY[1])
    out.append("")
    out.append("    // tracker and refinement")
    out.append("    localparam int DETECTOR_SHIFT = %d;" % DETECTOR_SHIFT)
    out.append("    localparam int SMOOTHER_SUM_1 = %d;" % SMOOTHER_SUMS[0])
    out.append("    localparam int SMOOTHER_SUM_2 = %d;" % SMOOTHER_SUMS[1])
    out.append("    localparam int REFINE_LAG = %d;" % REFINE_LAG)
    out.append("    localparam int EQ_TAPS = %d;" % EQ_TAPS)
    out.append("")
    out.append("    // Tables are flat vectors with entry 0 in the low bits, because Icarus")
    out.append("    // rejects array parameters. Read them through the functions below.")
    out.append(sv_table("SYNC_TABLE", p["sync"][0] + p["sync"][1], 2))
    out.append(sv_table("TRAIN_TABLE", p["train"][0] + p["train"][1], 2))
    out.append(sv_table("PILOT_TABLE", p["pilot"][0] + p["pilot"][1], 2))
    out.append(sv_table("HMASK_TABLE", p["hmask"], 32))
    for name, col in (("A_K", 1), ("B_K", 2), ("N_K", 3), ("P_K", 4)):
        out.append(sv_table(name + "_TABLE", [0, 0] + [r[col] for r in orders], 16))
    out.append(sv_table("MF_COEF_TABLE", p["mf"], MF_COEF_BITS))
    out.append("")
    out.append("    // known QPSK symbols, bit 1 in-phase, bit 0 quadrature, 1 is positive")
    for fname, table, length in (("sync_symbol", "SYNC_TABLE", "SYNC_LEN"),
                                 ("train_symbol", "TRAIN_TABLE", "TRAIN_LEN"),
                                 ("pilot_symbol", "PILOT_TABLE", "PILOTS")):
        out.append("    function automatic logic [1:0] %s(input int stream, input int n);" % fname)
        out.append("        return %s[2 * (stream * %s + n) +: 2];" % (table, length))
        out.append("    endfunction")
        out.append("")
    out.append("    function automatic logic [31:0] header_mask(input int stream);")
    out.append("        return HMASK_TABLE[32 * stream +: 32];")
    out.append("    endfunction")
    out.append("")
    out.append("    // per-order values, indexed by k")
    for fname, table in (("a_k", "A_K_TABLE"), ("b_k", "B_K_TABLE"), ("n_k", "N_K_TABLE"),
                         ("p_k", "P_K_TABLE")):
        out.append("    function automatic int %s(input int k);" % fname)
        out.append("        return int'(%s[16 * k +: 16]);" % table)
        out.append("    endfunction")
        out.append("")
    out.append("    function automatic int mf_coef(input int n);")
    out.append("        return int'($signed(MF_COEF_TABLE[MF_COEF_BITS * n +: MF_COEF_BITS]));")
    out.append("    endfunction")
    out.append("")
    out.append("    function automatic int track_delay(input bit short_hop);")
    out.append("        return short_hop ? TRACK_DELAY_SHORT : TRACK_DELAY_LONG;")
    out.append("    endfunction")
    out.append("")
    out.append("    function automatic int fast_delay(input bit short_hop);")
    out.append("        return short_hop ? FAST_DELAY_SHORT : FAST_DELAY_LONG;")
    out.append("    endfunction")
    out.append("")
    out.append("    function automatic int lms_delay(input bit short_hop);")
    out.append("        return short_hop ? LMS_DELAY_SHORT : LMS_DELAY_LONG;")
    out.append("    endfunction")
    out.append("")
    out.append("endpackage")
    return "\n".join(out) + "\n"


def write_h(p):
    orders = p["orders"]
    out = []
    out.append("// Generated by scripts/gen_params.py, do not edit")
    out.append("#pragma once")
    out.append("#include <cstdint>")
    out.append("")
    out.append("namespace trm {")
    out.append("")
    out.append("// frame layout")
    for name, value in (("FRAME_LEN", FRAME_LEN), ("BLOCK_LEN", BLOCK_LEN),
                        ("SYNC_START", SYNC_START), ("SYNC_LEN", SYNC_LEN),
                        ("TRAIN_START", TRAIN_START), ("TRAIN_LEN", TRAIN_LEN),
                        ("HEADER_START", HEADER_START), ("HEADER_LEN", HEADER_LEN),
                        ("PAYLOAD_START", PAYLOAD_START), ("PILOTS", PILOTS),
                        ("PAYLOAD_SYMBOLS", PAYLOAD_SYMBOLS)):
        out.append("constexpr int %s = %d;" % (name, value))
    out.append("")
    out.append("// known QPSK symbols, bit 1 in-phase, bit 0 quadrature, 1 is positive")
    for name, key, length in (("SYNC", "sync", SYNC_LEN), ("TRAIN", "train", TRAIN_LEN),
                              ("PILOT", "pilot", PILOTS)):
        rows = ["    {\n%s\n    }" % sv_list(p[key][i], "%d", 16, "        ") for i in range(2)]
        out.append("constexpr uint8_t %s[2][%d] = {\n%s\n};" % (name, length, ",\n".join(rows)))
    out.append("constexpr uint32_t HMASK[2] = {0x%08Xu, 0x%08Xu};" % tuple(p["hmask"]))
    out.append("")
    out.append("// per-order tables, indexed by k")
    for name, col in (("A_K", 1), ("B_K", 2), ("N_K", 3), ("P_K", 4)):
        values = [0, 0] + [r[col] for r in orders]
        out.append("constexpr int %s[11] = {%s};" % (name, ", ".join(str(v) for v in values)))
    out.append("")
    out.append("// CRC and scrambler")
    out.append("constexpr uint32_t CRC32_POLY = 0x%08Xu;" % CRC32_POLY)
    out.append("constexpr uint32_t CRC32_POLY_REFLECTED = 0x%08Xu;" % CRC32_POLY_REFLECTED)
    out.append("constexpr uint32_t CRC32_INIT = 0xFFFFFFFFu;")
    out.append("constexpr uint32_t CRC32_XOROUT = 0xFFFFFFFFu;")
    out.append("constexpr uint32_t CRC32_RESIDUE = 0xDEBB20E3u;")
    out.append("constexpr uint16_t CRC16_POLY = 0x%04X;" % CRC16_POLY)
    out.append("constexpr uint8_t CRC8_POLY = 0x%02X;" % CRC8_POLY)
    out.append("constexpr int SCRAMBLER_LEN = %d;" % SCRAMBLER_LEN)
    out.append("constexpr int SCRAMBLER_TAP = %d;" % SCRAMBLER_TAP)
    out.append("")
    out.append("// matched filter, T/2 spacing")
    out.append("constexpr int MF_TAPS = %d;" % MF_TAPS)
    out.append("constexpr int MF_COEF_BITS = %d;" % MF_COEF_BITS)
    out.append("constexpr int MF_SHIFT = %d;" % p["mf_shift"])
    out.append("constexpr int MF_DROP = %d;" % MF_DROP)
    out.append("constexpr int MF_BIAS = %d;" % p["mf_bias"])
    out.append("constexpr int MF_PEAK = %d;" % p["mf_peak"])
    out.append("constexpr int MF_COEF[%d] = {\n%s\n};" % (MF_TAPS, sv_list(p["mf"], "%d", 11, "    ")))
    out.append("")
    out.append("// interpolator kernel in 1/32")
    for name in ("a", "b", "d", "f"):
        out.append("constexpr int TR_KERNEL_%s = %d;" % (name.upper(), p["kernel"][name]))
    out.append("")
    out.append("// loop delays in symbols")
    out.append("constexpr int TRACK_DELAY_LONG = %d;" % TRACK_DELAY[0])
    out.append("constexpr int TRACK_DELAY_SHORT = %d;" % TRACK_DELAY[1])
    out.append("constexpr int FAST_DELAY_LONG = %d;" % FAST_DELAY[0])
    out.append("constexpr int FAST_DELAY_SHORT = %d;" % FAST_DELAY[1])
    out.append("constexpr int LMS_DELAY_LONG = %d;" % LMS_DELAY[0])
    out.append("constexpr int LMS_DELAY_SHORT = %d;" % LMS_DELAY[1])
    out.append("")
    out.append("// tracker and refinement")
    out.append("constexpr int DETECTOR_SHIFT = %d;" % DETECTOR_SHIFT)
    out.append("constexpr int SMOOTHER_SUM_1 = %d;" % SMOOTHER_SUMS[0])
    out.append("constexpr int SMOOTHER_SUM_2 = %d;" % SMOOTHER_SUMS[1])
    out.append("constexpr int REFINE_LAG = %d;" % REFINE_LAG)
    out.append("constexpr int EQ_TAPS = %d;" % EQ_TAPS)
    out.append("")
    out.append("}  // namespace trm")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the receiver parameter package and model header.")
    parser.add_argument("--check", action="store_true", help="fail if the committed outputs differ")
    parser.add_argument("--search", action="store_true", help="search the SYNC and TRAIN seeds")
    parser.add_argument("--search-mf", action="store_true", help="search matched filter coefficients")
    parser.add_argument("--search-kernel", action="store_true", help="search interpolator kernels")
    args = parser.parse_args()

    if args.search_kernel:
        search_kernel()
        return 0

    if args.search:
        search_known()
        return 0
    if args.search_mf:
        search_mf()
        return 0

    params = build()
    report(params)
    outputs = ((SV_PATH, write_sv(params)), (H_PATH, write_h(params)))

    if args.check:
        failed = 0
        for path, text in outputs:
            try:
                with open(path) as f:
                    same = f.read() == text
            except OSError:
                same = False
            print("%s: %s" % (os.path.relpath(path, ROOT), "up to date" if same else "DIFFERS"))
            failed += not same
        if failed:
            print("gen_params check failed, run scripts/gen_params.py")
            return 1
        print("gen_params check passed")
        return 0

    for path, text in outputs:
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as f:
            f.write(text)
        print("wrote %s" % os.path.relpath(path, ROOT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
