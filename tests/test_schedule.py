"""Cycle-level checks of the level-0 and coarse banks under the specified schedule."""

import os
import re
import sys
from dataclasses import replace

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import schedule  # noqa: E402

WIDTHS = (128, 192, 244, 256)
CONSTANTS = replace(schedule.Constants(), **schedule.package_constants())


def check(width, heights, gaps=(0,), options=None, **changes):
    return schedule.run_check(width, heights, gaps, replace(CONSTANTS, **changes), options)


def texts(result):
    return [violation.text for violation in result.violations]


def first(result, kind):
    return next(violation.text for violation in result.violations if violation.kind == kind)


def expected_slack(width, constants=CONSTANTS):
    return 2 * width + 23 - constants.E1_DELAY - constants.CORE_PIPE


# Specified schedule

@pytest.mark.parametrize("width", WIDTHS)
def test_back_to_back_stripes_pass(width):
    result = check(width, [32, 36, 16, 20], [0])
    assert result.passed, texts(result)[:3]
    assert 1 <= result.buffer_depth <= schedule.WRITE_BUFFER_DEPTH
    assert result.coarse_accesses == 1
    assert result.level0_accesses == 1
    assert result.slot_peak == schedule.COARSE_SLOTS
    assert result.latency_slack == expected_slack(width)
    assert result.demand <= width


@pytest.mark.parametrize("width", WIDTHS)
def test_even_gap_and_idle_restart_pass(width):
    result = check(width, [36, 16, 32], [2, "idle+37"])
    assert result.passed, texts(result)[:3]
    assert result.slot_peak <= schedule.COARSE_SLOTS


@pytest.mark.parametrize("gap", [1, 3])
def test_odd_gap_overwrites_r1_still_read(gap):
    # Released when output row 2m + 1 starts, in an odd period of stripe 0, R1(m) loses its slot
    # to a G1 row of a stripe that started an odd number of periods later, whose writer runs ahead of the reads.
    result = check(128, [36, 36], [gap], options=schedule.Options(r1_release="start"))
    assert not result.passed
    text = first(result, "coarse-data")
    assert re.search(r"R1 lane reads R1\(\d+\) of stripe 0 column \d+ .* but finds G1\(\d\) of stripe 1 "
                     r"column \d+ written over it", text), text


@pytest.mark.parametrize("width", (128, 256))
@pytest.mark.parametrize("gap", [1, 3, 5, 7])
def test_odd_gap_passes_with_r1_release_at_row_end(width, gap):
    result = check(width, [36, 16, 36], [gap])
    assert result.passed, texts(result)[:3]
    assert result.slot_peak <= schedule.COARSE_SLOTS


# Bad configurations

def test_whole_row_map_overloads_a_macro():
    result = check(256, [36, 36], [0], options=schedule.Options(map="whole-row"))
    assert not result.passed
    text = first(result, "coarse-port")
    demand = int(re.search(r"coarse macro \d is asked for (\d+) reads and writes in the 256 cycles", text).group(1))
    assert demand > 256 + schedule.WRITE_BUFFER_DEPTH
    assert "overflows" in first(result, "buffer")


