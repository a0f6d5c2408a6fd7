#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import shutil
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "smap"
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
CLOCKS = ("clk", "cfg_clk")

# SPECIFICATION
# Targets and Floorplan sections of the specification
DIE = (166.752, 233.453)
EDGE_LAYERS = {"west": "M6", "east": "M6", "north": "M5", "south": "M5"}
SUPPLY_LAYER = "M9"
POWER_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SLOW_CONDITIONS = (0.63, 100.0)
PERIODS = {"func": {"clk": 1000.0, "cfg_clk": 5000.0}, "shift": {"clk": 10000.0, "cfg_clk": 10000.0}}
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 8.0
PORT_DRIVER = "BUFx2_ASAP7_75t_L"
PORT_LOAD = 4.0
OTHER_SHARE = 0.4
BUDGETS = {"tin": ("clk", 450.0), "tout": ("clk", 650.0), "sld": ("clk", 550.0), "reg": ("cfg_clk", 2000.0)}
RESET_CLOCKS = {"rst_n": "clk", "cfg_rst_n": "cfg_clk"}
CONSTANT_PORTS = {"scan_en", "scan_mode"}
CASE_VALUES = {"func": "0", "shift": "1"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def verdict(self, item, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed.append(item)

    def note(self, text):
        print(f"  {text}")


def listing(names, count=4):
    names = sorted(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


def read_text(path):
    with open(path) as stream:
        return stream.read()


# INTERFACE
# The port tables of the Interface document give each port's width and direction.
def list_tables(text):
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if lines[index].strip().startswith(".. list-table::"):
            rows = []
            index += 1
            while index < len(lines) and (not lines[index].strip() or lines[index].startswith("   ")):
                line = lines[index]
                if line.startswith("   * - "):
                    rows.append([line[7:].strip()])
                elif line.startswith("     - ") and rows:
                    rows[-1].append(line[7:].strip())
                elif line.startswith("       ") and rows:
                    rows[-1][-1] += " " + line.strip()
                index += 1
            tables.append(rows)
        else:
            index += 1
    return tables


def interface_ports():
    ports = {}
    for rows in list_tables(read_text(os.path.join(ROOT, "doc", "interface.rst"))):
        if not rows or rows[0][0] != "Port" or "Direction" not in rows[0]:
            continue
        direction_column = rows[0].index("Direction")
        width_column = rows[0].index("Width") if "Width" in rows[0] else None
        for row in rows[1:]:
            names = re.findall(r"``(\w+)``", row[0])
            if width_column is None:
                widths = [1] * len(names)
            else:
                widths = [int(width) for width in row[width_column].split(",")]
            direction = {"in": "input", "out": "output"}[row[direction_column]]
            for name, width in zip(names, widths, strict=True):
                if width == 1:
                    ports[name] = direction
                else:
                    for bit in range(width):
                        ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError("no port tables found in doc/interface.rst")
    return ports


# The port-to-edge rule of the floorplan check
def edge_rule():
    match = re.search(r"^set sides \{([^}]*)\}", read_text(os.path.join(ROOT, "checks", "floorplan.tcl")), re.M)
    if not match:
        raise ValueError("no 'set sides' rule in checks/floorplan.tcl")
    words = match.group(1).split()
    return list(zip(words[0::2], words[1::2]))


def edge_of(port, rule):
    for pattern, side in rule:
        if fnmatch.fnmatchcase(port, pattern):
            return side
    return None


def base_name(port):
    return port.split("[")[0]


def port_group(port):
    prefix = port.split("_")[0]
    if prefix in BUDGETS:
        return prefix
    if base_name(port) in RESET_CLOCKS:
        return "reset"
    return "scan" if port.startswith("scan_") else "other"


# LEF
def parse_lef(text):
    words = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()
    lef = {"name": None, "class": None, "size": None, "pins": {}}
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    while position < len(words):
        word = words[position]
        if word == "MACRO" and lef["name"] is None:
            lef["name"] = words[position + 1]
            position += 2
        elif word in ("CLASS", "SIZE") and lef["name"] is not None:
            found = statement()
            if word == "CLASS":
                lef["class"] = found[1]
            else:
                lef["size"] = (float(found[1]), float(found[3]))
        elif word == "PIN":
            name = words[position + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][name.replace("\\", "")] = pin
            position += 2
            layer = None
            while words[position:position + 2] != ["END", name]:
                word = words[position]
                if word in ("PORT", "END"):
                    position += 1
                    continue
                found = statement()
                if word == "DIRECTION":
                    pin["direction"] = found[1]
                elif word == "USE":
                    pin["use"] = found[1]
                elif word == "LAYER":
                    layer = found[1]
                elif word == "RECT":
                    pin["shapes"].append((layer, tuple(float(value) for value in found[-4:])))
            position += 2
        else:
            position += 1
    if lef["name"] is None:
        raise ValueError("no MACRO in the LEF")
    return lef


def check_lef(path, report, ports, rule):
    lef = parse_lef(read_text(path))
    width, height = lef["size"] or (0.0, 0.0)
    report.verdict("lef:size", lef["name"] == DESIGN and lef["class"] == "BLOCK"
                   and abs(width - DIE[0]) < 0.0005 and abs(height - DIE[1]) < 0.0005,
                   f"MACRO {lef['name']} CLASS {lef['class']} SIZE {width:.3f} BY {height:.3f} um "
                   f"against the frozen die {DIE[0]:.3f} x {DIE[1]:.3f} um")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = set(ports) - set(signals)
    extra = set(signals) - set(ports)
    report.verdict("lef:ports", not missing and not extra,
                   f"{len(signals)} signal pins for {len(ports)} interface port bits"
                   + (f", missing {listing(missing)}" if missing else "")
                   + (f", not in the interface {listing(extra)}" if extra else ""))

    wrong_direction = [name for name in set(ports) & set(signals)
                       if (signals[name]["direction"] or "").lower() != ports[name]]
    report.verdict("lef:directions", not wrong_direction,
                   f"{len(wrong_direction)} pins with a direction other than the interface's"
                   + (f" ({listing(wrong_direction)})" if wrong_direction else ""))

    off_edge = []
    wrong_layer = []
    counts = {}
    for name, pin in signals.items():
        side = edge_of(name, rule)
        counts[side] = counts.get(side, 0) + 1
        if not pin["shapes"] or side not in EDGE_LAYERS:
            off_edge.append(name)
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            touches = {"west": abs(min(x1, x2)) < 0.0005, "east": abs(max(x1, x2) - width) < 0.0005,
                       "south": abs(min(y1, y2)) < 0.0005, "north": abs(max(y1, y2) - height) < 0.0005}
            if not touches[side]:
                off_edge.append(name)
            if layer != EDGE_LAYERS[side]:
                wrong_layer.append(name)
    per_edge = ", ".join(f"{side} {counts.get(side, 0)}" for side in EDGE_LAYERS)
    report.verdict("lef:edges", not off_edge, f"{per_edge} pins by the floorplan check's rule, "
                   f"{len(set(off_edge))} off their edge" + (f" ({listing(set(off_edge))})" if off_edge else ""))
    report.verdict("lef:layers", not wrong_layer,
                   f"{len(set(wrong_layer))} pins off their edge's layer "
                   f"(west {EDGE_LAYERS['west']}, east {EDGE_LAYERS['east']}, north {EDGE_LAYERS['north']}, "
                   f"south {EDGE_LAYERS['south']})" + (f": {listing(set(wrong_layer))}" if wrong_layer else ""))

    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    problems = []
    details = []
    for name, use in SUPPLIES.items():
        pin = supplies.get(name)
        if pin is None:
            problems.append(f"no {name}")
            continue
        if pin["use"] != use:
            problems.append(f"{name} is USE {pin['use']}")
        straps = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER
                  and min(box[1], box[3]) < 0.0005 and abs(max(box[1], box[3]) - height) < 0.0005]
        others = {}
        for layer, _ in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                others[layer] = others.get(layer, 0) + 1
        signal_layers = [layer for layer in others if layer not in POWER_LAYERS]
        if not straps or signal_layers:
            problems.append(f"{name} has {len(straps)} full-height {SUPPLY_LAYER} straps, "
                            f"shapes on {sorted(others)}")
        details.append(f"{name} {len(straps)} {SUPPLY_LAYER} straps"
                       + "".join(f", {count} {layer} strap ends at the edge"
                                 for layer, count in sorted(others.items())))
    for name in set(supplies) - set(SUPPLIES):
        problems.append(f"extra supply pin {name}")
    report.verdict("lef:supplies", not problems, "; ".join(details) + (f"; {'; '.join(problems)}" if problems else ""))


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# Simple attributes can lack their semicolon in write_timing_model output (area), so one value token is taken.
def parse_liberty(text):
    tokens = list(liberty_tokens(text))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [unquote(word) for word in tokens[position + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
                position = end + 1
        else:
            raise ValueError(f"unexpected Liberty token '{token}'")
    if len(stack) != 1:
        raise ValueError("unbalanced braces in the Liberty file")
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace("\\", "").split(",") if value.strip()]


def scale(unit_text, units):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", unit_text)
    return float(match.group(1)) * units[match.group(2).lower()]


def interpolate(axis, values, point):
    if len(values) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            left, right = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (point - left) / (right - left)


def table_value(group, library, point, time_scale, load_scale):
    values = numbers(group.attributes["values"][0])
    if len(values) == 1:
        return values[0] * time_scale
    axis = group.attributes.get("index_1")
    template = next((entry for entry in library.find("lu_table_template") if entry.name() == group.name()), None)
    if template is None or template.attributes.get("variable_1") != "total_output_net_capacitance":
        raise ValueError(f"table {group.name()} is not indexed by output load")
    axis = numbers(axis[0] if axis else template.attributes["index_1"][0])
    return interpolate([value * load_scale for value in axis], values, point) * time_scale


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.name()] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.name()] = pin
        if not bus.find("pin"):
            pins[bus.name()] = bus
    return pins


def read_liberty(path):
    root = parse_liberty(read_text(path))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    library = libraries[0]
    time_scale = scale(library.attributes.get("time_unit", "1ns"), {"ps": 1.0, "ns": 1000.0})
    load_unit = library.attributes.get("capacitive_load_unit", [["1", "ff"]])[0]
    load_scale = float(load_unit[0]) * {"ff": 1.0, "pf": 1000.0}[load_unit[1].lower()]
    cells = [cell for cell in library.find("cell") if cell.name() == DESIGN]
    if not cells:
        raise ValueError(f"no cell {DESIGN}")
    cell = cells[0]

    model = {"library": library.name(), "voltage": float(library.attributes.get("nom_voltage", "nan")),
             "temperature": float(library.attributes.get("nom_temperature", "nan")), "pins": {},
             "insertion": {}, "odd_arcs": []}
    for name, pin in liberty_pins(cell).items():
        entry = {"direction": pin.attributes.get("direction"), "clock": pin.attributes.get("clock") == "true",
                 "setup": {}, "hold": {}, "output": {}}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising"):
                values = [numbers(group.attributes["values"][0])[0] * time_scale
                          for group in timing.groups if group.kind in ("rise_constraint", "fall_constraint")]
                side = entry[kind.split("_")[0]]
                side[related] = max(values + [side.get(related, -math.inf)])
            elif kind == "rising_edge":
                values = [table_value(group, library, PORT_LOAD, time_scale, load_scale)
                          for group in timing.groups if group.kind in ("cell_rise", "cell_fall")]
                entry["output"][related] = max(values + [entry["output"].get(related, -math.inf)])
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                sense = timing.attributes.get("timing_sense", "positive_unate")
                for group in timing.groups:
                    if group.kind in ("cell_rise", "cell_fall"):
                        edge = group.kind.split("_")[1]
                        key = (kind.split("_")[0], edge if sense == "positive_unate" else f"{edge} inverted")
                        value = numbers(group.attributes["values"][0])[0] * time_scale
                        model["insertion"].setdefault(name, {})[key] = value
            else:
                model["odd_arcs"].append(f"{name} {kind} from {related or 'nothing'}")
        model["pins"][name] = entry
    return model


def expected_clock(port, arcs):
    group = port_group(port)
    if group in BUDGETS:
        return BUDGETS[group][0]
    if group == "reset":
        return RESET_CLOCKS[base_name(port)]
    clocks = set(arcs)
    return clocks.pop() if len(clocks) == 1 else None


def budget(port, clock, mode="func"):
    group = port_group(port)
    if mode == "func" and group in BUDGETS:
        return BUDGETS[group][1]
    return OTHER_SHARE * PERIODS[mode][clock]


def check_liberty_structure(corner, model, report, ports):
    conditions = f"{model['voltage']:g} V, {model['temperature']:g} C"
    if corner == "ss":
        ok = (model["voltage"], model["temperature"]) == SLOW_CONDITIONS
        conditions += f" against the specification's {SLOW_CONDITIONS[0]:g} V, {SLOW_CONDITIONS[1]:g} C"
    else:
        ok = not math.isnan(model["voltage"])
    report.verdict(f"liberty:{corner}:library", ok and model["library"] == f"{DESIGN}_{corner}",
                   f"library {model['library']}, cell {DESIGN}, {conditions}")

    pins = model["pins"]
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports) - set(SUPPLIES)
    wrong = [name for name in set(ports) & set(pins) if pins[name]["direction"] != ports[name]]
    not_clock = [name for name in CLOCKS if name in pins and not pins[name]["clock"]]
    report.verdict(f"liberty:{corner}:ports", not (missing or extra or wrong or not_clock),
                   f"{len(pins)} pins for {len(ports)} port bits"
                   + (f", missing {listing(missing)}" if missing else "")
                   + (f", not in the interface {listing(extra)}" if extra else "")
                   + (f", wrong direction {listing(wrong)}" if wrong else "")
                   + (f", not marked as clock {listing(not_clock)}" if not_clock else "")
                   + "".join(f"; {name} written as a plain {pins[name]['direction']} pin"
                             for name in SUPPLIES if name in pins))

    problems = []
    optional = []
    arc_count = 0
    for name, direction in sorted(ports.items()):
        if name in CLOCKS or name not in pins:
            continue
        pin = pins[name]
        arcs = pin["setup"] if direction == "input" else pin["output"]
        clock = expected_clock(name, arcs)
        required = name not in CONSTANT_PORTS
        if direction == "input":
            found = set(pin["setup"]) | set(pin["hold"])
            complete = clock is not None and set(pin["setup"]) == {clock} and set(pin["hold"]) == {clock}
        else:
            found = set(pin["output"])
            complete = clock is not None and found == {clock}
        arc_count += len(pin["setup"]) + len(pin["hold"]) + len(pin["output"])
        if not required:
            if found:
                optional.append(f"{name} against {listing(found)}")
            continue
        if not complete:
            what = "setup and hold" if direction == "input" else "clock-to-output"
            problems.append(f"{name} has {what} against {listing(found) or 'no clock'}"
                            + (f", expected {clock}" if clock else ""))
    problems += [f"unexpected arc {arc}" for arc in model["odd_arcs"]]
    report.verdict(f"liberty:{corner}:arcs", not problems,
                   f"{arc_count} setup, hold and rising-edge clock-to-output arcs, every input with setup and hold "
                   f"against its clock and every output clocked"
                   + (f"; {len(problems)} problems: {'; '.join(problems[:4])}" if problems else ""))
    report.note(f"{' and '.join(sorted(CONSTANT_PORTS))} are held to presence and direction only: the functional "
                f"view holds them at 0, so they carry no arcs"
                + (f" (found {'; '.join(optional)})" if optional else ""))


