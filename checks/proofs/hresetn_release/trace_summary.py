#!/usr/bin/env python3
# ============================================================================
# trace_summary.py
# Release, bus and first difference of a counterexample
# ============================================================================

import argparse
import sys
from pathlib import Path

TOP   = "release_env"
GOLD  = f"{TOP}.u_miter.gold."
GATE  = f"{TOP}.u_miter.gate."
BUS   = ["hresetn", "hresetn_next", "early_choice", "ahb_hsel", "ahb_htrans", "ahb_hready", "ahb_hwrite", "ahb_haddr"]
SHOWN = 12


def fail(message):
    print(f"FAIL trace_summary: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Trace reading
# ----------------------------------------------------------------------------

def read_vcd(path):
    names = {}
    scope = []
    steps = []
    values = {}
    step = None

    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
            elif words[0].startswith("#"):
                if step is not None:
                    steps.append(dict(values))
                step = int(words[0][1:])
            elif words[0][0] == "b" and len(words) == 2:
                for name in names.get(words[1], []):
                    values[name] = words[0][1:]
            elif words[0][0] in "01xz" and len(words[0]) > 1:
                for name in names.get(words[0][1:], []):
                    values[name] = words[0][0]
    if step is not None:
        steps.append(dict(values))

    # Each step of the solver is written at one time, the clock event between
    by_step = {}
    for state in steps:
        if "smt_step" in state:
            by_step[int(state["smt_step"], 2)] = state
    return by_step


def number(text):
    return int(text, 2) if set(text) <= {"0", "1"} else None


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--require-transfer", action="store_true",
                        help="fail unless the last reset cycle holds a transfer")
    args = parser.parse_args()

    if not Path(args.vcd).is_file():
        fail(f"no trace {args.vcd}")
    steps = read_vcd(args.vcd)
    if not steps:
        fail("no solver steps in the trace")

    def top(step, name):
        return number(steps[step].get(f"{TOP}.{name}", "x"))

    releases = [s for s in sorted(steps) if s > 0 and top(s - 1, "hresetn") == 0 and top(s, "hresetn") == 1]
    if not releases:
        fail("no release of hresetn in the trace")
    release = releases[0]
    last_reset_step = release - 1
    print(f"release edge at step {release}, {len(steps)} steps in the trace")

    bus = {name: top(last_reset_step, name) for name in BUS}
    print("last reset cycle: " + ", ".join(
        f"{name} {value:#x}" if name == "ahb_haddr" else f"{name} {value}" for name, value in bus.items()))
    transfer = bus["ahb_hsel"] == 1 and bus["ahb_htrans"] is not None and bus["ahb_htrans"] >= 2

    # First step at which the miter sees a difference, and where
    for step in sorted(steps):
        if top(step, "trigger") != 1:
            continue
        state = steps[step]
        differing = sorted(name[len(GOLD):] for name in state
                           if name.startswith(GOLD) and GATE + name[len(GOLD):] in state
                           and state[name] != state[GATE + name[len(GOLD):]])
        print(f"copies differ at step {step} in {len(differing)} signals: "
              + ", ".join(differing[:SHOWN]) + (" ..." if len(differing) > SHOWN else ""))
        break
    else:
        print("copies equal in every step")

    if args.require_transfer and not transfer:
        fail("no transfer in the last reset cycle")


if __name__ == "__main__":
    main()
