#!/usr/bin/env python3
import fnmatch
import os
import re
import subprocess
import sys
import tkinter

DESIGN = "kohuhu_ref"
CORNERS = [("slow", "SS"), ("fast", "FF"), ("typical", "TT")]
SUPPLY_LAYER = "M9"

# PORT BUDGETS
# The time outside the block on the budget's clock, counted from the register nearest the mean clock arrival.
# VIEW_BUDGETS overrides them, e.g. "result=700".
GROUPS = [
    ("tile", "tile stream", ["s_tile_*"], "clk", 355.0),
    ("result", "result stream", ["m_res_*"], "clk", 400.0),
    ("register", "register interface", ["s_axil_*", "irq", "axil_rst_n"], "axil_clk", 980.0),
    ("reset", "core reset", ["rst_n"], "clk", 490.0),
]
UNJUDGED = {"scan_*": "timed in scan shift, which has no timing model"}


class ViewError(Exception):
    pass


def budgets():
    table = {key: budget for key, _, _, _, budget in GROUPS}
    for item in filter(None, os.environ.get("VIEW_BUDGETS", "").split(",")):
        key, _, value = item.partition("=")
        if key.strip() not in table:
            raise ViewError(f"VIEW_BUDGETS names no group '{key}'")
        table[key.strip()] = float(value)
    return table