def tree_range(model, clock):
    arcs = model["insertion"].get(clock, {})
    if ("min", "rise") not in arcs or ("max", "rise") not in arcs:
        return None
    return arcs[("min", "rise")], arcs[("max", "rise")]


# The flow's latency reports carry derates and one corner, so they are printed for a view without tree arcs but
# never judged.
def clock_latency_report(view_dir):
    found = {}
    reports = os.path.join(os.path.dirname(os.path.abspath(view_dir)), "reports")
    for stage in ("eco", "final", "cts"):
        path = os.path.join(reports, f"clock_latency_{stage}.txt")
        if not os.path.exists(path):
            continue
        for block in re.split(r"^Clock ", read_text(path), flags=re.M)[1:]:
            clock = block.split()[0]
            match = re.search(r"rise -> rise.*?^\s*([-\d.]+)\s+([-\d.]+)\s+latency", block, re.S | re.M)
            if match and clock not in found:
                found[clock] = (float(match.group(1)), float(match.group(2)), path)
        if found:
            break
    return found


def check_insertion(corner, model, report, view_dir):
    lines = []
    ok = True
    for clock in CLOCKS:
        arcs = model["insertion"].get(clock, {})
        span = tree_range(model, clock)
        if span is None:
            ok = False
            lines.append(f"{clock} has no clock tree path arcs")
            continue
        fall = ""
        if ("min", "fall") in arcs and ("max", "fall") in arcs:
            fall = f" (fall {arcs[('min', 'fall')]:.1f} to {arcs[('max', 'fall')]:.1f})"
        lines.append(f"{clock} {span[0]:.1f} to {span[1]:.1f} ps{fall}")
    if not ok:
        for clock, (low, high, path) in clock_latency_report(view_dir).items():
            lines.append(f"{path} gives {clock} {low:.1f} to {high:.1f} ps at its own corner, with derates")
    report.verdict(f"liberty:{corner}:insertion", ok,
                   "clock insertion delay, min to max over the tree, rising edge: " + "; ".join(lines))
    if ok:
        report.note("These are the Liberty's clock tree path arcs: the network delay from the clock pin to each "
                    "register, without derates and with an ideal slew at the pin. The mean that the budgets count "
                    "from lies between.")


