"""Tests of the reference model against hand-computed cases."""

import os
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rmsc_model as model  # noqa: E402
from rmsc_model import GREEN, RED, BLUE, Config  # noqa: E402

BASE = {GREEN: 100, RED: 600, BLUE: 900}


def color_frame(height, width, row_step=0):
    """Every pixel carries its raw color, plus row_step per row."""
    return [[BASE[model.quad_color(r, c)] + row_step * r for c in range(width)]
            for r in range(height)]


def stream_beats(frame, user=True):
    beats = []
    for r, line in enumerate(frame):
        pairs = len(line) // 2
        for pair in range(pairs):
            data = int(line[2 * pair]) | int(line[2 * pair + 1]) << 16
            beats.append((data, int(user and r == 0 and pair == 0), int(pair == pairs - 1)))
    return beats


def random_frame(seed, height, width):
    return np.random.default_rng(seed).integers(0, 1024, (height, width))


# Configuration

def test_registers_in_address_order():
    cfg = Config(pd_enable=1, width=1001, height=30001, dir_margin=0x1234, vbias=0x1AB,
                 conf_shift=0x13, restart=7, pd_row_off=0x15, pd_col_off=0x1F,
                 pd_tile=[0x10000 + row for row in range(16)])
    registers = cfg.registers()
    assert [address for address, _ in registers] == [0x004 + 4 * i for i in range(15)]
    assert registers[:7] == [
        (0x004, 1), (0x008, 1000), (0x00C, 30000 & 0x3FFE), (0x010, 0x234),
        (0x014, 0x3AB), (0x018, 6), (0x01C, 0xF05),
    ]
    assert registers[7] == (0x020, 0x0001_0000)
    assert registers[14] == (0x03C, 0x000F_000E)


def test_effective_clears_masks_and_clamps():
    frame = Config(width=5000, height=3, restart=9, vbias=300, conf_shift=17).effective()
    assert (frame.width, frame.height, frame.restart) == (904, 4, 8)
    assert (frame.vbias, frame.conf_shift) == (44, 1)
    assert Config(width=63, height=40001).effective().width == 64
    assert Config(height=0x3FFF).effective().height == 16382
    assert Config(width=4094).effective().width == 3072
    assert Config(width=65).effective().width == 64


# Colors, directions and sectors

def test_color_tables():
    raw = [[model.quad_color(r, c) for c in range(4)] for r in range(4)]
    assert raw == [[GREEN, GREEN, RED, RED], [GREEN, GREEN, RED, RED],
                   [BLUE, BLUE, GREEN, GREEN], [BLUE, BLUE, GREEN, GREEN]]
    bayer = [[model.bayer_color(r, c) for c in range(2)] for r in range(2)]
    assert bayer == [[GREEN, RED], [BLUE, GREEN]]
    assert model.quad_color(-1, -1) == model.quad_color(3, 2)


def test_vectors_and_anchors():
    assert [model.vector(k) for k in range(8)] == [
        (0, 4), (4, 4), (4, 0), (4, -4), (0, -4), (-4, -4), (-4, 0), (-4, 4)]
    assert model.anchors(0, 10)[9] == (2, -1)
    assert model.anchors(1, 8)[7] == (-3, -3)
    assert model.anchors(6, 8)[:2] == [(0, 0), (1, 0)]
    assert model.anchors(2, 6) == [(0, 0), (-1, 0), (0, 1), (0, -1), (-1, 1), (-1, -1)]
    for k in range(8):
        for anchor_r, anchor_c in model.anchors(k, 10):
            vector_r, vector_c = model.vector(k)
            assert max(abs(anchor_r), abs(anchor_c)) <= 4
            assert max(abs(anchor_r + vector_r), abs(anchor_c + vector_c)) <= 4
    with pytest.raises(ValueError):
        model.anchors(0, 11)


def test_anchor_tables():
    assert model.anchors(0, 10) == [(0, 0), (0, -1), (-1, 0), (1, 0), (-1, -1),
                                    (1, -1), (-2, 0), (2, 0), (-2, -1), (2, -1)]
    assert model.anchors(1, 10) == [(0, 0), (-1, -1), (0, -1), (-1, 0), (-1, -2),
                                    (-2, -1), (-2, -2), (-3, -3), (0, -2), (-2, 0)]


def test_sector_order():
    assert model.sector(0)[:8] == [(0, 1), (1, 1), (-1, 1), (0, 2), (1, 2), (-1, 2), (2, 2), (-2, 2)]
    assert model.sector(1)[:3] == [(1, 0), (0, 1), (1, 1)]
    for k in range(8):
        assert len(model.sector(k)) == 24


def test_every_sector_matches_within_eleven():
    for r in range(4):
        for c in range(4):
            for k in range(8):
                colors = [model.quad_color(r + dr, c + dc) for dr, dc in model.sector(k)]
                assert set(colors) == {GREEN, RED, BLUE}
                for color in (GREEN, RED, BLUE):
                    assert colors.index(color) <= 10


def test_first_matches_by_hand():
    # pixel (0, 2) is red in the raw pattern and green in the Bayer one
    assert tuple(model.SAME_OFFSETS[0, 2, 0]) == (-1, 1)
    assert tuple(model.OWN_OFFSETS[0, 2, 0]) == (0, 1)


