"""Cycle-level checks of the level-0 and coarse banks on the RTL's schedule."""

import os
import re
import sys
from dataclasses import replace
from pathlib import Path

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import schedule  # noqa: E402

RTL = Path(__file__).resolve().parent.parent / "rtl"
WIDTHS = (128, 192, 244, 256)
CONSTANTS = replace(schedule.Constants(), **schedule.package_constants())
TIMELINE = schedule.derive_timeline(CONSTANTS)


def check(width, heights, gaps=(0,), options=None, timeline=None, **changes):
    return schedule.run_check(width, heights, gaps, replace(CONSTANTS, **changes), options, timeline=timeline)


def moved(**offsets):
    return replace(TIMELINE, **offsets)


def texts(result):
    return [violation.text for violation in result.violations]


def first(result, kind):
    return next(violation.text for violation in result.violations if violation.kind == kind)


def expected_slack(width, constants=CONSTANTS):
    return 2 * width + 23 - constants.E1_DELAY - constants.CORING_PIPE


# RTL schedule

@pytest.mark.parametrize("width", WIDTHS)
def test_back_to_back_stripes_pass(width):
    result = check(width, [36, 16, 20], [0])
    assert result.passed, texts(result)[:3]
    assert 1 <= result.buffer_depth <= schedule.WRITE_BUFFER_DEPTH
    assert result.coarse_accesses == 1
    assert result.level0_accesses == 1
    assert result.slot_peak == schedule.COARSE_SLOTS
    assert result.latency_slack == expected_slack(width)
    assert result.demand <= width


@pytest.mark.parametrize("width, gaps", [(128, [1, 2, "idle+37", 11]), (244, [5, "idle"])])
def test_gaps_and_idle_restarts_pass(width, gaps):
    result = check(width, [36, 16, 20, 32, 64][:len(gaps) + 1], gaps)
    assert result.passed, texts(result)[:3]
    assert result.slot_peak <= schedule.COARSE_SLOTS


@pytest.mark.parametrize("gap", [1, 3])
def test_release_at_row_start_fails_for_odd_gaps(gap):
    # G1 rows of a stripe that started an odd number of periods later take the slot in the same period
    result = check(128, [36, 36], [gap], options=schedule.Options(r1_release="start"))
    text = first(result, "coarse-data")
    assert re.search(r"R1 lane reads R1\(\d+\) of stripe 0 column \d+ .* but finds G1\(\d\) of stripe 1 "
                     r"column \d+ written over it", text), text
    if gap == 1:
        assert "R1(14) of stripe 0" in text
    assert check(128, [36, 36], [gap]).passed


def test_timeline_derivation():
    assert TIMELINE.R1_ALLOCATE == CONSTANTS.E1_DELAY - 16
    assert TIMELINE.R1_PUSH == CONSTANTS.E1_DELAY - 15
    assert TIMELINE.G1_ALLOCATE < TIMELINE.R1_ALLOCATE < TIMELINE.R1_RELEASE
    assert TIMELINE.G1_RELEASE < TIMELINE.G1_ALLOCATE
    # One cycle past a whole frame of bilateral latency moves the R1 rows a frame later
    whole_frames = -(-CONSTANTS.BILATERAL_PIPE // 4) * 4
    slower = schedule.derive_timeline(replace(CONSTANTS, BILATERAL_PIPE=whole_frames + 1))
    assert slower.R1_ALLOCATE == CONSTANTS.E1_DELAY - 12
    with pytest.raises(ValueError, match="multiple of 4"):
        schedule.derive_timeline(replace(CONSTANTS, E1_DELAY=CONSTANTS.E1_DELAY + 2))


# Offsets that the RTL states, as functions of the model's timeline

RTL_OFFSETS = [
    ("bnr_window.sv", "REQUEST_OFFSET", lambda timeline: 4 * timeline.G1_FRAME + 1),
    ("bnr_window.sv", "G2_REQUEST_OFFSET", lambda timeline: 4 * timeline.G2_FRAME + 1),
    ("bnr_window.sv", "COLUMN_OFFSET", lambda timeline: timeline.COLUMN_STAGE),
    ("bnr_window.sv", "SHIFT_OFFSET", lambda timeline: timeline.G2_SHIFT),
    ("bnr_expand1.sv", "REQUEST_OFFSET", lambda timeline: 4 * timeline.R1_FRAME + 1),
    ("bnr_expand1.sv", "SUM_OFFSET", lambda timeline: timeline.VERTICAL_SUM),
    ("bnr_level0.sv", "OUTPUT_LEAD", lambda timeline: timeline.LEVEL0_OUTPUT - 3),
    ("bnr_coarse.sv", "E1_DELAY", lambda timeline: timeline.R1_ALLOCATE + 16),
]


def rtl_mismatches(sources, constants=CONSTANTS, timeline=TIMELINE):
    names = {name: getattr(constants, name) for name in schedule.PACKAGE_NAMES}
    found = []
    for file_name, name, offset in RTL_OFFSETS:
        text = sources[file_name]
        values = dict(names)
        for local, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
            if local == name:
                values[local] = eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(values))
                break
            try:
                values[local] = eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(values))
            except (NameError, SyntaxError):
                continue
        else:
            found.append("%s has no %s" % (file_name, name))
            continue
        if values[name] != offset(timeline):
            found.append("%s %s is %d, the model has %d" % (file_name, name, values[name], offset(timeline)))
    return found