# Every arc of the model counts from our clock pin. Setup and hold have the capturing register's insertion delay
# taken off, and clock-to-output has the launching register's added. The budgets count from the mean clock arrival
# at the registers, which the views do not carry, so the check finds the range of top-level balance R (from our
# clock pin to the top's own registers) over which every port meets its budget, and that range must meet the tree's
# insertion range, where the mean lies. An input needs setup + R + budget <= period - setup uncertainty and
# hold <= R - hold uncertainty, and an output needs clock-to-output - R + budget <= period - setup uncertainty.
# No allowance is given. The model has no derates, no uncertainty and an ideal input slew, so it is never stricter
# than sign-off, and any allowance would pass a view that sign-off fails.
def check_budgets(corner, model, report, ports):
    window = {clock: [-math.inf, math.inf, None, None] for clock in CLOCKS}
    groups = {}
    for name, direction in ports.items():
        if name in CLOCKS or name in CONSTANT_PORTS or name not in model["pins"]:
            continue
        pin = model["pins"][name]
        arcs = pin["setup"] if direction == "input" else pin["output"]
        clock = expected_clock(name, arcs)
        if clock is None or clock not in arcs:
            continue
        key = (port_group(name), "in" if direction == "input" else "out", clock)
        groups.setdefault(key, []).append(name)

    for (group, side, clock), names in sorted(groups.items()):
        period = PERIODS["func"][clock]
        allowance = period - SETUP_UNCERTAINTY
        span = tree_range(model, clock)
        lower, upper = -math.inf, math.inf
        lower_port = upper_port = None
        detail = []
        if side == "in":
            setups = {name: model["pins"][name]["setup"][clock] for name in names}
            holds = {name: model["pins"][name]["hold"].get(clock, -math.inf) for name in names}
            worst_setup = max(setups, key=lambda name: setups[name] + budget(name, clock))
            worst_hold = max(holds, key=holds.get)
            upper = allowance - budget(worst_setup, clock) - setups[worst_setup]
            lower = holds[worst_hold] + HOLD_UNCERTAINTY
            upper_port, lower_port = worst_setup, worst_hold
            detail.append(f"worst setup {setups[worst_setup]:.1f} ps ({worst_setup}), "
                          f"worst hold {holds[worst_hold]:.1f} ps ({worst_hold})")
        else:
            outputs = {name: model["pins"][name]["output"][clock] for name in names}
            worst = max(outputs, key=lambda name: outputs[name] + budget(name, clock))
            lower = outputs[worst] + budget(worst, clock) - allowance
            lower_port = worst
            detail.append(f"worst clock-to-output at {PORT_LOAD:g} fF {outputs[worst]:.1f} ps ({worst})")
        budgets = sorted({budget(name, clock) for name in names})
        bounds = f"R from {lower:.1f}" + (f" to {upper:.1f} ps" if upper < math.inf else " ps up")
        ok = lower <= upper and span is not None and lower <= span[1] and upper >= span[0]
        item = f"liberty:{corner}:budget:{group}_{side}" + ("" if group in BUDGETS else f":{clock}")
        report.verdict(item, ok,
                       f"{len(names)} {side}puts on {clock}, budget {'/'.join(f'{value:g}' for value in budgets)} ps, "
                       + ", ".join(detail) + f"; they close for {bounds}"
                       + (f" against insertion {span[0]:.1f} to {span[1]:.1f} ps" if span else ", no insertion range"))
        entry = window[clock]
        if lower > entry[0]:
            entry[0], entry[2] = lower, lower_port
        if upper < entry[1]:
            entry[1], entry[3] = upper, upper_port

    for clock in CLOCKS:
        lower, upper, lower_port, upper_port = window[clock]
        span = tree_range(model, clock)
        if span is None:
            report.verdict(f"liberty:{corner}:window:{clock}", False, "no insertion range to judge the window by")
            continue
        low, high = max(lower, span[0]), min(upper, span[1])
        report.verdict(f"liberty:{corner}:window:{clock}", low <= high,
                       f"every {clock} port closes for R from {lower:.1f} ({lower_port}) to {upper:.1f} ps "
                       f"({upper_port}); within the insertion range {span[0]:.1f} to {span[1]:.1f} ps that leaves "
                       + (f"{low:.1f} to {high:.1f} ps" if low <= high else "nothing"))


