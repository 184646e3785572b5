#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from gatesim_chains import BUFFER, INVERTER, read_netlist

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"\\])+')
ESCAPED = re.compile(r"\\\S+")

# NAMES
# Icarus splits every SDF name at its dots, even at escaped ones, so the flat netlist's names
# (u_occ_mesh.u_gate_gated.u_icg) are never found. The simulation therefore reads a copy of
# the netlist in which each dot of an escaped name is a bar, and the SDF names follow the same
# rule.
SUBSTITUTE = "|"


def rename_verilog(path, out):
    text = path.read_text()
    if SUBSTITUTE in text:
        sys.exit(f"SDF PREP FAIL: {path} already holds the character {SUBSTITUTE}")
    renamed = ESCAPED.sub(lambda match: match.group(0).replace(".", SUBSTITUTE), text)
    out.write_text(renamed)
    return sum(1 for _ in ESCAPED.finditer(text))


def rename_sdf(token):
    return token.replace("\\.", "\\" + SUBSTITUTE)


# WIRES
# Each wire kept here becomes a delay cell of the grouped netlist (gatesim_group.py), whose
# events the simulation pays on every edge. With --wires timing only the wires that
# can move a clock edge, a scan shift or a controller's decision keep their delays: the clock
# network, the clock, scan input and scan enable pins of every cell, and every pin of the
# controllers and the apb clock mux. The other wires carry functional data, which these
# simulations never compare.
CLOCK_PORTS = ("mesh_clk", "trace_clk", "apb_clk", "scan_clk")
TIMING_PINS = {"CLK", "SI", "SE"}
CONTROLLERS = ("u_occ_mesh|", "u_occ_trace|", "u_apb_mux|")


def sdf_name(name):
    return name.lstrip("\\").replace(".", SUBSTITUTE)


def clock_pins(netlist):
    instances, loads, _ = read_netlist(netlist)
    pins = set()
    pending = list(CLOCK_PORTS)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            pins.add(f"{sdf_name(name)}/{pin}")
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in connections:
                pending.append(connections["Y"])
            elif cell.startswith("ICG") and pin == "CLK" and "GCLK" in connections:
                pending.append(connections["GCLK"])
            elif cell.startswith("AO22") and pin in ("A1", "B1") and "Y" in connections:
                pending.append(connections["Y"])
    return pins


def timing_wire(target, clock):
    name = plain(target)
    instance, _, pin = name.rpartition("/")
    return name in clock or pin in TIMING_PINS or instance.startswith(CONTROLLERS)


MODULE = re.compile(r"^module\s+(\w+)\s*\(")
PATH = re.compile(r"^\s*\((?:(posedge|negedge)\s+)?(\w+)\s*=>\s*\(?\s*(\w+)")


# CELL MODELS
# The paths of every model with a specify block, as (input, output) pairs.
def read_models(path):
    paths = {}
    module = None
    for line in path.read_text().splitlines():
        match = MODULE.match(line)
        if match:
            module = match.group(1)
            paths.setdefault(module, set())
            continue
        match = PATH.match(line)
        if match and module:
            paths[module].add((match.group(2), match.group(3)))
    return paths


# SDF READING
# One top-level group at a time is built into nested lists, so that a large file never sits
# in memory whole.
def groups(stream):
    stack = []
    for line in stream:
        for token in TOKEN.findall(line):
            if token == "(":
                stack.append([])
            elif token == ")":
                if not stack:
                    sys.exit("SDF PREP FAIL: unbalanced parentheses")
                group = stack.pop()
                if len(stack) == 1:
                    yield group
                elif stack:
                    stack[-1].append(group)
                else:
                    yield group
            elif stack:
                stack[-1].append(rename_sdf(token))
            else:
                sys.exit(f"SDF PREP FAIL: text outside the DELAYFILE group: {token}")
    if stack:
        sys.exit("SDF PREP FAIL: the file ends inside a group")