def rtl_sources():
    return {name: (RTL / name).read_text() for name in {item[0] for item in RTL_OFFSETS}}


def test_rtl_states_the_model_offsets():
    assert rtl_mismatches(rtl_sources()) == []


def size_mismatches(text):
    found = []
    for name in ("LEVEL0_MACROS", "COARSE_MACROS", "COARSE_SLOTS", "WRITE_BUFFER_DEPTH"):
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if not match or int(match.group(1)) != getattr(schedule, name):
            found.append(name)
    return found


def test_package_bank_sizes():
    text = (RTL / "bnr_pkg.sv").read_text()
    assert size_mismatches(text) == []
    assert size_mismatches(re.sub(r"COARSE_SLOTS = \d+", "COARSE_SLOTS = 6", text)) == ["COARSE_SLOTS"]


def test_rtl_offset_mismatch_is_found():
    sources = rtl_sources()
    sources["bnr_window.sv"] = sources["bnr_window.sv"].replace("4 * WINDOW_LEAD + 10;", "4 * WINDOW_LEAD + 11;")
    assert rtl_mismatches(sources) == ["bnr_window.sv COLUMN_OFFSET is %d, the model has %d"
                                       % (TIMELINE.COLUMN_STAGE + 1, TIMELINE.COLUMN_STAGE)]


# Bounds

def test_e1_delay_is_the_least_that_passes():
    result = check(128, [16], E1_DELAY=CONSTANTS.E1_DELAY - 4)
    text = first(result, "coarse-data")
    assert re.search(r"R1 lane reads R1\(\d+\) .* (in the cycle of|cycles? before) its push", text), text
    assert check(128, [16]).passed


def test_level0_rotation_caps_e1_delay():
    assert check(128, [16], E1_DELAY=132).passed
    result = check(128, [16], E1_DELAY=136)
    assert "G0(12) write, output row 0" in first(result, "level0-port")


def test_latency_bound():
    result = check(128, [16], CORING_PIPE=expected_slack(128) + CONSTANTS.CORING_PIPE + 1)
    assert result.latency_slack == -1
    assert "over 12W + 24" in first(result, "latency")


# Bad configurations

def test_whole_row_map_overloads_a_macro():
    result = check(256, [36, 36], [0], options=schedule.Options(map="whole-row"))
    text = next(text for text in texts(result) if "reads and writes" in text)
    demand = int(re.search(r"coarse macro \d is asked for (\d+) reads and writes in the 256 cycles", text).group(1))
    assert demand > 256 + schedule.WRITE_BUFFER_DEPTH
    assert "overflows" in first(result, "buffer")


