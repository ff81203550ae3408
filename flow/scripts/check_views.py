#!/usr/bin/env python3
# Hand-off views against the interface table and sign-off's port slacks
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

CORNERS = {"slow": "SS", "fast": "FF"}
MODE = "func"

# Pin sides, from the specification's floorplan
SIDES = [
    ("s_axis_ing_*", "west"),
    ("occ_strobe", "west"),
    ("m_axis_rpt_*", "east"),
    ("ring_*", "east"),
    ("scan_*", "north"),
    ("clk", "south"),
]


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def line(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1

    def note(self, name, text):
        print(f"NOTE {name}: {text}")


def read(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# Interface table

def interface_ports(path):
    text = read(path)
    section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n[-=]+\n", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no Ports section")
    rows = []
    for block in re.split(r"^[ \t]*\* - ", section.group(1), flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^[ \t]*-(?:[ \t]|$)", "- " + block, flags=re.M)[1:]]
        rows.append([re.sub(r"\s+", " ", cell) for cell in cells])
    if not rows or rows[0][:4] != ["Port", "Dir", "Width", "Clock"]:
        raise Unreadable(f"{path}: the port table has no Port, Dir, Width, Clock header")
    ports = []
    for row in rows[1:]:
        if len(row) < 5 or not re.fullmatch(r"``\w+``", row[0]) or row[1] not in ("in", "out") or not row[2].isdigit():
            raise Unreadable(f"{path}: cannot read the port table row {row}")
        name = row[0].strip("`")
        width = int(row[2])
        clocks = [clock.strip() for clock in row[3].split(",") if clock.strip()]
        bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
        clock_of = {}
        for index, bit in enumerate(bits):
            if len(clocks) <= 1:
                clock_of[bit] = clocks[0] if clocks else ""
                continue
            ring = re.search(r"chain (\d+) (?:is the ring chain|holds ring_clk registers)", text)
            if not ring or "ring_clk" not in clocks:
                raise Unreadable(f"{path}: {name} lists clocks {clocks} without saying which bit takes which")
            clock_of[bit] = "ring_clk" if index == int(ring.group(1)) else "clk"
        ports.append({"name": name, "direction": row[1], "width": width, "bits": bits, "clock": clock_of})
    return ports


# LEF abstract

def lef_pins(path):
    text = read(path)
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    size = macro and re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2))
    if not size:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(2), re.S | re.M):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        if not direction or not shapes or any(layer is None for layer, _ in shapes):
            raise Unreadable(f"{path}: cannot read PIN {match.group(1)}")
        pins[match.group(1)] = {
            "direction": direction.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    declared = len(re.findall(r"^\s*PIN \S+\s*$", macro.group(2), re.M))
    if not pins or declared != len(pins):
        raise Unreadable(f"{path}: read {len(pins)} of {declared} PIN statements in MACRO {macro.group(1)}")
    return float(size.group(1)), float(size.group(2)), pins


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    touching = []
    if x0 <= 0.0005:
        touching.append("west")
    if x1 >= width - 0.0005:
        touching.append("east")
    if y0 <= 0.0005:
        touching.append("south")
    if y1 >= height - 0.0005:
        touching.append("north")
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_lef(report, path, ports, limits):
    width, height, pins = lef_pins(path)
    top_signal = layer_number(limits["routing"]["top_layer"])
    supply_layer = limits["routing"]["top_supply_layer"]
    wanted = {}
    for port in ports:
        for bit in port["bits"]:
            wanted[bit] = port
    missing = [bit for bit in wanted if bit not in pins]
    report.line(not missing, "lef/pins", f"{len(wanted)} port bits of the interface table, {len(missing)} missing from the LEF"
                + (f" ({', '.join(missing[:8])})" if missing else ""))

    wrong = []
    for bit, port in wanted.items():
        pin = pins.get(bit)
        if pin and (pin["direction"] != {"in": "INPUT", "out": "OUTPUT"}[port["direction"]] or pin["use"] != "SIGNAL"):
            wrong.append(f"{bit} {pin['direction']} {pin['use']}")
    report.line(not wrong, "lef/direction", f"{len(wrong)} pins with another direction or use than the table"
                + (f" ({', '.join(wrong[:8])})" if wrong else ""))

    buses = {}
    for name in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
    uneven = [f"{name}[{max(bits)}:{min(bits)}] for width {wanted_width}"
              for name, bits in buses.items()
              for wanted_width in [next((port["width"] for port in ports if port["name"] == name), 1)]
              if bits != set(range(wanted_width))]
    report.line(not uneven, "lef/buses", f"{len(buses)} buses, {len(uneven)} with other bits than the table"
                + (f" ({', '.join(uneven)})" if uneven else ""))

    supplies = {"VDD": "POWER", "VSS": "GROUND"}
    extra = [name for name in pins if name not in wanted and name not in supplies]
    report.line(not extra, "lef/extra", f"{len(extra)} pins that the table does not list" + (f" ({', '.join(extra[:8])})" if extra else ""))
    for name, use in supplies.items():
        pin = pins.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        ok = pin is not None and pin["use"] == use and layers == [supply_layer]
        text = f"USE {pin['use']} on {', '.join(layers)}, {len(pin['shapes'])} shapes" if pin else "missing"
        report.line(ok, f"lef/{name}", text if ok else f"{text}, wanted {use} on {supply_layer}")

    high = [f"{bit} on {layer}" for bit in wanted if bit in pins for layer, _ in pins[bit]["shapes"]
            if layer_number(layer) is None or layer_number(layer) > top_signal]
    report.line(not high, "lef/layers", f"signal pins on M1 to M{top_signal}: {len(high)} elsewhere" + (f" ({', '.join(high[:8])})" if high else ""))

    astray = []
    unstated = []
    for bit in wanted:
        if bit not in pins:
            continue
        sides = {side_of(box, width, height) for _, box in pins[bit]["shapes"]}
        rule = next((side for pattern, side in SIDES if fnmatch.fnmatchcase(bit, pattern)), None)
        if rule is None:
            unstated.append(f"{bit} {'/'.join(sorted(sides))}")
        elif sides != {rule}:
            astray.append(f"{bit} on {'/'.join(sorted(sides))}, not {rule}")
    report.line(not astray, "lef/sides", f"{len(wanted) - len(unstated)} pins with a side in the specification, {len(astray)} elsewhere"
                + (f" ({'; '.join(astray[:8])})" if astray else ""))
    if unstated:
        report.note("lef/sides", f"no side given for {', '.join(unstated)}")
    if "clk" in pins:
        x0, _, x1, _ = pins["clk"]["shapes"][0][1]
        centre = (x0 + x1) / 2 / width
        report.line(1 / 3 <= centre <= 2 / 3, "lef/clk", f"clock pin at {centre:.0%} of the south edge (mid-south: middle third)")
    return pins


# Liberty

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise Unreadable(f"{path}: cannot read Liberty at line {text.count(chr(10), 0, position) + 1}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2):
            tokens.append((match.group(2), match.group(2)))
        elif match.group(3):
            tokens.append(("word", match.group(3)))
    return tokens


def liberty_parse(path):
    tokens = liberty_tokens(read(path), path)
    position = 0

    def peek():
        if position >= len(tokens):
            raise Unreadable(f"{path}: Liberty ends inside a group")
        return tokens[position][0]

    def take(kind=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: Liberty ends inside a group")
        token = tokens[position]
        if kind and token[0] != kind:
            raise Unreadable(f"{path}: unparsed Liberty near token {position} ({token[1]!r}, wanted {kind})")
        position += 1
        return token

    def body(group):
        while True:
            if peek() == "}":
                take("}")
                return
            kind, name = take()
            if kind not in ("word", "string"):
                raise Unreadable(f"{path}: unparsed Liberty statement at {name!r} in {group.kind}")
            following = take()[0]
            if following == ":":
                values = []
                while peek() != ";":
                    values.append(take()[1])
                take(";")
                group.attributes[name] = " ".join(values)
            elif following == "(":
                arguments = []
                while peek() != ")":
                    token = take()
                    if token[0] != ",":
                        arguments.append(token[1])
                take(")")
                ending = take()[0]
                if ending == "{":
                    child = Group(name, arguments)
                    group.groups.append(child)
                    body(child)
                elif ending == ";":
                    group.complex.setdefault(name, []).append(arguments)
                else:
                    raise Unreadable(f"{path}: unparsed Liberty after {name}(...) in {group.kind}")
            else:
                raise Unreadable(f"{path}: unparsed Liberty statement {name!r} in {group.kind}")

    kind, name = take("word")
    take("(")
    arguments = []
    while peek() != ")":
        token = take()
        if token[0] != ",":
            arguments.append(token[1])
    take(")")
    take("{")
    library = Group(name, arguments)
    body(library)
    if name != "library" or position != len(tokens):
        raise Unreadable(f"{path}: not one library group")
    return library


def numbers(text, path):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"{path}: cannot read table values {text[:40]!r}")


def table_at(group, transition, path):
    # One-index tables only, looked up by input transition
    values = [value for row in group.complex.get("values", []) for text in row for value in numbers(text, path)]
    index = [value for row in group.complex.get("index_1", []) for text in row for value in numbers(text, path)]
    if group.complex.get("index_2") or len(index) != len(values) or len(index) < 2:
        raise Unreadable(f"{path}: table {group.kind} is not a table of one index with values")
    at = 1
    while at < len(index) - 1 and transition > index[at]:
        at += 1
    share = (transition - index[at - 1]) / (index[at] - index[at - 1])
    return values[at - 1] + share * (values[at] - values[at - 1])


def liberty_model(path, cell_name):
    library = liberty_parse(path)
    unit = re.fullmatch(r"1(ps|ns)", library.attributes.get("time_unit", "").strip('"'))
    capacitance = library.complex.get("capacitive_load_unit", [[]])[0]
    if not unit or capacitance != ["1", "fF"]:
        raise Unreadable(f"{path}: time unit {library.attributes.get('time_unit')} or load unit {capacitance} not ps/ns and fF")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    cells = [cell for cell in library.children("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no single cell {cell_name}")
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
        for pin in members:
            name = pin.arguments[0]
            arcs = []
            for timing in pin.children("timing"):
                arcs.append({
                    "related": timing.attributes.get("related_pin", "").strip('"'),
                    "type": timing.attributes.get("timing_type", "combinational"),
                    "tables": {table.kind: table for table in timing.groups},
                })
            pins[name] = {
                "direction": pin.attributes.get("direction"),
                "clock": pin.attributes.get("clock") == "true",
                "capacitance": float(pin.attributes.get("capacitance", "0")),
                "arcs": arcs,
                "scale": scale,
            }
    return pins


# Budgets and constraints

def budgets(config_path):
    config = tomllib.loads(read(config_path))
    entries = []
    include = config.get("include")
    # one included file or a list of them, such as the limits and a frozen table
    names = [include] if isinstance(include, str) else list(include or [])
    included = {}
    for name in names:
        table = tomllib.loads(read(os.path.join(os.path.dirname(os.path.dirname(config_path)) or ".", name)))
        entries += [dict(entry, specification=True) for entry in table.get("timing", {}).get("port", [])]
        included.update(table)
    entries += config.get("timing", {}).get("port", [])
    return entries, included if names else config


def port_budget(entries, port, clock_period_ns):
    bound = {}
    for entry in entries:
        if not fnmatch.fnmatchcase(port, entry["name"]) or MODE not in entry.get("modes", [MODE]):
            continue
        for key in ("input", "output"):
            if key in bound:
                continue
            if f"{key}_ns" in entry:
                bound[key] = [1000.0 * value for value in entry[f"{key}_ns"]]
            elif f"{key}_pct" in entry:
                bound[key] = [10.0 * clock_period_ns * value for value in entry[f"{key}_pct"]]
        if entry.get("specification") and ("input" in bound or "output" in bound):
            bound.setdefault("specification", True)
        if "load_ff" in entry and "load" not in bound:
            bound["load"] = float(entry["load_ff"])
    return bound


def sdc_clocks(path):
    text = read(path)
    clocks = {}
    for match in re.finditer(r"^create_clock -name (\w+) -period ([\d.]+)", text, re.M):
        clocks[match.group(1)] = {"period": float(match.group(2))}
    for match in re.finditer(r"^set_clock_latency -source ([\d.]+) \[get_clocks (\w+)\]", text, re.M):
        clocks.setdefault(match.group(2), {})["latency"] = float(match.group(1))
    for match in re.finditer(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks (\w+)\]", text, re.M):
        clocks.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
    derates = {}
    for match in re.finditer(r"^set_timing_derate -(early|late) -cell_delay -net_delay ([\d.]+)\s*$", text, re.M):
        derates[match.group(1)] = float(match.group(2))
    return clocks, derates


# Sign-off's timing facts

def signoff_facts(path):
    slacks = {}
    references = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 7:
                raise Unreadable(f"{path}:{number}: cannot read the slack line")
            side, role, at_port, value, end, start = fields[1:7]
            if at_port == "1":
                slacks.setdefault((end, role), []).append(1000.0 * float(value))
            else:
                slacks.setdefault((start, role), []).append(1000.0 * float(value))
        elif fields[0] == "reference":
            references[fields[1]] = 1000.0 * float(fields[3])
    if not slacks or not references:
        raise Unreadable(f"{path}: no slack or reference lines")
    return slacks, references


def clock_report(path):
    # Insertion per clock (latest late and earliest early arrival) and the port budgets' reference pins
    text = read(path)
    clocks = {}
    current = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 9 and words[1] == "late" and words[0] in ("clk", "ring_clk"):
            current = words[0]
            clocks[current] = {"late_max": float(words[6])}
        elif len(words) == 5 and words[0] == "early" and current:
            clocks[current]["early_min"] = float(words[1])
    section = re.search(r"^Falling edge at the same pins.*?\n(.*?)\n\n", text, re.S | re.M)
    for line in (section.group(1).splitlines()[1:] if section else []):
        words = line.split()
        if len(words) == 3 and words[0] in clocks:
            clocks[words[0]]["fall_late_max"] = float(words[1])
            clocks[words[0]]["fall_early_min"] = float(words[2])
    if not all("fall_late_max" in clocks.get(clock, {}) for clock in ("clk", "ring_clk")):
        raise Unreadable(f"{path}: no falling edge rows of clk and ring_clk")
    references = {}
    section = re.search(r"^Reference pins of the port budgets.*?\n(.*?)\n\n", text, re.S | re.M)
    for line in (section.group(1).splitlines()[1:] if section else []):
        words = line.split()
        if len(words) == 5:
            references[words[0]] = {"pin": words[1], "early": float(words[2]), "late": float(words[3]), "nominal": float(words[4])}
    if not all("early_min" in clocks.get(clock, {}) for clock in ("clk", "ring_clk")) or set(references) != {"clk", "ring_clk"}:
        raise Unreadable(f"{path}: no late and early rows or no reference pins of clk and ring_clk")
    return clocks, references


def reference_pins(path):
    # The reference pins that sign-off's SDC chose, with their nominal arrival
    found = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 4:
            found[fields[1]] = (fields[2], 1000.0 * float(fields[3]))
    return found


def run_openroad(work, name, script, what):
    # Write NAME.tcl in WORK, run it there with one thread, and return its log;
    # a run that fails, reports an error or does not print "NAME: done" is unreadable
    with open(os.path.join(work, f"{name}.tcl"), "w") as channel:
        channel.write(script)
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as channel:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(work, f"{name}.tcl")],
                                stdout=channel, stderr=subprocess.STDOUT, cwd=work).returncode
    text = read(log)
    if status != 0 or f"{name}: done" not in text or re.search(r"^\[ERROR|^Error", text, re.M):
        raise Unreadable(f"{log}: {what} did not run to its end (exit {status})")
    return text


def harness(arguments, corner, bits, entries, clocks, derates, references, loads, libraries, technology):
    # A netlist with the block as one cell, sign-off's port drivers and loads,
    # and the block's own derates replaced by 1.0, timed by OpenROAD
    work = os.path.abspath(os.path.join(arguments.work, corner))
    os.makedirs(work, exist_ok=True)
    buses = {}
    for bit, port in bits.items():
        buses.setdefault(port["name"], port)
    declarations = []
    connections = []
    for name, port in sorted(buses.items()):
        width = f"[{port['width'] - 1}:0] " if port["width"] > 1 else ""
        declarations.append(f"  {'input' if port['direction'] == 'in' else 'output'} {width}{name};")
        connections.append(f"    .{name}({name})")
    with open(os.path.join(work, "harness.v"), "w") as channel:
        channel.write(f"// Generated by flow/scripts/check_views.py: the {arguments.design} model as one cell\n")
        channel.write(f"module {arguments.design}_harness ({', '.join(sorted(buses))});\n")
        channel.write("\n".join(declarations) + "\n")
        channel.write(f"  {arguments.design} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")

    spine = clocks[arguments.spine]
    lines = [f"# Generated by flow/scripts/check_views.py for the {corner} corner (ps, fF)"]
    for clock in ("clk", "ring_clk"):
        lines.append(f"create_clock -name {clock} -period {clocks[clock]['period']} [get_ports {clock}]")
    lines.append(f"create_clock -name {arguments.spine} -period {spine['period']}")
    lines.append(f"set_clock_latency -source {spine['latency']} [get_clocks {arguments.spine}]")
    # The reference pins inside the block, as virtual clocks at their arrivals.
    # A port delay with a reference pin takes the pin's late arrival on setup
    # paths and its early arrival on hold paths, at inputs and at outputs alike,
    # while a virtual clock that captures at an output takes its early latency
    # for setup and its late latency for hold.  The outputs get clocks of their own.
    for clock in ("clk", "ring_clk"):
        for virtual, early, late in ((f"{clock}_mean", "early", "late"), (f"{clock}_mean_out", "late", "early")):
            lines.append(f"create_clock -name {virtual} -period {clocks[clock]['period']}")
            lines.append(f"set_clock_latency -source -early {references[clock][early]:.4f} [get_clocks {virtual}]")
            lines.append(f"set_clock_latency -source -late {references[clock][late]:.4f} [get_clocks {virtual}]")
    for clock, real in (("clk", "clk"), ("ring_clk", "ring_clk"), (arguments.spine, "clk"), ("clk_mean", "clk"), ("ring_clk_mean", "ring_clk"),
                        ("clk_mean_out", "clk"), ("ring_clk_mean_out", "ring_clk")):
        lines.append(f"set_clock_uncertainty -setup {clocks[real]['setup']} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -hold {clocks[real]['hold']} [get_clocks {clock}]")
    lines.append("set_propagated_clock [get_clocks {clk ring_clk}]")
    lines.append(f"set_timing_derate -early -cell_delay -net_delay {derates['early']}")
    lines.append(f"set_timing_derate -late -cell_delay -net_delay {derates['late']}")
    lines.append("set_timing_derate -early -cell_delay -cell_check 1.0 [get_cells u_block]")
    lines.append("set_timing_derate -late -cell_delay -cell_check 1.0 [get_cells u_block]")
    lines.append(f"set_driving_cell -lib_cell {arguments.driver} -pin Y [all_inputs]")
    compared = {}
    for bit, port in bits.items():
        clock = port["clock"][bit]
        if clock not in ("clk", "ring_clk"):
            continue
        budget = port_budget(entries, bit, clocks[clock]["period"] / 1000.0)
        key = "input" if port["direction"] == "in" else "output"
        if key not in budget:
            raise Unreadable(f"no {key} budget for {bit}")
        low, high = budget[key]
        chosen = [f"{clock}_mean" + ("_out" if key == "output" else "")] + ([arguments.spine] if clock == "clk" and budget.get("specification") else [])
        compared[bit] = {"references": chosen, "direction": key, "clock": clock}
        command = "set_input_delay" if key == "input" else "set_output_delay"
        for reference in chosen:
            lines.append(f"{command} -clock {reference} -max {high:.4f} -add_delay [get_ports {{{bit}}}]")
            lines.append(f"{command} -clock {reference} -min {low:.4f} -add_delay [get_ports {{{bit}}}]")
        if key == "output":
            lines.append(f"set_load {budget.get('load', 0.0)} [get_ports {{{bit}}}]")
    with open(os.path.join(work, "harness.sdc"), "w") as channel:
        channel.write("\n".join(lines) + "\n")

    script = (f"# Generated by flow/scripts/check_views.py\nread_lef {technology}\n"
              f"read_lef {os.path.abspath(os.path.join(arguments.views, arguments.design + '.lef'))}\n"
              + "".join(f"read_liberty {path}\n" for path in libraries) + f"""read_liberty -max {os.path.abspath(os.path.join(arguments.views, f"{arguments.design}_{corner}.lib"))}
read_liberty -min {os.path.abspath(os.path.join(arguments.views, f"{arguments.design}_{corner}_min.lib"))}
read_verilog {os.path.abspath(os.path.join(work, "harness.v"))}
link_design {arguments.design}_harness
read_sdc {os.path.abspath(os.path.join(work, "harness.sdc"))}
suppress_message STA 1010
foreach port [concat [all_inputs] [all_outputs]] {{
  set option [expr {{ [sta::port_direction $port] == "input" ? "-from" : "-to" }}]
  foreach side {{max min}} {{
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {{
      if {{ [$end is_unconstrained] }} continue
      set reference [expr {{ $option == "-from" ? [get_name [get_property $end startpoint_clock]] : [get_name [$end target_clk]] }}]
      puts [format "slack\\t%s\\t%s\\t%s\\t%.4f" [get_full_name $port] $side $reference [expr {{ 1e12 * [$end slack] }}]]
    }}
  }}
}}
# Other drivers on the timed data inputs, the clock ports keeping the SDC's
foreach driver {{{' '.join(arguments.drivers)}}} {{
  set_driving_cell -lib_cell $driver -pin Y [get_ports {{{' '.join(sorted(bit for bit, facts in compared.items() if facts['direction'] == 'input'))}}}]
  foreach port [get_ports {{{' '.join(sorted(bit for bit, facts in compared.items() if facts['direction'] == 'input'))}}}] {{
    foreach side {{max min}} {{
      foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {{
        if {{ [$end is_unconstrained] }} continue
        puts [format "dslack\\t%s\\t%s\\t%s\\t%.4f" $driver [get_full_name $port] $side [expr {{ 1e12 * [$end slack] }}]]
      }}
    }}
  }}
}}
set_driving_cell -lib_cell {arguments.driver} -pin Y [all_inputs]
foreach clock {{clk ring_clk}} {{
  set pin [get_pins u_block/$clock]
  set edge [expr {{ [get_property [get_clocks $clock] period] / 2 }}]
  puts [format "driver\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
          [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]]
  puts [format "fdriver\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $clock [expr {{ [get_property $pin arrival_max_fall] - $edge }}] \
          [expr {{ [get_property $pin arrival_min_fall] - $edge }}] [get_property $pin slew_max_fall] [get_property $pin slew_min_fall]]
}}
foreach load {{{' '.join(str(load) for load in loads)}}} {{
  set_load $load [all_outputs]
  foreach port [all_outputs] {{
    foreach transition {{rise fall}} {{
      set late ""
      set early ""
      foreach end [find_timing_paths -path_delay min_max -${{transition}}_to $port -group_path_count 100 -endpoint_path_count 1] {{
        set arrival [expr {{ 1e12 * [$end data_arrival_time] }}]
        if {{ [$end min_max] == "max" && ($late == "" || $arrival > $late) }} {{ set late $arrival }}
        if {{ [$end min_max] == "min" && ($early == "" || $arrival < $early) }} {{ set early $arrival }}
      }}
      if {{ $late != "" }} {{
        puts [format "arrival\\t%s\\t%s\\t%s\\t%.4f\\t%.4f" [get_full_name $port] $load $transition $late $early]
      }}
    }}
  }}
}}
puts "harness: done"
""")
    text = run_openroad(work, "harness", script, "the harness")
    slacks = {}
    arrivals = {}
    drivers = {}
    driven = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "dslack" and len(fields) == 5:
            driven.setdefault((fields[1], fields[2], fields[3]), []).append(float(fields[4]))
        elif fields[0] == "slack" and len(fields) == 5:
            slacks.setdefault((fields[1], fields[2], fields[3]), []).append(float(fields[4]))
        elif fields[0] == "arrival" and len(fields) == 6:
            arrivals[(fields[1], float(fields[2]), fields[3])] = (float(fields[4]), float(fields[5]))
        elif fields[0] == "driver" and len(fields) == 6:
            drivers.setdefault(fields[1], {}).update({"late": (float(fields[2]), float(fields[4])), "early": (float(fields[3]), float(fields[5]))})
        elif fields[0] == "fdriver" and len(fields) == 6:
            drivers.setdefault(fields[1], {}).update({"fall_late": (float(fields[2]), float(fields[4])), "fall_early": (float(fields[3]), float(fields[5]))})
    if set(drivers) != {"clk", "ring_clk"} or not all(len(entry) == 4 for entry in drivers.values()):
        raise Unreadable(f"{log}: no driver arrival at the model's clock pins")
    return compared, slacks, arrivals, drivers, driven


def flat_drivers(arguments, corner, inputs, libraries, lefs):
    # The flat hand-off netlist with its SPEF and the mode SDC, one corner loaded
    # as at sign-off, with each driver on the timed data inputs: the worst setup
    # and hold slack of every input, whatever its reference
    work = os.path.abspath(os.path.join(arguments.work, corner))
    os.makedirs(work, exist_ok=True)
    views = os.path.abspath(arguments.views)
    ports = " ".join(sorted(inputs))
    script = ("# Generated by flow/scripts/check_views.py\n"
              + "".join(f"read_lef {path}\n" for path in lefs)
              + "".join(f"read_liberty {path}\n" for path in libraries)
              + f"""read_verilog {views}/{arguments.design}.v
link_design {arguments.design}
read_spef {views}/{arguments.design}_{corner}.spef
set ::clock_tree_built 1
read_sdc {os.path.abspath(arguments.sdc)}
suppress_message STA 1010
foreach driver {{{' '.join(arguments.drivers)}}} {{
  set_driving_cell -lib_cell $driver -pin Y [get_ports {{{ports}}}]
  foreach port [get_ports {{{ports}}}] {{
    foreach side {{max min}} {{
      foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {{
        if {{ [$end is_unconstrained] }} continue
        puts [format "dslack\\t%s\\t%s\\t%s\\t%.4f" $driver [get_full_name $port] $side [expr {{ 1e12 * [$end slack] }}]]
      }}
    }}
  }}
}}
puts "flat: done"
""")
    text = run_openroad(work, "flat", script, "the flat timing")
    found = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "dslack" and len(fields) == 5:
            found.setdefault((fields[1], fields[2], fields[3]), []).append(float(fields[4]))
    return found


def flat_arrivals(path):
    found = {}
    libraries = []
    lefs = []
    technology = None
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "library" and len(fields) == 2:
            libraries.append(fields[1])
        elif fields[0] == "lef" and len(fields) == 2:
            lefs.append(fields[1])
        elif fields[0] == "technology" and len(fields) == 2:
            technology = fields[1]
        elif fields[0] == "arrival":
            if len(fields) != 6:
                raise Unreadable(f"{path}: cannot read {line!r}")
            found[(fields[1], float(fields[2]), fields[3])] = (float(fields[4]), float(fields[5]))
    if not found:
        raise Unreadable(f"{path}: no arrival lines")
    if not libraries or not technology:
        raise Unreadable(f"{path}: no cell libraries or technology LEF of the corner")
    return found, libraries, technology, lefs


def compare(report, arguments, ports, entries, clocks, derates):
    bits = {bit: port for port in ports for bit in port["bits"]}
    for corner in arguments.corners:
        signoff_corner = CORNERS[corner]
        model = liberty_model(os.path.join(arguments.views, f"{arguments.design}_{corner}.lib"), arguments.design)
        hold_model = liberty_model(os.path.join(arguments.views, f"{arguments.design}_{corner}_min.lib"), arguments.design)
        timing_dir = os.path.join(arguments.signoff, "timing", MODE, signoff_corner)
        slacks, _ = signoff_facts(os.path.join(timing_dir, "sta.tsv"))
        insertion, references = clock_report(os.path.join(arguments.clock_reports, f"clock_{corner}.txt"))

        # Arcs a timing model needs, in both views
        for label, pins in (("", model), ("min/", hold_model)):
            lacking = [bit for bit in bits if bit not in pins]
            report.line(not lacking, f"lib/{corner}/{label}pins", f"{len(bits)} port bits, {len(lacking)} without a pin" + (f" ({', '.join(lacking[:8])})" if lacking else ""))
            wrong = []
            for bit, port in bits.items():
                pin = pins.get(bit)
                clock = port["clock"][bit]
                if not pin:
                    continue
                kinds = {(arc["type"], arc["related"]) for arc in pin["arcs"]}
                if clock == "" and not pin["clock"]:
                    wrong.append(f"{bit} not a clock pin")
                elif clock in clocks and port["direction"] == "in":
                    wrong += [f"{bit} no {kind} from {clock}" for kind in ("setup_rising", "hold_rising") if (kind, clock) not in kinds]
                elif clock in clocks:
                    if ("rising_edge", clock) not in kinds:
                        wrong.append(f"{bit} no clock-to-output from {clock}")
                if any(related not in ("", clock) for _, related in kinds) and clock in clocks:
                    wrong.append(f"{bit} has an arc from another clock")
            report.line(not wrong, f"lib/{corner}/{label}arcs", f"{len(wrong)} missing or misdirected arcs" + (f" ({'; '.join(wrong[:8])})" if wrong else ""))

        # Reference pins: the clock report's must be sign-off's
        chosen = reference_pins(os.path.join(timing_dir, "sta.tsv"))
        for clock, entry in references.items():
            pin, nominal = chosen.get(clock, ("", float("nan")))
            ok = pin == entry["pin"] and abs(nominal - entry["nominal"]) <= 0.05
            report.line(ok, f"compare/{corner}/reference/{clock}", f"{entry['pin']} early {entry['early']:.2f} late {entry['late']:.2f} ps, "
                        f"nominal {entry['nominal']:.2f} against sign-off's {pin} {nominal:.2f} ps")

        # Harness against sign-off, port by port
        flat, libraries, technology, lefs = flat_arrivals(os.path.join(arguments.arrivals, f"{arguments.design}_{corner}_arrivals.txt"))
        loads = sorted({load for _, load, _ in flat})
        compared, harness_slacks, harness_arrivals, harness_drivers, harness_driven = harness(arguments, corner, bits, entries, clocks, derates, references, loads, libraries, technology)

        # Clock tree path attributes against the clock report: with the top's driver
        # in front, as the harness times it, they must give the latest late and the
        # earliest early arrival at the clock's sinks
        for clock in ("clk", "ring_clk"):
            driver = harness_drivers[clock]
            for pins, label in ((model, ""), (hold_model, "min/")):
                arcs = {arc["type"]: arc for arc in pins.get(clock, {}).get("arcs", [])}
                for kind, side, table, measured in (("max_clock_tree_path", "late", "cell_rise", insertion[clock]["late_max"]),
                                                    ("min_clock_tree_path", "early", "cell_rise", insertion[clock]["early_min"]),
                                                    ("max_clock_tree_path", "fall_late", "cell_fall", insertion[clock]["fall_late_max"]),
                                                    ("min_clock_tree_path", "fall_early", "cell_fall", insertion[clock]["fall_early_min"])):
                    if kind not in arcs or table not in arcs[kind]["tables"]:
                        raise Unreadable(f"{arguments.views}: {clock} of the {corner} {label or 'setup '}view has no {kind} {table}")
                    delay, slew = driver[side]
                    value = pins[clock]["scale"] * table_at(arcs[kind]["tables"][table], slew, arguments.views)
                    wanted = measured - delay
                    edge = "fall" if table == "cell_fall" else "rise"
                    report.line(abs(value - wanted) <= 1.0, f"lib/{corner}/{label}{clock}/{kind}" + ("/fall" if edge == "fall" else ""),
                                f"{value:.1f} ps at {slew:.1f} ps slew; clock report {measured:.1f} less the harness driver's {delay:.1f} = {wanted:.1f} ps "
                                f"({value - wanted:+.1f}, bound 1 ps; {edge} edge)")

        differences = []
        for bit, facts in compared.items():
            for side, role in (("max", "setup"), ("min", "hold")):
                signoff_role = role if facts["direction"] == "input" else f"output {role}"
                found = slacks.get((bit, signoff_role))
                if not found:
                    raise Unreadable(f"{timing_dir}/sta.tsv: no {signoff_role} slack for {bit}")
                if facts["direction"] == "input":
                    # Sign-off lists each endpoint's worst path, so an input's entry is its worst reference
                    mine = [value for reference in facts["references"] for value in harness_slacks.get((bit, side, reference), [])]
                    if not mine:
                        raise Unreadable(f"harness: no {role} slack for {bit}")
                    differences.append((min(mine) - min(found), role, bit, "worst", min(mine), min(found)))
                    continue
                if len(found) != len(facts["references"]):
                    raise Unreadable(f"{timing_dir}/sta.tsv: {len(found)} {signoff_role} slacks for {bit}, not one for each of {facts['references']}")
                # The spine is the later reference, so its output entry has the larger setup and the smaller hold slack
                ordered = sorted(found, reverse=(role == "setup"))
                for reference, signoff in zip([arguments.spine, "clk_mean_out"] if len(found) == 2 else facts["references"], ordered):
                    mine = harness_slacks.get((bit, side, reference), [])
                    if not mine:
                        raise Unreadable(f"harness: no {role} slack for {bit} against {reference}")
                    differences.append((min(mine) - signoff, role, bit, reference, min(mine), signoff))

        for role in ("setup", "hold"):
            for group in ("clk in", "clk out", "ring_clk in", "ring_clk out"):
                chosen_entries = [entry for entry in differences if entry[1] == role and f"{bits[entry[2]]['clock'][entry[2]]} {bits[entry[2]]['direction']}" == group]
                if not chosen_entries:
                    continue
                chosen_entries.sort(key=lambda entry: entry[0])
                optimistic = [entry for entry in chosen_entries if entry[0] > arguments.optimism]
                pessimistic = [entry for entry in chosen_entries if entry[0] < -arguments.pessimism]
                for difference, _, bit, reference, mine, signoff in optimistic + pessimistic:
                    print(f"FAIL compare/{corner}/{role}/{bit}: harness {mine:.1f} ps, sign-off {signoff:.1f} ps against {reference}, difference {difference:+.1f} ps")
                low, high = chosen_entries[0], chosen_entries[-1]
                report.line(not optimistic and not pessimistic, f"compare/{corner}/{role}/{group.replace(' ', '_')}",
                            f"{len(chosen_entries)} slacks, harness minus sign-off {low[0]:+.1f} ({low[2]}, {low[3]}) to {high[0]:+.1f} ps ({high[2]}, {high[3]}); "
                            f"bounds +{arguments.optimism:.1f} optimistic, -{arguments.pessimism:.1f} pessimistic")
        # Output arrivals at the ends and middle of the load index: the setup view's
        # latest may not come before the flat layout's, nor the hold view's earliest after it
        for load in loads:
            late_gaps = []
            early_gaps = []
            for key, (late, early) in flat.items():
                if key[1] != load:
                    continue
                if key not in harness_arrivals:
                    raise Unreadable(f"harness: no arrival at {key[0]} ({key[2]}) with {load} fF")
                mine_late, mine_early = harness_arrivals[key]
                late_gaps.append((late - mine_late, key[0], key[2]))
                early_gaps.append((mine_early - early, key[0], key[2]))
            worst_late = max(late_gaps)
            worst_early = max(early_gaps)
            report.line(worst_late[0] <= arguments.optimism and worst_early[0] <= arguments.optimism, f"compare/{corner}/arrival/{load:g}fF",
                        f"{len(late_gaps)} output edges; the setup view's latest is at most {worst_late[0]:+.1f} ps early ({worst_late[1]} {worst_late[2]}), "
                        f"the hold view's earliest at most {worst_early[0]:+.1f} ps late ({worst_early[1]} {worst_early[2]}); "
                        f"spread {min(late_gaps)[0]:+.1f} and {min(early_gaps)[0]:+.1f} ps the other way")

        # Other drivers on the data inputs: the harness against the flat netlist
        # timed with the same driver (the SDC's own first, as the baseline)
        if arguments.drivers:
            inputs = [bit for bit, facts in compared.items() if facts["direction"] == "input"]
            if not lefs:
                raise Unreadable(f"{arguments.arrivals}: no cell LEFs for the flat netlist")
            flat_driven = flat_drivers(arguments, corner, inputs, libraries, [technology] + lefs)
            for driver in arguments.drivers:
                for side, role in (("max", "setup"), ("min", "hold")):
                    gaps = []
                    for bit in inputs:
                        mine = harness_driven.get((driver, bit, side))
                        theirs = flat_driven.get((driver, bit, side))
                        if not mine or not theirs:
                            raise Unreadable(f"no {role} slack for {bit} with {driver} in the {'harness' if not mine else 'flat timing'}")
                        gaps.append((min(mine) - min(theirs), bit, min(mine), min(theirs)))
                    gaps.sort()
                    optimistic = [gap for gap in gaps if gap[0] > arguments.optimism]
                    pessimistic = [gap for gap in gaps if gap[0] < -arguments.pessimism]
                    for difference, bit, mine, theirs in optimistic + pessimistic:
                        print(f"FAIL compare/{corner}/driver/{driver}/{role}/{bit}: harness {mine:.1f} ps, flat {theirs:.1f} ps, difference {difference:+.1f} ps")
                    report.line(not optimistic and not pessimistic, f"compare/{corner}/driver/{driver}/{role}",
                                f"{len(gaps)} inputs, harness minus flat {gaps[0][0]:+.1f} ({gaps[0][1]}) to {gaps[-1][0]:+.1f} ps ({gaps[-1][1]}); "
                                f"bounds +{arguments.optimism:.1f} optimistic, -{arguments.pessimism:.1f} pessimistic")

        for role in ("setup", "hold"):
            chosen_entries = [entry for entry in differences if entry[1] == role]
            largest = max(chosen_entries, key=lambda entry: entry[0])
            print(f"WORST {corner} {role}: {largest[0]:+.1f} ps at {largest[2]} against {largest[3]} (harness {largest[4]:.1f}, sign-off {largest[5]:.1f})")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the interface and sign-off")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--signoff", default="build/signoff/prach")
    parser.add_argument("--config", default="signoff/prach.toml")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--design", default="prach")
    parser.add_argument("--spine", default="clk_spine")
    parser.add_argument("--clock-reports", default="build/reports", help="clock_slow.txt and clock_fast.txt of make clock-final")
    parser.add_argument("--arrivals", default="build/reports/views", help="the flat output arrivals that make views writes")
    parser.add_argument("--work", default="build/reports/views_check", help="harness netlist, SDC, script and log")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=list(CORNERS))
    parser.add_argument("--drivers", nargs="*", default=None,
                        help="driving cells to time the data inputs with, in the harness and in the flat netlist; the SDC's own comes first")
    parser.add_argument("--optimism", type=float, default=2.0, help="ps by which the harness may show more slack than sign-off")
    parser.add_argument("--pessimism", type=float, default=3.0, help="ps by which the harness may show less slack than sign-off")
    arguments = parser.parse_args()
    report = Report()

    try:
        ports = interface_ports(arguments.interface)
        entries, limits = budgets(arguments.config)
        clocks, derates = sdc_clocks(arguments.sdc)
        driver = re.search(r"^set_driving_cell -lib_cell (\S+) -pin Y \[all_inputs\]", read(arguments.sdc), re.M)
        if not driver:
            raise Unreadable(f"{arguments.sdc}: no set_driving_cell -lib_cell ... -pin Y [all_inputs]")
        arguments.driver = driver.group(1)
        if arguments.drivers is None:
            arguments.drivers = ["BUFx2_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L"]
        arguments.drivers = [arguments.driver] + [cell for cell in arguments.drivers if cell != arguments.driver] if arguments.drivers else []
        spine = clocks.get(arguments.spine, {})
        if not {"period", "latency", "setup", "hold"} <= spine.keys() or not {"early", "late"} <= derates.keys():
            raise Unreadable(f"{arguments.sdc}: no period, source latency and uncertainties of {arguments.spine}, or no OCV derates")
        check_lef(report, os.path.join(arguments.views, f"{arguments.design}.lef"), ports, limits)
        compare(report, arguments, ports, entries, clocks, derates)
    except Unreadable as error:
        report.line(False, "read", str(error))

    print(f"views-check: {'FAIL' if report.failures else 'PASS'}, {report.passes} checks passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
