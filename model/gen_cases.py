#!/usr/bin/env python3
"""Writes the lane test cases under tests/cases from the reference model."""

import argparse
import bisect
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import srr_model as model  # noqa: E402

DEFAULT_SAT_LEVEL = 16383
DEFAULT_MIN_OPEN = 8
DEFAULT_WIDTH_M1 = 3


# DIRECTED PIXELS
def all_subphases(code, count):
    return [(code, subphase, count) for subphase in range(4)]


def ripple_w3():
    counts = {50: (20, 11, 18, 17), 51: (30, 12, 25, 16), 52: (11, 21, 4, 5)}
    hits = [(code, subphase, per_subphase[subphase]) for code, per_subphase in counts.items() for subphase in range(4)]
    return hits + all_subphases(95, 8)


def ripple_w4():
    counts = {50: (18, 15, 7, 26), 51: (12, 6, 17, 15), 52: (3, 23, 4, 26)}
    hits = [(code, subphase, per_subphase[subphase]) for code, per_subphase in counts.items() for subphase in range(4)]
    return hits + all_subphases(95, 8)


def ripple_two_codes():
    counts = {48: 4, 49: 10, 50: 30, 51: 60, 52: 40, 53: 55, 54: 20, 55: 6}
    return [(code, subphase, count) for code, count in counts.items() for subphase in range(4)] + all_subphases(90, 20)


def two_returns():
    return all_subphases(30, 60) + all_subphases(31, 25) + all_subphases(100, 12) + all_subphases(101, 6)


def stray_last_photon():
    return [(40, 0, 57), (60, 0, 1), (80, 0, 1), (100, 0, 1)]


def directed_cases():
    cases = []

    def add(name, hits, shots, width_m1=DEFAULT_WIDTH_M1, sat_level=DEFAULT_SAT_LEVEL, min_open=DEFAULT_MIN_OPEN):
        cases.append((name, width_m1, sat_level, min_open, list(shots), hits))

    add("empty", [], [100] * 4)
    add("zero_shots", all_subphases(40, 5), [0] * 4)
    add("zero_shots_min_open_0", all_subphases(40, 5), [0] * 4, min_open=0)
    add("zero_shots_one_subphase", all_subphases(40, 5), [50, 50, 0, 50])
    add("count_equals_open", [(30, 0, 10), (30, 1, 40), (30, 2, 10), (30, 3, 10)], [40, 40, 40, 40])
    add("count_equals_open_min_open_0", [(30, 1, 40), (60, 1, 1)], [40, 40, 40, 40], min_open=0)
    add("count_above_open", [(20, 2, 30), (30, 2, 15)], [40, 40, 40, 40])
    add("open_below_min_open", all_subphases(50, 3), [6, 6, 6, 6])
    add("open_below_min_open_late", all_subphases(10, 15) + all_subphases(50, 3), [20, 20, 20, 20])
    add("stray_last_photon", stray_last_photon(), [60, 60, 60, 60])
    add("stray_last_photon_min_open_0", stray_last_photon(), [60, 60, 60, 60], min_open=0)
    add("ripple_w3", ripple_w3(), [500] * 4, width_m1=2)
    add("ripple_w4", ripple_w4(), [500] * 4, width_m1=3)
    add("ripple_two_codes_w4", ripple_two_codes(), [2000] * 4, width_m1=3)
    add("ripple_two_codes_w8", ripple_two_codes(), [2000] * 4, width_m1=7)
    for width in (1, 2, 4, 8):
        add("two_returns_w%d" % width, two_returns(), [400] * 4, width_m1=width - 1)
    add("sat_level_reached", all_subphases(30, 300), [400] * 4)
    add("sat_level_just_missed", all_subphases(30, 300), [400] * 4, sat_level=0)
    add("equal_returns_tie", all_subphases(20, 40) + all_subphases(90, 40), [2000] * 4)
    add("edge_bins", [(0, 0, 30), (127, 3, 30)], [1000] * 4, width_m1=7)
    add("below_one_intensity", [(64, 2, 1)], [65535] * 4, width_m1=0, min_open=0)
    add("full_counts", [(10, 0, 65535), (11, 1, 40000), (12, 1, 40000)], [65535] * 4)
    add("count_one_open_max", [(5, 3, 1), (6, 3, 65534)], [65535] * 4)
    return cases


def set_sat_levels(cases):
    """Puts the level of the two level cases at and just above their first intensity."""
    fixed = []
    for name, width_m1, sat_level, min_open, shots, hits in cases:
        if name in ("sat_level_reached", "sat_level_just_missed"):
            result = model.lane(model.accumulate(hits), shots, width_m1, DEFAULT_SAT_LEVEL, min_open)
            sat_level = (result.peak1 & model.INTENSITY_MAX) + (name == "sat_level_just_missed")
        fixed.append((name, width_m1, sat_level, min_open, shots, hits))
    return fixed


def bin_hits(hits):
    """Hits merged to one per bin in bin order, so a bench can write them straight into the histogram."""
    counts = model.accumulate(hits)
    return [(address >> 2, address & 3, count) for address, count in enumerate(counts) if count]


# RANDOM PIXELS
def first_photon_histogram(rng, shots, rates):
    """Counts of the first detection per code over the shots, with pile-up as a SPAD records it."""
    survive = 1.0
    cumulative = []
    total = 0.0
    for rate in rates:
        total += survive * rate
        cumulative.append(total)
        survive *= 1.0 - rate
    counts = [0] * len(rates)
    for _ in range(shots):
        draw = rng.random()
        code = bisect.bisect_right(cumulative, draw)
        if code < len(rates):
            counts[code] += 1
    return counts


