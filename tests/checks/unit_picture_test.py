#!/usr/bin/env python3

import os
import shutil
import struct
import subprocess
import sys
import zlib

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "unit_picture.py")
WORK = os.path.join(ROOT, "build", "checks", "selftest", "unit_picture")

LEF = """VERSION 5.8 ;
PROPERTYDEFINITIONS
  MACRO DesignType STRING ;
END PROPERTYDEFINITIONS
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
MACRO buffer
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  SITE CoreSite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
END buffer
MACRO flop
  CLASS CORE ;
  SIZE 4.8 BY 3.78 ;
  SITE CoreSite ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q
END flop
MACRO filler
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
END filler
MACRO memory
  CLASS BLOCK ;
  SIZE 60 BY 30 ;
END memory
MACRO pad
  CLASS PAD INPUT ;
  SIZE 20 BY 40 ;
END pad
END LIBRARY
"""

COMPONENTS = [
    "- u_core/u_fe/_1_ buffer + PLACED ( 40000 40000 ) N ;",
    "- u_core/u_eq/u_lane_0/_2_ buffer + PLACED ( 42000 40000 ) N ;",
    "- u_core/u_eq/u_lane_0/fanout3 buffer + PLACED ( 44000 40000 ) N ;",
    "- u_core/u_ds/_4_ buffer\n      + SOURCE NETLIST + PLACED ( 46000 40000 ) FS ;",
    "- fanout_tree_5 buffer + PLACED ( 48000 40000 ) N ;",
    "- FILLER_0_1 filler + PLACED ( 50000 40000 ) N ;",
    "- u_core/u_eq/gen_bank\\[0\\].u_bank.u_macro memory + FIXED ( 60000 60000 ) N ;",
    "- u_pad_clk pad + FIXED ( 0 100000 ) W ;",
]


# a pin drives the first clock buffer over the trunk rule, which drives the second one 70 um east along
# y = 45.67 um, which drives two flops, and a signal net runs between the same kinds of cell 80 um further north
CLOCK_COMPONENTS = [
    "- u_core/u_crt/clock_tree_1 buffer + PLACED ( 60000 43780 ) FS ;",
    "- u_core/u_crt/clock_tree_2 buffer + PLACED ( 130000 43780 ) FS ;",
    "- u_core/u_fe/_11_ flop + PLACED ( 135000 43780 ) FS ;",
    "- u_core/u_fe/_12_ flop + PLACED ( 135000 40000 ) N ;",
    "- u_core/u_eq/_13_ buffer + PLACED ( 60000 123780 ) N ;",
    "- u_core/u_eq/_14_ buffer + PLACED ( 130000 123780 ) N ;",
]
CLOCK_SEGMENT = ((60960, 45670), (130960, 45670))
SIGNAL_SEGMENT = ((60960, 125670), (130960, 125670))
PINS = ["- clk + NET clk + DIRECTION INPUT + USE SIGNAL", "  + PORT", "    + LAYER Metal2 ( -100 -100 ) ( 100 100 )",
        "    + FIXED ( 0 45670 ) N ;"]
NETS = [
    "- clk ( PIN clk ) ( u_core/u_crt/clock_tree_1 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk ;",
    "- u_core/clk_tree ( u_core/u_crt/clock_tree_1 X ) ( u_core/u_crt/clock_tree_2 A )",
    "  + USE CLOCK",
    "  + ROUTED Metal2 ( 60960 45670 ) ( 130960 * ) ;",
    "- u_core/clk_leaf ( u_core/u_crt/clock_tree_2 X ) ( u_core/u_fe/_11_ CLK ) ( u_core/u_fe/_12_ CLK )",
    "  + USE CLOCK ;",
    "- u_core/u_eq/data ( u_core/u_eq/_13_ X ) ( u_core/u_eq/_14_ A ) + USE SIGNAL ;",
]
DIE_FILL = (236, 236, 236)


