"""Checks of the reference model against properties the specification states."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import bnr_model as model  # noqa: E402
import make_cases  # noqa: E402


def planned_settings(segments=16, gain=24):
    return model.Settings(
        segments=segments,
        black=[64, 60, 62, 66],
        range_shift=[4] * 4,
        range_table=[[max(0, 255 - 24 * i) for i in range(16)] for _ in range(4)],
        gain=[gain] * 4,
        breakpoint=[[4096 * i // segments for i in range(segments)] for _ in range(4)],
        base=[[24 + 3 * i for i in range(segments)] for _ in range(4)],
        slope=[[12] * segments for _ in range(4)],
    )


def noisy_patch(height=32, width=128, level=1000, sigma=30, seed=3):
    rng = np.random.default_rng(seed)
    return np.clip(np.rint(rng.normal(level, sigma, (height, width, 4))), 0, 4095).astype(np.int64)


def test_zero_gain_is_identity_on_g0():
    stripe = np.random.default_rng(1).integers(0, 4096, (16, 128, 4))
    settings = planned_settings(gain=0)
    out = model.process_stripe(stripe, settings)
    g0 = np.maximum(stripe - np.array(settings.black), 0)
    assert np.array_equal(out, g0)


def test_planned_gain_reduces_noise_on_flat_patch():
    stripe = noisy_patch()
    g0 = np.maximum(stripe - np.array(planned_settings().black), 0)
    identity = model.process_stripe(stripe, planned_settings(gain=0))
    denoised = model.process_stripe(stripe, planned_settings(gain=24))
    inner = (slice(4, -4), slice(4, -4))
    before = float(np.std(identity[inner]))
    after = float(np.std(denoised[inner]))
    print(f"flat patch sigma: k0 = 0 gives {before:.1f}, k0 = 1.5 gives {after:.1f}")
    assert before == float(np.std(g0[inner]))
    assert after < 0.6 * before


def test_output_stays_between_base_and_g0():
    stripe = np.random.default_rng(2).integers(0, 4096, (16, 132, 4))
    settings = planned_settings()
    for plane in range(4):
        levels = {}
        out = model.process_plane(stripe[:, :, plane], plane, settings, levels)
        low = np.minimum(levels["g0"], levels["e1"])
        high = np.maximum(levels["g0"], levels["e1"])
        assert np.all((out >= low) & (out <= high))


def test_reciprocal_table_range():
    assert len(model.RECIP) == 256
    assert model.RECIP[0] == 511 and model.RECIP[-1] == 256
    assert all(a >= b for a, b in zip(model.RECIP, model.RECIP[1:]))


def test_bilateral_matches_division_closely():
    rng = np.random.default_rng(4)
    detail = rng.integers(-600, 600, (8, 64))
    table = [255] * 16
    result = model.bilateral(detail, 15, table)
    padded = np.pad(detail, 1, mode="reflect")
    kernel = np.array(model.SPATIAL)
    exact = np.zeros_like(detail, dtype=float)
    for n in range(detail.shape[0]):
        for j in range(detail.shape[1]):
            exact[n, j] = (padded[n:n + 3, j:j + 3] * kernel).sum() / 16
    assert np.max(np.abs(result - exact)) <= 2


def test_ring_map_round_trip_and_length():
    for segments in (8, 16, 20):
        settings = planned_settings(segments)
        settings.slope[2][1] = -5
        bits = model.ring_bits(settings)
        assert len(bits) == model.ring_length(segments) == 608 + 128 * segments
        assert model.settings_from_bits(bits, segments) == settings


# Level-1 clamp at horizontal edges against black and full scale

def edge_settings():
    rng = np.random.default_rng(5)
    settings = make_cases.realistic_settings(rng)
    settings.black = [0] * 4
    settings.range_shift = [0] * 4
    settings.range_table = [[255] * 16 for _ in range(4)]
    settings.gain = [32] * 4
    return settings


def test_r1_leaves_range_at_black_and_full_scale_edges():
    rng = np.random.default_rng(6)
    settings = edge_settings()
    dark = make_cases.edge_image(rng, 32, 128, bright=False)
    bright = make_cases.edge_image(rng, 32, 128, bright=True)
    dark_below, dark_above, dark_wrap = make_cases.r1_excursions(dark, settings)
    bright_below, bright_above, bright_wrap = make_cases.r1_excursions(bright, settings)
    print(f"E2 + B1 below 0: {dark_below} samples, above 4095: {bright_above} samples")
    assert dark_below > 0 and bright_above > 0
    assert dark_wrap and bright_wrap


def test_r1_is_clamped_before_storage():
    rng = np.random.default_rng(7)
    settings = edge_settings()
    stripe = make_cases.edge_image(rng, 32, 128, bright=False)
    levels = {}
    model.process_plane(stripe[:, :, 0], 0, settings, levels)
    raw = levels["e2"] + levels["b1"]
    assert np.any(raw < 0)
    assert np.array_equal(levels["r1"], np.clip(raw, 0, 4095))


# Overlapping stripes of one frame

def every_fourth_column_frame(height=16, width=224):
    frame = np.zeros((height, width, 4), dtype=np.int64)
    frame[:, 0::4, :] = 160
    return frame


def test_overlap_matches_when_stripes_start_on_multiples_of_four():
    rng = np.random.default_rng(8)
    settings = make_cases.realistic_settings(rng)
    frame = make_cases.make_image(rng, 16, 232)
    for offset in (96, 100, 104):
        assert make_cases.overlap_mismatches(frame, offset, 128, settings) == 0
    pattern = every_fourth_column_frame()
    assert make_cases.overlap_mismatches(pattern, 96, 128, settings) == 0


def test_overlap_differs_when_a_stripe_starts_off_the_grid():
    rng = np.random.default_rng(9)
    settings = make_cases.realistic_settings(rng)
    pattern = every_fourth_column_frame(width=232)
    for offset in (95, 97):
        assert make_cases.overlap_mismatches(pattern, offset, 128, settings) > 0
    # the pattern is symmetric under a shift of two quads, so random content shows that case
    frame = make_cases.make_image(rng, 16, 232)
    for offset in (94, 97, 98):
        assert make_cases.overlap_mismatches(frame, offset, 128, settings) > 0


def test_overlap_margins_are_reached():
    rng = np.random.default_rng(2)
    settings = make_cases.realistic_settings(rng)
    frame = make_cases.make_image(rng, 16, 232)
    offset = 96
    left = model.process_stripe(frame[:, 0:128], settings)
    right = model.process_stripe(frame[:, offset:offset + 128], settings)
    first = offset + make_cases.OVERLAP_LEFT_MARGIN
    last = 128 - make_cases.OVERLAP_RIGHT_MARGIN
    # the column just inside each margin differs, so neither margin is wider than the reach
    assert np.any(left[:, first - 1] != right[:, first - 1 - offset])
    assert np.any(left[:, last] != right[:, last - offset])
