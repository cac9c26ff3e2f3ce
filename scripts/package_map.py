#!/usr/bin/env python3
# ============================================================================
# package_map.py            pad-to-lead map of the 64-lead package
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

from l_util import read_lef

SIGNAL_PADS = 42
SUPPLY_PADS = 22
RAIL_PADS = {"VDD": 6, "VSS": 6, "IOVDD": 5, "IOVSS": 5}

SIGNAL_CELLS = {"sg13g2_IOPadIn": "INPUT", "sg13g2_IOPadOut16mA": "OUTPUT"}
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": ("VDD", "power"),
    "sg13g2_IOPadVss": ("VSS", "ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "power"),
    "sg13g2_IOPadIOVss": ("IOVSS", "ground"),
}
BOND_PAD = "bondpad_70x70"
SIDES = ("west", "south", "east", "north")

# Sections that hold nothing of the pad ring are passed over to their END line
SKIPPED = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
           "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS")
STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
              "ROW", "TRACKS", "GCELLGRID", "HISTORY")

POINT = r"\( (-?\d+) (-?\d+) \)"
ORIENT = r"(N|S|E|W|FN|FS|FE|FW)"
COMPONENT = re.compile(rf"^- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|FIRM|COVER) {POINT} {ORIENT}| \+ UNPLACED)? ;$")
PIN = re.compile(r"^- (\S+) \+ NET \S+(?: \+ SPECIAL)?(?: \+ DIRECTION (\S+))?(?: \+ USE (\S+))?(?: ;)?$")
PIN_SHAPE = re.compile(rf"^\+ LAYER \S+(?: \+ \S+ \d+)? {POINT} {POINT}$")
PIN_PLACE = re.compile(rf"^\+ (?:PLACED|FIXED|COVER) {POINT} {ORIENT}( ;)?$")
BLOCKAGE = re.compile(rf"^- (LAYER \S+|PLACEMENT)((?: \+ [A-Z]+(?: \S+)?)*) RECT {POINT} {POINT} ;$")


class RingError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def unreadable(def_file, number, line):
    return RingError(f"{def_file} line {number}: cannot parse '{line[:80]}'")


def read_def(def_file):
    layout = {"units": None, "die": None, "components": [], "pins": [], "placement_blockages": []}
    section = None
    declared = 0
    found = 0
    ended = False
    with open(def_file) as text:
        for number, raw in enumerate(text, 1):
            line = " ".join(raw.split())
            if not line:
                continue
            if ended:
                raise unreadable(def_file, number, line)

            if section and line == f"END {section}":
                if section not in SKIPPED and found != declared:
                    raise RingError(f"{def_file}: {found} entries in {section}, {declared} declared")
                section = None
                continue
            if section in SKIPPED:
                continue

            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    raise unreadable(def_file, number, line)
                name, master, status, x, y, orient = match.groups()
                location = (int(x), int(y), orient) if status else None
                layout["components"].append((name, master, location))
                found += 1
                continue

            if section == "PINS":
                match = PIN.match(line)
                if match:
                    name, direction, use = match.groups()
                    layout["pins"].append({"name": name, "direction": direction, "use": use or "SIGNAL", "points": []})
                    found += 1
                    continue
                if line == "+ PORT" or PIN_SHAPE.match(line):
                    if not layout["pins"]:
                        raise unreadable(def_file, number, line)
                    continue
                match = PIN_PLACE.match(line)
                if not match or not layout["pins"]:
                    raise unreadable(def_file, number, line)
                layout["pins"][-1]["points"].append((int(match.group(1)), int(match.group(2))))
                continue

            if section == "BLOCKAGES":
                match = BLOCKAGE.match(line)
                if not match:
                    raise unreadable(def_file, number, line)
                kind, options, x0, y0, x1, y1 = match.groups()
                if kind == "PLACEMENT" and not options:
                    layout["placement_blockages"].append((int(x0), int(y0), int(x1), int(y1)))
                found += 1
                continue

            words = line.split()
            match = re.match(r"^([A-Z]+)(?: (\d+))? ;$", line)
            if match and match.group(1) in SKIPPED:
                section = match.group(1)
            elif match and match.group(1) in ("COMPONENTS", "PINS", "BLOCKAGES") and match.group(2):
                section = match.group(1)
                declared = int(match.group(2))
                found = 0
            elif words[0] == "UNITS" and re.match(r"^UNITS DISTANCE MICRONS \d+ ;$", line):
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA" and re.match(rf"^DIEAREA {POINT} {POINT} ;$", line):
                layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif words[0] in STATEMENTS and line.endswith(";"):
                pass
            elif line == "END DESIGN":
                ended = True
            else:
                raise unreadable(def_file, number, line)

    if section:
        raise RingError(f"{def_file}: section {section} has no END line")
    if not ended:
        raise RingError(f"{def_file}: no END DESIGN line")
    if not layout["units"] or not layout["die"]:
        raise RingError(f"{def_file}: UNITS or DIEAREA missing")
    return layout


