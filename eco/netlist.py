# ============================================================================
# netlist.py            gate netlists cut at their registers
# ============================================================================

import json
import os
import re
import subprocess

LIB_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
CELL_LIB = os.path.join(LIB_DIR, "sg13g2_stdcell_typ_1p20V_25C.lib")
PAD_LIB = os.path.join(LIB_DIR, "sg13g2_io_typ_1p2V_3p3V_25C.lib")
MACRO_LIBS = [os.path.join(LIB_DIR, f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib")
              for size in ("512x64", "64x64", "256x64")]
LIBRARIES = [CELL_LIB, PAD_LIB] + MACRO_LIBS

# Yosys names a mapped register after its signal and appends the cell it
# inferred ($_DFFE_PN0P_ and so on); the suffix changes with the enable
# logic, so registers are matched on the name without it.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]*DFF[A-Z]*_[A-Z0-9]+_$")

SCAN_FLOP = re.compile(r"^sg13g2_sdf")

# Functional mode: test mode and scan enable held low
FUNCTIONAL_CONSTANTS = {"u_pad_SCAN_EN/p2c": "0", "u_pad_TEST_MODE/p2c": "0"}


def instance_key(name):
    return REGISTER_SUFFIX.sub("", name)


def pin_key(name, pin, index, width):
    key = instance_key(name) + "/" + pin
    return f"{key}[{index}]" if width > 1 else key


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class CellType:
    def __init__(self, name):
        self.name = name
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False


def read_liberty(paths=LIBRARIES):
    types = {}
    header = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = header.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = types.setdefault(name, CellType(name))
                        pin = None
                    elif kind in ("pin", "bus"):
                        pin = name
                    else:
                        cell.sequential = True
                    continue
                if cell is None or pin is None:
                    continue
                words = line.replace(";", " ").split()
                if len(words) >= 3 and words[1] == ":":
                    value = " ".join(words[2:]).strip('"')
                    if words[0] == "function":
                        cell.functions[pin] = value
                    elif words[0] == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif words[0] in ("three_state", "state_function"):
                        cell.sequential = True
    for cell in types.values():
        if any(re.search(r"\bI[A-Z]*\b|int_", f) for f in cell.functions.values()):
            cell.sequential = True
    return types


def evaluate(function, values):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(text, {}, dict(values)))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    """A flat gate netlist as Yosys reads it: bits are integers or '0'/'1'/'x'/'z'."""

    def __init__(self, path, types):
        with open(path) as source:
            design = json.load(source)
        tops = [m for m in design["modules"].values() if m["cells"] and "blackbox" not in m.get("attributes", {})]
        if len(tops) != 1:
            raise ValueError(f"{path}: expected one netlist module, found {len(tops)}")
        module = tops[0]
        self.types = types
        self.ports = module["ports"]
        self.cells = {}
        self.directions = {}
        for name, cell in module["cells"].items():
            self.cells[name] = (cell["type"], cell["connections"])
            self.directions[name] = cell.get("port_directions", {})
        self.names = {}
        self.labels = set()
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names.setdefault(bit, label)
                self.labels.add(label)

    def kind(self, name):
        """comb, boundary or none (no output pin: fill, antenna, bond pad)"""
        cell_type, connections = self.cells[name]
        directions = self.directions[name]
        if not any(d == "output" for d in directions.values()):
            return "none"
        library = self.types.get(cell_type)
        if library is None or library.sequential or cell_type.startswith("sg13g2_IOPad"):
            return "boundary"
        if any(d == "output" and pin not in library.functions for pin, d in directions.items()):
            return "boundary"
        return "comb"

    def pins(self, name, direction):
        cell_type, connections = self.cells[name]
        for pin, bits in connections.items():
            if self.directions[name].get(pin) != direction:
                continue
            for index, bit in enumerate(bits):
                yield pin, index, len(bits), bit


