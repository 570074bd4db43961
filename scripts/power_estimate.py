#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/demod_chip_tb.sv"
BENCH_TOP = "demod_chip_tb"
SCOPE = "demod_chip_tb/dut"
PHYSICAL_TYPES = "COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP"
PHYSICAL_NAMES = "fill|decap|welltap|tapcell|antenna|bondpad"
SAIF_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")
GROUPS = ["total", "sequential", "combinational", "clock", "macro", "pad"]
PARTS = ["internal", "switching", "leakage", "total"]


class EstimateError(Exception):
    pass


def fail(message):
    raise EstimateError(message)


def run(command, log_path, timeout, environment=None):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT,
                                    env=environment)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} ran past {timeout} s, log in {log_path}")
    if result.returncode != 0:
        with open(log_path, errors="replace") as log:
            tail = log.readlines()[-15:]
        fail(f"{os.path.basename(command[0])} stopped with exit {result.returncode}, log in {log_path}\n"
             + "".join(tail).rstrip())
    return time.monotonic() - started


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


# netlist of the stage, without supply pins or physical-only cells
def write_netlist(database, work, threads):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"""read_db {{{database}}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    set type [$master getType]
    if {{!$signal || $type in {{{PHYSICAL_TYPES}}} || [string match ENDCAP* $type]
        || [regexp -nocase {{{PHYSICAL_NAMES}}} [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
set removed {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set name [[$inst getMaster] getName]
  if {{$name in $physical}} {{
    dict incr removed $name
  }}
}}
puts "removed: $removed"
write_verilog -remove_cells $physical {{{netlist}}}
""")
    log = os.path.join(work, "write_netlist.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script], log, 900)
    removed = {}
    with open(log) as handle:
        for line in handle:
            if line.startswith("removed: "):
                values = line.split()[1:]
                removed = {values[i]: int(values[i + 1]) for i in range(0, len(values), 2)}
    if not os.path.isfile(netlist):
        fail(f"openroad wrote no netlist, log in {log}")
    return netlist, removed


def netlist_cells(text):
    module = re.search(r"^module demod_chip\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        fail("the netlist has no module demod_chip")
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name[1:] if name.startswith("\\") else name] = master
    if not instances:
        fail("the netlist holds no instances")
    return instances


def bench_ports():
    with open(os.path.join(ROOT, BENCH)) as handle:
        text = handle.read()
    block = re.search(r"^\s*demod_chip\s+dut\s*\((.*?)\);", text, re.M | re.S)
    if not block:
        fail(f"{BENCH} has no instance demod_chip dut")
    return set(re.findall(r"\.(\w+)\s*\(", block.group(1)))


# Inputs that only the netlist has, such as added test ports, become nets held at 0. The activity is
# read at the cell pins and the ports, so the nets between cells, which are the same signals under other
# names, are left out of the trace.
def simulation_netlist(netlist, work):
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"^module demod_chip\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"{netlist} has no module demod_chip")
    connected = bench_ports()
    held = []
    lines = []
    for line in text[header.end():].splitlines(keepends=True):
        declaration = re.match(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if declaration and declaration.group(2) not in connected:
            held.append(declaration.group(2))
            line = f" wire {declaration.group(1) or ''}{declaration.group(2)} = '0;\n"
        lines.append(line)
    wires = [index for index, line in enumerate(lines) if re.match(r"\s*wire\s", line)]
    if wires:
        lines.insert(wires[-1] + 1, "/* verilator tracing_on */\n")
        lines.insert(wires[0], "/* verilator tracing_off */\n")
    start = text[:header.end()]
    if held:
        ports = [name.strip() for name in header.group(1).split(",") if name.strip() not in held]
        start = text[:header.start()] + f"module demod_chip ({', '.join(ports)});"
    path = os.path.join(work, "simulation_netlist.v")
    with open(path, "w") as handle:
        handle.write(start + "".join(lines))
    return path, held


# liberty reading
def liberty_cells(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    root, _ = liberty_group(tokens, 0, path)
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} library groups")
    return {cell["args"][0]: cell for cell in libraries[0]["groups"] if cell["type"] == "cell"}


def liberty_group(tokens, index, path):
    group = {"type": None, "args": [], "attributes": {}, "groups": []}
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return group, index + 1
        if name == ";":
            index += 1
            continue
        follow = tokens[index + 1] if index + 1 < len(tokens) else ""
        if follow == ":":
            group["attributes"][name] = tokens[index + 2].strip('"')
            index += 3
        elif follow == "(":
            close = tokens.index(")", index + 2)
            arguments = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = liberty_group(tokens, index + 1, path)
                child["type"] = name
                child["args"] = arguments
                group["groups"].append(child)
            else:
                group["attributes"].setdefault(name, arguments)
        else:
            fail(f"unparsed Liberty statement in {path}: {name} {follow}")
    return group, index


class NoModel(Exception):
    pass


# liberty function to verilog, with implicit and, postfix negation and constants
class Expression:
    def __init__(self, text, names):
        self.text = text
        self.names = names
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise NoModel(f"unread characters in function {text}")
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise NoModel(f"function {self.text} ends early")
        self.position += 1
        return token

    def verilog(self):
        value = self.disjunction()
        if self.peek() is not None:
            raise NoModel(f"function {self.text} has more after {value}")
        return value

    def disjunction(self):
        value = self.exclusive()
        while self.peek() in ("+", "|"):
            self.take()
            value = f"({value} | {self.exclusive()})"
        return value

    def exclusive(self):
        value = self.conjunction()
        while self.peek() == "^":
            self.take()
            value = f"({value} ^ {self.conjunction()})"
        return value

    def conjunction(self):
        value = self.negation()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'"):
            if self.peek() in ("*", "&"):
                self.take()
            value = f"({value} & {self.negation()})"
        return value

    def negation(self):
        if self.peek() == "!":
            self.take()
            return f"~{self.negation()}"
        value = self.primary()
        while self.peek() == "'":
            self.take()
            value = f"~{value}"
        return value

    def primary(self):
        token = self.take()
        if token == "(":
            value = self.disjunction()
            if self.take() != ")":
                raise NoModel(f"unbalanced function {self.text}")
            return value if value.startswith("(") or not value.startswith("~") else f"({value})"
        if token in ("0", "1"):
            return f"1'b{token}"
        if token not in self.names:
            raise NoModel(f"function {self.text} names {token}, which is no pin or state")
        return token


# The clock gates are latch based: the enable is taken while CLK is low and holds while it is high.
HAND_MODELS = {
    "sg13g2_slgcp_1": ({"CLK", "GATE", "SCE", "GCLK"}, """module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  /* verilator tracing_off */
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
  /* verilator tracing_on */
endmodule
"""),
    "sg13g2_lgcp_1": ({"CLK", "GATE", "GCLK"}, """module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input CLK;
  input GATE;
  output GCLK;
  /* verilator tracing_off */
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
  /* verilator tracing_on */
endmodule
"""),
}


def cell_model(name, cell):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            for pin in group["args"]:
                pins[pin] = group
        elif group["type"] in ("bus", "bundle"):
            raise NoModel("bus pins")
    ports = {pin: group["attributes"].get("direction", "") for pin, group in pins.items()
             if group["attributes"].get("direction") in ("input", "output", "inout")}
    if name in HAND_MODELS:
        expected, text = HAND_MODELS[name]
        if set(ports) != expected:
            raise NoModel(f"its pins {sorted(ports)} differ from the hand model's {sorted(expected)}")
        return text
    if any(group["type"] == "statetable" for group in cell["groups"]):
        raise NoModel("a state table")
    storage = [group for group in cell["groups"] if group["type"] in ("ff", "latch")]
    if len(storage) > 1:
        raise NoModel("more than one ff or latch group")

    lines = [f"module {name} ({', '.join(sorted(ports))});"]
    lines += [f"  {direction} {pin};" for pin, direction in sorted(ports.items())]
    inputs = {pin for pin, direction in ports.items() if direction != "output"}
    names = set(inputs)
    lines.append("  /* verilator tracing_off */")
    if storage:
        group = storage[0]
        if len(group["args"]) != 2:
            raise NoModel(f"{group['type']} group with {len(group['args'])} state names")
        state, inverted = group["args"]
        names |= {state, inverted}
        attributes = group["attributes"]
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        both = (attributes.get("clear_preset_var1"), attributes.get("clear_preset_var2"))
        if clear and preset and both not in (("H", "L"), ("L", "H")):
            raise NoModel(f"clear and preset together give {both}")
        lines.append(f"  reg {state};")
        for wire, text in (("clear", clear), ("preset", preset)):
            if text:
                lines.append(f"  wire {wire} = {Expression(text, inputs).verilog()};")
        if group["type"] == "ff":
            for key in ("clocked_on", "next_state"):
                if key not in attributes:
                    raise NoModel(f"ff group without {key}")
            lines.append(f"  wire clocked = {Expression(attributes['clocked_on'], inputs).verilog()};")
            events = ["posedge clocked"] + [f"posedge {wire}" for wire, text in (("clear", clear), ("preset", preset))
                                            if text]
            lines.append(f"  always @({' or '.join(events)})")
            keyword = "if"
            if clear and preset:
                lines += ["    if (clear && preset)", f"      {state} <= 1'b{1 if both[0] == 'H' else 0};"]
                keyword = "else if"
            for wire, text, value in (("clear", clear, 0), ("preset", preset, 1)):
                if text:
                    lines += [f"    {keyword} ({wire})", f"      {state} <= 1'b{value};"]
                    keyword = "else if"
            next_state = Expression(attributes["next_state"], inputs).verilog()
            if keyword == "if":
                lines.append(f"    {state} <= {next_state};")
            else:
                lines += ["    else", f"      {state} <= {next_state};"]
        else:
            for key in ("enable", "data_in"):
                if key not in attributes:
                    raise NoModel(f"latch group without {key}")
            lines.append(f"  wire enable = {Expression(attributes['enable'], inputs).verilog()};")
            data = Expression(attributes["data_in"], inputs).verilog()
            lines.append("  always_latch")
            keyword = "if"
            if clear and preset:
                lines += ["    if (clear && preset)", f"      {state} = 1'b{1 if both[0] == 'H' else 0};"]
                keyword = "else if"
            for wire, text, value in (("clear", clear, 0), ("preset", preset, 1)):
                if text:
                    lines += [f"    {keyword} ({wire})", f"      {state} = 1'b{value};"]
                    keyword = "else if"
            lines += [f"    {keyword} (enable)", f"      {state} = {data};"]
        lines.append(f"  wire {inverted} = ~{state};")

    for pin, direction in sorted(ports.items()):
        if direction == "input":
            continue
        attributes = pins[pin]["attributes"]
        if "three_state" in attributes:
            raise NoModel(f"three-state pin {pin}")
        if "function" not in attributes:
            raise NoModel(f"no function for pin {pin}")
        lines.append(f"  assign {pin} = {Expression(attributes['function'], names).verilog()};")
    lines += ["  /* verilator tracing_on */", "endmodule"]
    return "\n".join(lines) + "\n"


def kit_paths():
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    return ([os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib"),
             os.path.join(platform, "sg13g2_io_typ_1p2V_3p3V_25C.lib")], sram)


# models of the cells that the netlist uses, from the typical Liberty; kit models for the macros
def write_models(instances, work):
    libraries, sram = kit_paths()
    cells = {}
    for library in libraries:
        if not os.path.isfile(library):
            fail(f"{library} is missing")
        cells.update(liberty_cells(library))
    used = {}
    for master in instances.values():
        used[master] = used.get(master, 0) + 1
    texts = []
    macros = []
    missing = []
    for master in sorted(used):
        if master.startswith("RM_IHPSG13_"):
            path = os.path.join(sram, f"{master}.v")
            if not os.path.isfile(path):
                missing.append(f"{master} ({used[master]} instances): {path} is missing")
            macros.append(path)
            continue
        if master not in cells:
            missing.append(f"{master} ({used[master]} instances): in no Liberty file")
            continue
        try:
            texts.append(cell_model(master, cells[master]))
        except NoModel as reason:
            missing.append(f"{master} ({used[master]} instances): {reason}")
    if missing:
        fail("no model for " + "; ".join(missing))
    if macros:
        core = os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        if not os.path.isfile(core):
            fail(f"{core} is missing")
        macros.insert(0, core)
    path = os.path.join(work, "cell_models.v")
    with open(path, "w") as handle:
        handle.write("\n".join(texts))
    return path, macros, used


# The window is cut in the main loop, so the trace sees times from the window's start and its
# duration is the window. One more slot is evaluated at each edge of the window. Note that the trace
# counts one toggle on every bit that is 1 when it opens.
MAIN = r"""#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <verilated.h>
#include <verilated_saif_c.h>
#include "V@TOP@.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string match = context->commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    if (match.compare(0, prefix.size(), prefix) != 0) {
        std::fprintf(stderr, "window: +%s=... is missing\n", name);
        std::exit(2);
    }
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<V@TOP@>(context.get(), "");
    if (context->timeprecision() != -12) {
        std::fprintf(stderr, "window: the time precision is 1e%d s, not 1 ps\n", context->timeprecision());
        return 2;
    }
    const uint64_t from = std::strtoull(plusarg(context.get(), "window_from_ps").c_str(), nullptr, 10);
    const uint64_t to = std::strtoull(plusarg(context.get(), "window_to_ps").c_str(), nullptr, 10);
    const std::string saif = plusarg(context.get(), "window_saif");
    VerilatedSaifC trace;
    enum { WAITING, OPEN, CLOSED } state = WAITING;

    while (true) {
        bench->eval();
        const uint64_t now = context->time();
        if (state == WAITING && now >= from) {
            bench->trace(&trace, 99);
            trace.dumpvars(2, "@SCOPE@");
            trace.open(saif.c_str());
            trace.dump(now - from);
            state = OPEN;
            std::printf("window open at %" PRIu64 " ps\n", now);
        } else if (state == OPEN) {
            trace.dump(now - from);
        }
        if (state == OPEN && now >= to) {
            trace.close();
            state = CLOSED;
            std::printf("window closed at %" PRIu64 " ps\n", now);
        }
        if (context->gotFinish() || !bench->eventsPending()) break;
        uint64_t next = bench->nextTimeSlot();
        if (state == WAITING && next > from) next = from;
        if (state == OPEN && next > to) next = to;
        context->time(next);
    }
    bench->final();
    std::printf("run ended at %" PRIu64 " ps%s\n", context->time(), context->gotFinish() ? "" : " with no event left");
    if (state != CLOSED) {
        if (state == OPEN) trace.close();
        std::printf("window not closed\n");
        return 3;
    }
    return 0;
}
"""


def build(netlist, models, macros, work, jobs, timeout):
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    main = os.path.join(work, "window_main.cpp")
    with open(main, "w") as handle:
        handle.write(MAIN.replace("@TOP@", BENCH_TOP).replace("@SCOPE@", SCOPE.replace("/", ".")))
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, f"V{BENCH_TOP}")
    bench_files = [os.path.join(ROOT, BENCH)] + sorted(
        os.path.join(ROOT, "tb", name) for name in os.listdir(os.path.join(ROOT, "tb")) if name.endswith(".svh"))
    sources = [os.path.join(ROOT, BENCH), netlist, models] + macros
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--timescale", "1ns/1ps",
               "-DFUNCTIONAL", "--top-module", BENCH_TOP, f"-I{os.path.join(ROOT, 'tb')}", "--Mdir", objects,
               "--build-jobs", str(jobs), "--verilate-jobs", str(jobs), "--output-split-cfuncs", "1000",
               "--output-split-ctrace", "1000", "--x-assign", "unique", "--x-initial",
               "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS",
               "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"] + sources + [main]
    stamp = digest(bench_files + sources + [main], " ".join(command))
    stamp_path = os.path.join(objects, "inputs.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp_path) and open(stamp_path).read().strip() == stamp:
        print(f"build: reused {binary}, inputs unchanged", flush=True)
        return binary, 0.0
    shutil.rmtree(objects, ignore_errors=True)
    seconds = run(command, os.path.join(work, "build.log"), timeout)
    if not os.path.isfile(binary):
        fail(f"verilator built no {binary}")
    with open(stamp_path, "w") as handle:
        handle.write(stamp + "\n")
    print(f"build: {binary} in {seconds:.0f} s", flush=True)
    return binary, seconds


def simulate(binary, args, saif, log_path):
    from_ps = round(args.from_ns * 1000)
    to_ps = round(args.to_ns * 1000)
    plusargs = [f"+verilator+seed+{args.seed}", f"+test={args.test}", f"+period_ns={args.period_ns}",
                f"+window_from_ps={from_ps}", f"+window_to_ps={to_ps}", f"+window_saif={saif}"]
    if os.path.exists(saif):
        os.remove(saif)
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([binary] + plusargs, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {args.timeout} s, log in {log_path}")
    seconds = time.monotonic() - started
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    ended = [line for line in lines if line.startswith("run ended at ")]
    if "window not closed" in lines and ended:
        fail(f"the window {args.from_ns:.0f} to {args.to_ns:.0f} ns ends after the run, which ended at "
             f"{int(ended[-1].split()[3]) / 1000:.0f} ns")
    if result.returncode != 0 or not ended:
        fail(f"the simulation stopped with exit {result.returncode}, log in {log_path}\n"
             + "\n".join(lines[-10:]))
    end_ns = int(ended[-1].split()[3]) / 1000
    if verdicts != ["BENCH PASS"]:
        fail(f"the bench did not pass: {verdicts or 'no verdict'}, log in {log_path}")
    opened = [line for line in lines if line.startswith("window open at ")]
    closed = [line for line in lines if line.startswith("window closed at ")]
    if (len(opened) != 1 or len(closed) != 1 or int(opened[0].split()[3]) != from_ps
            or int(closed[0].split()[3]) != to_ps):
        fail(f"the window was not traced from {from_ps} to {to_ps} ps: {opened} {closed}")
    if not os.path.isfile(saif):
        fail(f"the simulation wrote no {saif}")
    return seconds, end_ns


# The activity reader takes an instance name with dividers only as a quoted string, and a net name
# only as a plain identifier, so instance names are quoted and other nets are dropped. Scopes inside
# the cells, such as the macro models' own, are dropped as well.
def filter_saif(raw, target, instances, window_ns):
    scope = SCOPE.split("/")
    header = []
    output = []
    stack = []
    nets = None
    kept = 0
    dropped = 0
    seen = set()
    duration = None
    timescale = None
    with open(raw) as handle:
        for line in handle:
            stripped = line.strip()
            if not stack and not stripped.startswith("(INSTANCE "):
                if stripped.startswith("(DURATION "):
                    duration = int(stripped[len("(DURATION "):-1])
                elif stripped.startswith("(TIMESCALE "):
                    timescale = stripped[len("(TIMESCALE "):-1]
                if stripped != ")":
                    header.append(line)
                continue
            indent = line[:len(line) - len(line.lstrip())]
            if stripped.startswith("(INSTANCE "):
                name = stripped[len("(INSTANCE "):]
                stack.append(name)
                if len(stack) <= 2 and stack == scope[:len(stack)]:
                    output.append(line)
                elif len(stack) == 3 and stack[:2] == scope:
                    if name not in instances:
                        fail(f"the activity has an instance {name} that the netlist lacks")
                    seen.add(name)
                    output.append(f'{indent}(INSTANCE "{name}" {instances[name]}\n')
            elif stripped == "(NET":
                nets = []
            elif nets is not None and stripped == ")":
                if nets and 2 <= len(stack) <= 3 and stack[:2] == scope:
                    output.append(f"{indent}(NET\n")
                    output += nets
                    output.append(line)
                nets = None
            elif nets is not None:
                name = stripped[1:].split(" ", 1)[0]
                if SAIF_NAME.match(name) and 2 <= len(stack) <= 3:
                    nets.append(line)
                    kept += 1
                else:
                    dropped += 1
            elif stripped == ")":
                if len(stack) <= 2 and stack == scope[:len(stack)] or len(stack) == 3 and stack[:2] == scope:
                    output.append(line)
                stack.pop()
            else:
                fail(f"unparsed line in {raw}: {stripped}")
    if stack or nets is not None:
        fail(f"{raw} ends inside a scope")
    units = {"1ps": 1e-3, "1ns": 1.0, "10ps": 1e-2, "100ps": 1e-1, "1fs": 1e-6}
    if timescale not in units or duration is None:
        fail(f"{raw} has no readable TIMESCALE and DURATION: {timescale} {duration}")
    duration_ns = duration * units[timescale]
    if abs(duration_ns - window_ns) > 1e-6:
        fail(f"the activity lasts {duration_ns} ns, not the window's {window_ns} ns")
    missing = sorted(set(instances) - seen)
    if not seen:
        fail(f"no instance of the netlist under {SCOPE} in {raw}")
    with open(target, "w") as handle:
        handle.writelines(header + output + [")\n"])
    return {"duration": f"{duration} x {timescale}", "duration_ns": duration_ns, "instances": len(seen),
            "missing": missing, "nets": kept, "dropped": dropped}


def power_session(args, database, flow, saif, scope, work, parasitics):
    environment = dict(os.environ, FLOW_BUILD=flow, FLOW_VIEWS=os.path.join(flow, "views.tcl"), POWER_DB=database,
                       POWER_SAIF=saif, POWER_SCOPE=scope, POWER_WORK=work, POWER_PARASITICS=parasitics,
                       POWER_SPEF=args.spef or "", POWER_SDC=args.sdc)
    session = os.path.join(work, "session.txt")
    if os.path.exists(session):
        os.remove(session)
    seconds = run(["openroad", "-no_init", "-no_splash", "-threads", str(args.jobs), "-exit",
                   os.path.join(ROOT, "scripts", "power_estimate.tcl")], os.path.join(work, "power.log"),
                  args.timeout, environment)
    notes = {}
    with open(session) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(": ")
            notes[key] = value
    for key in ("parasitics", "drivers", "annotated", "design_power", "instances"):
        if key not in notes:
            fail(f"the power session left no '{key}' line in {session}")
    annotated, pins = (int(value) for value in notes["annotated"].split())
    values = [float(value) for value in notes["design_power"].split()]
    if len(values) != len(GROUPS) * len(PARTS):
        fail(f"design power has {len(values)} figures, not {len(GROUPS) * len(PARTS)}")
    groups = {group: dict(zip(PARTS, values[4 * index:4 * index + 4])) for index, group in enumerate(GROUPS)}
    written, in_database = (int(value) for value in notes["instances"].split())
    return {"seconds": seconds, "parasitics": notes["parasitics"], "drivers": notes["drivers"],
            "annotated": annotated, "pins": pins, "groups": groups, "instances": written,
            "database_instances": in_database}


# the report's table, held to the figures of the same session
def read_table(path, groups):
    with open(path) as handle:
        text = handle.read()
    rows = {}
    for name, internal, switching, leakage, total in re.findall(
            r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M):
        rows[name.lower()] = [float(internal), float(switching), float(leakage), float(total)]
    if sorted(rows) != sorted(GROUPS):
        fail(f"report_power gave the groups {sorted(rows)}, not {sorted(GROUPS)}")
    for group, figures in rows.items():
        for part, figure in zip(PARTS, figures):
            exact = groups[group][part]
            if abs(figure - exact) > 1e-3 * abs(exact) + 1e-12:
                fail(f"report_power's {group} {part} {figure} differs from the session's {exact}")
    return text


def instance_total(path, expected_rows):
    total = 0.0
    rows = 0
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                                           "leakage_w", "total_w"]:
            fail(f"{path} has an unexpected header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            total += float(fields[5])
            rows += 1
    if rows != expected_rows:
        fail(f"{path} has {rows} rows for {expected_rows} instances")
    return total


def parasitics_kind(args, database):
    if args.parasitics:
        kind = args.parasitics
    elif args.spef:
        kind = "spef"
    else:
        stem = os.path.splitext(os.path.basename(database))[0]
        kinds = {"global_route": "global_route", "cts": "placement"}
        if stem not in kinds:
            fail(f"give --spef or --parasitics for {database}: only global_route.odb and cts.odb have a default")
        kind = kinds[stem]
    if kind == "spef" and not args.spef:
        fail("--parasitics spef needs --spef")
    if args.spef and kind != "spef":
        fail(f"--spef is given with --parasitics {kind}")
    return kind


def prepare(args):
    if not 0 <= args.from_ns < args.to_ns:
        fail(f"the window {args.from_ns} to {args.to_ns} ns is empty or starts before zero")
    database = os.path.abspath(args.db)
    if not os.path.isfile(database):
        fail(f"{database} is missing")
    flow = os.path.dirname(os.path.dirname(database))
    if not os.path.isfile(os.path.join(flow, "views.tcl")):
        fail(f"{os.path.join(flow, 'views.tcl')} is missing, so the macro libraries are unknown")
    if args.spef:
        args.spef = os.path.abspath(args.spef)
        if not os.path.isfile(args.spef):
            fail(f"{args.spef} is missing")
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    return database, flow, work, parasitics_kind(args, database)


def estimate(args):
    started = time.monotonic()
    database, flow, work, parasitics = prepare(args)
    seconds = {}
    for name in ("power.txt", "summary.json", "instances.tsv"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    step = time.monotonic()
    netlist, removed = write_netlist(database, work, args.jobs)
    with open(netlist) as handle:
        instances = netlist_cells(handle.read())
    seconds["netlist"] = time.monotonic() - step
    print(f"netlist: {netlist}, {len(instances)} instances; physical-only cells removed: "
          f"{', '.join(f'{master} {count}' for master, count in sorted(removed.items())) or 'none'}", flush=True)

    step = time.monotonic()
    models, macros, used = write_models(instances, work)
    seconds["models"] = time.monotonic() - step
    print(f"models: {len(used) - sum(1 for master in used if master.startswith('RM_IHPSG13_'))} cells from the typical "
          f"Liberty in {models}; macros from {len(macros)} kit files", flush=True)

    simulated, held = simulation_netlist(netlist, work)
    if held:
        print(f"netlist inputs that the bench leaves open, held at 0: {' '.join(held)}", flush=True)
    binary, seconds["build"] = build(simulated, models, macros, work, args.jobs, args.timeout)

    raw = os.path.join(work, "window.saif")
    seconds["simulation"], end_ns = simulate(binary, args, raw, os.path.join(work, "simulation.log"))
    print(f"simulation: BENCH PASS, run ended at {end_ns:.0f} ns, in {seconds['simulation']:.0f} s", flush=True)

    saif = os.path.join(work, "activity.saif")
    activity = filter_saif(raw, saif, instances, args.to_ns - args.from_ns)
    print(f"activity: {saif}, duration {activity['duration']} ({activity['duration_ns']:.0f} ns), "
          f"{activity['instances']} of {len(instances)} netlist instances, {activity['nets']} nets kept, "
          f"{activity['dropped']} dropped", flush=True)
    if activity["missing"]:
        fail(f"{len(activity['missing'])} netlist instances have no activity, such as {activity['missing'][:5]}")

    session = power_session(args, database, flow, saif, SCOPE, work, parasitics)
    seconds["power"] = session["seconds"]
    share = 100.0 * session["annotated"] / session["pins"]
    if share < args.min_annotated:
        fail(f"the activity annotates {share:.2f}% of the pins ({session['annotated']} of {session['pins']}), "
             f"under {args.min_annotated:g}%")
    if session["instances"] != session["database_instances"]:
        fail(f"instances.tsv has {session['instances']} of the database's {session['database_instances']} instances")
    table = read_table(os.path.join(work, "power_table.txt"), session["groups"])
    total = session["groups"]["total"]["total"]
    listed = instance_total(os.path.join(work, "instances.tsv"), session["instances"])
    if abs(listed - total) > 1e-3 * total:
        fail(f"the instances add up to {listed:.6e} W against a total of {total:.6e} W")
    seconds["total"] = time.monotonic() - started

    window = f"{args.from_ns:.0f} to {args.to_ns:.0f} ns ({args.to_ns - args.from_ns:.0f} ns)"
    lines = [
        f"database: {database}",
        f"netlist: {netlist}, {len(instances)} instances, sha256 {digest([netlist])[:16]}",
        f"parasitics: {session['parasitics']}",
        f"parasitic annotation: {session['drivers']}",
        "corner: typ_1p20V_25C",
        f"constraints: {args.sdc}",
        f"workload: +test={args.test} +verilator+seed+{args.seed} +period_ns={args.period_ns}, zero-delay Verilator "
        f"run of the netlist, BENCH PASS, run ended at {end_ns:.0f} ns",
        f"window: {window}, activity duration {activity['duration']}",
        f"activity: {session['annotated']} of {session['pins']} pins annotated ({share:.2f}%), scope {SCOPE}",
        "",
        table.rstrip("\n"),
        "",
    ]
    with open(os.path.join(work, "power.txt"), "w") as handle:
        handle.write("\n".join(lines))

    summary = {
        "database": database,
        "netlist": netlist,
        "parasitics": parasitics,
        "corner": "typ_1p20V_25C",
        "window_ns": [args.from_ns, args.to_ns],
        "activity_duration_ns": activity["duration_ns"],
        "annotated_pct": round(share, 3),
        "run_end_ns": end_ns,
        "instances": session["instances"],
        "power_mw": total * 1000.0,
    }
    for part in ("internal", "switching", "leakage"):
        summary[f"{part}_power_mw"] = session["groups"]["total"][part] * 1000.0
    for group in GROUPS[1:]:
        summary[f"{group}_power_mw"] = session["groups"][group]["total"] * 1000.0
    summary["groups_w"] = session["groups"]
    summary["seconds"] = {key: round(value, 1) for key, value in seconds.items()}
    with open(os.path.join(work, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"power: {total * 1000.0:.3f} mW; " + ", ".join(
        f"{group} {session['groups'][group]['total'] * 1000.0:.3f} mW" for group in GROUPS[1:]))
    print(f"written: {os.path.join(work, 'power.txt')}, instances.tsv, summary.json")
    print(f"POWER ESTIMATE PASS: {total * 1000.0:.3f} mW in {seconds['total']:.0f} s")
    return 0


# each bad input must stop the estimate with its own message
def selftest(args):
    database, flow, work, parasitics = prepare(args)
    cases = []

    netlist, _ = write_netlist(database, work, args.jobs)
    with open(netlist) as handle:
        text = handle.read()
    instances = netlist_cells(text)
    victim = next((name for name, master in instances.items() if master.startswith("sg13g2_buf_")), None)
    if victim is None:
        fail("self-test: the netlist has no buffer to replace")
    broken = dict(instances)
    broken[victim] = "sg13g2_sighold"
    cases.append(("cell without a model", "no model for sg13g2_sighold", lambda: write_models(broken, work)))

    models, macros, _ = write_models(instances, work)
    binary, _ = build(simulation_netlist(netlist, work)[0], models, macros, work, args.jobs, args.timeout)
    late = argparse.Namespace(**vars(args))
    late.to_ns = 2.0e6
    folder = os.path.join(work, "selftest")
    os.makedirs(folder, exist_ok=True)
    cases.append(("window past the run", "ends after the run",
                  lambda: simulate(binary, late, os.path.join(folder, "window.saif"),
                                   os.path.join(folder, "simulation.log"))))

    saif = os.path.join(work, "activity.saif")
    if not os.path.isfile(saif):
        fail(f"{saif} is missing: run the estimate in {work} first")

    def wrong_scope():
        session = power_session(args, database, flow, saif, "demod_chip_tb/no_such_instance", folder, parasitics)
        share = 100.0 * session["annotated"] / session["pins"]
        if share < args.min_annotated:
            fail(f"the activity annotates {share:.2f}% of the pins, under {args.min_annotated:g}%")
    cases.append(("activity under the wrong scope", "of the pins, under", wrong_scope))

    failures = 0
    for name, expected, action in cases:
        try:
            action()
            print(f"selftest {name}: no failure")
            failures += 1
        except EstimateError as error:
            message = str(error).splitlines()[0]
            good = expected in message
            print(f"selftest {name}: {'failed as expected' if good else 'failed for another reason'}: {message}")
            failures += 0 if good else 1
    if failures:
        print(f"POWER ESTIMATE SELFTEST FAIL: {failures} of {len(cases)} bad inputs were not caught")
        return 1
    print(f"POWER ESTIMATE SELFTEST PASS: all {len(cases)} bad inputs stopped the estimate")
    return 0


def main():
    parser = argparse.ArgumentParser(description="power of a trial at the typical corner, with the activity of the "
                                                 "workload's data window on its own netlist")
    parser.add_argument("--db", default="build/flow/db/global_route.odb",
                        help="stage database in BUILD/flow/db, beside BUILD/flow/views.tcl")
    parser.add_argument("--parasitics", choices=["global_route", "placement", "spef"],
                        help="global_route for global_route.odb and placement for cts.odb by default")
    parser.add_argument("--spef", help="parasitics of a routed database, at nominal capacitance")
    parser.add_argument("--work", default="build/power/estimate")
    parser.add_argument("--from-ns", type=float, default=383113.0,
                        help="start of the data window: ADC reset release plus one block of 8,000 cycles")
    parser.add_argument("--to-ns", type=float, default=1169490.0, help="end of the data window: last symbol byte")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=8.333)
    parser.add_argument("--sdc", default="constraints/demod_chip_func.sdc", help="relative to the project's root")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="least share of pins with activity, in %%")
    parser.add_argument("--jobs", type=int, default=3, help="threads for Verilator, its compiler and OpenROAD")
    parser.add_argument("--timeout", type=int, default=10800, help="wall seconds for each tool")
    parser.add_argument("--selftest", action="store_true",
                        help="run three bad inputs against the estimate of --work, each of which must fail")
    args = parser.parse_args()
    try:
        return selftest(args) if args.selftest else estimate(args)
    except EstimateError as error:
        print(f"POWER ESTIMATE {'SELFTEST ' if args.selftest else ''}FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
