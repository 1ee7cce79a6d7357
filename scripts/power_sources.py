#!/usr/bin/env python3
"""Power feed points of the partition for its sign-off configuration."""

import argparse
import re
import sys

# Feed points are the vias of the top's M6 partition grid (5.4 um pitch,
# VSS strap at 1.5 um, VDD 0.384 um above it) on the partition's M5 straps
# (5.4 um pitch, VSS at 2.28 um, VDD 0.192 um east of it).
PITCH = 5.4
STRAPS = {"VDD": (2.472, 1.884), "VSS": (2.28, 1.5)}
MARGIN = 1.08


def points(net, width, height):
    x0, y0 = STRAPS[net]
    rows = []
    y = y0
    while y <= height - MARGIN:
        row = []
        x = x0
        while x <= width - MARGIN:
            row.append(f'["M5", {round(x, 3)}, {round(y, 3)}]')
            x += PITCH
        rows.append("  " + ", ".join(row) + ",")
        y += PITCH
    rows[-1] = rows[-1].rstrip(",")
    return f"sources.{net} = [\n" + "\n".join(rows) + "\n]\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("toml", help="sign-off configuration to rewrite in place")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    args = parser.parse_args()

    with open(args.toml) as stream:
        text = stream.read()
    for net in STRAPS:
        pattern = re.compile(rf"^sources\.{net} = \[\n.*?^\]\n", re.S | re.M)
        if len(pattern.findall(text)) != 1:
            sys.exit(f"power_sources: FAIL, no single sources.{net} list in {args.toml}")
        text = pattern.sub(lambda match: points(net, args.width, args.height), text)
    with open(args.toml, "w") as stream:
        stream.write(text)
    print(f"power_sources: {args.toml} rewritten for {args.width} x {args.height} um")


if __name__ == "__main__":
    main()