def random_case(rng, index):
    width_m1 = rng.randrange(8)
    shots = [rng.randint(10, 2500) for _ in range(4)]
    background = rng.uniform(0.0, 0.004)
    returns = []
    for _ in range(rng.choice((1, 2, 2, 3))):
        returns.append((rng.uniform(5, 122), rng.uniform(0.6, 2.5), rng.choice((0.02, 0.08, 0.3, 0.9))))
    hits = []
    for subphase in range(4):
        rates = []
        for code in range(model.CODES):
            rate = background
            for center, sigma, peak in returns:
                position = code + subphase / 4.0
                rate += peak * 2.718281828 ** (-0.5 * ((position - center) / sigma) ** 2)
            rates.append(min(rate, 0.999))
        counts = first_photon_histogram(rng, shots[subphase], rates)
        hits.extend((code, subphase, count) for code, count in enumerate(counts) if count)
    min_open = rng.choice((0, 8, 8, 20))
    return ("random_%02d" % index, width_m1, DEFAULT_SAT_LEVEL, min_open, shots, hits)


def random_cases(seed, number):
    rng = random.Random(seed)
    return [random_case(rng, index) for index in range(number)]


# WRITERS
def write_lane_cases(path, cases):
    with open(path, "w") as handle:
        handle.write("# Generated by model/gen_cases.py from model/srr_model.py. Regenerate, do not edit.\n")
        handle.write("# C name width_m1 sat_level min_open shots0 shots1 shots2 shots3 hits (decimal)\n")
        handle.write("# H code subphase count (decimal, bin = code * 4 + subphase, each bin at most once, other bins 0)\n")
        handle.write("# E peak1 peak2 flags (peaks hex {range[8:0], intensity[13:0]}, flags decimal [0] saturated [2] peak2_valid)\n")
        for name, width_m1, sat_level, min_open, shots, hits in cases:
            hits = bin_hits(hits)
            result = model.lane(model.accumulate(hits), shots, width_m1, sat_level, min_open)
            handle.write("C %s %d %d %d %d %d %d %d %d\n" % ((name, width_m1, sat_level, min_open) + tuple(shots) + (len(hits),)))
            for code, subphase, count in hits:
                handle.write("H %d %d %d\n" % (code, subphase, count))
            handle.write("E %06x %06x %d\n" % (result.peak1, result.peak2, result.flags))


def write_lane_trace(path, cases):
    with open(path, "w") as handle:
        handle.write("# Generated by model/gen_cases.py from model/srr_model.py. Regenerate, do not edit.\n")
        handle.write("# T name (a case of lane_cases.txt)\n")
        handle.write("# B bin count open corrected filtered intensity (decimal, bins where count or filtered is not 0)\n")
        for name, width_m1, sat_level, min_open, shots, hits in cases:
            counts = model.accumulate(hits)
            trace = model.lane_trace(counts, shots, width_m1, sat_level, min_open)
            handle.write("T %s\n" % name)
            for address in range(model.BINS):
                if counts[address] or trace["filtered"][address]:
                    handle.write("B %d %d %d %d %d %d\n" % (address, counts[address], trace["open"][address],
                                                            trace["corrected"][address], trace["filtered"][address],
                                                            trace["intensity"][address]))


def correction_vectors(seed, number):
    vectors = [(0, 0, 8), (0, 0, 0), (1, 0, 0), (1, 0, 8), (5, 7, 8), (1, 1, 0), (2, 1, 0), (1, 2, 0),
               (1, 3, 0), (1, 65535, 0), (65534, 65535, 0), (65535, 65535, 0), (32768, 65535, 0),
               (1, 8, 8), (7, 8, 8), (8, 8, 8), (57, 60, 8), (3, 4, 0), (100, 101, 0)]
    rng = random.Random(seed)
    for _ in range(number):
        open_shots = rng.choice((rng.randint(2, 64), rng.randint(2, 4096), rng.randint(2, 65535)))
        vectors.append((rng.randint(1, open_shots - 1), open_shots, rng.choice((0, 8))))
    return vectors


def write_correction_vectors(path, vectors):
    with open(path, "w") as handle:
        handle.write("# Generated by model/gen_cases.py from model/srr_model.py. Regenerate, do not edit.\n")
        handle.write("# count open min_open quotient corrected saturated (decimal, quotient 0 where the divider is not used)\n")
        for count, open_shots, min_open in vectors:
            corrected, saturated = model.correct_bin(count, open_shots, min_open)
            divided = count != 0 and open_shots >= min_open and count < open_shots
            quotient = model.divider_quotient(count, open_shots) if divided else 0
            handle.write("%d %d %d %d %d %d\n" % (count, open_shots, min_open, quotient, corrected, int(saturated)))


def write_log_table(path):
    with open(path, "w") as handle:
        handle.write("# Generated by model/gen_cases.py from model/srr_model.py. Regenerate, do not edit.\n")
        handle.write("# k T[k] (decimal, T[k] = round(4096 * log2(1 + k / 64)))\n")
        for k, value in enumerate(model.LOG_TABLE):
            handle.write("%d %d\n" % (k, value))


def all_lane_cases():
    return set_sat_levels(directed_cases()) + random_cases(20240601, 16)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the lane case files.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args(argv)

    os.makedirs(arguments.out, exist_ok=True)
    cases = all_lane_cases()
    write_lane_cases(os.path.join(arguments.out, "lane_cases.txt"), cases)
    write_lane_trace(os.path.join(arguments.out, "lane_trace.txt"), cases)
    write_correction_vectors(os.path.join(arguments.out, "correction_cases.txt"), correction_vectors(7, 200))
    write_log_table(os.path.join(arguments.out, "log_table.txt"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