# A view written with both corners loaded carries the slow clock-to-output at FF too.
def check_corners(models, report):
    slow, fast = models.get("ss"), models.get("ff")
    if not slow or not fast:
        report.verdict("liberty:corners", False, "both corners are needed to compare them")
        return
    slower = []
    compared = 0
    for name, pin in slow["pins"].items():
        for clock, value in pin["output"].items():
            other = fast["pins"].get(name, {}).get("output", {}).get(clock)
            if other is not None:
                compared += 1
                if other >= value:
                    slower.append(name)
    for clock in CLOCKS:
        slow_span, fast_span = tree_range(slow, clock), tree_range(fast, clock)
        if slow_span and fast_span:
            compared += 1
            if fast_span[1] >= slow_span[1]:
                slower.append(f"{clock} insertion")
    report.verdict("liberty:corners", compared > 0 and not slower and fast["voltage"] > slow["voltage"],
                   f"FF at {fast['voltage']:g} V against SS at {slow['voltage']:g} V, {compared} clock-to-output "
                   f"and insertion figures compared, {len(slower)} not faster at FF"
                   + (f" ({listing(slower)})" if slower else ""))


# SDC
def tcl_words(line):
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        start = index
        if line[index] in "[{":
            depth = 0
            while index < len(line):
                if line[index] in "[{":
                    depth += 1
                elif line[index] in "]}":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                index += 1
        else:
            while index < len(line) and not line[index].isspace():
                index += 1
        words.append(line[start:index])
    return words


