#!/usr/bin/env python3
# ============================================================================
# compare_pins.py
# Die and pins of a layout against the level's pin record
# ============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    dies = [line.strip() for line in lines if line.startswith("DIEAREA ")]
    if len(dies) != 1:
        fail(f"{path} holds {len(dies)} DIEAREA lines, not one")

    starts = [number for number, line in enumerate(lines) if re.match(r"^PINS \d+ ;", line)]
    ends = [number for number, line in enumerate(lines) if line.startswith("END PINS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} holds no single PINS section")

    pins = {}
    name = None
    for line in lines[starts[0] + 1:ends[0]]:
        match = re.match(r"^\s*- (\S+) \+ NET", line)
        if match:
            name = match.group(1)
            if name in pins:
                fail(f"{path}: pin {name} twice")
            pins[name] = []
        if name is None:
            fail(f"{path}: line outside a pin: {line.strip()}")
        # The status says whether a tool may move the pin, not where it is:
        # the layout tool marks FIXED the pins that it placed from the record
        pins[name].append(" ".join(line.replace("+ FIXED (", "+ PLACED (").split()))
    declared = int(lines[starts[0]].split()[1])
    if declared != len(pins):
        fail(f"{path}: PINS {declared} but {len(pins)} pins")
    return dies[0], pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("layout")
    options = parser.parse_args()

    record_die, record_pins = read_pins(options.record)
    layout_die, layout_pins = read_pins(options.layout)

    faults = []
    if record_die != layout_die:
        faults.append(f"die {layout_die} against {record_die}")
    for name in sorted(set(record_pins) - set(layout_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(layout_pins) - set(record_pins)):
        faults.append(f"pin {name} not in the record")
    for name in sorted(set(record_pins) & set(layout_pins)):
        if record_pins[name] != layout_pins[name]:
            faults.append(f"pin {name} differs: {' '.join(layout_pins[name])}")
    for fault in faults[:20]:
        print(f"      {fault}")
    if faults:
        fail(f"{len(faults)} differences between {options.layout} and the pin record")
    print(f"PASS  die and {len(record_pins)} pins equal to the pin record")


if __name__ == "__main__":
    main()
