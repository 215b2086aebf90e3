"""Unit tests of the HYDRA-SME reference model against hand-computed values."""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hydra_model as hm
import scenes

DISTINCT = (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13)
ZERO = (0,) * 13
CENTRE_ONLY = (-128,) + (0,) * 12
ZERO_SUM = (-128, 32, 0, 32, 0, 0, 0, 0, 0, 0, 0, 0, 0)


def spot_window(i, j, value=128):
    rows = [[0] * 5 for _ in range(5)]
    rows[j + 2][i + 2] = value
    return rows


def flat_frame(width, height, level=0):
    return [[level] * width for _ in range(height)]


def small_config(**settings):
    values = dict(enable=True, first_of_plane=True, width=32, height=16,
                  frame_stride=64, kernel_full=ZERO, kernel_half=ZERO)
    values.update(settings)
    return hm.Config(**values)


def peak(x, y, strength):
    return hm.Peak(True, x, y, strength, 0, 0, 0, 0)


def candidate(x, y, strength):
    return hm.Candidate(x, y, strength, 0, 0, 0, 0)


# rounding

def test_rnd_rounds_half_up_with_negative_numerators():
    assert hm.rnd(1, 2) == 1
    assert hm.rnd(-1, 2) == 0
    assert hm.rnd(-3, 2) == -1
    assert hm.rnd(-5, 4) == -1
    assert hm.rnd(-6, 4) == -1
    assert hm.rnd(-7, 4) == -2
    assert hm.rnd(-16, 32) == 0
    assert hm.rnd(-48, 32) == -1
    with pytest.raises(ValueError):
        hm.rnd(7, 0)


# hessian

@pytest.mark.parametrize("i, j, dxx, dyy, dxy", [
    (2, 1, 6, 8, 11),
    (-2, 1, 6, 8, -11),
    (2, -1, 6, 8, -11),
    (-2, -1, 6, 8, 11),
    (1, -2, 8, 6, -12),
    (-1, -2, 8, 6, 12),
    (0, 2, 7, 3, 0),
    (2, 0, 3, 7, 0),
    (1, 1, 5, 5, 10),
    (2, 2, 9, 9, 13),
    (0, 0, 1, 1, 0),
])
def test_hessian_transpose_and_dxy_signs(i, j, dxx, dyy, dxy):
    result = hm.hessian(spot_window(i, j), DISTINCT, 0)
    assert result[:3] == (dxx, dyy, dxy)
    assert result[3] == dxx + dyy
    assert result[4] == dxx * dyy - dxy * dxy


def test_hessian_rounds_down_at_half():
    def dxx(coefficient):
        return hm.hessian(spot_window(0, 0, 1), (coefficient,) + (0,) * 12, 0)[0]

    assert dxx(-64) == 0
    assert dxx(-65) == -1
    assert dxx(63) == 0
    assert dxx(64) == 1


def test_hessian_saturates_strength():
    full = hm.hessian(spot_window(0, 0, 16383), CENTRE_ONLY, 0)
    assert full[:2] == (-16383, -16383)
    assert full[4] == 268402689
    assert full[5] == 2 ** 24 - 1
    assert hm.hessian(spot_window(0, 0, 16383), CENTRE_ONLY, 4)[5] == 16775168
    negative = hm.hessian(spot_window(2, 1), DISTINCT, 0)
    assert negative[4] == -73 and negative[5] == 0


def test_detect_matches_direct_hessian():
    generator = random.Random(7)
    for trial in range(6):
        kernel = tuple(generator.choice((-128, 127, generator.randint(-128, 127)))
                       for _ in range(13))
        width, height = 12, 9
        image = [[generator.choice((0, 16383, generator.randint(0, 16383)))
                  for _ in range(width)] for _ in range(height)]
        shift = generator.randint(0, 12)
        polarity = trial % 2
        expected = []
        for cx, cy, rows in hm.windows(image):
            _, _, _, trace, _, strength = hm.hessian(rows, kernel, shift)
            if hm.is_candidate(trace, strength, 1000, polarity):
                expected.append((cx, cy, strength))
        assert hm.detect(image, kernel, shift, 1000, polarity) == expected


def test_detect_threshold_at_saturation():
    image = flat_frame(5, 5)
    image[2][2] = 16383
    assert hm.detect(image, CENTRE_ONLY, 0, 2 ** 24 - 2, 0) == [(2, 2, 2 ** 24 - 1)]
    assert hm.detect(image, CENTRE_ONLY, 0, 2 ** 24 - 1, 0) == []


# scales and candidate records

