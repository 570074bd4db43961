#!/usr/bin/env python3
import json
import re
import sys

SPARE_TYPES = [
    "sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
    "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_mux2_1", "sg13g2_buf_4", "sg13g2_sdfrbpq_1",
    "sg13g2_slgcp_1", "sg13g2_tielo", "sg13g2_tiehi",
]
FLOPS = {"sg13g2_sdfrbpq_1"}
CLOCK_GATES = {"sg13g2_slgcp_1"}
TIES = {"sg13g2_tielo", "sg13g2_tiehi"}


# Liberty with only the spare types, cut from the kit's library at cell boundaries
def restrict_liberty(source, target):
    with open(source) as handle:
        text = handle.read()
    starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.M)]
    if not starts:
        sys.exit(f"FAIL spare-sizing: no cell in {source}")
    end_of_library = text.rstrip().rfind("}")
    kept = []
    found = set()
    for index, start in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else end_of_library
        name = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text[start:]).group(1)
        if name in SPARE_TYPES:
            kept.append(text[start:stop])
            found.add(name)
    missing = sorted(set(SPARE_TYPES) - found)
    if missing:
        sys.exit(f"FAIL spare-sizing: {', '.join(missing)} not in {source}")
    with open(target, "w") as handle:
        handle.write(text[:starts[0]] + "".join(kept) + "\n}\n")


def count_cells(netlist, report):
    with open(netlist) as handle:
        design = json.load(handle)
    counts = {}
    for module in design["modules"].values():
        for cell in module["cells"].values():
            counts[cell["type"]] = counts.get(cell["type"], 0) + 1

    foreign = sorted(name for name in counts if name not in SPARE_TYPES)
    gates = {name: number for name, number in counts.items() if name not in FLOPS | CLOCK_GATES | TIES}
    lines = ["Revision B spare cells", ""]
    lines.append(f"{'group':<12} {'cell':<20} {'count':>5}")
    for group, names in (("flops", FLOPS), ("clock gates", CLOCK_GATES), ("gates", set(gates)), ("ties", TIES)):
        for name in sorted(names):
            if counts.get(name, 0) or name not in SPARE_TYPES:
                lines.append(f"{group:<12} {name:<20} {counts.get(name, 0):>5}")
    lines.append("")
    lines.append(f"flops {sum(counts.get(n, 0) for n in FLOPS)}, clock gates {sum(counts.get(n, 0) for n in CLOCK_GATES)}, "
                 f"gates {sum(gates.values())}, ties {sum(counts.get(n, 0) for n in TIES)}, total {sum(counts.values())}")
    if foreign:
        lines.append(f"FAIL spare-sizing: cells outside the spare types: {', '.join(foreign)}")
    elif not counts:
        lines.append("FAIL spare-sizing: the netlist holds no cell")
    else:
        lines.append("PASS spare-sizing: every cell is a spare type")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if foreign or not counts else 0


if len(sys.argv) == 4 and sys.argv[1] == "liberty":
    restrict_liberty(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 4 and sys.argv[1] == "count":
    sys.exit(count_cells(sys.argv[2], sys.argv[3]))
else:
    sys.exit("usage: spare_sizing.py liberty SOURCE TARGET | count NETLIST REPORT")
