#!/usr/bin/env python3
# ============================================================================
# patch.py            fan-in cones of the changed endpoints, as a patch
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

FLOP = re.compile(r"^sg13g2_dfrbp(q?)_([12])$")


def db_name(name):
    """OpenROAD keeps the brackets of an escaped Verilog name with a backslash."""
    return name.replace("[", "\\[").replace("]", "\\]")


def closeness(a, b):
    """How near two register names are: the common start of their signal names, then the nearest bit."""
    base_a, base_b = re.sub(r"\[\d+\]", "", a), re.sub(r"\[\d+\]", "", b)
    common = 0
    for x, y in zip(base_a, base_b):
        if x != y:
            break
        common += 1
    bits_a = [int(i) for i in re.findall(r"\[(\d+)\]", a)]
    bits_b = [int(i) for i in re.findall(r"\[(\d+)\]", b)]
    distance = sum(abs(x - y) for x, y in zip(bits_a, bits_b))
    return common, -distance


class Patch:
    def __init__(self, old, new, result):
        self.old = old
        self.new = new
        self.records = []
        self.nets = {}
        self.cells = {}
        self.cell_endpoints = collections.defaultdict(list)
        self.ties = 0
        self.current = None
        self.register_report = []
        self.old_names = {nl.instance_key(name): name for name in old.netlist.cells}
        self.new_names = {nl.instance_key(name): name for name in new.netlist.cells}
        self.new_registers = result["registers_added"]
        self.endpoints = result["changed"] + result["added"]
        self.changed = set(result["changed"])
        if result["clock_changed"]:
            raise SystemExit("clock pins with another source: " + " ".join(result["clock_changed"]))

    def instance(self, key):
        """Database name of the instance of an endpoint or boundary key."""
        instance = key.rsplit("/", 1)[0]
        name = self.old_names.get(instance) or self.new_names[instance]
        return db_name(name), key.rsplit("/", 1)[1]

    def through_buffers(self, bit):
        while bit in self.new.driver and self.buffer(self.new.driver[bit][0]):
            bit = self.new.connections(self.new.driver[bit][0])["A"][0]
        return bit

    def buffer(self, name):
        return self.new.comb[name].startswith("sg13g2_buf_")

    def net(self, bit):
        """Reference to the database net that carries a bit of the new netlist."""
        bit = self.through_buffers(bit)
        if bit in self.new.input_keys:
            key = self.new.input_keys[bit]
            if key.startswith("port:"):
                raise SystemExit(f"cone starts at chip port {key}, which has no pad pin")
            return ["pin", *self.instance(key)]
        if bit in ("0", "1"):
            self.ties += 1
            tie = f"eco_tie_{self.ties}"
            net = f"eco_net_tie_{self.ties}"
            master, pin = ("sg13g2_tiehi", "L_HI") if bit == "1" else ("sg13g2_tielo", "L_LO")
            self.records.append(["net", net])
            self.records.append(["cell", tie, master, self.current, "1", "-"])
            self.records.append(["connect", tie, pin, "net", net])
            return ["net", net]
        if bit not in self.new.driver:
            raise SystemExit(f"bit {bit} of the new netlist has no driver")
        if bit not in self.nets:
            self.nets[bit] = f"eco_net_{len(self.nets) + 1}"
            self.records.append(["net", self.nets[bit]])
        return ["net", self.nets[bit]]

    # ------------------------------------------------------------------------
    # New registers
    # ------------------------------------------------------------------------

    def sibling(self, key, pin):
        """The existing register whose pin shares the new register's net, with the most of its name."""
        bit = self.new.endpoints.get(f"{key}/{pin}", self.new.clock_endpoints.get(f"{key}/{pin}"))
        best = None
        for other, name in self.old_names.items():
            if not FLOP.match(self.old.netlist.cells[name][0]) or other not in self.new_names:
                continue
            if f"{other}/{pin}" in self.changed:
                continue
            connections = self.new.netlist.cells[self.new_names[other]][1]
            if connections.get(pin, [None])[0] != bit:
                continue
            rank = closeness(key, other)
            if best is None or rank > best[0]:
                best = (rank, other)
        return best[1] if best else None

    def add_registers(self):
        for key in self.new_registers:
            name = self.new_names[key]
            cell_type, connections = self.new.netlist.cells[name]
            match = FLOP.match(cell_type)
            if not match:
                raise SystemExit(f"new register {name} is a {cell_type}, which has no scan twin")
            master = f"sg13g2_sdfrbp{match.group(1)}_{match.group(2)}"

            reset = self.sibling(key, "RESET_B")
            clock = self.sibling(key, "CLK")
            if clock is None:
                raise SystemExit(f"no register shares the clock net of new register {name}")
            # The clock pin stays open for the clock tree; the record names the
            # clock gate or pad that the new register needs, and a register on it.
            source, inverted = self.new.clock_source(connections["CLK"][0])
            if "/" not in source:
                raise SystemExit(f"new register {name} has its clock from {source}")
            self.records.append(["register", db_name(name), master, *self.instance(source),
                                 "inverted" if inverted else "direct", self.instance(clock + "/CLK")[0]])

            reset_net = self.new.netlist.names.get(connections["RESET_B"][0], "-")
            clock_net = self.new.netlist.names.get(connections["CLK"][0], "-")
            self.register_report.append([name, master, f"{reset_net} as on {reset}" if reset else f"{reset_net}, cone copied",
                                         f"{clock_net} from {source}" + (" inverted" if inverted else ""), clock])

            # The output net keeps its RTL name where it has one that no net of
            # the start has (a register that took over a merged twin's loads
            # finds that twin's net name there)
            q_bit = connections["Q"][0]
            q_name = self.new.netlist.names.get(q_bit, "")
            if re.fullmatch(r"[A-Za-z][\w.\[\]]*", q_name) and q_name not in self.old.netlist.labels:
                self.nets[q_bit] = db_name(q_name)
            else:
                self.nets[q_bit] = f"eco_net_q_{len(self.nets) + 1}"
            self.records.append(["net", self.nets[q_bit]])
            self.records.append(["connect", db_name(name), "Q", "net", self.nets[q_bit]])

            # Reset and scan enable from a register with the same reset
            scan_sibling = reset or clock
            self.records.append(["connect", db_name(name), "SCE", "pin", self.instance(scan_sibling + "/SCE")[0], "SCE"])
            if reset:
                self.records.append(["connect", db_name(name), "RESET_B", "pin", self.instance(reset + "/RESET_B")[0], "RESET_B"])
                self.endpoints.remove(f"{key}/RESET_B")

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------

    def add_cones(self, cone_report):
        for key in self.endpoints:
            self.current = key
            bit = self.new.endpoints[key]
            cells, leaves = self.new.cone([bit])
            cone_report.write(f"endpoint {key}: {len(cells)} cells, from {len(leaves)} boundary bits\n")
            # ABC's buffers are left out, as placement removes them in the
            # frozen flow; their loads join the net ahead of them.
            for name in sorted(cells):
                if self.buffer(name):
                    cone_report.write(f"  {name}\t{self.new.comb[name]}\tleft out\n")
                    continue
                if name not in self.cells:
                    self.cells[name] = f"eco_cell_{len(self.cells) + 1}"
                self.cell_endpoints[name].append(key)
                cone_report.write(f"  {name}\t{self.new.comb[name]}\t{self.cells[name]}\n")
            for leaf in sorted(leaves, key=str):
                cone_report.write(f"  from {self.new.input_keys.get(leaf, leaf)}\n")

        for name, new_name in self.cells.items():
            cell_type = self.new.comb[name]
            endpoints = self.cell_endpoints[name]
            self.current = endpoints[0]
            self.records.append(["cell", new_name, cell_type, endpoints[0], str(len(endpoints)), name])
            for pin, bits in sorted(self.new.connections(name).items()):
                if pin in self.new.netlist.types[cell_type].functions:
                    if bits[0] not in self.nets:
                        self.nets[bits[0]] = f"eco_net_{len(self.nets) + 1}"
                        self.records.append(["net", self.nets[bits[0]]])
                    self.records.append(["connect", new_name, pin, "net", self.nets[bits[0]]])
                else:
                    self.records.append(["connect", new_name, pin, *self.net(bits[0])])

        # A new register's pins are connected; an existing cell's pins are
        # moved from their old net, which the sweep then follows.
        new_registers = set(self.new_registers)
        for key in self.endpoints:
            self.current = key
            inst, pin = self.instance(key)
            kind = "connect" if key.rsplit("/", 1)[0] in new_registers else "endpoint"
            self.records.append([kind, inst, pin, *self.net(self.new.endpoints[key])])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--compare", required=True, help="folder of compare.py's run of the frozen against the patched netlist")
    parser.add_argument("--out", required=True, help="folder for the patch")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    types = nl.read_liberty()
    old = nl.CutModel(nl.Netlist(os.path.join(args.compare, "gold.json"), types))
    new = nl.CutModel(nl.Netlist(os.path.join(args.compare, "gate.json"), types))
    with open(os.path.join(args.compare, "result.json")) as source:
        result = json.load(source)

    patch = Patch(old, new, result)
    patch.add_registers()
    with open(os.path.join(args.out, "cones.txt"), "w") as cone_report:
        patch.add_cones(cone_report)

    combinational = sorted(name for name, cell in types.items()
                           if name.startswith("sg13g2_") and not name.startswith("sg13g2_IOPad")
                           and not cell.sequential and cell.functions)
    with open(os.path.join(args.out, "patch.txt"), "w") as output:
        for master in combinational:
            output.write(f"combinational\t{master}\n")
        for record in patch.records:
            output.write("\t".join(record) + "\n")

    with open(os.path.join(args.out, "registers.txt"), "w") as report:
        report.write("# new register\tscan master\treset net, and the register whose reset net it takes"
                     "\tclock net and its source (pin left open)\tregister on the same clock\n")
        for row in patch.register_report:
            report.write("\t".join(row) + "\n")

    counts = collections.Counter(record[0] for record in patch.records)
    print(f"patch: {len(patch.endpoints)} endpoints, {counts['register']} registers, "
          f"{counts['cell']} cells, {counts['net']} nets")


if __name__ == "__main__":
    main()