def run_yosys(script, path):
    with open(path + ".ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(path + ".log", "w") as log:
        subprocess.run(["yosys", "-q", "-s", path + ".ys"], stdout=log, stderr=subprocess.STDOUT, check=True)


def export_json(verilog, json_path):
    """Yosys reads a gate netlist against the kit's cells and writes it as JSON."""
    script = [f"read_liberty -lib {path}" for path in LIBRARIES]
    script += [f"read_verilog {verilog}", f"write_json {json_path}"]
    run_yosys(script, json_path.removesuffix(".json") + "_read")


# ----------------------------------------------------------------------------
# Cut model
# ----------------------------------------------------------------------------

class CutModel:
    """
    The combinational logic between boundary cells. Every output bit of a
    register, latch, clock gate, macro or pad is an input named
    instance/pin, and every input bit of one is an endpoint of the same
    name, with the bit that drives it.
    """

    def __init__(self, netlist, functional=False):
        self.netlist = netlist
        self.inputs = {}
        self.endpoints = {}
        self.clock_endpoints = {}
        self.endpoint_cell = {}
        self.driver = {}
        self.comb = {}
        self.constants = {}
        self.scan_mux = {}

        for name, (cell_type, connections) in netlist.cells.items():
            kind = netlist.kind(name)
            if kind == "comb":
                self.comb[name] = cell_type
                for pin, index, width, bit in netlist.pins(name, "output"):
                    self.driver[bit] = (name, pin)
            elif kind == "boundary":
                self.add_boundary(name, cell_type, functional)

        for port, info in netlist.ports.items():
            for index, bit in enumerate(info["bits"]):
                key = f"port:{port}[{index}]" if len(info["bits"]) > 1 else f"port:{port}"
                if info["direction"] == "input":
                    self.inputs[key] = bit
                elif info["direction"] == "output":
                    self.endpoints[key] = bit
                    self.endpoint_cell[key] = None

        if functional:
            for key, value in FUNCTIONAL_CONSTANTS.items():
                self.constants[self.inputs.pop(key)] = value
        self.input_keys = {bit: key for key, bit in self.inputs.items()}

    def add_boundary(self, name, cell_type, functional):
        library = self.netlist.types.get(cell_type)
        clock_pins = library.clock_pins if library else set()
        for pin, index, width, bit in self.netlist.pins(name, "output"):
            self.inputs[pin_key(name, pin, index, width)] = bit
        scan = functional and SCAN_FLOP.match(cell_type)
        connections = self.netlist.cells[name][1]
        for pin, index, width, bit in self.netlist.pins(name, "input"):
            key = pin_key(name, pin, index, width)
            if scan and pin in ("SCD", "SCE"):
                continue
            # A scan flop loads SCD while SCE is high
            if scan and pin == "D":
                mux = "scan_mux:" + name
                bit = ("scan", name)
                self.comb[mux] = "sg13g2_mux2_1"
                self.driver[bit] = (mux, "X")
                self.scan_mux[mux] = {mux_pin: connections.get(source, ["x"])[0]
                                      for mux_pin, source in (("A0", "D"), ("A1", "SCD"), ("S", "SCE"))}
                self.scan_mux[mux]["X"] = bit
            if pin in clock_pins:
                self.clock_endpoints[key] = bit
            else:
                self.endpoints[key] = bit
            self.endpoint_cell[key] = name

    def connections(self, name):
        if name.startswith("scan_mux:"):
            return {pin: [bit] for pin, bit in self.scan_mux[name].items()}
        return self.netlist.cells[name][1]

    def fanin(self, name):
        connections = self.connections(name)
        cell_type = self.comb[name]
        outputs = self.netlist.types[cell_type].functions
        for pin, bits in connections.items():
            if pin not in outputs:
                yield pin, bits[0]

    def cone(self, bits):
        """Comb cells in the fan-in of the given bits, and the boundary bits they start from."""
        cells = set()
        leaves = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.driver:
                name = self.driver[bit][0]
                if name not in cells:
                    cells.add(name)
                    stack.extend(b for p, b in self.fanin(name))
            else:
                leaves.add(bit)
        return cells, leaves

    def clock_source(self, bit):
        """First cell up the clock path that is not a buffer or an inverter, and the inversions passed."""
        inversions = 0
        for _ in range(256):
            if bit in self.input_keys:
                return self.input_keys[bit], inversions % 2
            if bit not in self.driver:
                return f"constant {bit}", inversions % 2
            name, pin = self.driver[bit]
            function = self.netlist.types[self.comb[name]].functions[pin]
            if function in ("0", "1"):
                return f"constant {function}", inversions % 2
            if function == "A":
                bit = self.connections(name)["A"][0]
            elif function == "!(A)":
                bit = self.connections(name)["A"][0]
                inversions += 1
            else:
                return f"{instance_key(name)}/{pin}", inversions % 2
        raise ValueError("clock path deeper than 256 cells")


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

def truth_table(cell_type, pin, types):
    """Input pins and the on-set rows of one output, for a BLIF .names table."""
    function = types[cell_type].functions[pin]
    inputs = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))
    rows = []
    for value in range(1 << len(inputs)):
        values = {name: bool(value >> i & 1) for i, name in enumerate(inputs)}
        if evaluate(function, values):
            rows.append("".join("1" if values[name] else "0" for name in inputs))
    return inputs, rows


