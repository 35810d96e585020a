"""Stand-in for the top's windowed density rules, which the kit's deck flags where the notch cuts a window.

The kit's density deck reports each window that it flags with its own figures over the part of the
window inside the chip boundary (the L): that area, the layer's area in it, the ratio and the
limit. This check reads the deck's marker database from sign-off's DRC run and passes only if every
marker is a window that the boundary cuts (less than the whole window inside) and its own ratio
meets its limit. Any other marker, or a marker whose figures can't be read, fails.

Usage: check_density_markers.py LYRDB [WINDOW_UM]
"""

import re
import sys


def main(path, window_um=800.0):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL markers: {path} can't be read: {error}")
        return 1
    if "<report-database>" not in text:
        print(f"FAIL markers: {path} is not a marker database")
        return 1
    whole = window_um * window_um
    faults, counts = [], {}
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        fields = {key: re.search(rf"{key}\s*:\s*([-\d.]+)(?:\s*\((\w+)\))?", item)
                  for key in ("window_area_um2", "ratio_percent", "limit_percent")}
        name = category.group(1) if category else "?"
        if not category or not all(fields.values()) or not fields["limit_percent"].group(2):
            faults.append(f"{name}: a marker without the deck's window figures")
            continue
        area = float(fields["window_area_um2"].group(1))
        ratio = float(fields["ratio_percent"].group(1))
        limit = float(fields["limit_percent"].group(1))
        side = fields["limit_percent"].group(2)
        meets = ratio >= limit if side == "min" else ratio <= limit if side == "max" else None
        box = re.search(r"window_bbox_um\s*:\s*(\([^)]*\)\s*-\s*\([^)]*\))", item)
        where = box.group(1) if box else "?"
        if meets is None:
            faults.append(f"{name} at {where}: limit side {side!r} unknown")
        elif not meets:
            faults.append(f"{name} at {where}: {ratio:.3f}% against the {side}imum {limit:.3f}%")
        elif area >= whole * 0.999:
            faults.append(f"{name} at {where}: a whole window is flagged")
        counts[name] = counts.get(name, 0) + 1
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"
    print(f"check_density_markers: passed: every marker is a window that the boundary cuts and meets its limit over the part inside ({summary})")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], *(float(value) for value in sys.argv[2:3])))
