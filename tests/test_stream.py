"""Stream timing against the figures of the specification's Idle cycles and Latency sections."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import stream  # noqa: E402
from stream import Sample, idle_samples, stream_timing, stripe_samples  # noqa: E402

WIDTH = 128
HEIGHT = 16
QUADS = WIDTH * HEIGHT
LATENCY = 10 * WIDTH + 81

# Quads of rows 0 .. H - 12 leave before a stripe's last row ends, so before any hold after it
EARLY = QUADS - 11 * WIDTH


def latencies(timing, stripe):
    entered = {(number, quad): index for index, number, quad in timing.accepted}
    return [index - entered[(number, quad)] for index, number, quad in timing.outputs if number == stripe]


def last_output(timing, stripe):
    return max(index for index, number, _ in timing.outputs if number == stripe)


def test_package_gives_the_specified_constants():
    assert stream.package_value("GAP_HOLD") == 128
    assert LATENCY == 10 * WIDTH + stream.package_value("E1_DELAY") + 9


def test_gap_free_stripes_keep_the_fixed_latency():
    samples = stripe_samples(WIDTH, HEIGHT) * 2 + idle_samples(20 * WIDTH)
    timing = stream_timing(samples, WIDTH)
    assert len(timing.accepted) == 2 * QUADS
    assert set(latencies(timing, 0)) == {LATENCY}
    assert all(latency == LATENCY for latency in latencies(timing, 1)[:EARLY])


@pytest.mark.parametrize("gap", [1, 20, 127, 128])
def test_a_gap_within_the_hold_is_seamless(gap):
    samples = stripe_samples(WIDTH, HEIGHT) + idle_samples(gap) + stripe_samples(WIDTH, HEIGHT)
    timing = stream_timing(samples + idle_samples(20 * WIDTH), WIDTH)
    assert len(timing.accepted) == 2 * QUADS
    # the second stripe takes the same schedule as back to back, later by the gap
    assert set(latencies(timing, 1)[:EARLY]) == {LATENCY}
    assert max(latencies(timing, 0)) == LATENCY + gap


def test_an_in_sos_one_cycle_after_the_hold_is_ignored():
    samples = stripe_samples(WIDTH, HEIGHT) + idle_samples(129) + stripe_samples(WIDTH, HEIGHT)
    timing = stream_timing(samples + idle_samples(20 * WIDTH), WIDTH)
    assert len(timing.accepted) == QUADS
    assert timing.ignored == QUADS


@pytest.mark.parametrize("periods", [1, 5, 10])
def test_an_in_sos_on_a_drain_boundary_is_taken(periods):
    gap = 128 + periods * WIDTH
    samples = stripe_samples(WIDTH, HEIGHT) + idle_samples(gap) + stripe_samples(WIDTH, HEIGHT)
    timing = stream_timing(samples + idle_samples(20 * WIDTH), WIDTH)
    assert len(timing.accepted) == 2 * QUADS


def test_last_stripe_drains_after_the_hold():
    samples = stripe_samples(WIDTH, HEIGHT) + idle_samples(20 * WIDTH)
    timing = stream_timing(samples, WIDTH)
    eos = QUADS - 1
    assert last_output(timing, 0) - eos == 10 * WIDTH + 209
    assert max(latencies(timing, 0)) == LATENCY + 128
    assert max(latencies(timing, 0)) <= 12 * WIDTH + 24


def test_block_is_idle_11w_plus_129_after_in_eos():
    # in_sos exactly then is taken, one cycle earlier it is not
    for gap, taken in ((11 * WIDTH + 128, True), (11 * WIDTH + 127, False)):
        samples = stripe_samples(WIDTH, HEIGHT) + idle_samples(gap) + stripe_samples(WIDTH, HEIGHT)
        timing = stream_timing(samples + idle_samples(20 * WIDTH), WIDTH)
        assert (len(timing.accepted) == 2 * QUADS) == taken


def test_a_stall_inside_a_stripe_delays_the_quads_in_flight():
    first = stripe_samples(WIDTH, HEIGHT)
    stall = 300
    samples = first[:200] + idle_samples(stall) + first[200:] + idle_samples(20 * WIDTH)
    timing = stream_timing(samples, WIDTH)
    assert len(timing.accepted) == QUADS
    found = latencies(timing, 0)
    assert found[0] == LATENCY + stall
    assert found[200] == LATENCY
    assert found[-1] == LATENCY + 128


def test_a_beat_without_in_sos_in_the_hold_counts_as_idle():
    stray = [Sample(valid=True)] * 64
    samples = stripe_samples(WIDTH, HEIGHT) + stray + stripe_samples(WIDTH, HEIGHT)
    timing = stream_timing(samples + idle_samples(20 * WIDTH), WIDTH)
    assert timing.ignored == 64
    assert max(latencies(timing, 0)) == LATENCY + 64


def test_a_shorter_hold_breaks_the_specified_drain():
    samples = stripe_samples(WIDTH, HEIGHT) + idle_samples(20 * WIDTH)
    timing = stream_timing(samples, WIDTH, hold=127)
    assert last_output(timing, 0) - (QUADS - 1) != 10 * WIDTH + 209
