#!/usr/bin/env python3
# Hand-off views against the interface table and sign-off's port slacks
import argparse
import fnmatch
import os
import re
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


def table_at(group, load, path):
    values = [value for row in group.complex.get("values", []) for text in row for value in numbers(text, path)]
    if group.arguments == ["scalar"] or len(values) == 1:
        if len(values) != 1:
            raise Unreadable(f"{path}: scalar table with {len(values)} values")
        return values[0]
    index = [value for row in group.complex.get("index_1", []) for text in row for value in numbers(text, path)]
    if len(index) != len(values) or len(index) < 2:
        raise Unreadable(f"{path}: table {group.kind} with {len(index)} indices and {len(values)} values")
    at = 1
    while at < len(index) - 1 and load > index[at]:
        at += 1
    share = (load - index[at - 1]) / (index[at] - index[at - 1])
    return values[at - 1] + share * (values[at] - values[at - 1])


def liberty_model(path, cell_name, loads):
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
                arc = {
                    "related": timing.attributes.get("related_pin", "").strip('"'),
                    "type": timing.attributes.get("timing_type", "combinational"),
                }
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        arc[table.kind] = scale * table_at(table, loads.get(name, 0.0), path)
                arcs.append(arc)
            pins[name] = {
                "direction": pin.attributes.get("direction"),
                "clock": pin.attributes.get("clock") == "true",
                "capacitance": float(pin.attributes.get("capacitance", "0")),
                "arcs": arcs,
            }
    return pins


# Budgets and constraints

def budgets(config_path):
    config = tomllib.loads(read(config_path))
    entries = []
    include = config.get("include")
    if include:
        included = tomllib.loads(read(os.path.join(os.path.dirname(os.path.dirname(config_path)) or ".", include)))
        entries += [dict(entry, specification=True) for entry in included.get("timing", {}).get("port", [])]
    entries += config.get("timing", {}).get("port", [])
    return entries, included if include else config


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


def clock_input_delay(path, clock):
    # Delay of the driving cell that sign-off puts on a clock port, which the model leaves out
    for line in read(path).splitlines():
        words = line.split()
        if words[-3:] == ["^", clock, "(in)"] and len(words) == 8:
            return 1000.0 * float(words[3])
    raise Unreadable(f"{path}: no clock path through {clock} (in)")


def table(arc, rise, fall, bit):
    if rise not in arc or fall not in arc:
        raise Unreadable(f"the {arc['type']} arc of {bit} lacks {rise} or {fall}")
    return arc[rise], arc[fall]


