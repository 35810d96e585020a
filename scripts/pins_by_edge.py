#!/usr/bin/env python3
"""Pins of a block by die edge, from its DEF, as reStructuredText tables."""

import argparse
import hashlib
import re
import sys
from collections import OrderedDict

EDGE_ORDER = ["south", "west", "notch, vertical edge", "notch, horizontal edge", "east", "north"]


class DefError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


# DEF header and PINS section
def read_def(path):
    units = None
    die = None
    pins = []
    declared = None
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = points(text)
            elif text.startswith("PINS "):
                declared = int(text.split()[1])
                pins = read_pins(lines)
                break
    if units is None or die is None or declared is None:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} were read")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return units, die, pins


def read_pins(lines):
    pins = []
    record = ""
    for line in lines:
        text = line.strip()
        if text == "END PINS":
            if record:
                raise DefError(f"unterminated pin record: {record[:80]}")
            return pins
        record = f"{record} {text}".strip()
        if record.endswith(";"):
            pins.append(parse_pin(record))
            record = ""
    raise DefError("no END PINS")


def parse_pin(record):
    head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
    if not head:
        raise DefError(f"unparsed pin record: {record[:80]}")
    name = head.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
    use = re.search(r"\+\s+USE\s+(\w+)", record)
    placement = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
    shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", record)
    if not direction or not placement or not shapes:
        raise DefError(f"pin {name}: no direction, placement or shape")
    origin = (int(placement.group(2)), int(placement.group(3)))
    orient = placement.group(4)
    if orient != "N":
        raise DefError(f"pin {name}: orientation {orient} is not handled")
    boxes = []
    for layer, corners in shapes:
        (x0, y0), (x1, y1) = points(corners)
        boxes.append((layer, origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1))
    return {
        "name": name,
        "direction": direction.group(1),
        "use": use.group(1) if use else "SIGNAL",
        "boxes": boxes,
    }