# LEF
def read_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path} ends early, at token {position}")
        position += 1
        return tokens[position - 1]

    def statement(first):
        words = [first]
        while (word := take()) != ";":
            words.append(word)
        return words

    def port():
        shapes = []
        layer = None
        while (word := take()) != "END":
            words = statement(word)
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(value) for value in words[1:] if value != "MASK"][-4:]
                if layer is None or len(numbers) != 4:
                    raise ViewError(f"{path}: unreadable pin shape {' '.join(words)}")
                x1, y1, x2, y2 = numbers
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                raise ViewError(f"{path}: pin geometry {words[0]} is not read by this check")
        return shapes

    def pin(name):
        entry = {"use": "SIGNAL", "direction": None, "shapes": []}
        while True:
            word = take()
            if word == "END":
                if take() != name:
                    raise ViewError(f"{path}: pin {name} is not closed")
                return entry
            if word == "PORT":
                entry["shapes"] += port()
                continue
            words = statement(word)
            if words[0] in ("USE", "DIRECTION"):
                entry[words[0].lower()] = words[1]

    def macro(name):
        entry = {"size": None, "class": None, "pins": {}}
        while True:
            word = take()
            if word == "END":
                if take() != name:
                    raise ViewError(f"{path}: macro {name} is not closed")
                return entry
            if word == "PIN":
                pin_name = take()
                entry["pins"][pin_name] = pin(pin_name)
            elif word == "OBS":
                while (word := take()) != "END":
                    statement(word)
            else:
                words = statement(word)
                if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    entry["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    entry["class"] = " ".join(words[1:])

    macros = {}
    while True:
        word = take()
        if word == "MACRO":
            name = take()
            macros[name] = macro(name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while take() != "END":
                pass
            if take() != word:
                raise ViewError(f"{path}: {word} is not closed")
        elif word == "END":
            if take() == "LIBRARY":
                return macros
            raise ViewError(f"{path}: unexpected END")
        else:
            statement(word)


def read_die(path):
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                if units is None:
                    raise ViewError(f"{path}: DIEAREA before UNITS")
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            if line.startswith("COMPONENTS"):
                break
    raise ViewError(f"{path} has no DIEAREA")


def pin_plan():
    tcl = tkinter.Tcl()
    tcl.eval("source flow/settings.tcl")
    sides = tcl.splitlist(tcl.eval("set pin_sides"))
    layers = dict(zip(*[iter(tcl.splitlist(tcl.eval("set pin_layers")))] * 2))
    plan = []
    for side, patterns in zip(sides[0::2], sides[1::2]):
        plan.append((side, tcl.splitlist(patterns), layers[side]))
    return plan


def check_lef(path, die, failures):
    macros = read_lef(path)
    if DESIGN not in macros:
        raise ViewError(f"{path} has no macro {DESIGN}")
    macro = macros[DESIGN]
    if macro["size"] is None:
        raise ViewError(f"{path}: {DESIGN} has no SIZE")
    width, height = macro["size"]
    same = abs(width - die[0]) < 1e-3 and abs(height - die[1]) < 1e-3
    print(f"LEF {path}")
    print(f"  {DESIGN}, class {macro['class']}, {width:.3f} x {height:.3f} um; die of the final database "
          f"{die[0]:.3f} x {die[1]:.3f} um: {'same' if same else 'DIFFERS'}")
    if not same:
        failures.append(f"LEF size {width} x {height} um against the die {die[0]} x {die[1]} um")
    if macro["class"] != "BLOCK":
        failures.append(f"LEF class {macro['class']}, not BLOCK")

    plan = pin_plan()
    counts = {side: [0, 0] for side, _, _ in plan}
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            failures.append(f"LEF pin {name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            print(f"  supply {name:<4} {pin['use']:<7} {len(pin['shapes'])} shapes on {', '.join(layers)} "
                  f"(plan {SUPPLY_LAYER})")
            if layers != [SUPPLY_LAYER]:
                failures.append(f"supply pin {name} on {', '.join(layers)}, not {SUPPLY_LAYER}")
            continue
        expected = next((entry for entry in plan if any(fnmatch.fnmatchcase(name, pattern)
                                                          for pattern in entry[1])), None)
        if expected is None:
            failures.append(f"LEF pin {name} is in no side of the pin plan")
            continue
        side, _, layer = expected
        counts[side][0] += 1
        problems = []
        for shape_layer, x1, y1, x2, y2 in pin["shapes"]:
            edges = [edge for edge, touches in (("west", x1 <= 1e-6), ("east", x2 >= width - 1e-6),
                                                ("south", y1 <= 1e-6), ("north", y2 >= height - 1e-6)) if touches]
            if edges != [side]:
                problems.append(f"shape on {'/'.join(edges) or 'no'} edge")
            if shape_layer != layer:
                problems.append(f"shape on {shape_layer}")
        if problems:
            counts[side][1] += 1
            failures.append(f"LEF pin {name} planned {side} {layer}: {', '.join(sorted(set(problems)))}")
    print(f"  {'side':<6} {'layer':<6} {'pins':>5} {'off plan':>9}")
    for side, _, layer in plan:
        print(f"  {side:<6} {layer:<6} {counts[side][0]:>5} {counts[side][1]:>9}")
    return set(macro["pins"])


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|\n|[^\s(){}:;,"]+', text)
    position = 0

    def take(skip_lines=True):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise ViewError(f"{path} ends early")
            position += 1
            token = tokens[position - 1]
            if token != "\n" or not skip_lines:
                return token

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            separator = take()
            if separator == ":":
                words = []
                while (word := take(skip_lines=False)) not in (";", "\n"):
                    words.append(word.strip('"'))
                group.attributes[name] = " ".join(words)
            elif separator == "(":
                arguments = []
                while (word := take()) != ")":
                    if word != ",":
                        arguments.append(word.strip('"'))
                after = take(skip_lines=False)
                if after == "{":
                    group.groups.append(body(Group(name, arguments)))
                elif after in (";", "\n"):
                    group.attributes[name] = arguments
                else:
                    raise ViewError(f"{path}: unexpected '{after}' after {name}")
            else:
                raise ViewError(f"{path}: unexpected '{separator}' after {name}")

    if take() != "library" or take() != "(":
        raise ViewError(f"{path} does not start with a library group")
    name = take()
    if take() != ")" or take() != "{":
        raise ViewError(f"{path}: unreadable library header")
    library = body(Group("library", [name.strip('"')]))
    return library


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def table_value(table, point):
    values = numbers(table.attributes["values"])
    if len(values) == 1:
        return values[0]
    index = numbers(table.attributes["index_1"])
    if len(index) != len(values):
        raise ViewError(f"table of {len(values)} values on an index of {len(index)}")
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            fraction = (point - index[low]) / (index[low + 1] - index[low])
            return values[low] + fraction * (values[low + 1] - values[low])


def liberty_arcs(path):
    library = read_liberty(path)
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    if library.attributes.get("time_unit") != "1ps":
        raise ViewError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ViewError(f"{path}: capacitance unit {library.attributes.get('capacitive_load_unit')}, not fF")
    cells = [cell for cell in library.find("cell") if cell.arguments == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"{path} has no cell {DESIGN}")
    pins = {}
    for group in cells[0].groups:
        for pin in [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []:
            arcs = []
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type")
                tables = {table.kind: table for table in timing.groups}
                for table in tables.values():
                    template = table.arguments[0] if table.arguments else "scalar"
                    if "index_1" in table.attributes or template == "scalar":
                        continue
                    if template not in templates or "index_1" not in templates[template].attributes:
                        raise ViewError(f"{path}: {pin.arguments[0]} has a table on the unknown template {template}")
                    table.attributes["index_1"] = templates[template].attributes["index_1"]
                arcs.append((kind, timing.attributes.get("related_pin"), tables))
            pins[pin.arguments[0]] = (pin.attributes.get("direction"), arcs)
    return pins


def read_handoff_sdc(path):
    periods, setup, hold, loads = {}, {}, {}, []
    with open(path) as file:
        first = file.readline()
        if not first.startswith("# Generated by scripts/handoff_sdc.tcl"):
            raise ViewError(f"{path} is not a hand-off SDC")
        for line in file:
            if match := re.match(r"create_clock -name (\S+) -period (\S+) ", line):
                periods[match.group(1)] = float(match.group(2))
            elif match := re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line):
                (setup if match.group(1) == "setup" else hold)[match.group(3)] = float(match.group(2))
            elif match := re.match(r"set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$", line):
                loads.append((float(match.group(1)), match.group(2).split()))
    return periods, setup, hold, loads


def read_arrivals(path):
    arrivals = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 4:
                raise ViewError(f"{path}: unreadable line '{line.strip()}'")
            arrivals[words[0]] = (float(words[2]), float(words[3]), words[1])
    if not arrivals:
        raise ViewError(f"{path} is empty")
    return arrivals


def port_load(name, loads):
    for value, patterns in loads:
        if any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns):
            return value
    return None


def check_liberty(views, pins_of_lef, blocks, failures):
    table = budgets()
    periods, setup_uncertainty, hold_uncertainty, loads = read_handoff_sdc(f"{views}/{DESIGN}_func.sdc")
    print()
    print("Liberty: worst arc of each port group against its budget outside the block (ps)")
    print("  inside: setup + reference arrival (late), hold - reference arrival (early), "
          "clock-to-output at the SDC load - reference arrival (late)")
    print("  margin: period - budget - inside - uncertainty for setup and clock-to-output, "
          "-inside - uncertainty for hold")
    print("  hold+drv: the block's hold with the driving cell of the block's SDC on every input, as sign-off "
          "assumed; a hold\n  margin below 0 without it is the delay that the chip's driver and wire must add")
    print(f"  {'corner':<6} {'group':<19} {'arc':<6} {'pin':<20} {'library':>9} {'inside':>8} {'budget':>7} "
          f"{'unc':>5} {'period':>7} {'margin':>8}")
    needs = []
    for corner, label in CORNERS:
        pins = liberty_arcs(f"{views}/{DESIGN}_{corner}.lib")
        arrivals = read_arrivals(f"{views}/{DESIGN}_{corner}.arrival")
        figures = blocks[corner]
        if set(pins) != pins_of_lef:
            failures.append(f"{label} Liberty pins differ from the LEF: "
                            f"{sorted(set(pins) ^ pins_of_lef)[:5]}")
        members = {key: [] for key, *_ in GROUPS}
        for name, (direction, arcs) in pins.items():
            if name in periods:
                continue
            if not arcs and name in ("VDD", "VSS"):
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in UNJUDGED):
                continue
            group = next((key for key, _, patterns, _, _ in GROUPS
                          if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
            if group is None:
                failures.append(f"{label}: pin {name} is in no port group")
                continue
            members[group].append(name)

        for key, group_name, _, clock, _ in GROUPS:
            budget = table[key]
            if clock not in arrivals or clock not in periods:
                raise ViewError(f"no reference arrival or period for {clock}")
            late, early, _ = arrivals[clock]
            worst = {}
            without = 0
            for name in members[key]:
                direction, arcs = pins[name]
                if not arcs:
                    without += 1
                for kind, related, tables in arcs:
                    if related != clock:
                        failures.append(f"{label}: {name} has a {kind} arc on {related}, not on {clock}")
                        continue
                    if kind == "setup_rising":
                        arc = max(table_value(tables[part], 0) for part in ("rise_constraint", "fall_constraint"))
                        entry = ("setup", arc, arc + late)
                    elif kind == "hold_rising":
                        arc = max(table_value(tables[part], 0) for part in ("rise_constraint", "fall_constraint"))
                        entry = ("hold", arc, arc - early)
                        driven = [figures.get((name, "hold_driven", 0.0, edge)) for edge in ("rise", "fall")]
                        if None in driven:
                            failures.append(f"{label}: no hold of {name} with its driving cell in the block's timing")
                        else:
                            value = max(figure[1] for figure in driven)
                            if "hold+drv" not in worst or value - early > worst["hold+drv"][2]:
                                worst["hold+drv"] = (name, value, value - early)
                    elif kind == "rising_edge":
                        load = port_load(name, loads)
                        if load is None:
                            failures.append(f"{label}: no load on {name} in the hand-off SDC")
                            continue
                        arc = max(table_value(tables[part], load) for part in ("cell_rise", "cell_fall"))
                        entry = ("c2q", arc, arc - late)
                    else:
                        failures.append(f"{label}: {name} has a {kind} arc, which this check does not judge")
                        continue
                    if entry[0] not in worst or entry[2] > worst[entry[0]][2]:
                        worst[entry[0]] = (name,) + entry[1:]
            inputs = [name for name in members[key] if pins[name][0] == "input"]
            outputs = [name for name in members[key] if pins[name][0] == "output"]
            expected = (["setup", "hold", "hold+drv"] if inputs else []) + (["c2q"] if outputs else [])
            for arc_kind in expected:
                if arc_kind not in worst:
                    failures.append(f"{label} {group_name}: no {arc_kind} arc on any pin")
                    continue
                name, arc, inside = worst[arc_kind]
                if arc_kind.startswith("hold"):
                    uncertainty = hold_uncertainty[clock]
                    margin = -inside - uncertainty
                    shown_budget, shown_period = 0.0, "-"
                else:
                    uncertainty = setup_uncertainty[clock]
                    margin = periods[clock] - budget - inside - uncertainty
                    shown_budget, shown_period = budget, f"{periods[clock]:.0f}"
                print(f"  {label:<6} {group_name:<19} {arc_kind:<6} {name:<20} {arc:>9.1f} {inside:>8.1f} "
                      f"{shown_budget:>7.0f} {uncertainty:>5.0f} {shown_period:>7} {margin:>8.1f}")
                if margin < 0 and arc_kind == "hold":
                    needs.append(f"{label} {name} {-margin:.1f} ps")
                elif margin < 0:
                    failures.append(f"{label} {group_name}: {arc_kind} on {name} misses by {-margin:.1f} ps")
            if without:
                print(f"  {label:<6} {group_name:<19} {without} pins without an arc (unread inputs, tied outputs)")
        print(f"  {label} reference registers: " + ", ".join(
            f"{clock} {late:.1f} late, {early:.1f} early" for clock, (late, early, _) in sorted(arrivals.items())))
    for pattern, reason in UNJUDGED.items():
        print(f"  not judged: {pattern}, {reason}")
    if needs:
        print("  hold that the chip's driver and wire must add, worst pin of a group: " + ", ".join(needs))


# ARCS AGAINST THE BLOCK
# Each corner's models against the block's own timing in an openroad session of that corner: no port drivers, the
# SDC's derates and loads, the SPEF of the finishing stage, inputs at 0 ps and at a transition between two index
# points. The tolerance covers the linear interpolation between index points and the five decimals written.
TOLERANCE = 1.0                                 # ps
TRANSITIONS = [0.0, 30.0]                       # ps
SESSION_LIMIT = 1800                            # s
ARC_KINDS = {"setup": "setup_rising", "hold": "hold_rising", "c2q_max": "rising_edge", "c2q_min": "rising_edge"}
DRIVEN_KINDS = ("setup_driven", "hold_driven")


def block_sessions(build):
    work = f"{build}/check_views"
    os.makedirs(work, exist_ok=True)
    sessions = {}
    for corner, _ in CORNERS:
        figures = f"{work}/{corner}.figures"
        if os.path.exists(figures):
            os.remove(figures)
        environment = dict(os.environ, FLOW_BUILD=build, VIEW_CORNER=corner, VIEW_FIGURES=figures,
                           VIEW_TRANSITIONS=" ".join(f"{value:g}" for value in TRANSITIONS))
        log = open(f"{work}/{corner}.log", "w")
        command = ["openroad", "-no_init", "-exit", "-threads", "1", "scripts/check_views_timing.tcl"]
        sessions[corner] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                             stdin=subprocess.DEVNULL), log, figures)
    results = {}
    for corner, (process, log, figures) in sessions.items():
        try:
            code = process.wait(timeout=SESSION_LIMIT)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = "a time-out"
        log.close()
        if code != 0 or not os.path.exists(figures):
            with open(log.name) as file:
                tail = "".join(file.readlines()[-5:])
            raise ViewError(f"the {corner} session of the block's timing ended with {code}, see {log.name}:\n{tail}")
        results[corner] = read_figures(figures)
    return results


def read_figures(path):
    figures = {}
    clocks = {}
    finished = False
    with open(path) as file:
        for line in file:
            words = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]
            if words == ["done"]:
                finished = True
            elif len(words) == 3 and words[0] == "clock":
                clocks[words[1]] = words[2] == "1"
            elif len(words) == 6 and (words[1] in ARC_KINDS or words[1] in DRIVEN_KINDS) \
                    and words[3] in ("rise", "fall"):
                port, kind, condition, edge, clock, value = words
                figures[(port, kind, float(condition), edge)] = (clock, float(value))
            else:
                raise ViewError(f"{path}: unreadable line '{line.strip()}'")
    if not finished:
        raise ViewError(f"{path} ends early")
    if not clocks or not all(clocks.values()):
        raise ViewError(f"{path}: clocks not propagated in the block's session: {clocks}")
    return figures


