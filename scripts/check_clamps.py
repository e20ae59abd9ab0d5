#!/usr/bin/env python3
# Combine region clamp check

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile

# Timing repair may resize a clamp or change its threshold voltage; it stays a two-input AND on VDD
CLAMP_MASTER = re.compile(r"^AND2x(2|4|6)_ASAP7_75t_(R|L|SL)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"check_clamps: {text}", flush=True)


# Liberty pin directions and cell kinds

def read_liberty(paths):
    cells = {}
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_re = re.compile(r"^\s*direction\s*:\s*(\w+)")
    function_re = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    sequential_re = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|^\s*clock_gating_integrated_cell\s*:")
    clock_gate_re = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = {"pins": {}, "functions": {}, "sequential": False, "clock_gate": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = pin_re.match(line)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                    elif pin is not None:
                        match = direction_re.match(line)
                        if match and depth == pin_depth + 1:
                            cell["pins"][pin] = match.group(1)
                        match = function_re.match(line)
                        if match and depth == pin_depth + 1:
                            cell["functions"][pin] = match.group(1).replace(" ", "")
                    if sequential_re.match(line):
                        cell["sequential"] = True
                    if clock_gate_re.match(line):
                        cell["clock_gate"] = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def liberty_files(platform):
    paths = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_*.lib*")))
    paths += sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "fake*.lib")))
    if not paths:
        raise CheckError(f"no Liberty files under {platform}/lib/NLDM")
    return paths


def cell_view(cells, master):
    if master in cells:
        return cells[master]
    base = VT_SUFFIX.sub("_ASAP7_75t_R", master)
    return cells.get(base)


def is_repeater(view):
    if view is None or view["sequential"]:
        return False
    inputs = [p for p, d in view["pins"].items() if d == "input"]
    outputs = [p for p, d in view["pins"].items() if d == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = view["functions"].get(outputs[0], "")
    return function in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})", f"({inputs[0]})")


# Structural Verilog reader

TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN_RE.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind in ("number", "name", "symbol"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None)
        return self.tokens[self.index]

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError("netlist ends early")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise CheckError(f"expected '{expected}', found '{token[1]}' (token {self.index})")
        self.index += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def skip_parens(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def parse_modules(self):
        modules = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value != "module":
                raise CheckError(f"expected 'module', found '{value}'")
            module = self.parse_module()
            modules[module.name] = module
        return modules

    def parse_module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_parens()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    raise CheckError(f"module {module.name}: ANSI port lists are not read")
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout"):
                self.parse_declaration(module, value)
            elif value in ("wire", "reg", "tri", "supply0", "supply1", "wand", "wor"):
                self.parse_declaration(module, None)
            elif value in ("parameter", "localparam", "defparam"):
                self.skip_to(";")
            elif value == "assign":
                self.parse_assign(module)
            elif kind == "name":
                self.parse_instance(module, value)
            else:
                raise CheckError(f"module {module.name}: unexpected '{value}'")

    def parse_declaration(self, module, direction):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        if self.peek()[1] == "signed":
            self.take()
        width = self.parse_range()
        while True:
            name = self.take()[1]
            if direction:
                module.directions[name] = direction
            if width is not None:
                module.ranges[name] = width
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"module {module.name}: bad declaration near '{name}'")

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            parts = []
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.parse_expression()
                self.take("}")
                return ("concat", [inner] * count)
            while True:
                parts.append(self.parse_expression())
                separator = self.take()[1]
                if separator == "}":
                    return ("concat", parts)
                if separator != ",":
                    raise CheckError(f"bad concatenation near '{separator}'")
        if kind == "number":
            self.take()
            return ("const", value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                lsb = msb
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take()[1])
                self.take("]")
                return ("select", value, msb, lsb)
            return ("ref", value)
        raise CheckError(f"bad expression at '{value}'")

    def parse_assign(self, module):
        while True:
            left = self.parse_expression()
            self.take("=")
            right = self.parse_expression()
            module.assigns.append((left, right))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"module {module.name}: bad assign")

    def parse_instance(self, module, master):
        if self.peek()[1] == "#":
            self.take()
            self.skip_parens()
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                expression = None
            else:
                expression = self.parse_expression()
            self.take(")")
            connections[pin] = expression
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["1'b1" if (value >> i) & 1 else "1'b0" for i in range(31, -1, -1)]
    size, rest = text.split("'", 1)
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = format(value, "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit * per_digit
            else:
                bits += format(int(digit, 16), "b").zfill(per_digit)
    width = int(size) if size else len(bits)
    bits = bits.zfill(width)[-width:]
    return [f"1'b{b}" for b in bits]


def module_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def expression_bits(module, expression):
    kind = expression[0]
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "ref":
        return module_bits(module, expression[1])
    if kind == "select":
        name, msb, lsb = expression[1:]
        if name not in module.ranges:
            if msb == lsb:
                return [f"{name}[{msb}]"]
            raise CheckError(f"module {module.name}: part select of undeclared '{name}'")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    bits = []
    for part in expression[1]:
        bits += expression_bits(module, part)
    return bits


class Netlist:
    def __init__(self):
        self.parent = {}
        self.cells = {}
        self.ports = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.parent[first] = second


def flatten(modules, top, liberty):
    netlist = Netlist()
    if top not in modules:
        raise CheckError(f"top module {top} not found")

    def scoped(prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def elaborate(module, prefix, path):
        for left, right in module.assigns:
            left_bits = expression_bits(module, left)
            right_bits = expression_bits(module, right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"module {module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                netlist.join(scoped(prefix, a), scoped(prefix, b))
        for master, name, connections in module.instances:
            full_name = prefix + name
            if master in modules:
                child = modules[master]
                for pin, expression in connections.items():
                    if expression is None:
                        continue
                    outer = expression_bits(module, expression)
                    inner = module_bits(child, pin)
                    if len(outer) != len(inner):
                        raise CheckError(f"{full_name}.{pin}: {len(outer)} bits on a {len(inner)}-bit port")
                    for a, b in zip(outer, inner):
                        netlist.join(scoped(prefix, a), full_name + "/" + b)
                elaborate(child, full_name + "/", path + [name])
                continue
            view = cell_view(liberty, master)
            if view is None and not any(connections.values()):
                # Tap and fill cells have no signal pin and no Liberty view
                continue
            if view is None:
                raise CheckError(f"{full_name}: no Liberty view of {master}")
            pins = []
            for pin, expression in connections.items():
                if expression is None:
                    continue
                direction = view["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"{full_name}: {master} has no pin {pin}")
                for bit in expression_bits(module, expression):
                    pins.append((pin, direction, scoped(prefix, bit)))
            netlist.cells[full_name] = {"master": master, "view": view, "pins": pins, "path": path + [name]}

    top_module = modules[top]
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        if direction is None:
            raise CheckError(f"top port {port} has no direction")
        for bit in module_bits(top_module, port):
            netlist.ports[bit] = direction
    elaborate(top_module, "", [])
    for cell in netlist.cells.values():
        cell["pins"] = [(pin, direction, netlist.find(net)) for pin, direction, net in cell["pins"]]
    netlist.ports = {netlist.find(bit): (bit, direction) for bit, direction in netlist.ports.items()}
    return netlist


def read_netlist(path, top, liberty):
    with open(path, errors="replace") as handle:
        text = handle.read()
    return read_netlist_text(text, top, liberty)


def read_netlist_text(text, top, liberty):
    return flatten(Parser(tokenize(text)).parse_modules(), top, liberty)


# Placed database

ODB_DUMP = r"""
import json, sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
result = {"regions": {}, "insts": {}}
for region in block.getRegions():
    result["regions"][region.getName()] = [[b.xMin(), b.yMin(), b.xMax(), b.yMax()] for b in region.getBoundaries()]
for inst in block.getInsts():
    group = inst.getGroup()
    box = inst.getBBox()
    supply = [t.getNet().getName() if t.getNet() else None for t in inst.getITerms() if t.getSigType() == "POWER"]
    result["insts"][inst.getName()] = {
        "group": group.getName() if group else None,
        "box": [box.xMin(), box.yMin(), box.xMax(), box.yMax()],
        "status": inst.getPlacementStatus(),
        "supply": supply,
        "macro": inst.getMaster().isBlock(),
    }
with open(sys.argv[2], "w") as out:
    json.dump(result, out)
"""

# Leave out fill, decap and tap cells, which have no signal pin
NETLIST_TCL = """
read_db {%s}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical {%s}
"""


def netlist_from_odb(path, output):
    script = output + ".tcl"
    with open(script, "w") as handle:
        handle.write(NETLIST_TCL % (path, output))
    run = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script],
                         capture_output=True, text=True, timeout=900)
    if run.returncode != 0 or not os.path.isfile(output):
        raise CheckError(f"openroad could not write a netlist from {path}: {run.stderr.strip()[-400:]}")
    return output


def read_odb(path):
    if not os.path.isfile(path):
        raise CheckError(f"no database {path}")
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.py")
        output = os.path.join(scratch, "dump.json")
        with open(script, "w") as handle:
            handle.write(ODB_DUMP)
        run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script, path, output],
                             capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not os.path.isfile(output):
            raise CheckError(f"openroad could not read {path}: {run.stderr.strip()[-400:]}")
        with open(output) as handle:
            dump = json.load(handle)

    # Drop the escapes that the database keeps before brackets, which the netlist does not write
    dump["insts"] = {name.replace("\\", ""): entry for name, entry in dump["insts"].items()}
    return dump


def supply_of(odb, name):
    entry = odb["insts"].get(name)
    if entry is None or len(entry["supply"]) != 1:
        return None
    return entry["supply"][0]


def switched_cells(netlist, odb, supply):
    return {name for name in netlist.cells if supply_of(odb, name) == supply}


# Clamp proof

def in_region_by_name(name, region):
    return name.startswith(region + "/") or name.startswith(region + ".")


def analyse(netlist, odb, args, cone_limit=16):
    region = args.region
    group = args.group
    on_supply = args.always_on_supply
    off_supply = args.switched_supply
    bypass_ports = set(args.bypass_port)
    problems = []
    drivers = {}
    loads = {}
    for name, cell in netlist.cells.items():
        for pin, direction, net in cell["pins"]:
            if direction == "output":
                drivers.setdefault(net, []).append((name, pin))
            elif direction == "input":
                loads.setdefault(net, []).append((name, pin))
            else:
                problems.append(f"{name}.{pin} is {direction}, not read")
    for net, (bit, direction) in netlist.ports.items():
        if direction == "input":
            drivers.setdefault(net, []).append((None, bit))
        else:
            loads.setdefault(net, []).append((None, bit))

    # Take the switched side from each cell's supply pin, and hold the group and the hierarchy to it
    switched = switched_cells(netlist, odb, off_supply)
    if not switched:
        raise CheckError(f"no cell of the netlist is on {off_supply}")
    missing = [name for name in netlist.cells if name not in odb["insts"]]
    if missing:
        problems.append(f"{len(missing)} netlist instances are not in the database, first {missing[0]}")
    unpowered = sorted(name for name in netlist.cells
                       if name in odb["insts"] and supply_of(odb, name) not in (on_supply, off_supply))
    for name in unpowered[:10]:
        problems.append(f"{name} has supply {odb['insts'][name]['supply']}, neither {on_supply} nor {off_supply}")
    if len(unpowered) > 10:
        problems.append(f"... {len(unpowered) - 10} more cells on neither supply")
    groups = {name: odb["insts"].get(name, {}).get("group") for name in netlist.cells}
    strays = sorted({name for name in netlist.cells if in_region_by_name(name, region) and name not in switched}
                    | {name for name in switched if groups[name] != group}
                    | {name for name in netlist.cells if groups[name] == group and name not in switched})
    for name in strays[:20]:
        problems.append(f"{name} is on {supply_of(odb, name)} in group {groups[name]}, against its hierarchy or group")
    if len(strays) > 20:
        problems.append(f"... {len(strays) - 20} more cells whose supply disagrees with hierarchy or group")

    for net, sources in drivers.items():
        if len(sources) > 1:
            names = ", ".join(f"{c or 'port'}.{p}" for c, p in sources[:3])
            problems.append(f"net {net} has {len(sources)} drivers: {names}")

    # Trace the clamp control back to its register
    control_cache = {}

    def control_cone(net):
        if net in control_cache:
            return control_cache[net]
        registers = set()
        ports = set()
        cone = set()
        faults = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            sources = drivers.get(current, [])
            if not sources:
                faults.append(f"control net {current} has no driver")
                continue
            for cell_name, pin in sources:
                if cell_name is None:
                    ports.add(pin)
                    continue
                cell = netlist.cells[cell_name]
                if supply_of(odb, cell_name) != on_supply:
                    faults.append(f"control passes {cell_name} on {supply_of(odb, cell_name)}")
                    continue
                if cell["view"]["sequential"]:
                    registers.add(cell_name)
                    continue
                cone.add(cell_name)
                # Count only logic gates, since repair builds long buffer chains on the clamp control
                if not is_repeater(cell["view"]) and len([c for c in cone if not is_repeater(netlist.cells[c]["view"])]) > cone_limit:
                    faults.append(f"control cone exceeds {cone_limit} cells")
                    pending = []
                    break
                pending += [n for p, d, n in cell["pins"] if d == "input"]
        stray_ports = sorted(p for p in ports if p not in bypass_ports)
        if stray_ports:
            faults.append(f"control reads ports {', '.join(stray_ports)}")
        if len(registers) != 1:
            faults.append(f"control reaches {len(registers)} registers, not one")
        foreign = sorted(r for r in registers if not in_region_by_name(r, args.control_unit))
        if foreign:
            faults.append(f"control register {foreign[0]} is not in {args.control_unit}")
        result = (frozenset(registers), frozenset(cone), faults)
        control_cache[net] = result
        return result

    boundary = 0
    clamps = {}
    repeaters = set()
    unclamped = []
    control_sets = {}

    def walk(net, origin, trail):
        for cell_name, pin in loads.get(net, []):
            if cell_name is None:
                unclamped.append(f"{origin} reaches port {pin}{trail}")
                continue
            if cell_name in switched:
                continue
            cell = netlist.cells[cell_name]
            if CLAMP_MASTER.match(cell["master"]) and pin == "A":
                control = [n for p, d, n in cell["pins"] if p == "B"]
                if not control:
                    unclamped.append(f"{origin} reaches {cell_name}, whose B is open{trail}")
                    continue
                registers, cone, faults = control_cone(control[0])
                if faults:
                    unclamped.append(f"{origin} reaches {cell_name}, but its B is not a clamp control: {'; '.join(faults)}")
                    continue
                clamps[cell_name] = (origin, registers)
                control_sets.setdefault(registers, []).append(cell_name)
                continue
            if is_repeater(cell["view"]) and cell_name not in repeaters:
                repeaters.add(cell_name)
                output = [n for p, d, n in cell["pins"] if d == "output"]
                walk(output[0], origin, f"{trail} via {cell_name}")
                continue
            if cell_name in repeaters:
                continue
            unclamped.append(f"{origin} reaches {cell_name}.{pin} ({cell['master']}){trail}")

    for name in sorted(switched):
        for pin, direction, net in netlist.cells[name]["pins"]:
            if direction != "output":
                continue
            outside = [c for c, p in loads.get(net, []) if c is None or c not in switched]
            if not outside:
                continue
            boundary += 1
            walk(net, f"{name}.{pin} (net {net})", "")

    # Hold every clamp to the always-on supply and outside the region
    boxes = odb["regions"].get(group)
    if not boxes:
        problems.append(f"database has no region {group}")
        boxes = []
    for name in sorted(clamps):
        entry = odb["insts"].get(name)
        if entry is None:
            continue
        if supply_of(odb, name) != on_supply:
            problems.append(f"clamp {name} is on {supply_of(odb, name)}, not {on_supply}")
        x0, y0, x1, y1 = entry["box"]
        if entry["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            problems.append(f"clamp {name} is not placed ({entry['status']})")
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
                problems.append(f"clamp {name} lies inside region {group}")
    if repeaters:
        problems.append(f"{len(repeaters)} always-on repeaters read switched nets, first {sorted(repeaters)[0]}")

    if len(control_sets) > 1:
        summary = "; ".join(f"{len(v)} clamps on {sorted(k)}" for k, v in control_sets.items())
        problems.append(f"clamps are held by different registers: {summary}")

    return {
        "boundary": boundary,
        "clamps": clamps,
        "repeaters": sorted(repeaters),
        "unclamped": unclamped,
        "problems": problems,
        "registers": sorted(set().union(*control_sets.keys())) if control_sets else [],
        "switched": len(switched),
    }


def passed(result):
    return bool(not result["unclamped"] and not result["problems"] and result["clamps"])


def report(result, label):
    say(f"{label}: {result['switched']} instances on the switched supply")
    say(f"{label}: {result['boundary']} boundary nets, {len(result['clamps'])} clamps, "
        f"{len(result['repeaters'])} repeaters, {len(result['unclamped'])} unclamped")
    if result["registers"]:
        say(f"{label}: clamp control from {', '.join(result['registers'])}")
    for line in result["unclamped"][:40]:
        say(f"UNCLAMPED {line}")
    if len(result["unclamped"]) > 40:
        say(f"... {len(result['unclamped']) - 40} more unclamped")
    for line in result["problems"]:
        say(f"PROBLEM {line}")
    return passed(result)


# Self-test mutants

def rewire(netlist, name, pin, net):
    cell = netlist.cells[name]
    netlist.cells[name] = dict(cell, pins=[(p, d, net if p == pin else n) for p, d, n in cell["pins"]])


def self_test(netlist, odb, args, baseline):
    if not baseline["clamps"]:
        raise CheckError("self-test needs at least one proven clamp")
    clamp = sorted(baseline["clamps"])[0]
    origin = baseline["clamps"][clamp][0]
    register = sorted(baseline["clamps"][clamp][1])[0]
    pins = {p: n for p, d, n in netlist.cells[clamp]["pins"]}
    switched = switched_cells(netlist, odb, args.switched_supply)
    region_flop = next(name for name in sorted(switched) if netlist.cells[name]["view"]["sequential"])
    other_flops = [name for name in sorted(netlist.cells) if name not in switched and name != register
                   and netlist.cells[name]["view"]["sequential"] and not netlist.cells[name]["view"]["clock_gate"]]
    other_flop = next((name for name in other_flops if in_region_by_name(name, args.control_unit)), other_flops[0])
    output_of = {name: [n for p, d, n in netlist.cells[name]["pins"] if d == "output"][0]
                 for name in (region_flop, other_flop)}
    caught = 0
    total = 0

    def expect(label, result, words):
        nonlocal caught, total
        total += 1
        lines = [f"UNCLAMPED {line}" for line in result["unclamped"]]
        lines += [f"PROBLEM {line}" for line in result["problems"]]
        hits = [line for line in lines if all(word in line for word in words)]
        if not passed(result) and hits:
            caught += 1
            say(f"mutant {label}: FAIL as it must, {hits[0]}")
        else:
            say(f"mutant {label}: not caught ({len(lines)} findings, none naming {' and '.join(words)})")

    # Bypass the clamp, so that its loads read the region net
    say(f"self-test: bypassing {clamp}")
    saved = dict(netlist.cells)
    for name, cell in saved.items():
        if name != clamp and any(n == pins["Y"] for p, d, n in cell["pins"]):
            netlist.cells[name] = dict(cell, pins=[(p, d, pins["A"] if n == pins["Y"] else n) for p, d, n in cell["pins"]])
    expect("bypass", analyse(netlist, odb, args), [origin, "reaches"])
    netlist.cells = dict(saved)

    # Drive the clamp's control from a region register
    say(f"self-test: driving B of {clamp} from {region_flop}, on {args.switched_supply}")
    rewire(netlist, clamp, "B", output_of[region_flop])
    expect("region control", analyse(netlist, odb, args), [clamp, "not a clamp control"])
    netlist.cells = dict(saved)

    # Drive the clamp's control from an always-on register that is not the clamp register
    say(f"self-test: driving B of {clamp} from {other_flop}")
    rewire(netlist, clamp, "B", output_of[other_flop])
    expect("second register", analyse(netlist, odb, args), [other_flop])
    netlist.cells = dict(saved)

    # Move the clamp onto the switched supply
    say(f"self-test: moving {clamp} onto {args.switched_supply}")
    entry = odb["insts"][clamp]
    odb["insts"][clamp] = dict(entry, supply=[args.switched_supply], group=args.group)
    expect("switched clamp", analyse(netlist, odb, args), [clamp])
    odb["insts"][clamp] = entry

    # Cut the netlist text short
    total += 1
    with open(args.netlist, errors="replace") as handle:
        text = handle.read()
    say("self-test: reading the netlist cut at two thirds")
    try:
        read_netlist_text(text[: len(text) * 2 // 3], args.top, LIBERTY)
        say("mutant truncated: read without error")
    except CheckError as error:
        say(f"mutant truncated: FAIL as it must, {error}")
        caught += 1
    return caught, total


LIBERTY = {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="netlist of the database; written from it when left out")
    parser.add_argument("--odb", required=True, help="final database, which gives each cell's supply and place")
    parser.add_argument("--top", default="kwango_moe")
    parser.add_argument("--region", default="u_cmb")
    parser.add_argument("--group", default="CMB")
    parser.add_argument("--always-on-supply", default="VDD")
    parser.add_argument("--switched-supply", default="VDD_CMB")
    parser.add_argument("--control-unit", default="u_pwr_ctrl")
    # scan_mode opens every clamp for scan shift while the regulator's acknowledge pin is high, so the clamp control
    # may read those two ports
    parser.add_argument("--bypass-port", action="append", default=["scan_mode", "pmu_cmb_ack"])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    checked = False
    caught = total = 0
    try:
        say(f"reading Liberty from {args.platform}")
        LIBERTY.update(read_liberty(liberty_files(args.platform)))
        say(f"{len(LIBERTY)} cells in Liberty")
        scratch = tempfile.TemporaryDirectory()
        if args.netlist is None:
            say(f"writing the netlist of {args.odb}")
            args.netlist = netlist_from_odb(os.path.abspath(args.odb), os.path.join(scratch.name, "from_odb.v"))
        if not os.path.isfile(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")
        say(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist, args.top, LIBERTY)
        say(f"{len(netlist.cells)} cells, {len(netlist.ports)} port bits")
        say(f"reading {args.odb}")
        odb = read_odb(args.odb)
        say(f"{len(odb['insts'])} instances in the database")
        result = analyse(netlist, odb, args)
        checked = report(result, os.path.basename(args.netlist))
        say("self-test: every mutant of this design must fail")
        caught, total = self_test(netlist, odb, args, result)
    except (CheckError, OSError, subprocess.TimeoutExpired, StopIteration) as error:
        say(f"ERROR {error!r}" if isinstance(error, StopIteration) else f"ERROR {error}")
    say(f"self-test: {caught} of {total} mutants caught")
    verdict = checked and total > 0 and caught == total
    print("check_clamps: " + ("PASS" if verdict else "FAIL"))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
