"""Checks of the reference model against properties the specification states."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import bnr_model as model  # noqa: E402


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