def check_arcs(build, views, blocks, failures):
    print()
    print(f"Liberty against the block's own timing (ps), tolerance {TOLERANCE:.1f} ps")
    print("  block: no port drivers, the SDC's derates and loads, no clock uncertainty, 11_finish.spef")
    print("  pessimism: how much later a setup, hold or late clock-to-output arc is than the block, "
          "or how much earlier an early one")
    print(f"  {'corner':<6} {'view':<6} {'group':<19} {'arc':<8} {'at':>6} {'ports':>5} {'worst pin':<20} "
          f"{'model':>9} {'block':>9} {'pessimism':>9}")
    per_port = {}
    for corner, label in CORNERS:
        figures = blocks[corner]
        for view, suffix in (("late", ""), ("early", "_early")):
            pins = liberty_arcs(f"{views}/{DESIGN}_{corner}{suffix}.lib")
            worst = {}
            counts = {}
            seen = set()
            missing = set()
            for (port, kind, condition, edge), (clock, block) in sorted(figures.items()):
                if kind in DRIVEN_KINDS:
                    continue
                if port not in pins:
                    if port not in missing:
                        failures.append(f"{label} {view}: port {port} is missing from the Liberty")
                        missing.add(port)
                    continue
                arcs = [(related, tables) for arc_kind, related, tables in pins[port][1]
                        if arc_kind == ARC_KINDS[kind]]
                if not arcs:
                    failures.append(f"{label} {view}: {port} has no {ARC_KINDS[kind]} arc, the block has a path "
                                    f"on {clock}")
                    continue
                related, tables = arcs[0]
                seen.add((port, ARC_KINDS[kind]))
                if len(arcs) > 1 or related != clock:
                    failures.append(f"{label} {view}: {port} {ARC_KINDS[kind]} on {related}, the block's path "
                                    f"on {clock}")
                    continue
                part = f"{edge}_constraint" if kind in ("setup", "hold") else f"cell_{edge}"
                if part not in tables:
                    failures.append(f"{label} {view}: {port} {ARC_KINDS[kind]} has no {part} table")
                    continue
                model = table_value(tables[part], condition)
                if kind == "c2q_min" and view == "late" or kind == "c2q_max" and view == "early":
                    continue
                pessimism = block - model if kind == "c2q_min" else model - block
                if pessimism < -TOLERANCE:
                    failures.append(f"{label} {view}: {port} {kind} {edge} at {condition:g}: model {model:.2f} ps, "
                                    f"block {block:.2f} ps, {-pessimism:.2f} ps more favourable")
                group = next((name for _, name, patterns, _, _ in GROUPS
                              if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), "scan")
                key = (group, kind, condition)
                counts[key] = counts.get(key, 0) + 1
                if key not in worst or pessimism < worst[key][3]:
                    worst[key] = (port, model, block, pessimism)
                entry = per_port.setdefault(port, {})
                entry[label] = min(entry.get(label, pessimism), pessimism)
            for port, (direction, arcs) in pins.items():
                for arc_kind, related, _ in arcs:
                    if arc_kind in ARC_KINDS.values() and (port, arc_kind) not in seen:
                        failures.append(f"{label} {view}: {port} has a {arc_kind} arc on {related}, "
                                        f"the block has no such path")
            for key, (port, model, block, pessimism) in sorted(worst.items()):
                group, kind, condition = key
                shown = f"{condition:g} ps" if kind in ("setup", "hold") else "SDC"
                print(f"  {label:<6} {view:<6} {group:<19} {kind:<8} {shown:>6} {counts[key]:>5} {port:<20} "
                      f"{model:>9.2f} {block:>9.2f} {pessimism:>9.2f}")
    with open(f"{build}/check_views/ports.txt", "w") as file:
        file.write("least pessimism of the model against the block over every arc of a port (ps)\n")
        file.write(f"{'port':<22}" + "".join(f"{label:>9}" for _, label in CORNERS) + "\n")
        for port in sorted(per_port):
            file.write(f"{port:<22}" + "".join(f"{per_port[port].get(label, float('nan')):>9.2f}"
                                               for _, label in CORNERS) + "\n")
    print(f"  per port: {build}/check_views/ports.txt")


def main():
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    build = os.environ.get("FLOW_BUILD", "build/flow")
    views = os.environ.get("VIEWS_DIR", f"{build}/views")
    failures = []
    expected = [f"{build}/6_final.def", f"{build}/6_final.odb", f"{build}/11_finish.spef", f"{views}/{DESIGN}.lef",
                f"{views}/{DESIGN}_func.sdc"]
    for corner, _ in CORNERS:
        expected += [f"{views}/{DESIGN}_{corner}{suffix}" for suffix in (".lib", "_early.lib", ".arrival")]
    failures += [f"missing {path}" for path in expected if not os.path.isfile(path)]
    try:
        if failures:
            raise ViewError("the check needs every view and the final database")
        die = read_die(f"{build}/6_final.def")
        pins = check_lef(f"{views}/{DESIGN}.lef", die, failures)
        blocks = block_sessions(build)
        check_liberty(views, pins, blocks, failures)
        check_arcs(build, views, blocks, failures)
    except (ViewError, OSError, KeyError, ValueError, tkinter.TclError, subprocess.SubprocessError) as error:
        failures.append(f"{type(error).__name__}: {error}")
    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_views: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