# Gradients

def test_gradient_scores_single_pixel():
    windows = np.zeros((1, 9, 10), dtype=np.int64)
    windows[0, 4, 4] = 100
    scores = model.gradient_scores(windows, 8)

    # pixel 0 has the bright pixel at its centre, the anchor (0, 0) of every direction
    assert scores[0, 0].tolist() == [100] * 8

    # pixel 1 sees it at (0, -1), an anchor of east and south-east only among these
    assert scores[0, 1, 0] == 100
    assert scores[0, 1, 1] == 100
    assert scores[0, 1, 4] == 0
    assert scores[0, 1, 5] == 0


# Direction choice

def test_direction_summary():
    adjusted = np.array([[10, 5, 5, 20, 30, 8, 100, 5],
                         [100, 40, 90, 200, 7, 300, 50, 60],
                         [900, 900, 900, 900, 900, 700, 900, 900]])
    best, conf, keep = model.direction_summary(adjusted, 3, 4)
    assert best.tolist() == [1, 4, 5]
    assert conf.tolist() == [0, 2, 3]
    assert keep[0].tolist() == [False, True, True, False, False, True, False, True]
    best, conf, keep = model.direction_summary(adjusted, 64, 4)
    assert keep[1].tolist() == [False, True, False, False, True, False, True, True]


def test_consistency_chain():
    keep = np.zeros((5, 2, 8), dtype=bool)
    best = np.array([[2, 6], [3, 5], [1, 1], [7, 3], [4, 0]])
    keep[0, 1, 2] = True   # pixel 1 keeps pixel 0's 2
    keep[1, 0, 2] = True   # pixel 0 keeps the previous 2, pixel 1 does not
    keep[2, 1, 1] = True   # pixel 0 drops 5, pixel 1 keeps 1
    keep[3, 0, 1] = True   # restart ignores the kept 1
    keep[4, 0, 3] = True
    keep[4, 1, 3] = True
    restart = [True, False, False, True, False]
    final = model.direction_chain(best, keep, restart)
    assert final.tolist() == [[2, 2], [2, 5], [1, 1], [7, 3], [3, 3]]


def test_row_directions_with_the_row_above():
    frame = Config(dir_margin=0, vbias=16, conf_shift=2).effective()
    restart = [True, False]
    scores_first = np.tile(np.array([50, 40, 99, 99, 99, 99, 99, 99]), (2, 2, 1))
    final, stored = model.row_directions(scores_first, None, None, frame, restart)
    assert final.tolist() == [[1, 1], [1, 1]]
    assert stored.tolist() == [[2, 2], [2, 2]]

    # east wins on its own score but pays 2 * 16 for leaving the direction above
    scores_second = np.tile(np.array([30, 45, 99, 99, 99, 99, 99, 99]), (2, 2, 1))
    final, stored = model.row_directions(scores_second, final, stored, frame, restart)
    assert final.tolist() == [[1, 1], [1, 1]]
    assert stored.tolist() == [[3, 3], [3, 3]]

    # a direction kept from the left neighbour stores no confidence
    frame = Config(dir_margin=20, vbias=0, conf_shift=0).effective()
    scores_third = np.array([[[10, 20, 99, 99, 99, 99, 99, 99], [30, 20, 99, 99, 99, 99, 99, 99]],
                             [[10, 25, 99, 99, 99, 99, 99, 99], [99, 99, 5, 99, 99, 99, 99, 99]]])
    final, stored = model.row_directions(scores_third, final, stored, frame, restart)
    assert final.tolist() == [[0, 0], [0, 2]]
    assert stored.tolist() == [[3, 0], [3, 3]]


# Phase-detect correction

def quad_site_case(site_columns):
    frame = np.full((8, 64), 512)
    frame[0, 0] = 300
    frame[0, 1] = 200
    frame[1, 0] = 100
    frame[1, 1] = 900
    for column in (17, 33, 49):
        frame[1, column] = 900
    tile = [0] * 16
    for column in site_columns:
        tile[1] |= 1 << column
    return frame, Config(pd_enable=1, width=64, height=8, pd_tile=tile)


def test_one_site_with_known_mates():
    frame, cfg = quad_site_case([1])
    output, taps = model.remosaic_frame(frame, cfg)

    # (2h + v + d + 2) >> 2 with h = 100, v = 200, d = 300
    assert output[1][1] == 175
    assert output[1][17] == 512
    tile_bits = 1 << 21 | 1 << 22
    assert taps == [100 | 900 << 10 | tile_bits | 1 << 31,
                    512 | 900 << 10 | tile_bits,
                    512 | 900 << 10 | tile_bits,
                    512 | 900 << 10 | tile_bits]