def objects(word):
    word = word.strip()
    if word.startswith("["):
        inner = tcl_words(word[1:-1])
        names = []
        for argument in inner[1:]:
            if argument.startswith("-"):
                continue
            names += argument.strip("{}").split()
        return [name.replace("\\", "") for name in names]
    return [name.replace("\\", "") for name in word.strip("{}").split()]


def parse_sdc(text):
    text = text.replace("\\\n", " ")
    sdc = {"units": 1.0, "clocks": {}, "propagated": set(), "uncertainty": {}, "delays": {}, "cases": {},
           "drivers": {}, "loads": {}}
    for line in text.splitlines():
        words = tcl_words(line.split("#")[0] if line.lstrip().startswith("#") else line)
        if not words:
            continue
        command, arguments = words[0], words[1:]
        if command == "set_units" and "-time" in arguments:
            sdc["units"] = scale(arguments[arguments.index("-time") + 1], {"ps": 1.0, "ns": 1000.0})
        elif command == "create_clock":
            name = arguments[arguments.index("-name") + 1]
            period = float(arguments[arguments.index("-period") + 1])
            sources = objects(arguments[-1]) if arguments[-1].startswith("[") else []
            sdc["clocks"][name] = (period, sources)
        elif command == "set_propagated_clock":
            sdc["propagated"].update(objects(arguments[-1]))
        elif command == "set_clock_uncertainty":
            sides = [side for side in ("setup", "hold") if f"-{side}" in arguments] or ["setup", "hold"]
            values = [word for word in arguments if not word.startswith("-") and re.fullmatch(r"[-\d.e]+", word)]
            targets = [word for word in arguments if not word.startswith("-") and word not in values]
            for target in targets:
                for clock in objects(target):
                    for side in sides:
                        sdc["uncertainty"][(clock, side)] = float(values[0])
        elif command in ("set_input_delay", "set_output_delay"):
            kind = "input" if command == "set_input_delay" else "output"
            value = float(next(word for word in arguments if re.fullmatch(r"[-\d.e]+", word)))
            clock = objects(arguments[arguments.index("-clock") + 1])[0] if "-clock" in arguments else None
            sides = [side for side in ("min", "max") if f"-{side}" in arguments] or ["min", "max"]
            referenced = "-reference_pin" in arguments
            for port in objects(arguments[-1]):
                for side in sides:
                    sdc["delays"].setdefault((kind, port), []).append((side, clock, value, referenced))
        elif command == "set_driving_cell":
            cell = arguments[arguments.index("-lib_cell") + 1]
            for port in objects(arguments[-1]):
                sdc["drivers"][port] = cell
        elif command == "set_load":
            value = float(next(word for word in arguments if re.fullmatch(r"[-\d.e]+", word)))
            for port in objects(arguments[-1]):
                sdc["loads"][port] = value
        elif command == "set_case_analysis":
            for port in objects(arguments[-1]):
                sdc["cases"][port] = arguments[0]
    return sdc


