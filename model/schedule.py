#!/usr/bin/env python3
"""Cycle-level check of the level-0 and coarse banks under the specified schedule."""

import argparse
import re
import sys
from dataclasses import dataclass, field, fields, replace
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bnr_pkg.sv"

LEVEL0_MACROS = 12
COARSE_MACROS = 4
COARSE_SLOTS = 7
WRITE_BUFFER_DEPTH = 4
FIXED_G1_SLOTS = 5
SLOT_WORDS = 32
G2_BASE = 224
G2_WORDS = 16
HALF_MACRO = 128


@dataclass(frozen=True)
class Constants:
    # Level-0 bank, cycles after the input register holds quad (p, x)
    LEVEL0_WRITE_DELAY: int = 3
    LEVEL0_TAP_DELAY: int = 3
    LEVEL0_OUTPUT_LEAD: int = 3

    # G1 writer: G1(n, j) pushed in cycle 2j + G1_DELAY of period 2n + 2
    G1_DELAY: int = 10

    # Window: G1 column f requested in frame WINDOW_LEAD + f of period 2m + 8
    WINDOW_LEAD: int = 2

    # Bilateral takes column j as centre in frame WINDOW_LEAD + BILATERAL_LAG + j
    BILATERAL_LAG: int = 8
    BILATERAL_PIPE: int = 30
    R1_WRITE_DELAY: int = 1

    # Level-2 reduce and E2; the G2 lane requests column i G2_LANE_LEAD frames before centre column 2i
    REDUCE1_PIPE: int = 4
    D1_PIPE: int = 4
    G2_LANE_LEAD: int = 6

    # Output: E1(y, x) at the coring stage in cycle x + E1_DELAY of period y + 10
    # The R1 lane requests columns 2i, 2i + 1 in frame (E1_DELAY - R1_LANE_LEAD) // 4 + i
    E1_DELAY: int = 88
    R1_LANE_LEAD: int = 12
    EXPAND1_PIPE: int = 3
    CORE_PIPE: int = 8


CONSTANT_NAMES = [item.name for item in fields(Constants)]


def package_constants(path=PACKAGE):
    """Schedule constants that the package defines, by name."""
    found = {}
    if not Path(path).is_file():
        return found
    text = Path(path).read_text()
    for name in CONSTANT_NAMES:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if match:
            found[name] = int(match.group(1))
    return found


@dataclass(frozen=True)
class Options:
    map: str = "interleave"          # interleave, whole-row
    slots: str = "pool"              # pool, fixed
    g1_release: str = "period"       # period (end of period 2m + 9), frame (end of the last served frame)
    r1_release: str = "end"          # end (of the period of the last reading output row), start (of that row)
    g2_source: str = "bypass"        # bypass (row made in the window goes straight to E2), bank


def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * size - 2 - index
    return index


@dataclass
class Stripe:
    index: int
    start: int
    height: int
    level0_base: int
    g1_base: int
    r1_base: int

    def period(self, p, width):
        return self.start + p * width


