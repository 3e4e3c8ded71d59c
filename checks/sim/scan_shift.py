#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 18
CORE_CHAINS = range(0, 16)
HCLK_CHAINS = range(16, 18)
CORE_DOMAINS = {"clk_core", "clk_div2", "clk_div4"}

# Clock sources as the stitching traces them
CLOCK_PORTS = {"clk_core", "hclk"}
CLOCK_MUXES = {
    "u_clkgen.u_mux_div2.u_cell": "clk_div2",
    "u_clkgen.u_mux_div4.u_cell": "clk_div4",
}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KIT_PATTERN = re.compile(r"^asap7sc7p5t_[A-Z]+_RVT_\w+\.v$")

PROJECT_DIR = Path(__file__).resolve().parents[2]


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)
DECLARATION = {"input", "output", "inout", "wire", "module", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + top + r"\b", text)
    if not start:
        fail(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[text.find(";", start.end()) + 1:end]

    instances = []
    aliases = {}
    # Escaped names end at white space, so a semicolon inside one is kept
    for statement in re.split(r";(?=\s)", body):
        words = statement.split(None, 1)
        if not words or words[0] in DECLARATION:
            continue
        if words[0] == "assign":
            match = ASSIGN.match(statement)
            if not match:
                fail(f"unreadable assignment: {statement.strip()[:80]}")
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unreadable statement: {statement.strip()[:80]}")
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances.append((match.group(1), plain(match.group(2)), pins))
    return instances, aliases


class Netlist:
    def __init__(self, instances, aliases):
        self.instances = {name: (cell, pins) for cell, name, pins in instances}
        self.aliases = aliases
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.domains = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return self.resolve(net) if net else None

    # Clock domain of a net, through buffers, inverters and clock gates
    def clock_domain(self, net):
        trail = []
        domain = ""
        for _ in range(64):
            if net is None:
                break
            if net in self.domains:
                domain = self.domains[net]
                break
            trail.append(net)
            if net in CLOCK_PORTS:
                domain = net
                break
            if net not in self.driver:
                break
            name, _pin = self.driver[net]
            if name in CLOCK_MUXES:
                domain = CLOCK_MUXES[name]
                break
            cell = self.cell(name)
            if cell.startswith(("BUF", "INV", "CKINV", "HB")):
                net = self.pin_net(name, "A")
            elif cell.startswith("ICG"):
                net = self.pin_net(name, "CLK")
            else:
                break
        for visited in trail:
            self.domains[visited] = domain
        return domain


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# Follows each link through buffers and inverters to the next scan input
def next_link(netlist, net, end_port):
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net == end_port:
            found.append(("port", end_port, inversions))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cell(name)
            if pin == "SI" and cell.startswith("SDF"):
                found.append(("flop", name, inversions))
            elif pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                output = netlist.pin_net(name, "Y")
                if output:
                    pending.append((output, inversions + is_inverter(cell)))
    return found


def trace_chain(netlist, chain):
    start = f"scan_in[{chain}]"
    end_port = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    net = start
    seen = set()
    while True:
        links = next_link(netlist, net, end_port)
        if not links:
            return None, f"chain {chain} ends at net {net} after {len(flops)} flops"
        if len(links) > 1:
            names = ", ".join(link[1] for link in links[:4])
            return None, f"chain {chain} forks after {len(flops)} flops into {names}"
        kind, name, link_inversions = links[0]
        inversions += link_inversions
        if kind == "port":
            break
        if name in seen:
            return None, f"chain {chain} loops at {name}"
        seen.add(name)
        flops.append(name)
        inversions += 1
        net = netlist.pin_net(name, "QN")
        if net is None:
            return None, f"chain {chain} flop {name} has no QN net"
    domains = sorted({netlist.clock_domain(netlist.pin_net(name, "CLK")) or "unknown" for name in flops})
    return {"flops": flops, "invert": inversions % 2, "domains": domains}, ""


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)


# The kit has RVT models only. LVT and SLVT copies take the same function
# under their own names, without the shared primitives.
def write_cell_models(cell_dir, out_dir, used_cells):
    sources = sorted(path for path in Path(cell_dir).glob("*.v") if KIT_PATTERN.match(path.name))
    if not sources:
        fail(f"no kit cell models in {cell_dir}")
    files = [str(path) for path in sources]
    defined = set()
    for path in sources:
        defined.update(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", path.read_text(), re.M))

    for threshold in ("L", "SL"):
        copy = out_dir / f"cells_{threshold}.v"
        with copy.open("w") as out:
            for path in sources:
                text = PRIMITIVE.sub("", path.read_text())
                out.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + threshold, text))
        files.append(str(copy))

    # Physical cells such as taps have no model and no connections
    stubs = []
    for cell, connected in sorted(used_cells.items()):
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", cell)
        if not match or match.group(1) in defined:
            continue
        if connected:
            fail(f"cell {cell} has no model and connected pins")
        stubs.append(f"module {cell} ();\nendmodule\n")
    stub_file = out_dir / "cells_physical.v"
    stub_file.write_text("".join(stubs))
    files.append(str(stub_file))
    return files


