#!/usr/bin/env python3
# ============================================================================
# split_reset_uses.py
# ddc_regs copy with direct hresetn uses split off
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PORT_WIDTH   = " " * 26
PORT_SPLIT   = "    input  logic" + PORT_WIDTH + "hresetn_sync_use,\n"
PORT_PER_USE = "    input  logic [3:0]" + " " * 20 + "hresetn_sync_use,\n"

# Each anchor must occur exactly once in the source. The reset synchronizer
# input and the two outputs keep the pin, every other use reads the new port,
# or with --per-use a bit of it of its own, numbered as below.
SPLITS = [
    ("renamed", "module name", None,
     "module ddc_regs #(\n",
     "module ddc_regs_split #(\n"),
    ("added", "port hresetn_sync_use", None,
     f"    input  logic{PORT_WIDTH}hresetn,\n",
     f"    input  logic{PORT_WIDTH}hresetn,\n" + "{port}"),
    ("split", "accept", 0,
     "    assign accept     = ahb_hsel & ahb_htrans[1] & ahb_hready & hresetn;\n",
     "    assign accept     = ahb_hsel & ahb_htrans[1] & ahb_hready & {use};\n"),
    ("split", "write_commit", 1,
     "    assign write_commit = write_pending & hresetn;\n",
     "    assign write_commit = write_pending & {use};\n"),
    ("split", "hreadyout_q and hresp_q", 2,
     "        if (!hresetn) begin\n"
     "            hreadyout_q <= 1'b1;\n",
     "        if (!{use}) begin\n"
     "            hreadyout_q <= 1'b1;\n"),
    ("split", "hrdata_q", 3,
     "        end else if (!hresetn) begin\n"
     "            hrdata_q <= 32'd0;\n",
     "        end else if (!{use}) begin\n"
     "            hrdata_q <= 32'd0;\n"),
]

KEPT = [
    ("port", re.compile(r"^\s*input\s+logic\s+hresetn,$")),
    ("reset synchronizer input", re.compile(r"^\s*\.reset_n_in\s+\(hresetn\),$")),
    ("ahb_hreadyout", re.compile(r"^\s*assign ahb_hreadyout = hreadyout_q \| ~hresetn;$")),
    ("ahb_hresp", re.compile(r"^\s*assign ahb_hresp\s+= hresp_q & hresetn;$")),
]

PIN = re.compile(r"\bhresetn\b")


def fail(message):
    print(f"FAIL split_reset_uses: {message}")
    sys.exit(1)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def code_part(line):
    return line.split("//", 1)[0].rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--per-use", action="store_true",
                        help="give each split use a bit of the port of its own")
    args = parser.parse_args()

    source = Path(args.source)
    if not source.is_file():
        fail(f"no source {source}")
    text = source.read_text()

    # Anchors
    edited = text
    for kind, name, site, anchor, template in SPLITS:
        count = text.count(anchor)
        if count != 1:
            fail(f"anchor '{name}' found {count} times in {source}, expected once")
        line = line_of(text, text.index(anchor))
        use = f"hresetn_sync_use[{site}]" if args.per_use else "hresetn_sync_use"
        port = PORT_PER_USE if args.per_use else PORT_SPLIT
        edited = edited.replace(anchor, template.format(use=use, port=port))
        label = f"{name}, bit {site}" if args.per_use and site is not None else name
        print(f"{kind:8s} line {line:4d}  {label}")

    # Remaining pin uses
    remaining = []
    for number, line in enumerate(edited.splitlines(), start=1):
        if PIN.search(code_part(line)):
            remaining.append((number, code_part(line)))
    unknown = [(number, line) for number, line in remaining
               if not any(pattern.match(line) for _, pattern in KEPT)]
    if unknown:
        for number, line in unknown:
            print(f"unsplit use at line {number}: {line.strip()}")
        fail("hresetn has a use that is neither split nor kept")
    for name, pattern in KEPT:
        hits = [number for number, line in remaining if pattern.match(line)]
        if len(hits) != 1:
            fail(f"kept use '{name}' found {len(hits)} times, expected once")
        original = [number for number, line in enumerate(text.splitlines(), start=1)
                    if pattern.match(code_part(line))]
        print(f"{'kept':8s} line {original[0]:4d}  {name}")

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(edited)
    print(f"wrote {output}")


if __name__ == "__main__":
    main()
