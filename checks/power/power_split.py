#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Sign-off power by part, unit and clock domain
# ============================================================================

import argparse
import collections
import gzip
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

MILLI = 1e3


class SplitError(Exception):
    pass


def fail(message):
    raise SplitError(message)


def open_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open_text(path) as source:
        first = source.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: header {first} is not {header}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed row: {line.strip()[:120]}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed row: {line.strip()[:120]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in instances:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_lef(paths):
    """Cell masters: class, pin directions and clock pins."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"class": "", "pins": {}, "clock_pins": set()})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    master["clock_pins"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in masters:
                        master = None
                        pin = None
    if not masters:
        fail("no cells in the LEF files")
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components, port nets and net connections of a routed DEF."""
    components = {}
    ports = {}
    nets = {}
    section = None
    net = None
    connecting = False
    port = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open_text(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("END "):
                section = None
                continue
            head = stripped.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = head
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                components[unescape(words[1])] = words[2]
            elif section == "PINS":
                words = stripped.split()
                if stripped.startswith("- "):
                    port = unescape(words[1])
                    ports[port] = {"net": None, "direction": None}
                for index, word in enumerate(words[:-1]):
                    if word == "NET":
                        ports[port]["net"] = unescape(words[index + 1])
                    elif word == "DIRECTION":
                        ports[port]["direction"] = words[index + 1]
            elif section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = unescape(words[1])
                    nets[net] = []
                    connecting = True
                    stripped = words[2] if len(words) > 2 else ""
                if not connecting:
                    continue
                text = stripped.split(" + ", 1)[0] if not stripped.startswith("+") else ""
                for inst, pin in connection.findall(text):
                    nets[net].append((unescape(inst), unescape(pin)))
                if stripped.startswith("+") or " + " in stripped or stripped.endswith(";"):
                    connecting = False
    if not components or not nets:
        fail(f"{path}: no components or nets")
    return components, ports, nets


def liberty_blocks(text):
    """Yields (path of group names, attribute text) for every group."""
    stack = []
    position = 0
    opening = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}")
    while True:
        match = opening.search(text, position)
        if not match:
            return
        if match.group(0) == "}":
            if not stack:
                fail("unbalanced braces in a Liberty file")
            group, start = stack.pop()
            yield [entry[0] for entry in stack] + [group], text[start:match.start()]
        else:
            stack.append((f"{match.group(1)}({match.group(2).strip()})", match.end()))
        position = match.end()


def read_memory_liberty(paths):
    """Clock pins of each memory with their energy per rising and falling edge (pJ)."""
    memories = {}
    for path in paths:
        with open_text(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)

        # Energy tables are in pJ only with these units
        if not re.search(r'voltage_unit\s*:\s*"1V"', text) or \
                not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
            fail(f"{path}: units other than 1V and 1pF are not handled")
        cell_name = None
        clocks = set()
        energy = collections.defaultdict(dict)
        for groups, body in liberty_blocks(text):
            kind = groups[-1].split("(")[0]
            pins = [group[4:-1].strip('"') for group in groups if group.startswith("pin(")]
            if kind == "cell":
                cell_name = groups[-1][5:-1].strip('"')
            elif kind == "pin" and re.search(r"^\s*clock\s*:\s*true\s*;", body, flags=re.M):
                clocks.add(pins[-1])
            elif kind in ("rise_power", "fall_power") and pins and groups[-2] == "internal_power()":
                values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', body)
                if not values:
                    fail(f"{path}: unparsed {kind} of pin {pins[-1]}")
                numbers = [float(value) for value in values.group(1).split(",")]
                if len(set(numbers)) != 1:
                    fail(f"{path}: energy of pin {pins[-1]} varies with slew, which is not handled")
                energy[pins[-1]][kind] = numbers[0]
        if cell_name is None or not clocks:
            fail(f"{path}: no cell with a clock pin")
        memories[cell_name] = {}
        for pin in sorted(clocks):
            if set(energy[pin]) != {"rise_power", "fall_power"}:
                fail(f"{path}: clock pin {pin} has no rise and fall energy")
            memories[cell_name][pin] = energy[pin]
    return memories


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as source:
        for number, line in enumerate(source, start=1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unparsed activity line")
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_clocks(path):
    """Clock roots and periods from the mode constraints that sign-off wrote."""
    clocks = {}
    with open_text(path) as source:
        for line in source:
            if not line.startswith(("create_clock", "create_generated_clock")):
                continue
            name = re.search(r"-name (\S+)", line).group(1)
            target = re.findall(r"\[get_(ports|pins) \{([^}]*)\}\]", line)[-1]
            entry = {"target": target, "period": None, "divide": 1, "source": None}
            period = re.search(r"-period (\S+)", line)
            if period:
                entry["period"] = float(period.group(1))
            divide = re.search(r"-divide_by (\d+)", line)
            if divide:
                entry["divide"] = int(divide.group(1))
            source_object = re.search(r"-source \[get_(ports|pins) \{([^}]*)\}\]", line)
            if source_object:
                entry["source"] = (source_object.group(1), source_object.group(2))
            clocks[name] = entry
    if not clocks:
        fail(f"{path}: no clocks")
    return clocks


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, components, ports, nets, masters):
        self.master_of = components
        self.masters = masters
        for name, master in components.items():
            if master not in masters:
                fail(f"cell {master} of {name} is not in the LEF files")
        self.pins_of = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_nets = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    direction = ports.get(pin, {}).get("direction")
                    self.port_nets[pin] = net
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in components:
                    fail(f"net {net} connects to {inst}, which has no component")
                self.pins_of[inst][pin] = net
                direction = masters[components[inst]]["pins"].get(pin)
                if direction is None:
                    fail(f"pin {pin} of {components[inst]} is not in the LEF files")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.masters[self.master_of[inst]]

    def is_memory(self, inst):
        return self.master(inst)["class"] == "BLOCK"

    def is_gate(self, inst):
        return self.master_of[inst].startswith("ICG")

    def is_register(self, inst):
        return bool(self.master(inst)["clock_pins"]) and not self.is_gate(inst) and not self.is_memory(inst)

    def output_nets(self, inst):
        master = self.master(inst)
        return [net for pin, net in self.pins_of[inst].items() if master["pins"].get(pin) == "OUTPUT"]

    def input_pins(self, inst):
        master = self.master(inst)
        return [(pin, net) for pin, net in self.pins_of[inst].items() if master["pins"].get(pin) == "INPUT"]


def trace_clocks(netlist, clocks, memory_clock_pins):
    """Clock network cells and sinks of each root clock, traced forward."""
    roots = {}
    root_cells = {}
    for name, clock in clocks.items():
        kind, target = clock["target"]
        if kind == "ports":
            if target not in netlist.port_nets or netlist.driver.get(netlist.port_nets[target], (None,))[0] != "PIN":
                continue
            roots[name] = netlist.port_nets[target]
        else:
            inst, pin = target.rsplit("/", 1)
            if inst not in netlist.pins_of or pin not in netlist.pins_of[inst]:
                fail(f"clock {name} is defined on {target}, which is not in the layout")
            roots[name] = netlist.pins_of[inst][pin]
            root_cells[inst] = name
    if not roots:
        fail("no clock root found in the layout")

    network = {}
    sinks = collections.defaultdict(set)
    logic_reached = collections.Counter()
    for name, root in roots.items():
        queue = [root]
        seen = {root}
        while queue:
            net = queue.pop()
            for inst, pin in netlist.loads[net]:
                if inst == "PIN":
                    continue
                master = netlist.master(inst)
                if netlist.is_memory(inst):
                    if pin in memory_clock_pins.get(netlist.master_of[inst], {}):
                        sinks[inst].add((pin, name))
                    continue
                if inst in root_cells:
                    network.setdefault(inst, root_cells[inst])
                    continue
                if netlist.is_register(inst):
                    if pin in master["clock_pins"]:
                        sinks[inst].add((pin, name))
                    else:
                        logic_reached["register data pins"] += 1
                    continue
                if netlist.is_gate(inst) and pin not in master["clock_pins"]:
                    logic_reached["clock gate enables"] += 1
                    continue
                if not netlist.master_of[inst].startswith(("BUF", "INV", "CKINV", "HB", "ICG")):
                    logic_reached[netlist.master_of[inst]] += 1
                network.setdefault(inst, name)
                for out in netlist.output_nets(inst):
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
    return network, sinks, logic_reached


def fed_domains(netlist, sink_domain, network):
    """Domains of the registers, memories and gates that each logic cell feeds."""
    reached = collections.defaultdict(set)
    for domain in sorted(set(sink_domain.values())):
        queue = []
        for inst, owner in sink_domain.items():
            if owner != domain:
                continue
            clock_pins = netlist.master(inst)["clock_pins"]
            for pin, net in netlist.input_pins(inst):
                if pin not in clock_pins:
                    queue.append(net)
        seen = set(queue)
        while queue:
            net = queue.pop()
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            inst = driver[0]
            if inst in sink_domain or inst in network or netlist.is_memory(inst) or netlist.is_register(inst):
                continue
            if domain in reached[inst]:
                continue
            reached[inst].add(domain)
            for pin, upstream in netlist.input_pins(inst):
                if upstream not in seen:
                    seen.add(upstream)
                    queue.append(upstream)
    return reached


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, headers, rows):
    """Prints a reStructuredText simple table."""
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in text]) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in text:
        cells = [cell.ljust(width) if index == 0 else cell.rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
    print(rule)
    print()


def milliwatts(value):
    return f"{value * MILLI:.2f}"


class Sums:
    def __init__(self):
        self.cells = collections.Counter()
        self.power = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
        self.stated = collections.defaultdict(float)

    def add(self, key, values, share=1.0, stated=0.0):
        self.cells[key] += share
        for index in range(3):
            self.power[key][index] += values[index] * share
        self.stated[key] += stated * share

    def row(self, key, cells=True):
        internal, switching, leakage = self.power[key]
        count = self.cells[key]
        counted = f"{count:.0f}" if abs(count - round(count)) < 1e-6 else f"{count:.1f}"
        total = internal + switching + leakage + self.stated[key]
        values = [milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                  milliwatts(self.stated[key]), milliwatts(total)]
        return ([key, counted] if cells else [key]) + values

    def total(self, key):
        return sum(self.power[key]) + self.stated[key]


POWER_HEADERS = ["internal", "switching", "leakage", "stated", "total"]


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

def unit_of(name):
    parts = name.split(".")
    channel = re.fullmatch(r"channel\[(\d+)\]", parts[0])
    if channel and len(parts) > 2 and parts[1] == "u_channel":
        unit = parts[2] if len(parts) > 3 else "channel own cells"
        return f"channel {channel.group(1)}", unit
    if len(parts) > 1:
        return "top", parts[0]
    if re.fullmatch(r"_\d+_", name):
        return "top", "top-level logic"
    word = re.split(r"_\d", re.sub(r"\d+$", "", name), maxsplit=1)[0].rstrip("_")
    if word.startswith("clkbuf"):
        word = "clkbuf"
    return "flow", f"{word}*"


PART_ORDER = ["memories, stated figure", "memories, Liberty views", "flops", "clock-tree buffers",
              "clock gates", "hold buffers", "other repair buffers", "combinational logic",
              "physical and spare cells"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REPAIR_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")


def split(arguments):
    run = Path(arguments.run)
    report_path = run / "report.json"
    with open_text(report_path) as source:
        figures = json.load(source).get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{report_path}: no figures {missing}")

    with open_text(arguments.limits) as source:
        limits = tomllib.loads(source.read())
    stated_mw = limits.get("power", {}).get("macro_mw", {})

    instances = read_instances(run / "power" / "instances.tsv")
    masters = read_lef(arguments.lef)
    components, ports, nets = read_def(arguments.layout)
    netlist = Netlist(components, ports, nets, masters)
    memory_clock_pins = read_memory_liberty(arguments.memory_lib)
    activity = read_activity(run / "activity" / "activity.tcl")
    clocks = read_clocks(run / "power" / "mode.sdc")

    only_power = sorted(set(instances) - set(components))
    only_layout = sorted(set(components) - set(instances))
    if only_power or only_layout:
        fail(f"the power table and the layout differ: {len(only_power)} instances only in the table "
             f"(such as {only_power[:2]}), {len(only_layout)} only in the layout (such as {only_layout[:2]})")
    for name, (cell, *_values) in instances.items():
        if components[name] != cell:
            fail(f"{name} is {cell} in the power table and {components[name]} in the layout")

    network, sinks, logic_reached = trace_clocks(netlist, clocks, memory_clock_pins)
    sink_domain = {}
    for inst, found in sinks.items():
        domains = sorted({domain for _pin, domain in found})
        sink_domain[inst] = domains[0] if len(domains) == 1 else "+".join(domains)
    for inst, domain in network.items():
        if netlist.is_gate(inst):
            sink_domain.setdefault(inst, domain)
    fed = fed_domains(netlist, sink_domain, network)

    # Parts
    parts = Sums()
    part_domains = Sums()
    units = Sums()
    channels = Sums()
    domains = Sums()
    groups = Sums()
    memory_counts = collections.Counter()
    for name, (cell, internal, switching, leakage) in instances.items():
        values = (internal, switching, leakage)
        stated = 0.0
        if netlist.is_memory(name):
            if cell not in stated_mw:
                fail(f"the limits file states no power for memory {cell}")
            stated = stated_mw[cell] / MILLI
            memory_counts[cell] += 1
            parts.add("memories, stated figure", (0.0, 0.0, 0.0), stated=stated)
            part, group = "memories, Liberty views", "macro"
        elif netlist.is_register(name):
            part, group = "flops", "sequential"
        elif name in network:
            part = "clock gates" if netlist.is_gate(name) else "clock-tree buffers"
            group = "clock"
        elif name.startswith("hold"):
            part, group = "hold buffers", "combinational"
        elif unit_of(name)[0] == "flow" and REPAIR_CELLS.match(cell) and not name.startswith(("spare", "remap")):
            part, group = "other repair buffers", "combinational"
        elif PHYSICAL.match(cell) or name.startswith("spare"):
            part, group = "physical and spare cells", "combinational"
        else:
            part, group = "combinational logic", "combinational"
        parts.add(part, values)
        groups.add(group, values, stated=stated)

        place, unit = unit_of(name)
        units.add(unit, values, stated=stated)
        if place.startswith("channel"):
            channels.add(f"{unit}|{place}", values, stated=stated)

        if name in sink_domain:
            owners = sink_domain[name].split("+")
        elif name in network:
            owners = [network[name]]
        elif fed.get(name):
            owners = sorted(fed[name])
        elif netlist.is_register(name):
            owners = ["no clock"]
        else:
            owners = ["no register fed"]
        for owner in owners:
            domains.add(owner, values, share=1.0 / len(owners), stated=stated)
            part_domains.add(f"{owner}|{part}", values, share=1.0 / len(owners), stated=stated)

    part_order = PART_ORDER
    rows = [parts.row(key) for key in part_order]
    all_power = sum(parts.total(key) for key in part_order)
    rows.append(["all", str(len(instances))] + [
        milliwatts(sum(parts.power[key][index] for key in part_order)) for index in range(3)] + [
        milliwatts(sum(parts.stated[key] for key in part_order)), milliwatts(all_power)])
    table(f"Power by part, mW (run folder {run.name}, workload at TT)", ["part", "cells"] + POWER_HEADERS, rows)

    # Sign-off figures
    checks = [
        ("power_mw", all_power),
        ("internal_power_mw", sum(parts.power[key][0] for key in part_order)),
        ("switching_power_mw", sum(parts.power[key][1] for key in part_order)),
        ("leakage_power_mw", sum(parts.power[key][2] for key in part_order)),
        ("macro_power_mw", groups.total("macro")),
        ("clock_power_mw", groups.total("clock")),
        ("sequential_power_mw", groups.total("sequential")),
        ("combinational_power_mw", groups.total("combinational")),
    ]
    rows = []
    failures = []
    for figure, value in checks:
        difference = value * MILLI - figures[figure]
        rows.append([figure, f"{figures[figure]:.2f}", f"{value * MILLI:.2f}", f"{difference:+.3f}"])
        if abs(difference) > arguments.tolerance:
            failures.append(f"{figure} {value * MILLI:.3f} mW against {figures[figure]:.3f} mW")
    table("Against the run's figures (mW); clock is clock-tree buffers and gates, sequential is flops, "
          "macro is both memory rows, combinational is the rest", ["figure", "run", "split", "difference"], rows)

    # Units
    ranked = sorted(units.cells, key=lambda key: -units.total(key))
    table("Power by unit, mW (channel units summed over the channels)",
          ["unit", "cells"] + POWER_HEADERS, [units.row(key) for key in ranked])
    channel_units = sorted({key.split("|")[0] for key in channels.cells},
                           key=lambda unit: -sum(channels.total(key) for key in channels.cells if key.startswith(unit + "|")))
    channel_names = sorted({key.split("|")[1] for key in channels.cells})
    rows = []
    for unit in channel_units:
        row = [unit] + [milliwatts(channels.total(f"{unit}|{channel}")) for channel in channel_names]
        rows.append(row + [milliwatts(sum(channels.total(f"{unit}|{channel}") for channel in channel_names))])
    table("Channel units by channel, total mW", ["unit"] + channel_names + ["all"], rows)

    # Domains
    order = sorted(domains.cells, key=lambda key: -domains.total(key))
    table("Power by clock domain, mW", ["domain", "cells"] + POWER_HEADERS, [domains.row(key) for key in order])
    shown = PART_ORDER[1:-1]
    rows = [[domain] + [milliwatts(sum(part_domains.power[f"{domain}|{part}"])) for part in shown] for domain in order]
    table("Power by clock domain and part, mW (stated memory figures left out)",
          ["domain"] + [part.replace("memories, Liberty views", "memories") for part in shown], rows)
    if logic_reached:
        print("Clock nets also reach: " + ", ".join(f"{count} {what}" for what, count in sorted(logic_reached.items())))
        print()

    # Memory clock pins
    memory_clock_table(arguments, netlist, instances, memory_clock_pins, sinks, activity, clocks, sink_domain)

    if arguments.hold_buffers:
        failures += hold_tables(arguments.hold_buffers, instances)
    else:
        print("Hold buffer tables: none given, so hold buffers are not split by stage and cause.")
        print()

    counts = ", ".join(f"{count} {cell} at {stated_mw[cell]} mW" for cell, count in sorted(memory_counts.items()))
    print(f"Stated memory power from {arguments.limits}: {counts}")
    if failures:
        for text in failures:
            print(f"FAIL  {text}")
        return 1
    print(f"PASS  power split of {run.name} adds up to the run's figures within {arguments.tolerance} mW")
    return 0


def workload_period(name, clocks, activity, seen=()):
    """Clock period in the workload, from the port's own toggle rate where it has one."""
    clock = clocks[name]
    if clock["period"] is not None:
        kind, target = clock["target"]
        if kind == "ports" and target in activity and activity[target][0] > 0:
            return 2.0 / activity[target][0]
        return clock["period"] * 1e-9
    kind, source = clock["source"]
    for other, entry in clocks.items():
        if other != name and other not in seen and entry["target"] == (kind, source):
            return clock["divide"] * workload_period(other, clocks, activity, seen + (name,))
    fail(f"no master clock found for {name}")


def memory_clock_table(arguments, netlist, instances, memory_clock_pins, sinks, activity, clocks, sink_domain):
    access = {}
    for entry in arguments.access_pin:
        match = re.fullmatch(r"([^:]+):([^=]+)=(\S+)", entry)
        if not match:
            fail(f"unparsed --access-pin {entry}")
        access[(match.group(1), match.group(2))] = match.group(3)

    rows = []
    capped = set()
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name in sorted(inst for inst in sinks if netlist.is_memory(inst)):
        cell = netlist.master_of[name]
        for pin, energy in sorted(memory_clock_pins[cell].items()):
            if (cell, pin) not in access:
                fail(f"no --access-pin given for {cell} pin {pin}")
            enable = access[(cell, pin)]
            clock_key = f"{name}.{pin}"
            enable_key = f"{name}.{enable}"
            for key in (clock_key, enable_key):
                if key not in activity:
                    fail(f"the workload activity has no entry for {key}")
            domains = sorted(domain for found_pin, domain in sinks[name] if found_pin == pin)
            if len(domains) != 1:
                fail(f"{name} pin {pin} has the clocks {domains}, not one")
            domain = domains[0]
            toggles = activity[clock_key][0]
            edges = toggles / 2.0
            power = (energy["rise_power"] + energy["fall_power"]) * 1e-12 * edges
            period = workload_period(domain, clocks, activity)
            accesses = activity[enable_key][1] / period
            if edges <= 0.0:
                fail(f"{clock_key} has no clock edges in the workload")
            fraction = accesses / edges
            if fraction > 1.0:
                capped.add(enable)
                fraction = 1.0
            saving = power * (1.0 - fraction)
            rows.append([name, pin, domain, f"{edges / 1e6:.1f}", f"{power * MILLI:.3f}", enable,
                         f"{fraction:.4f}", f"{saving * MILLI:.3f}"])
            group = f"{cell}/{pin}"
            sums[group][0] += 1
            sums[group][1] += power
            sums[group][2] += saving

    table("Memory clock pins: Liberty energy per edge times the workload's edges, and the gain if each "
          "gated clock passes only the edges at which its port is accessed",
          ["memory", "pin", "clock", "edges M/s", "mW", "access pin", "accessed", "saving mW"], rows)
    if capped:
        print(f"Accessed is the access pin's high time over the clock period, per clock edge. It is held "
              f"at 1 for {', '.join(sorted(capped))}, which stays high while the clock is stopped.")
        print()

    memory_domains = {row[2] for row in rows}
    gate_power = [sum(instances[name][1:]) for name, domain in sink_domain.items()
                  if netlist.is_gate(name) and domain in memory_domains]
    rows = [[group, count, f"{power * MILLI:.2f}", f"{saving * MILLI:.2f}"]
            for group, (count, power, saving) in sorted(sums.items())]
    rows.append(["all", sum(item[0] for item in sums.values()),
                 f"{sum(item[1] for item in sums.values()) * MILLI:.2f}",
                 f"{sum(item[2] for item in sums.values()) * MILLI:.2f}"])
    table("Memory clock pins by type", ["memory/pin", "pins", "mW", "saving mW"], rows)
    if gate_power:
        print(f"The design's {len(gate_power)} clock gates on {', '.join(sorted(memory_domains))} draw "
              f"{statistics.mean(gate_power) * MILLI:.4f} mW each on average (median "
              f"{statistics.median(gate_power) * MILLI:.4f} mW).")
        print()


def hold_tables(paths, instances):
    header = ["buffer", "cell", "area_um2", "stage", "repair_mode", "weight", "launch", "capture", "kind"]
    weights = collections.defaultdict(float)
    by_stage = Sums()
    by_category = Sums()
    area_stage = collections.defaultdict(float)
    area_category = collections.defaultdict(float)
    stage_order = []
    for path in paths:
        with open_text(path) as source:
            first = source.readline().rstrip("\n").split("\t")
            if first != header:
                fail(f"{path}: header {first} is not {header}")
            for number, line in enumerate(source, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"{path}:{number}: unparsed row")
                buffer, cell, area, stage, mode, weight, launch, capture, kind = fields
                if buffer not in instances:
                    fail(f"{path}:{number}: {buffer} is not in the power table")
                try:
                    area = float(area)
                    weight = float(weight)
                except ValueError:
                    fail(f"{path}:{number}: unparsed row")
                values = instances[buffer][1:]
                key = f"{stage} ({mode})"
                if key not in stage_order:
                    stage_order.append(key)
                if weights[buffer] == 0.0:
                    by_stage.add(key, values)
                    area_stage[key] += area
                weights[buffer] += weight
                category = f"{launch} to {capture}, {kind}, {mode}"
                by_category.add(category, values, share=weight)
                area_category[category] += area * weight
    failures = []
    expected = {name for name in instances if name.startswith("hold")}
    missing = sorted(expected - set(weights))
    uneven = sorted(name for name, weight in weights.items() if abs(weight - 1.0) > 1e-3)
    if missing:
        failures.append(f"{len(missing)} hold buffers are in no hold table, such as {missing[:2]}")
    if uneven:
        failures.append(f"{len(uneven)} hold buffers have shares that do not add up to one, such as {uneven[:2]}")

    def power_cells(sums, key):
        return [f"{value * MILLI:.3f}" for value in sums.power[key]] + [f"{sum(sums.power[key]) * MILLI:.3f}"]

    rows = [[key, f"{by_stage.cells[key]:.0f}", f"{area_stage[key]:.1f}"] + power_cells(by_stage, key)
            for key in stage_order]
    totals = [sum(by_stage.power[key][index] for key in stage_order) for index in range(3)]
    rows.append(["all", f"{sum(by_stage.cells.values()):.0f}", f"{sum(area_stage.values()):.1f}"]
                + [f"{value * MILLI:.3f}" for value in totals] + [f"{sum(totals) * MILLI:.3f}"])
    table("Hold buffers by the stage that added them, mW", ["stage (repaired mode)", "buffers", "area um2",
                                                           "internal", "switching", "leakage", "total"], rows)
    ranked = sorted(by_category.cells, key=lambda key: -by_category.cells[key])
    rows = [[key, f"{by_category.cells[key]:.1f}", f"{area_category[key]:.1f}", power_cells(by_category, key)[3]]
            for key in ranked]
    table("Hold buffers by cause (launch to capture clock, endpoint, repaired mode); a buffer is shared "
          "equally by the endpoints behind it", ["category", "buffers", "area um2", "total mW"], rows)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by part, unit and clock domain")
    parser.add_argument("run", help="sign-off run folder (report.json, power/, activity/)")
    parser.add_argument("--layout", required=True, help="routed DEF of the run")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files")
    parser.add_argument("--limits", required=True, help="limits file with the stated memory power")
    parser.add_argument("--memory-lib", nargs="+", required=True, help="memory Liberty views")
    parser.add_argument("--access-pin", nargs="+", required=True, help="MEMORY:CLOCKPIN=ACCESSPIN")
    parser.add_argument("--hold-buffers", nargs="*", default=[], help="hold buffer tables of hold_cause.tcl")
    parser.add_argument("--tolerance", type=float, default=0.1, help="mW")
    arguments = parser.parse_args()
    try:
        return split(arguments)
    except SplitError as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
