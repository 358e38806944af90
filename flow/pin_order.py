#!/usr/bin/env python3
"""Writes the pin order table of the block from its DEF."""

import argparse
import pathlib
import re
import sys
import textwrap

EDGES = ("west", "south", "east", "north")

# Orientation of a placed pin applied to a shape point, as LEF and DEF define them
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def statements(text):
    """DEF text as a list of statements, each a list of tokens, comments removed."""
    text = re.sub(r"#[^\n]*", "", text)
    tokens = re.findall(r'"[^"]*"|\(|\)|;|[^\s();]+', text)
    found = []
    current = []
    for token in tokens:
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
    return found


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(tokens[at:at + 4])}'")
    return int(tokens[at + 1]), int(tokens[at + 2]), at + 4


def read_pin(tokens):
    """Name, direction, use, and each port's shapes as (layer, box) and its placement."""
    if tokens[0] != "-":
        raise DefError(f"a pin statement starts with '{tokens[0]}'")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    at = 2
    while at < len(tokens):
        word = tokens[at]
        if word != "+":
            raise DefError(f"pin {pin['name']}: unexpected '{word}'")
        key = tokens[at + 1]
        at += 2
        if key == "NET":
            at += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin["direction"] = tokens[at]
            at += 1
        elif key == "USE":
            pin["use"] = tokens[at]
            at += 1
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[at]
            at += 1
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            points = []
            while at < len(tokens) and tokens[at] == "(":
                x, y, at = point(tokens, at)
                points.append((x, y))
            if key == "LAYER" and len(points) != 2:
                raise DefError(f"pin {pin['name']}: a LAYER shape needs two points")
            if not points:
                raise DefError(f"pin {pin['name']}: a POLYGON without points")
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x, y, at = point(tokens, at)
            orientation = tokens[at]
            at += 1
            if orientation not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: unknown orientation '{orientation}'")
            port["place"] = (x, y, orientation)
        elif key == "VIA":
            raise DefError(f"pin {pin['name']}: a VIA in a pin port is not read")
        else:
            # Keys that do not bear on the place: ANTENNA*, NETEXPR, SUPPLYSENSITIVITY and the like
            while at < len(tokens) and tokens[at] != "+":
                at += 1
    return pin


def read_def(path):
    """Design, units, die and pins. Only the header and the PINS section are tokenised, since a
    routed DEF runs to hundreds of megabytes."""
    design = None
    units = None
    die = None
    expected = None
    pin_text = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if in_pins:
                if re.match(r"END\s+PINS\b", line):
                    in_pins = False
                else:
                    pin_text.append(line)
                continue
            match = re.match(r"(DESIGN|UNITS\s+DISTANCE\s+MICRONS|DIEAREA|PINS)\s+(.*?)\s*;", line)
            if not match:
                continue
            key, value = match.group(1), match.group(2)
            if key == "DESIGN":
                design = value
            elif key.startswith("UNITS"):
                units = int(value)
            elif key == "DIEAREA":
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", value)
                if len(corners) != 2:
                    raise DefError("the die area is not a rectangle of two corners")
                xs = [int(c[0]) for c in corners]
                ys = [int(c[1]) for c in corners]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "PINS":
                if expected is not None:
                    raise DefError("more than one PINS section")
                expected = int(value)
                in_pins = True
    if design is None or units is None or die is None:
        raise DefError("no DESIGN, UNITS DISTANCE MICRONS or DIEAREA statement")
    if expected is None:
        raise DefError("no PINS section")
    if in_pins:
        raise DefError("the PINS section has no END PINS")
    pins = [read_pin(tokens) for tokens in statements("\n".join(pin_text)) if tokens]
    if len(pins) != expected:
        raise DefError(f"the PINS section announces {expected} pins and holds {len(pins)}")
    return design, units, die, pins


def placed_shapes(pin):
    """Every shape of the pin in die coordinates, as (layer, box)."""
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError(f"pin {pin['name']} is not placed")
        x0, y0, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            a = turn(x1, y1)
            b = turn(x2, y2)
            shapes.append((layer, (x0 + min(a[0], b[0]), y0 + min(a[1], b[1]),
                                   x0 + max(a[0], b[0]), y0 + max(a[1], b[1]))))
    if not shapes:
        raise DefError(f"pin {pin['name']} has no shape")
    return shapes


def edge_of(pin, die, units):
    """Edge, layer and centre of a signal pin whose shapes all touch one edge of the die."""
    shapes = placed_shapes(pin)
    found = set()
    for layer, (x1, y1, x2, y2) in shapes:
        hits = (x1 <= die[0], y1 <= die[1], x2 >= die[2], y2 >= die[3])
        touches = [edge for edge, hit in zip(EDGES, hits) if hit]
        if len(touches) != 1:
            box = ", ".join(f"{value / units:.2f}" for value in (x1, y1, x2, y2))
            raise DefError(f"pin {pin['name']}: shape on {layer} at ({box}) um touches "
                           f"{'no' if not touches else 'more than one'} edge of the die")
        found.add((touches[0], layer, (x1 + x2) / 2, (y1 + y2) / 2))
    if len({(edge, layer) for edge, layer, _, _ in found}) != 1 or len(found) != 1:
        raise DefError(f"pin {pin['name']} has shapes on more than one edge, layer or place")
    return found.pop()


