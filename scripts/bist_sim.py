#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

# BIST_DONE and BIST_FAIL bit order, by the RTL instance of each wrapper
MACROS = [
    ("tap bank 0", "u_core/u_eq/gen_bank[0].u_bank.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", 64),
    ("tap bank 1", "u_core/u_eq/gen_bank[1].u_bank.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", 64),
    ("tap bank 2", "u_core/u_eq/gen_bank[2].u_bank.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", 64),
    ("tap bank 3", "u_core/u_eq/gen_bank[3].u_bank.u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist", 64),
    ("input chip buffer A", "u_core/u_pl/u_chip_buffer_a.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", 512),
    ("input chip buffer B", "u_core/u_pl/u_chip_buffer_b.u_macro", "RM_IHPSG13_1P_512x32_c2_bm_bist", 512),
    ("despreading buffer 0", "u_core/u_ds/u_buffer_0.u_macro", "RM_IHPSG13_1P_256x48_c2_bm_bist", 256),
    ("despreading buffer 1", "u_core/u_ds/u_buffer_1.u_macro", "RM_IHPSG13_1P_256x48_c2_bm_bist", 256),
    ("symbol buffer", "u_core/u_of/u_symbol_buffer.u_macro", "RM_IHPSG13_1P_512x16_c2_bm_bist", 512),
]
SELFTEST_INSTANCE = "u_core/u_pl/u_chip_buffer_b.u_macro"
PHYSICAL_CELLS = re.compile(r"bondpad|fill|decap|antenna", re.IGNORECASE)
TIMING_NOTE = ("zero delay: gates and wires switch in zero time, flop and latch outputs 1 ns after their clock; "
               "bist-mode timing rests on the sign-off's static timing")


def fail(message):
    print(f"BIST SIM FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} ran past {timeout} s, log in {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = [line for line in log if "sorry: ifnone" not in line][-20:]
        fail(f"{command[0]} stopped with exit {result.returncode}, log in {log_path}\n" + "".join(tail))
    return time.monotonic() - started


def kit_models(pdk, masters):
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    models = {
        "cells": os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "udp": os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        "io": os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
        "sram_core": os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    }
    srams = [os.path.join(kit, "sg13g2_sram", "verilog", f"{master}.v") for master in sorted(masters)]
    for path in list(models.values()) + srams:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    return models, srams


# The kit's models switch a flop's output with no delay, so a flop whose clock passes one more buffer of the
# tree would already see its neighbour's new value. A copy in the work folder gives every flop and latch
# output 1 ns.
def delayed_cells(source, work):
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), int_fwire_(IQ|IQN)\);", r"buf #1 (\1, int_fwire_\2);", text)
    if count == 0:
        fail(f"no flop output found to delay in {source}")
    target = os.path.join(work, "cells_with_delay.v")
    with open(target, "w") as handle:
        handle.write(text)
    return target


