#!/usr/bin/env python3
"""Cuts a VCD file at its $dumpoff, so that the dump of unknowns that $dumpoff writes, and the
end-of-run time stamp after it, don't count as activity. Prints the window that remains."""

import sys


def main(source, target):
    first = last = None
    ended = False
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if line.startswith("$dumpoff"):
                ended = True
                break
            if line.startswith("#"):
                try:
                    time = int(line[1:])
                except ValueError:
                    sys.exit(f"vcd_window: {source}: a time stamp that is not a number: {line.strip()}")
                if first is None:
                    first = time
                last = time
            out.write(line)
    if not ended:
        sys.exit(f"vcd_window: {source} has no $dumpoff, so the window's end is unknown")
    if first is None or last <= first:
        sys.exit(f"vcd_window: {source} holds no window")
    print(f"vcd_window: {target} from time {first} to {last} in the file's units")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: vcd_window.py SOURCE TARGET")
    main(sys.argv[1], sys.argv[2])