def check_sdc(mode, path, report, ports):
    sdc = parse_sdc(read_text(path))
    units = sdc["units"]

    problems = []
    for clock in CLOCKS:
        if clock not in sdc["clocks"]:
            problems.append(f"no clock {clock}")
            continue
        period, sources = sdc["clocks"][clock]
        if abs(period * units - PERIODS[mode][clock]) > 0.001 or sources != [clock]:
            problems.append(f"{clock} {period * units:g} ps on {sources}")
        if clock not in sdc["propagated"]:
            problems.append(f"{clock} not propagated")
    periods = ", ".join(f"{clock} {sdc['clocks'][clock][0] * units:g} ps" for clock in CLOCKS if clock in sdc["clocks"])
    others = set(sdc["clocks"]) - set(CLOCKS)
    report.verdict(f"sdc:{mode}:clocks", not problems and len(sdc["clocks"]) == len(CLOCKS),
                   f"{periods} against {PERIODS[mode]['clk']:g} and {PERIODS[mode]['cfg_clk']:g} ps"
                   + (f"; {'; '.join(problems)}" if problems else "")
                   + (f"; other clocks {listing(others)}" if others else ""))

    problems = []
    for clock in CLOCKS:
        for side, wanted in (("setup", SETUP_UNCERTAINTY), ("hold", HOLD_UNCERTAINTY)):
            value = sdc["uncertainty"].get((clock, side))
            if value is None or abs(value * units - wanted) > 0.001:
                problems.append(f"{clock} {side} {'none' if value is None else f'{value * units:g} ps'}")
    report.verdict(f"sdc:{mode}:uncertainty", not problems,
                   f"{SETUP_UNCERTAINTY:g} ps setup and {HOLD_UNCERTAINTY:g} ps hold on both clocks"
                   + (f"; found {'; '.join(problems)}" if problems else ""))

    wrong_cases = [f"{port}={sdc['cases'].get(port)}" for port in sorted(CONSTANT_PORTS)
                   if sdc["cases"].get(port) != CASE_VALUES[mode]]
    report.verdict(f"sdc:{mode}:case", not wrong_cases,
                   f"scan_en and scan_mode held at {CASE_VALUES[mode]}"
                   + (f"; found {', '.join(wrong_cases)}" if wrong_cases else ""))

    undriven = [name for name, direction in ports.items()
                if direction == "input" and sdc["drivers"].get(name) != PORT_DRIVER]
    unloaded = [name for name, direction in ports.items() if direction == "output"
                and abs(sdc["loads"].get(name, -1.0) - PORT_LOAD) > 0.001]
    report.verdict(f"sdc:{mode}:environment", not undriven and not unloaded,
                   f"{PORT_DRIVER} at every input and {PORT_LOAD:g} fF at every output"
                   + (f"; other or no driver at {listing(undriven)}" if undriven else "")
                   + (f"; other or no load at {listing(unloaded)}" if unloaded else ""))

    groups = {}
    for name, direction in ports.items():
        if name not in CLOCKS:
            groups.setdefault(port_group(name), []).append((name, direction))
    for group, members in sorted(groups.items()):
        problems = []
        budgets = set()
        for name, direction in members:
            entries = sdc["delays"].get((direction, name), [])
            maximum = [entry for entry in entries if entry[0] == "max"]
            minimum = [entry for entry in entries if entry[0] == "min"]
            if len(maximum) != 1 or len(minimum) != 1:
                problems.append(f"{name} has {len(maximum)} max and {len(minimum)} min {direction} delays")
                continue
            clock = maximum[0][1]
            wanted_clock = BUDGETS[group][0] if group in BUDGETS else RESET_CLOCKS.get(base_name(name))
            if clock not in CLOCKS or (wanted_clock and clock != wanted_clock) or minimum[0][1] != clock:
                problems.append(f"{name} on {clock}")
                continue
            wanted = budget(name, clock, mode)
            budgets.add(wanted)
            if maximum[0][2] * units < wanted - 0.001 or minimum[0][2] * units > 0.001:
                problems.append(f"{name} max {maximum[0][2] * units:g} min {minimum[0][2] * units:g} ps")
            if not (maximum[0][3] and minimum[0][3]):
                problems.append(f"{name} counts from the clock port, not a register")
        report.verdict(f"sdc:{mode}:delays:{group}", not problems,
                       f"{len(members)} ports with max at least "
                       f"{'/'.join(f'{value:g}' for value in sorted(budgets))} ps "
                       f"and min at most 0, from a register clock pin"
                       + (f"; {len(problems)} problems: {'; '.join(problems[:4])}" if problems else ""))