# empty modules for physical cells without a model, such as bond pads
def physical_stubs(text, work, libraries):
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    for library in libraries:
        with open(library) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    used = {}
    for master, body in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((.*?)\);", text, re.M | re.S):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            used.setdefault(master, set()).update(re.findall(r"\.(\w+)\(", body))
    missing = sorted(set(used) - defined)
    unknown = [master for master in missing if not PHYSICAL_CELLS.search(master)]
    if unknown:
        fail(f"no model for {' '.join(unknown)}")
    target = os.path.join(work, "physical_stubs.v")
    with open(target, "w") as handle:
        for master in missing:
            pins = sorted(used[master])
            handle.write(f"module {master} ({', '.join(pins)});\n")
            for pin in pins:
                handle.write(f"  inout {pin};\n")
            handle.write("endmodule\n")
    return target, missing


def find_macros(text, netlist):
    found = {}
    for master, name in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(", text, re.M):
        found[name] = master
    expected = {instance: master for _, instance, master, _ in MACROS}
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing or extra:
        fail(f"{netlist} holds macros {sorted(found)}; missing {missing}, unexpected {extra}")
    for instance, master in expected.items():
        if found[instance] != master:
            fail(f"{instance} is a {found[instance]}, not a {master}")
    return set(found.values())


def macro_include(work):
    lines = []
    for index, (label, instance, _, words) in enumerate(MACROS):
        path = f"dut.\\{instance} "
        lines += [
            f"  initial macro_names[{index}] = \"{instance}\";",
            f"  initial macro_words[{index}] = {words};",
            f"  assign macro_clock[{index}] = {path}.A_BIST_CLK;",
            f"  assign macro_enable[{index}] = {path}.A_MEN;",
            f"  assign macro_bist_mode[{index}] = {path}.A_BIST_EN;",
            f"  assign macro_bist_enable[{index}] = {path}.A_BIST_MEN;",
            f"  assign macro_bist_write[{index}] = {path}.A_BIST_WEN;",
            f"  assign macro_bist_read[{index}] = {path}.A_BIST_REN;",
        ]
    lines += ["", "  task automatic stick(input int index);", "    case (index)"]
    for index, (_, instance, _, _) in enumerate(MACROS):
        lines.append(f"      {index}: force dut.\\{instance} .A_DOUT[0] = 1'b0;")
    lines += ["    endcase", "  endtask"]
    path = os.path.join(work, "bist_macros.svh")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def compile_bench(args, work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for path in (args.netlist, args.bench):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(args.netlist) as handle:
        text = handle.read()
    if not re.search(r"^module demod_chip\s*\(", text, re.M):
        fail(f"{args.netlist} has no module demod_chip")
    masters = find_macros(text, args.netlist)
    models, srams = kit_models(pdk, masters)
    cells = delayed_cells(models["cells"], work)
    stubs, stubbed = physical_stubs(text, work, [cells, models["io"], models["sram_core"]] + srams)
    macro_include(work)
    print(f"netlist: {args.netlist}, sha256 {digest(args.netlist)[:16]}, "
          f"written {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime(os.path.getmtime(args.netlist)))}")
    print(f"models: {models['cells']} (flop outputs delayed in a copy), {models['udp']}, {models['io']}, "
          f"{models['sram_core']} and {len(srams)} macro models of the kit; empty modules for {', '.join(stubbed)}")
    print(f"timing: {TIMING_NOTE}")

    binary = os.path.join(work, "bist_tb.vvp")
    seconds = run(["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-o", binary, "-s", "bist_tb", "-I", work,
                   args.bench, args.netlist, cells, models["udp"], models["io"], models["sram_core"], stubs] + srams,
                  os.path.join(work, "compile.log"), args.timeout)
    print(f"compiled in {seconds:.0f} s")
    return binary


def simulate(binary, work, name, stuck, limit_ns, timeout):
    plusargs = [f"+stuck={stuck}"] if stuck is not None else []
    if limit_ns is not None:
        plusargs.append(f"+limit_ns={limit_ns}")
    log_path = os.path.join(work, f"{name}.log")
    seconds = run(["vvp", "-n", binary] + plusargs, log_path, timeout)
    with open(log_path) as handle:
        lines = [line.rstrip("\n") for line in handle]

    problems = []
    verdict = None
    results = {}
    pattern = re.compile(r"BIST MACRO (\d+) (\S+) (PASS|FAIL) done (\d+) fail (\d+) reads (\d+) writes (\d+) "
                         r"words (\d+) order (-?\d+) changes (\d+) violations (\d+)$")
    for line in lines:
        if line.startswith("BIST MACRO "):
            match = pattern.match(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            index = int(match.group(1))
            done, failed, reads, writes, words, order, changes, violations = (
                int(match.group(n)) for n in range(4, 12))
            good = (done == 1 and failed == 0 and reads == 5 * words and writes == 5 * words and order == index
                    and changes == 2 and violations == 0)
            if index >= len(MACROS) or match.group(2) != MACROS[index][1] or words != MACROS[index][3]:
                problems.append(f"line for an unexpected macro: {line}")
                continue
            if good != (match.group(3) == "PASS"):
                problems.append(f"the bench's verdict does not follow from its figures: {line}")
            results[index] = {"pass": good, "line": line, "done": done, "fail": failed, "reads": reads,
                              "writes": writes, "words": words, "order": order, "changes": changes,
                              "violations": violations}
        elif line.startswith("BIST RESULT "):
            verdict = line.split()[2]
        elif line.startswith(("BIST ERROR", "BIST TIMEOUT")):
            problems.append(line)
    if verdict is None:
        problems.append(f"no verdict in {log_path}")
    if verdict == "PASS" and (len(results) != len(MACROS) or not all(result["pass"] for result in results.values())):
        problems.append("the bench says PASS with a macro missing or failing")
    if len(results) != len(MACROS) and not problems:
        problems.append(f"{len(results)} of {len(MACROS)} macro lines in {log_path}")
    summary = [line for line in lines if line.startswith(("mode:", "stuck:", "BIST REGISTERS", "BIST TIME "))]
    return results, problems, summary, seconds


def report(results, problems, summary, seconds, stuck_instance):
    for line in summary:
        print(line)
    for index, (label, instance, master, words) in enumerate(MACROS):
        result = results.get(index)
        if result is None:
            print(f"{instance:42s} {label:21s} NO RESULT")
            continue
        reasons = []
        if result["done"] != 1:
            reasons.append("not done")
        if result["fail"] != 0:
            reasons.append("BIST_FAIL set")
        if result["reads"] != 5 * words or result["writes"] != 5 * words:
            reasons.append(f"{result['reads']} reads and {result['writes']} writes for {5 * words} each")
        if result["order"] != index:
            reasons.append(f"tested in place {result['order']}")
        if result["changes"] != 2:
            reasons.append(f"A_BIST_EN changes {result['changes']} times, not on and off once")
        if result["violations"]:
            reasons.append(f"{result['violations']} A_BIST_EN changes with an enable high")
        detail = f" ({', '.join(reasons)})" if reasons else ""
        print(f"{instance:42s} {label:21s} {'PASS' if result['pass'] else 'FAIL'}{detail}")
    for problem in problems:
        print(problem)
    marker = f", {stuck_instance} with A_DOUT[0] stuck at 0" if stuck_instance else ""
    print(f"simulated in {seconds:.0f} s of wall time{marker}")


def main():
    parser = argparse.ArgumentParser(description="memory BIST over SPI on the final netlist, one line a macro")
    parser.add_argument("--netlist", default="build/flow/results/demod_chip/final.v")
    parser.add_argument("--bench", default="tests/bist/bist_tb.sv")
    parser.add_argument("--work", default="build/bist")
    parser.add_argument("--stuck", metavar="INSTANCE", help="hold bit 0 of this macro's read data at 0")
    parser.add_argument("--selftest", action="store_true",
                        help=f"run with {SELFTEST_INSTANCE} stuck; passes only if exactly that macro fails")
    parser.add_argument("--limit-ns", type=float, help="simulated time for the BIST to finish, 400 us by default")
    parser.add_argument("--timeout", type=int, default=1800, help="wall seconds for each tool")
    args = parser.parse_args()

    instances = [instance for _, instance, _, _ in MACROS]
    stuck_instance = SELFTEST_INSTANCE if args.selftest else args.stuck
    if stuck_instance is not None and stuck_instance not in instances:
        fail(f"{stuck_instance} is none of the nine macros: {' '.join(instances)}")
    work = os.path.abspath(os.path.join(args.work, "selftest" if args.selftest else
                                        ("stuck" if args.stuck else "final")))
    os.makedirs(work, exist_ok=True)

    binary = compile_bench(args, work)
    stuck = instances.index(stuck_instance) if stuck_instance else None
    results, problems, summary, seconds = simulate(binary, work, "simulate", stuck, args.limit_ns, args.timeout)
    report(results, problems, summary, seconds, stuck_instance)

    failing = [MACROS[index][1] for index, result in sorted(results.items()) if not result["pass"]]
    if args.selftest:
        complete = len(results) == len(MACROS)
        stuck_failed = results.get(stuck, {}).get("fail") == 1
        if complete and not problems and failing == [SELFTEST_INSTANCE] and stuck_failed:
            print(f"BIST SELFTEST PASS: only {SELFTEST_INSTANCE} fails with a stuck read bit")
            return 0
        print(f"BIST SELFTEST FAIL: failing macros {failing}, {len(results)} of {len(MACROS)} reported, "
              f"expected exactly {SELFTEST_INSTANCE}")
        return 1
    if problems or failing or len(results) != len(MACROS):
        print(f"BIST SIM FAIL: {len(results) - len(failing)} macros pass, {len(failing)} fail, "
              f"{len(MACROS) - len(results)} have no result" + (f", {len(problems)} more problems" if problems else ""))
        return 1
    print(f"BIST SIM PASS: all {len(MACROS)} macros pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
