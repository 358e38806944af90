"""Stream timing: which input samples the schedule takes, which freeze it, and when each quad leaves."""

import re
from dataclasses import dataclass
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bnr_pkg.sv"

# Periods from a stripe's last row to the end of its drain: output rows H - 10 .. H - 1 and the
# tail of the last one
DRAIN_PERIODS = 11
LATENCY_ROWS = 10

# Coring pipeline and the output register's sample, after the coring stage
OUTPUT_STAGES = 9


def package_value(name, path=PACKAGE):
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, Path(path).read_text())
    if not match:
        raise ValueError(f"{name} is not in {path}")
    return int(match.group(1))


@dataclass(frozen=True)
class Sample:
    valid: bool = False
    sos: bool = False
    eos: bool = False


@dataclass
class Timing:
    accepted: list     # (sample, stripe, quad) of every quad the schedule takes
    advancing: list    # True where the sample lets the schedule advance at the next edge
    outputs: list      # (sample, stripe, quad) of the edge that samples each quad at the output
    ignored: int       # beats with in_valid at 1 that no stripe takes


def stream_timing(samples, width, hold=None, e1_delay=None):
    """Samples are those of the input register, one per cycle; every stripe is width quads wide."""
    hold = package_value("GAP_HOLD") if hold is None else hold
    e1_delay = package_value("E1_DELAY") if e1_delay is None else e1_delay
    latency = LATENCY_ROWS * width + e1_delay + OUTPUT_STAGES

    receiving = False
    quad = 0
    stripe = -1
    since_end = None
    held = 0
    accepted = []
    advancing = []
    ignored = 0

    for index, sample in enumerate(samples):
        taken = False
        in_flight = since_end is not None and since_end < DRAIN_PERIODS * width

        # Receiving: a beat is the next quad, a missing beat freezes
        if receiving:
            advance = sample.valid
            if sample.valid:
                taken = True
                accepted.append((index, stripe, quad))
                if sample.eos and quad % width == width - 1:
                    receiving = False
                    since_end = 0
                    held = 0
                quad += 1

        # Between stripes: a start when idle or on a period boundary of the drain, which
        # stands at its first boundary during the hold
        else:
            boundary = not in_flight or since_end % width == 0
            if sample.valid and sample.sos and boundary:
                taken = True
                receiving = True
                stripe += 1
                quad = 1
                accepted.append((index, stripe, 0))
                advance = True
            elif in_flight and since_end == 0 and held < hold:
                held += 1
                advance = False
            else:
                advance = True
            if in_flight and advance and not taken:
                since_end += 1
            if since_end is not None and since_end >= DRAIN_PERIODS * width:
                since_end = None

        if sample.valid and not taken:
            ignored += 1
        advancing.append(advance)

    # A quad leaves once latency - 1 samples from its own have advanced the schedule
    order = [index for index, advance in enumerate(advancing) if advance]
    position = {index: count for count, index in enumerate(order)}
    outputs = []
    for index, number, quad in accepted:
        last = position[index] + latency - 2
        if last < len(order):
            outputs.append((order[last] + 2, number, quad))
    return Timing(accepted, advancing, outputs, ignored)


def stripe_samples(width, height):
    samples = []
    for quad in range(width * height):
        samples.append(Sample(valid=True, sos=quad == 0, eos=quad == width * height - 1))
    return samples


def idle_samples(count):
    return [Sample() for _ in range(count)]
