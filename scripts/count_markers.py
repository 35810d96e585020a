"""Counts the markers of a KLayout marker database, for make check-antenna-strict.

Passes only when the database can be read, the deck that wrote it reached its last rule with no
error (its log says so), and it holds no marker. Prints the count of each rule that has markers.

Usage: count_markers.py LYRDB LAST_RULE   (the deck's log beside it, LYRDB with .log for .lyrdb)
"""

import re
import sys
import xml.etree.ElementTree as ElementTree


def main(path, last_rule):
    log_path = re.sub(r"\.lyrdb$", ".log", path)
    try:
        log = open(log_path).read()
    except OSError as error:
        print(f"FAIL markers: the deck's log {log_path} can't be read: {error}")
        return 1
    if re.search(r"^ERROR", log, re.M):
        print(f"FAIL markers: the deck's log {log_path} shows an error")
        return 1
    if f"Executing rule {last_rule}" not in log:
        print(f"FAIL markers: the deck's log {log_path} does not reach rule {last_rule}")
        return 1
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL markers: {path} can't be read: {error}")
        return 1
    if root.tag != "report-database":
        print(f"FAIL markers: {path} is not a marker database")
        return 1
    categories = [element.findtext("name") for element in root.iter("category")]
    counts = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "?").strip("'")
        counts[category] = counts.get(category, 0) + 1
    total = sum(counts.values())
    if total:
        listed = ", ".join(f"{name}: {count}" for name, count in sorted(counts.items()))
        print(f"FAIL markers: {total} in {path} ({listed})")
        return 1
    print(f"PASS markers: 0 in {len(categories)} rules of {path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