# Die edges
def die_edges(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    edges = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 == x1:
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch, vertical edge"
        elif y0 == y1:
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch, horizontal edge"
        else:
            raise DefError("the die outline is not rectilinear")
        edges.append((name, (x0, y0), (x1, y1)))
    return edges


def distance_to_edge(x, y, edge):
    _, (x0, y0), (x1, y1) = edge
    if x0 == x1:
        low, high = sorted((y0, y1))
        return abs(x - x0) + max(0, low - y, y - high)
    low, high = sorted((x0, x1))
    return abs(y - y0) + max(0, low - x, x - high)


def edge_of(x, y, edges, tolerance):
    best = min(edges, key=lambda edge: distance_to_edge(x, y, edge))
    if distance_to_edge(x, y, best) > tolerance:
        raise DefError(f"pin centre ({x}, {y}) lies on no edge")
    return best[0]


# Bus grouping
def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def groups_along(rows):
    groups = []
    for row in rows:
        bus, index = bus_of(row["name"])
        if groups and groups[-1]["bus"] == bus and index is not None:
            groups[-1]["rows"].append(row)
        else:
            groups.append({"bus": bus, "rows": [row]})
    return groups


def microns(value, units):
    return f"{value / units:.2f}"


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def range_name(group):
    names = [row["name"] for row in group["rows"]]
    if len(names) == 1:
        return f"``{names[0]}``"
    indices = [bus_of(name)[1] for name in names]
    return f"``{group['bus']}[{indices[0]}..{indices[-1]}]``"


def span(group, units):
    first = group["rows"][0]
    last = group["rows"][-1]
    start = f"{microns(first['x'], units)}, {microns(first['y'], units)}"
    if first is last:
        return start, ""
    end = f"{microns(last['x'], units)}, {microns(last['y'], units)}"
    return f"{start} to {end}", ""


def pitch_of(group, units):
    rows = group["rows"]
    if len(rows) < 2:
        return ""
    steps = {round(abs(b["x"] - a["x"]) + abs(b["y"] - a["y"])) for a, b in zip(rows, rows[1:])}
    if len(steps) == 1:
        return microns(steps.pop(), units)
    return f"{microns(min(steps), units)} to {microns(max(steps), units)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source-name", help="DEF path as written in the header (default: --def)")
    parser.add_argument("--out", required=True, help="every pin, by edge")
    parser.add_argument("--summary", required=True, help="pin groups by edge, for the integration notes")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    edges = die_edges(die)
    digest = sha256(args.def_file)
    source = args.source_name or args.def_file

    # Signal pins by edge, in order along the edge
    by_edge = OrderedDict((name, []) for name in EDGE_ORDER)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["boxes"]) != 1:
            raise DefError(f"pin {pin['name']}: {len(pin['boxes'])} shapes, one expected")
        layer, x0, y0, x1, y1 = pin["boxes"][0]
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        edge = edge_of(x, y, edges, units * 2)
        by_edge[edge].append({"name": pin["name"], "direction": pin["direction"].lower(),
                              "layer": layer, "x": x, "y": y, "size": (x1 - x0, y1 - y0)})
    for edge, rows in by_edge.items():
        vertical = edge in ("west", "east", "notch, vertical edge")
        rows.sort(key=lambda row: row["y"] if vertical else row["x"])

    signal_count = sum(len(rows) for rows in by_edge.values())
    outline = ", ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in die)
    banner = [
        f".. Generated by scripts/pins_by_edge.py from {source}",
        f"   (sha256 {digest}). Edit the script, not this file.",
        "",
    ]
    provenance = (f"This list is generated by ``scripts/pins_by_edge.py`` from ``{source}`` "
                  f"(sha256 ``{digest[:16]}``). Coordinates are pin centres in um, from the die's "
                  "lower-left corner.")

    # Summary
    summary = banner + [provenance, ""]
    summary_rows = []
    for edge, rows in by_edge.items():
        for group in groups_along(rows):
            layers = sorted({row["layer"] for row in group["rows"]})
            where, _ = span(group, units)
            summary_rows.append([edge, range_name(group), str(len(group["rows"])),
                                 ", ".join(layers), where, pitch_of(group, units)])
    summary += table(["Edge", "Ports", "Pins", "Layers", "Centres (x, y)", "Pitch"],
                     summary_rows, [16, 22, 6, 14, 30, 8])

    # Every pin
    full = banner + [
        "Pins of dfr_top",
        "===============",
        "",
        provenance,
        "",
        f"The die is the polygon {outline}. It has {signal_count} signal pins and the two supply "
        "nets, whose pins are the ends of the grid's straps at the die edge.",
        "",
    ]
    for edge, rows in by_edge.items():
        if not rows:
            continue
        title = edge[0].upper() + edge[1:]
        full += [title, "-" * len(title), ""]
        full += table(["Pin", "Dir", "x", "y", "Layer"],
                      [[f"``{row['name']}``", row["direction"], microns(row["x"], units),
                        microns(row["y"], units), row["layer"]] for row in rows],
                      [40, 10, 14, 14, 14])

    full += ["Supply", "------", ""]
    supply_rows = []
    for pin in supplies:
        counts = OrderedDict()
        for layer, *_ in pin["boxes"]:
            counts[layer] = counts.get(layer, 0) + 1
        supply_rows.append([f"``{pin['name']}``", pin["use"].lower(),
                            ", ".join(f"{count} on {layer}" for layer, count in counts.items())])
    full += table(["Net", "Use", "Pin shapes"], supply_rows, [14, 14, 60])

    for path, lines in ((args.out, full), (args.summary, summary)):
        with open(path, "w") as stream:
            stream.write("\n".join(lines).rstrip() + "\n")
    print(f"pins_by_edge: {signal_count} signal pins, {len(supplies)} supply nets, "
          + ", ".join(f"{edge} {len(rows)}" for edge, rows in by_edge.items() if rows))


if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError, ValueError) as error:
        print(f"pins_by_edge: error: {error}", file=sys.stderr)
        sys.exit(1)
