"""Windowed density of the merged GDS over the placed partitions, on the grid of the kit's deck."""

import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PARTITION_CELL = "dfr_carrier"
CHIP_BOUNDARY = (189, 0)

# The deck steps its windows by half their size and flags a window on a range test with this slack.
STEP_FRACTION = 0.5
SLACK = 1e-10

KIT_RULES = ("ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json",
             "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")


class Material:
    def __init__(self, name, joined, less, window_key, rules):
        self.name = name
        self.joined = joined
        self.less = less
        self.window_key = window_key
        self.rules = rules


# Materials as the deck derives them
MATERIALS = [Material("Activ", [(1, 0), (1, 22), (1, 20)], [], "AFil_g_w",
                      [("AFil.g2", "min", "AFil_g2"), ("AFil.g3", "max", "AFil_g3")])]
for number, layer in enumerate((8, 10, 30, 50, 67), start=1):
    MATERIALS.append(Material(f"Metal{number}", [(layer, 0), (layer, 22)], [(layer, 24)], "MFil_h_w",
                              [(f"M{number}Fil.h", "min", "MFil_h"), (f"M{number}Fil.k", "max", "MFil_k")]))
TOPMETAL2 = Material("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], "MFil_h_w", [])
GLOBAL_ONLY = ("GatPoly", "TopMetal1", "TopMetal2")

MARKER_FIELDS = ("window_bbox_um", "window_area_um2", "layer_area_um2", "ratio_percent")
# The marker database prints areas and ratios with three decimals.
PRINTED = 0.0015

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def percent(value):
    return f"{100 * value:.3f}%"


def um(box, dbu):
    return f"({box.left * dbu:.3f},{box.bottom * dbu:.3f})-({box.right * dbu:.3f},{box.top * dbu:.3f})"


class Collect(db.TileOutputReceiver):
    def __init__(self):
        self.cells = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.cells[(ix, iy)] = (tile, value)


def kit_rules():
    root = os.environ.get("PDK_ROOT", "")
    rules = {}
    for name in KIT_RULES:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            fail(f"input: the kit's rule values {path} do not exist (is PDK_ROOT set?)")
            return None
        with open(path) as handle:
            rules.update(json.load(handle)["drc_rules"])
    return rules


def read_log(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if "density table completed" not in text:
        fail(f"input: {path} is not the log of a finished density run")
        return None, {}
    total = re.search(r"Total Area\s*=\s*([\d.]+)", text)
    figures = {}
    for name, value, limits in re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%\s*(\[[^\]]*\])?", text):
        figures[name] = (float(value), limits.strip("[]").replace("  ", " "))
    return float(total.group(1)) if total else None, figures


def read_markers(path, rule_names, dbu):
    """Markers of the windowed rules by rule and window box (dbu)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"input: {path} can't be read: {error}")
        return None, {}
    if root.tag != "report-database":
        fail(f"input: {path} is not a marker database")
        return None, {}
    markers = {rule: {} for rule in rule_names}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in markers:
            continue
        fields = {}
        for value in item.iter("value"):
            found = re.match(r"text: '(\w+)\s*:\s*(.*)'$", value.text or "")
            if found:
                fields[found.group(1)] = found.group(2)
        if not all(key in fields for key in MARKER_FIELDS):
            fail(f"markers: a {rule} marker without the deck's window figures")
            continue
        corners = [float(number) for number in re.findall(r"-?[\d.]+", fields["window_bbox_um"])]
        box = db.Box(*(round(number / dbu) for number in corners))
        markers[rule][box] = {key: float(fields[key].split()[0]) for key in MARKER_FIELDS[1:]}
    return root.findtext("top-cell"), markers


def deck_blocks(bbox, size, step):
    """Window blocks as the deck's with_density_backup places them, in um: name, origin, counts."""
    width, height = bbox.width(), bbox.height()
    origin_x = bbox.left + ((size - step) / 2 if width >= size else 0)
    origin_y = bbox.bottom + ((size - step) / 2 if height >= size else 0)
    count_x = max(1 + int((width - size) // step), 1)
    count_y = max(1 + int((height - size) // step), 1)
    blocks = [("base", origin_x, origin_y, count_x, count_y)]
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    if need_top:
        blocks.append(("top", origin_x, top_y, max(2, count_x), 1))
    if need_right:
        blocks.append(("right", right_x, origin_y, 1, max(2, count_y)))
    if (need_top and width > size) or (need_right and height > size):
        blocks.append(("corner", right_x, top_y, 1, 2))
    return blocks


def grid(bbox_dbu, dbu, size, step):
    """Cells of each block (origin and counts in dbu) and the windows over them, inside the chip's box.

    Each window of the deck is a tile of one step enlarged by half the difference to the window size,
    so it covers exactly size / step cells of one step on a grid shifted back by that border. The
    areas are summed over these disjoint cells to avoid reading every shape four times."""
    span = round(size / step)
    step_dbu = round(step / dbu)
    border_dbu = round((size - step) / 2 / dbu)
    if abs(span * step - size) > 1e-9 or span * step_dbu != 2 * border_dbu + step_dbu:
        fail(f"grid: a window of {size} um is not a whole number of {step} um steps")
        return [], []
    blocks, windows, seen = [], [], set()
    for name, origin_x, origin_y, count_x, count_y in deck_blocks(bbox_dbu.to_dtype(dbu), size, step):
        tile_x, tile_y = round(origin_x / dbu), round(origin_y / dbu)
        cells_origin = db.Point(tile_x - border_dbu, tile_y - border_dbu)
        blocks.append((name, cells_origin, count_x + span - 1, count_y + span - 1))
        for i in range(count_x):
            for j in range(count_y):
                box = db.Box(tile_x + i * step_dbu - border_dbu, tile_y + j * step_dbu - border_dbu,
                             tile_x + (i + 1) * step_dbu + border_dbu, tile_y + (j + 1) * step_dbu + border_dbu)
                if box in seen or not box.inside(bbox_dbu):
                    continue
                seen.add(box)
                cells = [(name, i + di, j + dj) for di in range(span) for dj in range(span)]
                windows.append({"block": name, "box": box, "cells": cells})
    return blocks, windows


def cell_areas(layout, top, material, chip_index, blocks, step_dbu, threads):
    """Material area per cell, over the whole cell and inside the chip boundary (dbu2)."""
    dbu = layout.dbu
    joined = [f"joined{number}" for number in range(len(material.joined))]
    less = [f"less{number}" for number in range(len(material.less))]
    expression = " + ".join(joined)
    if less:
        expression = f"({expression}) - ({' + '.join(less)})"
    areas = {}
    for name, origin, count_x, count_y in blocks:
        collect = Collect()
        tiles = db.TilingProcessor()
        tiles.dbu = dbu
        tiles.scale_to_dbu = False
        tiles.threads = threads
        tiles.tile_size(step_dbu * dbu, step_dbu * dbu)
        tiles.tile_origin(origin.x * dbu, origin.y * dbu)
        tiles.tiles(count_x, count_y)
        for variable, spec in zip(joined + less, material.joined + material.less):
            tiles.input(variable, layout, top.cell_index(), layout.layer(*spec))
        tiles.input("chip", layout, top.cell_index(), chip_index)
        tiles.output("areas", collect)
        tiles.queue(f"var material = {expression}; var box = _tile.bbox; "
                    "_output(areas, [material.area(box), (material & chip).area(box)])")
        tiles.execute(f"{material.name} {name}")
        for i in range(count_x):
            for j in range(count_y):
                expected = db.Box(origin.x + i * step_dbu, origin.y + j * step_dbu,
                                  origin.x + (i + 1) * step_dbu, origin.y + (j + 1) * step_dbu)
                tile, value = collect.cells.get((i, j), (None, None))
                if tile != expected:
                    fail(f"grid: {material.name} {name} cell {i},{j} is {tile}, expected {expected}")
                    value = (0, 0)
                areas[(name, i, j)] = (int(value[0]), int(value[1]))
    return areas


def figures(windows, areas, key):
    for window in windows:
        whole = sum(areas[cell][0] for cell in window["cells"])
        inside = sum(areas[cell][1] for cell in window["cells"])
        window[key] = {
            "whole": whole / window["box"].area(),
            "layer_area": inside,
            "ratio": inside / window["inside"] if window["inside"] > 0 else None,
        }


def flagged(figure, side, limit):
    if side == "min":
        return figure < limit + SLACK
    return figure > limit - SLACK


def meets(ratio, side, limit):
    return ratio >= limit if side == "min" else ratio <= limit


def main(gds, drc_folder, threads=4, table=None):
    started = time.time()
    lyrdb = os.path.join(drc_folder, "density.lyrdb")
    log = os.path.join(drc_folder, "density.log")
    for path in (gds, lyrdb, log):
        if not os.path.isfile(path):
            fail(f"input: {path} does not exist")
    rules = kit_rules()
    if failures:
        return 1

    # Layout and partitions
    layout = db.Layout()
    layout.read(gds)
    dbu = layout.dbu
    if len(layout.top_cells()) != 1:
        fail(f"input: {gds} has {len(layout.top_cells())} top cells")
        return 1
    top = layout.top_cell()
    chip_index = layout.find_layer(*CHIP_BOUNDARY)
    chip = db.Region(top.begin_shapes_rec(chip_index)) if chip_index is not None else db.Region()
    if chip.is_empty():
        fail(f"input: no chip boundary (189/0) under {top.name}")
        return 1
    chip.merge()
    chip_box = chip.bbox()
    partitions = []
    for instance in top.each_inst():
        if instance.cell.name != PARTITION_CELL:
            continue
        name = instance.property(1) or f"{PARTITION_CELL}#{len(partitions)}"
        placements = list(instance.cell_inst.each_cplx_trans())
        for number, placement in enumerate(placements):
            label = name if len(placements) == 1 else f"{name}[{number}]"
            partitions.append((label, instance.cell.bbox().transformed(placement)))
    if not partitions:
        fail(f"input: {top.name} places no {PARTITION_CELL}")
        return 1
    for material in MATERIALS + [TOPMETAL2]:
        if all(layout.find_layer(*spec) is None or top.begin_shapes_rec(layout.find_layer(*spec)).at_end()
               for spec in material.joined):
            fail(f"{material.name}: no shapes on {', '.join(f'{l}/{d}' for l, d in material.joined)}")

    # The deck's own records
    log_area, log_figures = read_log(log)
    rule_names = [rule for material in MATERIALS for rule, _, _ in material.rules]
    marker_top, markers = read_markers(lyrdb, rule_names, dbu)
    if marker_top is not None and marker_top != top.name:
        fail(f"input: {lyrdb} is for cell {marker_top}, the GDS for {top.name}")
    if failures:
        return 1

    size = float(rules[MATERIALS[0].window_key])
    if any(float(rules[material.window_key]) != size for material in MATERIALS):
        fail("grid: the windowed rules differ in window size")
        return 1
    step = STEP_FRACTION * size
    blocks, windows = grid(chip_box, dbu, size, step)
    if failures:
        return 1
    step_dbu = round(step / dbu)
    for window in windows:
        box = window["box"]
        window["inside"] = (chip & db.Region(box)).area()
        window["partitions"] = [name for name, outline in partitions if (box & outline).area() > 0]

    print(f"density_windows: {top.name} in {gds}")
    print(f"chip boundary {chip.area() * dbu * dbu:.3f} um2 in {um(chip_box, dbu)}"
          + (f", density.log {log_area:.2f} um2" if log_area is not None else ""))
    counts = {}
    for window in windows:
        counts[window["block"]] = counts.get(window["block"], 0) + 1
    print(f"windows of {size:g} um stepped by {step:g} um: {len(windows)} "
          f"({', '.join(f'{name} {count}' for name, count in counts.items())})")
    for name, outline in partitions:
        print(f"partition {name} {um(outline, dbu)}")
    over = [window for window in windows if window["partitions"]]
    cut = [window for window in over if window["inside"] < window["box"].area()]
    print(f"windows over the partitions: {len(over)}, {len(cut)} of them cut by the chip boundary")
    if not over:
        fail("grid: no window overlaps a partition")
        return 1

    # Areas per layer
    for material in MATERIALS + [TOPMETAL2]:
        start = time.time()
        areas = cell_areas(layout, top, material, chip_index, blocks, step_dbu, threads)
        figures(windows, areas, material.name)
        print(f"{material.name}: read in {time.time() - start:.0f} s", file=sys.stderr, flush=True)

    # Windows over the partitions
    print()
    print(f"{'layer':<10} {'rule':<9} {'limit':<10} {'windows':>7} {'lowest':>9} {'highest':>9}  result")
    for material in MATERIALS:
        for rule, side, key in material.rules:
            limit = float(rules[key])
            ratios = []
            broken = 0
            for window in over:
                figure = window[material.name]
                ratio = figure["ratio"] or 0.0
                ratios.append(ratio)
                if flagged(figure["whole"], side, limit) or not meets(ratio, side, limit):
                    broken += 1
                    fail(f"{rule} at {um(window['box'], dbu)} over {', '.join(window['partitions'])}: "
                         f"{percent(ratio)} ({percent(figure['whole'])} of the whole window) against the "
                         f"{side}imum {percent(limit)}")
            result = "fail" if broken else "pass"
            print(f"{material.name:<10} {rule:<9} {f'{side} {100 * limit:g}%':<10} {len(ratios):>7} "
                  f"{percent(min(ratios)):>9} {percent(max(ratios)):>9}  {result}")
    ratios = [window[TOPMETAL2.name]["ratio"] or 0.0 for window in over]
    print(f"{TOPMETAL2.name:<10} {'-':<9} {'none':<10} {len(ratios):>7} {percent(min(ratios)):>9} "
          f"{percent(max(ratios)):>9}  for information")

    # Global figures over the L
    print()
    for name in GLOBAL_ONLY:
        if name not in log_figures:
            fail(f"input: {log} gives no global figure for {name}")
            continue
        value, limits = log_figures[name]
        print(f"global {name} {value:.2f}% over the chip boundary" + (f" [{limits}]" if limits else ""))

    # Markers against the grid
    print()
    flagged_total = marker_total = 0
    for material in MATERIALS:
        for rule, side, key in material.rules:
            limit = float(rules[key])
            found = {window["box"]: window for window in windows
                     if window["inside"] > 0 and flagged(window[material.name]["whole"], side, limit)}
            deck = markers[rule]
            flagged_total += len(found)
            marker_total += len(deck)
            for box in sorted(set(found) - set(deck), key=lambda box: (box.left, box.bottom)):
                fail(f"markers: {rule} window {um(box, dbu)} is {percent(found[box][material.name]['whole'])} "
                     f"over the whole window, but the deck did not mark it")
            for box in sorted(set(deck) - set(found), key=lambda box: (box.left, box.bottom)):
                fail(f"markers: {rule} marker {um(box, dbu)} is not a flagged window of this grid")
            for box in set(found) & set(deck):
                window, marker = found[box], deck[box]
                ours = {"window_area_um2": window["inside"] * dbu * dbu,
                        "layer_area_um2": window[material.name]["layer_area"] * dbu * dbu,
                        "ratio_percent": 100 * window[material.name]["ratio"]}
                for field, value in ours.items():
                    if abs(value - marker[field]) > PRINTED:
                        fail(f"markers: {rule} at {um(box, dbu)}: {field} {value:.3f} here, {marker[field]:.3f} "
                             f"in the marker")
            if not found:
                if not deck:
                    print(f"markers {rule}: none flagged, none in density.lyrdb")
                continue
            inside = [found[box][material.name]["ratio"] for box in found]
            whole = [found[box][material.name]["whole"] for box in found]
            cut_here = sum(window["inside"] < window["box"].area() for window in found.values())
            below = sum(not meets(ratio, side, limit) for ratio in inside)
            print(f"markers {rule}: {len(found)} windows flagged, {len(deck)} in density.lyrdb, "
                  f"{len(set(found) & set(deck))} the same; {cut_here} cut by the chip boundary; "
                  f"{percent(min(whole))} to {percent(max(whole))} over the whole window, "
                  f"{percent(min(inside))} to {percent(max(inside))} over the part inside, "
                  f"{below} of them past the {side}imum there")
    flagged_over = [window for window in over for material in MATERIALS for rule, side, key in material.rules
                    if flagged(window[material.name]["whole"], side, float(rules[key]))]
    print(f"markers: {flagged_total} windows flagged by the deck's test, {marker_total} markers in density.lyrdb, "
          f"{len(flagged_over)} flags over the partitions")

    if table:
        write_table(table, windows, dbu)
    print(f"density_windows: {time.time() - started:.0f} s", file=sys.stderr)
    if failures:
        print(f"density_windows: failed ({len(failures)} faults)")
        return 1
    print("density_windows: passed: every window over the partitions meets its limits and the grid "
          "reproduces the deck's markers")
    return 0


def write_table(path, windows, dbu):
    names = [material.name for material in MATERIALS + [TOPMETAL2]]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\t".join(["block", "x0_um", "y0_um", "x1_um", "y1_um", "inside_um2", "partitions"]
                               + [f"{name}_{kind}_percent" for name in names for kind in ("whole", "inside")])
                     + "\n")
        for window in windows:
            box = window["box"]
            row = [window["block"]] + [f"{value * dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top)]
            row += [f"{window['inside'] * dbu * dbu:.3f}", ",".join(window["partitions"]) or "-"]
            for name in names:
                figure = window[name]
                row += [f"{100 * figure['whole']:.3f}",
                        f"{100 * figure['ratio']:.3f}" if figure["ratio"] is not None else "-"]
            handle.write("\t".join(row) + "\n")


if __name__ == "__main__":
    given = globals()
    if "gds" in given:
        # klayout -b -r scripts/density_windows.py -rd gds=GDS -rd drc=FOLDER [-rd threads=N] [-rd table=FILE]
        arguments = [given["gds"], given.get("drc", "")]
        arguments += [given.get("threads", "4")] + ([given["table"]] if "table" in given else [])
    else:
        arguments = sys.argv[1:]
    if len(arguments) < 2 or not arguments[1]:
        print("usage: density_windows.py GDS DRC_FOLDER [THREADS [TABLE]]")
        sys.exit(2)
    sys.exit(main(arguments[0], arguments[1], int(arguments[2]) if len(arguments) > 2 else 4,
                  arguments[3] if len(arguments) > 3 else None))