def test_fixed_slot_roles_lose_the_mirror_row():
    height = 36
    result = check(256, [height, height], [0], options=schedule.Options(slots="fixed"))
    slot_texts = [violation.text for violation in result.violations if violation.kind == "slot"]
    assert "fixed slot 5 still holds R1(%d) of stripe 0" % (height // 2 - 2) in slot_texts[0]
    assert "when R1(0) of stripe 1 takes it" in slot_texts[0]
    assert any("but it holds R1(0) of stripe 1" in text for text in slot_texts)


# Each check fails on a bad schedule

def test_late_g1_release_runs_out_of_slots():
    result = check(128, [36], timeline=moved(G1_RELEASE=TIMELINE.R1_ALLOCATE))
    assert re.search(r"no free slot for R1\(\d+\) of stripe 0", first(result, "slot"))


def test_lane4_before_the_writer_has_its_slot():
    result = check(128, [16], WINDOW_LEAD=CONSTANTS.WINDOW_LEAD - 1)
    assert re.search(r"G1 lane 4 reads G1\(4\) .* finds G1\(3\)", first(result, "coarse-data"))


def test_push_off_its_phase():
    result = check(128, [16], G1_DELAY=CONSTANTS.G1_DELAY + 1)
    assert "is pushed in phase 1, which belongs to another writer" in first(result, "write-port")


def test_slow_bilateral_misses_the_lookup():
    result = check(128, [16], BILATERAL_PIPE=100)
    assert "output row 1 of stripe 0 finds no slot for R1(1)" in first(result, "slot")


def test_allocations_in_one_cycle():
    result = check(128, [16], timeline=moved(R1_ALLOCATE=TIMELINE.G1_ALLOCATE))
    assert re.search(r"2 rows take a slot in one cycle: (G1|R1)\(\d+\)", first(result, "slot"))


def test_late_r1_data():
    result = check(128, [16], timeline=moved(VERTICAL_SUM=TIMELINE.VERTICAL_SUM - 1))
    assert re.search(r"R1 lane R1\(\d+\) .* is held from cycle \d+, after its use", first(result, "arrival"))


def test_g1_lane_replaced_before_use():
    result = check(128, [16], timeline=moved(COLUMN_STAGE=TIMELINE.COLUMN_STAGE + 1))
    assert re.search(r"G1 lane \d G1\(\d+\) .* is replaced in cycle \d+ by G1\(\d+\) of stripe 0 column \d+, before",
                     first(result, "arrival"))


def test_tap_read_meets_the_write_spill():
    result = check(128, [16], timeline=moved(LEVEL0_TAP=TIMELINE.LEVEL0_WRITE - 2))
    text = first(result, "level0-port")
    assert re.search(r"level-0 macro \d+ gets 2 accesses: G0\(\d+\) write, G1\(\d+\) tap", text), text


def test_output_read_beyond_the_level0_rotation():
    result = check(128, [16], timeline=moved(LEVEL0_OUTPUT=2 * 128 + 9))
    assert "output row 0, reads G0(0) column 0 of stripe 0 but finds G0(12)" in first(result, "level0-data")


def build(width=128, heights=(16,)):
    bank = schedule.BankCheck(width, list(heights), constants=CONSTANTS)
    bank.build()
    return bank


def test_two_reads_on_one_macro():
    bank = build()
    frame = min(bank.frames)
    bank.frames[frame].append(replace(bank.frames[frame][0]))
    result = bank.simulate()
    assert re.search(r"coarse macro \d is picked for 2 reads in one cycle", first(result, "coarse-port"))


def test_two_pushes_in_one_cycle():
    bank = build()
    bank.pushes[min(bank.pushes)].append(((0, "G2", 3), 0))
    result = bank.simulate()
    assert "2 pushes in one cycle" in first(result, "write-port")


def test_buffer_holds_an_address_twice():
    bank = schedule.BankCheck(128, [16], constants=CONSTANTS)
    bank.buffers[2].append((schedule.G2_BASE, ((0, "G2", 0), 2), 11))
    bank.pushes[11] = [((0, "G2", 2), 0)]
    bank.step_coarse(11)
    assert "holds address 224 twice when G2(2) of stripe 0 column 0 is pushed" in first(bank.result, "buffer")


def test_tag_clash_and_free_release():
    bank = schedule.BankCheck(128, [64], constants=CONSTANTS)
    bank.allocate(0, [((0, "G1", 1), 1)])
    bank.allocate(1, [((0, "G1", 17), 17)])
    assert "gets the tag of G1(1) of stripe 0" in first(bank.result, "slot")
    bank.free(2, ("window", 0, 4), (0, "G1", 3))
    assert "window 4 of stripe 0 releases G1(3) of stripe 0, which has no slot" in texts(bank.result)[-1]
    bank.slot_of[(0, "G1", 3)] = 2
    bank.free(3, ("window", 0, 4), (0, "G1", 3))
    assert "releases slot 2 of G1(3) of stripe 0, which is free" in texts(bank.result)[-1]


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