def definition(components, count=None, die="DIEAREA ( 0 0 ) ( 200000 200000 ) ;", pins=None, nets=None,
               net_count=None):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;", die,
             "ROW ROW_0 CoreSite 30000 40000 N DO 250 BY 1 STEP 480 0 ;",
             "ROW ROW_1 CoreSite 30000 43780 FS DO 250 BY 1 STEP 480 0 ;",
             f"COMPONENTS {len(components) if count is None else count} ;"]
    lines += components + ["END COMPONENTS"]
    if pins is not None:
        lines += [f"PINS {sum(1 for line in pins if line.startswith('-'))} ;"] + pins + ["END PINS"]
    if nets is not None:
        count = sum(1 for line in nets if line.startswith("-")) if net_count is None else net_count
        lines += [f"NETS {count} ;"] + nets + ["END NETS"]
    return "\n".join(lines + ["END DESIGN", ""])


def clock_definition(nets=NETS, **options):
    return definition(COMPONENTS + CLOCK_COMPONENTS, pins=PINS, nets=nets, **options)


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    width, height = struct.unpack(">II", data[16:24])
    raw = b""
    position = 8
    while position < len(data):
        length = struct.unpack(">I", data[position:position + 4])[0]
        if data[position + 4:position + 8] == b"IDAT":
            raw += data[position + 8:position + 8 + length]
        position += length + 12
    rows = np.frombuffer(zlib.decompress(raw), dtype=np.uint8).reshape(height, width * 3 + 1)
    if rows[:, 0].any():
        raise ValueError(f"{path}: filtered PNG rows, which this test does not decode")
    return rows[:, 1:].reshape(height, width, 3)


def die_pixels(image):
    # the die fill shows in every row and column of the die, outside the core
    fill = (image == DIE_FILL).all(axis=2)
    rows = np.flatnonzero(fill.sum(axis=1) > 50)
    columns = np.flatnonzero(fill.sum(axis=0) > 50)
    return columns[0], rows[0], columns[-1] + 1, rows[-1] + 1


def samples(image, segment, die_size=200000.0):
    x0, y0, x1, y1 = die_pixels(image)
    points = []
    for fraction in np.linspace(0.25, 0.75, 9):
        x = segment[0][0] + fraction * (segment[1][0] - segment[0][0])
        y = segment[0][1] + fraction * (segment[1][1] - segment[0][1])
        column = int(x0 + x / die_size * (x1 - x0))
        row = int(y0 + (die_size - y) / die_size * (y1 - y0))
        points.append((slice(row - 3, row + 4), slice(column - 3, column + 4)))
    return points


def dark_along(image, segment):
    # darker than every unit colour but that of clocks, resets and test, which no sample window holds
    return [bool((image[window].max(axis=2) < 140).any()) for window in samples(image, segment)]


def check_drawing(name, folder, expect_clock):
    plain = read_png(os.path.join(folder, "plain.png"))
    clock = read_png(os.path.join(folder, "units.png"))
    findings = {
        "clock net dark without --clock": any(dark_along(plain, CLOCK_SEGMENT)),
        "clock net dark with --clock": all(dark_along(clock, CLOCK_SEGMENT)),
        "signal net changed by --clock": any((plain[window] != clock[window]).any()
                                             for window in samples(plain, SIGNAL_SEGMENT)),
    }
    wanted = {"clock net dark without --clock": False, "clock net dark with --clock": expect_clock,
              "signal net changed by --clock": False}
    wrong = [key for key in findings if findings[key] != wanted[key]]
    print(f"{'FAIL' if wrong else 'ok'} {name} drawing: "
          + ", ".join(f"{key} {'yes' if findings[key] else 'no'}" for key in findings))
    return not wrong


