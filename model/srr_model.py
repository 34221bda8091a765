#!/usr/bin/env python3
"""Bit-exact reference model of the correction lane, the relabel rule and the point format."""

import argparse
import math
import sys

# SIZES
BINS = 512
SUBPHASES = 4
CODES = 128
COUNT_MAX = 0xFFFF
TOP_CODE = 0xFFFF
CORR_LIMIT = 0xFFFE
INTENSITY_MAX = 0x3FFF
RANGE_BITS = 9
INTENSITY_BITS = 14
ROWS = 96
COLUMNS = 120

FLAG_SATURATED = 1
FLAG_NO_DATA = 2
FLAG_PEAK2 = 4


# LOGARITHM TABLE
def log_table():
    return [int(math.floor(4096.0 * math.log2(1.0 + k / 64.0) + 0.5)) for k in range(65)]


LOG_TABLE = log_table()


# HISTOGRAM
def bin_address(code, subphase):
    return (code << 2) | subphase


def accumulate(hits):
    """Histogram of one pixel from (code, subphase, count) hits, saturating at 65,535."""
    counts = [0] * BINS
    for code, subphase, count in hits:
        address = bin_address(code, subphase)
        counts[address] = min(counts[address] + count, COUNT_MAX)
    return counts


# DIVIDER AND LOGARITHM
def divider_quotient(count, open_shots):
    """floor(((open - count) << 16) / open), restoring, two quotient bits per stage in eight stages."""
    remainder = open_shots - count
    quotient_bits = 0
    for stage in range(8):
        for step in range(2):
            remainder <<= 1
            quotient_bits <<= 1
            if remainder >= open_shots:
                remainder -= open_shots
                quotient_bits |= 1
    return quotient_bits


def quotient(count, open_shots):
    return ((open_shots - count) << 16) // open_shots


def log2_fixed(q):
    """log2(q) * 4096 with a 64-entry table and a linear step, q in 1..65535."""
    e = q.bit_length() - 1
    m = (q << (15 - e)) & 0xFFFF
    i = (m >> 9) & 0x3F
    f = m & 0x1FF
    return e * 4096 + LOG_TABLE[i] + (((LOG_TABLE[i + 1] - LOG_TABLE[i]) * f) >> 9)


def log_value(q):
    return min(65536 - log2_fixed(q), CORR_LIMIT)


# CORRECTION
def correct_bin(count, open_shots, min_open):
    """Corrected value of one bin and whether it marks the pixel saturated."""
    if count == 0:
        return 0, False
    if open_shots < min_open:
        return 0, False
    if count >= open_shots:
        return TOP_CODE, True
    return log_value(divider_quotient(count, open_shots)), False


def correct(counts, shots, min_open):
    """Corrected series of one pixel, its per-bin open shots, and the rule-3 saturation."""
    seen = [0] * SUBPHASES
    corrected = [0] * BINS
    open_series = [0] * BINS
    saturated = False
    for address in range(BINS):
        subphase = address & 3
        count = counts[address]
        open_shots = shots[subphase] - seen[subphase] if shots[subphase] > seen[subphase] else 0
        value, marks = correct_bin(count, open_shots, min_open)
        corrected[address] = value
        open_series[address] = open_shots
        saturated = saturated or marks
        seen[subphase] = min(seen[subphase] + count, COUNT_MAX)
    return corrected, open_series, saturated


# MATCHED FILTER AND INTENSITY
def box_filter(corrected, width):
    filtered = [0] * BINS
    total = 0
    for address in range(BINS):
        total += corrected[address]
        if address >= width:
            total -= corrected[address - width]
        filtered[address] = total
    return filtered


def intensity(filtered):
    return [min(value >> 5, INTENSITY_MAX) for value in filtered]


# PEAKS
def peak_candidates(series, width):
    candidates = []
    for address in range(BINS):
        value = series[address]
        if value == 0:
            continue
        before = series[max(address - width, 0):address]
        after = series[address + 1:min(address + width, BINS - 1) + 1]
        if all(value > other for other in before) and all(value >= other for other in after):
            candidates.append(address)
    return candidates


def best_two(series, candidates):
    """First and second peak addresses, largest value first and earliest on ties."""
    first = None
    second = None
    for address in candidates:
        if first is None or series[address] > series[first]:
            second = first
            first = address
        elif second is None or series[address] > series[second]:
            second = address
    return first, second


def pack_peak(address, value):
    return (address << INTENSITY_BITS) | value


