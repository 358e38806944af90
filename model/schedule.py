#!/usr/bin/env python3
"""Cycle-level check of the level-0 and coarse banks on the RTL's timeline."""

import argparse
import bisect
import re
import sys
from dataclasses import dataclass, field, fields, replace
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bnr_pkg.sv"
PACKAGE_NAMES = ("G1_DELAY", "WINDOW_LEAD", "BILATERAL_PIPE", "E1_DELAY")

LEVEL0_MACROS = 12
COARSE_MACROS = 4
COARSE_SLOTS = 7
WRITE_BUFFER_DEPTH = 4
FIXED_G1_SLOTS = 5
SLOT_WORDS = 32
G2_BASE = 224
G2_WORDS = 16
HALF_MACRO = 128

# Last plane that the column stage takes from each G1 lane register; later planes come from copies
LANE_LAST_PLANE = (0, 1, 2, 3, 2)

# Phase of the G2 lane by its macro less alpha
G2_PHASE = (1, 2, 0, 0)

PUSH_PHASES = {"G1": (0, 2), "R1": (1,), "G2": (3,)}


@dataclass(frozen=True)
class Constants:
    G1_DELAY: int = 10
    WINDOW_LEAD: int = 2
    BILATERAL_PIPE: int = 8
    E1_DELAY: int = 68
    CORING_PIPE: int = 8


CONSTANT_NAMES = [item.name for item in fields(Constants)]


@dataclass(frozen=True)
class Timeline:
    # Bank: frame F is loaded at the end of cycle 4F + 1, and its phase t is routed in
    # 4F + ROUTE + t, picked in 4F + PICK + t and at the reader in 4F + DATA + t
    ROUTE: int
    PICK: int
    DATA: int

    # Level-0 macro accesses, cycles after the input register holds quad (p, x)
    LEVEL0_WRITE: int
    LEVEL0_TAP: int
    LEVEL0_OUTPUT: int

    # G1 writer, cycles of period 2n + 2
    G1_ALLOCATE: int
    G1_PUSH: int

    # Window m, cycles of period 2m + 8
    WINDOW_LOOKUP: int
    G1_FRAME: int
    G2_FRAME: int
    COLUMN_STAGE: int
    G2_SHIFT: int
    G2_PUSH: int
    R1_ALLOCATE: int
    R1_PUSH: int
    G1_RELEASE: int

    # Output row y, cycles of period y + 10
    OUTPUT_LOOKUP: int
    R1_FRAME: int
    VERTICAL_SUM: int
    R1_RELEASE: int
    OUTPUT: int


