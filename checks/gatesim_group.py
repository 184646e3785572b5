#!/usr/bin/env python3
"""Group the flat netlist of the annotated simulations into modules of a few hundred cells.

Icarus looks up each SDF cell and each INTERCONNECT pin by a linear search of the scope that
holds it. In the flat netlist that scope holds every one of about 100,000 cells, so the
annotation alone took more than an hour and the controllers' simulation overran its
time-out. Here the same cells, in the same order and with the same connections, sit in
modules of GROUP_SIZE cells under the top, and the SDF and the probe file name each cell
through its group. A net that joins two groups becomes a port of each (an output in the group
of its driver, an input elsewhere), and the top's own ports are as before.

Icarus annotates an INTERCONNECT only between two pins of one net, so it cannot cross a group
port. Each wire delay of the SDF therefore becomes a delay cell (WIRE_CELL, a buffer with no
delay of its own) between the net and the load pin, in the load's group, with the wire's rise
and fall delays as its IOPATH. Icarus applied the INTERCONNECT delay at the load pin too, so
the load sees the same edges at the same times. No cell, pin or delay of the netlist or the
SDF is left out.

The script checks that every SDF cell and wire names a cell and pin of the netlist, that each
wire's source drives the load's net, that every probe names a cell, and that no INTERCONNECT
is left, and fails otherwise.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUP_SIZE = 256
WIRE_CELL = "gatesim_wire"
WIRE_MODEL = f"""// Delay cell of one wire, whose rise and fall delays the SDF gives as its IOPATH.
module {WIRE_CELL} (input A, output Y);
  assign Y = A;
  specify
    (A => Y) = (0, 0);
  endspecify