# FILES
def check_generated(paths, report):
    unmarked = []
    for path in paths:
        with open(path) as stream:
            first = stream.readline()
        if "Generated by" not in first:
            unmarked.append(os.path.basename(path))
    report.verdict("files:generated", bool(paths) and not unmarked,
                   f"first line names the generator in {len(paths) - len(unmarked)} of {len(paths)} files"
                   + (f", not in {', '.join(unmarked)}" if unmarked else ""))


def run(view_dir, report):
    paths = {"lef": f"{DESIGN}.lef", "ss": f"{DESIGN}_ss.lib", "ff": f"{DESIGN}_ff.lib",
             "func": f"{DESIGN}_func.sdc", "shift": f"{DESIGN}_shift.sdc"}
    paths = {key: os.path.join(view_dir, name) for key, name in paths.items()}
    missing = [os.path.basename(path) for path in paths.values() if not os.path.isfile(path)]
    report.verdict("files:present", not missing,
                   f"{len(paths) - len(missing)} of {len(paths)} views in {view_dir}"
                   + (f", missing {', '.join(missing)}" if missing else ""))
    check_generated([path for path in paths.values() if os.path.isfile(path)], report)

    try:
        ports = interface_ports()
        rule = edge_rule()
    except (OSError, ValueError, KeyError) as error:
        report.verdict("interface", False, f"cannot read the interface or the edge rule: {error}")
        return

    def guarded(item, function, *arguments):
        try:
            return function(*arguments)
        except Exception as error:
            report.verdict(item, False, f"cannot check: {type(error).__name__} {error}")
            return None

    if os.path.isfile(paths["lef"]):
        guarded("lef", check_lef, paths["lef"], report, ports, rule)

    models = {}
    for corner in CORNERS:
        if not os.path.isfile(paths[corner]):
            continue
        model = guarded(f"liberty:{corner}", read_liberty, paths[corner])
        if model is None:
            continue
        models[corner] = model
        guarded(f"liberty:{corner}:arcs", check_liberty_structure, corner, model, report, ports)
        guarded(f"liberty:{corner}:insertion", check_insertion, corner, model, report, view_dir)
        guarded(f"liberty:{corner}:budget", check_budgets, corner, model, report, ports)
    check_corners(models, report)

    for mode in MODES:
        if os.path.isfile(paths[mode]):
            guarded(f"sdc:{mode}", check_sdc, mode, paths[mode], report, ports)


