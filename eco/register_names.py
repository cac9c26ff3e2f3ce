#!/usr/bin/env python3
# ============================================================================
# register_names.py            frozen names for the ECO netlist's registers
# ============================================================================

# Synthesis merges registers that always hold the same value (the top bits of
# a binary and a Gray count) and keeps the name of either one, which can
# differ between two syntheses. A register of the ECO netlist whose name the
# frozen netlist lacks, and whose output net is that of a frozen register
# that the ECO netlist lacks, takes the frozen register's name, so that the
# comparison pairs the two. Whether they compute the same next state is then
# proved by compare.py like every other endpoint.

import argparse
import re
import sys

REGISTER = re.compile(r"^\s*(sg13g2_s?dfrbp\w*)\s+(\\\S+|\w+)\s*\(")
OUTPUT = re.compile(r"^\s*\.Q\((\\\S+ |[\w\[\]\.]+)\s*\)")


def registers(path):
    """Instance name of each register, keyed by the net on its Q pin."""
    by_output = {}
    names = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = REGISTER.match(line)
            if match:
                current = match.group(2)
                names.add(current)
                continue
            match = OUTPUT.match(line)
            if match and current is not None:
                by_output[match.group(1).strip()] = current
                current = None
            elif line.strip() == ");":
                current = None
    return by_output, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, help="the frozen gate netlist")
    parser.add_argument("--netlist", required=True, help="the ECO's gate netlist, renamed in place")
    args = parser.parse_args()

    gold_outputs, gold_names = registers(args.gold)
    gate_outputs, gate_names = registers(args.netlist)
    if not gold_names or not gate_names:
        print("register_names: no register found in one of the netlists", file=sys.stderr)
        return 1

    renames = {}
    for net, name in gate_outputs.items():
        frozen = gold_outputs.get(net)
        if name in gold_names or frozen is None or frozen in gate_names:
            continue
        renames[name] = frozen

    if renames:
        with open(args.netlist) as netlist:
            text = netlist.read()
        for name, frozen in sorted(renames.items()):
            pattern = re.compile(r"(?<=\s)" + re.escape(name) + r"(?=\s*\()")
            text, count = pattern.subn(frozen.replace("\\", "\\\\"), text)
            if count != 1:
                print(f"register_names: {name} found {count} times as an instance", file=sys.stderr)
                return 1
            print(f"register_names: {name} takes the frozen name {frozen}")
        with open(args.netlist, "w") as netlist:
            netlist.write(text)
    print(f"register_names: {len(renames)} registers renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
