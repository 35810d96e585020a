#!/usr/bin/env python3
"""Supply taps, power and IR drop per rail of the top and the partition, as reStructuredText."""

import argparse
import csv
import json
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def read_toml(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def read_sources(path):
    sources = read_toml(path).get("power", {}).get("sources", {})
    for rail in RAILS:
        points = sources.get(rail)
        if not points or any(len(point) != 3 for point in points):
            raise InputError(f"{path}: no [power] sources.{rail} as [layer, x, y] points")
    return {rail: [(layer, float(x), float(y)) for layer, x, y in sources[rail]] for rail in RAILS}


# Current of each tap
# The solver holds every node inside a source's feed square at the supply, so the current that
# enters there is the sum over the segments that leave those nodes. A rail's source node is its
# extreme of potential, so no current flows into it from elsewhere.
def tap_currents(path, taps, half_side):
    inside = [set() for _ in taps]
    segments = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise InputError(f"{path}:{number}: {len(row)} fields")
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except ValueError as error:
                raise InputError(f"{path}:{number}: {error}") from None
            hits = []
            for node in (first, second):
                for index, (layer, x, y) in enumerate(taps):
                    if node[0] == layer and abs(node[1] - x) <= half_side and abs(node[2] - y) <= half_side:
                        inside[index].add(node)
                        hits.append(index)
            if hits:
                segments.append((first, second, current))
    currents = [0.0] * len(taps)
    for first, second, current in segments:
        for index, nodes in enumerate(inside):
            if (first in nodes) != (second in nodes):
                currents[index] += current
    for index, nodes in enumerate(inside):
        if not nodes:
            raise InputError(f"{path}: no node of the grid lies at tap {taps[index]}")
    return currents


# Sign-off figures
def read_report(path):
    with open(path) as stream:
        report = json.load(stream)
    try:
        power_mw = float(report["figures"]["power_mw"])
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no power_mw figure or ir items") from None
    drops = {}
    for item in items:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        figures = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", item.get("text", ""))
        if not figures:
            raise InputError(f"{path}: unparsed ir item {item}")
        drops[match.group(1)] = {
            "pct": float(figures.group(1)),
            "limit_pct": float(figures.group(2)),
            "mv": float(figures.group(3)),
            "where": figures.group(4),
        }
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise InputError(f"{path}: no ir drop of {', '.join(missing)}")
    return {"name": report.get("name"), "verdict": report.get("verdict"), "power_mw": power_mw, "drops": drops}


def edge_of(x, y):
    return "south" if y < x else "west"


def table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, with [power] sources")
    parser.add_argument("--ir-dir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--feed-half-side", type=float, default=6.0,
                        help="half side of the square that sign-off feeds around each source, um")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--block-limit-pct", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = read_sources(args.config)
    top = read_report(args.top_report)
    partition = read_report(args.partition_report)
    supply_ma = top["power_mw"] / args.volts

    lines = [
        f".. Generated by scripts/supply_taps.py from {args.config}, {args.ir_dir}/{{VDD,VSS}}.current.csv,",
        f"   {args.top_report} and {args.partition_report}. Edit the script, not this file.",
        "",
    ]

    # Taps
    tap_rows = []
    totals = {}
    for rail in RAILS:
        taps = sources[rail]
        currents = [amps * 1000 for amps in tap_currents(f"{args.ir_dir}/{rail}.current.csv", taps,
                                                         args.feed_half_side)]
        totals[rail] = sum(currents)
        if abs(totals[rail] - supply_ma) > 0.02 * supply_ma:
            raise InputError(f"{rail}: the taps carry {totals[rail]:.1f} mA, but {top['power_mw']:.1f} mW "
                             f"at {args.volts} V is {supply_ma:.1f} mA")
        order = sorted(range(len(taps)), key=lambda k: (edge_of(taps[k][1], taps[k][2]) != "south",
                                                        max(taps[k][1], taps[k][2])))
        for number, index in enumerate(order, start=1):
            layer, x, y = taps[index]
            tap_rows.append([rail, str(number), edge_of(x, y), f"{x:.2f}, {y:.2f}", layer,
                             f"{currents[index]:.1f}", f"{100 * currents[index] / totals[rail]:.0f}"])
    lines += ["Supply taps", "^^^^^^^^^^^", ""]
    lines += [f"Each rail is fed at six points on TopMetal2 (centres in um). The currents are those of the "
              f"top's sign-off IR analysis at BIST power ({top['power_mw']:.1f} mW, "
              f"{supply_ma:.1f} mA a rail at {args.volts:.2f} V), summed over the grid segments that leave "
              f"each {2 * args.feed_half_side:.0f} um feed square. The six taps of VDD carry "
              f"{totals['VDD']:.1f} mA together and those of VSS {totals['VSS']:.1f} mA.", ""]
    lines += table(["Rail", "Tap", "Edge", "Centre (x, y)", "Layer", "Current (mA)", "Share (%)"],
                   tap_rows, [8, 6, 10, 22, 14, 14, 12])

    # Power
    partitions_mw = args.partitions * partition["power_mw"]
    lines += ["Power at BIST", "^^^^^^^^^^^^^", ""]
    lines += table(["Level", "Power (mW)", "Current a rail (mA)"], [
        ["``dfr_carrier``, one partition", f"{partition['power_mw']:.2f}",
         f"{partition['power_mw'] / args.volts:.1f}"],
        ["``dfr_top``, whole block", f"{top['power_mw']:.2f}", f"{supply_ma:.1f}"],
        [f"of which the {args.partitions} partitions", f"{partitions_mw:.2f}", f"{partitions_mw / args.volts:.1f}"],
    ], [40, 20, 20])

    # IR drop
    lines += ["Static IR drop", "^^^^^^^^^^^^^^", ""]
    lines += [f"Drops at BIST power, from each level's sign-off with ideal supplies at its own feed points "
              f"(the top's taps, the partition's TopMetal1 pins). A level's limit is "
              f"{top['drops']['VDD']['limit_pct']:g}% of the supply at BIST power.", ""]
    rows = []
    for label, level in (("``dfr_top``", top), ("``dfr_carrier``", partition)):
        rows.append([label] + [f"{level['drops'][rail]['pct']:.4f} ({level['drops'][rail]['mv']:.2f} mV)"
                               for rail in RAILS] + [f"{level['drops']['VDD']['limit_pct']:g}"])
    block = {rail: args.scale * (top["drops"][rail]["pct"] + partition["drops"][rail]["pct"]) for rail in RAILS}
    worst = max(RAILS, key=lambda rail: block[rail])
    rows.append([f"whole block at {args.scale:g} x BIST power, levels added"]
                + [f"{block[rail]:.4f} ({block[rail] * args.volts * 10:.2f} mV)" for rail in RAILS]
                + [f"{args.block_limit_pct:g}"])
    lines += table(["Level", "VDD drop (%)", "VSS drop (%)", "Limit (%)"], rows, [34, 22, 22, 10])
    verdict = "within" if block[worst] < args.block_limit_pct else "over"
    lines += [f"The worst rail of the whole block is {worst}, at {block[worst]:.3f}% of the supply at "
              f"{args.scale:g} times BIST power, {verdict} the {args.block_limit_pct:g}% limit. Static drop "
              f"is linear in current, so the two levels' drops are added and scaled.", ""]

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"supply_taps: VDD taps {totals['VDD']:.1f} mA, VSS taps {totals['VSS']:.1f} mA, "
          f"worst rail {worst} {block[worst]:.3f}% at {args.scale:g} x BIST power")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"supply_taps: error: {error}", file=sys.stderr)
        sys.exit(1)