def test_site_mates_that_are_sites():
    frame, cfg = quad_site_case([0, 1])
    sites = model.site_mask(cfg, 8, 64)
    corrected = model.correct_sites(np.array(frame), sites)

    # (1, 1) uses v and d, (1, 0) uses d = 200 and v = 300
    assert corrected[1, 1] == 250
    assert corrected[1, 0] == 250

    tile = [0] * 16
    tile[0] = 0b11
    tile[1] = 0b01
    three = model.correct_sites(np.array(frame), model.site_mask(Config(pd_enable=1, pd_tile=tile), 8, 64))
    assert three[1, 1] == 900 and three[0, 0] == 900 and three[0, 1] == 900 and three[1, 0] == 900
    tile[1] = 0b10
    three = model.correct_sites(np.array(frame), model.site_mask(Config(pd_enable=1, pd_tile=tile), 8, 64))
    assert three[1, 1] == 100
    assert three[0, 0] == 100
    assert three[0, 1] == 100

    tile[1] = 0b11
    four = model.correct_sites(np.array(frame), model.site_mask(Config(pd_enable=1, pd_tile=tile), 8, 64))
    assert four[:2, :2].tolist() == [[300, 200], [100, 900]]


def test_tap_with_offsets():
    frame, _ = quad_site_case([])
    tile = [0] * 16
    tile[4] = 1 << 3
    cfg = Config(pd_enable=1, width=64, height=8, pd_row_off=3, pd_col_off=2, pd_tile=tile)
    output, taps = model.remosaic_frame(frame, cfg)
    assert output[1][1] == 175
    assert taps[0] == 100 | 900 << 10 | 1 << 21 | 4 << 22 | 1 << 26 | 1 << 31
    assert len(taps) == 4


def test_pd_disabled_is_silent():
    frame, cfg = quad_site_case([1])
    cfg.pd_enable = 0
    output, taps = model.remosaic_frame(frame, cfg)
    assert taps == []
    assert output[1][1] == 900


def test_raw_site_replacement():
    values = np.array([[10, 11, 12, 13, 14, 15, 16, 17, 18, 19]])
    sites = np.zeros((1, 10), dtype=bool)
    sites[0, [0, 1, 2, 6, 7]] = True
    replaced = model.replace_raw_sites(values, sites)
    assert replaced.tolist() == [[14, 15, 13, 13, 14, 15, 12, 13, 18, 19]]


def test_hot_sites_in_a_flat_frame():
    tile = [0] * 16
    tile[1] = 1 << 1
    tile[2] = 1 << 4 | 1 << 5
    tile[3] = 1 << 9
    tile[6] = 1 << 14
    cfg = Config(pd_enable=1, width=64, height=8, pd_tile=tile)
    sites = model.site_mask(cfg.effective(), 8, 64)
    frame = np.where(sites, 1023, 512)
    output, taps = model.remosaic_frame(frame, cfg)
    assert np.all(np.array(output) == 512)
    assert len(taps) == 4 * 4
    assert taps[0] >> 31 == 1
    assert all(word >> 31 == 0 for word in taps[1:])


def test_top_copy_is_raw_at_the_first_output_row(monkeypatch):
    def north_scores(windows, grad_terms=8):
        scores = np.full((windows.shape[0], 2, 8), 1000, dtype=np.int64)
        scores[:, :, 6] = 0
        return scores

    monkeypatch.setattr(model, "gradient_scores", north_scores)
    tile = [0] * 16
    tile[3] = 1 << 2 | 1 << 11
    frame = np.full((8, 64), 512)
    frame[3, 2] = 1023
    frame[3, 3] = 700
    frame[3, 10] = 700
    frame[3, 11] = 1023
    output, _ = model.remosaic_frame(frame, Config(pd_enable=1, width=64, height=8, pd_tile=tile))

    # (0, 2) takes (-1, 2), the copy of site (3, 2), replaced by its mate and not corrected
    assert output[0][2] == 700
    assert output[0][18] == 512

    # the stored row 3 holds (2 * 700 + 512 + 512 + 2) >> 2
    assert output[3][11] == 606


# Whole frames

def test_flat_frame():
    output, taps = model.remosaic_frame(np.full((16, 64), 437), Config(width=64, height=16))
    assert np.all(np.array(output) == 437)
    assert taps == []


@pytest.mark.parametrize("width", [64, 66])
def test_colors_kept_at_every_border(width):
    height = 12
    output, _ = model.remosaic_frame(color_frame(height, width), Config(width=width, height=height))
    expected = [[BASE[model.bayer_color(r, c)] for c in range(width)] for r in range(height)]
    assert output == expected


@pytest.mark.parametrize("direction", range(8))
def test_colors_kept_in_every_direction(monkeypatch, direction):
    def forced_scores(windows, grad_terms=8):
        scores = np.full((windows.shape[0], 2, 8), 1000, dtype=np.int64)
        scores[:, :, direction] = 0
        return scores

    monkeypatch.setattr(model, "gradient_scores", forced_scores)
    height, width = 12, 66
    output, _ = model.remosaic_frame(color_frame(height, width), Config(width=width, height=height))
    expected = [[BASE[model.bayer_color(r, c)] for c in range(width)] for r in range(height)]
    output = np.array(output)
    expected = np.array(expected)
    border_rows = list(range(4)) + list(range(height - 4, height))
    border_columns = list(range(4)) + list(range(width - 4, width))
    assert np.array_equal(output[border_rows], expected[border_rows])
    assert np.array_equal(output[:, border_columns], expected[:, border_columns])
    assert np.array_equal(output, expected)