def run(name, text, expected, message, options=(), drawing=None):
    folder = os.path.join(WORK, name)
    os.makedirs(folder)
    lef = os.path.join(folder, "cells.lef")
    with open(lef, "w") as handle:
        handle.write(LEF)
    path = os.path.join(folder, "tiny.def")
    if text is not None:
        with open(path, "w") as handle:
            handle.write(text)
    png = os.path.join(folder, "units.png")
    result = subprocess.run([sys.executable, SCRIPT, path, png, "--small", os.path.join(folder, "units_small.png"),
                             "--lef", lef, *options], capture_output=True, text=True)
    output = result.stdout + result.stderr
    if expected == "pass":
        good = result.returncode == 0 and os.path.isfile(png) and message in output
    else:
        good = result.returncode != 0 and message in output and not os.path.isfile(png)
    print(f"{'ok' if good else 'FAIL'} {name}: exit {result.returncode}, {output.strip().splitlines()[-1] if output.strip() else 'no output'}")
    if good and drawing is not None:
        plain = subprocess.run([sys.executable, SCRIPT, path, os.path.join(folder, "plain.png"), "--lef", lef],
                               capture_output=True, text=True)
        if plain.returncode != 0:
            print(f"FAIL {name}: the picture without --clock exits {plain.returncode}, {plain.stderr.strip()}")
            return False
        good = check_drawing(name, folder, drawing)
    return good


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    cases = [
        ("good", definition(COMPONENTS), "pass", "equalizer                       1 cells"),
        ("missing_def", None, "fail", "is missing"),
        ("truncated", definition(COMPONENTS).split("END COMPONENTS")[0], "fail", "no complete COMPONENTS section"),
        ("count", definition(COMPONENTS, count=9), "fail", "COMPONENTS says 9, 8 read"),
        ("unplaced", definition(COMPONENTS + ["- u_core/u_of/_9_ buffer + UNPLACED ;"]), "fail", "is not placed"),
        ("garbled", definition(COMPONENTS + ["- u_core/u_of/_9_ buffer + PLACED ( 1 ) N ;"]), "fail", "not understood"),
        ("unknown_master", definition(COMPONENTS + ["- u_core/u_of/_9_ nand + PLACED ( 40000 50000 ) N ;"]), "fail",
         "in none of the LEF files"),
        ("no_die", definition(COMPONENTS, die=""), "fail", "no UNITS or DIEAREA"),
    ]
    clock = ["--clock"]
    clock_cases = [
        ("clock", clock_definition(), "pass", "clock tree nets                 1       1 lines", clock, True),
        ("clock_as_signal", clock_definition(NETS[:1] + [line.replace("CLOCK", "SIGNAL") for line in NETS[1:]]), "pass",
         "clock leaf nets                 0       0 lines", clock, False),
        ("clock_no_nets", definition(COMPONENTS + CLOCK_COMPONENTS, pins=PINS), "fail", "no NETS section", clock, None),
        ("clock_net_count", clock_definition(net_count=5), "fail", "NETS says 5, 4 read", clock, None),
        ("clock_two_drivers", clock_definition([line.replace("( u_core/u_fe/_12_ CLK )", "( u_core/u_eq/_14_ X )")
                                                for line in NETS]), "fail", "has 2 drivers", clock, None),
        ("clock_unknown_cell", clock_definition([line.replace("u_core/u_fe/_12_ CLK", "u_core/u_fe/_19_ CLK")
                                                 for line in NETS]), "fail", "is not in the COMPONENTS section", clock,
         None),
        ("clock_garbled", clock_definition([line.replace("( u_core/u_fe/_12_ CLK )", "( u_core/u_fe/_12_ )")
                                            for line in NETS]), "fail", "not understood", clock, None),
    ]
    cases = [case + ((), None) for case in cases] + clock_cases
    failed = [case[0] for case in cases if not run(*case)]
    if failed:
        print(f"FAIL unit_picture selftest: {' '.join(failed)}")
        return 1
    print(f"PASS unit_picture selftest: {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
