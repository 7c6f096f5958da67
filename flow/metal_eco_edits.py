#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import hashlib
import math
import random
import re
import sys
from collections import defaultdict

# address decodes of ten bits or more must fire in some of the runs, so the runs are many
WIDTH = 65536
# a value with fewer ones or zeros than this is not taken as a match, since a rare event may hide a difference
RICH = 64
MASK = (1 << WIDTH) - 1
SPARE_TYPES = ["inv", "nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22", "xor2", "xnor2", "fa", "ao22", "buf", "sdfh"]
# pins of each spare type, inputs first, then the output
SPARE_PINS = {
    "inv": (["A"], "Y"), "buf": (["A"], "Y"),
    "nand2": (["A", "B"], "Y"), "nor2": (["A", "B"], "Y"),
    "xor2": (["A", "B"], "Y"), "xnor2": (["A", "B"], "Y"),
    "aoi21": (["A1", "A2", "B"], "Y"), "oai21": (["A1", "A2", "B"], "Y"),
    "aoi22": (["A1", "A2", "B1", "B2"], "Y"), "oai22": (["A1", "A2", "B1", "B2"], "Y"),
    "ao22": (["A1", "A2", "B1", "B2"], "Y"),
}


# liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.capacitance = {}
        # delay added by a load at each output, ps per fF: the steepest of its delay tables over the two lightest
        # loads, at the middle input slew
        self.drive = {}
        self.sequential = False
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def table_slope(loads, rows):
    row = rows[len(rows) // 2]
    return (row[1] - row[0]) / (loads[1] - loads[0])


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        table = None
        for line in open_text(path):
            line = line.strip()
            if table is not None:
                if line.startswith("index_2"):
                    table["loads"] = [float(value) for value in re.findall(r"[-\d.eE]+", line.split("(", 1)[1])]
                elif line.startswith("values") or "rows" in table:
                    rows = table.setdefault("rows", [])
                    rows += [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', line)]
                    if line.endswith(");"):
                        if len(table.get("loads", [])) > 1 and rows:
                            slope = table_slope(table["loads"], rows)
                            cell.drive[pin] = max(cell.drive.get(pin, 0.0), slope)
                        table = None
                continue
            if cell is not None and pin and re.match(r"cell_(rise|fall)\s*\(", line):
                table = {}
                continue
            found = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if found:
                cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                continue
            if cell is None:
                continue
            found = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r"direction\s*:\s*\"?(\w+)", line)
            if found and pin:
                cell.direction[pin] = found.group(1)
                continue
            found = re.match(r"function\s*:\s*\"(.*)\"", line)
            if found and pin:
                cell.function[pin] = found.group(1)
                continue
            found = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", line)
            if found and pin:
                cell.capacitance[pin] = float(found.group(1))
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", line):
                cell.sequential = True
            if line.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
    return cells


def parse_function(text):
    """Liberty function to a tree: ('var', name), ('const', v), ('not', x), ('and', xs), ('or', xs), ('xor', xs)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [xor_term()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_term():
        terms = [and_term()]
        while peek() == "^":
            take()
            terms.append(and_term())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def and_term():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values) & MASK
    results = [evaluate(child, values) for child in node[1]]
    value = results[0]
    for other in results[1:]:
        if kind == "and":
            value &= other
        elif kind == "or":
            value |= other
        else:
            value ^= other
    return value


# netlist

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def split_connections(text):
    pins = {}
    for found in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(?=,|$)", text, re.S):
        value = found.group(2).strip()
        if value.startswith("{"):
            nets = [net.strip() for net in value[1:-1].split(",")]
            nets = [net for net in nets if net]
        elif value:
            nets = [value]
        else:
            nets = []
        # a bus lists its most significant bit first
        pins[found.group(1)] = [normal(net) for net in reversed(nets)]
    return pins


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def expand_ports(kind, text):
    names = []
    found = re.match(r"(?:wire\s+)?(\[(\d+):(\d+)\])?\s*(.*)", text.strip(), re.S)
    for name in found.group(4).split(","):
        name = normal(name)
        if not name:
            continue
        if found.group(1):
            high, low = int(found.group(2)), int(found.group(3))
            step = 1 if high >= low else -1
            names += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
        else:
            names.append(name)
    return names


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        # escaped names end at white space, so a ';' inside one is not a statement's end
        for statement in re.split(r";(?=\s)", body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword == "input":
                self.inputs += expand_ports(keyword, statement[len(keyword):])
            elif keyword == "output":
                self.outputs += expand_ports(keyword, statement[len(keyword):])
            elif keyword in ("wire", "inout", "assign", "supply0", "supply1"):
                if keyword == "assign":
                    raise SystemExit(f"unexpected assign in {path}: {statement[:80]}")
            else:
                found = re.match(r"([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
                if not found:
                    raise SystemExit(f"unread statement in {path}: {statement[:120]}")
                instance = Instance(normal(found.group(2)), found.group(1))
                instance.pins = split_connections(found.group(3))
                # fill, decap and tap cells have no signal pins
                if instance.pins:
                    self.instances[instance.name] = instance

    def index(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in self.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise SystemExit(f"no liberty for {instance.cell}")
            for pin, nets in instance.pins.items():
                way = cell.direction.get(pin)
                if way is None and pin not in cell.direction:
                    base = re.sub(r"\[\d+\]$", "", pin)
                    way = cell.direction.get(base)
                for bit, net in enumerate(nets):
                    if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                        continue
                    if way == "output":
                        self.driver[net] = (instance.name, pin, bit)
                    else:
                        self.loads[net].append((instance.name, pin, bit))


def leaf_value(key, seed):
    digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
    return random.Random(int.from_bytes(digest[:16], "little")).getrandbits(WIDTH)


def rich(value):
    ones = bin(value).count("1")
    return RICH <= ones <= WIDTH - RICH


def register_key(name):
    return "reg:" + name


def simulate(netlist, cells, constants, seed):
    """Values of every net: registers and macros are inputs, tie cells and the given ports are constants."""
    values = {}
    for port in netlist.inputs:
        values[port] = constants[port] if port in constants else leaf_value("port:" + port, seed)
    pending = []
    for instance in netlist.instances.values():
        cell = cells[instance.cell]
        if cell.sequential or cell.clock_gate or not cell.function:
            for pin in cell.outputs():
                for bit, net in enumerate(instance.pins.get(pin, [])):
                    function = cell.function.get(pin, "")
                    if cell.sequential and function in ("IQN", "IQ"):
                        value = leaf_value(register_key(instance.name), seed)
                        values[net] = (~value & MASK) if function == "IQN" else value
                    else:
                        values[net] = leaf_value(f"out:{instance.name}/{pin}[{bit}]", seed)
        elif instance.cell.startswith("TIEHI"):
            for net in instance.pins.get("H", []):
                values[net] = MASK
        elif instance.cell.startswith("TIELO"):
            for net in instance.pins.get("L", []):
                values[net] = 0
        else:
            pending.append(instance)
    trees = {}
    waiting = defaultdict(list)
    need = {}
    ready = []
    for instance in pending:
        cell = cells[instance.cell]
        inputs = [net for pin, nets in instance.pins.items() if cell.direction.get(pin) != "output" for net in nets]
        missing = {net for net in inputs if net not in values and net in netlist.driver}
        need[instance.name] = len(missing)
        for net in missing:
            waiting[net].append(instance.name)
        if not missing:
            ready.append(instance.name)
    done = 0
    while ready:
        name = ready.pop()
        instance = netlist.instances[name]
        cell = cells[instance.cell]
        inputs = {}
        for pin, nets in instance.pins.items():
            if cell.direction.get(pin) != "output" and nets:
                inputs[pin] = values.get(nets[0], 0)
        for pin in cell.outputs():
            for net in instance.pins.get(pin, []):
                key = (instance.cell, pin)
                if key not in trees:
                    trees[key] = parse_function(cell.function[pin])
                values[net] = evaluate(trees[key], inputs)
                for other in waiting.pop(net, []):
                    need[other] -= 1
                    if need[other] == 0:
                        ready.append(other)
        done += 1
    if done != len(pending):
        raise SystemExit(f"combinational loop or undriven input: {len(pending) - done} cells not evaluated")
    return values


# layout

def read_def_places(path):
    places = {}
    units = 1000
    inside = False
    pending = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        pending += line
        if not line.rstrip().endswith(";"):
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
        if found:
            name = found.group(1).replace("\\", "")
            places[name] = (int(found.group(3)) / units, int(found.group(4)) / units, found.group(2))
        pending = ""
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class NetSlack:
    """The start's setup slack through each net at its driver, from the layout tool's timing of the start."""

    def __init__(self, path):
        self.nets = {}
        lines = open(path).read().splitlines()
        found = re.match(r"net_slack margin (\S+) constraints (\S+) modes (\S+) corner (\S+) wire_capacitance (\S+)$",
                         lines[0] if lines else "")
        if not found:
            raise SystemExit(f"{path}: no net_slack header")
        self.margin = float(found.group(1))
        self.constraints = found.group(2)
        self.wire_capacitance = float(found.group(5))
        for line in lines[1:]:
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"{path}: unread line {line}")
            net, cell, pin, slack = words
            self.nets[net] = (cell, pin, None if slack == "none" else float(slack))
        if not self.nets:
            raise SystemExit(f"{path}: no net")

    def room(self, net, cells, load_pin, length):
        """Slack over the margin left once the net drives one more pin over a wire of the given length, in ps."""
        if net not in self.nets:
            raise SystemExit(f"net {net} was not timed at the start")
        cell, pin, slack = self.nets[net]
        if slack is None:
            return math.inf
        load = load_pin + self.wire_capacitance * length
        drive = cells[cell].drive.get(pin) if cell in cells else None
        # a port's driver is the constraints' and a macro's table is not read: the cost is unknown, so such a net
        # ranks after every net with room
        if drive is None:
            return -math.inf
        return slack - self.margin - drive * load


# cone remapping onto the spare types

class Builder:
    """Gates on spare types. Signals are ('net', layout net), ('gate', index), ('const', 0 or 1)."""

    def __init__(self):
        self.gates = []

    def add(self, kind, inputs):
        self.gates.append({"type": kind, "inputs": inputs})
        return ("gate", len(self.gates) - 1)

    def invert(self, signal):
        if signal[0] == "const":
            return ("const", 1 - signal[1])
        if signal[0] == "gate" and self.gates[signal[1]]["type"] == "inv":
            return self.gates[signal[1]]["inputs"][0]
        return self.add("inv", [signal])

    def nand(self, first, second):
        return self.add("nand2", [first, second])

    def nor(self, first, second):
        return self.add("nor2", [first, second])

    def tree(self, node, values):
        """A liberty function tree on the given input signals, with inverters only where polarity needs them."""
        signal, negated = self.polar(node, values)
        return self.invert(signal) if negated else signal

    def polar(self, node, values):
        kind = node[0]
        if kind == "var":
            return values[node[1]], False
        if kind == "const":
            return ("const", node[1]), False
        if kind == "not":
            signal, negated = self.polar(node[1], values)
            return signal, not negated
        items = [self.polar(child, values) for child in node[1]]
        while len(items) > 1:
            items.sort(key=lambda item: item[1])
            # two of the same polarity first, so that no inverter is needed
            pair = None
            for index in range(len(items) - 1):
                if items[index][1] == items[index + 1][1]:
                    pair = index
                    break
            if pair is None:
                first, second = items.pop(0), items.pop(0)
                if kind != "xor":
                    second = (self.invert(second[0]), not second[1])
            else:
                first, second = items.pop(pair), items.pop(pair)
            if kind == "xor":
                combined = (self.add("xor2", [first[0], second[0]]), first[1] != second[1])
            elif kind == "and":
                # a and b is nand inverted, not-a and not-b is a nor
                combined = (self.nor(first[0], second[0]), False) if first[1] else (self.nand(first[0], second[0]), True)
            else:
                combined = (self.nand(first[0], second[0]), False) if first[1] else (self.nor(first[0], second[0]), True)
            items.append(combined)
        return items[0]


def base_name(cell):
    return re.sub(r"x\d+\w*?_ASAP7_75t_\w+$|xp\d+_ASAP7_75t_\w+$", "", cell)


def remap(builder, cell_name, cell, pin, inputs):
    """One gate of revision B on spare types; direct where a spare type has the same function."""
    base = base_name(cell_name)
    direct = {"INV": "inv", "NAND2": "nand2", "NOR2": "nor2", "XOR2": "xor2", "XNOR2": "xnor2",
              "AOI21": "aoi21", "OAI21": "oai21", "AOI22": "aoi22", "OAI22": "oai22", "AO22": "ao22"}
    if base == "INV":
        return builder.invert(inputs["A"])
    if base in direct and set(SPARE_PINS[direct[base]][0]) == set(inputs):
        return builder.add(direct[base], [inputs[name] for name in SPARE_PINS[direct[base]][0]])
    if base in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return inputs["A"]
    if base == "AO21":
        return builder.invert(builder.add("aoi21", [inputs["A1"], inputs["A2"], inputs["B"]]))
    if base == "OA21":
        return builder.invert(builder.add("oai21", [inputs["A1"], inputs["A2"], inputs["B"]]))
    if base == "OA22":
        return builder.invert(builder.add("oai22", [inputs["A1"], inputs["A2"], inputs["B1"], inputs["B2"]]))
    return builder.tree(parse_function(cell.function[pin]), inputs)


def fold(builder):
    """Constants pushed through the gates, so that no spare input is tied to a value."""
    values = {}

    def resolve(signal):
        if signal[0] == "gate":
            return values.get(signal[1], signal)
        return signal

    functions = {
        "inv": lambda x: 1 - x[0], "buf": lambda x: x[0], "nand2": lambda x: 1 - (x[0] & x[1]),
        "nor2": lambda x: 1 - (x[0] | x[1]), "xor2": lambda x: x[0] ^ x[1], "xnor2": lambda x: 1 - (x[0] ^ x[1]),
        "aoi21": lambda x: 1 - ((x[0] & x[1]) | x[2]), "oai21": lambda x: 1 - ((x[0] | x[1]) & x[2]),
        "aoi22": lambda x: 1 - ((x[0] & x[1]) | (x[2] & x[3])), "oai22": lambda x: 1 - ((x[0] | x[1]) & (x[2] | x[3])),
        "ao22": lambda x: (x[0] & x[1]) | (x[2] & x[3]),
    }
    for index, gate in enumerate(builder.gates):
        if gate["type"] == "sdfh":
            continue
        gate["inputs"] = [resolve(signal) for signal in gate["inputs"]]
        if all(signal[0] == "const" for signal in gate["inputs"]):
            values[index] = ("const", functions[gate["type"]]([signal[1] for signal in gate["inputs"]]))
        elif any(signal[0] == "const" for signal in gate["inputs"]):
            raise SystemExit(f"a constant input is left on a {gate['type']} gate: write the change without it")
    for gate in builder.gates:
        gate["inputs"] = [resolve(signal) for signal in gate["inputs"]]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the layout to edit")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--base", required=True, help="revision A's synthesized netlist")
    parser.add_argument("--revised", required=True, help="revision B's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=["scan_en=0"], help="input ports held, PORT=0|1")
    parser.add_argument("--skip", nargs="*", default=[], help="ports that the layout adds or rewires, as patterns")
    parser.add_argument("--net-slack", required=True, help="setup slack through each net of the layout, from its timing")
    parser.add_argument("--reach", type=float, default=30.0,
                        help="how much farther than the nearest a source net may be, to leave a critical one (um)")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    layout = Netlist(arguments.layout)
    base = Netlist(arguments.base)
    revised = Netlist(arguments.revised)
    for netlist in (layout, base, revised):
        netlist.index(cells)
    places = read_def_places(arguments.def_file)
    net_slack = NetSlack(arguments.net_slack)
    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = MASK if value == "1" else 0

    edits = []
    report = []

    def say(line):
        report.append(line)
        print(line)

    # revision bits
    def revision_bits(netlist):
        bits = {}
        for name, instance in netlist.instances.items():
            found = re.match(r"(.*\.u_rev)\.u_(high|low)$", name)
            if not found:
                continue
            pin = "H" if found.group(2) == "high" else "L"
            nets = instance.pins.get(pin, [])
            used = bool(nets) and bool(netlist.loads.get(nets[0]))
            bit = bits.setdefault(found.group(1), {})
            bit[found.group(2)] = (nets[0] if nets else None, used)
        value = {}
        for parent, pair in bits.items():
            used = [side for side, (net, loaded) in pair.items() if loaded]
            if len(used) != 1:
                raise SystemExit(f"revision cell {parent}: {len(used)} loaded outputs")
            value[parent] = 1 if used[0] == "high" else 0
        return bits, value

    layout_bits, layout_value = revision_bits(layout)
    _, base_value = revision_bits(base)
    _, revised_value = revision_bits(revised)
    if layout_value != base_value:
        raise SystemExit("the layout's revision bits differ from revision A's netlist")
    say(f"revision cells: {len(layout_value)}")
    flips = sorted(name for name in layout_value if revised_value.get(name) != layout_value[name])
    for parent in flips:
        old_side = "high" if layout_value[parent] else "low"
        new_side = "low" if layout_value[parent] else "high"
        old_pin, new_pin = ("H", "L") if old_side == "high" else ("L", "H")
        net = layout_bits[parent][old_side][0]
        edits.append(("disconnect", f"{parent}.u_{old_side}", old_pin, None))
        if layout_bits[parent][new_side][0]:
            edits.append(("disconnect", f"{parent}.u_{new_side}", new_pin, None))
        edits.append(("connect", f"{parent}.u_{new_side}", new_pin, net))
        say(f"revision bit {parent}: {layout_value[parent]} -> {revised_value[parent]}, net {net} to u_{new_side}/{new_pin}")
        # the layout as edited, for the comparison below
        layout.instances[f"{parent}.u_{old_side}"].pins[old_pin] = []
        layout.instances[f"{parent}.u_{new_side}"].pins[new_pin] = [net]
    layout.index(cells)
    revision_net = {}
    for parent, pair in layout_bits.items():
        side = "high" if revised_value[parent] else "low"
        revision_net[parent] = layout.instances[f"{parent}.u_{side}"].pins["H" if side == "high" else "L"][0]

    # new registers, by name against revision A
    def registers(netlist):
        return {name for name, instance in netlist.instances.items()
                if cells[instance.cell].sequential and not name.startswith("spare_")}

    new_registers = sorted(registers(revised) - registers(base))
    gone_registers = sorted(registers(base) - registers(revised))
    say(f"registers new in revision B: {' '.join(new_registers) or 'none'}")
    if gone_registers:
        raise SystemExit(f"registers of revision A missing in revision B: {' '.join(gone_registers[:10])}")

    # signatures
    layout_values = simulate(layout, cells, constants, "eco")
    revised_values = simulate(revised, cells, constants, "eco")
    by_value = defaultdict(list)
    for net, value in layout_values.items():
        if not rich(value):
            continue
        if net not in layout.driver and net not in layout.inputs:
            continue
        # an output port's net takes no new load
        if net in layout.outputs:
            continue
        by_value[value].append(net)

    # changed ends: register inputs and output ports
    def ends(netlist):
        result = {}
        for name, instance in netlist.instances.items():
            cell = cells[instance.cell]
            if not (cell.sequential or cell.clock_gate or not cell.function):
                continue
            if name.startswith("spare_"):
                continue
            for pin, nets in instance.pins.items():
                if cell.direction.get(pin, cell.direction.get(re.sub(r"\[\d+\]$", "", pin))) == "output":
                    continue
                if pin in ("SE", "SI"):
                    continue
                for bit, net in enumerate(nets):
                    result[(name, pin, bit)] = net
        for port in netlist.outputs:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.skip):
                continue
            result[("port", port, 0)] = port
        return result

    layout_ends = ends(layout)
    revised_ends = ends(revised)

    def value_of(values, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        return values.get(net, 0)

    changed = []
    for key, net in sorted(revised_ends.items()):
        if key[0] in new_registers:
            if key[1] == "CLK":
                continue
            changed.append(key)
            continue
        if key not in layout_ends:
            if key[1] == "CLK":
                continue
            raise SystemExit(f"end {key} of revision B is not in the layout")
        if key[1] in ("CLK", "GCLK"):
            continue
        if value_of(revised_values, net) != value_of(layout_values, layout_ends[key]):
            changed.append(key)
    say(f"changed ends: {' '.join(f'{name}/{pin}' if name != 'port' else pin for name, pin, bit in changed) or 'none'}")

    # cones of revision B, cut where a layout net gives the same value or its complement
    builder = Builder()
    new_flops = {}
    for name in new_registers:
        new_flops[name] = builder.add("sdfh", [])
    cache = {}

    def signal_of(net):
        if net in cache:
            return cache[net]
        value = value_of(revised_values, net)
        driver = revised.driver.get(net)
        tie = driver and revised.instances[driver[0]].cell.startswith(("TIEHI", "TIELO"))
        revision = re.match(r"(.*\.u_rev)\.u_(high|low)$", driver[0]) if driver else None
        if net in ("1'b0", "1'h0", "1'b1", "1'h1") or (tie and not revision):
            result = ("const", 1 if value else 0)
        elif revision:
            result = ("net", [revision_net[revision.group(1)]])
        elif not rich(value):
            result = None
        elif value in by_value:
            result = ("net", by_value[value])
        elif (~value & MASK) in by_value:
            result = builder.invert(("net", by_value[~value & MASK]))
        else:
            result = None
        if result is None:
            if driver is None:
                raise SystemExit(f"net {net} of revision B has no driver and no match in the layout")
            name, pin, _ = driver
            instance = revised.instances[name]
            cell = cells[instance.cell]
            if name in new_flops:
                flop = new_flops[name]
                if cell.function.get(pin) == "IQN":
                    result = ("flop", flop[1])
                else:
                    result = builder.invert(("flop", flop[1]))
            elif cell.sequential or not cell.function:
                raise SystemExit(f"net {net} comes from {name}, which has no match in the layout")
            else:
                inputs = {input_pin: signal_of(nets[0]) for input_pin, nets in instance.pins.items()
                          if cell.direction.get(input_pin) != "output" and nets}
                result = remap(builder, instance.cell, cell, pin, inputs)
                rebuilt.append(instance.cell)
        cache[net] = result
        return result

    joins = []
    rebuilt = []
    for key in changed:
        name, pin, bit = key
        net = revised_ends[key]
        signal = signal_of(net)
        if name in new_flops:
            if pin != "D":
                raise SystemExit(f"new register {name}: pin {pin} is not handled")
            builder.gates[new_flops[name][1]]["inputs"] = [signal]
            clock = revised.instances[name].pins["CLK"][0]
            builder.gates[new_flops[name][1]]["clock"] = clock
            builder.gates[new_flops[name][1]]["register"] = name
        else:
            joins.append((key, signal))

    say("cells of revision B rebuilt: " + ", ".join(f"{base_name(cell)} {rebuilt.count(cell)}" for cell in sorted(set(rebuilt))))
    constant_values = fold(builder)
    # a flop that reads a constant, or an end that became one, is outside what a metal change of this kind does
    for key, signal in joins:
        if signal[0] == "const":
            raise SystemExit(f"end {key} becomes a constant")

    # signals that are nets of the layout: the instance that drives each candidate
    def net_place(net):
        driver = layout.driver.get(net)
        if driver and driver[0] in places:
            return places[driver[0]][:2]
        return None

    # spares
    spares = defaultdict(list)
    for name, (x, y, master) in places.items():
        found = re.match(r"spare_c(\d+)_([a-z0-9]+)_(\d+)$", name)
        if found and found.group(2) in SPARE_TYPES:
            spares[found.group(2)].append((name, (x, y)))
    used_gates = [index for index, gate in enumerate(builder.gates) if index not in constant_values]

    # only gates that reach an end or a new flop are kept
    live = set()
    stack = [signal[1] for _, signal in joins if signal[0] in ("gate", "flop")]
    stack += [flop[1] for flop in new_flops.values()]
    while stack:
        index = stack.pop()
        if index in live:
            continue
        live.add(index)
        for signal in builder.gates[index]["inputs"]:
            if signal[0] in ("gate", "flop"):
                stack.append(signal[1])
    used_gates = [index for index in used_gates if index in live]

    need = defaultdict(int)
    for index in used_gates:
        need[builder.gates[index]["type"]] += 1
    say("spare cells needed: " + ", ".join(f"{kind} {count}" for kind, count in sorted(need.items())))
    for kind, count in need.items():
        if len(spares[kind]) < count:
            raise SystemExit(f"{count} spare {kind} needed, {len(spares[kind])} in the layout")

    # anchors: the layout cells that each gate joins
    anchors = defaultdict(list)
    for index in used_gates:
        for signal in builder.gates[index]["inputs"]:
            if signal[0] == "net":
                points = [net_place(net) for net in signal[1]]
                points = [point for point in points if point]
                if points:
                    anchors[index].append(points)
    for key, signal in joins:
        name, pin, bit = key
        place = places.get(name) if name != "port" else None
        if name == "port":
            driver = layout.driver.get(pin)
            place = places.get(driver[0]) if driver else None
        if place and signal[0] in ("gate", "flop"):
            anchors[signal[1]].append([place[:2]])

    # positions: each gate at the mean of what it joins, repeated so that chains of spares settle between them
    fanout = defaultdict(list)
    for index in used_gates:
        for signal in builder.gates[index]["inputs"]:
            if signal[0] in ("gate", "flop"):
                fanout[signal[1]].append(index)
    all_points = [point for index in anchors for points in anchors[index] for point in points]
    centre = (sum(point[0] for point in all_points) / len(all_points), sum(point[1] for point in all_points) / len(all_points))
    position = {index: centre for index in used_gates}
    for _ in range(50):
        for index in used_gates:
            points = []
            for candidates in anchors[index]:
                points.append(min(candidates, key=lambda point: distance(point, position[index])))
            for signal in builder.gates[index]["inputs"]:
                if signal[0] in ("gate", "flop") and signal[1] in position:
                    points.append(position[signal[1]])
            for other in fanout[index]:
                points.append(position[other])
            if points:
                position[index] = (sum(point[0] for point in points) / len(points),
                                   sum(point[1] for point in points) / len(points))

    # nearest free spare of each gate's type, gates with most anchors first
    taken = set()
    assigned = {}
    for index in sorted(used_gates, key=lambda index: -len(anchors[index])):
        kind = builder.gates[index]["type"]
        free = [spare for spare in spares[kind] if spare[0] not in taken]
        spare = min(free, key=lambda spare: distance(spare[1], position[index]))
        taken.add(spare[0])
        assigned[index] = spare

    # a layout net among the candidates of equal value, nearest to the spare that reads it
    def pick(candidates, point):
        def key(net):
            place = net_place(net)
            return distance(place, point) if place else math.inf
        return min(candidates, key=key)

    # the same, among nets whose driver keeps the setup margin with the new pin and its wire; where none within
    # reach of the nearest does, the one that loses least. The room is None for a source that is not placed.
    def timed_choice(candidates, point, load):
        nearest = pick(candidates, point)
        if net_place(nearest) is None:
            return nearest, None
        reach = distance(net_place(nearest), point) + arguments.reach
        near = [(distance(net_place(net), point), net) for net in candidates if net_place(net)]
        near = sorted((length, net) for length, net in near if length <= reach)
        rooms = {net: net_slack.room(net, cells, load, length) for length, net in near}
        fitting = [(length, net) for length, net in near if rooms[net] >= 0]
        net = fitting[0][1] if fitting else max(near, key=lambda item: (rooms[item[1]], -item[0]))[1]
        return net, rooms[net]

    def pick_timed(candidates, point, load):
        net, room = timed_choice(candidates, point, load)
        nearest = pick(candidates, point)
        if net != nearest:
            length = distance(net_place(nearest), point)
            say(f"source {net} for {nearest}: {distance(net_place(net), point):.2f} um against {length:.2f}, "
                f"room {room:.1f} ps against {net_slack.room(nearest, cells, load, length):.1f}")
        return net

    def pin_load(instance, pin):
        return cells[layout.instances[instance].cell].capacitance[pin]

    say(f"source nets weighed by the start's setup slack under {net_slack.constraints}, margin {net_slack.margin:g} ps,"
        f" reach {arguments.reach:g} um")

    def net_inputs(index):
        gate = builder.gates[index]
        pins = ["D"] if gate["type"] == "sdfh" else SPARE_PINS[gate["type"]][0]
        return [(pin, signal) for pin, signal in zip(pins, gate["inputs"]) if signal[0] == "net"]

    def worst_room(index, spare):
        rooms = []
        for pin, signal in net_inputs(index):
            net, room = timed_choice(signal[1], spare[1], pin_load(spare[0], pin))
            if room is not None:
                rooms.append((room, net))
        return min(rooms) if rooms else (math.inf, None)

    # a gate that no source can feed from its spare within the margin moves to the free spare of its type nearest
    # the worst source's driver, if every net that it reads keeps the margin there. Its own new wires grow, on
    # paths that only the timing after the ECO checks.
    for index in sorted(assigned):
        room, net = worst_room(index, assigned[index])
        free = [spare for spare in spares[builder.gates[index]["type"]] if spare[0] not in taken]
        if room >= 0 or not free:
            continue
        spare = min(free, key=lambda spare: (distance(spare[1], net_place(net)), spare[0]))
        moved, _ = worst_room(index, spare)
        if moved >= 0:
            say(f"reader of {net}: {assigned[index][0]} to {spare[0]}, room {room:.1f} to {moved:.1f} ps")
            taken.discard(assigned[index][0])
            taken.add(spare[0])
            assigned[index] = spare

    new_net = {index: f"eco_{assigned[index][0]}" for index in used_gates}
    tie_nets = {}
    for index in used_gates:
        spare_name, point = assigned[index]
        instance = layout.instances.get(spare_name)
        if instance is None:
            raise SystemExit(f"spare {spare_name} is in the DEF but not in the netlist")
        gate = builder.gates[index]
        kind = gate["type"]
        if kind == "sdfh":
            pins = [("D", gate["inputs"][0])]
        else:
            pins = list(zip(SPARE_PINS[kind][0], gate["inputs"]))
        for pin, signal in pins:
            if signal[0] == "net":
                net = pick_timed(signal[1], point, pin_load(spare_name, pin))
            else:
                net = new_net[signal[1]]
            edits.append(("disconnect", spare_name, pin, None))
            edits.append(("connect", spare_name, pin, net))
            gate.setdefault("nets", {})[pin] = net
        if kind == "sdfh":
            # the clock: the leaf net of the same clock that is nearest, from a register that revision B clocks alike;
            # a leaf has no data slack to weigh
            clock = gate["clock"]
            peers = [name for name, instance in revised.instances.items()
                     if cells[instance.cell].sequential and instance.pins.get("CLK", [None])[0] == clock
                     and name in layout.instances and name not in new_flops]
            leaf_nets = {layout.instances[name].pins["CLK"][0] for name in peers}
            net = pick(sorted(leaf_nets), point)
            edits.append(("disconnect", spare_name, "CLK", None))
            edits.append(("connect", spare_name, "CLK", net))
            gate.setdefault("nets", {})["CLK"] = net
            output = "QN"
        else:
            output = SPARE_PINS[kind][1]
        if instance.pins.get(output):
            raise SystemExit(f"spare {spare_name} already drives {instance.pins[output][0]}")
        edits.append(("create", None, None, new_net[index]))
        edits.append(("connect", spare_name, output, new_net[index]))

    # ends: the input of the buffers in front of a port or register pin keeps its buffering
    for key, signal in joins:
        name, pin, bit = key
        if name == "port":
            net = pin
            target = None
            while True:
                driver = layout.driver.get(net)
                if driver is None:
                    break
                instance = layout.instances[driver[0]]
                if base_name(instance.cell) not in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                    break
                target = (instance.name, "A")
                net = instance.pins["A"][0]
                if len(layout.loads.get(net, [])) != 1:
                    break
            if target is None:
                raise SystemExit(f"port {pin} has no buffer to reconnect")
        else:
            net = layout_ends[key]
            target = (name, pin)
        if signal[0] == "net":
            source = pick_timed(signal[1], places.get(target[0], (0, 0))[:2], pin_load(*target))
        else:
            source = new_net[signal[1]]
        edits.append(("disconnect", target[0], target[1], None))
        edits.append(("connect", target[0], target[1], source))
        say(f"end {pin if name == 'port' else name + '/' + pin}: {target[0]}/{target[1]} from {net} to {source}")

    # order: nets first, then every disconnect ahead of the connects
    ordered = [edit for edit in edits if edit[0] == "create"]
    ordered += [edit for edit in edits if edit[0] == "disconnect"]
    ordered += [edit for edit in edits if edit[0] == "connect"]
    with open(arguments.edits, "w") as out:
        for kind, instance, pin, net in ordered:
            if kind == "create":
                out.write(f"create_net {net}\n")
            elif kind == "disconnect":
                out.write(f"disconnect {instance} {pin}\n")
            else:
                out.write(f"connect {instance} {pin} {net}\n")

    say("")
    say("spare | type | place (um) | joins | distance (um)")
    for index in sorted(used_gates, key=lambda index: assigned[index][0]):
        spare_name, point = assigned[index]
        gate = builder.gates[index]
        joined = []
        for pin, net in gate.get("nets", {}).items():
            if net.startswith("eco_"):
                continue
            place = net_place(net)
            if place:
                joined.append((distance(place, point), layout.driver[net][0]))
        for key, signal in joins:
            if signal == ("gate", index) or signal == ("flop", index):
                name = key[0] if key[0] != "port" else layout.driver.get(key[1], ("?",))[0]
                place = places.get(name)
                if place:
                    joined.append((distance(place[:2], point), name))
        if not joined:
            # a spare between spares: the nearest spare it connects to
            neighbours = [signal[1] for signal in gate["inputs"] if signal[0] in ("gate", "flop")] + fanout[index]
            joined = [(distance(assigned[other][1], point), assigned[other][0]) for other in neighbours if other in assigned]
        nearest = min(joined)
        say(f"{spare_name} | {gate['type']} | {point[0]:.2f} {point[1]:.2f} | {nearest[1]} | {nearest[0]:.2f}")
    with open(arguments.report, "w") as out:
        out.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