# ----------------------------------------------------------------------------
# Bench inputs and run
# ----------------------------------------------------------------------------

def write_package(path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    path.write_text(
        "package scan_chains_pkg;\n"
        f"    localparam int CHAINS = {CHAINS};\n"
        f"    localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"    localparam bit INVERT [CHAINS] = '{{{inverts}}};\n"
        "endpackage\n")


def simulator_command(top):
    words = {}
    for variable in ("SIM_CHECK", "SIM_CHECK_TOP", "SIM_CHECK_UNTIMED", "SIM_CHECK_DEFINE"):
        value = os.environ.get(variable, "")
        if not value:
            fail(f"{variable} is not set, run the check through make")
        words[variable] = shlex.split(value)
    define = words["SIM_CHECK_DEFINE"][0] + f"DDC_TOP={top}"
    return words["SIM_CHECK"] + words["SIM_CHECK_UNTIMED"] + [define] + words["SIM_CHECK_TOP"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("SIM_CHECK_TIMEOUT", "60")))
    options = parser.parse_args()

    out_dir = Path(options.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    if not Path(options.netlist).is_file():
        fail(f"no netlist {options.netlist}")

    # Structure
    instances, aliases = read_netlist(options.netlist, options.top)
    netlist = Netlist(instances, aliases)
    chains = []
    for chain in range(CHAINS):
        traced, problem = trace_chain(netlist, chain)
        if traced is None:
            fail(problem)
        expected = CORE_DOMAINS if chain in CORE_CHAINS else {"hclk"}
        if not set(traced["domains"]) <= expected:
            fail(f"chain {chain} runs on {', '.join(traced['domains'])}")
        chains.append(traced)

    in_chains = {name for chain in chains for name in chain["flops"]}
    off_chain = {}
    for name, (cell, _pins) in netlist.instances.items():
        if cell.startswith(("DFF", "SDF")) and name not in in_chains:
            off_chain[cell.split("_ASAP7")[0]] = off_chain.get(cell.split("_ASAP7")[0], 0) + 1

    # Inputs of the run
    used_cells = {}
    for cell, pins in netlist.instances.values():
        used_cells[cell] = used_cells.get(cell, False) or bool(pins)
    cell_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = write_cell_models(cell_dir, out_dir, used_cells)
    files += [str(PROJECT_DIR / "rtl/models/fakeram7_256x32.sv"),
              str(PROJECT_DIR / "rtl/models/fakeregfile_64x64.sv"),
              str(Path(options.netlist).resolve())]
    package = out_dir / "scan_chains_pkg.sv"
    write_package(package, chains)
    files += [str(package), str(PROJECT_DIR / "checks/sim/scan_shift_tb.sv")]
    file_list = out_dir / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    # Shift
    log_path = out_dir / "scan_shift.log"
    command = simulator_command(options.top) + ["scan_shift_tb", "-f", str(file_list)]
    with log_path.open("w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"no result within {options.timeout} s, see {log_path}")
    log_text = log_path.read_text()

    measured = {}
    for chain, length, mismatches in re.findall(r"^chain (\d+)  length (-?\d+)  mismatches (\d+)$", log_text, re.M):
        measured[int(chain)] = (int(length), int(mismatches))

    print(f"{'chain':>5}  {'domain':<28}  {'flops':>6}  {'shifted':>7}  {'invert':>6}  result")
    problems = []
    for chain, traced in enumerate(chains):
        length = len(traced["flops"])
        shifted, mismatches = measured.get(chain, (-1, -1))
        good = shifted == length and mismatches == 0
        if not good:
            problems.append(chain)
        print(f"{chain:>5}  {' '.join(traced['domains']):<28}  {length:>6}  {shifted:>7}  "
              f"{traced['invert']:>6}  {'ok' if good else f'{mismatches} mismatches'}")
    print(f"flops on the chains {len(in_chains)}, off the chains "
          + (", ".join(f"{count} {cell}" for cell, count in sorted(off_chain.items())) or "none"))

    for line in log_text.splitlines():
        if line.startswith("ERROR"):
            print(line)
    if status != 0:
        fail(f"simulator exit {status}, see {log_path}")
    if problems or len(measured) != CHAINS or not re.search(r"^scan_shift: .* no errors$", log_text, re.M):
        fail(f"chains {' '.join(map(str, problems)) or 'unreported'} did not shift, see {log_path}")
    print("PASS scan_shift")


if __name__ == "__main__":
    main()