def test_half_resolution_rounds():
    frame = [[1, 2, 0, 0], [3, 5, 0, 1]]
    assert hm.half_resolution(frame) == [[(11 + 2) >> 2, (1 + 2) >> 2]]
    assert hm.half_resolution([[16383, 16383], [16383, 16383]]) == [[16383]]
    assert hm.half_resolution([[0xC000 | 4, 4], [4, 4]]) == [[4]]


def test_full_scale_candidate_record():
    frame = flat_frame(32, 16)
    frame[6][10] = 128
    cfg = small_config(kernel_full=CENTRE_ONLY, kernel_half=CENTRE_ONLY,
                       norm_shift_half=20)
    assert hm.candidate_records(frame, cfg) == [hm.Candidate(160, 96, 16384, 0, 128, 0, 0)]


def test_half_scale_candidate_uses_its_own_kernel_and_shift():
    frame = flat_frame(32, 16)
    for y in (6, 7):
        for x in (10, 11):
            frame[y][x] = 100
    cfg = small_config(kernel_half=CENTRE_ONLY, norm_shift_half=2, norm_shift_full=0)
    assert hm.candidate_records(frame, cfg) == [hm.Candidate(168, 104, 2500, 1, 100, 0, 0)]


def test_candidate_order_full_before_half_at_one_pixel():
    frame = flat_frame(32, 16)
    for y in (6, 7):
        for x in (10, 11):
            frame[y][x] = 100
    frame[9][13] = 200
    cfg = small_config(kernel_full=CENTRE_ONLY, kernel_half=CENTRE_ONLY)
    order = [(record.scale, record.x, record.y) for record in hm.candidate_records(frame, cfg)]
    assert order == [
        (0, 160, 96), (0, 176, 96), (0, 160, 112), (0, 176, 112),
        (0, 208, 144), (1, 168, 104), (1, 200, 136),
    ]


def test_polarity_rejects_blob_of_other_sign():
    bright = flat_frame(32, 16, 1000)
    bright[6][10] = 1128
    dark = flat_frame(32, 16, 1000)
    dark[6][10] = 872
    bright_cfg = small_config(kernel_full=ZERO_SUM, threshold=2000, polarity=0)
    dark_cfg = small_config(kernel_full=ZERO_SUM, threshold=2000, polarity=1)
    assert hm.candidate_records(bright, bright_cfg) == [
        hm.Candidate(160, 96, 16384, 0, 128, 0, 0)]
    assert hm.candidate_records(bright, dark_cfg) == []
    assert hm.candidate_records(dark, dark_cfg) == [
        hm.Candidate(160, 96, 16384, 0, 128, 0, 0)]
    assert hm.candidate_records(dark, bright_cfg) == []


def test_candidate_needs_trace_of_the_polarity():
    assert hm.is_candidate(-1, 10, 9, 0) and not hm.is_candidate(-1, 10, 9, 1)
    assert hm.is_candidate(1, 10, 9, 1) and not hm.is_candidate(1, 10, 9, 0)
    assert not hm.is_candidate(0, 10, 9, 0) and not hm.is_candidate(0, 10, 9, 1)
    assert not hm.is_candidate(-1, 9, 9, 0)


def test_threshold_is_strict():
    frame = flat_frame(32, 16, 1000)
    frame[6][10] = 1128
    assert hm.candidate_records(frame, small_config(kernel_full=ZERO_SUM, threshold=16384)) == []
    assert len(hm.candidate_records(frame, small_config(kernel_full=ZERO_SUM,
                                                        threshold=16383))) == 1


def test_candidate_record_weights():
    rows = [[10, 10, 10, 10, 10],
            [10, 14, 10, 10, 10],
            [10, 10, 20, 12, 10],
            [10, 10, 9, 10, 10],
            [10, 10, 10, 10, 7]]
    assert hm.candidate_record(rows, 0) == (42, -2, -5)
    assert hm.candidate_record(rows, 1) == (1, 0, 1)


def test_upper_tdata_bits_are_ignored():
    scene = scenes.Scene(64, 32, 2000).add_marker(20.3, 15.6, 1500, 1.2)
    cfg = small_config(width=64, height=32, frame_stride=128, kernel_full=scenes.KERNEL_FULL,
                       kernel_half=scenes.KERNEL_HALF, norm_shift_full=6, norm_shift_half=6,
                       threshold=20000)
    plain = hm.candidate_records(scene.frame(0), cfg)
    assert plain
    assert hm.candidate_records(scene.frame(3), cfg) == plain


# peak list

