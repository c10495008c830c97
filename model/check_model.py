#!/usr/bin/env python3
# ==========================================================================
#  check_model.py : model recovers the chosen panel
# ==========================================================================

import argparse
import sys

import numpy as np

import snipefly_model as model

PANEL = "tests/cases/panel.hex"
CONDITION_LIMIT = 10.0
ERROR_LIMIT = 1
FLOAT_LIMIT = 1.0 + 1e-9


def parse_fault(text):
    fields = [int(field, 0) for field in text.split(",")]
    if len(fields) != 4:
        raise argparse.ArgumentTypeError("expected set,i,j,delta")
    return fields


class Verdict:
    def __init__(self):
        self.failures = []

    def require(self, condition, message):
        if not condition:
            self.failures.append(message)
            print("  FAIL " + message)


# --------------------------------------------------------------------------
#  Sets, coefficients and orders
# --------------------------------------------------------------------------

def check_sets(verdict, sets, coef_sets):
    print("Pattern sets")
    print("  set  name               kind     drive  cond   shift  max|C|")
    kinds = [kind for _, kind, _ in sets]
    for s, ((name, kind, pattern), (coef, shift)) in enumerate(zip(sets, coef_sets)):
        entries = set(int(v) for v in np.unique(pattern))
        drive = np.abs(pattern).sum(axis=1)
        condition = np.linalg.cond(pattern.astype(np.float64))
        print("  %3d  %-17s  %-7s  %2d-%-2d  %5.2f  %5d  %6d"
              % (s, name, kind, drive.min(), drive.max(), condition, shift, np.abs(coef).max()))
        if kind == "phase":
            verdict.require(entries == {-1, 1}, "set %d is not phase-coded" % s)
        else:
            verdict.require(0 in entries and entries <= {-1, 0, 1},
                            "set %d is not a partial drive" % s)
        verdict.require(condition <= CONDITION_LIMIT, "set %d condition %.2f" % (s, condition))
        verdict.require(0 <= shift <= 31, "set %d shift %d" % (s, shift))
        verdict.require(np.abs(coef).max() <= 32767, "set %d coefficient over 16 bits" % s)

    verdict.require(len(sets) == model.MAX_SETS, "%d sets stored" % len(sets))
    verdict.require(kinds.count("phase") >= 3, "fewer than three phase-coded sets")
    verdict.require(kinds.count("partial") >= 3, "fewer than three partial-drive sets")


def check_orders(verdict, names, orders):
    print("Step orders")
    one_way = []
    for o, (name, order) in enumerate(zip(names, orders)):
        permutation = model.is_permutation(order)
        own_inverse = permutation and bool((model.inverse_order(order) == order).all())
        if permutation and not own_inverse:
            one_way.append(o)
        print("  %d  %-14s  %s" % (o, name, "own inverse" if own_inverse else "one way"))
        verdict.require(permutation, "order %d is not a permutation" % o)
    verdict.require(len(orders) == model.ORDERS, "%d orders stored" % len(orders))
    verdict.require(len(one_way) >= 4, "fewer than four orders that are not their own inverse")
    return one_way


# --------------------------------------------------------------------------
#  Word formats
# --------------------------------------------------------------------------

def marker(a, r):
    value = 256 * a + r
    return -value if (a + r) % 2 else value


def check_formats(verdict):
    samples = np.array([[marker(t, r) for r in range(model.RECEIVE)]
                        for t in range(model.TRANSMIT)])
    raw = model.pack_raw(samples)
    lines = model.pack_lines(samples)
    raw_ok = len(raw) == model.SCAN_WORDS and len(lines) == model.SCAN_WORDS
    lines_ok = raw_ok

    for t in range(model.TRANSMIT):
        for beat in range(10):
            for lane in range(4):
                field = (raw[10 * t + beat] >> (16 * lane)) & 0xFFFF
                raw_ok &= field == marker(t, 4 * beat + lane) & 0xFFFF
    for r in range(model.RECEIVE):
        for w in range(12):
            for lane in range(4):
                field = (lines[12 * r + w] >> (16 * lane)) & 0xFFFF
                lines_ok &= field == marker(4 * w + lane, r) & 0xFFFF

    raw_ok &= bool((model.unpack_raw(raw) == samples).all())
    lines_ok &= bool((model.unpack_lines(lines) == samples).all())
    print("Word formats: sample beats %s, line words %s"
          % ("ok" if raw_ok else "WRONG", "ok" if lines_ok else "WRONG"))
    verdict.require(raw_ok, "sample beat format")
    verdict.require(lines_ok, "delta and baseline word format")


