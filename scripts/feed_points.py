#!/usr/bin/env python3
"""Feed points of the NIC's grid on the M7 straps"""

import argparse
import re
import sys

# The NIC's M8 straps over the slice, from the Integration notes, section Supply grid
M8_PITCH = 21.6
M8_FIRST = {"VDD": 7.56, "VSS": 18.36}


def straps(def_text, net):
    """(x, y low, y high) in um of each M7 strap of a net in a DEF."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1])
    special = def_text[def_text.index("\nSPECIALNETS"):def_text.index("END SPECIALNETS")]
    start = re.search(rf"^\s*- {net}\b", special, re.M)
    if not start:
        sys.exit(f"feed points: no special net {net}")
    wiring = special[start.start():special.index(";", start.start())]
    found = []
    pattern = r"(?:ROUTED|NEW) M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
    for x0, y0, x1, y1 in re.findall(pattern, wiring):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 != x1:
            continue
        low, high = sorted((int(y0), int(y1)))
        found.append((int(x0) / units, low / units, high / units))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grid_def", help="DEF of the power grid stage")
    parser.add_argument("--per-line", type=int, default=6)
    args = parser.parse_args()

    with open(args.grid_def) as stream:
        text = stream.read()

    # Land every M8 strap of a net on every M7 strap of that net that it crosses
    for net, first in M8_FIRST.items():
        points = []
        found = straps(text, net)
        for x, low, high in found:
            for index in range(int(high / M8_PITCH) + 1):
                y = round(first + index * M8_PITCH, 3)
                if low <= y <= high:
                    points.append((x, y))
        print(f"feed points: {net} {len(points)} points on {len(found)} M7 straps", file=sys.stderr)
        points.sort(key=lambda point: (point[1], point[0]))
        rows = [points[i:i + args.per_line] for i in range(0, len(points), args.per_line)]
        print(f"sources.{net} = [")
        for row in rows:
            print("    " + " ".join(f'["M7", {x:g}, {y:g}],' for x, y in row))
        print("]")


if __name__ == "__main__":
    main()
