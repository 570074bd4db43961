#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys

import klayout.db as db


def fail(message):
    print(f"BASE DIGEST FAIL: {message}")
    sys.exit(1)


# every component with its master, status, place and orientation
def component_digest(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    entries = []
    for body in section.group(2).split(";"):
        body = " ".join(body.split())
        if not body:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", body)
        if not match:
            fail(f"{path}: unparsed component '{body[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail(f"{path}: component {name} has no place")
        entries.append(" ".join((name, master) + place.groups()))
    if len(entries) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(entries)}")
    hasher = hashlib.sha256()
    for entry in sorted(entries):
        hasher.update(entry.encode() + b"\n")
    return [f"components {len(entries)} {hasher.hexdigest()}"]


# the shapes of every cell on each layer, and the placements of every cell that reaches the layer, so
# that dates and the order of records do not count
def layer_digests(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    lines = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        records = []
        for cell in layout.each_cell():
            for shape in cell.shapes(index).each():
                records.append(f"{cell.name} {shape}")
            for instance in cell.each_inst():
                child = layout.cell(instance.cell_index)
                if not child.bbox_per_layer(index).empty():
                    array = instance.cell_inst
                    step = f" {array.a} {array.b} {array.na} {array.nb}" if array.is_regular_array() else ""
                    records.append(f"{cell.name} {child.name} {array.cplx_trans}{step}")
        hasher = hashlib.sha256()
        for record in sorted(records):
            hasher.update(record.encode() + b"\n")
        lines.append((info.layer, info.datatype,
                      f"layer {info.layer}/{info.datatype} {len(records)} {hasher.hexdigest()}"))
    if not lines:
        fail(f"{path} has no layers")
    return [line for _, _, line in sorted(lines)]


def key_of(line):
    words = line.split()
    return " ".join(words[:2]) if words[0] == "layer" else words[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--write")
    parser.add_argument("--check")
    args = parser.parse_args()
    if bool(args.write) == bool(args.check):
        fail("give exactly one of --write and --check")

    lines = component_digest(args.def_file) + layer_digests(args.gds_file)
    if args.write:
        with open(args.write, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
        print(f"BASE DIGEST: {len(lines)} lines written to {args.write}")
        return

    try:
        expected = [line.rstrip("\n") for line in open(args.check) if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"{args.check}: {error}")
    if not expected:
        fail(f"{args.check} holds no digest")
    found = {key_of(line): line for line in lines}
    wanted = {key_of(line): line for line in expected}
    differ = 0
    for key, line in wanted.items():
        if found.get(key) != line:
            print(f"differs: {key}: expected {line}, found {found.get(key)}")
            differ += 1
    for key in found:
        if key not in wanted:
            print(f"differs: {key} is not in {args.check}")
            differ += 1
    if differ:
        fail(f"{differ} of {len(expected)} digests differ from {args.check}")
    print(f"BASE DIGEST PASS: {len(expected)} digests equal {args.check}")


if __name__ == "__main__":
    main()
