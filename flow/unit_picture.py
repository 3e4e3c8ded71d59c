#!/usr/bin/env python3
# ============================================================================
# unit_picture.py
# Layout picture with unit colours and macro outlines
# ============================================================================
"""Usage: unit_picture.py DEF PNG LEF [LEF ...]"""

import re
import struct
import sys
import zlib

import numpy as np

SCALE = 4  # pixels per um

# Units in drawing order, each with its colour
UNITS = [
    ("tone", (0xd6, 0x27, 0x28), r"u_channel\.(u_phase_acc|u_tone_cordic)\."),
    ("mixer", (0xff, 0x7f, 0x0e), r"u_channel\.u_mixer_cordic\."),
    ("cic", (0x2c, 0xa0, 0x2c), r"u_channel\.u_cic_(integ|comb)\."),
    ("halfband", (0x17, 0xbe, 0xcf), r"u_channel\.u_hb[12]\."),
    ("fir", (0x1f, 0x77, 0xb4), r"u_channel\.u_fir\."),
    ("capture", (0x94, 0x67, 0xbd), r"u_channel\.u_(trigger|capture)\."),
    ("regs", (0xe3, 0x77, 0xc2), r"^u_regs\."),
    ("cfg_xfer", (0x8c, 0x56, 0x4b), r"^u_cfg_xfer\."),
    ("framer", (0xbc, 0xbd, 0x22), r"^u_framer\."),
    ("tone_sum", (0x7f, 0x00, 0x00), r"^u_tone_sum\."),
    ("clkgen", (0x00, 0x00, 0x00), r"^u_clkgen\."),
    ("conv", (0x55, 0x55, 0x00), r"^u_conv\."),
]
OTHER = (0xc8, 0xc8, 0xc8)
BACKGROUND = (0xff, 0xff, 0xff)
MACRO_FILL = (0x60, 0x60, 0x60)
OUTLINE = (0x00, 0x00, 0x00)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_file):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)[^;]*;")
    components = []
    for match in pattern.finditer(section):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    if not components:
        raise SystemExit("unit_picture.py: no placed components in " + def_file)
    return die, components


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_sizes(lef_files)
    die, components = read_components(def_file)
    width = int(round((die[2] - die[0]) * SCALE))
    height = int(round((die[3] - die[1]) * SCALE))
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)
    patterns = [(colour, re.compile(regex)) for _, colour, regex in UNITS]

    def box(x, y, w, h):
        left = max(0, int((x - die[0]) * SCALE))
        right = min(width, max(left + 1, int(round((x + w - die[0]) * SCALE))))
        bottom = max(0, int((y - die[1]) * SCALE))
        top = min(height, max(bottom + 1, int(round((y + h - die[1]) * SCALE))))
        return height - top, height - bottom, left, right

    macros = []
    counts = {name: 0 for name, _, _ in UNITS}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("fake"):
            macros.append((x, y, w, h))
            continue
        if PHYSICAL.match(master):
            continue
        colour = OTHER
        for (unit, _, _), (unit_colour, regex) in zip(UNITS, patterns):
            if regex.search(name):
                colour = unit_colour
                counts[unit] += 1
                break
        row0, row1, col0, col1 = box(x, y, w, h)
        image[row0:row1, col0:col1] = colour
    if missing:
        raise SystemExit("unit_picture.py: no LEF size for " + " ".join(sorted(missing)))
    for x, y, w, h in macros:
        row0, row1, col0, col1 = box(x, y, w, h)
        image[row0:row1, col0:col1] = MACRO_FILL
        image[row0:row1, [col0, col1 - 1]] = OUTLINE
        image[[row0, row1 - 1], col0:col1] = OUTLINE
    image[[0, -1], :] = OUTLINE
    image[:, [0, -1]] = OUTLINE
    write_png(png_file, image)
    print("wrote %s: %d x %d px, %d macros, %s" % (
        png_file, width, height, len(macros),
        ", ".join("%s %d" % (unit, counts[unit]) for unit, _, _ in UNITS)))


if __name__ == "__main__":
    main()