def test_peak_list_rule_three_fills_lowest_invalid():
    peaks = hm.empty_peaks()
    assert hm.apply_candidate(peaks, candidate(0, 0, 5), 2) == 0
    assert hm.apply_candidate(peaks, candidate(1000, 0, 5), 2) == 1
    peaks[0] = hm.EMPTY_PEAK
    assert hm.apply_candidate(peaks, candidate(2000, 0, 1), 2) == 0
    assert hm.apply_candidate(peaks, candidate(3000, 0, 1), 2) == 2


def test_peak_list_rule_one_box_is_inclusive():
    peaks = hm.empty_peaks()
    peaks[0] = peak(100, 100, 10)
    assert hm.apply_candidate(peaks, candidate(132, 68, 20), 2) == 0
    assert peaks[0] == hm.Peak(True, 132, 68, 20, 0, 0, 0, 0)
    assert hm.apply_candidate(peaks, candidate(165, 68, 5), 2) == 1


def test_peak_list_rule_two_merges_and_drops_ties():
    peaks = hm.empty_peaks()
    peaks[1] = peak(100, 100, 10)
    peaks[2] = peak(1000, 1000, 5)
    peaks[3] = peak(150, 100, 12)
    assert hm.apply_candidate(peaks, candidate(125, 100, 12), 2) is None
    assert hm.apply_candidate(peaks, candidate(125, 100, 11), 2) is None
    assert [entry.valid for entry in peaks[:4]] == [False, True, True, True]
    assert hm.apply_candidate(peaks, candidate(125, 100, 13), 2) == 1
    assert peaks[1] == hm.Peak(True, 125, 100, 13, 0, 0, 0, 0)
    assert not peaks[3].valid and peaks[2].valid
    assert hm.apply_candidate(peaks, candidate(2000, 0, 1), 2) == 0
    assert hm.apply_candidate(peaks, candidate(3000, 0, 1), 2) == 3


def test_peak_list_rule_four_replaces_weakest_lowest_numbered():
    peaks = [peak(100 * n, 0, 50) for n in range(32)]
    peaks[9] = peaks[9]._replace(strength=7)
    peaks[5] = peaks[5]._replace(strength=7)
    assert hm.apply_candidate(peaks, candidate(5000, 5000, 7), 0) is None
    assert hm.apply_candidate(peaks, candidate(5000, 5000, 8), 0) == 5
    assert hm.apply_candidate(peaks, candidate(6000, 5000, 8), 0) == 9
    assert hm.apply_candidate(peaks, candidate(7000, 5000, 8), 0) is None
    assert hm.apply_candidate(peaks, candidate(7000, 5000, 9), 0) == 5
    assert peaks[5].x == 7000 and peaks[9].x == 6000


def test_peak_list_leaves_no_two_entries_within_radius():
    generator = random.Random(3)
    radius = 3
    peaks = hm.empty_peaks()
    for _ in range(3000):
        hm.apply_candidate(peaks, candidate(generator.randint(0, 1200), generator.randint(0, 1200),
                                            generator.randint(0, 40)), radius)
    valid = [entry for entry in peaks if entry.valid]
    assert len(valid) == 32
    for n, first in enumerate(valid):
        for second in valid[n + 1:]:
            assert abs(first.x - second.x) > 48 or abs(first.y - second.y) > 48


# centroids

def test_centroid_offsets():
    assert hm.centroid(hm.Peak(True, 160, 96, 9, 0, 3, -1, 1)) == hm.Centroid(True, 155, 101, 9)
    assert hm.centroid(hm.Peak(True, 168, 104, 9, 1, 4, -2, 1)) == hm.Centroid(True, 152, 112, 9)
    assert hm.centroid(hm.Peak(True, 160, 96, 9, 0, 32, -1, -3)) == hm.Centroid(True, 160, 95, 9)
    assert hm.centroid(hm.Peak(True, 160, 96, 9, 0, 5, 5, -5)) == hm.Centroid(True, 176, 80, 9)
    assert hm.centroid(hm.Peak(True, 168, 104, 9, 1, 7, -7, 7)) == hm.Centroid(True, 136, 136, 9)


def test_centroid_without_weight_and_invalid_entry():
    assert hm.centroid(hm.Peak(True, 160, 96, 9, 0, 0, 0, 0)) == hm.Centroid(True, 160, 96, 9)
    assert hm.centroid(hm.Peak(True, 168, 104, 9, 1, 0, 0, 0)) == hm.Centroid(True, 168, 104, 9)
    assert hm.centroid(hm.EMPTY_PEAK) == hm.Centroid(False, 0, 0, 0)


# length and angle

