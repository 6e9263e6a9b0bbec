#!/usr/bin/env python3
# Chip bus pins off the south edge

import os
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: chip_pins_off_south.py DEF [NAME_REGEX]")
def_path = sys.argv[1]
pattern = re.compile(sys.argv[2] if len(sys.argv) == 3 else r"chip_cell\[\d+\]$")

with open(def_path) as source:
    lines = source.readlines()
text = "".join(lines)

# Read the units and the die
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    sys.exit(f"{def_path}: no UNITS or DIEAREA line")
dbu = int(units.group(1))
die_x0, die_y0, die_x1, die_y1 = map(int, die.groups())

# Stack the moved pins up the east edge from a quarter of the die height,
# ten 0.42 um tracks apart
pitch = round(4.2 * dbu)
next_y = (die_y1 // 4) // pitch * pitch

# Walk the pins
entry_start = re.compile(r"^\s+- (\S+) \+ NET ")
layer_line = re.compile(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
place_line = re.compile(r"^(\s+\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \) (\w+)( ;\s*)$")
in_pins = False
name = None
rect = None
moved = []
for index, line in enumerate(lines):
    if line.startswith("PINS "):
        in_pins = True
        continue
    if line.startswith("END PINS"):
        break
    if not in_pins:
        continue
    start = entry_start.match(line)
    if start:
        name = start.group(1)
        rect = None
    found = layer_line.search(line)
    if found:
        rect = tuple(map(int, found.groups()))
    place = place_line.match(line)
    if not place or name is None or not pattern.match(name) or rect is None:
        continue
    x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
    if orient != "N" or y + rect[1] != die_y0:
        continue

    # Turn the pin to E, which maps (x, y) to (y, -x), and stand it on the
    # east edge
    new_x = die_x1 - rect[3]
    lines[index] = f"{place.group(1)}( {new_x} {next_y} ) E{place.group(5)}"
    moved.append(f"{name} ( {x} {y} ) N -> ( {new_x} {next_y} ) E")
    next_y += pitch

if not moved:
    sys.exit(f"{def_path}: no pin matching {pattern.pattern} on the south edge")

# Write the design back in place
partial = f"{def_path}.{os.getpid()}"
with open(partial, "w") as target:
    target.writelines(lines)
os.replace(partial, def_path)
for entry in moved:
    print(f"moved {entry}")
print(f"{len(moved)} pins moved from the south edge to the east edge of {def_path}")
