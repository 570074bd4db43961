#!/usr/bin/env python3
import json
import os
import sys


def into_copy(copy, path):
    if os.path.exists(os.path.join(copy, path)):
        return os.path.join(copy, path)
    sys.exit(f"FAIL revision-b-copy: {path} is not in {copy}")


def rewrite(copy):
    design_file = os.path.join(copy, "design.json")
    with open(design_file) as handle:
        design = json.load(handle)

    design["files"] = [into_copy(copy, path) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [into_copy(copy, path) for path in bench[key]]
    with open(design_file, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    list_file = os.path.join(copy, "rtl", "files.f")
    with open(list_file) as handle:
        files = [line.strip() for line in handle if line.strip()]
    with open(list_file, "w") as handle:
        for path in files:
            handle.write(into_copy(copy, path) + "\n")


# verilator arguments of the bench: include folders, then the design and bench files
def bench_arguments(design_file):
    with open(design_file) as handle:
        design = json.load(handle)
    bench = design["bench"]
    folders = bench["inc"] + design["inc"] + sorted({os.path.dirname(path) for path in design["files"]})
    arguments = [f"-I{folder}" for folder in folders] + design["files"] + bench["files"]
    print(" ".join(arguments))


if len(sys.argv) == 3 and sys.argv[1] == "--bench":
    bench_arguments(sys.argv[2])
elif len(sys.argv) == 2:
    rewrite(sys.argv[1])
else:
    sys.exit("usage: revision_b_paths.py COPY | --bench DESIGN_JSON")
