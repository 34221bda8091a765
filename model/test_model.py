import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import srr_model as model  # noqa: E402


def pixel(hits, shots, width=4, sat_level=16383, min_open=8):
    return model.lane(model.accumulate(hits), shots, width - 1, sat_level, min_open)


# HAND-COMPUTED VALUES
def test_log_table_ends():
    assert model.LOG_TABLE[0] == 0
    assert model.LOG_TABLE[32] == 2396
    assert model.LOG_TABLE[64] == 4096
    assert len(model.LOG_TABLE) == 65


def test_correct_57_of_60():
    # q = floor(3 * 65536 / 60) = 3276, e = 11, i = 38, f = 192, L = 45056 + 2754 + 21
    assert model.divider_quotient(57, 60) == 3276
    assert model.correct_bin(57, 60, 8) == (17705, False)


def test_correct_1_of_3():
    # q = 43690, e = 15, i = 21, f = 170, L = 61440 + 1677 + 22
    assert model.correct_bin(1, 3, 0) == (2397, False)


def test_correct_exact_powers():
    assert model.correct_bin(1, 2, 0) == (4096, False)
    assert model.correct_bin(7, 8, 8) == (12288, False)
    assert model.log_value(1) == 65534


@pytest.mark.parametrize("count, open_shots, min_open, expected", [
    (0, 0, 8, (0, False)),
    (0, 0, 0, (0, False)),
    (0, 5, 0, (0, False)),
    (1, 0, 0, (65535, True)),
    (1, 0, 8, (0, False)),
    (5, 7, 8, (0, False)),
    (8, 8, 8, (65535, True)),
    (9, 8, 8, (65535, True)),
    (65535, 65535, 0, (65535, True)),
])
def test_correction_rule_order(count, open_shots, min_open, expected):
    assert model.correct_bin(count, open_shots, min_open) == expected


def test_stray_last_photon_held_by_min_open():
    result = pixel(gen_cases.stray_last_photon(), [60] * 4)
    assert model.unpack_peak(result.peak1) == (160, 553)
    assert not result.peak2_valid
    assert result.peak2 == 0
    assert not result.saturated


def test_stray_last_photon_without_min_open():
    result = pixel(gen_cases.stray_last_photon(), [60] * 4, min_open=0)
    assert model.unpack_peak(result.peak1) == (400, 2047)
    assert model.unpack_peak(result.peak2) == (160, 553)
    assert result.saturated
    assert result.peak2_valid


def test_zero_shots():
    hits = gen_cases.all_subphases(40, 5)
    assert pixel(hits, [0] * 4) == model.LaneResult(0, 0, False, False)
    saturated = pixel(hits, [0] * 4, min_open=0)
    assert saturated.saturated
    assert model.unpack_peak(saturated.peak1) == (163, 4 * 65535 >> 5)


def test_ripple_inside_width_is_not_second_peak():
    trace = model.lane_trace(model.accumulate(gen_cases.ripple_w3()), [500] * 4, 2, 16383, 8)
    series = trace["intensity"]
    first = trace["first"]
    ripples = [address for address in range(first - 3, first)
               if series[address] > series[address - 1] and series[address] >= series[address + 1]]
    assert ripples
    assert trace["second"] >= 380


def test_ripple_two_codes_apart_is_a_second_peak_below_width_8():
    # W counts interleaved bins, so W = 4 spans one code and a ripple two codes away stays a candidate.
    narrow = pixel(gen_cases.ripple_two_codes(), [2000] * 4, width=4)
    wide = pixel(gen_cases.ripple_two_codes(), [2000] * 4, width=8)
    assert (narrow.peak1 >> 14, narrow.peak2 >> 14) == (207, 215)
    assert (wide.peak1 >> 14, wide.peak2 >> 14) == (211, 363)


def test_tie_goes_to_earliest():
    result = pixel(gen_cases.all_subphases(20, 40) + gen_cases.all_subphases(90, 40), [2000] * 4)
    assert (result.peak1 >> 14) < (result.peak2 >> 14)
    assert (result.peak1 & 0x3FFF) == (result.peak2 & 0x3FFF)


def test_sat_level_boundary():
    hits = gen_cases.all_subphases(30, 300)
    level = pixel(hits, [400] * 4).peak1 & 0x3FFF
    assert pixel(hits, [400] * 4, sat_level=level).saturated
    assert not pixel(hits, [400] * 4, sat_level=level + 1).saturated


def test_accumulate_saturates():
    counts = model.accumulate([(3, 1, 40000), (3, 1, 40000)])
    assert counts[13] == 65535


def test_point_packing():
    result = model.PixelResult(peak1=(300 << 14) | 1234, peak2=(17 << 14) | 5, saturated=True, peak2_valid=True)
    point = model.pack_point(95, 119, result, False)
    assert point >> 57 == 95
    assert (point >> 50) & 0x7F == 119
    assert point == ((95 << 57) | (119 << 50) | (1 << 49) | (1 << 46) | (300 << 37) | (1234 << 23) | (17 << 14) | 5)
    swapped = model.unpack_point(model.pack_point(0, 0, result, True))
    assert (swapped["range1"], swapped["intensity1"], swapped["relabeled"]) == (17, 5, 1)