def text(group):
    if isinstance(group, str):
        return group
    return "(" + " ".join(text(item) for item in group) + ")"


# DELAY VALUES
# Each triple becomes the one value of the corner's analysis, because Icarus takes one
# field of every triple and OpenSTA leaves the typical field empty.
def pick(value, select):
    if not value:
        return []
    fields = [field for field in value[0].split(":") if field != ""]
    if not fields:
        return []
    numbers = [float(field) for field in fields]
    return [f"{min(numbers) if select == 'min' else max(numbers):.3f}"]


def values(items, select):
    return [pick(item, select) for item in items]


def merge(first, second, select):
    merged = []
    for index in range(max(len(first), len(second))):
        a = first[index] if index < len(first) else []
        b = second[index] if index < len(second) else []
        if a and b:
            choose = min if select == "min" else max
            merged.append([f"{choose(float(a[0]), float(b[0])):.3f}"])
        else:
            merged.append(a or b)
    return merged


def port_of(item):
    if isinstance(item, list) and item and item[0] in ("posedge", "negedge"):
        return item[0], item[1]
    return "", item


# CELL PREPARATION
def plain(name):
    return name.replace("\\", "")


def prepare_cell(cell, models, design, select, counts, unmatched, cuts, clock):
    celltype = next(item[1].strip('"') for item in cell if isinstance(item, list) and item[0] == "CELLTYPE")
    instance = next(item for item in cell if isinstance(item, list) and item[0] == "INSTANCE")
    top = celltype == design
    if not top and celltype not in models:
        counts[f"cells without a timed model ({celltype})"] += 1
        return None

    paths = {}
    order = []
    interconnects = []
    for item in cell:
        if not isinstance(item, list) or item[0] not in ("DELAY", "TIMINGCHECK"):
            continue
        if item[0] == "TIMINGCHECK":
            counts["timing checks left to STA"] += len(item) - 1
            continue
        for kind in item[1:]:
            if kind[0] != "ABSOLUTE":
                sys.exit(f"SDF PREP FAIL: {kind[0]} delays in {text(instance)}")
            for entry in kind[1:]:
                conditional = entry[0] == "COND"
                if conditional:
                    entry = entry[-1]
                if entry[0] == "INTERCONNECT":
                    if plain(entry[2]) in cuts:
                        counts["wires to tied pins left out"] += 1
                        continue
                    if clock is not None and not timing_wire(entry[2], clock):
                        counts["functional wires left without delay"] += 1
                        continue
                    interconnects.append((entry[1], entry[2], values(entry[3:], select)))
                    continue
                if entry[0] != "IOPATH":
                    sys.exit(f"SDF PREP FAIL: unexpected {entry[0]} in {text(instance)}")
                edge, source = port_of(entry[1])
                key = (edge, source, entry[2])
                delays = values(entry[3:], select)
                if (source, entry[2]) not in models.get(celltype, set()):
                    unmatched.append(f"{celltype} {text(instance)} {source} -> {entry[2]}")
                    continue
                if key not in paths:
                    paths[key] = (conditional, delays)
                    order.append(key)
                elif conditional and not paths[key][0]:
                    counts["conditional paths covered by a plain one"] += 1
                elif not conditional and paths[key][0]:
                    counts["conditional paths covered by a plain one"] += 1
                    paths[key] = (False, delays)
                else:
                    counts["conditional paths merged"] += 1
                    paths[key] = (conditional, merge(paths[key][1], delays, select))

    lines = [f" (CELL\n  (CELLTYPE \"{celltype}\")\n  {text(instance)}\n  (DELAY\n   (ABSOLUTE"]
    for source, target, delays in interconnects:
        lines.append(f"    (INTERCONNECT {source} {target} {' '.join(text(value) for value in delays)})")
    counts["interconnects"] += len(interconnects)
    for key in order:
        edge, source, target = key
        port = f"({edge} {source})" if edge else source
        lines.append(f"    (IOPATH {port} {target} {' '.join(text(value) for value in paths[key][1])})")
    counts["cell paths"] += len(order)
    counts["cells"] += 0 if top else 1
    lines.append("   )\n  )\n )")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", type=Path, nargs="?")
    parser.add_argument("--models", type=Path, help="timed cell models")
    parser.add_argument("--select", choices=("min", "max"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--rename", nargs=2, type=Path, metavar=("VERILOG", "COPY"), action="append",
                        default=[], help="write a copy of a Verilog file with the SDF's names")
    parser.add_argument("--wires", choices=("all", "timing"), default="all")
    parser.add_argument("--netlist", type=Path, help="netlist whose clock network --wires timing keeps")
    parser.add_argument("--tied", action="append", default=[], metavar="PIN",
                        help="leave out the wire to this pin (instance/pin), which a copy of the netlist ties")
    options = parser.parse_args()

    for source, copy in options.rename:
        count = rename_verilog(source, copy)
        print(f"{count} escaped names of {source} renamed in {copy}")
    if options.sdf is None:
        return
    if not (options.models and options.select and options.out):
        sys.exit("an SDF needs --models, --select and --out")

    models = {name: paths for name, paths in read_models(options.models).items() if paths}
    if not models:
        sys.exit(f"SDF PREP FAIL: no model with paths in {options.models}")

    cuts = {pin.replace(".", SUBSTITUTE) for pin in options.tied}
    clock = None
    if options.wires == "timing":
        if options.netlist is None:
            sys.exit("--wires timing needs --netlist")
        clock = clock_pins(options.netlist)
        print(f"{len(clock):10d} pins on the clock network")
    counts = Counter()
    unmatched = []
    header = []
    design = None
    with open(options.sdf) as stream, open(options.out, "w") as out:
        for group in groups(stream):
            if group == ["DELAYFILE"]:
                continue
            if group[0] == "CELL":
                if design is None:
                    sys.exit("SDF PREP FAIL: no DESIGN line ahead of the cells")
                if header:
                    out.write("(DELAYFILE\n" + "\n".join(f" {text(item)}" for item in header) + "\n")
                    header = []
                cell = prepare_cell(group, models, design, options.select, counts, unmatched, cuts, clock)
                if cell:
                    out.write(cell + "\n")
            elif group[0] in ("SDFVERSION", "DESIGN", "DIVIDER", "TIMESCALE", "VOLTAGE", "PROCESS",
                              "TEMPERATURE", "VENDOR", "PROGRAM", "VERSION", "DATE"):
                if group[0] == "DESIGN":
                    design = group[1].strip('"')
                if group[0] == "TIMESCALE" and "".join(group[1:]) != "1ps":
                    sys.exit(f"SDF PREP FAIL: time scale {' '.join(group[1:])}, expected 1ps")
                # Icarus rejects an empty typical field in these triples and does not use them.
                if group[0] not in ("VOLTAGE", "PROCESS", "TEMPERATURE"):
                    header.append(group)
            else:
                sys.exit(f"SDF PREP FAIL: unexpected group {group[0]}")
        out.write(")\n")

    for name, count in sorted(counts.items()):
        print(f"{count:10d} {name}")
    if unmatched:
        for line in unmatched[:20]:
            print(f"no model path: {line}")
        print(f"SDF PREP FAIL: {len(unmatched)} paths have no specify path in the models")
        sys.exit(1)
    if counts["wires to tied pins left out"] != len(cuts):
        print(f"SDF PREP FAIL: {counts['wires to tied pins left out']} wires found to the {len(cuts)} tied pins")
        sys.exit(1)
    if counts["cells"] == 0:
        print("SDF PREP FAIL: no cell annotated")
        sys.exit(1)
    print(f"SDF PREP PASS: {counts['cells']} cells for the {options.select} delays in {options.out}")


if __name__ == "__main__":
    main()
