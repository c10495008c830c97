#!/usr/bin/env python3
# ==========================================================================
#  check_cases.py : re-decodes the written test cases
# ==========================================================================
# This decoder reads only the files, as the testbench does, and is kept
# apart from the model's code so that the two cannot share a mistake in
# the file formats. Coefficients are read back from the bank words.

import argparse
import os
import sys

GROUPS = 4
SETS = 7
BANK_WORDS = 512
SET_WORDS = 288 // GROUPS
SCENARIOS = ["panel", "workload", "baseline", "backpressure", "lossless", "clip"]


def read_words(path):
    words = []
    with open(path) as source:
        for line in source:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def signed(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def lane(word, k):
    return signed(word >> (16 * k))


def saturate(value):
    return max(-32768, min(32767, value))


# --------------------------------------------------------------------------
#  Coefficient banks
# --------------------------------------------------------------------------

def build_banks(coef):
    banks = [[0] * BANK_WORDS for _ in range(2 * GROUPS)]
    written = [[0] * BANK_WORDS for _ in range(2 * GROUPS)]
    for s in range(SETS):
        for i in range(48):
            for j in range(48):
                g, p = i % GROUPS, i // GROUPS
                c, half, k = j // 8, (j // 4) % 2, j % 4
                q, a = 2 * g + half, s * SET_WORDS + 6 * p + c
                value = coef[s * 2304 + i * 48 + j] & 0xFFFF
                banks[q][a] |= value << (16 * k)
                written[q][a] += 1
    return banks, written


def coefficient_matrices(banks):
    matrices = []
    for s in range(SETS):
        matrix = [[0] * 48 for _ in range(48)]
        for q in range(2 * GROUPS):
            for a in range(s * SET_WORDS, (s + 1) * SET_WORDS):
                g, p, c = q // 2, (a % SET_WORDS) // 6, a % 6
                for k in range(4):
                    matrix[p * GROUPS + g][8 * c + 4 * (q % 2) + k] = lane(banks[q][a], k)
        matrices.append(matrix)
    return matrices


# --------------------------------------------------------------------------
#  Decode
# --------------------------------------------------------------------------

def decode(raw, matrix, shift, order, base, level, k_shift, update):
    samples = [[0] * 40 for _ in range(48)]
    for n, word in enumerate(raw):
        for k in range(4):
            samples[n // 10][4 * (n % 10) + k] = lane(word, k)

    half = 1 << (shift - 1) if shift > 0 else 0
    k_used = min(max(k_shift, 2), 6)
    words = []
    high = low = 0
    for r in range(40):
        taps = [samples[t][r] if t < 48 else 0 for t in order]
        for w in range(12):
            word = 0
            for k in range(4):
                i = 4 * w + k
                acc = sum(c * m for c, m in zip(matrix[i], taps))
                shifted = (acc + half) >> shift
                high += shifted > 32767
                low += shifted < -32768
                y = saturate(shifted)
                b = base[r * 12 + w][k]
                d = y - b
                if update and (abs(d) & 0xFFFF) < level:
                    base[r * 12 + w][k] = b + (d >> k_used)
                word |= (saturate(d) & 0xFFFF) << (16 * k)
            words.append(word)
    return words, high, low


def check_scenario(folder, name, matrices, shifts, orders, panel):
    def path(suffix):
        return os.path.join(folder, "%s_%s.hex" % (name, suffix))

    headers = read_words(path("hdr"))
    raw = read_words(path("raw"))
    expected = read_words(path("exp"))
    configs = read_words(path("cfg"))
    base = [[lane(word, k) for k in range(4)] for word in read_words(path("base"))]
    clips = read_words(path("clip"))

    mismatches = abs(len(clips) - len(headers))
    largest_panel_error = 0
    clip_counts = []
    for n, header in enumerate(headers[:len(clips)]):
        s, o = header >> 8, header & 0xFF
        config = configs[n] if len(configs) > 1 else configs[0]
        level, k_shift, update = config >> 8, (config >> 4) & 0xF, config & 0xF
        shift = clips[n] >> 32
        scan = raw[480 * n:480 * (n + 1)]
        words, high, low = decode(scan, matrices[s], shift, orders[o], base, level, k_shift, update)
        wanted = expected[480 * n:480 * (n + 1)]
        mismatches += sum(1 for a, b in zip(words, wanted) if a != b)
        mismatches += abs(len(words) - len(wanted))
        mismatches += (high, low) != ((clips[n] >> 16) & 0xFFFF, clips[n] & 0xFFFF)
        clip_counts.append("+%d/-%d" % (high, low))
        if shift != shifts[s]:
            clip_counts[-1] += " at shift %d" % shift
        if panel is not None:
            for index, word in enumerate(words):
                r, w = divmod(index, 12)
                for k in range(4):
                    node = panel[r * 48 + 4 * w + k]
                    largest_panel_error = max(largest_panel_error, abs(lane(word, k) - node))
    mismatches += abs(len(expected) - 480 * len(headers)) + abs(len(raw) - 480 * len(headers))

    if os.path.exists(path("base_end")):
        final = [[lane(word, k) for k in range(4)] for word in read_words(path("base_end"))]
        mismatches += sum(1 for a, b in zip(base, final) if a != b)

    line = "%-13s %d scans, %d mismatched words or clip counts, clipped outputs %s" % (
        name, len(headers), mismatches, " ".join(clip_counts))
    if panel is not None:
        line += ", largest error against the panel %d LSB" % largest_panel_error
        if largest_panel_error > 1:
            mismatches += 1
    print(line)
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Re-decode the written test cases.")
    parser.add_argument("--dir", default="tests/cases")
    args = parser.parse_args()

    coef = read_words(os.path.join(args.dir, "coef.hex"))
    shifts = read_words(os.path.join(args.dir, "shift.hex"))
    order_words = read_words(os.path.join(args.dir, "order.hex"))
    panel = [signed(v) for v in read_words(os.path.join(args.dir, "panel.hex"))]
    if len(coef) != SETS * 2304 or len(shifts) != SETS or len(order_words) != 8 * 48:
        print("CASES CHECK FAIL: table files have the wrong length")
        return 1

    banks, written = build_banks(coef)
    used = [written[q][a] for q in range(2 * GROUPS) for a in range(SETS * SET_WORDS)]
    layout_ok = all(count == 4 for count in used)
    print("Coefficient banks: %d words, each filled with four lanes: %s"
          % (len(used), "yes" if layout_ok else "NO"))
    matrices = coefficient_matrices(banks)
    orders = [order_words[48 * o:48 * (o + 1)] for o in range(8)]

    failures = 0 if layout_ok else 1
    for name in SCENARIOS:
        failures += check_scenario(args.dir, name, matrices, shifts, orders,
                                   panel if name == "panel" else None)

    if failures:
        print("CASES CHECK FAIL")
        return 1
    print("CASES CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