def supply_straps(pin, units):
    """Layer, direction, count, first and last centre, pitch, width and extent of a supply pin's straps."""
    shapes = placed_shapes(pin)
    layers = {layer for layer, _ in shapes}
    if len(layers) != 1:
        raise DefError(f"supply pin {pin['name']} has shapes on {len(layers)} layers")
    boxes = [box for _, box in shapes]
    horizontal = all(x2 - x1 > y2 - y1 for x1, y1, x2, y2 in boxes)
    vertical = all(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in boxes)
    if not (horizontal or vertical):
        raise DefError(f"supply pin {pin['name']} mixes horizontal and vertical shapes")
    if horizontal:
        centres = sorted((y1 + y2) / 2 for x1, y1, x2, y2 in boxes)
        widths = {y2 - y1 for x1, y1, x2, y2 in boxes}
        extent = (min(b[0] for b in boxes), max(b[2] for b in boxes))
    else:
        centres = sorted((x1 + x2) / 2 for x1, y1, x2, y2 in boxes)
        widths = {x2 - x1 for x1, y1, x2, y2 in boxes}
        extent = (min(b[1] for b in boxes), max(b[3] for b in boxes))
    steps = {round(b - a) for a, b in zip(centres, centres[1:])}
    if len(steps) > 1 or len(widths) != 1:
        raise DefError(f"supply pin {pin['name']}: straps of uneven pitch or width")
    return {
        "layer": layers.pop(),
        "direction": "horizontal" if horizontal else "vertical",
        "count": len(centres),
        "first": centres[0] / units,
        "last": centres[-1] / units,
        "pitch": steps.pop() / units if steps else 0.0,
        "width": widths.pop() / units,
        "extent": (extent[0] / units, extent[1] / units),
    }


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def list_table(lines, title, header, rows):
    lines.append(f".. list-table:: {title}")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")


def write_table(design, units, die, pins, source, out, title="Serrana-BNR pin order"):
    signal = []
    supply = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supply.append((pin, supply_straps(pin, units)))
        else:
            edge, layer, x, y = edge_of(pin, die, units)
            # Along west and east from south to north, along south and north from west to east
            along = y if edge in ("west", "east") else x
            signal.append({"name": pin["name"], "direction": pin["direction"].lower(), "edge": edge,
                           "layer": layer, "x": x / units, "y": y / units, "along": along / units})

    counts = {edge: 0 for edge in EDGES}
    rows = []
    for edge in EDGES:
        on_edge = sorted((p for p in signal if p["edge"] == edge),
                         key=lambda p: (p["along"], bus_key(p["name"])))
        for order, p in enumerate(on_edge, 1):
            if order > 1 and p["along"] == on_edge[order - 2]["along"]:
                raise DefError(f"pins {on_edge[order - 2]['name']} and {p['name']} share one place "
                               f"on the {edge} edge")
            rows.append([f"``{p['name']}``", p["direction"], edge, p["layer"],
                         f"{p['x']:.2f}", f"{p['y']:.2f}", str(order)])
        counts[edge] = len(on_edge)

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [
        f".. generated by flow/pin_order.py from {source}; do not edit",
        "",
        title,
        "=" * len(title),
        "",
    ]
    lines += textwrap.wrap(
        f"The pins of {design} as placed in its DEF. The die is {width:.2f} x {height:.2f} um, "
        "and positions are the centres of the pin shapes in um from its south-west corner. The order "
        "counts from 1 along each edge, from south to north on the west and east edges and from west to "
        "east on the south and north edges.", 80)
    lines.append("")
    list_table(lines, "Signal pins by edge", ["edge", "pins"],
               [[edge, str(counts[edge])] for edge in EDGES] + [["all", str(len(signal))]])
    list_table(lines, "Signal pins", ["pin", "direction", "edge", "layer", "x (um)", "y (um)", "order"], rows)
    supply_rows = []
    for pin, straps in sorted(supply, key=lambda item: item[0]["name"]):
        supply_rows.append([f"``{pin['name']}``", pin["use"].lower(), straps["layer"], straps["direction"],
                            str(straps["count"]), f"{straps['first']:.2f} to {straps['last']:.2f}",
                            f"{straps['pitch']:.2f}", f"{straps['width']:.2f}",
                            f"{straps['extent'][0]:.2f} to {straps['extent'][1]:.2f}"])
    lines += textwrap.wrap("The supply pins are straps across the core, not edge pins. A horizontal "
                           "strap's centre is its y and its extent runs in x, a vertical strap the other "
                           "way round.", 80)
    lines.append("")
    list_table(lines, "Supply pins",
               ["pin", "use", "layer", "direction", "straps", "centres (um)", "pitch (um)", "width (um)",
                "extent (um)"], supply_rows)
    pathlib.Path(out).write_text("\n".join(lines).rstrip("\n") + "\n")
    return counts, len(signal), len(supply)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the block with its pins placed")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--source", default=None, help="what the first line names as the DEF")
    parser.add_argument("--title", default="Serrana-BNR pin order", help="the table's title")
    arguments = parser.parse_args()

    try:
        design, units, die, pins = read_def(arguments.def_file)
        source = arguments.source or pathlib.Path(arguments.def_file).name
        counts, signal, supply = write_table(design, units, die, pins, source, arguments.out,
                                              arguments.title)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"pin order: {arguments.def_file}: {error}", file=sys.stderr)
        return 1
    summary = ", ".join(f"{edge} {counts[edge]}" for edge in EDGES)
    print(f"pin order: {signal} signal pins ({summary}), {supply} supply pins, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
