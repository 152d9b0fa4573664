#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan_fault.py
# Faulty copy of a DEF for the floorplan check
# ------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_height = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1))

# Row-data macro of way 1, low half, shifted 5 um east into its channel
macro = re.compile(r"(- \S*u_data_(?:w1_lo|low)\S* fakeram_256x128 \+ \w+ \( )(\d+) (\d+)(.*)")
faults = 0
lines = text.split("\n")
for index, line in enumerate(lines):
    match = macro.search(line)
    if match and ("w1_lo" in line or "way\\[1\\]" in line or "way[1]" in line):
        x = int(match.group(2)) + 5 * units
        lines[index] = line[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}"
        faults += 1
        break

# fill_out_data[0] moved from the east edge to the north edge
for index, line in enumerate(lines):
    if line.strip().startswith("- fill_out_data[0] "):
        for offset in range(index, index + 8):
            if "PLACED" in lines[offset] or "FIXED" in lines[offset]:
                lines[offset] = re.sub(r"(PLACED|FIXED) \( \S+ \S+ \) \w+", f"FIXED ( {100 * units} {die_height} ) S", lines[offset])
                faults += 1
                break
        break

if faults != 2:
    sys.exit(f"check_floorplan_fault: made {faults} of 2 faults in {source}")
open(target, "w").write("\n".join(lines))
print(f"check_floorplan_fault: {target} has a moved row-data macro and a fill pin on the north edge")
