#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off views checked against the routed layout
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter

# Evaluation point of the delay tables
CLOCK_TRANSITION = 20.0
OUTPUT_LOAD      = 5.0

OUTPUT_ARC_TYPES = {"rising_edge", "falling_edge", "combinational"}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    root = Group("file", path)
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if token == ";":
            i += 1
            continue
        following = tokens[i + 1] if i + 1 < len(tokens) else ""
        if following == ":":
            value = []
            i += 2
            while tokens[i] != ";":
                value.append(unquote(tokens[i]))
                i += 1
            stack[-1].attributes[token] = " ".join(value)
            i += 1
            continue
        if following == "(":
            arguments = []
            i += 2
            while tokens[i] != ")":
                if tokens[i] != ",":
                    arguments.append(unquote(tokens[i]))
                i += 1
            i += 1
            if i < len(tokens) and tokens[i] == "{":
                group = Group(token, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                i += 1
            else:
                stack[-1].complex.setdefault(token, []).append(arguments)
            continue
        raise ValueError(f"{path}: unexpected token {token!r}")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table(group, templates):
    """Index lists and value rows of a one- or two-dimensional table."""
    template = templates.get(group.name, {})
    index_1 = numbers(group.complex["index_1"][0][0]) if "index_1" in group.complex \
        else template.get("index_1", [0.0])
    index_2 = numbers(group.complex["index_2"][0][0]) if "index_2" in group.complex \
        else template.get("index_2")
    rows = [numbers(row) for row in group.complex["values"][0]]
    variables = [template.get("variable_1"), template.get("variable_2")]
    return variables, index_1, index_2, rows


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 2):
        if point <= axis[i + 1]:
            break
    else:
        i = len(axis) - 2
    low, high = axis[i], axis[i + 1]
    share = (point - low) / (high - low)
    return values[i] + share * (values[i + 1] - values[i])


def table_value(group, templates):
    variables, index_1, index_2, rows = table(group, templates)
    load = OUTPUT_LOAD
    transition = CLOCK_TRANSITION
    if index_2 is None:
        point = load if variables[0] == "total_output_net_capacitance" else transition
        return interpolate(index_1, rows[0], point)
    if variables[0] == "total_output_net_capacitance":
        first, second = load, transition
    else:
        first, second = transition, load
    column = [interpolate(index_2, row, second) for row in rows]
    return interpolate(index_1, column, first)


class View:
    def __init__(self, path):
        self.path = path
        root = read_liberty(path)
        library = root.children("library")[0]
        self.templates = {}
        for template in library.children("lu_table_template"):
            entry = {"variable_1": template.attributes.get("variable_1"),
                     "variable_2": template.attributes.get("variable_2")}
            for key in ("index_1", "index_2"):
                if key in template.complex:
                    entry[key] = numbers(template.complex[key][0][0])
            self.templates[template.name] = entry
        cells = library.children("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, one expected")
        self.cell = cells[0]
        self.pins = {}
        for pin in self.cell.children("pin"):
            self.pins[pin.name] = pin
        for bus in self.cell.children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.name] = pin
        self.power_pins = {pin.name for pin in self.cell.children("pg_pin")}

    def arcs(self, pin_name):
        """(related pin, timing type, early, group) of each timing group."""
        found = []
        if pin_name not in self.pins:
            return found
        for timing in self.pins[pin_name].children("timing"):
            found.append((timing.attributes.get("related_pin", ""),
                          timing.attributes.get("timing_type", "combinational"),
                          "sdf_cond" in timing.attributes, timing))
        return found

    def output_delays(self, pin_name):
        """Delay of each clock-to-output table at the evaluation point."""
        delays = {}
        for related, kind, early, timing in self.arcs(pin_name):
            if kind not in OUTPUT_ARC_TYPES:
                continue
            for table_group in timing.groups:
                if table_group.kind in ("cell_rise", "cell_fall"):
                    key = (related, kind, "early" if early else "late", table_group.kind)
                    delays[key] = table_value(table_group, self.templates)
        return delays

    def check_value(self, pin_name, related_pin, kind):
        """Late constraint of a setup or hold arc at the evaluation point."""
        for related, arc_kind, early, timing in self.arcs(pin_name):
            if related == related_pin and arc_kind == kind and not early:
                constraint = timing.children("rise_constraint")[0]
                variables, index_1, index_2, rows = table(constraint, self.templates)
                column = [interpolate(index_2, row, 0.0) for row in rows]
                return interpolate(index_1, column, CLOCK_TRANSITION)
        return None


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                pins[pin]["shapes"].add((layer, box))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return size, pins


ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    die = None
    pins = {}
    unread = set()
    masters = Counter()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = tuple(values[:4])
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[statement[2]] += 1
            elif section == "PINS":
                read_def_pin(statement, pins)
            elif section == "NETS":
                connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(statement).split(" + ")[0])
                if connections and all(owner == "PIN" for owner, _ in connections):
                    unread.update(name for _, name in connections)
            statement = []
    return die, pins, unread, masters