def plan_stripes(width, heights, gaps):
    """Start cycles from the gap rule: whole periods after the last quad, or idle plus cycles."""
    stripes = []
    for index, height in enumerate(heights):
        if height % 4 or height < 16:
            raise ValueError("H must be a multiple of 4 and at least 16, got %d" % height)
        if index == 0:
            stripes.append(Stripe(0, 0, height, 0, 0, 0))
            continue
        previous = stripes[-1]
        gap = str(gaps[(index - 1) % len(gaps)])
        if gap.startswith("idle"):
            extra = int(gap[5:]) if gap.startswith("idle+") else 0
            periods = previous.height + 11
            start = previous.start + periods * width + extra
        else:
            periods = previous.height + int(gap)
            start = previous.start + periods * width
        stripes.append(Stripe(index, start, height, previous.level0_base + periods,
                              previous.g1_base + previous.height // 2,
                              previous.r1_base + previous.height // 2))
    return stripes


def window_lanes(m, height):
    """Base row and lane count of window m."""
    if m == 0:
        return -2, 5
    if m % 2 == 1 and (m + 1) // 2 <= height // 4 - 1:
        return m - 1, 5
    return m - 1, 3


def window_g2_made(m, height):
    if m == 0:
        return 0
    if m % 2 == 1 and (m + 1) // 2 <= height // 4 - 1:
        return (m + 1) // 2
    return None


def window_g2_rows(m, height):
    half = height // 2
    return sorted({mirror(n, half) >> 1 for n in (m - 1, m, m + 1)})


def output_r1_rows(y, height):
    if y % 2 == 0:
        return [y // 2]
    return [(y - 1) // 2, mirror((y + 1) // 2, height // 2)]


def lane_phase(lane):
    return lane if lane < 4 else 2


def row_name(row):
    stripe, kind, index = row
    return "%s(%d) of stripe %d" % (kind, index, stripe)


@dataclass
class Violation:
    cycle: int
    kind: str
    text: str


@dataclass
class Result:
    width: int
    heights: list
    gaps: list
    cycles: int = 0
    buffer_depth: int = 0
    coarse_accesses: int = 0
    level0_accesses: int = 0
    slot_peak: int = 0
    latency_slack: int = None
    margins: dict = field(default_factory=dict)
    violations: list = field(default_factory=list)
    counts: dict = field(default_factory=dict)
    demand: int = 0

    @property
    def passed(self):
        return not self.violations


class BankCheck:
    def __init__(self, width, heights, gaps=(0,), constants=None, options=None, trace=None):
        if width % 4 or not 128 <= width <= 256:
            raise ValueError("W must be a multiple of 4 from 128 to 256, got %d" % width)
        self.width = width
        self.constants = constants or Constants()
        self.options = options or Options()
        if self.constants.G1_DELAY % 2:
            raise ValueError("G1_DELAY must be even")
        self.stripes = plan_stripes(width, list(heights), list(gaps))
        self.result = Result(width, list(heights), list(gaps))
        self.trace = trace
        self.limit = 20

        self.level0_events = {}
        self.coarse_frames = {}
        self.frame_alpha = {}
        self.pushes = {}
        self.releases = {}
        self.reads_at = {}

        self.memory = {}
        self.written = {}
        self.scheduled = {}
        self.last_read = {}
        self.buffers = [[] for _ in range(COARSE_MACROS)]
        self.level0_memory = {}
        self.level0_last_read = {}

        self.live_rows = set()
        self.slot_holder = {}
        self.slot_of = {}
        self.release_cycle = {}
        self.demand = {}

    # Reporting

    def where(self, cycle):
        stripe = self.stripes[0]
        for candidate in self.stripes:
            if candidate.start <= cycle:
                stripe = candidate
        offset = cycle - stripe.start
        return "cycle %d (stripe %d period %d cycle %d)" % (
            cycle, stripe.index, offset // self.width, offset % self.width)

    def fail(self, cycle, kind, text):
        count = self.result.counts.get(kind, 0)
        self.result.counts[kind] = count + 1
        if count < self.limit:
            self.result.violations.append(Violation(cycle, kind, "%s: %s" % (self.where(cycle), text)))

    def margin(self, name, value):
        old = self.result.margins.get(name)
        if old is None or value < old:
            self.result.margins[name] = value

    def record(self, cycle, bank, macro, access, address, content):
        if self.trace is not None:
            self.trace.append((cycle, bank, macro, access, address, content))

    # Schedule

    def build(self):
        for stripe in self.stripes:
            self.build_level0(stripe)
            self.build_g1_writes(stripe)
            self.build_windows(stripe)
            self.build_output(stripe)
            self.check_latency(stripe)
        last = self.stripes[-1]
        self.result.cycles = last.period(last.height + 12, self.width) + 4 * self.width

    def build_level0(self, stripe):
        width = self.width
        height = stripe.height
        constants = self.constants

        def macro(p):
            return (stripe.level0_base + p) % LEVEL0_MACROS

        for p in range(height):
            start = stripe.period(p, width)
            for x in range(width):
                data = (stripe.index, p, x)
                self.level0_events.setdefault(start + x + constants.LEVEL0_WRITE_DELAY, []).append(
                    ("write", macro(p), x, data, "G0(%d) write" % p))

        for p in range(2, height + 1, 2):
            n = p // 2 - 1
            taps = {mirror(2 * n + a, height) for a in range(-2, 3)}
            if 2 * n + 2 < height:
                taps.discard(2 * n + 2)
            start = stripe.period(p, width)
            for row in sorted(taps):
                for x in range(width):
                    self.level0_events.setdefault(start + x + constants.LEVEL0_TAP_DELAY, []).append(
                        ("read", macro(row), x, (stripe.index, row, x), "G1(%d) tap G0(%d)" % (n, row)))

        for y in range(height):
            start = stripe.period(y + 10, width)
            for x in range(width):
                cycle = start + x + constants.E1_DELAY - constants.LEVEL0_OUTPUT_LEAD
                self.level0_events.setdefault(cycle, []).append(
                    ("read", macro(y), x, (stripe.index, y, x), "output row %d" % y))

    def build_g1_writes(self, stripe):
        half = self.width // 2
        for n in range(stripe.height // 2):
            start = stripe.period(2 * n + 2, self.width)
            row = (stripe.index, "G1", n)
            for j in range(half):
                self.push(start + 2 * j + self.constants.G1_DELAY, row, j, stripe.g1_base + n)

    def push(self, cycle, row, column, order):
        self.pushes.setdefault(cycle, []).append((row, column, order))
        self.scheduled[(row, column)] = cycle

    def request(self, frame_start, reader, row, column):
        self.coarse_frames.setdefault(frame_start, []).append((reader, row, column))

    def build_windows(self, stripe):
        width = self.width
        height = stripe.height
        half = width // 2
        quarter = width // 4
        constants = self.constants
        lead = constants.WINDOW_LEAD
        lag = constants.BILATERAL_LAG
        last_window = {}

        for m in range(height // 2):
            start = stripe.period(2 * m + 8, width)
            base, lanes = window_lanes(m, height)

            # G1 lanes
            for f in range(half):
                served = start + 4 * (lead + f + 1)
                self.frame_alpha[served] = (f + base) % 4
                for lane in range(lanes):
                    n = base + lane
                    if 0 <= n < height // 2:
                        self.request(served, ("G1 lane", lane), (stripe.index, "G1", n), f)
            for lane in range(lanes):
                n = base + lane
                if 0 <= n < height // 2:
                    last_window[n] = m

            # Level-2 reduce
            made = window_g2_made(m, height)
            g2_ready = {}
            if made is not None:
                for i in range(quarter):
                    last_column = min(2 * i + 2, half - 1)
                    ready = start + 4 * (lead + last_column + 2) + constants.REDUCE1_PIPE
                    g2_ready[i] = ready
                    cycle = ready + (start + 3 - ready) % 4
                    self.push(cycle, (stripe.index, "G2", made), i, None)

            # G2 lane
            needed = window_g2_rows(m, height)
            lane_rows = [k for k in needed if not (self.options.g2_source == "bypass" and k == made)]
            g2_available = {}
            for q, k in enumerate(lane_rows):
                for i in range(quarter):
                    frame = lead + lag + 2 * i - constants.G2_LANE_LEAD + q
                    self.request(start + 4 * (frame + 1), ("G2 lane", q), (stripe.index, "G2", k), i)
                    g2_available[(k, i)] = start + 4 * (frame + 2)
            for k in needed:
                if k == made and k not in lane_rows:
                    for i in range(quarter):
                        g2_available[(k, i)] = g2_ready[i]

            # Bilateral inputs: D1 column d is first needed by centre column max(d - 1, 0)
            for d in range(half):
                centre = max(d - 1, 0)
                due = start + 4 * (lead + lag + centre) - constants.D1_PIPE
                ready = start + 4 * (lead + d + 2)
                columns = {d // 2, mirror((d + 1) // 2, quarter)}
                for k in needed:
                    for i in columns:
                        ready = max(ready, g2_available[(k, i)])
                self.margin("bilateral input", due - ready)
                if ready > due:
                    self.fail(due, "bilateral", "D1 column %d of window %d of stripe %d is ready in cycle %d, "
                              "%d cycles after the bilateral needs it" % (d, m, stripe.index, ready, ready - due))

            # R1 writer
            for j in range(half):
                result = start + 4 * (lead + lag + j) + 3 + constants.BILATERAL_PIPE + constants.R1_WRITE_DELAY
                cycle = result + (start + 1 - result) % 4
                self.push(cycle, (stripe.index, "R1", m), j, stripe.r1_base + m)

        # G1 release
        for n, m in last_window.items():
            row = (stripe.index, "G1", n)
            if self.options.g1_release == "period":
                cycle = stripe.period(2 * m + 10, width)
            else:
                cycle = stripe.period(2 * m + 8, width) + 4 * (lead + half + 1)
            self.releases.setdefault(cycle, []).append(row)
            self.release_cycle[row] = cycle

    def build_output(self, stripe):
        width = self.width
        height = stripe.height
        quarter = width // 4
        constants = self.constants
        first_frame = (constants.E1_DELAY - constants.R1_LANE_LEAD) // 4
        last_reader = {}

        for y in range(height):
            start = stripe.period(y + 10, width)
            rows = output_r1_rows(y, height)
            for m in rows:
                last_reader[m] = y
            for i in range(quarter):
                frame = first_frame + i
                served = start + 4 * (frame + 1)
                for m in rows:
                    for column in (2 * i, 2 * i + 1):
                        self.request(served, ("R1 lane", 0), (stripe.index, "R1", m), column)
                ready = start + 4 * (frame + 2) + constants.EXPAND1_PIPE
                due = start + constants.E1_DELAY + (4 * i - 1 if i else 0)
                self.margin("R1 lane data", due - ready)
                if ready > due:
                    self.fail(due, "output", "R1 columns %d and %d for output row %d of stripe %d are ready in "
                              "cycle %d, %d cycles late" % (2 * i, 2 * i + 1, y, stripe.index, ready, ready - due))

        for m, y in last_reader.items():
            row = (stripe.index, "R1", m)
            offset = 10 if self.options.r1_release == "start" else 11
            cycle = stripe.period(y + offset, width)
            self.releases.setdefault(cycle, []).append(row)
            self.release_cycle[row] = cycle

    def check_latency(self, stripe):
        width = self.width
        constants = self.constants
        bound = 12 * width + 24
        for y in range(stripe.height):
            arrive = stripe.period(y, width)
            leave = stripe.period(y + 10, width) + constants.E1_DELAY + constants.CORE_PIPE
            for x in range(width):
                latency = (leave + x) - (arrive + x) + 1
                slack = bound - latency
                if self.result.latency_slack is None or slack < self.result.latency_slack:
                    self.result.latency_slack = slack
                if slack < 0:
                    self.fail(leave + x, "latency", "quad (%d, %d) of stripe %d has latency %d, over 12W + 24 = %d"
                              % (y, x, stripe.index, latency, bound))

    # Memory map

    def locate(self, row, column, slot):
        _, kind, index = row
        if self.options.map == "whole-row":
            if kind == "G2":
                return COARSE_MACROS - 1, HALF_MACRO + 64 * (index % 2) + column
            return slot // 2, HALF_MACRO * (slot % 2) + column
        if kind == "G2":
            return (column + index) % 4, G2_BASE + G2_WORDS * (index % 2) + column // 4
        offset = index if kind == "G1" else 2 * index
        return (column + offset) % 4, SLOT_WORDS * slot + column // 4

    # Slot pool

    def allocate(self, cycle, row, order):
        _, kind, index = row
        tag = (kind, row[0] % 2, index % 16)
        for other in self.live_rows:
            if (other[1], other[0] % 2, other[2] % 16) == tag:
                self.fail(cycle, "slot", "%s gets the tag of %s, which is still live"
                          % (row_name(row), row_name(other)))
        if self.options.slots == "fixed":
            slot = order % FIXED_G1_SLOTS if kind == "G1" else FIXED_G1_SLOTS + order % 2
            holder = self.slot_holder.get(slot)
            if holder is not None and holder in self.live_rows:
                self.fail(cycle, "slot", "fixed slot %d still holds %s (live until cycle %d) when %s is written to it"
                          % (slot, row_name(holder), self.release_cycle[holder], row_name(row)))
        else:
            free = [s for s in range(COARSE_SLOTS) if self.slot_holder.get(s) not in self.live_rows]
            if free:
                slot = free[0]
            else:
                slot = 100 + len([s for s in self.slot_holder if s >= 100])
                live = ", ".join(row_name(other) for other in sorted(self.live_rows, key=self.release_cycle.get))
                self.fail(cycle, "slot", "no free slot for %s; all seven hold live rows: %s" % (row_name(row), live))
        self.slot_holder[slot] = row
        self.slot_of[row] = slot
        self.live_rows.add(row)
        self.result.slot_peak = max(self.result.slot_peak, len(self.live_rows))

    # Simulation

    def run(self):
        self.build()
        return self.simulate()

    def simulate(self):
        for cycle in range(self.result.cycles + 1):
            for row in self.releases.pop(cycle, []):
                self.live_rows.discard(row)
            self.step_level0(cycle)
            if cycle in self.coarse_frames:
                self.pick(cycle, self.coarse_frames.pop(cycle))
            self.step_coarse(cycle)
        for events in (self.level0_events, self.coarse_frames, self.pushes, self.reads_at):
            if events:
                self.fail(self.result.cycles, "model", "%d events left after the last cycle" % len(events))
        self.result.demand = max(self.demand.values(), default=0)
        # Reads and pushes of W cycles that no pick can serve in W cycles with a four-entry buffer
        for (macro, block), count in sorted(self.demand.items()):
            if count > self.width + WRITE_BUFFER_DEPTH:
                self.fail(block * self.width, "coarse-port", "coarse macro %d is asked for %d reads and writes "
                          "in the %d cycles from here" % (macro, count, self.width))
        return self.result

    def step_level0(self, cycle):
        events = self.level0_events.pop(cycle, None)
        if not events:
            return
        used = {}
        for action, macro, address, data, label in events:
            used.setdefault(macro, []).append(label)
            key = (macro, address)
            self.record(cycle, "level0", macro, action, address, data)
            if action == "write":
                if key in self.level0_last_read:
                    self.margin("level-0 write behind read", cycle - self.level0_last_read.pop(key))
                self.level0_memory[key] = (data, cycle)
                continue
            stored = self.level0_memory.get(key)
            if stored is None or stored[0] != data:
                found = "nothing"
                if stored is not None:
                    found = "G0(%d) column %d of stripe %d" % (stored[0][1], stored[0][2], stored[0][0])
                self.fail(cycle, "level0-data", "level-0 macro %d, %s, reads G0(%d) column %d of stripe %d "
                          "but finds %s" % (macro, label, data[1], data[2], data[0], found))
            else:
                self.margin("level-0 read after write", cycle - stored[1])
                self.level0_last_read[key] = cycle
        for macro, labels in used.items():
            self.result.level0_accesses = max(self.result.level0_accesses, len(labels))
            if len(labels) > 1:
                self.fail(cycle, "level0-port", "level-0 macro %d gets %d accesses: %s"
                          % (macro, len(labels), ", ".join(labels)))

    def pick(self, frame_start, requests):
        """Place one frame's reads in phases: fixed for the interleave, first free for whole rows."""
        alpha = self.frame_alpha.get(frame_start, 0)
        located = []
        for reader, row, column in requests:
            if row[1] == "G2":
                macro, address = self.locate(row, column, None)
            elif row in self.slot_of:
                macro, address = self.locate(row, column, self.slot_of[row])
            else:
                self.fail(frame_start, "coarse-data", "%s reads %s column %d before the row has a slot (its first "
                          "word is pushed in cycle %s)" % (reader[0], row_name(row), column,
                                                           self.scheduled.get((row, 0), "never")))
                continue
            located.append((reader, row, column, macro, address))

        busy = {}
        placed = []
        order = {"G1 lane": 0, "R1 lane": 1, "G2 lane": 2}
        located.sort(key=lambda item: (order[item[0][0]], item[0][1]))
        for reader, row, column, macro, address in located:
            if self.options.map == "interleave" and reader[0] == "G1 lane":
                phase = lane_phase(reader[1])
            elif self.options.map == "interleave" and reader[0] == "R1 lane":
                phase = (macro - alpha - 1) % 4
            else:
                free = [t for t in range(4) if (macro, t) not in busy]
                if free:
                    phase = free[0]
                else:
                    phase = 0
                    self.fail(frame_start, "coarse-port", "coarse macro %d is asked for more than four reads in the "
                              "frame starting here (%s column %d finds no free phase)"
                              % (macro, row_name(row), column))
            busy.setdefault((macro, phase), []).append(reader)
            placed.append((phase, reader, row, column, macro, address))
        for phase, reader, row, column, macro, address in placed:
            self.reads_at.setdefault(frame_start + phase, []).append((reader, row, column, macro, address))

    def step_coarse(self, cycle):
        reads = self.reads_at.pop(cycle, [])
        used = {}
        for reader, row, column, macro, address in reads:
            used.setdefault(macro, []).append("%s %s column %d" % (reader[0], row_name(row), column))
            self.read_word(cycle, reader, row, column, macro, address)
            self.count_demand(cycle, macro)
        for macro, labels in used.items():
            if len(labels) > 1:
                self.fail(cycle, "coarse-port", "coarse macro %d serves %d accesses in one cycle: %s"
                          % (macro, len(labels), "; ".join(labels)))
        peak = max((len(labels) for labels in used.values()), default=0)

        for macro in range(COARSE_MACROS):
            if macro in used:
                continue
            buffer = self.buffers[macro]
            if buffer and buffer[0][2] < cycle:
                address, data, pushed = buffer.pop(0)
                self.memory[(macro, address)] = (data, pushed)
                self.record(cycle, "coarse", macro, "commit", address, data)
                peak = max(peak, 1)
        self.result.coarse_accesses = max(self.result.coarse_accesses, peak)

        pushes = self.pushes.pop(cycle, [])
        if len(pushes) > 1:
            self.fail(cycle, "write-port", "%d pushes in one cycle: %s" % (
                len(pushes), "; ".join("%s column %d" % (row_name(row), column) for row, column, _ in pushes)))
        for row, column, order in pushes:
            if row[1] != "G2" and column == 0:
                self.allocate(cycle, row, order)
            slot = self.slot_of.get(row)
            macro, address = self.locate(row, column, slot)
            key = (macro, address)
            if key in self.last_read:
                self.margin("%s write behind read" % row[1], cycle - self.last_read.pop(key))
            data = (row, column)
            self.written[data] = cycle
            self.count_demand(cycle, macro)
            buffer = self.buffers[macro]
            buffer.append((address, data, cycle))
            self.record(cycle, "coarse", macro, "push", address, data)
            self.result.buffer_depth = max(self.result.buffer_depth, len(buffer))
            if len(buffer) > WRITE_BUFFER_DEPTH:
                self.fail(cycle, "buffer", "write buffer of coarse macro %d overflows with %d entries when %s "
                          "column %d is pushed" % (macro, len(buffer), row_name(row), column))

    def count_demand(self, cycle, macro):
        key = (macro, cycle // self.width)
        self.demand[key] = self.demand.get(key, 0) + 1

    def read_word(self, cycle, reader, row, column, macro, address):
        found = None
        for entry_address, data, pushed in reversed(self.buffers[macro]):
            if entry_address == address and pushed < cycle:
                found = (data, pushed)
                break
        if found is None:
            found = self.memory.get((macro, address))
        self.record(cycle, "coarse", macro, "read", address, (row, column))
        expected = (row, column)
        if found is not None and found[0] == expected:
            self.margin("%s read after write" % row[1], cycle - found[1])
            self.last_read[(macro, address)] = cycle
            return
        pushed = self.written.get((row, column))
        if found is None:
            what = "nothing written yet"
        else:
            what = "%s column %d" % (row_name(found[0][0]), found[0][1])
        if pushed is None or pushed >= cycle:
            later = self.scheduled.get((row, column))
            if later is None:
                when = "before its write"
            elif later == cycle:
                when = "in the cycle of its write"
            else:
                when = "%d cycles before its write" % (later - cycle)
            self.fail(cycle, "coarse-data", "%s reads %s column %d on coarse macro %d address %d %s, and finds %s"
                      % (reader[0], row_name(row), column, macro, address, when, what))
        else:
            self.fail(cycle, "coarse-data", "%s reads %s column %d on coarse macro %d address %d, written in "
                      "cycle %d, but finds %s written over it"
                      % (reader[0], row_name(row), column, macro, address, pushed, what))


def run_check(width, heights, gaps=(0,), constants=None, options=None, trace=None):
    return BankCheck(width, heights, gaps, constants, options, trace).run()


def constants_from(arguments):
    values = package_constants(arguments.package) if arguments.package else {}
    for item in arguments.set or []:
        name, _, value = item.partition("=")
        if name not in CONSTANT_NAMES:
            raise SystemExit("unknown constant %s (known: %s)" % (name, ", ".join(CONSTANT_NAMES)))
        values[name] = int(value)
    return replace(Constants(), **values)


def print_table(results):
    print("%5s %-14s %-10s %7s %14s %16s %10s %14s %11s" % ("W", "heights", "gaps", "buffer", "coarse access",
                                                            "level-0 access", "slot peak", "latency slack",
                                                            "violations"))
    for result in results:
        print("%5d %-14s %-10s %7d %14d %16d %10d %14d %11d" % (
            result.width, ",".join(map(str, result.heights)), ",".join(map(str, result.gaps)),
            result.buffer_depth, result.coarse_accesses, result.level0_accesses, result.slot_peak,
            result.latency_slack, sum(result.counts.values())))


def print_margins(results):
    names = sorted({name for result in results for name in result.margins})
    print("\nleast margins in cycles")
    print("%-28s" % "" + "".join("%8d" % result.width for result in results))
    for name in names:
        print("%-28s" % name + "".join("%8s" % result.margins.get(name, "-") for result in results))
    print("%-28s" % "peak accesses per macro in W" + "".join("%8d" % result.demand for result in results))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle-level check of the level-0 and coarse banks.")
    parser.add_argument("--widths", type=int, nargs="+", default=[128, 192, 244, 256])
    parser.add_argument("--stripes", type=int, default=3)
    parser.add_argument("--heights", type=int, nargs="+", default=[36],
                        help="stripe heights, repeated over the stripes")
    parser.add_argument("--gaps", nargs="+", default=["0"],
                        help="whole periods between stripes, or idle or idle+CYCLES, repeated over the boundaries")
    parser.add_argument("--map", choices=["interleave", "whole-row"], default="interleave")
    parser.add_argument("--slots", choices=["pool", "fixed"], default="pool")
    parser.add_argument("--g1-release", choices=["period", "frame"], default="period")
    parser.add_argument("--r1-release", choices=["start", "end"], default="end")
    parser.add_argument("--g2-source", choices=["bypass", "bank"], default="bypass")
    parser.add_argument("--package", default=str(PACKAGE), help="package to take schedule constants from")
    parser.add_argument("--set", nargs="+", metavar="NAME=VALUE", help="override a schedule constant")
    parser.add_argument("--margins", action="store_true", help="also print the least margins")
    parser.add_argument("--trace", metavar="FILE", help="write every access of the first width")
    arguments = parser.parse_args(argv)

    constants = constants_from(arguments)
    options = Options(arguments.map, arguments.slots, arguments.g1_release, arguments.r1_release,
                      arguments.g2_source)
    heights = [arguments.heights[s % len(arguments.heights)] for s in range(arguments.stripes)]
    print(" ".join("%s=%d" % (name, getattr(constants, name)) for name in CONSTANT_NAMES))

    results = []
    for index, width in enumerate(arguments.widths):
        trace = [] if arguments.trace and index == 0 else None
        result = run_check(width, heights, arguments.gaps, constants, options, trace)
        results.append(result)
        if trace is not None:
            with open(arguments.trace, "w") as handle:
                handle.write("# written by model/schedule.py\ncycle,bank,macro,access,address,content\n")
                for entry in trace:
                    handle.write("%d,%s,%d,%s,%d,\"%s\"\n" % entry)

    print_table(results)
    if arguments.margins:
        print_margins(results)
    failed = [result for result in results if not result.passed]
    for result in failed:
        counts = ", ".join("%d %s" % (count, kind) for kind, count in sorted(result.counts.items()))
        print("\nW = %d: %s" % (result.width, counts))
        shown = {}
        for violation in result.violations:
            shown.setdefault(violation.kind, []).append(violation)
        for kind in sorted(shown, key=lambda name: shown[name][0].cycle):
            for violation in shown[kind][:3]:
                print("  %s at %s" % (kind, violation.text))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
