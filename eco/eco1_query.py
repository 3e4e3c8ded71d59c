#!/usr/bin/env python3
# ============================================================================
# eco1_query.py
# Nets of the ID read path found by function
# ============================================================================

"""Finds the nets that the ID change of engineering change 1 connects to.

The version bits are patched at the D pins of the read data register. The
patch needs the read accept of the address phase and the decode of word 0,
which synthesis left under generated names. Every net in the fan-in of the
two D pins is simulated with biased random port values, and the nets whose
values equal those two functions, in either polarity, are written out with
their pin counts. The equivalence proof of the changed netlist then stands
behind the choice.
"""

import argparse
import glob
import gzip
import random
import re
import sys

WORDS = 4096

# ----------------------------------------------------------------------------
# Netlist and cell functions
# ----------------------------------------------------------------------------

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        instances[name] = (cell, pins)
    drivers = {}
    pin_count = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            pin_count[net] = pin_count.get(net, 0) + 1
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell, pin)
    return instances, drivers, pin_count


def read_functions(lib_dir):
    functions = {}
    for path in sorted(glob.glob(lib_dir + "/asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            cell, body = cell_match.groups()
            for pin_match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output"
                                         r"[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                functions.setdefault(cell, {})[pin_match.group(1)] = pin_match.group(2)
    return functions


# ----------------------------------------------------------------------------
# Bit-parallel simulation
# ----------------------------------------------------------------------------

class Simulator:
    def __init__(self, instances, drivers, functions, seed):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions
        self.random = random.Random(seed)
        self.mask = (1 << WORDS) - 1
        self.values = {}

    def draw(self, probability):
        value = 0
        for bit in range(WORDS):
            if self.random.random() < probability:
                value |= 1 << bit
        return value

    # Port values are biased so that an accepted read of word 0 is common
    def port_probability(self, net):
        match = re.match(r"(\w+)\[(\d+)\]$", net)
        base, index = (match.group(1), int(match.group(2))) if match else (net, None)
        if base == "ahb_haddr":
            return 0.08
        if base in ("ahb_hsel", "ahb_hready", "hresetn", "ahb_htrans"):
            return 0.9
        if base == "ahb_hwrite":
            return 0.1
        if base == "ahb_hsize":
            return 0.9 if index == 1 else 0.1
        return 0.5

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if current == "1'b0":
                self.values[current] = 0
            elif current == "1'b1":
                self.values[current] = self.mask
            elif driver is None:
                self.values[current] = self.draw(self.port_probability(current))
            else:
                name, cell, pin = driver
                if cell not in self.functions or pin not in self.functions[cell] or cell.startswith(("DFF", "SDF")):
                    self.values[current] = self.draw(0.5)
                else:
                    inputs = self.instances[name][1]
                    expression = self.functions[cell][pin]
                    missing = [inputs[p] for p in re.findall(r"\b([A-Z]\w*)\b", expression)
                               if inputs[p] not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    self.values[current] = self.evaluate(expression, inputs)
            stack.pop()
        return self.values[net]

    def evaluate(self, expression, inputs):
        python = re.sub(r"\b([A-Z]\w*)\b", lambda m: "v[%r]" % inputs[m.group(1)], expression)
        python = python.replace("!", "mask ^ ").replace("*", "&").replace("+", "|")
        return eval(python, {"v": self.values, "mask": self.mask}) & self.mask


# ----------------------------------------------------------------------------
# Query
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    instances, drivers, pin_count = read_netlist(args.netlist)
    functions = read_functions(args.lib_dir)
    simulator = Simulator(instances, drivers, functions, args.seed)
    mask = simulator.mask
    port = simulator.value

    registers = {}
    for bit in (8, 9):
        names = [name for name in instances if name.startswith("\\u_regs.hrdata_q[%d]$" % bit)]
        if len(names) != 1:
            sys.exit("eco1_query: read data register bit %d not found once (%d)" % (bit, len(names)))
        registers[bit] = names[0]

    # Targets from the register file's address phase
    address = lambda bit: port("ahb_haddr[%d]" % bit)
    read_accept = (port("ahb_hsel") & port("ahb_htrans[1]") & port("ahb_hready") & port("hresetn")
                   & (mask ^ port("ahb_hwrite")) & (mask ^ port("ahb_hsize[2]")) & port("ahb_hsize[1]")
                   & (mask ^ port("ahb_hsize[0]")) & (mask ^ address(0)) & (mask ^ address(1)))
    word_zero = mask
    for bit in range(2, 12):
        word_zero &= mask ^ address(bit)
    id_read = read_accept & word_zero

    d_nets = {bit: instances[registers[bit]][1]["D"] for bit in registers}
    for net in d_nets.values():
        simulator.value(net)

    # The ID bits before the change: 1 at bit 8 and 0 at bit 9
    if simulator.values[d_nets[8]] & id_read != id_read or simulator.values[d_nets[9]] & id_read:
        sys.exit("eco1_query: the read data bits 8 and 9 do not carry version 0x01 at word 0")

    targets = {"read_accept": read_accept, "word_zero": word_zero}
    found = {name: [] for name in targets}
    for net, value in simulator.values.items():
        if net in ("1'b0", "1'b1") or net not in drivers:
            continue
        for name, target in targets.items():
            if value == target:
                found[name].append((pin_count.get(net, 0), net, 1))
            elif value == mask ^ target:
                found[name].append((pin_count.get(net, 0), net, 0))

    with open(args.out, "w") as out:
        out.write("# Written by eco/eco1_query.py from %s\n" % args.netlist)
        out.write("# name polarity pins net\n")
        for bit, name in sorted(registers.items()):
            out.write("register hrdata_%d 1 0 %s\n" % (bit, name))
        for name in targets:
            if not found[name]:
                sys.exit("eco1_query: no net carries %s" % name)
            for pins, net, polarity in sorted(found[name], key=lambda entry: (entry[0], entry[1])):
                out.write("%s %d %d %s\n" % (name, polarity, pins, net))
    for name in targets:
        print("eco1_query: %s on %d nets" % (name, len(found[name])))


if __name__ == "__main__":
    main()
