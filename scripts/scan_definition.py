#!/usr/bin/env python3
"""Scan chains of the top and its partitions, from the chain files, as reStructuredText tables."""

import argparse
import hashlib
import sys
from collections import OrderedDict


class ChainError(Exception):
    pass


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


# Chain file: one record a line, comments start with #
def read_chains(path):
    design = None
    chains = OrderedDict()
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            where = f"{path}:{number}"
            if kind == "design" and len(fields) == 2:
                design = fields[1]
                continue
            if len(fields) < 3:
                raise ChainError(f"{where}: unparsed record {line.strip()}")
            try:
                chain = int(fields[1])
                if kind == "chain" and len(fields) == 5:
                    chains[chain] = {"in": fields[2], "out": fields[3], "length": int(fields[4]), "elements": []}
                    continue
                if chain not in chains:
                    raise ChainError(f"{where}: chain {chain} has no chain record")
                elements = chains[chain]["elements"]
                if kind == "segment" and len(fields) == 4:
                    elements.append({"kind": "segment", "clock": fields[2], "flops": int(fields[3]), "names": []})
                elif kind == "flop" and len(fields) == 3:
                    if not elements or elements[-1]["kind"] != "segment":
                        raise ChainError(f"{where}: flop outside a segment")
                    elements[-1]["names"].append(fields[2])
                elif kind == "lockup" and len(fields) == 4:
                    elements.append({"kind": "lockup", "name": fields[2], "clock": fields[3]})
                elif kind == "partition" and len(fields) == 6:
                    elements.append({"kind": "partition", "inst": fields[2], "in": fields[3], "out": fields[4],
                                     "flops": int(fields[5])})
                else:
                    raise ChainError(f"{where}: unparsed record {line.strip()}")
            except ValueError:
                raise ChainError(f"{where}: unparsed record {line.strip()}") from None
    if design is None or not chains:
        raise ChainError(f"{path}: no design or chain records")
    for chain, record in chains.items():
        for element in record["elements"]:
            if element["kind"] == "segment" and len(element["names"]) != element["flops"]:
                raise ChainError(f"{path}: chain {chain} has a segment of {element['flops']} flops "
                                 f"with {len(element['names'])} flop records")
    return design, chains


def own_flops(record):
    return sum(element["flops"] for element in record["elements"] if element["kind"] == "segment")


def port_index(port):
    try:
        return int(port[port.index("[") + 1:port.index("]")])
    except ValueError:
        raise ChainError(f"port {port} has no index") from None


def table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


# Shift order of a chain in words, with the partition's own elements inside
def describe(elements, prefix=""):
    parts = []
    for element in elements:
        if element["kind"] == "segment":
            parts.append(f"{element['flops']:,} flops on ``{element['clock']}``")
        elif element["kind"] == "lockup":
            parts.append(f"latch ``{prefix}{element['name']}`` (``{element['clock']}``)")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's chain file")
    parser.add_argument("--partition", required=True, help="the partition's chain file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_design, top = read_chains(args.top)
    partition_design, partition = read_chains(args.partition)

    # Chains through the partitions
    rows = []
    latches = []
    lengths = []
    instances = OrderedDict()
    for chain, record in top.items():
        order = []
        flops = own_flops(record)
        for element in record["elements"]:
            if element["kind"] == "lockup":
                latches.append((element["name"], element["clock"], chain))
            if element["kind"] != "partition":
                continue
            inner = partition.get(port_index(element["in"]))
            if inner is None or inner["in"] != element["in"] or inner["out"] != element["out"]:
                raise ChainError(f"chain {chain}: {element['inst']} {element['in']} is no chain of {partition_design}")
            if inner["length"] != element["flops"] or own_flops(inner) != inner["length"]:
                raise ChainError(f"chain {chain}: {element['inst']} {element['in']} holds {own_flops(inner)} flops, "
                                 f"the files say {element['flops']} and {inner['length']}")
            instances.setdefault(element["inst"], set()).add(element["in"])
            for inner_element in inner["elements"]:
                if inner_element["kind"] == "lockup":
                    latches.append((f"{element['inst']}/{inner_element['name']}", inner_element["clock"], chain))
            flops += element["flops"]
            order.append(f"``{element['inst']}`` ``{element['in']}``: "
                         + describe(inner["elements"], prefix=f"{element['inst']}/"))
        if flops != record["length"]:
            raise ChainError(f"chain {chain}: {flops} flops traced, the chain record says {record['length']}")
        top_part = describe([element for element in record["elements"] if element["kind"] != "partition"])
        lengths.append(flops)
        rows.append([str(chain), f"``{record['in']}``", f"``{record['out']}``", f"{flops:,}",
                     top_part, "; ".join(order)])

    top_flops = sum(own_flops(record) for record in top.values())
    partition_flops = sum(own_flops(record) for record in partition.values())
    for inst, ports in instances.items():
        if len(ports) != len(partition):
            raise ChainError(f"{inst}: {len(ports)} of its {len(partition)} chains are on the top's chains")
    total = top_flops + len(instances) * partition_flops
    if total != sum(lengths):
        raise ChainError(f"{total} scan flops in the levels, {sum(lengths)} on the chains")

    lines = [
        f".. Generated by scripts/scan_definition.py from {args.top}",
        f"   (sha256 {sha256(args.top)})",
        f"   and {args.partition}",
        f"   (sha256 {sha256(args.partition)}). Edit the script, not this file.",
        "",
        f"``{top_design}`` has {len(top)} chains of {min(lengths):,} to {max(lengths):,} scan flops, "
        f"{total:,} in all: {top_flops:,} of the top's own and {partition_flops:,} in each of the "
        f"{len(instances)} ``{partition_design}`` partitions ({', '.join(f'``{inst}``' for inst in instances)}). A chain's length is its "
        "count of flops, and so the number of shift cycles that fill it. The lockup latches add no "
        "shift cycle. The columns give each chain's elements in shift order, from the scan input.",
        "",
    ]
    lines += table(["Chain", "Input", "Output", "Flops", "Top-level part", "Partition part"],
                   rows, [6, 12, 12, 8, 30, 40])
    clocks = sorted({clock for _, clock, _ in latches})
    lines += [f"The chains hold {len(latches)} lockup latches, each open while its clock is low "
              f"({', '.join(f'``{clock}``' for clock in clocks)}), so that it holds the last bit of the "
              "segment before it through the high phase of that clock.", ""]

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"scan_definition: {len(top)} chains of {min(lengths)} to {max(lengths)} flops, {total} flops, "
          f"{len(latches)} lockup latches")


if __name__ == "__main__":
    try:
        main()
    except (ChainError, OSError) as error:
        print(f"scan_definition: error: {error}", file=sys.stderr)
        sys.exit(1)