def compare(report, arguments, ports, entries, clocks, derates):
    spine = clocks[arguments.spine]
    late, early = derates["late"], derates["early"]
    bits = {bit: port for port in ports for bit in port["bits"]}
    for corner, signoff_corner in CORNERS.items():
        loads = {}
        for bit, port in bits.items():
            if port["direction"] == "out":
                loads[bit] = port_budget(entries, bit, 1.0).get("load", 0.0)
        model = liberty_model(os.path.join(arguments.views, f"{arguments.design}_{corner}.lib"), arguments.design, loads)
        # Output hold is read from the hold view, which the top loads with read_liberty -min
        hold_model = liberty_model(os.path.join(arguments.views, f"{arguments.design}_{corner}_min.lib"), arguments.design, loads)
        timing_dir = os.path.join(arguments.signoff, "timing", MODE, signoff_corner)
        slacks, references = signoff_facts(os.path.join(timing_dir, "sta.tsv"))
        drivers = {clock: clock_input_delay(os.path.join(timing_dir, "setup.rpt"), clock) for clock in ("clk", "ring_clk")}

        # Arcs a timing model needs
        lacking = [bit for bit in bits if bit not in model]
        report.line(not lacking, f"lib/{corner}/pins", f"{len(bits)} port bits, {len(lacking)} without a pin" + (f" ({', '.join(lacking[:8])})" if lacking else ""))
        wrong = []
        for bit, port in bits.items():
            pin = model.get(bit)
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
        report.line(not wrong, f"lib/{corner}/arcs", f"{len(wrong)} missing or misdirected arcs" + (f" ({'; '.join(wrong[:8])})" if wrong else ""))

        # Clock tree latency of the model, for the derates on input arcs
        tree = {}
        for name in ("clk", "ring_clk"):
            arcs = {arc["type"]: arc.get("cell_rise") for arc in model.get(name, {}).get("arcs", [])}
            if None in arcs.values() or not {"min_clock_tree_path", "max_clock_tree_path"} <= arcs.keys():
                raise Unreadable(f"{arguments.views}: {name} of the {corner} model has no clock tree path")
            tree[name] = (arcs["min_clock_tree_path"] + arcs["max_clock_tree_path"]) / 2

        for clock in ("clk", "ring_clk"):
            if clock not in references:
                raise Unreadable(f"{timing_dir}/sta.tsv: no mean-arrival reference of {clock}")
        if references["clk"] >= spine["latency"]:
            raise Unreadable(f"{timing_dir}: clk's mean arrival {references['clk']:.1f} ps is not before the spine's {spine['latency']:.0f} ps, so its entries cannot be told apart")

        differences = []
        skipped = {}
        for bit, port in bits.items():
            clock = port["clock"][bit]
            budget = port_budget(entries, bit, clocks.get(clock, {}).get("period", 0.0) / 1000.0)
            key = "input" if port["direction"] == "in" else "output"
            if clock not in ("clk", "ring_clk"):
                skipped.setdefault(f"no clocked budget (clock column '{clock or 'none'}')", []).append(bit)
                continue
            if not budget.get("specification"):
                skipped.setdefault("budget is the project's own, not the specification's (scan is timed against the specification in shift)", []).append(bit)
                continue
            if key not in budget:
                raise Unreadable(f"no {key} budget for {bit}")
            low, high = budget[key]
            # Times count from the block's clock pin, where the model starts.  Sign-off counts
            # from the clock's source, ahead of the port's driving cell.
            if clock == "clk":
                outside = spine["latency"] - drivers[clock]
                period, setup_margin, hold_margin = spine["period"], spine["setup"], spine["hold"]
            else:
                outside = references[clock] - drivers[clock]
                period, setup_margin, hold_margin = clocks[clock]["period"], clocks[clock]["setup"], clocks[clock]["hold"]
            arcs = {arc["type"]: arc for arc in model[bit]["arcs"]}
            needed = {"input": ("setup_rising", "hold_rising"), "output": ("rising_edge",)}[key]
            if any(kind not in arcs for kind in needed):
                continue
            latency = tree[clock]
            checks = []
            if key == "input":
                setup = max(table(arcs["setup_rising"], "rise_constraint", "fall_constraint", bit))
                hold = max(table(arcs["hold_rising"], "rise_constraint", "fall_constraint", bit))
                setup_derated = late * (setup + latency) - early * latency
                hold_derated = late * latency - early * (latency - hold)
                checks.append(("setup", period - setup_margin - (outside + high) - setup_derated, "setup"))
                # Sign-off lists each endpoint's worst hold, which for a clk input is the
                # launch at clk's mean arrival, earlier than the spine's.
                reference = references[clock] - drivers[clock]
                checks.append(("hold", reference + low - clocks[clock]["hold"] - hold_derated, "hold"))
            else:
                edges = table(arcs["rising_edge"], "cell_rise", "cell_fall", bit)
                checks.append(("setup", period + outside - setup_margin - high - late * max(edges), "output setup"))
                hold_arcs = [arc for arc in hold_model.get(bit, {}).get("arcs", []) if arc["type"] == "rising_edge" and arc["related"] == clock]
                if len(hold_arcs) != 1:
                    raise Unreadable(f"{arguments.views}: {bit} has {len(hold_arcs)} clock-to-output arcs from {clock} in the {corner} hold view")
                hold_edges = table(hold_arcs[0], "cell_rise", "cell_fall", bit)
                checks.append(("hold", early * min(hold_edges) - (outside + hold_margin - low), "output hold"))
            for side, implied, role in checks:
                found = slacks.get((bit, role))
                if not found:
                    raise Unreadable(f"{timing_dir}/sta.tsv: no {role} slack for {bit}")
                if key == "output" and clock == "clk" and len(found) != 2:
                    raise Unreadable(f"{timing_dir}/sta.tsv: {len(found)} {role} slacks for {bit}, not one for clk and one for {arguments.spine}")
                # The spine's entry of an output is the later capture for setup and the
                # later hold requirement, because clk's mean arrival comes before it.
                signoff = (max if role == "output setup" else min)(found)
                differences.append((implied - signoff, side, bit, implied, signoff))
        for reason, names in skipped.items():
            report.note(f"compare/{corner}", f"not compared, {reason}: {len(names)} ({', '.join(names[:4])}{', ...' if len(names) > 4 else ''})")

        # Tolerance
        # The model leaves out the driving cell that sign-off puts on every input, so
        # a data input arrives that much later at sign-off.  That delay is bounded by
        # the clock port's own driver, which carries more load than any data input.
        # The model's clock-to-output also came out about 12 ps above a plain timing
        # of the same path at SS, and its lumped arcs take the derates only as a whole.
        tolerance = drivers["clk"] + 12.0
        heaviest = max((model[bit]["capacitance"], bit) for bit, port in bits.items()
                       if port["direction"] == "in" and port["clock"][bit] in ("clk", "ring_clk"))
        report.line(heaviest[0] <= model["clk"]["capacitance"], f"compare/{corner}/tolerance",
                    f"{tolerance:.1f} ps, the clock port's driver ({drivers['clk']:.1f} ps into {model['clk']['capacitance']:.1f} fF) "
                    f"and 12 ps; heaviest data input {heaviest[1]} {heaviest[0]:.1f} fF")
        for side in ("setup", "hold"):
            for group in ("clk in", "clk out", "ring_clk in", "ring_clk out"):
                chosen = [entry for entry in differences if entry[1] == side and f"{bits[entry[2]]['clock'][entry[2]]} {bits[entry[2]]['direction']}" == group]
                if not chosen:
                    continue
                chosen.sort(key=lambda entry: entry[0])
                outside_tolerance = [entry for entry in chosen if abs(entry[0]) > tolerance]
                for difference, _, bit, implied, signoff in outside_tolerance:
                    print(f"FAIL compare/{corner}/{side}/{bit}: model {implied:.1f} ps, sign-off {signoff:.1f} ps, difference {difference:+.1f} ps")
                low, high = chosen[0], chosen[-1]
                report.line(not outside_tolerance, f"compare/{corner}/{side}/{group.replace(' ', '_')}",
                            f"{len(chosen)} ports, {len(outside_tolerance)} beyond {tolerance:.1f} ps; model minus sign-off "
                            f"{low[0]:+.1f} ({low[2]}) to {high[0]:+.1f} ps ({high[2]})")
        for side in ("setup", "hold"):
            chosen = [entry for entry in differences if entry[1] == side]
            largest = max(chosen, key=lambda entry: abs(entry[0]))
            print(f"WORST {corner} {side}: {largest[0]:+.1f} ps at {largest[2]} (model {largest[3]:.1f}, sign-off {largest[4]:.1f})")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the interface and sign-off")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--signoff", default="build/signoff/prach")
    parser.add_argument("--config", default="signoff/prach.toml")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--design", default="prach")
    parser.add_argument("--spine", default="clk_spine")
    arguments = parser.parse_args()
    report = Report()

    try:
        ports = interface_ports(arguments.interface)
        entries, limits = budgets(arguments.config)
        clocks, derates = sdc_clocks(arguments.sdc)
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
