#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py
# Estimated wire density of a placed layout, as a picture
# ==============================================================================

import argparse
import os
import re
import struct
import sys
import zlib

import numpy

# Signal tracks a micron on M2 to M7, both directions together, less the
# global router's 25% adjustment
TRACKS_PER_UM = {"M2": 1 / 0.036, "M3": 1 / 0.036, "M4": 1 / 0.048, "M5": 1 / 0.048,
                 "M6": 1 / 0.064, "M7": 1 / 0.064}
SUPPLY = 0.75 * sum(TRACKS_PER_UM.values())


def read_macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        with open(name) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_layout(def_file, sizes):
    with open(def_file) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / scale for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    centres = {}
    blocks = []
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master = match.group(1), match.group(2)
        if master not in sizes:
            raise SystemExit("congestion-map: no size for %s" % master)
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        centres[name] = (x + width / 2, y + height / 2)
        if master.startswith("fake"):
            blocks.append((x, y, x + width, y + height))
    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M | re.S):
        pins[match.group(1)] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    nets = []
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        if re.search(r"\+ USE (POWER|GROUND|CLOCK)", match.group(2)):
            continue
        points = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if inst == "PIN":
                points.append(pins[pin])
            elif inst in centres:
                points.append(centres[inst])
        if len(points) > 1:
            nets.append(points)
    return die, blocks, nets


def rudy(die, nets, step):
    columns, rows = int(die[2] / step) + 1, int(die[3] / step) + 1
    density = numpy.zeros((rows, columns))
    for points in nets:
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        width, height = max(x1 - x0, step), max(y1 - y0, step)
        wire = (x1 - x0) + (y1 - y0)
        column0, column1 = int(x0 / step), int((x0 + width) / step)
        row0, row1 = int(y0 / step), int((y0 + height) / step)
        density[row0:row1 + 1, column0:column1 + 1] += wire / (width * height)
    return density / SUPPLY


def write_png(name, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
    with open(name, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--step", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a bin")
    args = parser.parse_args()

    die, blocks, nets = read_layout(args.def_file, read_macro_sizes(args.lef))
    density = rudy(die, nets, args.step)

    # Black through red to yellow and white over 0 to 100% of the tracks
    level = numpy.clip(density, 0.0, 1.0)
    image = numpy.stack([numpy.clip(3 * level, 0, 1), numpy.clip(3 * level - 1, 0, 1),
                         numpy.clip(3 * level - 2, 0, 1)], axis=-1) * 255
    for x0, y0, x1, y1 in blocks:
        image[int(y0 / args.step):int(y1 / args.step), int(x0 / args.step):int(x1 / args.step)] = \
            numpy.maximum(image[int(y0 / args.step):int(y1 / args.step), int(x0 / args.step):int(x1 / args.step)], 60)
    image = numpy.flipud(image)
    image = numpy.repeat(numpy.repeat(image, int(args.scale), axis=0), int(args.scale), axis=1)
    write_png(args.png, image)

    values = numpy.sort(density.ravel())
    print("congestion-map: %d nets, %d bins of %.1f um; demand of the tracks: mean %.1f%%, 99th percentile %.1f%%, "
          "highest %.1f%%, bins over 80%% %d" % (len(nets), values.size, args.step, 100 * values.mean(),
                                                  100 * values[int(0.99 * values.size)], 100 * values[-1],
                                                  int((values > 0.8).sum())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
