#!/usr/bin/env python3

import os
import shutil
import subprocess
import sys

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
END buffer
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


def definition(components, count=None, die="DIEAREA ( 0 0 ) ( 200000 200000 ) ;"):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;", die,
             "ROW ROW_0 CoreSite 30000 40000 N DO 250 BY 1 STEP 480 0 ;",
             "ROW ROW_1 CoreSite 30000 43780 FS DO 250 BY 1 STEP 480 0 ;",
             f"COMPONENTS {len(components) if count is None else count} ;"]
    return "\n".join(lines + components + ["END COMPONENTS", "END DESIGN", ""])


def run(name, text, expected, message):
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
                             "--lef", lef], capture_output=True, text=True)
    output = result.stdout + result.stderr
    if expected == "pass":
        good = result.returncode == 0 and os.path.isfile(png) and message in output
    else:
        good = result.returncode != 0 and message in output and not os.path.isfile(png)
    print(f"{'ok' if good else 'FAIL'} {name}: exit {result.returncode}, {output.strip().splitlines()[-1] if output.strip() else 'no output'}")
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
    failed = [name for name, text, expected, message in cases if not run(name, text, expected, message)]
    if failed:
        print(f"FAIL unit_picture selftest: {' '.join(failed)}")
        return 1
    print(f"PASS unit_picture selftest: {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