def test_fixed_slot_roles_lose_the_mirror_row():
    height = 36
    result = check(256, [height, height], [0], options=schedule.Options(slots="fixed"))
    assert not result.passed
    text = first(result, "slot")
    assert "fixed slot 5 still holds R1(%d) of stripe 0" % (height // 2 - 2) in text, text
    assert "when R1(0) of stripe 1 is written to it" in text


def test_g1_release_after_last_frame_runs_out_of_slots():
    result = check(128, [36, 36], [0], options=schedule.Options(g1_release="frame"))
    assert not result.passed
    text = first(result, "slot")
    assert "stripe 1 period 8 cycle %d" % CONSTANTS.G1_DELAY in text
    assert "no free slot for G1(3) of stripe 1" in text


def test_g2_read_back_needs_a_longer_lag():
    options = schedule.Options(g2_source="bank")
    result = check(128, [16, 16], [0], options=options)
    assert "G2 lane reads G2(0) of stripe 0 column 0" in first(result, "coarse-data")
    longer = CONSTANTS.E1_DELAY + 4 * (11 - CONSTANTS.BILATERAL_LAG)
    result = check(128, [16, 16], [0], options, BILATERAL_LAG=11, E1_DELAY=longer)
    assert result.passed, texts(result)[:3]


# Each check fails on a bad constant

def test_window_lead_one_reads_g1_before_its_slot():
    result = check(128, [16], WINDOW_LEAD=1)
    assert "before the row has a slot" in first(result, "coarse-data")


def test_short_e1_delay_reads_r1_before_its_write():
    result = check(128, [16], E1_DELAY=CONSTANTS.E1_DELAY - 4)
    assert re.search(r"R1 lane reads R1\(1\) .* before its write", first(result, "coarse-data"))


def test_short_lag_starves_the_bilateral():
    result = check(128, [16], BILATERAL_LAG=5)
    assert "after the bilateral needs it" in first(result, "bilateral")


def test_short_r1_lane_lead_is_late_for_e1():
    result = check(128, [16], R1_LANE_LEAD=CONSTANTS.R1_LANE_LEAD - 4)
    assert "late" in first(result, "output")


def test_tap_read_meets_the_write_spill():
    result = check(128, [16], LEVEL0_TAP_DELAY=CONSTANTS.LEVEL0_WRITE_DELAY - 2)
    text = first(result, "level0-port")
    assert re.search(r"level-0 macro \d+ gets 2 accesses: G0\(\d+\) write, G1\(\d+\) tap", text), text


def test_output_delay_beyond_the_level0_rotation():
    limit = 128 + CONSTANTS.LEVEL0_OUTPUT_LEAD + CONSTANTS.LEVEL0_WRITE_DELAY
    assert check(128, [16], E1_DELAY=limit).passed
    result = check(128, [16], E1_DELAY=limit + 1)
    assert "output row 0" in first(result, "level0-port")
    result = check(128, [16], E1_DELAY=2 * limit)
    assert "output row 0, reads G0(0) column 0 of stripe 0 but finds G0(12)" in first(result, "level0-data")


def test_latency_bound():
    result = check(128, [16], CORE_PIPE=expected_slack(128) + CONSTANTS.CORE_PIPE + 1)
    assert result.latency_slack == -1
    assert "over 12W + 24" in first(result, "latency")


def test_two_pushes_in_one_cycle():
    bank = schedule.BankCheck(128, [16], constants=CONSTANTS)
    bank.build()
    bank.pushes[min(bank.pushes)].append(((0, "G2", 3), 0, None))
    result = bank.simulate()
    assert "2 pushes in one cycle" in first(result, "write-port")


def test_tag_clash():
    bank = schedule.BankCheck(128, [64], constants=CONSTANTS)
    bank.allocate(0, (0, "G1", 1), 1)
    bank.allocate(1, (0, "G1", 17), 17)
    assert "gets the tag of G1(1) of stripe 0" in first(bank.result, "slot")


# Constants and command line

def test_package_constants(tmp_path):
    package = tmp_path / "bnr_pkg.sv"
    package.write_text("package bnr_pkg;\n"
                       "  localparam int E1_DELAY = 92;\n"
                       "  localparam int WINDOW_LEAD = 3;\n"
                       "endpackage\n")
    assert schedule.package_constants(package) == {"E1_DELAY": 92, "WINDOW_LEAD": 3}


def test_command_line(capsys):
    assert schedule.main(["--widths", "128", "244", "--stripes", "2", "--heights", "16"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert any(line.split()[:1] == ["244"] for line in lines)
    assert schedule.main(["--widths", "128", "--stripes", "2", "--slots", "fixed"]) == 1
    assert "fixed slot 5 still holds" in capsys.readouterr().out