def outline(location, size, units):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def contains(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# ----------------------------------------------------------------------------
# Ring
# ----------------------------------------------------------------------------

def read_ring(def_file, lef_files):
    macros, _ = read_lef(lef_files)
    layout = read_def(def_file)
    units = layout["units"]
    die = tuple(value / units for value in layout["die"])

    def size_of(master):
        if master not in macros or not macros[master]["width"]:
            raise RingError(f"no size for {master} in {', '.join(lef_files)}")
        return macros[master]["width"], macros[master]["height"]

    pads = []
    bond_pads = []
    for name, master, location in layout["components"]:
        if master.startswith("sg13g2_IOPad"):
            if master not in SIGNAL_CELLS and master not in SUPPLY_CELLS:
                raise RingError(f"{name} is a {master}, which the map does not know")
            if not location:
                raise RingError(f"{name} is not placed")
            pads.append({"instance": name, "cell": master, "box": outline(location, size_of(master), units)})
        elif master == BOND_PAD:
            if not location:
                raise RingError(f"{name} is not placed")
            bond_pads.append((name, outline(location, size_of(master), units)))

    # The notch is the largest hard placement blockage, as in the utilization check
    if not layout["placement_blockages"]:
        raise RingError(f"no placement blockage marks the notch in {def_file}")
    notch = max(layout["placement_blockages"], key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    notch = tuple(value / units for value in notch)

    pins = []
    for pin in layout["pins"]:
        points = [(x / units, y / units) for x, y in pin["points"]]
        pins.append(dict(pin, points=points))
    return die, notch, pads, bond_pads, pins


def judge_ring(pads, bond_pads, pins, notch, die):
    faults = []

    # Counts
    signals = [pad for pad in pads if pad["cell"] in SIGNAL_CELLS]
    rails = {rail: 0 for rail in RAIL_PADS}
    for pad in pads:
        if pad["cell"] in SUPPLY_CELLS:
            rails[SUPPLY_CELLS[pad["cell"]][0]] += 1
    supplies = sum(rails.values())
    if len(signals) != SIGNAL_PADS or supplies != SUPPLY_PADS or rails != RAIL_PADS:
        found = ", ".join(f"{rail} {count}" for rail, count in rails.items())
        wanted = ", ".join(f"{rail} {count}" for rail, count in RAIL_PADS.items())
        faults.append(f"{len(signals)} signal pads and {supplies} supply pads ({found}), "
                      f"{SIGNAL_PADS} and {SUPPLY_PADS} expected ({wanted})")

    # Side of each pad, by the nearest die edge
    for pad in pads:
        x0, y0, x1, y1 = pad["box"]
        distances = {"west": x0 - die[0], "south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1}
        pad["side"] = min(distances, key=distances.get)

    # The notch is the core's north-east corner. The north and east sides
    # carry pads only up to its lower edges, and the rest of each side is
    # filler up to the corner cell.
    for pad in pads:
        x0, y0, x1, y1 = pad["box"]
        if pad["side"] == "north" and x1 > notch[0]:
            faults.append(f"{pad['instance']} on the north side faces the notch "
                          f"(x {x0:.2f} to {x1:.2f} um, notch from x {notch[0]:.2f} um)")
        if pad["side"] == "east" and y1 > notch[1]:
            faults.append(f"{pad['instance']} on the east side faces the notch "
                          f"(y {y0:.2f} to {y1:.2f} um, notch from y {notch[1]:.2f} um)")

    # Bond pad of each pad: the one that touches its outline
    owners = {name: [] for name, _ in bond_pads}
    for pad in pads:
        found = [(name, box) for name, box in bond_pads if touches(box, pad["box"])]
        for name, _ in found:
            owners[name].append(pad["instance"])
        if not found:
            faults.append(f"{pad['instance']} has no bond pad")
        elif len(found) > 1:
            faults.append(f"{pad['instance']} touches {len(found)} bond pads: {', '.join(name for name, _ in found)}")
        else:
            box = found[0][1]
            pad["centre"] = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
            pad["bond_box"] = box
    for name, instances in owners.items():
        if len(instances) > 1:
            faults.append(f"bond pad {name} touches {len(instances)} pads: {', '.join(instances)}")
        elif not instances:
            faults.append(f"bond pad {name} belongs to no pad")

    # Signal names come from the chip's ports on the bond pads
    for pad in signals:
        if "bond_box" not in pad:
            continue
        found = [pin for pin in pins if pin["use"] == "SIGNAL"
                 and any(contains(pad["bond_box"], point) for point in pin["points"])]
        if len(found) != 1:
            faults.append(f"the bond pad of {pad['instance']} holds {len(found)} signal ports, 1 expected")
            continue
        pad["signal"] = found[0]["name"]
        pad["direction"] = (found[0]["direction"] or "").lower()
        if found[0]["direction"] != SIGNAL_CELLS[pad["cell"]]:
            faults.append(f"port {pad['signal']} is {found[0]['direction']} on a {pad['cell']} ({pad['instance']})")
    return faults


def number_leads(pads):
    # Lead 1 is the north end of the west side, and the leads run
    # counter-clockwise around the die.
    order = {
        "west": lambda pad: -pad["box"][1],
        "south": lambda pad: pad["box"][0],
        "east": lambda pad: pad["box"][1],
        "north": lambda pad: -pad["box"][0],
    }
    leads = []
    for side in SIDES:
        leads += sorted((pad for pad in pads if pad["side"] == side), key=order[side])
    taken = {rail: 0 for rail in RAIL_PADS}
    for lead, pad in enumerate(leads, 1):
        pad["lead"] = lead
        if pad["cell"] in SUPPLY_CELLS:
            rail, direction = SUPPLY_CELLS[pad["cell"]]
            taken[rail] += 1
            pad["rail"] = rail
            pad["signal"] = f"{rail}{taken[rail]}"
            pad["direction"] = direction
    return leads


def unported_supplies(leads, pins):
    missing = []
    for pad in leads:
        if "rail" not in pad:
            continue
        rail_pins = [pin for pin in pins if pin["name"] == pad["rail"]]
        if not any(contains(pad["bond_box"], point) for pin in rail_pins for point in pin["points"]):
            missing.append(pad)
    return missing


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text):
    return [text, "=" * len(text), ""]


def listing(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 79) + [""]


def write_rst(path, run, leads, die, notch, missing):
    lines = [
        "..",
        "   ============================================================================",
        "   package.rst            pad-to-lead map of the 64-lead package",
        "   ============================================================================",
        "",
        "..",
        f"   Generated by scripts/package_map.py from final.def of run {run}",
        "   (make package). Edit the pad ring in flow/floorplan.tcl, not this file.",
        "",
        "======================",
        "Loksa-ADCP package map",
        "======================",
        "",
    ]

    lines += heading("1. Pad ring and lead numbering")
    lines += paragraph(f"""
        Loksa-ADCP sits in a 64-lead package. In run {run} the die is
        {die[2] - die[0]:.2f} um by {die[3] - die[1]:.2f} um. Its pad ring has
        72 slots, 18 on each side, and holds 42 signal pads and 22 supply pads,
        and one lead is bonded to the bond pad of each pad. The eight unused
        slots hold I/O filler and lie on the north and east sides beside the
        notch of the L-shaped core, which starts at x = {notch[0]:.2f} um on the
        north side and at y = {notch[1]:.2f} um on the east side. No pad stands
        beside the notch.""")
    lines += paragraph("""
        Lead 1 is the first pad of the west side counted from the north-west
        corner, and the leads are numbered counter-clockwise. The west side runs
        from north to south, the south side from west to east, the east side
        from south to north and the north side from east to west.""")
    lines += paragraph("The pads and leads of each side are given below.")
    body = []
    for side in SIDES:
        on_side = [pad for pad in leads if pad["side"] == side]
        supplies = sum(1 for pad in on_side if "rail" in pad)
        span = f"{on_side[0]['lead']} to {on_side[-1]['lead']}" if on_side else "none"
        body.append((side.capitalize(), len(on_side), len(on_side) - supplies, supplies, span))
    body.append(("Total", len(leads), sum(row[2] for row in body), sum(row[3] for row in body), f"1 to {len(leads)}"))
    lines += table(("Side", "Pads", "Signal pads", "Supply pads", "Leads"), body)
    lines.append("")

    lines += heading("2. Lead map")
    lines += paragraph(f"""
        Every lead is listed below with its signal, its pad cell and the centre
        of its bond pad. Coordinates are in um from the lower-left corner of the
        die, seen from the top of the die. Each bond pad is a {BOND_PAD} cell
        (70 um by 70 um) that abuts the outer edge of its pad.""")
    body = [(pad["lead"], pad["signal"], pad["direction"], pad["cell"], pad["side"].capitalize(),
             f"{pad['centre'][0]:.2f}", f"{pad['centre'][1]:.2f}", pad["instance"]) for pad in leads]
    lines += table(("Lead", "Signal", "Direction", "Pad cell", "Side", "Bond pad x", "Bond pad y", "Pad instance"), body)
    lines.append("")

    lines += heading("3. Supply leads")
    lines += paragraph("""
        The core is supplied on six VDD and VSS pairs and the pad ring on five
        IOVDD and IOVSS pairs. The number in the name of a supply lead counts
        the leads of its rail in lead order. The leads of each rail are given
        below.""")
    body = []
    for cell, (rail, direction) in SUPPLY_CELLS.items():
        numbers = [pad["lead"] for pad in leads if pad["cell"] == cell]
        body.append((rail, direction, cell, len(numbers), ", ".join(str(number) for number in numbers)))
    lines += table(("Rail", "Kind", "Pad cell", "Leads", "Lead numbers"), body)
    lines.append("")

    lines += heading("4. Source of the map")
    lines += paragraph("""
        The map is read from the finished layout. The side of a pad is the die
        edge nearest to it, and its bond pad is the bond pad cell that touches
        it. The name and direction of a signal lead are those of the top-level
        port on its bond pad, and the direction must match the pad cell. The
        generator stops without a map when the ring does not hold exactly 42
        signal pads and 22 supply pads, when a pad stands beside the notch, when
        a pad has no bond pad of its own or when a line of the layout file
        cannot be read.""")
    if missing:
        names = listing([f"{pad['signal']} (lead {pad['lead']})" for pad in missing])
        lines += paragraph(f"""
            In run {run} the bond pads of {names} carry no port of their rail in
            the layout file, while the other supply bond pads do. The map does
            not depend on the supply ports.""")

    with open(path, "w") as out:
        out.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    parser = argparse.ArgumentParser(description="Write the pad-to-lead map of the package.")
    parser.add_argument("def_file", nargs="?", default="build/flow/final.def")
    parser.add_argument("--run", required=True, help="name of the run that made the layout")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--out", default="doc/package.rst")
    args = parser.parse_args()

    lef_files = args.lef or [os.path.join(platform, "sg13g2_io.lef"), os.path.join(platform, f"{BOND_PAD}.lef")]
    try:
        die, notch, pads, bond_pads, pins = read_ring(args.def_file, lef_files)
    except (OSError, RingError) as error:
        print(f"FAIL package_map: {error}")
        return 1

    faults = judge_ring(pads, bond_pads, pins, notch, die)
    if faults:
        for fault in faults:
            print(f"FAIL package_map: {fault}")
        return 1

    leads = number_leads(pads)
    missing = unported_supplies(leads, pins)
    write_rst(args.out, args.run, leads, die, notch, missing)
    sides = ", ".join(f"{side} {sum(1 for pad in leads if pad['side'] == side)}" for side in SIDES)
    print(f"PASS package_map: {len(leads)} leads ({sides}), every pad with its bond pad, none beside the notch")
    for pad in missing:
        print(f"note: the bond pad of {pad['signal']} (lead {pad['lead']}, {pad['instance']}) carries no {pad['rail']} port")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