def unpack_peak(peak):
    return peak >> INTENSITY_BITS, peak & INTENSITY_MAX


# LANE
class LaneResult:
    def __init__(self, peak1, peak2, saturated, peak2_valid):
        self.peak1 = peak1
        self.peak2 = peak2
        self.saturated = saturated
        self.peak2_valid = peak2_valid

    @property
    def flags(self):
        return (FLAG_SATURATED if self.saturated else 0) | (FLAG_PEAK2 if self.peak2_valid else 0)

    def __eq__(self, other):
        return (self.peak1, self.peak2, self.saturated, self.peak2_valid) == \
               (other.peak1, other.peak2, other.saturated, other.peak2_valid)

    def __repr__(self):
        return "LaneResult(peak1=0x%06x, peak2=0x%06x, saturated=%d, peak2_valid=%d)" % (
            self.peak1, self.peak2, self.saturated, self.peak2_valid)


def lane_trace(counts, shots, width_m1, sat_level, min_open):
    """Every intermediate series of one pixel, for debugging a lane."""
    width = width_m1 + 1
    corrected, open_series, rule_saturated = correct(counts, shots, min_open)
    filtered = box_filter(corrected, width)
    series = intensity(filtered)
    candidates = peak_candidates(series, width)
    first, second = best_two(series, candidates)
    return {
        "open": open_series,
        "corrected": corrected,
        "filtered": filtered,
        "intensity": series,
        "candidates": candidates,
        "first": first,
        "second": second,
        "rule_saturated": rule_saturated,
    }


def lane(counts, shots, width_m1, sat_level, min_open):
    trace = lane_trace(counts, shots, width_m1, sat_level, min_open)
    series = trace["intensity"]
    first = trace["first"]
    second = trace["second"]
    peak1 = pack_peak(first, series[first]) if first is not None else 0
    peak2 = pack_peak(second, series[second]) if second is not None else 0
    saturated = trace["rule_saturated"] or (first is not None and series[first] >= sat_level)
    return LaneResult(peak1, peak2, saturated, second is not None)


# RELABEL
class PixelResult:
    def __init__(self, peak1=0, peak2=0, saturated=False, no_data=False, peak2_valid=False):
        self.peak1 = peak1
        self.peak2 = peak2
        self.saturated = saturated
        self.no_data = no_data
        self.peak2_valid = peak2_valid


def skipped_pixel():
    return PixelResult(no_data=True)


def relabel_pixel(frame, row, column, tolerance, fraction):
    """True when the pixel's first and second peaks are swapped."""
    pixel = frame[row][column]
    if pixel.saturated or pixel.no_data or not pixel.peak2_valid:
        return False
    range1, intensity1 = unpack_peak(pixel.peak1)
    for neighbor_row in range(max(row - 2, 0), min(row + 2, ROWS - 1) + 1):
        for neighbor_column in range(max(column - 2, 0), min(column + 2, COLUMNS - 1) + 1):
            if neighbor_row == row and neighbor_column == column:
                continue
            neighbor = frame[neighbor_row][neighbor_column]
            if not neighbor.saturated or neighbor.no_data:
                continue
            neighbor_range, neighbor_intensity = unpack_peak(neighbor.peak1)
            if abs(range1 - neighbor_range) <= tolerance and intensity1 * 256 < fraction * neighbor_intensity:
                return True
    return False


def pack_point(row, column, pixel, relabeled):
    peak1, peak2 = (pixel.peak2, pixel.peak1) if relabeled else (pixel.peak1, pixel.peak2)
    range1, intensity1 = unpack_peak(peak1)
    range2, intensity2 = unpack_peak(peak2)
    return ((row << 57) | (column << 50) | (int(pixel.saturated) << 49) | (int(pixel.no_data) << 48)
            | (int(relabeled) << 47) | (int(pixel.peak2_valid) << 46) | (range1 << 37)
            | (intensity1 << 23) | (range2 << 14) | intensity2)


def unpack_point(point):
    return {
        "row": (point >> 57) & 0x7F,
        "column": (point >> 50) & 0x7F,
        "saturated": (point >> 49) & 1,
        "no_data": (point >> 48) & 1,
        "relabeled": (point >> 47) & 1,
        "peak2_valid": (point >> 46) & 1,
        "range1": (point >> 37) & 0x1FF,
        "intensity1": (point >> 23) & INTENSITY_MAX,
        "range2": (point >> 14) & 0x1FF,
        "intensity2": point & INTENSITY_MAX,
    }