def test_isqrt():
    values = {0: 0, 1: 1, 2: 1, 3: 1, 4: 2, 15: 3, 16: 4, 17: 4, 2 ** 40: 2 ** 20,
              (2 ** 20 + 1) ** 2 - 1: 2 ** 20}
    for value, root in values.items():
        assert hm.isqrt(value) == root
    assert hm.pair_length(0, 0, 48, 64) == 80
    assert hm.pair_length(0, 0, 1, 1) == 1
    with pytest.raises(ValueError):
        hm.isqrt(-1)


@pytest.mark.parametrize("dx, dy, theta", [
    (16, 0, 50), (0, 16, 1054), (-16, 0, 2098), (0, -16, 3122),
    (16, 16, 492), (-16, 16, 1516), (-16, -16, 2540), (16, -16, 3564), (320, 0, 2),
])
def test_cordic_hand_traced(dx, dy, theta):
    assert hm.cordic_angle(dx, dy) == theta


@pytest.mark.parametrize("dx, dy, theta", [
    (1000, 0, 0), (707, 707, 512), (0, 1000, 1024), (-707, 707, 1536),
    (-1000, 0, 2048), (-707, -707, 2560), (0, -1000, 3072), (707, -707, 3584),
])
def test_cordic_large_vectors(dx, dy, theta):
    assert hm.cordic_angle(dx, dy) == theta


def test_cordic_zero_vector():
    assert hm.cordic_angle(0, 0) == 512 + 302 + 160 + 81 + 41 + 20 + 10 + 5 + 3 + 1 + 1


# exclusion

def test_exclusion_box_and_marker_order():
    centroids = [hm.Centroid(True, 1000, 1000, 5), hm.Centroid(True, 1100, 1000, 5),
                 hm.Centroid(False, 0, 0, 0), hm.Centroid(True, 1033, 1000, 5)]
    word = hm.sideband_word(968, 1032, 3000, 3000, True, 0)
    swapped = hm.sideband_word(3000, 3000, 968, 1032, True, 0)
    assert hm.exclusion(centroids, word, 2) == [True, False, False, False]
    assert hm.exclusion(centroids, swapped, 2) == [True, False, False, False]
    assert hm.exclusion(centroids, word, 5) == [True, False, False, True]
    assert hm.exclusion(centroids, word, 4) == [True, False, False, False]
    assert hm.exclusion(centroids, word & ~(1 << 60), 2) == [False] * 4
    assert hm.exclusion(centroids, None, 2) == [False] * 4


def test_sideband_layout():
    word = hm.sideband_word(1, 2, 3, 4, True, 9)
    assert word == 1 | 2 << 15 | 3 << 30 | 4 << 45 | 1 << 60 | 1 << 61
    assert hm.sideband_word(1, 2, 3, 4, False, 7) == 7 << 61
    assert hm.decode_sideband(word) == {"ax": 1, "ay": 2, "bx": 3, "by": 4, "pair": 1,
                                        "frame": 1}


# pairing

def row_of_peaks(strengths):
    return [hm.Centroid(True, 16 * n, 0, strength) for n, strength in enumerate(strengths)]


def test_pair_spacing_bounds_and_rank():
    centroids = [hm.Centroid(True, 0, 0, 7), hm.Centroid(True, 160, 0, 4),
                 hm.Centroid(True, 0, 159, 9), hm.Centroid(False, 0, 320, 9)]
    centroids += [hm.EMPTY_CENTROID] * 28
    pairs = hm.pair_table(centroids, [False] * 32, 10, 10)
    assert [(pair.ax, pair.ay, pair.bx, pair.by, pair.rank) for pair in pairs] == [
        (0, 0, 160, 0, 4)]
    assert pairs[0].length == 160 and pairs[0].angle == 0
    pairs = hm.pair_table(centroids, [False] * 32, 9, 10)
    assert [(pair.bx, pair.by, pair.rank) for pair in pairs] == [(160, 0, 4), (0, 159, 7)]
    assert pairs[1].length == 159
    excluded = [False, True] + [False] * 30
    assert [(pair.bx, pair.by) for pair in hm.pair_table(centroids, excluded, 9, 10)] == [(0, 159)]