def write_miter(path, gold, gate, keys):
    """
    A BLIF miter of two cut models over the given endpoints: one output per
    endpoint, high where the two differ. Inputs are shared by key; a bit that
    nothing drives, and an open input pin, is a free input of its own side.
    """
    tables = {}
    lines = []
    inputs = {}
    free = []

    def input_name(key):
        if key not in inputs:
            inputs[key] = f"i{len(inputs)}"
        return inputs[key]

    def side(model, prefix):
        names = {}

        def name(bit):
            if bit in model.constants:
                bit = model.constants[bit]
            if bit in ("0", "1"):
                return "c" + bit
            if bit in ("x", "z"):
                free.append(f"{prefix}x{len(free)}")
                return free[-1]
            if bit in model.input_keys:
                return input_name(model.input_keys[bit])
            if bit not in names:
                names[bit] = f"{prefix}{len(names)}"
                if bit not in model.driver:
                    free.append(names[bit])
            return names[bit]

        cells, leaves = model.cone([model.endpoints[key] for key in keys])
        for cell in sorted(cells):
            cell_type = model.comb[cell]
            connections = model.connections(cell)
            for pin in model.netlist.types[cell_type].functions:
                if pin not in connections:
                    continue
                table = tables.setdefault((cell_type, pin), truth_table(cell_type, pin, model.netlist.types))
                pins, rows = table
                signals = [name(connections.get(p, ["x"])[0]) for p in pins] + [name(connections[pin][0])]
                lines.append(".names " + " ".join(signals))
                lines.extend(f"{row} 1" for row in rows)
                if not pins and rows:
                    lines[-1] = "1"
        return {key: name(model.endpoints[key]) for key in keys}

    gold_out = side(gold, "g")
    gate_out = side(gate, "t")
    outputs = []
    for index, key in enumerate(keys):
        outputs.append(f"o{index}")
        lines.append(f".names {gold_out[key]} {gate_out[key]} o{index}\n10 1\n01 1")

    with open(path, "w") as blif:
        blif.write(".model miter\n")
        blif.write(".inputs " + " ".join(list(inputs.values()) + free) + "\n")
        blif.write(".outputs " + " ".join(outputs) + "\n")
        blif.write(".names c0\n.names c1\n1\n")
        blif.write("\n".join(lines) + "\n.end\n")


def check_cells(cell_types, types, work):
    """
    Yosys proves each cell's table, as the miter uses it, equal to its own
    model of the Liberty function, so that a misread function cannot hide a
    difference.
    """
    path = os.path.join(work, "cells")
    script = [f"read_liberty -ignore_miss_func {CELL_LIB}", f"read_blif {path}.blif"]
    with open(path + ".blif", "w") as blif:
        for cell_type in sorted(cell_types):
            functions = types[cell_type].functions
            pins = sorted({p for pin in functions for p in truth_table(cell_type, pin, types)[0]})
            blif.write(f".model table_{cell_type}\n.inputs {' '.join(pins)}\n.outputs {' '.join(sorted(functions))}\n")
            for pin in sorted(functions):
                inputs, rows = truth_table(cell_type, pin, types)
                blif.write(f".names {' '.join(inputs)} {pin}\n")
                blif.write("".join(f"{row} 1\n" if inputs else "1\n" for row in rows))
            blif.write(".end\n")
            script.append(f"miter -equiv -flatten table_{cell_type} {cell_type} miter_{cell_type}")
            script.append(f"sat -verify -prove trigger 0 miter_{cell_type}")
    run_yosys(script, path)