# --------------------------------------------------------------------------
#  Hand-worked arithmetic
# --------------------------------------------------------------------------

# acc, shift, y, clipped
ROUNDING_CASES = [
    (24,                 4,  2,      0),
    (-24,                4, -1,      0),
    (8,                  4,  1,      0),
    (-8,                 4,  0,      0),
    (-9,                 4, -1,      0),
    (5,                  0,  5,      0),
    (32767 * 16 + 7,     4,  32767,  0),
    (32767 * 16 + 8,     4,  32767,  1),
    (-32768 * 16 - 8,    4, -32768,  0),
    (-32768 * 16 - 9,    4, -32768, -1),
    (32767,              0,  32767,  0),
    (32768,              0,  32767,  1),
    (-32768,             0, -32768,  0),
    (-32769,             0, -32768, -1),
]

# y, b, LEVEL, SHIFT, UPDATE, delta, new b
BASELINE_CASES = [
    (32767,      -1, 0xFFFF, 2, 1,  32767,   8191),
    (-32768,      1, 0xFFFF, 2, 1, -32768,  -8192),
    (32767,  -32768, 0xFFFF, 2, 1,  32767, -32768),
    (-32768,  32767, 0xFFFF, 2, 1, -32768,  32767),
    (100,         0,    101, 3, 1,    100,     12),
    (100,         0,    100, 3, 1,    100,      0),
    (-100,        0,    101, 3, 1,   -100,    -13),
    (100,         0,    101, 7, 1,    100,      1),
    (100,         0,    101, 0, 1,    100,     25),
    (100,         0,      0, 2, 1,    100,      0),
    (100,         0,    200, 2, 0,    100,      0),
]


def check_arithmetic(verdict):
    wrong = 0
    for acc, shift, expected, expected_clip in ROUNDING_CASES:
        y = int(model.outputs(np.array([acc]), shift)[0])
        clip = int(model.clipped(np.array([acc]), shift)[0])
        if (y, clip) != (expected, expected_clip):
            wrong += 1
            print("  acc %d shift %d gives %d, clip %d, expected %d, clip %d"
                  % (acc, shift, y, clip, expected, expected_clip))
    for y, base, level, k, update, expected_delta, expected_base in BASELINE_CASES:
        delta, new_base = model.baseline_step(np.array([y]), np.array([base]), level, k, update)
        if (int(delta[0]), int(new_base[0])) != (expected_delta, expected_base):
            wrong += 1
            print("  y %d b %d LEVEL %d SHIFT %d UPDATE %d gives %d, %d"
                  % (y, base, level, k, update, delta[0], new_base[0]))
    total = len(ROUNDING_CASES) + len(BASELINE_CASES)
    print("Hand-worked arithmetic cases: %d of %d agree" % (total - wrong, total))
    verdict.require(wrong == 0, "%d hand-worked arithmetic cases" % wrong)


# --------------------------------------------------------------------------
#  Panel recovery
# --------------------------------------------------------------------------

def recover(panel, pattern, coef, shift, drive_order, table_order):
    """Drive the panel with one order and decode it with a given table."""
    samples = model.afe_samples(pattern, panel, drive_order)
    words = model.pack_raw(samples)
    zero = np.zeros_like(panel)
    delta, baseline, y, clip = model.decode_scan(words, coef, shift, table_order, zero,
                                                 level=0, k_shift=2, update=1)
    delivered = model.unpack_lines(model.pack_lines(delta))
    error = int(np.abs(delivered - panel).max())
    return error, y, bool((baseline == 0).all()), int(np.count_nonzero(clip))


def float_difference(pattern, coef, shift, measured):
    y = model.outputs(model.accumulate(coef, measured), shift)
    return float(np.abs(y - model.float_reference(pattern, measured)).max())