def read_def_pin(words, pins):
    name = words[1]
    entry = {"direction": "INOUT", "use": "SIGNAL", "shapes": set()}
    layer_boxes = []
    placement = None
    i = 2
    while i < len(words):
        word = words[i]
        if word == "DIRECTION":
            entry["direction"] = words[i + 1]
        elif word == "USE":
            entry["use"] = words[i + 1]
        elif word == "LAYER":
            corners = [int(value) for value in words[i + 2:i + 11] if value.lstrip("-").isdigit()]
            layer_boxes.append((words[i + 1], corners[:4]))
        elif word in ("PLACED", "FIXED", "COVER"):
            placement = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
        i += 1
    x, y, orientation = placement
    turn = ORIENTATIONS[orientation]
    for layer, (x1, y1, x2, y2) in layer_boxes:
        ax, ay = turn(x1, y1)
        bx, by = turn(x2, y2)
        box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
        entry["shapes"].add((layer, box))
    pins[name] = entry


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^ ([A-Za-z_]\w*) (\S+) +\(")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def netlist_masters(path):
    masters = Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[match.group(1)] += 1
    return masters


def check_netlists(verdicts, def_masters, logical_path, physical_path):
    physical = netlist_masters(physical_path)
    faults = [f"{master}: {count} in the DEF, {physical[master]} in the netlist"
              for master, count in sorted((def_masters | physical).items())
              if def_masters[master] != physical[master]]
    verdicts.report(True, f"physical netlist holds the DEF's {sum(def_masters.values())} cells", faults)

    logical = netlist_masters(logical_path)
    expected = Counter({master: count for master, count in def_masters.items()
                        if not PHYSICAL_ONLY.match(master)})
    faults = [f"{master}: {expected[master]} expected, {logical[master]} in the netlist"
              for master in sorted(set(expected) | set(logical)) if expected[master] != logical[master]]
    verdicts.report(True, f"logical netlist holds the {sum(expected.values())} cells without "
                          f"fill, decap and taps", faults)


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def clock_roots(sdc_path):
    """Clock port behind the delay of each clocked port."""
    clock_ports = {}
    generated = {}
    pin_clocks = {}
    output_clocks = {}
    inputs = {}
    outputs = {}
    with open(sdc_path) as handle:
        for line in handle:
            target = re.search(r"\[get_(ports|pins) \{([^}]*)\}\]\s*$", line)
            if line.startswith(("create_clock", "create_generated_clock")):
                name = re.search(r"-name (\S+)", line).group(1)
            if line.startswith("create_clock"):
                clock_ports[name] = target.group(2)
            elif line.startswith("create_generated_clock"):
                source = re.search(r"-source \[get_(ports|pins) \{([^}]*)\}\]", line)
                master = re.search(r"-master_clock \[get_clocks \{([^}]*)\}\]", line)
                generated[name] = (source.group(1), source.group(2), master.group(1) if master else None)
                if target.group(1) == "ports":
                    output_clocks[target.group(2)] = name
                else:
                    pin_clocks[target.group(2)] = name
            elif line.startswith(("set_input_delay", "set_output_delay")):
                clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line).group(1)
                ports = inputs if line.startswith("set_input") else outputs
                ports[target.group(2)] = clock

    def root(clock):
        if clock in clock_ports:
            return clock_ports[clock]
        kind, source, master = generated[clock]
        if master:
            return root(master)
        if kind == "ports":
            return source
        return root(pin_clocks[source])

    input_roots = {port: root(clock) for port, clock in inputs.items()}
    output_roots = {port: root(clock) for port, clock in outputs.items()}
    for port, clock in output_clocks.items():
        output_roots[port] = root(clock)
    return input_roots, output_roots


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Verdicts:
    def __init__(self):
        self.failures = 0

    def report(self, passed, text, faults=()):
        faults = list(faults)
        if passed and not faults:
            print(f"PASS  {text}")
            return
        self.failures += 1
        print(f"FAIL  {text}")
        for fault in faults[:12]:
            print(f"      {fault}")
        if len(faults) > 12:
            print(f"      and {len(faults) - 12} more")


