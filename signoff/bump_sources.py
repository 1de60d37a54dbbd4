#!/usr/bin/env python3
"""Prints the [power] feed points of colmar_attn.toml for its bump plan."""

import math
import sys

# BUMP PLAN
# A 50 um checkerboard of VDD and VSS bumps over the die, 10 by 6 on the
# 488 by 305 um die, the first at (25, 25) on VDD. A bump's 16 um pad joins
# the M9 straps of its rail that run under it, so each bump feeds each of
# those straps at points 2 um apart along the pad's length.
PITCH = 50.0
FIRST = 25.0
COLUMNS = 10
ROWS = 6
PAD = 16.0
STEP = 2.0

# M9 straps: a VSS and VDD pair every 6 um, 1.8 um wide with 1.0 um between
# them, the first VSS strap centred 2.08 um from the die's west edge (the
# top's grid script).
STRAP_PITCH = 6.0
STRAP_WIDTH = 1.8
STRAP_FIRST = {"VSS": 2.08, "VDD": 4.88}


def points(rail, columns, rows, first_x, first_y):
    lines = []
    for row in range(rows):
        for column in range(columns):
            on_vdd = (row + column) % 2 == 0
            if on_vdd != (rail == "VDD"):
                continue
            x_centre = first_x + column * PITCH
            y_centre = first_y + row * PITCH
            count = int(PAD / STEP)
            ys = [y_centre - (count - 1) * STEP / 2 + k * STEP for k in range(count)]
            reach = (PAD - STRAP_WIDTH) / 2
            first = math.ceil((x_centre - reach - STRAP_FIRST[rail]) / STRAP_PITCH)
            last = math.floor((x_centre + reach - STRAP_FIRST[rail]) / STRAP_PITCH)
            for strap in range(first, last + 1):
                x = STRAP_FIRST[rail] + strap * STRAP_PITCH
                lines.append(", ".join(f'["M9", {x:.2f}, {y:.1f}]' for y in ys))
    return lines


def main():
    # Another die gives its bump array on the command line: COLUMNS ROWS X Y,
    # with the first bump at (X, Y).
    if len(sys.argv) == 5:
        columns, rows, first_x, first_y = int(sys.argv[1]), int(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
    else:
        columns, rows, first_x, first_y = COLUMNS, ROWS, FIRST, FIRST
    for rail in ("VDD", "VSS"):
        print(f"sources.{rail} = [")
        for line in points(rail, columns, rows, first_x, first_y):
            print(f"  {line},")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