def test_row_ramp_by_hand():
    # East scores stay zero, so every pixel takes east.
    output, _ = model.remosaic_frame(color_frame(8, 64, row_step=7), Config(width=64, height=8))

    # (0, 1): S = (0, 2) red, H = (-1, 2) green from row 3, P = 100
    assert output[0][1] == 600 + ((100 - 121) >> 1)
    assert output[0][1] == 589

    # (0, 2): green target, S = (-1, 3) from row 3
    assert output[0][2] == 121

    # (6, 1): S = (5, 2) red
    assert output[6][1] == 635

    # (7, 1): S = (7, 2) green
    assert output[7][1] == 149


# Framing

def small_cfg(**fields):
    return Config(width=64, height=4, **fields)


def test_clean_frames():
    frames = [random_frame(seed, 4, 64) for seed in (1, 2)]
    beats = stream_beats(frames[0]) + stream_beats(frames[1])
    result = model.run_stream(beats, [small_cfg(), small_cfg()])
    expected = stream_beats(model.remosaic_frame(frames[0], small_cfg())[0])
    expected += stream_beats(model.remosaic_frame(frames[1], small_cfg())[0])
    assert result["out"] == expected
    assert result["events"] == [{"frame_done"}, {"frame_done"}]
    assert result["frames"] == 2
    assert not result["incomplete"]
    assert sum(user for _, user, _ in result["out"]) == 2
    assert sum(last for _, _, last in result["out"]) == 8


def test_sof_missing():
    frame = random_frame(3, 4, 64)
    junk = [(0x3FF03FF, 0, 0), (0x1230123, 0, 1), (0x0010001, 0, 0)]
    result = model.run_stream(junk + stream_beats(frame), [small_cfg()])
    assert result["out"] == stream_beats(model.remosaic_frame(frame, small_cfg())[0])
    assert result["events"] == [{"sof_missing", "frame_done"}]


def test_sof_early():
    first = random_frame(4, 4, 64)
    second = random_frame(5, 4, 64)
    beats = stream_beats(first)[:32 + 10] + stream_beats(second)
    result = model.run_stream(beats, [small_cfg(), small_cfg()])
    repaired = first.copy()
    repaired[1, 20:] = 0
    repaired[2:] = 0
    expected = stream_beats(model.remosaic_frame(repaired, small_cfg())[0])
    expected += stream_beats(model.remosaic_frame(second, small_cfg())[0])
    assert result["out"] == expected
    assert result["events"] == [{"sof_early", "frame_done"}, {"frame_done"}]


def test_sof_early_with_tlast():
    first = random_frame(6, 4, 64)
    second = random_frame(7, 4, 64)
    second_beats = stream_beats(second)
    second_beats[0] = (second_beats[0][0], 1, 1)
    beats = stream_beats(first)[:32 * 3] + second_beats
    result = model.run_stream(beats, [small_cfg(), small_cfg()])
    repaired_first = first.copy()
    repaired_first[3] = 0

    # The frame start also ends line 0, so the second frame runs one line behind and its
    # last line arrives after the frame is full.
    repaired_second = np.zeros_like(second)
    repaired_second[0, :2] = second[0, :2]
    repaired_second[1, :62] = second[0, 2:]
    repaired_second[2:] = second[1:3]
    expected = stream_beats(model.remosaic_frame(repaired_first, small_cfg())[0])
    expected += stream_beats(model.remosaic_frame(repaired_second, small_cfg())[0])
    assert result["events"] == [{"sof_early", "frame_done"}, {"eol_early", "frame_done"}]
    assert result["pending_events"] == {"sof_missing"}
    assert result["out"] == expected


def test_eol_early():
    frame = random_frame(8, 4, 64)
    beats = stream_beats(frame)
    beats[32 + 9] = (beats[32 + 9][0], 0, 1)
    del beats[32 + 10:64]
    result = model.run_stream(beats, [small_cfg()])
    repaired = frame.copy()
    repaired[1, 20:] = 0
    assert result["out"] == stream_beats(model.remosaic_frame(repaired, small_cfg())[0])
    assert result["events"] == [{"eol_early", "frame_done"}]


def test_eol_missing():
    frame = random_frame(9, 4, 64)
    beats = stream_beats(frame)
    beats[63] = (beats[63][0], 0, 0)
    result = model.run_stream(beats, [small_cfg()])
    assert result["out"] == stream_beats(model.remosaic_frame(frame, small_cfg())[0])
    assert result["events"] == [{"eol_missing", "frame_done"}]


def test_incomplete_frame_and_trailing_beats():
    frame = random_frame(10, 4, 64)
    result = model.run_stream(stream_beats(frame)[:100], [small_cfg()])
    assert result["incomplete"]
    assert result["frames"] == 1
    assert result["out"] == []
    assert result["events"] == [set()]

    beats = stream_beats(frame) + [(5, 0, 0)]
    result = model.run_stream(beats, [small_cfg()])
    assert not result["incomplete"]
    assert result["pending_events"] == {"sof_missing"}


