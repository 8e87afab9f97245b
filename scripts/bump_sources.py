#!/usr/bin/env python3
"""Prints the [power] feed points of the top's bumps for signoff/opu_top.toml."""
import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--width", type=float, default=425.0, help="die width in um")
parser.add_argument("--height", type=float, default=300.0, help="die height in um")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--layer", default="M9")
args = parser.parse_args()

# A bump's pad spans about 16 um of the M9 strap under it, so each bump feeds
# the strap at its centre and 6 um to either side. Bumps on the die's west and
# south edges feed the edge strap, whose centre line lies 0.8 um inside. On
# the east and north edges pdngen keeps the 1.6 um strap wholly inside the
# core, which ends on the site grid short of the die's edge, so that strap
# lies 1.6 to 3.2 um inside and its points sit 1.6 um inside the die.
LOW_EDGE = 0.8
HIGH_EDGE = 1.6
ALONG = (-6.0, 0.0, 6.0)


def clip(value, high):
    return min(max(value, LOW_EDGE), high - HIGH_EDGE)


def points(offset):
    found = []
    x = offset
    while x <= args.width:
        y = offset
        while y <= args.height:
            for step in ALONG:
                found.append((clip(x, args.width), clip(y + step, args.height)))
            y += args.pitch
        x += args.pitch
    return sorted(set(found))


print("# feed points at the bumps, written by scripts/bump_sources.py")
print("# (VDD at (50i, 50j) um and VSS at (50i + 25, 50j + 25) um from the die's corner)")
print("[power]")
for net, offset in (("VDD", 0.0), ("VSS", args.pitch / 2)):
    entries = ", ".join(f'["{args.layer}", {x:.1f}, {y:.1f}]' for x, y in points(offset))
    print(f"sources.{net} = [{entries}]")