endmodule
"""
IDENT = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"\d+'")
NET_ITEM = re.compile(r"\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+")


def fail(message):
    sys.exit(f"GROUP FAIL: {message}")


# MODELS: the direction of every pin of every cell and macro model
def read_directions(paths):
    directions = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule",
                                 text, re.S | re.M):
            name, header, body = match.groups()
            pins = {}
            kind = None
            for word in re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*|[;,()]", header + ";" + body):
                if word in ("input", "output", "inout"):
                    kind = word
                elif word == ";":
                    kind = None
                elif kind and word not in ("logic", "wire", "reg", "signed", ",") and not word.startswith("["):
                    if word in ("(", ")"):
                        kind = None
                    else:
                        pins.setdefault(word, kind)
            directions[name] = pins
    if not directions:
        fail(f"no module found in {', '.join(str(path) for path in paths)}")
    return directions


# NETLIST
def split_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unreadable concatenation {expression[:60]}")
        expression = expression[1:-1]
    items = [item.strip() for item in NET_ITEM.findall(expression)]
    rebuilt = re.sub(r"\s+", "", ",".join(items))
    if rebuilt != re.sub(r"\s+", "", expression):
        fail(f"unreadable connection {expression[:80]}")
    return items


def net_key(item):
    return re.sub(r"\s+", "", item)


def read_netlist(path):
    text = path.read_text()
    start = text.index("module")
    header_end = text.index(";", start) + 1
    end = text.rindex("endmodule")
    header = text[start:header_end]
    statements = [statement.strip() for statement in re.split(r";\s*\n", text[header_end:end])]
    declarations = []
    ports = {}
    instances = []
    for statement in statements:
        if not statement:
            continue
        head = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if head:
            kind, width, high, low, name = head.groups()
            if kind != "wire":
                declarations.append(statement)
                ports[name] = (kind, int(high) if high else None, int(low) if low else None)
            continue
        if statement.startswith("assign"):
            fail(f"assign statements are not grouped: {statement[:80]}")
        match = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unreadable statement: {statement[:80]}")
        cell, name, body = match.groups()
        connections = []
        position = 0
        for pin_match in re.finditer(r"\.(\w+)\s*\(", body):
            if pin_match.start() < position:
                continue
            depth = 1
            index = pin_match.end()
            while depth:
                if index >= len(body):
                    fail(f"unbalanced pin list in {name}")
                if body[index] == "\\":
                    while index < len(body) and not body[index].isspace():
                        index += 1
                    continue
                if body[index] == "(":
                    depth += 1
                elif body[index] == ")":
                    depth -= 1
                index += 1
            connections.append((pin_match.group(1), body[pin_match.end():index - 1]))
            position = index
        instances.append((cell, name.strip(), connections))
    return header, declarations, ports, instances


def port_bits(ports):
    bits = {}
    for name, (kind, high, low) in ports.items():
        if high is None:
            bits[name] = kind
        else:
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = kind
    return bits


def port_name(net):
    net = net_key(net)
    if IDENT.match(net):
        return net
    return "\\" + net.lstrip("\\") + " "


def connect(item):
    return item if CONSTANT.match(item) else port_name(item)


def plain(name):
    return name.strip().lstrip("\\")


def sdf_plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, help="flat netlist with the SDF's names")
    parser.add_argument("--models", type=Path, nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--sdf", type=Path, nargs=2, metavar=("FLAT", "GROUPED"), required=True)
    parser.add_argument("--probes", type=Path, nargs=2, metavar=("FLAT", "GROUPED"), action="append",
                        default=[])
    parser.add_argument("--out", type=Path, required=True, help="grouped netlist")
    options = parser.parse_args()

    directions = read_directions(options.models)
    directions[WIRE_CELL] = {"A": "input", "Y": "output"}
    header, declarations, ports, instances = read_netlist(options.netlist)
    if not instances:
        fail(f"no cell in {options.netlist}")
    bits = port_bits(ports)
    index_of = {plain(name): index for index, (_, name, _) in enumerate(instances)}

    # WIRES: each INTERCONNECT becomes a delay cell ahead of its load pin
    wires = []
    wire_pattern = re.compile(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\(\S*\))\s+(\(\S*\))\s*\)\s*$")
    with open(options.sdf[0]) as source:
        for number, line in enumerate(source, 1):
            if "INTERCONNECT" not in line:
                continue
            match = wire_pattern.match(line)
            if not match:
                fail(f"SDF line {number}: unreadable INTERCONNECT {line.strip()[:80]}")
            wires.append((number,) + match.groups())
    added = []
    for count, (number, source_pin, load_pin, rise, fall) in enumerate(wires):
        load_instance, slash, pin = sdf_plain(load_pin).rpartition("/")
        if not slash or load_instance not in index_of:
            fail(f"SDF line {number}: load {load_pin} is no cell pin")
        cell, name, connections = instances[index_of[load_instance]]
        position = [k for k, (connection_pin, _) in enumerate(connections) if connection_pin == pin]
        if len(position) != 1:
            fail(f"SDF line {number}: {name} has no single pin {pin}")
        items = split_nets(connections[position[0]][1])
        if len(items) != 1:
            fail(f"SDF line {number}: pin {pin} of {name} is not one net")
        net = net_key(items[0])
        source_instance, slash, source_name = sdf_plain(source_pin).rpartition("/")
        if slash:
            if source_instance not in index_of:
                fail(f"SDF line {number}: source {source_pin} is no cell pin")
            driven = [net_key(expression) for connection_pin, expression in instances[index_of[source_instance]][2]
                      if connection_pin == source_name]
            if driven != [net]:
                fail(f"SDF line {number}: {source_pin} does not drive the net of {load_pin}")
        elif source_name != net:
            fail(f"SDF line {number}: port {source_name} is not the net of {load_pin}")
        delayed = f"gatesim_wire_net{count}"
        connections[position[0]] = (pin, delayed)
        added.append((index_of[load_instance], (WIRE_CELL, f"gatesim_wire{count}",
                                                [("A", net), ("Y", delayed)]), rise, fall))

    group_of = {}
    members = defaultdict(list)
    flat_count = len(instances)
    for index, (cell, name, connections) in enumerate(instances):
        if cell not in directions:
            fail(f"no model for cell {cell} of {name}")
        group = index // GROUP_SIZE
        if plain(name) in group_of:
            fail(f"two cells named {name}")
        group_of[plain(name)] = group
        members[group].append(index)
    for load_index, instance, rise, fall in added:
        group = load_index // GROUP_SIZE
        if instance[1] in group_of:
            fail(f"a cell is already named {instance[1]}")
        group_of[instance[1]] = group
        members[group].append(len(instances))
        instances.append(instance)

    # Which groups use each net, and which group drives it
    users = defaultdict(set)
    drivers = defaultdict(set)
    for index, (cell, name, connections) in enumerate(instances):
        group = group_of[plain(name)]
        for pin, expression in connections:
            kind = directions[cell].get(pin)
            if kind is None:
                fail(f"cell {cell} has no pin {pin} ({name})")
            for item in split_nets(expression):
                key = net_key(item)
                if CONSTANT.match(key):
                    continue
                users[key].add(group)
                if kind != "input":
                    drivers[key].add(group)
    for key, groups in drivers.items():
        if len(groups) > 1:
            fail(f"net {key} is driven in {len(groups)} groups")

    lines = [f"// Generated by checks/gatesim_group.py from {options.netlist.name}: the same cells in",
             f"// groups of {GROUP_SIZE}, so that Icarus finds each SDF name by a short search. Do not edit.",
             header]
    lines += [f" {declaration};" for declaration in declarations]
    shared = sorted(key for key, groups in users.items() if len(groups) > 1 and key not in bits)
    lines += [f" wire {port_name(key)};" for key in shared]
    modules = []
    for group in sorted(members):
        group_nets = set()
        for index in members[group]:
            for _, expression in instances[index][2]:
                group_nets.update(net_key(item) for item in split_nets(expression)
                                  if not CONSTANT.match(net_key(item)))
        outer = sorted(key for key in group_nets if key in bits or len(users[key]) > 1)
        inner = sorted(key for key in group_nets if key not in bits and len(users[key]) == 1)
        module = f"dunnart_cre_group{group}"
        body = [f"module {module} ({', '.join(port_name(key) for key in outer)});"]
        for key in outer:
            body.append(f" {'output' if group in drivers.get(key, ()) else 'input'} {port_name(key)};")
        body += [f" wire {port_name(key)};" for key in inner]
        for index in members[group]:
            cell, name, connections = instances[index]
            pins = []
            for pin, expression in connections:
                items = [connect(item) for item in split_nets(expression)]
                if not items:
                    pins.append(f".{pin}()")
                elif expression.strip().startswith("{"):
                    pins.append(f".{pin}({{{', '.join(items)}}})")
                else:
                    pins.append(f".{pin}({items[0]})")
            body.append(f" {cell} {name}{' ' if name.startswith(chr(92)) else ''} ({', '.join(pins)});")
        body.append("endmodule")
        modules.append("\n".join(body))
        connections = ", ".join(f".{port_name(key)}({key if key in bits else port_name(key)})"
                                for key in outer)
        lines.append(f" {module} g{group} ({connections});")
    lines.append("endmodule")
    options.out.write_text("\n".join(lines) + "\n\n" + "\n\n".join(modules) + "\n\n" + WIRE_MODEL)
    print(f"{flat_count} cells and {len(added)} wire delay cells in {len(members)} groups, "
          f"{len(shared)} nets between groups, written to {options.out}")

    # SDF: each cell through its group; the wires as delay cells. The top cell held only the
    # wires, so it is left out once they are.
    cells = 0
    with open(options.sdf[0]) as source:
        text = source.read()
    blocks = re.split(r"(?m)^ \(CELL\s*$", text)
    head, blocks = blocks[0], blocks[1:]
    if not blocks:
        fail(f"no CELL in {options.sdf[0]}")
    last = blocks[-1].rstrip()
    if not last.endswith(")"):
        fail(f"{options.sdf[0]} does not end its DELAYFILE")
    blocks[-1] = last[:-1] + "\n"
    out = [head]
    for block in blocks:
        if "INTERCONNECT" in block:
            rest = re.sub(r"(?m)^\s*\(INTERCONNECT .*\n", "", block)
            if not re.search(r'CELLTYPE\s+"dunnart_cre"', rest) or "IOPATH" in rest:
                fail("INTERCONNECT outside the top cell, or the top cell holds more than wires")
            continue
        match = re.search(r"\(INSTANCE\s+(\S+)\s*\)", block)
        if not match:
            fail(f"SDF cell without an instance: {block[:80]}")
        group = group_of.get(sdf_plain(match.group(1)))
        if group is None:
            fail(f"SDF names no cell of the netlist: {match.group(1)}")
        block = block[:match.start(1)] + f"g{group}/" + block[match.start(1):]
        out.append(" (CELL" + block)
        cells += 1
    for load_index, instance, rise, fall in added:
        out.append(f' (CELL\n  (CELLTYPE "{WIRE_CELL}")\n  (INSTANCE g{group_of[instance[1]]}/{instance[1]})\n'
                   f"  (DELAY\n   (ABSOLUTE\n    (IOPATH A Y {rise} {fall})\n   )\n  )\n )\n")
    out.append(")\n")
    grouped_sdf = "".join(out)
    if "INTERCONNECT" in grouped_sdf:
        fail("an INTERCONNECT is left in the grouped SDF")
    options.sdf[1].write_text(grouped_sdf)
    print(f"{cells} SDF cells named through their groups and {len(added)} wires as delay cells in "
          f"{options.sdf[1]}")

    # Probes: dut.<cell>.<pin> becomes dut.g<group>.<cell>.<pin>
    for flat, grouped in options.probes:
        count = 0

        def through(match):
            nonlocal count
            group = group_of.get(plain(match.group(1)))
            if group is None:
                fail(f"probe {match.group(0)} in {flat} names no cell")
            count += 1
            return f"dut.g{group}.{match.group(1)}"

        text = re.sub(r"dut\.(\\\S+ |\w+)(?=\s*\.)", through, flat.read_text())
        grouped.write_text(text)
        print(f"{count} probes named through their groups in {grouped}")


if __name__ == "__main__":
    main()
