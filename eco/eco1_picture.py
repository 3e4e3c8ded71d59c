#!/usr/bin/env python3
# ============================================================================
# eco1_picture.py
# Layout picture of the nets and spares of a change
# ============================================================================
"""Usage: eco1_picture.py DEF ECO_LOG PNG LEF [LEF ...]

Draws the cells in grey and the macros dark, and over them the routed wires
of every net that the ECO log lists as routed again, coloured by the part of
the change that touched it (ADC lanes blue, DAC lanes red, ID bits green), with the spare cells that the change used outlined in black."""

import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from unit_picture import read_components, read_sizes, write_png  # noqa: E402

SCALE = 4
CELLS = (0xd8, 0xd8, 0xd8)
MACROS = (0x70, 0x70, 0x70)
SPARE = (0x00, 0x00, 0x00)
COLOURS = {
    "adc_lanes": (0x1f, 0x77, 0xb4),
    "dac_lanes": (0xd6, 0x27, 0x28),
    "id_bits": (0x2c, 0xa0, 0x2c),
}


def read_wires(def_file, names):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    wires = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in names:
            continue
        # A net left with its driver alone has nothing to route
        header = re.split(r"\+ ROUTED|\+ USE", block)[0]
        if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header)) < 2:
            wires[name] = None
            continue
        segments = []
        for statement in re.split(r"\+ ROUTED|NEW", block)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
            previous = None
            for x, y in points:
                px = previous[0] if x == "*" else float(x) / units
                py = previous[1] if y == "*" else float(y) / units
                if previous is not None:
                    segments.append((previous, (px, py)))
                previous = (px, py)
        wires[name] = segments
    return wires


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    def_file, log_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    log = open(log_file).read()
    purposes = {name.replace("\\", ""): purpose for name, purpose in re.findall(r"^ECO net (\S+) (\S+)", log, re.M)}
    nets = list(purposes)
    unknown = sorted(set(purposes.values()) - set(COLOURS))
    if unknown:
        raise SystemExit("eco1_picture.py: no colour for " + " ".join(unknown))
    spares = re.findall(r"^ECO spare (\S+)", log, re.M)
    if not nets or not spares:
        raise SystemExit("eco1_picture.py: no nets or spares in " + log_file)
    sizes = read_sizes(lef_files)
    die, components = read_components(def_file)
    width = int(round((die[2] - die[0]) * SCALE))
    height = int(round((die[3] - die[1]) * SCALE))
    image = np.full((height, width, 3), (0xff, 0xff, 0xff), dtype=np.uint8)

    def pixel(x, y):
        return height - 1 - min(height - 1, max(0, int((y - die[1]) * SCALE))), \
            min(width - 1, max(0, int((x - die[0]) * SCALE)))

    places = {}
    for name, master, x, y, orient in components:
        if master not in sizes or re.match(r"^(TAPCELL|FILLER|DECAP|FILL)", master):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        places[name] = (x, y, w, h)
        top, left = pixel(x, y + h)
        bottom, right = pixel(x + w, y)
        image[top:bottom + 1, left:right + 1] = MACROS if master.startswith("fake") else CELLS

    wires = read_wires(def_file, set(nets))
    missing = [name for name in nets if name not in wires or wires[name] == []]
    if missing:
        raise SystemExit("eco1_picture.py: no routed wires for " + " ".join(missing))
    for name, segments in wires.items():
        if segments is None:
            continue
        colour = COLOURS[purposes[name]]
        for (x0, y0), (x1, y1) in segments:
            r0, c0 = pixel(x0, y0)
            r1, c1 = pixel(x1, y1)
            image[min(r0, r1) - 1:max(r0, r1) + 2, min(c0, c1) - 1:max(c0, c1) + 2] = colour
    for name in spares:
        x, y, w, h = places[name]
        top, left = pixel(x - 1, y + h + 1)
        bottom, right = pixel(x + w + 1, y - 1)
        image[top:bottom + 1, [left, right]] = SPARE
        image[[top, bottom], left:right + 1] = SPARE
    image[[0, -1], :] = SPARE
    image[:, [0, -1]] = SPARE
    write_png(png_file, image)
    drawn = sum(1 for segments in wires.values() if segments)
    print("wrote %s: %d nets drawn, %d without a load, %d spares" % (
        png_file, drawn, len(wires) - drawn, len(spares)))


if __name__ == "__main__":
    main()
