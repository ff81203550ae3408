#!/usr/bin/env python3
"""Registers that a functional change adds or changes, and their fan-in cones.

Compares two netlists of the same synthesis script register by register: a
register is changed when the logic in front of any of its input pins (data,
enable or clock cone) differs in structure up to the registers, ports and
constants that feed it. The cones of new and changed registers in the new
netlist are written as a list of cells and connections for flow/scripts/eco_apply.tcl.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
# Clock gates get numbered names from synthesis, so they are keyed by structure
GATE = re.compile(r"^ICG")
# Synthesis buffers are removed before placement and differ from run to run
BUFFER = re.compile(r"^(BUF|HB)")


def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}       # name -> (master, {pin: net})
        self.driver = {}      # net -> (cell, pin) or ("port", name) or ("const", value)
        self.loads = defaultdict(list)
        self.ports = {}
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = self.split_statements(text)
        widths = {}
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                name = strip_name(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    widths[name] = (high, low)
                if keyword in ("input", "output", "inout"):
                    self.ports[name] = keyword
            elif keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                self.alias[self.bit(match.group(1))] = self.bit(match.group(2))
            elif keyword in ("module", "endmodule"):
                continue
            else:
                match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    raise SystemExit(f"unparsed statement: {statement[:120]}")
                master = match.group(1)
                name = strip_name(match.group(2))
                pins = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", match.group(3)):
                    bits = self.bits(value)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                self.cells[name] = (master, pins)
        for name, direction in self.ports.items():
            if name in widths:
                high, low = widths[name]
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise SystemExit(f"no LEF for {master} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions[master].get(pin, directions[master].get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    raise SystemExit(f"{master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def split_statements(text):
        return [statement.strip() for statement in text.split(";")]

    def bits(self, text):
        text = text.strip()
        if not text:
            return [None]
        if text.startswith("{"):
            return [self.bit(part) for part in re.split(r",(?![^\[]*\])", text[1:-1])]
        return [self.bit(text)]

    @staticmethod
    def bit(text):
        text = text.strip()
        if text.startswith("\\"):
            match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
            return match.group(1) + (match.group(2) or "")
        return re.sub(r"\s+", "", text)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def source(self, net):
        net = self.resolve(net)
        if re.match(r"^\d+'[bh]", net):
            return ("const", net[-1])
        return self.driver.get(net, ("undriven", net))


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


def clock_source(netlist, register):
    """The clock gate or port that clocks a register, through buffers."""
    net = netlist.cells[register][1]["CLK"]
    while True:
        source = netlist.source(net)
        if source[0] in ("port", "const", "undriven"):
            return source
        master, pins = netlist.cells[source[0]]
        if not BUFFER.match(master):
            return source
        net = pins["A"]


def intern(table, item):
    return table.setdefault(item, len(table))


def canonical(master, inputs):
    """Inputs of a gate in an order that ignores swaps of equivalent pins."""
    groups = defaultdict(list)
    for name, value in inputs:
        groups[re.sub(r"\d+$", "", name)].append(value)
    return tuple(sorted(tuple(sorted(values)) for values in groups.values()))


def structure(netlist, table):
    """Key of a net's logic up to registers, ports and constants, through buffers.
    Keys are numbers from a table shared by both netlists; pins of a group (A1, A2)
    and groups of one size (the A and B of AO22, or every input of MAJ) may swap."""
    memo = {}

    def key(net):
        stack = [netlist.resolve(net)]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = netlist.source(current)
            if source[0] in ("port", "const", "undriven"):
                memo[current] = intern(table, source)
                stack.pop()
                continue
            cell, pin = source
            master, pins = netlist.cells[cell]
            if is_sequential(master) and not GATE.match(master):
                memo[current] = intern(table, ("register", cell, pin))
                stack.pop()
                continue
            if BUFFER.match(master):
                inputs = [("A", netlist.resolve(pins["A"]))]
            else:
                inputs = [(name, netlist.resolve(net)) for name, net in sorted(pins.items())
                          if name != pin and net is not None]
            missing = [value for _, value in inputs if value not in memo]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(master):
                memo[current] = memo[inputs[0][1]]
            else:
                memo[current] = intern(table, (master, pin, canonical(master, [(name, memo[value]) for name, value in inputs])))
            stack.pop()
        return memo[netlist.resolve(net)]

    return key


def kept_nets(base, instances, table):
    """Nets of the base, by key, whose driving gate is still in the database."""
    key = structure(base, table)
    kept = {}
    for net, source in base.driver.items():
        if source[0] == "port" or source[0] not in instances:
            continue
        master = base.cells[source[0]][0]
        if is_sequential(master) or BUFFER.match(master):
            continue
        kept.setdefault(key(net), source)
    return kept


def cone(netlist, register, cut=lambda net: None):
    """Combinational cells in front of a register's input pins, up to nets that cut() finds."""
    master, pins = netlist.cells[register]
    cells = set()
    stack = [net for pin, net in pins.items()
             if net is not None and pin != "CLK" and netlist.driver.get(netlist.resolve(net)) != (register, pin)]
    while stack:
        net = stack.pop()
        source = netlist.source(net)
        if source[0] in ("port", "const", "undriven") or cut(net):
            continue
        cell, pin = source
        cell_master, cell_pins = netlist.cells[cell]
        if is_sequential(cell_master) or cell in cells:
            continue
        if not BUFFER.match(cell_master):
            cells.add(cell)
        for name, net in cell_pins.items():
            if name != pin and net is not None:
                stack.append(net)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--changed", required=True, help="patterns of the registers whose next state changes")
    parser.add_argument("--database-netlist", required=True, help="netlist of the database that the ECO starts from")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="cells and connections to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    base = Netlist(args.base, directions)
    new = Netlist(args.new, directions)
    base_registers = {name for name, (master, _) in base.cells.items() if is_sequential(master) and not GATE.match(master)}
    new_registers = {name for name, (master, _) in new.cells.items() if is_sequential(master) and not GATE.match(master)}

    added = sorted(new_registers - base_registers)
    removed = sorted(base_registers - new_registers)
    if removed:
        raise SystemExit(f"eco_cones: registers of the base missing from the new netlist: {removed[:5]}")
    patterns = [line.split()[0] for line in open(args.changed) if line.strip() and not line.startswith("#")]
    changed = []
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = sorted(name for name in base_registers & new_registers if expression.match(name))
        if not matches:
            raise SystemExit(f"eco_cones: no register matches {pattern}")
        changed += matches

    instances = set()
    with open(args.database_netlist) as handle:
        for line in handle:
            match = re.match(r"\s*[A-Za-z]\w*_ASAP7_\w+\s+(\\\S+|\S+)\s*\(", line)
            if match:
                instances.add(strip_name(match.group(1)))
    table = {}
    kept = kept_nets(base, instances, table)
    new_key = structure(new, table)

    def cut(net):
        source = new.source(net)
        if source[0] in ("port", "const", "undriven") or is_sequential(new.cells[source[0]][0]):
            return None
        return kept.get(new_key(net))

    cells = set()
    for register in added + changed:
        cells |= cone(new, register, cut)

    with open(args.report, "w") as report:
        report.write(f"registers: {len(new_registers)} in the new netlist, {len(base_registers)} in the base\n")
        report.write(f"added: {len(added)}\nchanged: {len(changed)}\n")
        report.write(f"cone cells: {len(cells)}\n")
        for title, names in (("added", added), ("changed", changed)):
            for name in names:
                report.write(f"{title} {name} {new.cells[name][0]} {len(cone(new, name, cut))}\n")
        masters = defaultdict(int)
        for cell in cells:
            masters[new.cells[cell][0]] += 1
        for master in sorted(masters):
            report.write(f"cone master {master} {masters[master]}\n")

    flops = sorted(name for name in new_registers - set(added) if "CLK" in new.cells[name][1])
    clock_sources = {name: clock_source(new, name) for name in flops}
    with open(args.patch, "w") as patch:
        patch.write("# generated by flow/scripts/eco_cones.py\n")
        for register in added:
            patch.write(f"register add {{{register}}} {new.cells[register][0]}\n")
            clock = clock_source(new, register)
            siblings = sorted(name for name in flops if clock_sources[name] == clock)
            if not siblings:
                raise SystemExit(f"eco_cones: no existing register shares the clock of {register}")
            patch.write(f"clock {{{register}}} {' '.join('{' + name + '}' for name in siblings)}\n")
        for register in changed:
            patch.write(f"register change {{{register}}} {new.cells[register][0]}\n")
        for register in added + changed:
            master, pins = new.cells[register]
            for pin, net in sorted(pins.items()):
                if net is not None and pin != "CLK" and directions[master].get(pin) == "INPUT":
                    patch.write(f"pin {{{register}}} {pin} {describe(new, net, cut)}\n")
        for cell in sorted(cells):
            master, pins = new.cells[cell]
            patch.write(f"cell {{{cell}}} {master}\n")
            for pin, net in sorted(pins.items()):
                if net is not None and directions[master].get(pin) == "INPUT":
                    patch.write(f"pin {{{cell}}} {pin} {describe(new, net, cut)}\n")
    print(f"eco_cones: {len(added)} added and {len(changed)} changed registers, {len(cells)} cone cells")
    return 0


def describe(netlist, net, cut):
    source = netlist.source(net)
    while source[0] not in ("port", "const", "undriven") and BUFFER.match(netlist.cells[source[0]][0]):
        net = netlist.cells[source[0]][1]["A"]
        source = netlist.source(net)
    kept = cut(net)
    if kept:
        return f"kept {{{kept[0]}}} {kept[1]}"
    if source[0] == "port":
        return f"port {{{source[1]}}}"
    if source[0] == "const":
        return f"const {source[1]}"
    if source[0] == "undriven":
        return f"net {{{netlist.resolve(net)}}}"
    cell, pin = source
    if is_sequential(netlist.cells[cell][0]):
        return f"register {{{cell}}} {pin}"
    return f"net {{{cell}}} {pin}"


if __name__ == "__main__":
    sys.exit(main())
