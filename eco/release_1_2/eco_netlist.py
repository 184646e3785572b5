#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

DEFAULT_PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# Clock pins of registers and macros, and the scan pins that the database adds.
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
SCAN_PINS = {"SE", "SI"}
INVERTER = "INVx1_ASAP7_75t_R"
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI)\d*$")
UNIT_GATE = re.compile(r"^_\d+_$")
SPLIT_GATE = re.compile(r"^(.*)_split_\d+$")


# NAMES
def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def unit_of(name):
    return name.rsplit(".", 1)[0] if "." in name else "top"


def tcl_word(text):
    if re.search(r"[\s{}\[\]$\\;\"]", text):
        return "{" + text + "}"
    return text


def cell_function(master):
    if "_ASAP7_" not in master:
        return master
    stem = master.split("_ASAP7_")[0]
    match = re.match(r"^(.*?)x(p?\d.*)$", stem)
    function = match.group(1) if match else stem
    if function.startswith("BUF") or re.match(r"^HB\d$", function):
        return "BUF"
    if function in ("INV", "CKINVDC"):
        return "INV"
    return function


def cell_kind(master):
    if "_ASAP7_" not in master:
        return "macro"
    function = cell_function(master)
    if function.startswith("ICG"):
        return "gate"
    if re.match(r"^(DFF|SDF|DHL|DLL)", function):
        return "register"
    if function == "TIEHI":
        return "tie1"
    if function == "TIELO":
        return "tie0"
    if function == "BUF":
        return "buffer"
    if function == "INV":
        return "inverter"
    if re.match(r"^(TAPCELL|FILLER|DECAP)", function):
        return "physical"
    return "logic"


# LEF PIN DIRECTIONS
def read_lef_directions(lef_dir):
    directions = defaultdict(dict)
    for path in sorted(Path(lef_dir).glob("*.lef")):
        macro = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# VERILOG READER
TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Design:
    def __init__(self, label):
        self.label = label
        self.cells = {}
        self.masters = {}
        self.directions = {}
        self.inputs = []
        self.outputs = []
        self.db_names = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.memo = {}

    def add_cell(self, name, master, pins, directions):
        self.cells[name] = pins
        self.masters[name] = master
        self.directions[name] = directions

    def index(self):
        for name, pins in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.directions[name].get(pin) == "output":
                    if net in self.driver:
                        sys.exit(f"{self.label}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver.setdefault(port, ("<port>", port))

    def kind(self, name):
        master = self.masters[name]
        return "buffer" if master == "<assign>" else cell_kind(master)

    def db_name(self, name):
        return self.db_names.get(name, name)


def read_verilog(path, lef_directions, label):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [match.group(0) for match in TOKEN.finditer(text)]
    design = Design(label)
    position = 0
    assigns = 0
    widths = {}

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def name_of(token):
        if token.startswith("\\"):
            name = token[1:]
            return name, name.replace("[", "\\[").replace("]", "\\]")
        return token, token

    def element():
        token = take()
        if "'" in token:
            width, rest = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
            value = int(rest[1:].replace("_", "").lower().replace("x", "0").replace("z", "0") or "0", base)
            width = int(width) if width else 32
            return [f"<const{(value >> bit) & 1}>" for bit in reversed(range(width))]
        name, db_name = name_of(token)
        if peek() == "[":
            take()
            bit = take()
            take()
            name = f"{name}[{bit}]"
            db_name = f"{db_name}[{bit}]"
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            for bit_name in bits:
                design.db_names.setdefault(bit_name, bit_name)
            return bits
        design.db_names.setdefault(name, db_name)
        return [name]

    def signal():
        if peek() != "{":
            return element()
        take()
        bits = []
        while True:
            bits += element()
            if take() == "}":
                return bits

    while position < len(tokens):
        token = take()
        if token == "module":
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            high = low = None
            if peek() == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
            names = []
            while True:
                names.append(name_of(take())[0])
                separator = take()
                if separator == ";":
                    break
            if high is not None:
                for name in names:
                    widths[name] = (high, low)
            if token in ("input", "output"):
                target = design.inputs if token == "input" else design.outputs
                for name in names:
                    if high is None:
                        target.append(name)
                    else:
                        for bit in range(min(high, low), max(high, low) + 1):
                            target.append(f"{name}[{bit}]")
            elif token == "inout":
                sys.exit(f"{label}: inout ports are not supported")
        elif token == "assign":
            targets = signal()
            take()
            sources = signal()
            take()
            if len(targets) != len(sources):
                sys.exit(f"{label}: assignment of unequal widths to {targets[0]}")
            for target, source in zip(targets, sources):
                design.add_cell(f"<assign{assigns}>", "<assign>", {"A": source, "Y": target},
                                {"A": "input", "Y": "output"})
                assigns += 1
        elif token == "endmodule":
            continue
        else:
            master = token
            if peek() == "#":
                sys.exit(f"{label}: parameterised instance {master} is not supported")
            instance, db_name = name_of(take())
            design.db_names[instance] = db_name
            take()
            pins = {}
            while peek() != ")":
                if take() != ".":
                    sys.exit(f"{label}: connection by position in {instance} is not supported")
                pin = take()
                take()
                bits = signal() if peek() != ")" else [None]
                take()
                if len(bits) == 1 and pin in lef_directions.get(master, {}):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                if peek() == ",":
                    take()
            take()
            take()
            directions = {}
            for pin in pins:
                direction = lef_directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"{label}: no direction for {master}/{pin}")
                directions[pin] = direction
            design.add_cell(instance, master, pins, directions)
    design.index()
    return design