def check_recovery(verdict, panel, sets, coef_sets, orders):
    # The panel decodes to whole numbers, so the float comparison also runs
    # with AFE noise added, where the rounding of the outputs shows.
    noise = np.random.default_rng(7).integers(-8, 9, panel.shape)
    print("Recovery error against the panel, LSB (rows are sets, columns orders),")
    print("and difference from the float reference without and with noise")
    print("  set  " + "".join("%4d" % o for o in range(len(orders))) + "   float   noisy")
    worst = 0
    worst_float = 0.0
    clipped = 0
    for s, ((_, _, pattern), (coef, shift)) in enumerate(zip(sets, coef_sets)):
        measured = pattern @ panel
        verdict.require(np.abs(measured).max() <= 32767,
                        "set %d measurement outside 16 bits" % s)
        reference = model.float_reference(pattern, measured)
        noisy = float_difference(pattern, coef, shift, measured + noise)
        verdict.require(noisy <= FLOAT_LIMIT, "set %d noisy float difference %.3f LSB" % (s, noisy))
        errors = []
        set_float = 0.0
        for o, order in enumerate(orders):
            error, y, kept, clips = recover(panel, pattern, coef, shift, order, order)
            clipped += clips
            verdict.require(clips == 0, "set %d order %d clipped %d outputs" % (s, o, clips))
            float_error = float(np.abs(y - reference).max())
            errors.append(error)
            set_float = max(set_float, float_error)
            verdict.require(error <= ERROR_LIMIT,
                            "set %d order %d panel error %d LSB" % (s, o, error))
            verdict.require(float_error <= FLOAT_LIMIT,
                            "set %d order %d float difference %.3f LSB" % (s, o, float_error))
            verdict.require(kept, "set %d order %d changed the baseline at LEVEL 0" % (s, o))
        print("  %3d  " % s + "".join("%4d" % e for e in errors)
              + "   %.3f   %.3f" % (set_float, noisy))
        worst = max(worst, max(errors))
        worst_float = max(worst_float, set_float, noisy)
    print("Largest recovery error over %d pairs: %d LSB (limit %d)"
          % (len(sets) * len(orders), worst, ERROR_LIMIT))
    print("Largest difference from the float reference: %.3f LSB (limit 1)" % worst_float)
    print("Clipped outputs of the panel at the stored shifts: %d (limit 0)" % clipped)


def check_reversed(verdict, panel, sets, coef_sets, orders, one_way):
    # A table read in the wrong direction must be caught, so every set is
    # decoded with the inverse table of each order that is not its own inverse.
    smallest = None
    for o in one_way:
        errors = []
        for (_, _, pattern), (coef, shift) in zip(sets, coef_sets):
            reverse = model.inverse_order(orders[o])
            error, _, _, _ = recover(panel, pattern, coef, shift, orders[o], reverse)
            errors.append(error)
        smallest = min(errors) if smallest is None else min(smallest, min(errors))
        print("  order %d read reversed: error %s LSB" % (o, " ".join(str(e) for e in errors)))
        verdict.require(min(errors) > ERROR_LIMIT, "order %d read reversed still recovers" % o)
    print("Smallest error with a reversed table: %s LSB (must exceed %d)" % (smallest, ERROR_LIMIT))


def full_scale_figure(sets, coef_sets):
    # Information only: the 1 LSB agreement is required for the panel. Random
    # full-scale measurements show how far coefficient rounding can reach.
    generator = np.random.default_rng(2024)
    figures = []
    for (_, _, pattern), (coef, shift) in zip(sets, coef_sets):
        measured = generator.integers(-32768, 32768, (model.TRANSMIT, 400))
        y = model.outputs(model.accumulate(coef, measured), shift)
        reference = np.clip(model.float_reference(pattern, measured), -32768, 32767)
        figures.append("%.2f" % np.abs(y - reference).max())
    print("Full-scale random measurements, largest difference from float by set: "
          + " ".join(figures) + " LSB (information)")


# --------------------------------------------------------------------------
#  Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the model against the chosen panel.")
    parser.add_argument("--panel", default=PANEL)
    parser.add_argument("--fault", type=parse_fault, metavar="SET,I,J,DELTA",
                        help="add DELTA to one coefficient before the check")
    args = parser.parse_args()

    verdict = Verdict()
    panel = model.read_panel(args.panel)
    print("Panel %s: %d x %d nodes, %d to %d LSB"
          % (args.panel, panel.shape[0], panel.shape[1], panel.min(), panel.max()))

    sets = model.pattern_sets()
    coef_sets = model.coefficient_sets()
    check_sets(verdict, sets, coef_sets)
    names, orders = model.step_orders()
    one_way = check_orders(verdict, names, orders)

    if args.fault:
        s, i, j, delta = args.fault
        coef = coef_sets[s][0]
        before = int(coef[i, j])
        coef[i, j] = int(np.clip(before + delta, -32768, 32767))
        print("Fault: set %d coefficient (%d, %d) changed from %d to %d"
              % (s, i, j, before, coef[i, j]))

    check_arithmetic(verdict)
    check_formats(verdict)
    check_recovery(verdict, panel, sets, coef_sets, orders)
    check_reversed(verdict, panel, sets, coef_sets, orders, one_way)
    full_scale_figure(sets, coef_sets)

    if verdict.failures:
        print("MODEL CHECK FAIL (%d failed checks)" % len(verdict.failures))
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
