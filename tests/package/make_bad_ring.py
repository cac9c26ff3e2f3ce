#!/usr/bin/env python3
# ============================================================================
# make_bad_ring.py            pad rings that the package map must refuse
# ============================================================================

import argparse
import os
import re
import sys

RING_MASTERS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$")


def read_ring(def_file):
    # Header, the ring's components, pins and blockages; the core cells and
    # the nets are left out to keep the copies small.
    header, components, tail = [], [], []
    section = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["SPECIALNETS"], ["NETS"]):
                section = words[0]
                continue
            if words[:2] in (["END", "COMPONENTS"], ["END", "SPECIALNETS"], ["END", "NETS"]):
                section = "tail"
                continue
            if section is None:
                header.append(line)
            elif section == "COMPONENTS":
                if len(words) > 2 and RING_MASTERS.match(words[2]):
                    components.append(line)
            elif section == "tail":
                tail.append(line)
    return header, components, tail


def write_ring(path, header, components, tail):
    with open(path, "w") as out:
        out.writelines(header)
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.writelines(components)
        out.write("END COMPONENTS\n")
        out.writelines(tail)


def find(components, name):
    for index, line in enumerate(components):
        if line.split()[1] == name:
            return index
    sys.exit(f"make_bad_ring: no component {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)

    header, components, tail = read_ring(args.def_file)
    pads = {}
    for line in components:
        match = COMPONENT.match(line)
        if match and match.group(2).startswith("sg13g2_IOPad"):
            name, master, x, y, orient = match.groups()
            pads[name] = (master, int(x), int(y))
    if not pads:
        sys.exit(f"make_bad_ring: no pads in {args.def_file}")

    # Unchanged ring, which the map must accept
    write_ring(os.path.join(args.out_dir, "ring.def"), header, components, tail)

    # One core ground pad fewer, with its bond pad
    dropped = sorted(name for name, (master, x, y) in pads.items() if master == "sg13g2_IOPadVss")[-1]
    kept = [line for line in components if line.split()[1] not in (dropped, f"IO_BOND_{dropped}")]
    write_ring(os.path.join(args.out_dir, "no_supply.def"), header, kept, tail)

    # The north pad nearest the notch moved 200 um east with its bond pad
    top = max(y for master, x, y in pads.values())
    moved = max((name for name, (master, x, y) in pads.items() if y == top), key=lambda name: pads[name][1])
    shifted = list(components)
    for name in (moved, f"IO_BOND_{moved}"):
        index = find(shifted, name)
        match = COMPONENT.match(shifted[index])
        x = int(match.group(3)) + 200000
        shifted[index] = shifted[index].replace(f"( {match.group(3)} {match.group(4)} )", f"( {x} {match.group(4)} )")
    write_ring(os.path.join(args.out_dir, "notch_pad.def"), header, shifted, tail)

    # An output pad whose bond pad is missing
    output = sorted(name for name, (master, x, y) in pads.items() if master == "sg13g2_IOPadOut16mA")[0]
    kept = [line for line in components if line.split()[1] != f"IO_BOND_{output}"]
    write_ring(os.path.join(args.out_dir, "no_bond.def"), header, kept, tail)

    # A pad line cut short, as a truncated write leaves it
    garbled = list(components)
    index = find(garbled, sorted(pads)[0])
    garbled[index] = garbled[index][:garbled[index].index(" ) ")] + "\n"
    write_ring(os.path.join(args.out_dir, "garbled.def"), header, garbled, tail)

    print(f"make_bad_ring: dropped {dropped}, moved {moved}, removed the bond pad of {output}, cut {sorted(pads)[0]}")


if __name__ == "__main__":
    main()