# DATABASE READER
DUMP_TCL = r"""
read_db $::env(ECO_DATABASE)
set out [open $::env(ECO_DUMP) w]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
foreach inst [$block getInsts] {
  puts $out "I\t[$inst getName]\t[[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    puts $out "P\t[$inst getName]\t[[$iterm getMTerm] getName]\t[[$iterm getMTerm] getIoType]\t[$net getName]"
  }
}
close $out
"""


def read_database(path, label):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        script.write_text(DUMP_TCL)
        table = Path(folder) / "database.tsv"
        environment = dict(os.environ, ECO_DATABASE=str(Path(path).resolve()), ECO_DUMP=str(table))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True, env=environment)
        if result.returncode != 0 or not table.exists():
            sys.exit(f"{label}: openroad could not read {path}\n{result.stdout}{result.stderr}")
        lines = table.read_text().splitlines()
    design = Design(label)
    pending = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "B":
            _, port, direction, net = fields
            port_name = plain(port)
            design.db_names[port_name] = port
            net_name = plain(net)
            if direction == "INPUT":
                design.inputs.append(port_name)
                if net_name != port_name:
                    pending.setdefault("<ports>", []).append((port_name, net_name))
            elif direction == "OUTPUT":
                design.outputs.append(port_name)
                if net_name != port_name:
                    pending.setdefault("<outputs>", []).append((port_name, net_name))
            else:
                sys.exit(f"{label}: port {port} is {direction}")
        elif fields[0] == "I":
            _, instance, master = fields
            name = plain(instance)
            design.db_names[name] = instance
            design.add_cell(name, master, {}, {})
        elif fields[0] == "P":
            _, instance, pin, direction, net = fields
            name = plain(instance)
            design.cells[name][pin] = plain(net)
            design.directions[name][pin] = direction.lower()
    # A port whose net has another name is joined to it by a buffer of its own.
    for index, (port, net) in enumerate(pending.get("<ports>", [])):
        design.add_cell(f"<assign_in{index}>", "<assign>", {"A": port, "Y": net},
                        {"A": "input", "Y": "output"})
    for index, (port, net) in enumerate(pending.get("<outputs>", [])):
        design.add_cell(f"<assign_out{index}>", "<assign>", {"A": net, "Y": port},
                        {"A": "input", "Y": "output"})
    design.index()
    return design


def read_design(path, lef_directions, label):
    if str(path).endswith(".odb"):
        return read_database(path, label)
    return read_verilog(path, lef_directions, label)


# CONE WALK
# Leaves are named the same way in every design: registers by their RTL name and output pin,
# ports by name, macros by instance and pin, constants by value.
def leaf_key(design, net):
    if net in ("<const0>", "<const1>"):
        return ("const", net[6])
    found = design.driver.get(net)
    if found is None:
        return ("const", "0")
    cell, pin = found
    if cell == "<port>":
        return ("port", pin)
    kind = design.kind(cell)
    if kind == "tie0":
        return ("const", "0")
    if kind == "tie1":
        return ("const", "1")
    if kind == "register":
        return ("register", register_base(cell), pin)
    if kind == "macro":
        return ("macro", cell, pin)
    if kind == "gate":
        return ("clock", cell, pin)
    return None


def inputs_of(design, cell):
    directions = design.directions[cell]
    return [(pin, net) for pin, net in design.cells[cell].items()
            if directions.get(pin) == "input" and net is not None]


def evaluate(design, net, memo, leaf, combine):
    if net in memo:
        return memo[net]
    stack = [net]
    expanded = set()
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = leaf_key(design, current)
        if key is not None:
            memo[current] = leaf(key)
            stack.pop()
            continue
        cell, pin = design.driver[current]
        inputs = inputs_of(design, cell)
        if current not in expanded:
            expanded.add(current)
            for _, input_net in inputs:
                if input_net in expanded and input_net not in memo:
                    memo[input_net] = leaf(("loop", design.label, input_net))
                elif input_net not in memo:
                    stack.append(input_net)
            continue
        memo[current] = combine(design, cell, pin, [(name, memo[value]) for name, value in inputs])
        expanded.discard(current)
        stack.pop()
    return memo[net]


