#!/usr/bin/env python3
"""Share of flops behind a clock gate in the final netlists of the partition and the top."""

import argparse
import re
import sys


class NetlistError(Exception):
    pass


# Pin directions of the kit's cells
def read_lef(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                cell = cells.setdefault(fields[1], {})
            elif fields[0] == "PIN" and cell is not None:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and cell is not None and pin is not None:
                cell[pin] = fields[1]
            elif fields[0] == "USE" and cell is not None and pin is not None and fields[1] in ("POWER", "GROUND"):
                cell.pop(pin, None)
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == pin:
                pin = None
    if not cells:
        raise NetlistError(f"{path}: no MACRO read")
    return cells


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)


# A flat structural netlist: one module, instances with named connections
def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
    module = None
    inputs = set()
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            if module is not None:
                raise NetlistError(f"{path}: more than one module")
            module = statement.split()[1].split("(")[0]
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) == "input":
                inputs.update(name.strip() for name in declaration.group(4).split(","))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: unparsed statement {statement[:80]}")
        cell, name, body = instance.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if body.strip() and not pins:
            raise NetlistError(f"{path}: instance {name} has no named connection")
        instances.append((cell, name.strip(), pins))
    if module is None or not instances:
        raise NetlistError(f"{path}: no module or no instance")
    return module, inputs, instances


def is_flop(pins):
    return pins.get("CLK") == "INPUT" and pins.get("Q") == "OUTPUT" and "GCLK" not in pins


# Flops of a level and those whose clock comes through a clock gate. The clock net of each flop is
# followed back through buffers and inverters to a clock gate's output or to an input port.
def count(path, cells):
    module, inputs, instances = read_netlist(path)
    drivers = {}
    macros = {}
    for cell, name, pins in instances:
        if cell not in cells:
            macros[cell] = macros.get(cell, 0) + 1
            continue
        for pin, net in pins.items():
            if cells[cell].get(pin) == "OUTPUT" and net:
                drivers[net] = (cell, pins, pin)

    def source(net, depth=0):
        if depth > 64:
            raise NetlistError(f"{path}: clock path from {net} longer than 64 cells")
        if net.split("[")[0] in inputs:
            return "port", net
        if net not in drivers:
            raise NetlistError(f"{path}: clock net {net} has no driver")
        cell, pins, pin = drivers[net]
        if pin == "GCLK":
            return "gate", net
        signal_inputs = [other for other, direction in cells[cell].items() if direction == "INPUT"]
        if len(signal_inputs) != 1:
            raise NetlistError(f"{path}: clock net {net} is driven by {cell}, neither a buffer nor a clock gate")
        return source(pins[signal_inputs[0]], depth + 1)

    flops = 0
    gated = 0
    gates = 0
    roots = {}
    for cell, name, pins in instances:
        if cell not in cells:
            continue
        if "GCLK" in cells[cell]:
            gates += 1
        if not is_flop(cells[cell]):
            continue
        kind, root = source(pins.get("CLK", ""))
        flops += 1
        if kind == "gate":
            gated += 1
        else:
            roots[root] = roots.get(root, 0) + 1
    if flops == 0:
        raise NetlistError(f"{path}: no flop")
    return {"module": module, "flops": flops, "gated": gated, "gates": gates, "roots": roots, "macros": macros}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the kit's standard-cell LEF")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    partition = count(args.partition, cells)
    top = count(args.top, cells)
    copies = top["macros"].get(partition["module"], 0)
    if copies == 0:
        raise NetlistError(f"{args.top}: no instance of {partition['module']}")

    whole_flops = top["flops"] + copies * partition["flops"]
    whole_gated = top["gated"] + copies * partition["gated"]
    rows = [
        (f"``{partition['module']}``, one partition", partition),
        (f"``{top['module']}``, own logic", top),
        (f"whole block ({copies} partitions and the top)",
         {"flops": whole_flops, "gated": whole_gated, "gates": top["gates"] + copies * partition["gates"]}),
    ]
    lines = [
        f".. Generated by scripts/clock_gating.py from {args.partition} and {args.top}.",
        "   Edit the script, not this file.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 40 14 14 14 14",
        "",
        "   * - Level",
        "     - Flops",
        "     - Behind a gate",
        "     - Share (%)",
        "     - Clock gates",
    ]
    for label, figures in rows:
        lines += [f"   * - {label}", f"     - {figures['flops']:,}", f"     - {figures['gated']:,}",
                  f"     - {100 * figures['gated'] / figures['flops']:.1f}", f"     - {figures['gates']:,}"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    for label, figures in ((partition["module"], partition), (top["module"], top)):
        ungated = ", ".join(f"{count} on {root}" for root, count in sorted(figures["roots"].items()))
        print(f"clock_gating: {label}: {figures['gated']} of {figures['flops']} flops behind "
              f"{figures['gates']} gates ({100 * figures['gated'] / figures['flops']:.1f}%), ungated {ungated}")
    print(f"clock_gating: whole block: {whole_gated} of {whole_flops} flops "
          f"({100 * whole_gated / whole_flops:.1f}%)")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"clock_gating: error: {error}", file=sys.stderr)
        sys.exit(1)