def test_each_frame_uses_its_own_copy():
    narrow = random_frame(11, 4, 64)
    wide = random_frame(12, 6, 128)
    tile = [0xFFFF] * 16
    cfgs = [small_cfg(), Config(width=128, height=6, pd_enable=1, pd_tile=tile)]
    result = model.run_stream(stream_beats(narrow) + stream_beats(wide), cfgs)
    assert len(result["out"]) == 4 * 32 + 6 * 64
    assert len(result["taps"]) == 6 * 64
    assert result["taps"][0] >> 31 == 1


def test_clamped_width_counts_beats():
    frame = random_frame(13, 4, 64)
    result = model.run_stream(stream_beats(frame), [Config(width=40, height=4)])
    assert result["events"] == [{"frame_done"}]
    assert len(result["out"]) == 128


# Stripe seam

def seam_outputs(wide, margin, restarts, tile=None, right_offset=56 % 16):
    height = wide.shape[0]
    tile = tile or [0] * 16
    common = dict(height=height, pd_enable=1, pd_tile=tile, restart=4, dir_margin=margin)
    left, _ = model.remosaic_frame(wide[:, :64], Config(width=64, **common))
    right, _ = model.remosaic_frame(wide[:, 56:], Config(width=72, pd_col_off=right_offset, **common))
    whole, _ = model.remosaic_frame(wide, Config(width=128, **common), restarts=restarts)
    stitched = np.concatenate([np.array(left)[:, :60], np.array(right)[:, 4:]], axis=1)
    return stitched, np.array(whole)


@pytest.mark.parametrize("margin", [64, 600, 4095])
def test_stripe_seam(margin):
    wide = random_frame(14, 16, 128)
    stitched, whole = seam_outputs(wide, margin, [60])
    assert np.array_equal(stitched, whole)


@pytest.mark.parametrize("margin", [600, 4095])
def test_stripe_seam_needs_the_restart(margin):
    wide = random_frame(14, 16, 128)
    stitched, whole = seam_outputs(wide, margin, [])
    assert not np.array_equal(stitched[:, 60:], whole[:, 60:])
    assert np.array_equal(stitched[:, :60], whole[:, :60])


# Pixel by pixel