# STRUCTURAL HASH
# Every cone is reduced to an integer by hash-consing over a table shared by all designs, so
# that equal numbers mean equal structure down to named leaves. Buffers and inverter pairs are
# looked through, and the inputs of symmetric pins are sorted, so that the repair and pin swaps
# of the layout do not hide an unchanged cone.
class Hasher:
    def __init__(self):
        self.table = {}
        self.inverted = {}
        self.memos = defaultdict(dict)

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def combine(self, design, cell, pin, children):
        kind = design.kind(cell)
        if kind == "buffer":
            return children[0][1]
        if kind == "inverter":
            inner = children[0][1]
            if inner in self.inverted:
                return self.inverted[inner]
            number = self.number(("INV", inner))
            self.inverted[number] = inner
            return number
        function = cell_function(design.masters[cell])
        if SYMMETRIC.match(function):
            ordered = tuple(sorted(value for _, value in children))
        else:
            groups = defaultdict(list)
            for input_pin, value in children:
                match = re.match(r"^([A-Z]+)(\d+)$", input_pin)
                groups[match.group(1) if match else input_pin].append(value)
            ordered = tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items()))
        return self.number((function, pin, ordered))

    def net(self, design, net):
        return evaluate(design, net, self.memos[design.label], self.number, self.combine)


# SIMULATION
# Random words on the leaves, the same in every design, give each net a signature. A different
# signature proves a change; an equal one is only a candidate for a proof.
LIBERTY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF")


