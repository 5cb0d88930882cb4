#!/usr/bin/env python3
"""Top supply feed points

Prints the [power] sources of signoff/xbar_top.toml: the chip's bumps on the top's M9 straps, 16 um pads every 50 um
for each rail, each pad taken as three points along its strap.
"""

import sys

PITCH = 50.0
PAD = 16.0

# M9 strap centres and the span that each rail's straps cover, from the top grid on the 540 um die
RAILS = {
    "VDD": {"first_x": 38.58, "y_min": 37.8, "y_max": 189.4, "first_y": 50.0},
    "VSS": {"first_x": 13.58, "y_min": 12.8, "y_max": 214.4, "first_y": 25.0},
}
DIE_WIDTH = 540.0


def points(rail):
    x = rail["first_x"]
    while x < DIE_WIDTH:
        y = rail["first_y"]
        while y + PAD / 2 <= rail["y_max"]:
            if y - PAD / 2 >= rail["y_min"]:
                for offset in (-PAD / 2, 0.0, PAD / 2):
                    yield x, y + offset
            y += PITCH
        x += PITCH


def main():
    for name, rail in RAILS.items():
        entries = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in points(rail)]
        if not entries:
            sys.exit(f"power_sources: no feed point for {name}")
        print(f"sources.{name} = [")
        for index in range(0, len(entries), 4):
            print("  " + ", ".join(entries[index:index + 4]) + ",")
        print("]")
        print(f"power_sources: {name} {len(entries)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
