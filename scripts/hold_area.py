#!/usr/bin/env python3
# ============================================================================
# hold_area.py            hold buffer area against cell area
# ============================================================================

import argparse
import glob
import os
import re
import sys

LIMIT_PCT = 8.0

# repair_timing -hold names every buffer it inserts holdNNN; the delay
# cells on the tester's inputs after the tree (input_delayNNN) and those of
# the ECO's shift-mode hold step (eco_shift_delay_R_N, with any number the
# tool appends) serve hold too and count with them.
HOLD_NAME = re.compile(r"^(hold\d+|input_delay\d*|eco_shift_delay_\d+_\d+\d*)$")


def read_macros(lef_files):
    macros = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "area": 0.0}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_components(def_file):
    with open(def_file) as text:
        content = text.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M)
    if not section:
        raise ValueError(f"{def_file} has no COMPONENTS section")
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1].replace("\\", ""), words[2]))
    return components


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    parser = argparse.ArgumentParser(description="Hold buffer area as a share of cell area.")
    parser.add_argument("def_file", nargs="?", default="build/flow/final.def")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    lef_files = args.lef or sorted(glob.glob(os.path.join(platform, "*.lef")))
    try:
        macros = read_macros(lef_files)
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL hold_area: {error}")
        return 1

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    unknown = set()
    for name, master in components:
        if master not in macros:
            unknown.add(master)
            continue
        macro = macros[master]
        if not macro["class"].startswith("CORE") or "SPACER" in macro["class"]:
            continue
        cell_area += macro["area"]
        if HOLD_NAME.match(name):
            hold_area += macro["area"]
            hold_count += 1
    if unknown:
        print(f"FAIL hold_area: masters missing from the LEFs: {' '.join(sorted(unknown))}")
        return 1
    if cell_area == 0.0:
        print(f"FAIL hold_area: no standard cells in {args.def_file}")
        return 1

    share = 100.0 * hold_area / cell_area
    print(f"{'hold_buffers':<20} {hold_count:>12d}")
    print(f"{'hold_area_um2':<20} {hold_area:>12.1f}")
    print(f"{'cell_area_um2':<20} {cell_area:>12.1f}")
    print(f"{'hold_share_pct':<20} {share:>12.2f}")
    if share > args.limit:
        print(f"FAIL hold_area: {share:.2f}% of cell area is hold buffers, limit {args.limit:.1f}%")
        return 1
    print(f"PASS hold_area: {share:.2f}% <= {args.limit:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
