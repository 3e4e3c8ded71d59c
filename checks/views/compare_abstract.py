#!/usr/bin/env python3
# ============================================================================
# compare_abstract.py
# Outline and pins of two LEF abstracts compared
# ============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")

    outline = []
    pins = {}
    current = None
    for line in lines:
        stripped = line.strip()
        if current is None:
            match = re.match(r"^  PIN (\S+)$", line)
            if match:
                current = match.group(1)
                pins[current] = []
            elif re.match(r"^  (CLASS|ORIGIN|FOREIGN|SIZE|SYMMETRY|SITE) ", line):
                outline.append(stripped)
            continue
        if line == f"  END {current}":
            current = None
            continue
        pins[current].append(stripped)
    if current is not None:
        fail(f"{path}: pin {current} has no END line")
    if not any(item.startswith("SIZE ") for item in outline):
        fail(f"{path} has no SIZE line")
    if not pins:
        fail(f"{path} has no pins")
    return macros[0], outline, pins


parser = argparse.ArgumentParser()
parser.add_argument("base", help="abstract of the level whose slot is taken")
parser.add_argument("level", help="abstract of the level that takes it")
arguments = parser.parse_args()

base_macro, base_outline, base_pins = read_abstract(arguments.base)
level_macro, level_outline, level_pins = read_abstract(arguments.level)

differences = []
if base_macro != level_macro:
    differences.append(f"macro {level_macro}, not {base_macro}")
if base_outline != level_outline:
    differences.append(f"outline {level_outline}, not {base_outline}")
for name in sorted(set(base_pins) | set(level_pins)):
    if name not in level_pins:
        differences.append(f"pin {name} missing")
    elif name not in base_pins:
        differences.append(f"pin {name} added")
    elif base_pins[name] != level_pins[name]:
        differences.append(f"pin {name} differs in direction, use, layer or shape")

if differences:
    for line in differences[:20]:
        print(f"      {line}")
    fail(f"{len(differences)} differences in outline and pins")
print(f"PASS  outline and {len(base_pins)} pins equal, shapes included")