# RELABEL
def relabel_frame(weak_row, weak_column, weak_range=202, weak_intensity=999):
    frame = model.empty_frame()
    frame[10][10] = model.PixelResult(peak1=(200 << 14) | 8000, saturated=True)
    frame[weak_row][weak_column] = model.PixelResult(peak1=(weak_range << 14) | weak_intensity,
                                                     peak2=(300 << 14) | 50, peak2_valid=True)
    return frame


def test_relabel_inside_window():
    assert model.relabel_pixel(relabel_frame(12, 8), 12, 8, 4, 32)
    assert model.relabel_pixel(relabel_frame(11, 10), 11, 10, 4, 32)


def test_relabel_outside_window():
    assert not model.relabel_pixel(relabel_frame(13, 10), 13, 10, 4, 32)
    assert not model.relabel_pixel(relabel_frame(10, 7), 10, 7, 4, 32)


def test_relabel_tolerance_and_fraction_edges():
    assert model.relabel_pixel(relabel_frame(11, 11, weak_range=204), 11, 11, 4, 32)
    assert not model.relabel_pixel(relabel_frame(11, 11, weak_range=205), 11, 11, 4, 32)
    assert model.relabel_pixel(relabel_frame(11, 11, weak_range=196), 11, 11, 4, 32)
    assert not model.relabel_pixel(relabel_frame(11, 11, weak_intensity=1000), 11, 11, 4, 32)


def test_relabel_needs_second_peak_and_clean_neighbor():
    frame = relabel_frame(11, 11)
    frame[11][11].peak2_valid = False
    assert not model.relabel_pixel(frame, 11, 11, 4, 32)
    frame = relabel_frame(11, 11)
    frame[10][10].no_data = True
    assert not model.relabel_pixel(frame, 11, 11, 4, 32)


def test_relabel_at_array_corner():
    frame = model.empty_frame()
    frame[2][2] = model.PixelResult(peak1=(100 << 14) | 4000, saturated=True)
    frame[0][0] = model.PixelResult(peak1=(100 << 14) | 10, peak2=(400 << 14) | 9, peak2_valid=True)
    points = model.frame_points(frame, 4, 32)
    assert len(points) == 11520
    first = model.unpack_point(points[0])
    assert (first["relabeled"], first["range1"], first["range2"]) == (1, 400, 100)
    assert model.unpack_point(points[2 * 120 + 2])["relabeled"] == 0


# PROPERTIES
def test_divider_matches_floor():
    rng = random.Random(1)
    for _ in range(20000):
        open_shots = rng.randint(2, 65535)
        count = rng.randint(1, open_shots - 1)
        assert model.divider_quotient(count, open_shots) == ((open_shots - count) << 16) // open_shots


def test_logarithm_close_to_exact():
    for q in range(2, 65536):
        assert abs(model.log_value(q) + 4096 * math.log2(q / 65536)) < 2


def test_corrected_value_grows_with_count():
    for open_shots in (9, 100, 4097, 65535):
        values = [model.correct_bin(count, open_shots, 8)[0] for count in range(0, min(open_shots, 300) + 1)]
        assert values == sorted(values)


def test_box_filter_matches_sum():
    rng = random.Random(2)
    corrected = [rng.choice((0, rng.randint(0, 65535))) for _ in range(model.BINS)]
    for width in range(1, 9):
        filtered = model.box_filter(corrected, width)
        for address in range(model.BINS):
            assert filtered[address] == sum(corrected[max(address - width + 1, 0):address + 1])
            assert filtered[address] < 1 << 19


@pytest.mark.parametrize("index", range(16))
def test_random_pixel_peaks(index):
    name, width_m1, sat_level, min_open, shots, hits = gen_cases.random_cases(20240601, 16)[index]
    width = width_m1 + 1
    trace = model.lane_trace(model.accumulate(hits), shots, width_m1, sat_level, min_open)
    series = trace["intensity"]
    candidates = trace["candidates"]
    for left, right in zip(candidates, candidates[1:]):
        assert right - left > width
    if trace["first"] is not None:
        assert series[trace["first"]] == max(series)
        assert series[trace["first"]] > max(series[:trace["first"]], default=0)
    if trace["second"] is not None:
        assert series[trace["second"]] <= series[trace["first"]]
        assert abs(trace["second"] - trace["first"]) > width


def test_case_file_is_current(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for name in ("lane_cases.txt", "lane_trace.txt", "correction_cases.txt", "log_table.txt"):
        with open(tmp_path / name) as fresh, open(os.path.join(committed, name)) as kept:
            assert fresh.read() == kept.read(), name
    assert model.check_lane_cases(os.path.join(committed, "lane_cases.txt")) == 0