# FAULTS
# Each defect is planted in a copy, and the check must fail on the item named beside it.
def plant_faults(directory):
    planted = []

    path = os.path.join(directory, f"{DESIGN}.lef")
    text = read_text(path)
    match = re.search(r"(\bPIN tin_valid\b.*?\bEND tin_valid\b)", text, re.S)
    width = DIE[0]

    def to_east(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
        return f"RECT {width - (x2 - x1):.3f} {y1:.3f} {width:.3f} {y2:.3f} ;"

    moved = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", to_east, match.group(1))
    with open(path, "w") as stream:
        stream.write(text.replace(match.group(1), moved))
    planted.append(("tin_valid moved from the west to the east edge of the LEF", "lef:edges"))

    path = os.path.join(directory, f"{DESIGN}_ss.lib")
    text = read_text(path)
    pin = re.search(r'pin\s*\(\s*"?tin_data\[0\]"?\s*\)', text)
    setup = re.search(r'timing_type\s*:\s*setup_rising\s*;.*?rise_constraint.*?values\s*\(\s*"([^"]*)"',
                      text[pin.end():], re.S)
    start = pin.end() + setup.start(1)
    with open(path, "w") as stream:
        stream.write(text[:start] + "600.00000" + text[pin.end() + setup.end(1):])
    planted.append(("tin_data[0] setup at SS raised to 600 ps", "liberty:ss:budget:tin_in"))

    path = os.path.join(directory, f"{DESIGN}_func.sdc")
    lines = read_text(path).splitlines(keepends=True)
    kept = [line for line in lines if not ("set_input_delay" in line and "-max" in line and "{sld_data[7]}" in line)]
    with open(path, "w") as stream:
        stream.writelines(kept)
    planted.append((f"max input delay of sld_data[7] taken out of the func SDC ({len(lines) - len(kept)} line)",
                    "sdc:func:delays:sld"))
    return planted


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the interface and the targets.")
    parser.add_argument("view_dir")
    parser.add_argument("--fault", action="store_true", help="plant defects in a copy and check that instead")
    options = parser.parse_args()

    report = Report()
    if options.fault:
        with tempfile.TemporaryDirectory(prefix="views_fault_") as directory:
            for name in os.listdir(options.view_dir):
                if name.startswith(DESIGN) and name.endswith((".lef", ".lib", ".sdc")):
                    shutil.copy(os.path.join(options.view_dir, name), directory)
            try:
                planted = plant_faults(directory)
            except (OSError, AttributeError, ValueError) as error:
                report.verdict("fault", False, f"cannot plant the defects: {type(error).__name__} {error}")
                planted = []
            for defect, item in planted:
                print(f"fault: {defect}, expected to fail {item}")
            run(directory, report)
            caught = [item for _, item in planted if item in report.failed]
            print(f"fault: {len(caught)} of {len(planted)} planted defects caught")
    else:
        run(options.view_dir, report)

    print(f"views: {report.passed} passed, {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