def check_abstract(verdicts, die, def_pins, size, lef_pins):
    die_size = ((die[2] - die[0]) / 1000.0, (die[3] - die[1]) / 1000.0)
    verdicts.report(size == die_size and die[:2] == (0, 0),
                    f"LEF SIZE {size[0]} by {size[1]} equals the die {die_size[0]} by {die_size[1]}")

    faults = []
    for name, pin in sorted(def_pins.items()):
        if name not in lef_pins:
            faults.append(f"{name} is not a LEF pin")
            continue
        lef_pin = lef_pins[name]
        if lef_pin["direction"] != pin["direction"]:
            faults.append(f"{name} is {lef_pin['direction']} in the LEF, {pin['direction']} in the DEF")
        def_layers = {layer for layer, _ in pin["shapes"]}
        lef_layers = {layer for layer, _ in lef_pin["shapes"]}
        if def_layers != lef_layers:
            faults.append(f"{name} on {sorted(lef_layers)} in the LEF, {sorted(def_layers)} in the DEF")
        elif lef_pin["shapes"] != pin["shapes"]:
            faults.append(f"{name} shapes differ: LEF {sorted(lef_pin['shapes'])[:2]}, "
                          f"DEF {sorted(pin['shapes'])[:2]}")
    extra = sorted(set(lef_pins) - set(def_pins))
    faults += [f"{name} is a LEF pin but no DEF port" for name in extra]
    verdicts.report(True, f"{len(def_pins)} DEF ports are LEF pins on the same layers and shapes", faults)