def read_liberty_functions(lib_dir):
    functions = {}
    for group in LIBERTY_GROUPS:
        for path in sorted(Path(lib_dir).glob(f"asap7sc7p5t_{group}_RVT_TT_*.lib.gz")):
            cell = pin = None
            with gzip.open(path, "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\((\w+)\)", line)
                    if match:
                        cell = match.group(1).split("_ASAP7_")[0]
                        functions.setdefault(cell, {})
                        continue
                    match = re.match(r"\s*pin\s*\((\w+)\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        functions[cell][pin] = match.group(1)
    if not functions:
        sys.exit(f"no Liberty files in {lib_dir}")
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, text in pins.items():
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            body = text.replace("!", "~").replace("*", "&").replace("+", "|")
            compiled[cell][pin] = (names, eval(f"lambda mask, {', '.join(names)}: ({body}) & mask"))
    return compiled


class Simulator:
    def __init__(self, functions, width=1024, seed="eco"):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed.encode()
        self.memos = defaultdict(dict)
        self.words = {}

    def leaf(self, key):
        if key[0] == "const":
            return self.mask if key[1] == "1" else 0
        if key not in self.words:
            digest = b""
            counter = 0
            while len(digest) * 8 < self.width:
                digest += hashlib.blake2b(repr((key, counter)).encode(), key=self.seed).digest()
                counter += 1
            self.words[key] = int.from_bytes(digest, "little") & self.mask
        return self.words[key]

    def combine(self, design, cell, pin, children):
        kind = design.kind(cell)
        if kind == "buffer":
            return children[0][1]
        if kind == "inverter":
            return ~children[0][1] & self.mask
        stem = design.masters[cell].split("_ASAP7_")[0]
        names, function = self.functions[stem][pin]
        values = dict(children)
        return function(self.mask, *(values[name] for name in names))

    def net(self, design, net):
        return evaluate(design, net, self.memos[design.label], self.leaf, self.combine)


# PROOF
# Pairs of nets whose signatures agree are proved equal by Yosys. Each design is written as a
# combinational module cut at its leaves, with its own cell and wire names, so that equiv_make
# matches only the leaves and the pair outputs.
class Prover:
    def __init__(self, lib_dir, work_dir):
        self.libraries = sorted(str(path) for group in LIBERTY_GROUPS for vt in ("RVT", "LVT", "SLVT")
                                for path in Path(lib_dir).glob(f"asap7sc7p5t_{group}_{vt}_TT_*.lib.gz"))
        self.work_dir = Path(work_dir)
        self.runs = 0

    def module(self, design, name, prefix, nets, leaf_names, inverted=()):
        lines = []
        cells = []
        cell_set = set()
        wires = {}
        seen = set()

        def source(net):
            while True:
                found = design.driver.get(net)
                if found is None or found[0] == "<port>" or design.kind(found[0]) != "buffer":
                    return net
                net = inputs_of(design, found[0])[0][1]

        def text(net):
            net = source(net)
            key = leaf_key(design, net)
            if key is not None:
                if key[0] == "const":
                    return f"1'b{key[1]}"
                return leaf_names[key]
            return wires.setdefault(net, f"{prefix}{len(wires)}")

        stack = [source(net) for net in nets]
        while stack:
            net = stack.pop()
            if net in seen or leaf_key(design, net) is not None:
                continue
            seen.add(net)
            cell = design.driver[net][0]
            if cell in cell_set:
                continue
            cell_set.add(cell)
            cells.append(cell)
            for _, input_net in inputs_of(design, cell):
                stack.append(source(input_net))
        for index, cell in enumerate(cells):
            connections = []
            for pin, net in design.cells[cell].items():
                if net is None:
                    continue
                if design.directions[cell].get(pin) == "output":
                    if net in wires or net in seen:
                        connections.append(f".{pin}({text(net)})")
                else:
                    connections.append(f".{pin}({text(net)})")
            lines.append(f"  {design.masters[cell]} {prefix}c{index} ({', '.join(connections)});")
        outputs = [f"  assign p{index} = {'~' if index in inverted else ''}{text(net)};"
                   for index, net in enumerate(nets)]
        ports = sorted(leaf_names.values()) + [f"p{index}" for index in range(len(nets))]
        header = [f"module {name} ({', '.join(ports)});"]
        header += [f"  input {port};" for port in sorted(leaf_names.values())]
        header += [f"  output p{index};" for index in range(len(nets))]
        header += [f"  wire {wire};" for wire in wires.values()]
        return "\n".join(header + lines + outputs + ["endmodule", ""])

    def leaves(self, design, nets, found):
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = leaf_key(design, net)
            if key is not None:
                if key[0] != "const":
                    found.setdefault(key, f"l{len(found)}")
                continue
            for _, input_net in inputs_of(design, design.driver[net][0]):
                stack.append(input_net)

    # Large batches are split over several Yosys runs at once, at most 8 and each of at
    # least 400 pairs, because the proof time grows with the cones of the whole batch.
    def prove(self, design_a, design_b, pairs, inverted=frozenset()):
        if not pairs:
            return set()
        chunks = min(8, max(1, len(pairs) // 400))
        jobs = []
        for chunk in range(chunks):
            indices = list(range(chunk, len(pairs), chunks))
            self.runs += 1
            folder = self.work_dir / f"proof{self.runs}"
            folder.mkdir(parents=True, exist_ok=True)
            subset = [pairs[index] for index in indices]
            leaf_names = {}
            self.leaves(design_a, [a for a, _ in subset], leaf_names)
            self.leaves(design_b, [b for _, b in subset], leaf_names)
            (folder / "gold.v").write_text(self.module(design_a, "gold", "a", [a for a, _ in subset], leaf_names))
            flipped = {position for position, index in enumerate(indices) if index in inverted}
            (folder / "gate.v").write_text(self.module(design_b, "gate", "b", [b for _, b in subset], leaf_names,
                                                       flipped))
            script = [f"read_liberty -ignore_miss_func {library}" for library in self.libraries]
            script += [f"read_verilog {folder / 'gold.v'} {folder / 'gate.v'}",
                       "hierarchy -check", "flatten", "opt_clean",
                       "equiv_make gold gate equiv", "equiv_simple", "equiv_status"]
            (folder / "prove.ys").write_text("\n".join(script) + "\n")
            process = subprocess.Popen(["yosys", "-q", "-l", str(folder / "prove.log"), "-s", str(folder / "prove.ys")],
                                       stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
            jobs.append((indices, folder, process))
        proven = set()
        for indices, folder, process in jobs:
            _, error = process.communicate()
            log = (folder / "prove.log").read_text() if (folder / "prove.log").exists() else ""
            if process.returncode != 0 or not re.search(r"Found \d+ \$equiv cells in equiv", log):
                sys.exit(f"yosys failed in {folder}\n{error[-2000:]}")
            unproven = {int(index) for index in re.findall(r"Unproven \$equiv [^\n]*\\p(\d+)_gold", log)}
            proven |= {index for position, index in enumerate(indices) if position not in unproven}
        return proven


# ROOTS AND CLOCKS
class View:
    def __init__(self, design):
        self.design = design
        self.registers = {}
        self.gates = []
        self.macros = []
        for cell in design.masters:
            kind = design.kind(cell)
            if kind == "register":
                base = register_base(cell)
                if base in self.registers:
                    sys.exit(f"{design.label}: registers {self.registers[base]} and {cell} share a name")
                self.registers[base] = cell
            elif kind == "gate":
                self.gates.append(cell)
            elif kind == "macro":
                self.macros.append(cell)
        self.clock_of = {base: self.clock_source(cell) for base, cell in self.registers.items()}
        self.gate_members = defaultdict(set)
        for base, (kind, source) in self.clock_of.items():
            if kind == "gate":
                self.gate_members[source].add(base)

    def clock_source(self, cell):
        design = self.design
        net = design.cells[cell].get("CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            found = design.driver.get(net)
            if found is None or found[0] == "<port>":
                break
            driver = found[0]
            kind = design.kind(driver)
            if kind == "gate" and not driver.startswith("u_occ_"):
                match = SPLIT_GATE.match(driver)
                return ("gate", match.group(1) if match else driver)
            if kind not in ("buffer", "inverter"):
                break
            net = inputs_of(design, driver)[0][1]
        return ("net", net)

    def roots(self):
        design = self.design
        found = {}
        for base, cell in self.registers.items():
            for pin, net in design.cells[cell].items():
                if design.directions[cell].get(pin) == "input" and pin not in CLOCK_PINS | SCAN_PINS and net:
                    found[("register", base, pin)] = net
        for cell in self.macros:
            for pin, net in design.cells[cell].items():
                if design.directions[cell].get(pin) == "input" and pin not in CLOCK_PINS and net:
                    found[("macro", cell, pin)] = net
        for port in design.outputs:
            found[("output", port, "")] = port
        for cell in self.gates:
            if not UNIT_GATE.match(cell) and not SPLIT_GATE.match(cell):
                found[("gate", cell, "ENA")] = design.cells[cell].get("ENA")
        return found


# GATE MATCHING
# A unit gate is known by the registers that it clocks, because synthesis numbers gates anew.
def match_gates(old, new):
    matches = {}
    problems = []
    old_gate_of = {base: source for base, (kind, source) in old.clock_of.items() if kind == "gate"}
    for gate, members in sorted(new.gate_members.items()):
        existing = {base for base in members if base in old.registers}
        if not existing:
            matches[gate] = None
            continue
        old_gates = {old_gate_of.get(base) for base in existing}
        if len(old_gates) != 1 or None in old_gates:
            problems.append(f"NEW gate {gate} clocks registers of OLD gates {sorted(map(str, old_gates))}")
            continue
        old_gate = old_gates.pop()
        surviving = {base for base in old.gate_members[old_gate] if base in new.registers}
        if not surviving <= members:
            problems.append(f"NEW gate {gate} takes part of OLD gate {old_gate}")
            continue
        matches[gate] = old_gate
    return matches, problems


# PLAN
class Plan:
    def __init__(self, new, database, hasher, simulator):
        self.new = new
        self.database = database
        self.hasher = hasher
        self.simulator = simulator
        self.nets = []
        self.cells = []
        self.flops = []
        self.gates = []
        self.connects = []
        self.ports = []
        self.removes = []
        self.references = {}
        self.copied = {}
        self.flop_outputs = {}
        self.structural_reuse = {}
        self.signature_reuse = {}
        self.inverted_reuse = {}
        self.proven_reuse = {}
        self.refused_reuse = set()
        self.reused = Counter()
        self.new_masters = Counter()

    # Existing logic is reused only where the cell came from synthesis, so that no clock,
    # scan or repair cell takes new loads.
    def index_database(self, old_design):
        design = self.database.design
        for cell in design.cells:
            if design.kind(cell) not in ("logic", "inverter") or cell not in old_design.cells:
                continue
            for pin, net in design.cells[cell].items():
                if design.directions[cell].get(pin) == "output" and net is not None:
                    self.structural_reuse.setdefault(self.hasher.net(design, net), (cell, pin))
                    signature = self.simulator.net(design, net)
                    if signature not in (0, self.simulator.mask):
                        self.signature_reuse.setdefault(signature, (cell, pin))
                        self.inverted_reuse.setdefault(signature ^ self.simulator.mask, (cell, pin))

    def stops_at(self, net):
        new = self.new.design
        if leaf_key(new, net) is not None:
            return True
        cell = new.driver[net][0]
        if new.kind(cell) == "buffer":
            return False
        return self.hasher.net(new, net) in self.structural_reuse or net in self.proven_reuse

    # Nets of the new cones that match a database net by signature are proved in rounds. A
    # refused candidate is opened, and the nets below it may become candidates of their own.
    def prove_reuse(self, roots, prover):
        while True:
            candidates = []
            seen = set()
            stack = list(roots)
            new = self.new.design
            while stack:
                net = stack.pop()
                if net in seen or self.stops_at(net):
                    continue
                seen.add(net)
                cell = new.driver[net][0]
                if new.kind(cell) != "buffer" and net not in self.refused_reuse:
                    signature = self.simulator.net(new, net)
                    if signature in self.signature_reuse or signature in self.inverted_reuse:
                        candidates.append(net)
                        continue
                stack.extend(input_net for _, input_net in inputs_of(new, cell))
            if not candidates:
                return
            pairs = []
            matches = []
            inverted = set()
            for index, net in enumerate(candidates):
                signature = self.simulator.net(new, net)
                if signature in self.signature_reuse:
                    cell, pin = self.signature_reuse[signature]
                    matches.append((cell, pin, False))
                else:
                    cell, pin = self.inverted_reuse[signature]
                    matches.append((cell, pin, True))
                    inverted.add(index)
                pairs.append((net, self.database.design.cells[cell][pin]))
            proven = prover.prove(new, self.database.design, pairs, inverted)
            for index, net in enumerate(candidates):
                if index in proven:
                    self.proven_reuse[net] = matches[index]
                else:
                    self.refused_reuse.add(net)

    def new_net(self):
        name = f"eco_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def database_pin(self, cell, pin):
        return f"pin:{self.database.design.db_name(cell)}/{pin}"

    def reference(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.references:
                stack.pop()
                continue
            value, waiting = self.resolve(current)
            if waiting:
                stack.extend(waiting)
                continue
            self.references[current] = value
            stack.pop()
        return self.references[net]

    def resolve(self, net):
        new = self.new.design
        key = leaf_key(new, net)
        if key is not None:
            return self.leaf_reference(key), []
        cell, pin = new.driver[net]
        kind = new.kind(cell)
        if kind == "buffer":
            source = inputs_of(new, cell)[0][1]
            if source in self.references:
                return self.references[source], []
            return None, [source]
        number = self.hasher.net(new, net)
        if number in self.structural_reuse:
            self.reused["structure"] += 1
            return self.database_pin(*self.structural_reuse[number]), []
        if net in self.proven_reuse:
            reused_cell, reused_pin, inverted = self.proven_reuse[net]
            self.reused["proof"] += 1
            if not inverted:
                return self.database_pin(reused_cell, reused_pin), []
            output = self.new_net()
            name = f"eco_cell_{len(self.cells)}"
            self.cells.append((name, INVERTER, [("A", self.database_pin(reused_cell, reused_pin)), ("Y", output)]))
            self.new_masters[INVERTER] += 1
            return output, []
        inputs = inputs_of(new, cell)
        waiting = [input_net for _, input_net in inputs if input_net not in self.references]
        if waiting:
            return None, waiting
        if cell not in self.copied:
            outputs = {}
            for out_pin, out_net in new.cells[cell].items():
                if new.directions[cell].get(out_pin) == "output" and out_net is not None:
                    outputs[out_pin] = self.new_net()
            name = f"eco_cell_{len(self.cells)}"
            connections = [(input_pin, self.references[input_net]) for input_pin, input_net in inputs]
            connections += sorted(outputs.items())
            self.cells.append((name, new.masters[cell], connections))
            self.new_masters[new.masters[cell]] += 1
            self.copied[cell] = outputs
        return self.copied[cell][pin], []

    def leaf_reference(self, key):
        database = self.database.design
        if key[0] == "const":
            return f"tie{key[1]}"
        if key[0] == "port":
            if key[1] not in database.inputs:
                sys.exit(f"input port {key[1]} is not in the database")
            return f"port:{database.db_name(key[1])}"
        if key[0] == "register":
            base, pin = key[1], key[2]
            if base in self.flop_outputs:
                return self.flop_outputs[base]
            cell = self.database.registers.get(base)
            if cell is None:
                sys.exit(f"register {base} is read but is neither in the database nor new")
            if database.cells[cell].get(pin) is None:
                sys.exit(f"database register {cell} has no net on {pin}")
            return self.database_pin(cell, pin)
        if key[0] == "macro":
            if database.cells.get(key[1], {}).get(key[2]) is None:
                sys.exit(f"macro pin {key[1]}/{key[2]} has no net in the database")
            return self.database_pin(key[1], key[2])
        sys.exit(f"new logic reads {key}, which the plan cannot name")

    def write(self, path):
        lines = [f"eco_net {net}" for net in self.nets]
        for name, master, connections in self.cells:
            pins = " ".join(f"{pin} {tcl_word(ref)}" for pin, ref in connections)
            lines.append(f"eco_cell {name} {master} {{{pins}}}")
        for name, enable, clock in self.gates:
            lines.append(f"eco_gate {name} {{ENA {tcl_word(enable)}}} {tcl_word(clock)}")
        for name, master, data, output, clock in self.flops:
            lines.append(f"eco_flop {tcl_word(name)} {master} {{D {tcl_word(data)} QN {tcl_word(output)}}} "
                         f"{tcl_word(clock)}")
        for cell, pin, ref in self.connects:
            lines.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(ref)}")
        for port, ref in self.ports:
            lines.append(f"eco_port {tcl_word(port)} {tcl_word(ref)}")
        for cell in self.removes:
            lines.append(f"eco_remove {tcl_word(cell)}")
        Path(path).write_text("".join(line + "\n" for line in lines))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def like_register(new, database, clock_net, unit):
    candidates = []
    for base, cell in new.registers.items():
        if base in database.registers and new.design.cells[cell].get("CLK") == clock_net:
            candidates.append((unit_of(base) != unit, base))
    if not candidates:
        sys.exit(f"no existing register runs on clock net {clock_net}")
    base = min(candidates)[1]
    return f"like:{database.design.db_name(database.registers[base])}"


# COMPARISON
def compare(arguments):
    lef_directions = read_lef_directions(Path(arguments.platform) / "lef")
    functions = read_liberty_functions(Path(arguments.platform) / "lib" / "NLDM")
    old_design = read_design(arguments.old, lef_directions, "OLD")
    new_design = read_design(arguments.new, lef_directions, "NEW")
    database_design = read_design(arguments.database, lef_directions, "DB")
    hasher = Hasher()
    simulator = Simulator(functions)
    work_dir = tempfile.mkdtemp(prefix="eco_netlist_")
    prover = Prover(Path(arguments.platform) / "lib" / "NLDM", work_dir)
    old = View(old_design)
    new = View(new_design)
    database = View(database_design)

    # Registers and clock gates
    missing = sorted(set(old.registers) - set(database.registers))
    if missing:
        sys.exit(f"{len(missing)} OLD registers are not in the database, first {missing[0]}")
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    database_splits = defaultdict(list)
    for cell in database.gates:
        match = SPLIT_GATE.match(cell)
        database_splits[match.group(1) if match else cell].append(cell)
    errors = []
    for gate, members in old.gate_members.items():
        if database.gate_members.get(gate) != members:
            errors.append(f"OLD gate {gate} does not clock the same registers in the database")
    gate_matches, problems = match_gates(old, new)
    errors += problems
    for base in set(old.registers) & set(new.registers):
        old_kind, old_source = old.clock_of[base]
        new_kind, new_source = new.clock_of[base]
        if old_kind != new_kind or (old_kind == "net" and old_source != new_source):
            errors.append(f"register {base} moves from {old_kind} {old_source} to {new_kind} {new_source}")
    if errors:
        for line in errors[:40]:
            print("error:", line, file=sys.stderr)
        sys.exit(f"{len(errors)} clocking differences cannot be written as a plan")

    # Roots of both designs
    old_roots = old.roots()
    new_roots = new.roots()
    for gate in old.gate_members:
        old_roots[("gate", gate, "ENA")] = old_design.cells[gate]["ENA"]
    for gate, old_gate in gate_matches.items():
        if old_gate is not None:
            new_roots[("gate", old_gate, "ENA")] = new_design.cells[gate]["ENA"]
    for key in old_roots:
        if key not in new_roots and not (key[0] == "register" and key[1] in removed):
            sys.exit(f"root {key} is gone from NEW")

    # Changed roots by structure, signature and proof
    structure_same = 0
    changed = []
    candidates = []
    for key, net in sorted(new_roots.items()):
        if key[0] == "register" and key[1] in added:
            continue
        if key not in old_roots:
            sys.exit(f"root {key} is new and is not a register")
        if hasher.net(new_design, net) == hasher.net(old_design, old_roots[key]):
            structure_same += 1
        elif simulator.net(new_design, net) != simulator.net(old_design, old_roots[key]):
            changed.append(key)
        else:
            candidates.append(key)
    proven = prover.prove(old_design, new_design, [(old_roots[key], new_roots[key]) for key in candidates])
    changed += [key for index, key in enumerate(candidates) if index not in proven]
    changed.sort()

    # New cones
    plan = Plan(new, database, hasher, simulator)
    plan.index_database(old_design)
    for base in added:
        cell = new.registers[base]
        master = new_design.masters[cell]
        if not re.match(r"^DFFHQNx\d_", master) or set(new_design.cells[cell]) - {"CLK", "D", "QN"}:
            sys.exit(f"new register {cell} ({master}) is not a plain DFFHQN flop")
        plan.flop_outputs[base] = plan.new_net()
    cone_roots = [new_roots[key] for key in changed]
    cone_roots += [new_design.cells[new.registers[base]]["D"] for base in added]
    cone_roots += [new_design.cells[gate]["ENA"] for gate, old_gate in gate_matches.items() if old_gate is None]
    plan.prove_reuse(cone_roots, prover)

    changed_units = Counter()
    gates_changed = 0
    for key in changed:
        kind, name, pin = key
        ref = plan.reference(new_roots[key])
        if kind == "register":
            plan.connects.append((database_design.db_name(database.registers[name]), pin, ref))
            changed_units[unit_of(name)] += 1
        elif kind == "macro":
            plan.connects.append((database_design.db_name(name), pin, ref))
            changed_units[unit_of(name)] += 1
        elif kind == "gate":
            for cell in sorted(database_splits.get(name, [name])):
                plan.connects.append((database_design.db_name(cell), "ENA", ref))
            members = old.gate_members.get(name) or {name}
            changed_units[Counter(unit_of(base) for base in members).most_common(1)[0][0]] += 1
            gates_changed += 1
        else:
            plan.ports.append((database_design.db_name(name), ref))
            changed_units["top"] += 1

    # New unit clock gates
    gate_references = {}
    new_gates = 0
    for gate, old_gate in sorted(gate_matches.items()):
        if old_gate is not None:
            gate_references[gate] = f"gate:{database_design.db_name(old_gate)}"
            continue
        unit = Counter(unit_of(base) for base in new.gate_members[gate]).most_common(1)[0][0]
        name = f"eco_gate_{len(plan.gates)}"
        clock = like_register(new, database, new_design.cells[gate]["CLK"], unit)
        plan.gates.append((name, plan.reference(new_design.cells[gate]["ENA"]), clock))
        gate_references[gate] = f"newgate:{name}"
        changed_units[unit] += 1
        new_gates += 1

    # New and removed registers
    for base in added:
        cell = new.registers[base]
        kind, source = new.clock_of[base]
        if kind == "gate":
            clock = gate_references[source]
        else:
            clock = like_register(new, database, new_design.cells[cell]["CLK"], unit_of(base))
        data = plan.reference(new_design.cells[cell]["D"])
        plan.flops.append((new_design.db_name(cell), new_design.masters[cell], data, plan.flop_outputs[base], clock))
        changed_units[unit_of(base)] += 1
    for base in removed:
        plan.removes.append(database_design.db_name(database.registers[base]))
    plan.write(arguments.plan)

    # Summary
    kinds = Counter(kind for kind, _, _ in changed)
    report = [
        f"OLD {arguments.old} sha256 {digest(arguments.old)}",
        f"NEW {arguments.new} sha256 {digest(arguments.new)}",
        f"DB {arguments.database} sha256 {digest(arguments.database)}",
        f"plan {arguments.plan}",
        "",
        f"registers: OLD {len(old.registers)}, NEW {len(new.registers)}, database {len(database.registers)}",
        f"unit clock gates: OLD {len(old.gate_members)}, NEW {len(new.gate_members)}, "
        f"database {len(database.gate_members)} ({sum(map(len, database_splits.values()))} gate cells)",
        f"roots compared: {len(new_roots) - sum(1 for key in new_roots if key[0] == 'register' and key[1] in added)}",
        f"  same structure: {structure_same}",
        f"  other structure, proved equal: {len(proven)}",
        f"  changed: {len(changed)} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items())) or 'none'})",
        "",
        "changes by unit (changed roots, new registers, new gates):",
    ]
    report += [f"  {unit:<40} {count}" for unit, count in sorted(changed_units.items())] or ["  none"]
    report += [
        "",
        f"new cells: {len(plan.cells)}, new nets: {len(plan.nets)}",
        f"database nets reused: {plan.reused['structure']} by structure, {plan.reused['proof']} by proof "
        f"({len(plan.refused_reuse)} candidates refused)",
    ]
    report += [f"  {master:<32} {count}" for master, count in sorted(plan.new_masters.items())]
    report.append(f"new registers: {len(added)}")
    report += [f"  {new.registers[base]}" for base in added]
    report.append(f"removed registers: {len(removed)}")
    report += [f"  {old.registers[base]}" for base in removed]
    report.append(f"unit clock gates changed: {gates_changed + new_gates} (enable changed {gates_changed}, new {new_gates})")
    report += ["", "changed roots:"]
    report += [f"  {kind} {name} {pin}".rstrip() for kind, name, pin in changed] or ["  none"]
    text = "\n".join(report) + "\n"
    if arguments.summary:
        Path(arguments.summary).write_text(text)
    print(text, end="")
    if not arguments.keep:
        shutil.rmtree(work_dir, ignore_errors=True)
    else:
        print(f"proof files kept in {work_dir}")


def main():
    parser = argparse.ArgumentParser(description="Write the ECO plan that turns the database into the new netlist.")
    parser.add_argument("old", help="synthesized netlist of the release")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("database", help="final database of the release (.odb, or its .v)")
    parser.add_argument("plan", help="plan file to write")
    parser.add_argument("--summary", help="summary file to write")
    parser.add_argument("--platform", default=str(DEFAULT_PLATFORM), help="kit folder with lef/ and lib/NLDM/")
    parser.add_argument("--keep", action="store_true", help="keep the proof files")
    compare(parser.parse_args())


if __name__ == "__main__":
    main()