def scalar_frame(raw, cfg, grad_terms=8, restarts=()):
    """A plain loop over every pixel, kept apart from the model's vectorized code."""
    frame = cfg.effective()
    height, width = frame.height, frame.width

    def site(r, c):
        tile_row = frame.pd_tile[(r + frame.pd_row_off) % 16]
        return bool(frame.pd_enable and tile_row >> ((c + frame.pd_col_off) % 16) & 1)

    def corrected(r, c):
        if not site(r, c):
            return raw[r][c]
        mates = [(r, c ^ 1), (r ^ 1, c), (r ^ 1, c ^ 1)]
        used = [(mr, mc) for mr, mc in mates if not site(mr, mc)]
        if len(used) == 3:
            return (2 * raw[r][c ^ 1] + raw[r ^ 1][c] + raw[r ^ 1][c ^ 1] + 2) >> 2
        if len(used) == 2:
            return (raw[used[0][0]][used[0][1]] + raw[used[1][0]][used[1][1]] + 1) >> 1
        if len(used) == 1:
            return raw[used[0][0]][used[0][1]]
        return raw[r][c]

    def source_row(r):
        return r + 4 if r < 0 else r - 4 if r >= height else r

    def source_column(c):
        return -c + 1 if c < 0 else 2 * width - 3 - c if c >= width else c

    def window(m, c0, i, j):
        sr = source_row(m - 4 + i)
        sc = source_column(c0 - 4 + j)
        if sr < m + 3:
            return corrected(sr, sc)
        if not site(sr, sc):
            return raw[sr][sc]
        mate = source_column(c0 - 4 + (j ^ 1))
        if not site(sr, mate):
            return raw[sr][mate]
        inward = j - 4 if j >= 5 else j + 4
        return raw[sr][source_column(c0 - 4 + inward)]

    output = [[0] * width for _ in range(height)]
    up = None
    restart_columns = {0, frame.restart, *restarts}
    for m in range(height):
        row_state = []
        previous = 0
        for c0 in range(0, width, 2):
            pair = []
            for q in range(2):
                def pixel(dr, dc):
                    return window(m, c0, 4 + dr, 4 + q + dc)
                adjusted = []
                for k in range(8):
                    vr, vc = model.vector(k)
                    score = sum(abs(pixel(ar, ac) - pixel(ar + vr, ac + vc))
                                for ar, ac in model.anchors(k, grad_terms))
                    if up is not None and k != up[c0 + q][0]:
                        score += up[c0 + q][1] * frame.vbias
                    adjusted.append(score)
                best = adjusted.index(min(adjusted))
                second = min(adjusted[:best] + adjusted[best + 1:])
                conf = min(3, (second - adjusted[best]) >> frame.conf_shift)
                keep = [a - adjusted[best] <= frame.dir_margin for a in adjusted]
                pair.append((best, conf, keep))
            (best0, conf0, keep0), (best1, conf1, keep1) = pair
            d0 = best0 if c0 in restart_columns or not keep0[previous] else previous
            d1 = d0 if keep1[d0] else best1
            previous = d1
            row_state += [(d0, conf0 if d0 == best0 else 0), (d1, conf1 if d1 == best1 else 0)]

            for q, direction in enumerate((d0, d1)):
                c = c0 + q
                centre = pixel_value = corrected(m, c)
                target = model.bayer_color(m, c)
                own = model.quad_color(m, c)
                if target == own:
                    output[m][c] = centre
                    continue
                offsets = model.sector(direction)
                same = next(o for o in offsets if model.quad_color(m + o[0], c + o[1]) == target)
                guide = next(o for o in offsets if model.quad_color(m + o[0], c + o[1]) == own)
                same_value = window(m, c0, 4 + same[0], 4 + q + same[1])
                guide_value = window(m, c0, 4 + guide[0], 4 + q + guide[1])
                if target == GREEN:
                    output[m][c] = same_value
                    continue
                value = min(max(same_value + ((pixel_value - guide_value) >> 1), 0), 1023)

                # false-color suppression, nearest quad of color T found by search
                if frame.fcs_thresh and not frame.fcs_bypass:
                    quads = [((top + 0.5 - m) ** 2 + (left + 0.5 - c) ** 2, top, left)
                             for top in range(m - 4, m + 5) for left in range(c - 4, c + 5)
                             if top % 2 == 0 and left % 2 == 0
                             and model.quad_color(top, left) == target]
                    _, top, left = min(quads)
                    quad = [window(m, c0, 4 + top + i - m, 4 + q + left + j - c)
                            for i in range(2) for j in range(2)]
                    if own == GREEN:
                        green = pixel_value
                    else:
                        green_offset = next(o for o in offsets
                                            if model.quad_color(m + o[0], c + o[1]) == GREEN)
                        green = window(m, c0, 4 + green_offset[0], 4 + q + green_offset[1])
                    if 16 * abs(value - green) > frame.fcs_thresh * (max(quad) - min(quad)):
                        value = (value + (sum(quad) + 2) // 4 + 1) // 2
                output[m][c] = value
        up = row_state
    return output


@pytest.mark.parametrize("seed", range(6))
def test_matches_pixel_by_pixel(seed):
    rng = np.random.default_rng(100 + seed)
    height = [4, 6, 8, 10, 12, 16][seed]
    width = [64, 66, 68, 70, 64, 72][seed]
    raw = rng.integers(0, 1024, (height, width))

    # smooth frames make the chain and the row above matter
    if seed % 2:
        raw = (np.add.outer(np.arange(height) * 37, np.arange(width) * 11) + rng.integers(0, 40, raw.shape)) % 1024
    tile = [int(rng.integers(0, 1 << 16)) & int(rng.integers(0, 1 << 16)) for _ in range(16)]
    cfg = Config(pd_enable=1, width=width, height=height, pd_tile=tile,
                 pd_row_off=int(rng.integers(16)), pd_col_off=int(rng.integers(16)),
                 dir_margin=[64, 300, 0, 4095, 100, 30][seed], vbias=int(rng.integers(256)),
                 conf_shift=int(rng.integers(8)), restart=[4, 4, 8, 0, 20, 6][seed])
    grad_terms = 6 + seed % 5
    output, _ = model.remosaic_frame(raw, cfg, grad_terms=grad_terms, restarts=[12])
    assert output == scalar_frame(raw.tolist(), cfg, grad_terms, restarts=[12])


@pytest.mark.parametrize("seed", range(6))
def test_suppression_matches_pixel_by_pixel(seed):
    rng = np.random.default_rng(200 + seed)
    height = [8, 6, 10, 12, 4, 16][seed]
    width = [64, 66, 70, 64, 68, 72][seed]
    raw = rng.integers(0, 1024, (height, width))
    if seed % 2:
        ramp = np.add.outer(np.arange(height) * 29, np.arange(width) * 13)
        raw = (ramp + rng.integers(0, 24, raw.shape)) % 1024
    tile = [int(rng.integers(0, 1 << 16)) & int(rng.integers(0, 1 << 16)) for _ in range(16)]
    cfg = Config(pd_enable=1, width=width, height=height, pd_tile=tile,
                 pd_row_off=int(rng.integers(16)), pd_col_off=int(rng.integers(16)),
                 dir_margin=[64, 300, 0, 4095, 100, 30][seed], vbias=int(rng.integers(256)),
                 conf_shift=int(rng.integers(8)), fcs_thresh=[1, 16, 40, 7, 255, 100][seed])
    grad_terms = 6 + seed % 5
    output, _ = model.remosaic_frame(raw, cfg, grad_terms=grad_terms)
    assert output == scalar_frame(raw.tolist(), cfg, grad_terms)

    # some pixels must be pulled
    cfg.fcs_thresh = 0
    base, _ = model.remosaic_frame(raw, cfg, grad_terms=grad_terms)
    assert output != base


def test_stripe_seam_with_aligned_sites():
    # The right stripe's tile offset follows its start column, so sites at the seam agree.
    rng = np.random.default_rng(17)
    wide = rng.integers(0, 1024, (16, 128))
    tile = [int(row) for row in rng.integers(0, 1 << 16, 16)]
    stitched, whole = seam_outputs(wide, 600, [60], tile=tile)
    assert np.array_equal(stitched, whole)
    stitched, whole = seam_outputs(wide, 600, [60], tile=tile, right_offset=0)
    assert not np.array_equal(stitched, whole)


# False-color suppression

SUPPRESSED_PHASES = {(0, 1), (1, 0), (1, 2), (2, 1), (2, 3), (3, 2)}

# top-left corner of each phase's reference quad, relative to the pixel
QUAD_CORNERS = {(0, 1): (0, 1), (1, 0): (1, 0), (1, 2): (1, -2),
                (2, 1): (-2, 1), (2, 3): (-2, -1), (3, 2): (-1, -2)}


def test_final_registers():
    cfg = Config(fcs_thresh=0x1AB, fcs_bypass=3)
    assert cfg.registers() == Config().registers()
    assert [address for address, _ in cfg.registers()] == [0x004 + 4 * i for i in range(15)]
    assert cfg.registers(final=True) == Config().registers() + [(0x050, 0xAB), (0x054, 1)]
    assert Config().registers(final=True)[-2:] == [(0x050, 0), (0x054, 0)]
    frame = cfg.effective()
    assert (frame.fcs_thresh, frame.fcs_bypass) == (0xAB, 1)
    assert (Config().effective().fcs_thresh, Config().effective().fcs_bypass) == (0, 0)


def test_suppressed_phases():
    phases = {(r, c) for r in range(4) for c in range(4) if model.suppressed(r, c)}
    assert phases == SUPPRESSED_PHASES
    assert {(r, c) for r in range(4) for c in range(4) if model.SUPPRESSED[r, c]} == phases
    for r, c in phases:
        assert model.bayer_color(r, c) in (RED, BLUE)
        assert model.bayer_color(r, c) != model.quad_color(r, c)


def test_reference_quads_by_phase():
    for (r, c), (top, left) in QUAD_CORNERS.items():
        target = model.bayer_color(r, c)
        offsets = model.QUAD_OFFSETS[r, c].tolist()
        assert sorted(map(tuple, offsets)) == [(top, left), (top, left + 1),
                                               (top + 1, left), (top + 1, left + 1)]
        assert offsets == [list(offset) for offset in model.reference_quad(r, c)]
        assert (r + top) % 2 == 0 and (c + left) % 2 == 0
        for dr, dc in offsets:
            assert model.quad_color(r + dr, c + dc) == target
            assert abs(dr) <= 3 and abs(dc) <= 3

        # inside the window for pixel 0 (column 4) and pixel 1 (column 5)
        for column in (4, 5):
            for dr, dc in offsets:
                assert 0 <= 4 + dr < model.WINDOW_ROWS
                assert 0 <= column + dc < model.WINDOW_COLUMNS

    # the phase alone decides
    for r, c in SUPPRESSED_PHASES:
        assert model.reference_quad(r + 8, c + 12) == model.reference_quad(r, c)


def test_guided_green_is_a_green_pixel():
    for r in range(4):
        for c in range(4):
            for k in range(8):
                dr, dc = model.GREEN_OFFSETS[r, c, k].tolist()
                assert model.quad_color(r + dr, c + dc) == GREEN
                colors = [model.quad_color(r + sr, c + sc) for sr, sc in model.sector(k)]
                assert model.sector(k).index((dr, dc)) == colors.index(GREEN)


def test_suppression_arithmetic():
    pull = model.suppress_false_color

    # flat quad: D = 0, so any V != G is pulled and V == G is not
    assert pull(600, 100, [500] * 4, 1) == 550
    assert pull(300, 300, [500] * 4, 1) == 300
    assert pull(301, 300, [500] * 4, 255) == 401

    # 16 |V - G| against K D: equal keeps, one more pulls
    assert pull(101, 100, [10, 11, 11, 11], 16) == 101
    assert pull(101, 100, [10, 11, 11, 11], 15) == 56
    assert pull(260, 100, [300, 364, 320, 310], 40) == 260
    assert pull(261, 100, [300, 364, 320, 310], 40) == (261 + 324 + 1) >> 1
    assert pull(261, 100, [300, 364, 320, 310], 40) == 293

    # saturated values need no clamp
    assert pull(1023, 0, [1023] * 4, 255) == 1023
    assert pull(1023, 0, [1023, 1023, 1023, 1022], 255) == 1023
    assert pull(0, 1023, [0] * 4, 200) == 0
    assert pull(0, 1023, [1023] * 4, 200) == 512

    # A = (sum + 2) >> 2 and V' = (V + A + 1) >> 1, both half up
    assert pull(20, 0, [10, 10, 10, 10], 1) == 15
    assert pull(20, 0, [10, 10, 10, 11], 1) == 15
    assert pull(20, 0, [10, 10, 11, 11], 1) == 16
    assert pull(20, 0, [10, 11, 11, 11], 1) == 16
    assert pull(21, 0, [10, 10, 11, 11], 1) == 16

    # K = 0 is off, also for a flat quad
    assert pull(600, 100, [500] * 4, 0) == 600

    values = pull([[600, 300], [101, 101]], [[100, 300], [100, 100]],
                  [[[500] * 4, [500] * 4], [[10, 11, 11, 11], [10, 11, 11, 11]]], 15)
    assert values.tolist() == [[550, 300], [56, 56]]


def hand_frame():
    frame = np.array(color_frame(12, 64))

    # quad of (4, 9) and of (6, 9); (4, 10) is also S of (4, 9)
    frame[4, 10] = 700

    # quad of (5, 8); (6, 9) is also S of (5, 8) and P of (6, 9)
    frame[6, 8] = 900
    frame[6, 9] = 1023
    frame[7, 8] = 1023
    frame[7, 9] = 1023
    return frame


def test_suppression_by_hand(monkeypatch):
    def east_scores(windows, grad_terms=8):
        scores = np.full((windows.shape[0], 2, 8), 1000, dtype=np.int64)
        scores[:, :, 0] = 0
        return scores

    monkeypatch.setattr(model, "gradient_scores", east_scores)
    frame = hand_frame()

    def run(thresh, bypass=0):
        cfg = Config(width=64, height=12, fcs_thresh=thresh, fcs_bypass=bypass)
        return np.array(model.remosaic_frame(frame, cfg)[0])

    base = run(0)

    # (4, 9), pixel 1, red from green: S = (4, 10), H = (3, 10), P = G = 100,
    # quad 700, 600, 600, 600 at rows 4-5, columns 10-11, D = 100, A = 625
    assert base[4, 9] == 700
    assert run(96)[4, 9] == 700
    assert run(95)[4, 9] == (700 + 625 + 1) >> 1 == 663
    assert run(0x50)[4, 9] == 663

    # (5, 8), pixel 0, blue from green: S = (6, 9), H = (5, 9), P = G = 100,
    # quad 900, 1023, 1023, 1023 at rows 6-7, columns 8-9, D = 123, A = 992
    assert base[5, 8] == 1023
    assert run(95)[5, 8] == run(96)[5, 8] == (1023 + 992 + 1) >> 1 == 1008
    assert run(120)[5, 8] == 1008
    assert run(121)[5, 8] == 1023

    # (6, 9), pixel 1, red from blue: S = (5, 10), H = (6, 12), P = 1023, so
    # V = 600 + (123 >> 1) = 661; G = (6, 10) = 100, the first green east, and the quad
    # is that of (4, 9); 16 * 561 = 8976 lies between 89 * 100 and 90 * 100
    assert base[6, 9] == 661
    assert run(90)[6, 9] == 661
    assert run(89)[6, 9] == (661 + 625 + 1) >> 1 == 643

    # bypass and the other phases
    assert np.array_equal(run(89, bypass=1), base)
    changed = np.argwhere(run(89) != base)
    assert all((r % 4, c % 4) in SUPPRESSED_PHASES for r, c in changed.tolist())


def test_zero_thresh_and_bypass_give_the_base_image():
    rng = np.random.default_rng(31)
    raw = rng.integers(0, 1024, (16, 64))
    tile = [int(row) for row in rng.integers(0, 1 << 16, 16)]
    common = dict(pd_enable=1, width=64, height=16, pd_tile=tile)
    base, base_taps = model.remosaic_frame(raw, Config(**common))
    assert model.remosaic_frame(raw, Config(fcs_thresh=0, fcs_bypass=0, **common)) == (base, base_taps)
    assert model.remosaic_frame(raw, Config(fcs_thresh=0, fcs_bypass=1, **common)) == (base, base_taps)
    for thresh in (1, 16, 255, 0x1FF):
        cfg = Config(fcs_thresh=thresh, fcs_bypass=1, **common)
        assert model.remosaic_frame(raw, cfg) == (base, base_taps)

    # a threshold of 256 is 0 in the register
    assert model.remosaic_frame(raw, Config(fcs_thresh=0x100, **common))[0] == base

    on, taps = model.remosaic_frame(raw, Config(fcs_thresh=4, **common))
    assert taps == base_taps
    changed = np.argwhere(np.array(on) != np.array(base))
    assert len(changed) > 0
    assert {(r % 4, c % 4) for r, c in changed.tolist()} == SUPPRESSED_PHASES


def test_suppression_follows_the_frame_copy():
    frames = [random_frame(seed, 8, 64) for seed in (41, 42)]
    cfgs = [Config(width=64, height=8, fcs_thresh=8), Config(width=64, height=8)]
    result = model.run_stream(stream_beats(frames[0]) + stream_beats(frames[1]), cfgs)
    expected = stream_beats(model.remosaic_frame(frames[0], cfgs[0])[0])
    expected += stream_beats(model.remosaic_frame(frames[1], cfgs[1])[0])
    assert result["out"] == expected
    assert expected[:256] != stream_beats(model.remosaic_frame(frames[0], cfgs[1])[0])


# Speed

def test_speed():
    start = time.perf_counter()
    model.remosaic_frame(random_frame(15, 16, 64), Config(width=64, height=16))
    assert time.perf_counter() - start < 1.0
    start = time.perf_counter()
    model.remosaic_frame(random_frame(16, 8, 3072), Config(width=3072, height=8))
    assert time.perf_counter() - start < 10.0
    start = time.perf_counter()
    model.remosaic_frame(random_frame(16, 8, 3072), Config(width=3072, height=8, fcs_thresh=16))
    assert time.perf_counter() - start < 10.0