def test_pair_table_full_drops_ties():
    pairs = hm.pair_table(row_of_peaks([5] * 32), [False] * 32, 0, 100)
    expected = [(0, n) for n in range(1, 32)] + [(1, 2)]
    assert [(pair.ax // 16, pair.bx // 16) for pair in pairs] == expected


def test_pair_table_replaces_highest_numbered_lowest_rank():
    pairs = hm.pair_table(row_of_peaks([5] * 30 + [9, 9]), [False] * 32, 0, 100)
    expected = [(0, n) for n in range(1, 32)] + [(30, 31)]
    assert [(pair.ax // 16, pair.bx // 16) for pair in pairs] == expected

    pairs = hm.pair_table(row_of_peaks([5] * 29 + [9, 9, 9]), [False] * 32, 0, 100)
    expected = [(0, n) for n in range(1, 30)] + [(30, 31), (29, 31), (29, 30)]
    assert [(pair.ax // 16, pair.bx // 16) for pair in pairs] == expected
    assert [pair.rank for pair in pairs[-4:]] == [5, 9, 9, 9]


def test_insert_pair_ties():
    table = [hm.Pair(n, 0, 0, 0, 3 if n in (4, 20) else 8, 0, 0) for n in range(32)]
    assert hm.insert_pair(table, hm.Pair(99, 0, 0, 0, 3, 0, 0)) is None
    assert hm.insert_pair(table, hm.Pair(99, 0, 0, 0, 4, 0, 0)) == 20
    assert hm.insert_pair(table, hm.Pair(98, 0, 0, 0, 4, 0, 0)) == 4
    assert hm.insert_pair(table, hm.Pair(97, 0, 0, 0, 4, 0, 0)) is None


# tracker

def lanes(*entries):
    return list(entries) + [hm.EMPTY_HYPOTHESIS] * (16 - len(entries))


TRACK = hm.Hypothesis(True, 1600, 1600, 3200, 1600, 1600, 0, 0)


def test_tracker_takes_reversed_order():
    pair = hm.Pair(3200, 1616, 1600, 1600, 1, 1600, 2050)
    result, found = hm.track(lanes(TRACK), [pair], 1, 1, 1, 100)
    assert found
    assert result[0] == hm.Hypothesis(True, 1600, 1600, 3200, 1616, 1600, 2, 0)
    assert result[1] == TRACK._replace(cost=97)
    assert not result[2].valid


def test_tracker_first_frame_takes_pairs_in_slot_order():
    pairs = [hm.Pair(16 * n, 0, 16 * n + 800, 0, 1, 800, 0) for n in range(20)]
    result, found = hm.track(lanes(), pairs, 1, 1, 1, 100)
    assert found
    assert [lane.ax for lane in result] == [16 * n for n in range(16)]
    assert all(lane.cost == 0 for lane in result)
    result, found = hm.track(lanes(), [], 1, 1, 1, 100)
    assert not found and not any(lane.valid for lane in result)


def test_tracker_ties_prefer_lower_hypothesis_then_order_zero():
    pair = hm.Pair(100, 200, 900, 200, 1, 800, 40)
    reversed_track = hm.Hypothesis(True, 900, 200, 100, 200, 800, 2088, 5)
    straight_track = hm.Hypothesis(True, 100, 200, 900, 200, 800, 40, 5)
    result, _ = hm.track(lanes(reversed_track, straight_track), [pair], 3, 3, 3, 1000)
    assert result[0] == hm.Hypothesis(True, 900, 200, 100, 200, 800, 2088, 0)
    result, _ = hm.track(lanes(straight_track, reversed_track), [pair], 3, 3, 3, 1000)
    assert result[0] == hm.Hypothesis(True, 100, 200, 900, 200, 800, 40, 0)
    result, _ = hm.track(lanes(reversed_track), [pair], 0, 0, 0, 1000)
    assert (result[0].ax, result[0].angle) == (100, 40)


def test_tracker_equal_costs_keep_list_order():
    pair = hm.Pair(1600, 1600, 3200, 1600, 1, 1600, 0)
    result, found = hm.track(lanes(TRACK), [pair], 1, 1, 1, 0)
    assert found
    assert result[0] == TRACK and result[1] == TRACK


def test_tracker_saturates_and_renormalizes():
    far = hm.Hypothesis(True, 16000, 16000, 17600, 16000, 1600, 0, 65000)
    pair = hm.Pair(16000, 16000, 17600, 16000, 1, 1600, 0)
    result, found = hm.track(lanes(TRACK, far), [pair], 255, 0, 0, 1000)
    assert not found
    assert [lane.cost for lane in result[:3]] == [0, 64000, 64535]
    assert result[0] == TRACK
    assert (result[1].ax, result[2].ax) == (16000, 16000)
    assert hm.order_cost(TRACK, 16000, 16000, 17600, 16000, 1600, 0, 255, 0, 0) == 65535
    assert hm.order_cost(far, 0, 0, 0, 0, 1600, 0, 255, 0, 0) == 65535


def test_tracker_one_frame_miss_keeps_old_track():
    false_pair = hm.Pair(6400, 1600, 8000, 1600, 1, 1600, 0)
    result, found = hm.track(lanes(TRACK), [false_pair], 1, 1, 1, 100)
    assert not found
    assert result[0] == TRACK
    assert result[1] == hm.Hypothesis(True, 6400, 1600, 8000, 1600, 1600, 0, 600 - 100)


def test_order_cost_terms():
    hypothesis = hm.Hypothesis(True, 0, 0, 160, 0, 160, 4000, 10)
    assert hm.order_cost(hypothesis, 31, 0, 160, 17, 193, 100, 2, 3, 5) \
        == 10 + 2 * ((31 + 17) >> 4) + 3 * (33 >> 4) + 5 * 196
    assert hm.order_cost(hypothesis._replace(angle=100), 0, 0, 160, 0, 160, 4000, 0, 0, 1) \
        == 10 + 196
    assert hm.order_cost(hypothesis._replace(angle=0), 0, 0, 160, 0, 160, 2048, 0, 0, 1) \
        == 10 + 2048


# warp geometry and reads

def test_warp_geometry_axis_aligned():
    assert hm.warp_axis(1600, 800, 2240, 800, 640) == (16384, 0, 1966080, 819200)
    points = hm.warp_geometry(1600, 800, 2240, 800, 640, 256, 128)
    assert len(points) == 8192
    assert points[0] == hm.WarpPoint(0, 0, 14336, 4608, 56, 0, 57, 18, 0, 19)
    assert points[32 * 128 + 64] == hm.WarpPoint(64, 32, 30720, 12800, 120, 0, 121, 50, 0, 51)
    assert points[-1] == hm.WarpPoint(127, 63, 46848, 20736, 183, 0, 184, 81, 0, 82)
    shifted = hm.warp_geometry(1608, 800, 2248, 800, 640, 256, 128)
    assert shifted[32 * 128 + 64][2:6] == (30848, 12800, 120, 128)


def test_warp_geometry_vertical_reversed_and_degenerate():
    assert hm.warp_axis(1600, 800, 1600, 1440, 640)[:2] == (0, 16384)
    vertical = hm.warp_geometry(1600, 800, 1600, 1440, 640, 256, 128)
    assert (vertical[0].sx, vertical[0].sy) == (33792, 1536)
    assert hm.warp_axis(2240, 800, 1600, 800, 640)[:2] == (-16384, 0)
    assert hm.warp_axis(100, 100, 100, 100, 0) == (16384, 0, 200 << 9, 200 << 9)
    assert hm.warp_axis(0, 0, 3, 0, 2) == (hm.rnd(3 * 16384, 2), 0, 3 << 9, 0)


def test_warp_geometry_clamps_at_edges():
    corner = hm.warp_geometry(0, 0, 160, 0, 160, 64, 32)
    assert corner[0] == hm.WarpPoint(0, 0, 0, 0, 0, 0, 1, 0, 0, 1)
    far = hm.warp_geometry(960, 480, 1008, 480, 48, 64, 32)
    assert far[-1] == hm.WarpPoint(127, 63, 16128, 7936, 63, 0, 63, 31, 0, 31)


def test_row_reads_and_page_split():
    assert hm.row_reads(0x0FF0, 0x1000, 0, 3, 4) == [(0x0FF0, 0)]
    assert hm.row_reads(0x0FF0, 0x1000, 0, 7, 8) == [(0x0FF0, 0), (0x1000, 0)]
    assert hm.row_reads(0x0FF0, 0x1000, 1, 7, 8) == [(0x1FF0, 0), (0x2000, 0)]
    assert hm.row_reads(0x0000, 0x1000, 0, 7, 8) == [(0x0000, 1)]
    assert hm.row_reads(0x0000, 0x1000, 2, 15, 16) == [(0x2010, 1)]
    assert hm.row_reads(0x0000, 0x1000, 0, 63, 63) == [(112, 0)]
    assert hm.row_reads(0xFFFFFFF0, 0x1000, 0, 7, 8) == [(0xFFFFFFF0, 0), (0, 0)]


def test_read_list_order():
    point = hm.WarpPoint(0, 0, 0, 0, 7, 10, 8, 3, 20, 4)
    assert hm.read_list([point, point._replace(x0=1, x1=2, y0=4, y1=4)], 0x0FF0, 0x1000) == [
        (0x3FF0, 0), (0x4000, 0), (0x4FF0, 0), (0x5000, 0), (0x4FF0, 0), (0x4FF0, 0)]


# interpolation and accumulation

def test_interpolation_extremes():
    assert hm.interpolate(16383, 16383, 16383, 16383, 255, 255) == 65532
    assert hm.interpolate(0, 16383, 0, 16383, 255, 0) == 16319 << 2
    assert hm.interpolate(16383, 0, 16383, 0, 255, 0) == 64 << 2
    assert hm.interpolate(0, 0, 16383, 16383, 0, 255) == 16319 << 2
    assert hm.interpolate(100, 200, 300, 400, 128, 128) == 250 << 2
    assert hm.interpolate(1, 0, 1, 0, 128, 0) == 1 << 2
    assert hm.interpolate(0, 16383, 16383, 0, 0, 0) == 0


def test_accumulate_rounding_and_saturation():
    assert hm.accumulate(None, 65532, 3, True) == 65532
    assert hm.accumulate(100, 101, 128, False) == 101
    assert hm.accumulate(101, 100, 128, False) == 101
    assert hm.accumulate(102, 100, 128, False) == 101
    assert hm.accumulate(0, 65532, 255, False) == 65276
    assert hm.accumulate(65535, 0, 0, False) == 65535
    assert hm.accumulate(65535, 65532, 0, False) == 65535
    with pytest.raises(RuntimeError):
        hm.accumulate(None, 5, 3, False)


def test_writeback_packing():
    region = [[(v << 8) | u for u in range(128)] for v in range(64)]
    bursts = hm.writeback_bursts(region, 0xFFFFFF00)
    assert len(bursts) == 64
    assert bursts[0][0] == 0xFFFFFF00 and bursts[1][0] == 0
    address, beats = bursts[3]
    assert address == 0x200 and len(beats) == 16
    assert beats[2] == sum(((3 << 8) | u) << (16 * (u - 16)) for u in range(16, 24))


# registers

def test_register_writes_and_kernel_packing():
    cfg = hm.Config(enable=True, first_of_plane=False, polarity=1, width=640, height=480,
                    threshold=0x123456, nms_radius=3, excl_radius=5, spacing_min=20,
                    spacing_max=300, norm_shift_full=7, norm_shift_half=9, weight_disp=1,
                    weight_len=2, weight_angle=3, miss_cost=0xBEEF, avg_weight=64,
                    upstream_timeout=0xFFFFF, frame_base=0x12345670, frame_stride=0x500,
                    region_base=0xABCDEF00,
                    kernel_full=(-1, 2, -128, 127, 0, 1, 2, 3, 4, 5, 6, 7, -8),
                    kernel_half=dict(zip(hm.KERNEL_NAMES, range(-6, 7))))
    writes = cfg.register_writes()
    assert writes == [
        (0x010, 480 << 16 | 640), (0x014, 0x123456), (0x018, 0x0503),
        (0x01C, 300 << 16 | 20), (0x020, 0x0907), (0x024, 0x030201), (0x028, 0xBEEF),
        (0x02C, 64), (0x030, 0xFFFFF), (0x034, 0x12345670), (0x038, 0x500),
        (0x03C, 0xABCDEF00),
        (0x040, 0x7F8002FF), (0x044, 0x03020100), (0x048, 0x07060504), (0x04C, 0xF8),
        (0x050, 0xFDFCFBFA), (0x054, 0x0100FFFE), (0x058, 0x05040302), (0x05C, 0x06),
        (0x004, 0b101),
    ]
    assert hm.Config.from_registers(dict(writes)) == cfg
    defaults = hm.Config.from_registers({})
    assert (defaults.width, defaults.height, defaults.enable) == (2048, 2048, False)


def test_config_rejects_illegal_settings():
    for settings in (dict(width=40), dict(width=16), dict(height=15), dict(nms_radius=256),
                     dict(frame_base=8), dict(region_base=0x80), dict(frame_stride=32),
                     dict(kernel_full=(128,) + (0,) * 12)):
        with pytest.raises(ValueError):
            small_config(**settings).validate()


# block

def spot_frame(points, width=64, height=32):
    frame = flat_frame(width, height, 1000)
    for x, y in points:
        frame[y][x] = 1128
    return frame


def block_config(**settings):
    values = dict(width=64, height=32, frame_stride=128, kernel_full=ZERO_SUM, threshold=2000,
                  nms_radius=2, spacing_min=10, spacing_max=30, weight_disp=1, weight_len=1,
                  weight_angle=1, miss_cost=100, avg_weight=128, region_base=0x10000,
                  upstream_timeout=50)
    values.update(settings)
    return small_config(**values)


def test_block_pair_frame_and_sideband():
    model = hm.HydraModel()
    result = model.process_frame(block_config(), spot_frame([(10, 10), (30, 10)]), None)
    assert result.index == 0 and result.pair_found and not result.miss
    assert [(c.cx, c.cy) for c in result.centroids if c.valid] == [(160, 160), (480, 160)]
    assert result.pairs == [hm.Pair(160, 160, 480, 160, 16384, 320, 2)]
    assert result.sideband == hm.sideband_word(160, 160, 480, 160, True, 0)
    assert result.load_used and not result.load_flag
    assert len(result.samples) == 8192 and len(result.writeback) == 64
    assert result.region[32][64] == result.samples[32 * 128 + 64][2]
    assert result.counts == 2 | 1 << 16 | 1 << 24
    assert result.best_a == 160 | 160 << 16 and result.frame_count == 1
    assert result.status & hm.STATUS_FRAME_DONE


def test_block_miss_with_false_pair_keeps_track_and_region():
    model = hm.HydraModel()
    cfg = block_config(miss_cost=20)
    first = model.process_frame(cfg, spot_frame([(10, 10), (30, 10)]), None)
    second = model.process_frame(cfg, spot_frame([(10, 25), (30, 25)]), None)
    assert second.index == 1 and second.miss and not second.pair_found
    assert second.sideband == 1 << 61
    assert second.reads == [] and second.region is None and second.writeback == []
    assert second.hypotheses[0] == first.hypotheses[0]
    assert second.hypotheses[1] == hm.Hypothesis(True, 160, 400, 480, 400, 320, 2, 10)
    assert model.region == first.region
    assert second.status & hm.STATUS_MISS


def test_block_load_flag():
    model = hm.HydraModel()
    cfg = block_config()
    frame = spot_frame([(10, 10), (30, 10)])
    brighter = [[value + 400 for value in row] for row in frame]
    first = model.process_frame(cfg, frame, None)
    assert first.load_used
    model.process_frame(cfg, spot_frame([]), None)
    assert not model.load_flag
    averaged = model.process_frame(cfg, brighter, None)
    assert not averaged.load_used
    assert averaged.region[0][0] == first.region[0][0] + ((128 * 1600 + 128) >> 8)
    model.request_load()
    loaded = model.process_frame(cfg, brighter, None)
    assert loaded.load_used and loaded.region[0][0] == 1400 << 2

    model.reset()
    model.load_flag = False
    model.region = None
    with pytest.raises(RuntimeError):
        model.process_frame(cfg, frame, None)


def test_block_upstream_wait():
    model = hm.HydraModel()
    cfg = block_config(first_of_plane=False, excl_radius=1)
    frame = spot_frame([(10, 10), (30, 10)])
    word = hm.sideband_word(160, 170, 900, 900, True, 0)
    excluded = model.process_frame(cfg, frame, word)
    assert excluded.excluded[:2] == [True, False] and excluded.miss
    assert not excluded.upstream_timeout
    timed_out = model.process_frame(cfg, frame, "timeout")
    assert timed_out.upstream_timeout and timed_out.excluded[:2] == [False, False]
    assert timed_out.pair_found and timed_out.status & hm.STATUS_UPSTREAM_TIMEOUT
    with pytest.raises(ValueError):
        model.process_frame(cfg, frame, hm.sideband_word(0, 0, 0, 0, True, 0))
    with pytest.raises(ValueError):
        model.process_frame(block_config(), frame, "timeout")
    with pytest.raises(ValueError):
        model.process_frame(cfg, frame, None)
    assert model.frame_counter == 2
    taken = model.process_frame(cfg, frame, hm.sideband_word(0, 0, 0, 0, False, 2))
    assert taken.index == 2 and taken.pair_found and not taken.upstream_timeout


def test_block_disabled_frame_is_not_counted():
    model = hm.HydraModel()
    result = model.process_frame(block_config(enable=False), spot_frame([]), None)
    assert not result.processed and model.frame_counter == 0
    model.overrun_frame()
    assert model.frame_counter == 1
    assert model.registers()[hm.REG_STATUS] & hm.STATUS_OVERRUN


def test_scene_kernels_match_their_derivation():
    assert scenes.derivative_kernels(1.2) == scenes.KERNEL_FULL
    repeats = [1, 2, 2]
    k, _ = hm.kernel_matrices(scenes.KERNEL_FULL)
    assert sum(repeats[a] * repeats[b] * k[a][b] for a in range(3) for b in range(3)) == 0