def derive_timeline(constants):
    """Offsets of the RTL's schedule from the package constants."""
    if constants.E1_DELAY % 4:
        raise ValueError("E1_DELAY must be a multiple of 4, because the output's R1 requests keep the frame "
                         "grid, got %d" % constants.E1_DELAY)
    lead = 4 * constants.WINDOW_LEAD

    # R1 word j is complete one cycle after the bilateral returns its plane 3 and leaves in the next phase 0
    feed = lead + 32
    complete = feed + 3 + constants.BILATERAL_PIPE + 1
    issue = -(-complete // 4) * 4

    return Timeline(
        ROUTE=2,
        PICK=3,
        DATA=6,
        LEVEL0_WRITE=3,
        LEVEL0_TAP=3,
        LEVEL0_OUTPUT=constants.E1_DELAY - 3,
        G1_ALLOCATE=constants.G1_DELAY + 1,
        G1_PUSH=constants.G1_DELAY + 2,
        WINDOW_LOOKUP=2,
        G1_FRAME=constants.WINDOW_LEAD,
        G2_FRAME=constants.WINDOW_LEAD + 2,
        COLUMN_STAGE=lead + 10,
        G2_SHIFT=lead + 22,
        G2_PUSH=lead + 27,
        R1_ALLOCATE=issue,
        R1_PUSH=issue + 1,
        G1_RELEASE=lead,
        OUTPUT_LOOKUP=2,
        R1_FRAME=(constants.E1_DELAY - 16) // 4,
        VERTICAL_SUM=constants.E1_DELAY - 6,
        R1_RELEASE=constants.E1_DELAY - 12,
        OUTPUT=constants.E1_DELAY + constants.CORING_PIPE,
    )


def package_constants(path=PACKAGE):
    """Schedule constants that the package defines, by name."""
    found = {}
    if not Path(path).is_file():
        return found
    text = Path(path).read_text()
    for name in PACKAGE_NAMES:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if match:
            found[name] = int(match.group(1))
    return found


@dataclass(frozen=True)
class Options:
    map: str = "interleave"          # interleave, whole-row
    slots: str = "pool"              # pool, fixed
    r1_release: str = "end"          # end (RTL: after the period's last allocation), start (of the last reading row)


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
    """Start cycles from the gap rule: whole periods after the last row, or idle plus cycles."""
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


def row_name(row):
    stripe, kind, index = row
    return "%s(%d) of stripe %d" % (kind, index, stripe)


def reader_name(reader):
    kind, stripe, index = reader
    if kind == "window":
        return "window %d of stripe %d" % (index, stripe)
    return "output row %d of stripe %d" % (index, stripe)


def tag(row):
    stripe, kind, index = row
    return kind, stripe % 2, index % 16


@dataclass
class Read:
    reader: tuple
    lane: str
    row: tuple
    column: int
    register: tuple
    need: tuple
    live: bool = False
    macro: int = None
    address: int = None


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
    def __init__(self, width, heights, gaps=(0,), constants=None, options=None, trace=None, timeline=None):
        if width % 4 or not 128 <= width <= 256:
            raise ValueError("W must be a multiple of 4 from 128 to 256, got %d" % width)
        self.width = width
        self.constants = constants or Constants()
        self.timeline = timeline or derive_timeline(self.constants)
        self.options = options or Options()
        self.stripes = plan_stripes(width, list(heights), list(gaps))
        self.starts = [stripe.start for stripe in self.stripes]
        self.result = Result(width, list(heights), list(gaps))
        self.trace = trace
        self.limit = 20

        # Schedule by cycle
        self.level0_events = {}
        self.frames = {}
        self.frame_alpha = {}
        self.lookups = {}
        self.allocations = {}
        self.pushes = {}
        self.releases = {}
        self.reads_at = {}

        # Coarse bank
        self.memory = {}
        self.written = {}
        self.scheduled = {}
        self.last_read = {}
        self.buffers = [[] for _ in range(COARSE_MACROS)]
        self.demand = {}
        self.arrivals = {}

        # Slot pool
        self.slot_holder = {}
        self.slot_of = {}
        self.found = {}
        self.writer_slots = []
        self.release_cycle = {}
        self.allocation_plan = {}

        # Level-0 bank
        self.level0_memory = {}
        self.level0_last_read = {}

    # Reporting

    def stripe_at(self, cycle):
        return self.stripes[max(bisect.bisect_right(self.starts, cycle) - 1, 0)]

    def where(self, cycle):
        stripe = self.stripe_at(cycle)
        offset = cycle - stripe.start
        return "cycle %d (stripe %d period %d cycle %d)" % (
            cycle, stripe.index, offset // self.width, offset % self.width)

    def phase(self, cycle):
        return (cycle - self.stripe_at(cycle).start) % 4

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
            self.build_g1_writer(stripe)
            self.build_windows(stripe)
            self.build_output(stripe)
            self.check_latency(stripe)
        last = self.stripes[-1]
        self.result.cycles = last.period(last.height + 12, self.width) + 4 * self.width
        self.allocation_plan = {cycle: list(entries) for cycle, entries in self.allocations.items()}

    def build_level0(self, stripe):
        width = self.width
        height = stripe.height
        timeline = self.timeline

        def macro(p):
            return (stripe.level0_base + p) % LEVEL0_MACROS

        for p in range(height):
            start = stripe.period(p, width)
            for x in range(width):
                data = (stripe.index, p, x)
                self.level0_events.setdefault(start + x + timeline.LEVEL0_WRITE, []).append(
                    ("write", macro(p), x, data, ("G0(%d) write", p)))

        # The live row p is not read back, except as a mirror at the bottom
        for p in range(2, height + 1, 2):
            n = p // 2 - 1
            taps = {mirror(2 * n + a, height) for a in range(-2, 3)}
            if 2 * n + 2 < height:
                taps.discard(2 * n + 2)
            start = stripe.period(p, width)
            for row in sorted(taps):
                for x in range(width):
                    self.level0_events.setdefault(start + x + timeline.LEVEL0_TAP, []).append(
                        ("read", macro(row), x, (stripe.index, row, x), ("G1(%d) tap G0(%d)", n, row)))

        for y in range(height):
            start = stripe.period(y + 10, width)
            for x in range(width):
                self.level0_events.setdefault(start + x + timeline.LEVEL0_OUTPUT, []).append(
                    ("read", macro(y), x, (stripe.index, y, x), ("output row %d", y)))

    def build_g1_writer(self, stripe):
        half = self.width // 2
        for n in range(stripe.height // 2):
            start = stripe.period(2 * n + 2, self.width)
            row = (stripe.index, "G1", n)
            self.allocations.setdefault(start + self.timeline.G1_ALLOCATE, []).append((row, stripe.g1_base + n))
            for j in range(half):
                self.push(start + self.timeline.G1_PUSH + 2 * j, row, j)

    def push(self, cycle, row, column):
        self.pushes.setdefault(cycle, []).append((row, column))
        self.scheduled[(row, column)] = cycle

    def request(self, frame_start, read):
        self.frames.setdefault(frame_start, []).append(read)

    def release(self, cycle, reader, row):
        self.releases.setdefault(cycle, []).append((reader, row))
        self.release_cycle[row] = cycle

    def build_windows(self, stripe):
        width = self.width
        height = stripe.height
        half = width // 2
        quarter = width // 4
        rows = height // 2
        timeline = self.timeline

        for m in range(rows):
            start = stripe.period(2 * m + 8, width)
            reader = ("window", stripe.index, m)
            first = m == 0
            last = m == rows - 1
            five = first or (m % 2 == 1 and not last)
            bottom = m % 2 == 1 and m + 2 == rows - 1
            base = -2 if first else m - 1
            reading = (not first, not first, not last, five, five and not bottom)

            # Lane 4 of a later five-lane window reads G1(m + 3), which is being written
            live = five and not first

            def g1_row(lane):
                return stripe.index, "G1", base + lane

            # Slot lookups
            for lane in range(5):
                if reading[lane] and not (lane == 4 and live):
                    self.lookups.setdefault(start + timeline.WINDOW_LOOKUP, []).append((reader, g1_row(lane)))

            # G1 lanes, column f in frame G1_FRAME + f
            for f in range(half):
                frame = start + 4 * (timeline.G1_FRAME + f)
                self.frame_alpha[frame] = (f + base) % 4
                stage = start + timeline.COLUMN_STAGE + 4 * f
                for lane in range(5):
                    if reading[lane]:
                        self.request(frame, Read(reader, "G1 lane %d" % lane, g1_row(lane), f, ("G1 lane", lane),
                                                 (stage, stage + LANE_LAST_PLANE[lane]), live=lane == 4 and live))

            # G2 lane: source A in even frames for m >= 1, source B in odd frames for even m >= 2
            for g in range(half):
                frame = start + 4 * (timeline.G2_FRAME + g)
                word = g // 2
                shift = start + timeline.G2_SHIFT + 8 * word
                if g % 2 == 0 and not first:
                    row = (stripe.index, "G2", (m - 1) >> 1)
                    self.request(frame, Read(reader, "G2 lane A", row, word, ("G2", "A"), (shift, shift)))
                if g % 2 == 1 and m % 2 == 0 and not first:
                    row = (stripe.index, "G2", m // 2)
                    self.request(frame, Read(reader, "G2 lane B", row, word, ("G2", "B"), (shift, shift + 3)))

            # Level-2 reduce, G2(0) in window 0 and G2((m + 1) / 2) in odd windows but the last
            if five:
                row = (stripe.index, "G2", 0 if first else (m + 1) // 2)
                for i in range(quarter):
                    self.push(start + timeline.G2_PUSH + 8 * i, row, i)

            # R1 writer
            row = (stripe.index, "R1", m)
            self.allocations.setdefault(start + timeline.R1_ALLOCATE, []).append((row, stripe.r1_base + m))
            for j in range(half):
                self.push(start + timeline.R1_PUSH + 4 * j, row, j)

            # Release of lanes 0 and 1 when their last reads are picked
            cycle = stripe.period(2 * m + 10, width) + timeline.G1_RELEASE
            if not first:
                self.release(cycle, reader, g1_row(0))
            if last:
                self.release(cycle, reader, g1_row(1))

    def build_output(self, stripe):
        width = self.width
        height = stripe.height
        quarter = width // 4
        timeline = self.timeline

        for y in range(height):
            start = stripe.period(y + 10, width)
            reader = ("output", stripe.index, y)
            upper = (stripe.index, "R1", y >> 1)
            rows = [("upper", upper)]
            if y % 2:
                lower = (y >> 1) - 1 if y == height - 1 else (y >> 1) + 1
                rows.append(("lower", (stripe.index, "R1", lower)))

            for _, row in rows:
                self.lookups.setdefault(start + timeline.OUTPUT_LOOKUP, []).append((reader, row))

            for pair in range(quarter):
                frame = start + 4 * (timeline.R1_FRAME + pair)
                vertical = start + timeline.VERTICAL_SUM + 4 * pair
                for name, row in rows:
                    for column in (2 * pair, 2 * pair + 1):
                        self.request(frame, Read(reader, "R1 lane", row, column, ("R1", name, column % 2),
                                                 (vertical, vertical)))

            if self.options.r1_release == "start":
                cycle = start + timeline.OUTPUT_LOOKUP
            else:
                cycle = start + timeline.R1_RELEASE
            if y % 2 and y != height - 3:
                self.release(cycle, reader, upper)
            if y == height - 1:
                self.release(cycle, reader, rows[1][1])

    def check_latency(self, stripe):
        width = self.width
        bound = 12 * width + 24
        for y in range(stripe.height):
            arrive = stripe.period(y, width)
            leave = stripe.period(y + 10, width) + self.timeline.OUTPUT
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

    def lookup(self, cycle, reader, row):
        wanted = tag(row)
        for slot in sorted(self.slot_holder):
            if tag(self.slot_holder[slot]) == wanted:
                self.found[(reader, row)] = slot
                return
        self.fail(cycle, "slot", "%s finds no slot for %s (allocated in cycle %s)"
                  % (reader_name(reader), row_name(row), self.allocated_at(row)))

    def allocated_at(self, row):
        for cycle, entries in self.allocation_plan.items():
            if any(entry[0] == row for entry in entries):
                return cycle
        return "never"

    def allocate(self, cycle, entries):
        if len(entries) > 1:
            self.fail(cycle, "slot", "%d rows take a slot in one cycle: %s"
                      % (len(entries), ", ".join(row_name(row) for row, _ in entries)))
        taken = []
        for row, order in entries:
            _, kind, _ = row
            for slot, holder in self.slot_holder.items():
                if tag(holder) == tag(row):
                    self.fail(cycle, "slot", "%s gets the tag of %s, which still holds slot %d"
                              % (row_name(row), row_name(holder), slot))
            if self.options.slots == "fixed":
                slot = order % FIXED_G1_SLOTS if kind == "G1" else FIXED_G1_SLOTS + order % 2
                holder = self.slot_holder.get(slot)
                if holder is not None:
                    self.fail(cycle, "slot", "fixed slot %d still holds %s (released in cycle %s) when %s takes it"
                              % (slot, row_name(holder), self.release_cycle.get(holder), row_name(row)))
            else:
                free = [s for s in range(COARSE_SLOTS) if s not in self.slot_holder and s not in taken]
                if free:
                    slot = free[0]
                else:
                    slot = COARSE_SLOTS + len([s for s in self.slot_of.values() if s >= COARSE_SLOTS])
                    live = ", ".join(row_name(holder) for _, holder in sorted(self.slot_holder.items()))
                    self.fail(cycle, "slot", "no free slot for %s, all seven hold rows: %s" % (row_name(row), live))
            taken.append(slot)
            self.slot_holder[slot] = row
            self.slot_of[row] = slot
            if kind == "G1":
                self.writer_slots.append((cycle + 1, slot))
        self.result.slot_peak = max(self.result.slot_peak, len(self.slot_holder))

    def free(self, cycle, reader, row):
        slot = self.found.get((reader, row), self.slot_of.get(row))
        if slot is None:
            self.fail(cycle, "slot", "%s releases %s, which has no slot" % (reader_name(reader), row_name(row)))
            return
        holder = self.slot_holder.get(slot)
        if holder is None:
            self.fail(cycle, "slot", "%s releases slot %d of %s, which is free" % (reader_name(reader), slot,
                                                                                   row_name(row)))
            return
        if holder != row:
            self.fail(cycle, "slot", "%s releases slot %d for %s, but it holds %s"
                      % (reader_name(reader), slot, row_name(row), row_name(holder)))
        del self.slot_holder[slot]

    def writer_slot(self, cycle):
        """Slot of the G1 row being written, as the writer's register holds it in this cycle."""
        slot = None
        for valid, value in reversed(self.writer_slots):
            if valid <= cycle:
                slot = value
                break
        return slot

    # Simulation

    def run(self):
        self.build()
        return self.simulate()

    def simulate(self):
        timeline = self.timeline
        for cycle in range(self.result.cycles + 1):
            self.step_level0(cycle)
            for reader, row in self.lookups.pop(cycle, []):
                self.lookup(cycle, reader, row)
            frame = cycle - timeline.ROUTE
            if frame in self.frames:
                self.route(frame, self.frames.pop(frame))
            self.step_coarse(cycle)

            # An allocation never sees a release of its own cycle
            entries = self.allocations.pop(cycle, None)
            if entries:
                self.allocate(cycle, entries)
            for reader, row in self.releases.pop(cycle, []):
                self.free(cycle, reader, row)

        for events in (self.level0_events, self.frames, self.pushes, self.reads_at, self.lookups,
                       self.allocations, self.releases):
            if events:
                self.fail(self.result.cycles, "model", "%d events left after the last cycle" % len(events))
        self.check_arrivals()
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
                          "but finds %s" % (macro, label[0] % label[1:], data[1], data[2], data[0], found))
            else:
                self.margin("level-0 read after write", cycle - stored[1])
                self.level0_last_read[key] = cycle
        for macro, labels in used.items():
            self.result.level0_accesses = max(self.result.level0_accesses, len(labels))
            if len(labels) > 1:
                self.fail(cycle, "level0-port", "level-0 macro %d gets %d accesses: %s"
                          % (macro, len(labels), ", ".join(label[0] % label[1:] for label in labels)))

    def slot_for(self, read, cycle):
        if read.row[1] == "G2":
            return None
        if read.live:
            return self.writer_slot(cycle)
        return self.found.get((read.reader, read.row))

    def route(self, frame, reads):
        """Place one frame's reads in phases: fixed for the interleave, first free for whole rows."""
        timeline = self.timeline
        alpha = self.frame_alpha.get(frame, 0)
        routed = frame + timeline.ROUTE
        located = []
        for read in reads:
            slot = self.slot_for(read, routed)
            if slot is None and read.row[1] != "G2":
                continue
            read.macro, read.address = self.locate(read.row, read.column, slot)
            located.append(read)

        busy = set()
        order = {"G1": 0, "R1": 1, "G2": 2}
        located.sort(key=lambda item: (order[item.lane[:2]], item.lane))
        for read in located:
            if self.options.map == "interleave":
                if read.lane.startswith("G1"):
                    lane = int(read.lane[-1])
                    phase = lane if lane < 4 else 2
                elif read.lane.startswith("R1"):
                    phase = (read.macro - alpha - 1) % 4
                else:
                    phase = G2_PHASE[(read.macro - alpha) % 4]
            else:
                free = [t for t in range(4) if (read.macro, t) not in busy]
                if free:
                    phase = free[0]
                else:
                    phase = 0
                    self.fail(routed, "coarse-port", "coarse macro %d is asked for more than four reads in the "
                              "frame (%s column %d finds no free phase)"
                              % (read.macro, row_name(read.row), read.column))
            busy.add((read.macro, phase))
            self.reads_at.setdefault(frame + timeline.PICK + phase, []).append(read)

    def step_coarse(self, cycle):
        reads = self.reads_at.pop(cycle, [])
        used = {}
        for read in reads:
            # The live lane takes the writer's slot in the cycle that routes it
            if read.live:
                read.macro, read.address = self.locate(read.row, read.column, self.writer_slot(cycle - 1))
            used.setdefault(read.macro, []).append(read)
            self.read_word(cycle, read)
            self.count_demand(cycle, read.macro)
            visible = cycle + self.timeline.DATA - self.timeline.PICK + 1
            self.arrivals.setdefault(read.register, []).append((visible, cycle, read))
        for macro, group in used.items():
            if len(group) > 1:
                self.fail(cycle, "coarse-port", "coarse macro %d is picked for %d reads in one cycle: %s"
                          % (macro, len(group), "; ".join("%s %s column %d" % (read.lane, row_name(read.row),
                                                                               read.column) for read in group)))
        peak = max((len(group) for group in used.values()), default=0)

        # A macro without a read commits its oldest entry, and a read that hits the buffer leaves it idle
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
                len(pushes), "; ".join("%s column %d" % (row_name(row), column) for row, column in pushes)))
        for row, column in pushes:
            kind = row[1]
            phase = self.phase(cycle)
            if phase not in PUSH_PHASES[kind]:
                self.fail(cycle, "write-port", "%s column %d is pushed in phase %d, which belongs to another "
                          "writer" % (row_name(row), column, phase))
            slot = None if kind == "G2" else self.slot_of.get(row)
            if slot is None and kind != "G2":
                self.fail(cycle, "slot", "%s column %d is pushed before the row has a slot"
                          % (row_name(row), column))
                continue
            macro, address = self.locate(row, column, slot)
            key = (macro, address)
            if key in self.last_read:
                self.margin("%s push behind read" % kind, cycle - self.last_read.pop(key))
            data = (row, column)
            self.written[data] = cycle
            self.count_demand(cycle, macro)
            buffer = self.buffers[macro]
            for entry_address, entry_data, _ in buffer:
                if entry_address == address:
                    self.fail(cycle, "buffer", "write buffer of coarse macro %d holds address %d twice when %s "
                              "column %d is pushed over %s column %d"
                              % (macro, address, row_name(row), column, row_name(entry_data[0]), entry_data[1]))
            buffer.append((address, data, cycle))
            self.record(cycle, "coarse", macro, "push", address, data)
            self.result.buffer_depth = max(self.result.buffer_depth, len(buffer))
            if len(buffer) > WRITE_BUFFER_DEPTH:
                self.fail(cycle, "buffer", "write buffer of coarse macro %d overflows with %d entries when %s "
                          "column %d is pushed" % (macro, len(buffer), row_name(row), column))

    def count_demand(self, cycle, macro):
        key = (macro, cycle // self.width)
        self.demand[key] = self.demand.get(key, 0) + 1

    def read_word(self, cycle, read):
        macro, address = read.macro, read.address

        # A push is seen from the next cycle, and the oldest matching entry answers
        found = None
        for entry_address, data, pushed in self.buffers[macro]:
            if entry_address == address and pushed < cycle:
                found = (data, pushed)
                break
        if found is None:
            found = self.memory.get((macro, address))
        self.record(cycle, "coarse", macro, "read", address, (read.row, read.column))
        expected = (read.row, read.column)
        if found is not None and found[0] == expected:
            self.margin("%s read after push" % read.row[1], cycle - found[1])
            self.last_read[(macro, address)] = cycle
            return
        pushed = self.written.get(expected)
        if found is None:
            what = "nothing written yet"
        else:
            what = "%s column %d" % (row_name(found[0][0]), found[0][1])
        if pushed is None or pushed >= cycle:
            later = self.scheduled.get(expected)
            if later is None:
                when = "which is never pushed"
            elif later == cycle:
                when = "in the cycle of its push"
            else:
                when = "%d cycle%s before its push" % (later - cycle, "s" if later - cycle > 1 else "")
            self.fail(cycle, "coarse-data", "%s reads %s column %d on coarse macro %d address %d %s, and finds %s"
                      % (read.lane, row_name(read.row), read.column, macro, address, when, what))
        else:
            self.fail(cycle, "coarse-data", "%s reads %s column %d on coarse macro %d address %d, pushed in "
                      "cycle %d, but finds %s written over it"
                      % (read.lane, row_name(read.row), read.column, macro, address, pushed, what))

    def check_arrivals(self):
        """Each read reaches its register before the reader uses it and stays until the last use."""
        for register, entries in self.arrivals.items():
            entries.sort(key=lambda entry: (entry[0], entry[1]))
            name = register[0] if register[0] != "G1 lane" else "G1"
            for index, (visible, picked, read) in enumerate(entries):
                first, last = read.need
                self.margin("%s data before use" % name, first - visible)
                if visible > first:
                    self.fail(picked, "arrival", "%s %s column %d for %s is held from cycle %d, after its use "
                              "in cycle %d" % (read.lane, row_name(read.row), read.column, reader_name(read.reader),
                                               visible, first))
                if index + 1 < len(entries):
                    following, _, other = entries[index + 1]
                    self.margin("%s data held" % name, following - 1 - last)
                    if following <= last:
                        self.fail(picked, "arrival", "%s %s column %d for %s is replaced in cycle %d by %s column "
                                  "%d, before its last use in cycle %d"
                                  % (read.lane, row_name(read.row), read.column, reader_name(read.reader),
                                     following, row_name(other.row), other.column, last))


def run_check(width, heights, gaps=(0,), constants=None, options=None, trace=None, timeline=None):
    return BankCheck(width, heights, gaps, constants, options, trace, timeline).run()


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
    parser.add_argument("--r1-release", choices=["start", "end"], default="end")
    parser.add_argument("--package", default=str(PACKAGE), help="package to take schedule constants from")
    parser.add_argument("--set", nargs="+", metavar="NAME=VALUE", help="override a schedule constant")
    parser.add_argument("--margins", action="store_true", help="also print the least margins")
    parser.add_argument("--trace", metavar="FILE", help="write every access of the first width")
    arguments = parser.parse_args(argv)

    constants = constants_from(arguments)
    options = Options(arguments.map, arguments.slots, arguments.r1_release)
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