def frame_points(frame, tolerance, fraction):
    """The frame's 11,520 points in raster order."""
    points = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            relabeled = relabel_pixel(frame, row, column, tolerance, fraction)
            points.append(pack_point(row, column, frame[row][column], relabeled))
    return points


def empty_frame():
    return [[PixelResult() for _ in range(COLUMNS)] for _ in range(ROWS)]


# CASE FILES
def read_lane_cases(path):
    """Lane cases of a case file as dictionaries, hits and expected results included."""
    cases = []
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "C":
                current = {
                    "name": fields[1],
                    "width_m1": int(fields[2]),
                    "sat_level": int(fields[3]),
                    "min_open": int(fields[4]),
                    "shots": [int(value) for value in fields[5:9]],
                    "hit_count": int(fields[9]),
                    "hits": [],
                }
                cases.append(current)
            elif fields[0] == "H":
                current["hits"].append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif fields[0] == "E":
                current["peak1"] = int(fields[1], 16)
                current["peak2"] = int(fields[2], 16)
                current["flags"] = int(fields[3])
            else:
                raise ValueError("%s: unknown record %r" % (path, fields[0]))
    return cases


def check_lane_cases(path):
    failures = 0
    cases = read_lane_cases(path)
    for case in cases:
        if len(case["hits"]) != case["hit_count"]:
            raise ValueError("%s: case %s has %d hits, header says %d"
                             % (path, case["name"], len(case["hits"]), case["hit_count"]))
        result = lane(accumulate(case["hits"]), case["shots"], case["width_m1"],
                      case["sat_level"], case["min_open"])
        expected = (case["peak1"], case["peak2"], case["flags"])
        if (result.peak1, result.peak2, result.flags) != expected:
            failures += 1
            print("MISMATCH %s: model %s, file %06x %06x %d" % ((case["name"], result) + expected))
    print("%d passed, %d failed" % (len(cases) - failures, failures))
    return failures


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the reconstructor's lane and relabel rule.")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("table", help="print the logarithm table T[0..64]")

    correct_parser = commands.add_parser("correct", help="corrected value of one bin")
    correct_parser.add_argument("count", type=int)
    correct_parser.add_argument("open", type=int)
    correct_parser.add_argument("--min-open", type=int, default=8)

    pixel_parser = commands.add_parser("pixel", help="peaks of one pixel from hits CODE:SUBPHASE:COUNT")
    pixel_parser.add_argument("hits", nargs="*")
    pixel_parser.add_argument("--shots", type=int, nargs=4, required=True)
    pixel_parser.add_argument("--width", type=int, default=4, help="W, 1 to 8")
    pixel_parser.add_argument("--sat-level", type=int, default=16383)
    pixel_parser.add_argument("--min-open", type=int, default=8)
    pixel_parser.add_argument("--trace", action="store_true", help="print every bin that is not zero")

    check_parser = commands.add_parser("check", help="recompute the expected results of a lane case file")
    check_parser.add_argument("path")

    arguments = parser.parse_args(argv)

    if arguments.command == "table":
        for k, value in enumerate(LOG_TABLE):
            print("%2d %4d" % (k, value))
        return 0

    if arguments.command == "correct":
        value, saturated = correct_bin(arguments.count, arguments.open, arguments.min_open)
        print("%d%s" % (value, " saturated" if saturated else ""))
        return 0

    if arguments.command == "pixel":
        hits = [tuple(int(part) for part in hit.split(":")) for hit in arguments.hits]
        counts = accumulate(hits)
        result = lane(counts, arguments.shots, arguments.width - 1, arguments.sat_level, arguments.min_open)
        if arguments.trace:
            trace = lane_trace(counts, arguments.shots, arguments.width - 1, arguments.sat_level, arguments.min_open)
            print("# bin count open corrected filtered intensity")
            for address in range(BINS):
                if counts[address] or trace["filtered"][address]:
                    print("%3d %5d %5d %5d %6d %5d" % (address, counts[address], trace["open"][address],
                                                      trace["corrected"][address], trace["filtered"][address],
                                                      trace["intensity"][address]))
        print("peak1 %06x peak2 %06x flags %d" % (result.peak1, result.peak2, result.flags))
        return 0

    if arguments.command == "check":
        return 1 if check_lane_cases(arguments.path) else 0

    return 2


if __name__ == "__main__":
    sys.exit(main())
