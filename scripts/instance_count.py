#!/usr/bin/env python3
# ------------------------------------------------------------------
# instance_count.py
# Placed instances of a DEF by origin
# ------------------------------------------------------------------
# Origins follow the names that each step gives its cells. A name that
# matches no step counts as synthesized; fillers and decaps are listed
# apart and are not instances of the design.
import re
import sys

STEPS = [
    ("hold buffers", re.compile(r"hold\d+$")),
    ("setup repair, rebuffering", re.compile(r"rebuffer\d+$")),
    ("setup repair, logic rebuilt", re.compile(r"remap\d+$")),
    ("setup repair, clones", re.compile(r"clone\d+$")),
    ("slew and load repair", re.compile(r"(load_slew|split|wire|max_length)\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("clock tree", re.compile(r"(clkbuf|clkload|clkinv|delaybuf|clock_balance)_?.*")),
    ("taps and row ends", re.compile(r"(TAP|PHY)_.*")),
]


def main():
    def_file = sys.argv[1]
    text = open(def_file).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"instance_count: no COMPONENTS in {def_file}")
    counts = {}
    fill = 0
    macros = 0
    scan_flops = 0
    ties = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.MULTILINE):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master.startswith(("FILLER", "DECAP")):
            fill += 1
            continue
        if master.startswith("fake"):
            macros += 1
            continue
        if master.startswith("TIE"):
            ties += 1
            continue
        origin = "synthesized"
        for step, pattern in STEPS:
            if pattern.match(name):
                origin = step
                break
        if origin == "synthesized" and master.startswith("SDF"):
            scan_flops += 1
        counts[origin] = counts.get(origin, 0) + 1
    counts["tie cells"] = ties
    total = sum(counts.values())
    print(f"{'origin':<30} {'instances':>10}")
    for origin in ["synthesized"] + [step for step, _ in STEPS] + ["tie cells"]:
        print(f"{origin:<30} {counts.get(origin, 0):>10}")
    print(f"{'total':<30} {total:>10}")
    print(f"{'scan flops among synthesized':<30} {scan_flops:>10}")
    print(f"{'macros':<30} {macros:>10}")
    print(f"{'fillers and decaps':<30} {fill:>10}")


if __name__ == "__main__":
    main()
