#!/usr/bin/env python3
"""Revision R's model with retain at 0 against revision B's model on the released cases."""

import argparse
import importlib.util
import pathlib
import sys

import numpy as np

MAGIC = 0xB7A50001
PLANES = 4
SHOWN = 5


def load_model(folder, name):
    spec = importlib.util.spec_from_file_location(name, pathlib.Path(folder) / "bnr_model.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_words(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def compose(model, sets, black, bilateral, coring):
    settings = model.Settings(segments=sets[coring].segments)
    settings.black = list(sets[black].black)
    settings.range_shift = list(sets[bilateral].range_shift)
    settings.range_table = [list(row) for row in sets[bilateral].range_table]
    for name in ("gain", "breakpoint", "base", "slope", "retain"):
        if hasattr(sets[coring], name):
            value = getattr(sets[coring], name)
            setattr(settings, name, [list(row) if isinstance(row, list) else row for row in value])
    return settings


def check_case(folder, released, revised, retain):
    params = read_words(folder / "params.hex")
    if params[0] != MAGIC:
        raise SystemExit(f"{folder}: params.hex has no case header")
    segments, ring_length, width, height, images, sets, combos = params[1:8]
    quads = width * height
    if ring_length != released.ring_length(segments):
        raise SystemExit(f"{folder}: ring of {ring_length} bits is not revision B's map")
    retain_bits = revised.ring_length(segments) - ring_length
    if retain_bits != 4 * PLANES:
        raise SystemExit(f"{folder}: revision R's map is {retain_bits} bits longer, expected {4 * PLANES}")

    inputs = read_words(folder / "input.hex")[:images * quads]
    expected = read_words(folder / "expected.hex")[:combos * quads]
    keys = read_words(folder / "combos.hex")[:combos]
    ring = read_words(folder / "ring.hex")[:sets * ring_length]
    if len(inputs) != images * quads or len(expected) != combos * quads or len(ring) != sets * ring_length:
        raise SystemExit(f"{folder}: case files shorter than params.hex states")

    # The released image with retain fields appended
    extra = [(retain >> bit) & 1 for bit in range(4)] * PLANES
    released_sets = []
    revised_sets = []
    for index in range(sets):
        bits = ring[index * ring_length:(index + 1) * ring_length]
        released_sets.append(released.settings_from_bits(bits, segments))
        revised_sets.append(revised.settings_from_bits(bits + extra, segments))

    differ_revised = 0
    differ_released = 0
    for combo, key in enumerate(keys):
        image = key >> 12
        black, bilateral, coring = (key >> 8) & 15, (key >> 4) & 15, key & 15
        stripe = np.array([released.unpack_quad(value) for value in inputs[image * quads:(image + 1) * quads]])
        stripe = stripe.reshape(height, width, PLANES)
        held = expected[combo * quads:(combo + 1) * quads]
        released_out = released.process_stripe(stripe, compose(released, released_sets, black, bilateral, coring))
        revised_out = revised.process_stripe(stripe, compose(revised, revised_sets, black, bilateral, coring))
        released_quads = [released.pack_quad(q) for q in released_out.reshape(-1, PLANES)]
        revised_quads = [revised.pack_quad(q) for q in revised_out.reshape(-1, PLANES)]
        for index in range(quads):
            if released_quads[index] != held[index]:
                differ_released += 1
            if revised_quads[index] != held[index]:
                differ_revised += 1
                if differ_revised <= SHOWN:
                    print(f"{folder.name}: image {image} settings {key & 0xFFF:03x} row {index // width} "
                          f"column {index % width}: revision R gives {revised_quads[index]:012x}, "
                          f"the case holds {held[index]:012x}")
    print(f"{folder.name}: {combos} stripes of {quads} quads, {differ_revised} differ with revision R's model "
          f"at retain {retain}, {differ_released} with revision B's")
    return differ_revised, differ_released, combos * quads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=pathlib.Path, default=pathlib.Path("tests/cases"))
    parser.add_argument("--released-model", type=pathlib.Path, default=pathlib.Path("model"))
    parser.add_argument("--model", type=pathlib.Path, required=True, help="folder of revision R's model")
    parser.add_argument("--retain", type=int, default=0, help="retain of every plane and set, 0 to 15")
    arguments = parser.parse_args()

    released = load_model(arguments.released_model, "released_model")
    revised = load_model(arguments.model, "revised_model")
    folders = sorted(path.parent for path in arguments.cases.glob("*/params.hex"))
    if not folders:
        raise SystemExit(f"no cases in {arguments.cases}")

    differ_revised = 0
    differ_released = 0
    compared = 0
    for folder in folders:
        revised_count, released_count, quads = check_case(folder, released, revised, arguments.retain)
        differ_revised += revised_count
        differ_released += released_count
        compared += quads
    print(f"model check: {len(folders)} cases, {compared} quads, {differ_revised} differ with revision R's "
          f"model at retain {arguments.retain}, {differ_released} with revision B's")
    if differ_released:
        print("model check: revision B's model no longer gives the released cases")
    sys.exit(1 if differ_revised or differ_released else 0)


if __name__ == "__main__":
    main()