def check_view_ports(verdicts, corner, view, def_pins):
    faults = []
    for name, pin in sorted(def_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            if name not in view.power_pins:
                faults.append(f"{name} is no pg_pin")
            continue
        if name not in view.pins:
            faults.append(f"{name} is missing")
            continue
        direction = view.pins[name].attributes.get("direction", "").upper()
        if direction != pin["direction"]:
            faults.append(f"{name} is {direction.lower()}, the DEF port {pin['direction'].lower()}")
    extra = sorted(set(view.pins) - set(def_pins))
    faults += [f"{name} is no DEF port" for name in extra]
    verdicts.report(True, f"{corner}: every DEF port is a pin with its direction", faults)


def check_view_arcs(verdicts, corner, view, input_roots, output_roots, unread):
    faults = []
    for port, clock_port in sorted(input_roots.items()):
        if port in unread:
            continue
        kinds = {kind for related, kind, _, _ in view.arcs(port) if related == clock_port}
        for needed in ("setup_rising", "hold_rising"):
            if needed not in kinds:
                faults.append(f"{port} has no {needed} arc against {clock_port}")
    verdicts.report(True, f"{corner}: {len(input_roots) - len(unread & set(input_roots))} clocked inputs "
                          f"have setup and hold arcs against their clock port", faults)

    faults = []
    for port, clock_port in sorted(output_roots.items()):
        kinds = {kind for related, kind, _, _ in view.arcs(port) if related == clock_port}
        if not kinds & OUTPUT_ARC_TYPES:
            faults.append(f"{port} has no arc from {clock_port}")
    verdicts.report(True, f"{corner}: {len(output_roots)} clocked outputs have a clock-to-output arc", faults)


def check_corner_order(verdicts, views, output_roots):
    faults = []
    compared = 0
    for port in sorted(output_roots):
        delays = {corner: view.output_delays(port) for corner, view in views.items()
                  if port in view.pins}
        if len(delays) != 3:
            continue
        for key, slow in delays["slow"].items():
            fast = delays["fast"].get(key)
            typical = delays["typical"].get(key)
            if fast is None or typical is None:
                faults.append(f"{port} {'/'.join(key)} is missing at a corner")
                continue
            compared += 1
            if not fast < typical < slow:
                faults.append(f"{port} {key[3]} {key[2]}: fast {fast:.1f}, typical {typical:.1f}, "
                              f"slow {slow:.1f} ps")
    verdicts.report(compared > 0,
                    f"fast < typical < slow clock-to-output on {compared} tables of "
                    f"{len(output_roots)} outputs", faults)


TOP_SCRIPT = """
read_liberty {view}
read_verilog {top}
link_design top
create_clock -name clk_core -period 714 [get_ports clk_core]
create_generated_clock -name frame_clock -source [get_ports clk_core] -divide_by 4 \\
    [get_pins u_engine/clk_div4_out]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock frame_clock [get_ports {{frame_data[0]}}]
report_checks -to [get_ports {{frame_data[0]}}] -path_delay max -format full_clock_expanded
"""

def forwarded_latency(design):
    return re.compile(r"^\s*([-\d.]+)\s+[-\d.]+ [\^v] u_engine/clk_div4_out \(" + re.escape(design) + r"\)", re.M)


def top_wrapper(design, netlist_path, folder):
    """A top of one partition instance, its ports wired straight out."""
    with open(netlist_path) as handle:
        text = handle.read(4_000_000)
    declarations = re.findall(r"^ (input|output) (\[\d+:\d+\] )?(\S+);", text, re.M)
    lines = ["module top (" + ", ".join(name for _, _, name in declarations) + ");"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {design} u_engine (" + ", ".join(f".{name}({name})" for _, _, name in declarations) + ");")
    lines.append("endmodule")
    path = os.path.join(folder, "top.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def check_top(verdicts, design, corner, view_path, netlist_path):
    reader = shutil.which("sta")
    if reader is None:
        verdicts.report(False, f"{corner}: no timer (sta) on PATH to read the view")
        return
    with tempfile.TemporaryDirectory() as folder:
        top = top_wrapper(design, netlist_path, folder)
        script = os.path.join(folder, "top.tcl")
        with open(script, "w") as handle:
            handle.write(TOP_SCRIPT.format(view=view_path, top=top))
        run = subprocess.run([reader, "-no_init", "-no_splash", "-exit", script],
                             capture_output=True, text=True, timeout=300)
    output = run.stdout + run.stderr
    errors = [line for line in output.splitlines() if "Error" in line or "ERROR" in line]
    latency = forwarded_latency(design).search(output)
    if latency is None:
        errors.append("no latency of the frame clock through clk_div4_out")
    elif float(latency.group(1)) <= 0:
        errors.append(f"frame clock latency {latency.group(1)} ps through clk_div4_out")
    text = f"{corner}: a top links the view and clocks frame_data from clk_div4_out"
    if latency is not None:
        text += f" ({float(latency.group(1)):.1f} ps)"
    verdicts.report(run.returncode == 0 and not errors, text, errors)


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def print_figures(views, ports):
    print()
    print(f"Figures at a {CLOCK_TRANSITION:.0f} ps clock edge and a {OUTPUT_LOAD:.0f} fF load, late tables, ps")
    print(f"{'port':16} {'figure':30} " + " ".join(f"{corner:>8}" for corner in views))
    for port, related, kind in ports:
        cells = []
        for view in views.values():
            if kind in ("setup_rising", "hold_rising"):
                value = view.check_value(port, related, kind)
            else:
                delays = view.output_delays(port)
                value = max((delay for key, delay in delays.items()
                             if key[0] == related and key[2] == "late"), default=None)
            cells.append(f"{value:8.1f}" if value is not None else f"{'-':>8}")
        label = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind, "clock to output")
        print(f"{port:16} {label + ' / ' + related:30} " + " ".join(cells))


FIGURE_PORTS = [
    ("adc_i[0]",      "clk_core", "setup_rising"),
    ("adc_i[0]",      "clk_core", "hold_rising"),
    ("frame_ready",   "clk_core", "setup_rising"),
    ("frame_ready",   "clk_core", "hold_rising"),
    ("ahb_hwdata[0]", "hclk",     "setup_rising"),
    ("ahb_hwdata[0]", "hclk",     "hold_rising"),
    ("dac_i[0]",      "clk_core", "rising_edge"),
    ("frame_data[0]", "clk_core", "rising_edge"),
    ("clk_div4_out",  "clk_core", "rising_edge"),
    ("adc_clk",       "clk_core", "combinational"),
    ("ahb_hrdata[0]", "hclk",     "rising_edge"),
]


# ----------------------------------------------------------------------------
# Broken copy for the check's own test
# ----------------------------------------------------------------------------

def remove_pin(pin_name, source, target):
    with open(source) as handle:
        text = handle.read()
    start = text.index(f'pin("{pin_name}")')
    start = text.rindex("\n", 0, start) + 1
    depth = 0
    i = text.index("{", start)
    while True:
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                break
        i += 1
    end = text.index("\n", i) + 1
    with open(target, "w") as handle:
        handle.write(text[:start] + text[end:])
    print(f"wrote {target} without pin {pin_name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--sdc")
    parser.add_argument("--netlist")
    parser.add_argument("--physical-netlist")
    parser.add_argument("--slow")
    parser.add_argument("--typical")
    parser.add_argument("--fast")
    parser.add_argument("--remove-pin", nargs=3, metavar=("PIN", "SOURCE", "TARGET"))
    arguments = parser.parse_args()

    if arguments.remove_pin:
        remove_pin(*arguments.remove_pin)
        return 0

    if not arguments.design:
        print("FAIL  hand-off views, no --design given")
        return 2

    verdicts = Verdicts()
    die, def_pins, unread, def_masters = read_def(arguments.def_file)
    size, lef_pins = read_lef(arguments.lef)
    check_abstract(verdicts, die, def_pins, size, lef_pins)
    check_netlists(verdicts, def_masters, arguments.netlist, arguments.physical_netlist)

    input_roots, output_roots = clock_roots(arguments.sdc)
    unread_inputs = sorted(unread & set(input_roots))
    if unread_inputs:
        print(f"NOTE  no cell reads {', '.join(unread_inputs)}, which has no arcs")

    views = {}
    for corner in ("slow", "typical", "fast"):
        views[corner] = View(getattr(arguments, corner))
        verdicts.report(views[corner].cell.name == arguments.design,
                        f"{corner}: the view's cell {views[corner].cell.name} is {arguments.design}")
        check_view_ports(verdicts, corner, views[corner], def_pins)
        check_view_arcs(verdicts, corner, views[corner], input_roots, output_roots, unread)
    check_corner_order(verdicts, views, output_roots)
    for corner, view in views.items():
        check_top(verdicts, arguments.design, corner, view.path, arguments.netlist)

    print_figures(views, FIGURE_PORTS)
    print()
    if verdicts.failures:
        print(f"FAIL  hand-off views, {verdicts.failures} checks failed")
        return 1
    print("PASS  hand-off views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
