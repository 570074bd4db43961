#!/usr/bin/env python3

import argparse
import glob
import math
import os
import re
import sys
import tempfile
from collections import Counter, defaultdict

UNITS = ["u_fe", "u_eq", "u_ds", "u_pl", "u_of", "u_rf", "u_mbist", "u_crt"]
CORE = "u_core"
UNIT_ORDER = UNITS + ["core glue", "pad ring", "top"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

MACROS = [
    ("tap bank 0", "u_core/u_eq/gen_bank[0].u_bank.u_macro"),
    ("tap bank 1", "u_core/u_eq/gen_bank[1].u_bank.u_macro"),
    ("tap bank 2", "u_core/u_eq/gen_bank[2].u_bank.u_macro"),
    ("tap bank 3", "u_core/u_eq/gen_bank[3].u_bank.u_macro"),
    ("input chip buffer A", "u_core/u_pl/u_chip_buffer_a.u_macro"),
    ("input chip buffer B", "u_core/u_pl/u_chip_buffer_b.u_macro"),
    ("despreading buffer 0", "u_core/u_ds/u_buffer_0.u_macro"),
    ("despreading buffer 1", "u_core/u_ds/u_buffer_1.u_macro"),
    ("symbol buffer", "u_core/u_of/u_symbol_buffer.u_macro"),
]

CLASSES = [
    "pads",
    "clock gates",
    "clock tree buffers",
    "clock balance and delay buffers",
    "other buffers on clock nets",
    "clock muxes",
    "flop clock pins behind a gate",
    "flop clock pins with no gate",
    "flow buffers",
    "hold buffers",
    "other logic",
    "physical cells",
]
CLOCK_BUFFER_CLASSES = CLASSES[2:5]

TREE_NAMES = re.compile(r"^clock_(tree|near|trunk|feed)_")
BALANCE_NAMES = re.compile(r"^clock_(delay|balance)_")
CLOCK_NAMES = re.compile(r"^clock_")
FLOW_BUFFER_NAMES = re.compile(
    r"^(fanout|fanout_tree_|wire|rebuffer|split|max_cap|max_length|load_slew|input|output|eco|slew_buffer_|"
    r"drive_buffer_)\d")
HOLD_NAMES = re.compile(r"^hold\d")
PAD_CELLS = re.compile(r"^sg13g2_IOPad")
GATE_CELLS = re.compile(r"^sg13g2_slgcp_")
HOLD_CELLS = re.compile(r"^sg13g2_dlygate")
PHYSICAL_CELLS = re.compile(r"bondpad|fill|filler|corner|decap|antenna", re.IGNORECASE)
MUX_CELLS = re.compile(r"mux", re.IGNORECASE)
SELECT_PINS = re.compile(r"^S\d*$")


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<skip>\s+|\\|/\*.*?\*/)
  | (?P<group>[\w.]+)\s*\((?P<group_args>[^(){};]*)\)\s*\{
  | (?P<close>\})
  | (?P<simple>[\w.]+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n{}"]*?)\s*(?:;|(?=\n)|(?=\}))
  | (?P<complex>[\w.]+)\s*\((?:[^()"]|"(?:[^"\\]|\\.)*")*\)\s*;?
""", re.VERBOSE | re.DOTALL)


def read_liberty(path, cells):
    text = read_text(path)
    stack = []
    types = {}
    current_type = None
    cell = None
    pin = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse liberty text {text[position:position + 40]!r}")
        position = match.end()
        if match.group("group"):
            group = match.group("group")
            argument = match.group("group_args").strip().strip('"').strip()
            stack.append((group, argument))
            if group == "type" and cell is None:
                current_type = types.setdefault(argument, {})
            elif group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "kind": "logic"}
                cells[argument] = cell
            elif cell is not None and group in ("pin", "bus") and "test_cell" not in [name for name, _ in stack]:
                parent = stack[-2][0]
                if parent == "bus":
                    continue
                pin = {"direction": None, "clock": False, "function": None, "width": None}
                cell["pins"][argument] = pin
            elif cell is not None and group in ("ff", "latch") and stack[-2][0] == "cell":
                if cell["kind"] != "gate":
                    cell["kind"] = "flop" if group == "ff" else "latch"
            continue
        if match.group("close"):
            if not stack:
                line = text.count("\n", 0, position) + 1
                fail(f"{path}:{line}: unbalanced closing brace")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
            elif group in ("pin", "bus") and (not stack or stack[-1][0] != "bus"):
                pin = None
            elif group == "type":
                current_type = None
            continue
        if not match.group("simple"):
            continue
        name = match.group("simple")
        value = match.group("value").strip().strip('"').strip()
        if current_type is not None and stack and stack[-1][0] == "type":
            current_type[name] = value
            continue
        if cell is None:
            continue
        if name == "clock_gating_integrated_cell" and stack[-1][0] == "cell":
            cell["kind"] = "gate"
        if pin is None or stack[-1][0] not in ("pin", "bus"):
            continue
        if name == "direction":
            pin["direction"] = value
        elif name == "clock":
            pin["clock"] = value.lower() == "true"
        elif name == "function":
            pin["function"] = value
        elif name == "bus_type":
            if value not in types:
                fail(f"{path}: bus type {value} is not defined before its use")
            low = int(types[value].get("bit_to", 0))
            high = int(types[value].get("bit_from", 0))
            pin["width"] = (high, low)
    if stack:
        fail(f"{path}: {len(stack)} groups are not closed at the end of the file")


def finish_cell(name, cell):
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    cell["inputs"] = inputs
    cell["outputs"] = outputs
    cell["clock_pins"] = [pin for pin in inputs if cell["pins"][pin]["clock"]]
    if cell["kind"] != "logic" or len(inputs) != 1 or len(outputs) != 1:
        return
    function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        cell["kind"] = "buffer"
    elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'", f"!({inputs[0]})"):
        cell["kind"] = "inverter"


# The SRAM views come from the kit, as in the flow, because the platform lacks two of the masters.
def default_liberties():
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        fail("FLOW_HOME and PDK_ROOT must be set when no --liberty is given")
    folder = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lib")
    paths = [os.path.join(folder, "sg13g2_stdcell_typ_1p20V_25C.lib"),
             os.path.join(folder, "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    srams = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    paths += sorted(glob.glob(os.path.join(srams, "RM_IHPSG13_*_typ_1p20V_25C.lib")))
    return paths


# netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor")


def netlist_tokens(text, path):
    position = 0
    length = len(text)
    match_at = NETLIST_TOKEN.match
    while position < length:
        match = match_at(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse netlist text {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "escaped":
            yield "name", match.group(kind), position
        else:
            yield kind, match.group(kind), position


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = netlist_tokens(text, path)
        self.kind, self.value, self.position = next(self.tokens, (None, None, len(text)))

    def advance(self):
        value = self.value
        self.kind, self.value, self.position = next(self.tokens, (None, None, len(self.text)))
        return value

    def error(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        fail(f"{self.path}:{line}: {message}, found {self.value!r}")

    def expect(self, value):
        if self.value != value or self.kind not in ("punct", "name"):
            self.error(f"expected {value!r}")
        self.advance()

    def take_name(self):
        if self.kind != "name":
            self.error("expected a name")
        return self.advance()

    def take_number(self):
        if self.kind != "number":
            self.error("expected a number")
        return int(self.advance())

    def range_of(self):
        self.expect("[")
        high = self.take_number()
        self.expect(":")
        low = self.take_number()
        self.expect("]")
        return high, low

    def expression(self):
        if self.value == "{":
            self.advance()
            if self.kind == "number":
                count = self.take_number()
                self.expect("{")
                inner = self.expression_list("}")
                self.expect("}")
                return inner * count
            items = self.expression_list("}")
            self.expect("}")
            return items
        if self.kind == "based":
            return [("constant", bit) for bit in constant_bits(self.advance(), self)]
        if self.kind == "number":
            return [("constant", bit) for bit in format(self.take_number(), "032b")]
        name = self.take_name()
        if self.value != "[":
            return [("whole", name)]
        self.advance()
        high = self.take_number()
        if self.value == ":":
            self.advance()
            low = self.take_number()
            self.expect("]")
            return [("slice", name, high, low)]
        self.expect("]")
        return [("bit", name, high)]

    def expression_list(self, closing):
        items = []
        while True:
            items += self.expression()
            if self.value == ",":
                self.advance()
                continue
            if self.value != closing:
                self.error(f"expected ',' or {closing!r}")
            return items

    def modules(self):
        modules = {}
        while self.kind is not None:
            if self.value != "module":
                self.error("expected 'module'")
            self.advance()
            name = self.take_name()
            if name in modules:
                self.error(f"module {name} is defined twice")
            modules[name] = self.module_body()
        return modules

    def module_body(self):
        module = {"ports": [], "ranges": {}, "directions": {}, "instances": [], "assigns": []}
        if self.value == "(":
            self.advance()
            while self.value != ")":
                if self.value in ("input", "output", "inout"):
                    direction = self.advance()
                    if self.value == "wire":
                        self.advance()
                    bits = self.range_of() if self.value == "[" else None
                    name = self.take_name()
                    module["directions"][name] = direction
                    module["ranges"][name] = bits
                else:
                    name = self.take_name()
                module["ports"].append(name)
                if self.value == ",":
                    self.advance()
                elif self.value != ")":
                    self.error("expected ',' or ')' in the port list")
            self.advance()
        self.expect(";")
        while self.value != "endmodule":
            if self.kind is None:
                self.error("end of file inside a module")
            if self.value in DECLARATIONS:
                self.declaration(module)
            elif self.value == "assign":
                self.advance()
                while True:
                    left = self.expression()
                    self.expect("=")
                    right = self.expression()
                    module["assigns"].append((left, right))
                    if self.value != ",":
                        break
                    self.advance()
                self.expect(";")
            elif self.kind == "name":
                self.instance(module)
            else:
                self.error("expected a declaration, assign or instance")
        self.advance()
        return module

    def declaration(self, module):
        direction = self.advance()
        if self.value in ("wire", "signed"):
            self.advance()
        bits = self.range_of() if self.value == "[" else None
        while True:
            name = self.take_name()
            if direction in ("input", "output", "inout"):
                module["directions"][name] = direction
            if bits is not None or name not in module["ranges"]:
                module["ranges"][name] = bits
            if self.value != ",":
                break
            self.advance()
        self.expect(";")

    def instance(self, module):
        cell = self.take_name()
        if self.value == "#":
            self.error("parameterized instances are not read")
        while True:
            name = self.take_name()
            if self.value == "[":
                self.error("instance arrays are not read")
            self.expect("(")
            named = {}
            positional = []
            while self.value != ")":
                if self.value == ".":
                    self.advance()
                    pin = self.take_name()
                    self.expect("(")
                    named[pin] = [] if self.value == ")" else self.expression()
                    self.expect(")")
                else:
                    positional.append(self.expression())
                if self.value == ",":
                    self.advance()
                elif self.value != ")":
                    self.error("expected ',' or ')' in a connection list")
            self.advance()
            if named and positional:
                self.error(f"instance {name} mixes named and positional connections")
            module["instances"].append((cell, name, named, positional))
            if self.value != ",":
                break
            self.advance()
        self.expect(";")


def constant_bits(text, parser):
    match = re.match(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = ""
    per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        if not digits.isdigit():
            parser.error(f"cannot read the constant {text}")
        bits = format(int(digits), "b")
    else:
        for digit in digits:
            if digit in "xz?":
                bits += digit[0] * per_digit[base]
            else:
                bits += format(int(digit, 16), "b").zfill(per_digit[base])
    bits = bits[-width:].rjust(width, bits[0] if bits and bits[0] in "xz" else "0")
    return list(bits)


class Netlist:
    def __init__(self):
        self.parent = []
        self.instances = {}
        self.input_ports = {}

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first


def bit_keys(module, item, path):
    kind = item[0]
    if kind == "constant":
        return [None]
    name = item[1]
    bits = module["ranges"].get(name)
    if kind == "whole":
        if bits is None:
            return [name]
        step = -1 if bits[0] >= bits[1] else 1
        return [(name, index) for index in range(bits[0], bits[1] + step, step)]
    if bits is None:
        fail(f"{path}: {name} is selected by index but is not declared as a bus")
    if kind == "bit":
        return [(name, item[2])]
    step = -1 if item[2] >= item[3] else 1
    return [(name, index) for index in range(item[2], item[3] + step, step)]


def port_keys(module, name):
    return bit_keys(module, ("whole", name), name)


def elaborate(modules, module_name, prefix, binding, netlist, cells, path):
    module = modules[module_name]
    local = dict(binding)

    def net_of(key):
        if key is None:
            return None
        if key not in local:
            local[key] = netlist.new_net()
        return local[key]

    def nets_of(items):
        keys = []
        for item in items:
            keys += bit_keys(module, item, path)
        return [net_of(key) for key in keys]

    for left, right in module["assigns"]:
        left_nets = nets_of(left)
        right_nets = nets_of(right)
        if len(left_nets) != len(right_nets):
            fail(f"{path}: an assign in {module_name} joins {len(left_nets)} bits to {len(right_nets)}")
        for first, second in zip(left_nets, right_nets):
            if first is not None and second is not None:
                netlist.join(first, second)

    for cell_name, instance_name, named, positional in module["instances"]:
        full_name = prefix + instance_name
        if cell_name in modules:
            child = modules[cell_name]
            if positional:
                if len(positional) > len(child["ports"]):
                    fail(f"{path}: {full_name} has more connections than {cell_name} has ports")
                named = dict(zip(child["ports"], positional))
            child_binding = {}
            for port, items in named.items():
                if port not in child["ports"]:
                    fail(f"{path}: {full_name} connects {port}, which {cell_name} lacks")
                keys = port_keys(child, port)
                nets = nets_of(items)
                if items and len(nets) != len(keys):
                    fail(f"{path}: {full_name}.{port} is {len(keys)} bits wide but gets {len(nets)}")
                for key, net in zip(keys, nets):
                    if net is not None:
                        child_binding[key] = net
            elaborate(modules, cell_name, full_name + "/", child_binding, netlist, cells, path)
            continue

        if full_name in netlist.instances:
            fail(f"{path}: instance {full_name} appears twice")
        cell = cells.get(cell_name)
        pins = []
        if cell is None:
            if not PHYSICAL_CELLS.search(cell_name):
                fail(f"no liberty cell {cell_name} for instance {full_name}")
            netlist.instances[full_name] = (cell_name, pins)
            continue
        if positional:
            fail(f"{path}: {full_name} connects a library cell by position")
        for pin, items in named.items():
            data = cell["pins"].get(pin)
            if data is None:
                fail(f"{path}: {full_name} connects {pin}, which {cell_name} lacks in the liberty")
            nets = nets_of(items)
            if data["width"] is None:
                if len(nets) > 1:
                    fail(f"{path}: {full_name}.{pin} is one bit but gets {len(nets)}")
                names = [pin]
            else:
                high, low = data["width"]
                step = -1 if high >= low else 1
                names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                if nets and len(nets) != len(names):
                    fail(f"{path}: {full_name}.{pin} is {len(names)} bits wide but gets {len(nets)}")
            for bit_name, net in zip(names, nets):
                if net is not None:
                    pins.append((bit_name, data["direction"], net))
        netlist.instances[full_name] = (cell_name, pins)

    if not prefix:
        for port in module["ports"]:
            if module["directions"].get(port) == "input":
                for key in port_keys(module, port):
                    netlist.input_ports[net_of(key)] = port


def read_netlist(path, cells):
    parser = Parser(read_text(path), path)
    modules = parser.modules()
    used = set()
    for module in modules.values():
        used.update(cell for cell, _, _, _ in module["instances"] if cell in modules)
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{path}: expected one top module, found {len(tops)} ({', '.join(tops[:5])})")
    netlist = Netlist()
    limit = sys.getrecursionlimit()
    sys.setrecursionlimit(max(limit, 10000))
    elaborate(modules, tops[0], "", {}, netlist, cells, path)
    sys.setrecursionlimit(limit)

    netlist.input_ports = {netlist.find(net): port for net, port in netlist.input_ports.items()}
    netlist.driver = {}
    netlist.loads = defaultdict(list)
    for name, (cell_name, pins) in netlist.instances.items():
        resolved = []
        for pin, direction, net in pins:
            net = netlist.find(net)
            resolved.append((pin, direction, net))
            if direction == "output":
                if net in netlist.driver:
                    other = netlist.driver[net]
                    fail(f"{path}: {name}.{pin} and {other[0]}.{other[1]} drive the same net")
                netlist.driver[net] = (name, pin)
            elif direction in ("input", "inout"):
                netlist.loads[net].append((name, pin))
        netlist.instances[name] = (cell_name, resolved)
    return netlist


# power table

def read_power(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}:1: expected the columns {' '.join(COLUMNS)}, found {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields instead of {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power field is not a number: {' '.join(fields[2:])}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power field is not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total_w {values[3]} is not the sum of its parts {sum(values[:3])}")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# classes

def leaf_name(instance):
    return instance.rsplit("/", 1)[-1]


def unit_of_name(instance, cell_name):
    parts = instance.split("/")
    if len(parts) >= 3 and parts[0] == CORE and parts[1] in UNITS:
        return parts[1]
    if len(parts) == 1:
        if PAD_CELLS.match(cell_name) or re.match(r"^(sg13g2_Corner|sg13g2_Filler|bondpad)", cell_name):
            return "pad ring"
        return None
    if len(parts) == 2 and parts[0] == CORE:
        return None
    if parts[0] == CORE:
        return "core glue"
    fail(f"instance {instance} is in no unit of {CORE}")


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.gate_root = {}

    def cell_of(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def input_net(self, instance, pin_name):
        for pin, direction, net in self.netlist.instances[instance][1]:
            if pin == pin_name:
                return net
        return None

    def output_nets(self, instance):
        return [net for pin, direction, net in self.netlist.instances[instance][1] if direction == "output"]

    # walk back through buffers and inverters to what sets the clock
    def root_of(self, net):
        seen = []
        while net is not None and net not in self.gate_root:
            seen.append(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                result = ("port", self.netlist.input_ports.get(net, "undriven net"))
                break
            instance, pin = driver
            cell = self.cell_of(instance)
            if cell["kind"] in ("buffer", "inverter"):
                net = self.input_net(instance, cell["inputs"][0])
                if net is None:
                    result = ("unconnected buffer", instance)
                    break
                continue
            cell_name = self.netlist.instances[instance][0]
            if cell["kind"] == "gate":
                result = ("gate", instance)
            elif PAD_CELLS.match(cell_name):
                result = ("pad", instance)
            elif MUX_CELLS.search(cell_name):
                result = ("mux", instance)
            elif cell["kind"] in ("flop", "latch"):
                result = ("divider", instance)
            else:
                result = ("logic", instance)
            break
        else:
            result = self.gate_root[net] if net is not None else ("unconnected", None)
        for visited in seen:
            self.gate_root[visited] = result
        return result

    # every cell that carries a clock from a root to a clock pin
    def clock_network(self, clock_nets):
        members = set()
        muxes = set()
        other_roots = Counter()
        stack = list(clock_nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                continue
            instance, pin = driver
            cell = self.cell_of(instance)
            cell_name = self.netlist.instances[instance][0]
            if cell["kind"] in ("buffer", "inverter"):
                members.add(instance)
                stack.append(self.input_net(instance, cell["inputs"][0]))
            elif cell["kind"] == "gate":
                stack += [self.input_net(instance, name) for name in cell["clock_pins"]]
            elif MUX_CELLS.search(cell_name) and cell["kind"] == "logic":
                muxes.add(instance)
                stack += [self.input_net(instance, name) for name in cell["inputs"] if not SELECT_PINS.match(name)]
            elif not PAD_CELLS.match(cell_name):
                other_roots[(cell["kind"], cell_name)] += 1
        return members, muxes, other_roots


def classify(netlist, cells):
    macro_names = {instance: label for label, instance in MACROS}
    tracer = Tracer(netlist, cells)

    clock_pin_nets = []
    sequential = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, direction, net in pins:
            if direction == "input" and cell["pins"].get(pin.split("[")[0], {}).get("clock"):
                clock_pin_nets.append(net)
                if cell["kind"] in ("flop", "latch"):
                    sequential.setdefault(instance, []).append(net)

    network, muxes, other_roots = tracer.clock_network(clock_pin_nets)

    classes = {}
    details = {"roots": Counter(), "flops": Counter(), "disagreements": [], "mixed": 0,
               "fallback": Counter(), "other_roots": other_roots}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        leaf = leaf_name(instance)
        if instance in macro_names:
            classes[instance] = "SRAM " + macro_names[instance]
        elif cell_name.startswith("RM_IHPSG13_"):
            fail(f"macro {instance} is not in the macro list")
        elif PAD_CELLS.match(cell_name):
            classes[instance] = "pads"
        elif cell is None:
            classes[instance] = "physical cells"
        elif PHYSICAL_CELLS.search(cell_name) and not cell["outputs"]:
            classes[instance] = "physical cells"
        elif GATE_CELLS.match(cell_name) or cell["kind"] == "gate":
            if not (GATE_CELLS.match(cell_name) and cell["kind"] == "gate"):
                fail(f"{instance}: {cell_name} is a clock gate by name or by liberty but not both")
            classes[instance] = "clock gates"
        elif cell["kind"] in ("flop", "latch"):
            nets = sequential.get(instance)
            if not nets:
                fail(f"{instance}: {cell_name} has no connected clock pin")
            roots = {tracer.root_of(net) for net in nets}
            gated = [root for root in roots if root[0] == "gate"]
            if gated and len(roots) > 1:
                fail(f"{instance}: clock pins reach both a gate and another root")
            classes[instance] = "flop clock pins behind a gate" if gated else "flop clock pins with no gate"
            details["flops"][(classes[instance], cell["kind"])] += 1
            for root in roots:
                details["roots"][(root[0], root[1] if root[0] != "gate" else "")] += 1
        elif instance in network:
            if TREE_NAMES.match(leaf):
                classes[instance] = "clock tree buffers"
            elif BALANCE_NAMES.match(leaf):
                classes[instance] = "clock balance and delay buffers"
            else:
                classes[instance] = "other buffers on clock nets"
                details["disagreements"].append((instance, cell_name, "on the clock network, named as no clock buffer"))
            loads = [load for net in tracer.output_nets(instance) for load in netlist.loads[net]]
            if not all(is_clock_load(netlist, cells, load) for load in loads):
                details["mixed"] += 1
        elif instance in muxes:
            classes[instance] = "clock muxes"
        elif cell["kind"] in ("buffer", "inverter") and (HOLD_CELLS.match(cell_name) or HOLD_NAMES.match(leaf)):
            if not HOLD_CELLS.match(cell_name) or not HOLD_NAMES.match(leaf):
                details["disagreements"].append((instance, cell_name, "hold buffer by cell or by name only"))
            classes[instance] = "hold buffers"
        elif cell["kind"] in ("buffer", "inverter") and FLOW_BUFFER_NAMES.match(leaf):
            classes[instance] = "flow buffers"
        elif cell["kind"] in ("buffer", "inverter") and CLOCK_NAMES.match(leaf):
            details["disagreements"].append((instance, cell_name, "named as a clock buffer, not on the clock network"))
            classes[instance] = "flow buffers"
        elif HOLD_CELLS.match(cell_name):
            fail(f"{instance}: {cell_name} is a delay cell but not a buffer in the liberty")
        else:
            classes[instance] = "other logic"

    units = {}
    pending = []
    for instance, (cell_name, pins) in netlist.instances.items():
        unit = unit_of_name(instance, cell_name)
        if unit is None and classes[instance] in ("other logic", "physical cells"):
            unit = "core glue" if instance.startswith(CORE + "/") else "top"
        units[instance] = unit
        if unit is None:
            pending.append(instance)
    for instance in pending:
        unit_by_loads(instance, netlist, tracer, classes, units, details["fallback"])
    return classes, units, details


# A cell with no unit in its name takes the unit that most of its loads have. Loads with no unit of
# their own are resolved first, depth first, and antenna diodes do not vote.
def unit_by_loads(start, netlist, tracer, classes, units, fallback):
    stack = [(start, False)]
    on_path = set()
    while stack:
        instance, expanded = stack.pop()
        if units[instance] is not None:
            continue
        loads = [load for net in tracer.output_nets(instance) for load, _ in netlist.loads[net]]
        unresolved = [load for load in loads if units[load] is None and load not in on_path and load != instance]
        if not expanded and unresolved:
            on_path.add(instance)
            stack.append((instance, True))
            stack += [(load, False) for load in unresolved]
            continue
        votes = Counter(units[load] for load in loads
                        if units[load] is not None and classes[load] != "physical cells")
        unit = "top"
        if votes:
            best = max(votes.values())
            unit = next(name for name in UNIT_ORDER if votes.get(name) == best)
        units[instance] = unit
        on_path.discard(instance)
        fallback[(classes[instance], unit)] += 1


def is_clock_load(netlist, cells, load):
    instance, pin = load
    cell_name = netlist.instances[instance][0]
    cell = cells.get(cell_name)
    if cell is None:
        return False
    if cell["kind"] in ("buffer", "inverter") or (PHYSICAL_CELLS.search(cell_name) and not cell["outputs"]):
        return True
    if MUX_CELLS.search(cell_name) and cell["kind"] == "logic":
        return not SELECT_PINS.match(pin)
    return cell["pins"].get(pin.split("[")[0], {}).get("clock", False)


# report

def milliwatts(value):
    return value * 1e3


def shown(value):
    return f"{milliwatts(value):.3f}".replace("-0.000", "0.000")


def breakdown(power_path, netlist_path, liberty_paths):
    for path in [power_path, netlist_path] + liberty_paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    cells = {}
    for path in liberty_paths:
        read_liberty(path, cells)
    if not cells:
        fail("no cells read from the liberty files")
    for name, cell in cells.items():
        finish_cell(name, cell)

    rows = read_power(power_path)
    netlist = read_netlist(netlist_path, cells)
    # a written netlist leaves out filler cells, which have no pins
    missing = Counter()
    for instance, (cell_name, _) in rows.items():
        if instance in netlist.instances:
            if netlist.instances[instance][0] != cell_name:
                fail(f"{instance} is {cell_name} in {power_path} but {netlist.instances[instance][0]} in the netlist")
            continue
        cell = cells.get(cell_name)
        if not PHYSICAL_CELLS.search(cell_name) or (cell is not None and cell["pins"]):
            fail(f"instance {instance} of {power_path} is not in {netlist_path}")
        missing[cell_name] += 1
    absent = Counter(netlist.instances[instance][0] for instance in netlist.instances if instance not in rows)
    unpowered = [instance for instance in netlist.instances
                 if instance not in rows and not PHYSICAL_CELLS.search(netlist.instances[instance][0])]
    if unpowered:
        fail(f"{len(unpowered)} netlist instances have no row in {power_path}, first {unpowered[0]}")

    classes, units, details = classify(netlist, cells)
    for instance, (cell_name, _) in rows.items():
        if instance not in classes:
            classes[instance] = "physical cells"
            units[instance] = "top"
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(float)
    for instance, (cell_name, values) in rows.items():
        entry = by_class[classes[instance]]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
        column = "SRAM macros" if classes[instance].startswith("SRAM ") else classes[instance]
        by_unit[(column, units[instance])] += values[3]

    expected = math.fsum(values[3] for _, values in rows.values())
    check_totals(by_class, by_unit, expected)
    return {"by_class": by_class, "by_unit": by_unit, "expected": expected, "details": details,
            "absent": absent, "missing": missing, "rows": len(rows), "instances": len(netlist.instances)}


def check_totals(by_class, by_unit, expected):
    class_total = math.fsum(entry[4] for entry in by_class.values())
    unit_total = math.fsum(by_unit.values())
    for label, total in (("class table", class_total), ("unit table", unit_total)):
        if abs(milliwatts(total - expected)) > 0.001:
            fail(f"the {label} sums to {milliwatts(total):.4f} mW, the power table to {milliwatts(expected):.4f} mW")


def class_order(by_class):
    order = ["SRAM " + label for label, _ in MACROS] + CLASSES
    return [name for name in order if name in by_class] + sorted(set(by_class) - set(order))


def rst_table(header, body, title):
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        return "  ".join(cells).rstrip()

    lines = [title, "-" * len(title), "", rule, line(header), rule] + [line(row) for row in body] + [rule, ""]
    return "\n".join(lines)


def tsv_table(header, body, title):
    lines = [f"# {title}", "\t".join(header)] + ["\t".join(str(value) for value in row) for row in body]
    return "\n".join(lines) + "\n"


def report(result, power_path, netlist_path, output_format):
    by_class = result["by_class"]
    by_unit = result["by_unit"]
    details = result["details"]
    table = rst_table if output_format == "rst" else tsv_table
    total = result["expected"]

    header = ["class", "count", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    body = []
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for name in class_order(by_class):
        entry = by_class[name]
        body.append([name, entry[0]] + [shown(value) for value in entry[1:]]
                    + [f"{100 * entry[4] / total:.1f}" if total else "0.0"])
        sums = [first + second for first, second in zip(sums, entry)]
    body.append(["total", sums[0]] + [shown(value) for value in sums[1:]] + ["100.0"])
    parts = [table(header, body, "Power by class")]

    columns = ["SRAM macros"] + [name for name in CLASSES]
    units = [unit for unit in UNIT_ORDER if any(key[1] == unit for key in by_unit)]
    header = ["class"] + units + ["total"]
    body = []
    for column in columns:
        values = [by_unit.get((column, unit), 0.0) for unit in units]
        if any((column, unit) in by_unit for unit in units):
            body.append([column] + [shown(value) for value in values] + [shown(math.fsum(values))])
    unit_sums = [math.fsum(by_unit.get((column, unit), 0.0) for column in columns) for unit in units]
    body.append(["total"] + [shown(value) for value in unit_sums] + [shown(math.fsum(unit_sums))])
    parts.append(table(header, body, "Total power by class and unit, mW"))

    flops = details["flops"]
    header = ["clock item", "count"]
    body = [["flops behind a gate", flops[("flop clock pins behind a gate", "flop")]],
            ["latches behind a gate", flops[("flop clock pins behind a gate", "latch")]],
            ["flops with no gate", flops[("flop clock pins with no gate", "flop")]],
            ["latches with no gate", flops[("flop clock pins with no gate", "latch")]],
            ["clock gates", by_class["clock gates"][0]]]
    body += [[name, by_class[name][0]] for name in CLOCK_BUFFER_CLASSES + ["clock muxes"]]
    body += [["clock buffers that also drive data pins", details["mixed"]]]
    parts.append(table(header, body, "Clock network counts"))

    header = ["clock root", "clock pins"]
    body = [[f"{kind} {name}".strip(), count] for (kind, name), count in sorted(details["roots"].items())
            if kind != "gate"]
    body.append(["clock gate (any)", details["roots"].get(("gate", ""), 0)])
    body.append(["total", sum(row[1] for row in body)])
    parts.append(table(header, body, "Clock roots of flop and latch clock pins"))

    header = ["class", "unit", "count"]
    body = []
    for name in CLASSES:
        for unit in UNIT_ORDER:
            if (name, unit) in details["fallback"]:
                body.append([name, unit, details["fallback"][(name, unit)]])
    body.append(["total", "", sum(details["fallback"].values())])
    parts.append(table(header, body, "Units given by the loads of cells with no unit in their name"))

    notes = []
    notes.append(f"power table {power_path}, {result['rows']} instances, "
                 f"sum {milliwatts(total):.3f} mW, equal to both tables within 0.001 mW")
    notes.append(f"netlist {netlist_path}, {result['instances']} leaf instances")
    if result["missing"]:
        listed = ", ".join(f"{name} {count}" for name, count in result["missing"].most_common(8))
        notes.append(f"{sum(result['missing'].values())} filler instances of the power table are not in the netlist "
                     f"and count as physical cells of top ({listed})")
    if result["absent"]:
        listed = ", ".join(f"{name} {count}" for name, count in result["absent"].most_common(8))
        notes.append(f"{sum(result['absent'].values())} netlist instances have no power row ({listed})")
    kinds = Counter(reason for _, _, reason in details["disagreements"])
    for reason, count in sorted(kinds.items()):
        examples = [instance for instance, _, why in details["disagreements"] if why == reason][:4]
        notes.append(f"{count} cells {reason}, such as {', '.join(examples)}")
    names = Counter(re.sub(r"\d+", "N", leaf_name(instance)) for instance, _, why in details["disagreements"]
                    if why.startswith("on the clock network"))
    if names:
        notes.append("names of buffers found on the clock network by tracing alone: "
                     + ", ".join(f"{name} {count}" for name, count in names.most_common(10)))
    for (kind, cell_name), count in sorted(details["other_roots"].items()):
        notes.append(f"{count} clock nets are driven by {kind} cell {cell_name}, which the trace stops at")
    if output_format == "rst":
        parts.append("Notes\n-----\n\n" + "\n".join(f"* {note}" for note in notes) + "\n")
    else:
        parts.append("# notes\n" + "\n".join(notes) + "\n")
    return "\n".join(parts)


# self test

SELFTEST_LIBERTY = """library (selftest) {
  type (bus4) { base_type : array; data_type : bit; bit_width : 4; bit_from : 3; bit_to : 0; downto : true; }
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_inv_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_dfrbpq_1) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) { direction : input; clock : true; }
    pin (GATE) { direction : input; }
    pin (SCE) { direction : input; }
    pin (GCLK) { direction : output; }
  }
  cell (sg13g2_IOPadIn) {
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }
  cell (RM_IHPSG13_1P_64x64_c2_bm_bist) {
    pin (A_CLK) { direction : input; clock : "true"; }
    bus (A_ADDR) { bus_type : bus4; direction : input; }
    bus (A_DOUT) { bus_type : bus4; direction : output; }
  }
}
"""

SELFTEST_NETLIST = r"""module demod_chip (clk, enable, data);
 input clk;
 input enable;
 input [3:0] data;
 wire core_clk;
 wire clock_root;
 wire gated;
 wire \u_core/u_eq/q ;
 wire \u_core/u_eq/n ;
 wire [3:0] dout;
 sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
 sg13g2_buf_1 clock_tree_g0_1 (.A(core_clk), .X(clock_root));
 sg13g2_slgcp_1 \u_core/u_eq/u_gate.u_gate  (.CLK(clock_root), .GATE(enable), .SCE(enable), .GCLK(gated));
 sg13g2_dfrbpq_1 \u_core/u_eq/flop_a  (.CLK(gated), .D(\u_core/u_eq/n ), .RESET_B(enable), .Q(\u_core/u_eq/q ));
 sg13g2_dfrbpq_1 \u_core/u_pl/flop_b  (.CLK(clock_root), .D(\u_core/u_eq/q ), .RESET_B(enable), .Q());
 sg13g2_buf_1 fanout_tree_2 (.A(\u_core/u_eq/q ), .X(\u_core/u_eq/n ));
 sg13g2_nand2_1 \u_core/u_eq/_1_  (.A(\u_core/u_eq/q ), .B(enable), .Y());
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_core/u_eq/gen_bank[0].u_bank.u_macro  (.A_CLK(clock_root),
    .A_ADDR({data[3], data[2], data[1], data[0]}),
    .A_DOUT(dout));
endmodule
"""

SELFTEST_ROWS = [
    ("u_pad_clk", "sg13g2_IOPadIn"),
    ("clock_tree_g0_1", "sg13g2_buf_1"),
    ("u_core/u_eq/u_gate.u_gate", "sg13g2_slgcp_1"),
    ("u_core/u_eq/flop_a", "sg13g2_dfrbpq_1"),
    ("u_core/u_pl/flop_b", "sg13g2_dfrbpq_1"),
    ("fanout_tree_2", "sg13g2_buf_1"),
    ("u_core/u_eq/_1_", "sg13g2_nand2_1"),
    ("u_core/u_eq/gen_bank[0].u_bank.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist"),
]


def selftest():
    with tempfile.TemporaryDirectory(prefix="power_breakdown_") as work:
        selftest_cases(work)
    print("selftest: pass")


def selftest_cases(work):
    liberty = os.path.join(work, "cells.lib")
    netlist = os.path.join(work, "final.v")
    with open(liberty, "w") as handle:
        handle.write(SELFTEST_LIBERTY)
    with open(netlist, "w") as handle:
        handle.write(SELFTEST_NETLIST)

    tables = []

    def table(rows, header=COLUMNS):
        tables.append(rows)
        path = os.path.join(work, f"instances_{len(tables)}.tsv")
        with open(path, "w") as handle:
            handle.write("\t".join(header) + "\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        return path

    def changed_netlist(old, new):
        tables.append(new)
        path = os.path.join(work, f"netlist_{len(tables)}.v")
        with open(path, "w") as handle:
            handle.write(SELFTEST_NETLIST.replace(old, new))
        return path

    good = [(instance, cell, "1e-4", "2e-4", "1e-6", "3.01e-4") for instance, cell in SELFTEST_ROWS]
    filler = [("FILLER_0_1", "sg13g2_fill_2", "0", "0", "0", "0")]
    result = breakdown(table(good + filler), netlist, [liberty])
    expected_classes = {"pads": 1, "clock tree buffers": 1, "clock gates": 1, "flop clock pins behind a gate": 1,
                        "flop clock pins with no gate": 1, "flow buffers": 1, "other logic": 1,
                        "SRAM tap bank 0": 1, "physical cells": 1}
    found = {name: entry[0] for name, entry in result["by_class"].items()}
    if found != expected_classes:
        fail(f"selftest: the good input gave the classes {found}")
    if result["details"]["fallback"] != Counter({("clock tree buffers", "u_eq"): 1, ("flow buffers", "u_eq"): 1}):
        fail(f"selftest: the good input gave the unit fallbacks {dict(result['details']['fallback'])}")
    print("selftest: good input classified as expected")

    dropped = dict(result["by_class"])
    dropped.pop("pads")
    try:
        check_totals(dropped, result["by_unit"], result["expected"])
    except BreakdownError as error:
        print(f"selftest: a class table short of one row fails as it must: {error}")
    else:
        fail("selftest: a class table short of one row was accepted")

    cases = [
        ("unknown instance", table(good + [("u_core/u_eq/ghost", "sg13g2_buf_1", "0", "0", "0", "0")]),
         netlist, "not in"),
        ("malformed number", table([good[0][:2] + ("1e-4x", "0", "0", "1e-4")] + good[1:]), netlist,
         "not a number"),
        ("short row", table([good[0][:5]] + good[1:]), netlist, "fields instead of"),
        ("parts against total", table([good[0][:5] + ("1",)] + good[1:]), netlist, "is not the sum"),
        ("duplicate row", table(good + [good[0]]), netlist, "listed twice"),
        ("netlist instance without a row", table(good[:-1]), netlist, "have no row"),
        ("wrong header", table(good, ["instance", "cell", "power_w"]), netlist, "expected the columns"),
        ("missing file", os.path.join(work, "absent.tsv"), netlist, "is missing"),
        ("unknown cell", table(good), changed_netlist("sg13g2_nand2_1", "sg13g2_nand9_1"), "no liberty cell"),
        ("unknown pin", table(good), changed_netlist(".B(enable)", ".C(enable)"), "lacks in the liberty"),
        ("unparsed statement", table(good), changed_netlist("endmodule", "always @(posedge clk) x <= 1;\nendmodule"),
         "netlist"),
        ("two drivers", table(good), changed_netlist(".Y()", ".Y(core_clk)"), "drive the same net"),
    ]
    failures = 0
    for label, power_path, netlist_path, message in cases:
        try:
            breakdown(power_path, netlist_path, [liberty])
        except BreakdownError as error:
            if message in str(error):
                print(f"selftest: {label} fails as it must: {error}")
                continue
            print(f"selftest: {label} failed with the wrong message: {error}")
        else:
            print(f"selftest: {label} was accepted")
        failures += 1
    if failures:
        fail(f"selftest: {failures} bad inputs were not refused as expected")


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off or estimate table by unit and class.")
    parser.add_argument("tsv", nargs="?", help="per-instance power table")
    parser.add_argument("netlist", nargs="?", help="netlist that the table was computed on")
    parser.add_argument("--liberty", action="append", help="liberty file, repeated for each library")
    parser.add_argument("--format", choices=["rst", "tsv"], default="rst")
    parser.add_argument("--selftest", action="store_true", help="run on built good and bad inputs")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            selftest()
            return
        if not arguments.tsv or not arguments.netlist:
            parser.error("TSV and NETLIST are required")
        liberties = arguments.liberty or default_liberties()
        result = breakdown(arguments.tsv, arguments.netlist, liberties)
        sys.stdout.write(report(result, arguments.tsv, arguments.netlist, arguments.format))
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
