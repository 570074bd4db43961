#!/usr/bin/env python3

import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db

UNITS = [
    ("u_core/u_fe/", "front end", (0, 158, 115)),
    ("u_core/u_eq/", "equalizer", (30, 80, 185)),
    ("u_core/u_ds/", "despreader", (220, 45, 30)),
    ("u_core/u_pl/", "pilot loops", (240, 170, 0)),
    ("u_core/u_of/", "output formatter", (235, 120, 205)),
    ("u_core/u_rf/", "register file, SPI", (115, 45, 160)),
    ("u_core/u_crt/", "clocks, resets, test", (120, 70, 20)),
    ("u_core/u_mbist/", "memory BIST", (30, 200, 235)),
    ("spare_", "spare cells", (200, 0, 60)),
]
SPARE_UNIT = len(UNITS) - 1
NO_UNIT = ("flow buffers, top level", (150, 150, 150))

# leaf names that repair, clock tree, hold fixing, antenna repair and scan stitching give their cells
INSERTED = re.compile(
    r"^(fanout\d+|fanout_tree_\d+|wire\d+|rebuffer\d+|split\d+|place\d+|hold\d+|load_slew\d+|max_length\d+"
    r"|max_cap\d+|input\d+|output\d+|clkbuf_.*|clkload\d+|clock_.*|delaybuf_.*|ANTENNA_.*|scan_lockup_.*)$")

# clock tree cells that the clock tree stage inserts
CLOCK_CELLS = re.compile(r"^clock_(tree|trunk|balance|delay|gate_copy|near)_")
TRUNK_RULE = "clock_trunk"
# tree nets this many levels above the leaf nets and higher are drawn at the greatest width
TREE_LEVELS = 3

MACRO_NAMES = [
    (re.compile(r"u_eq/gen_bank\[(\d+)\]"), lambda match: f"tap bank {match.group(1)}"),
    (re.compile(r"u_pl/u_chip_buffer_([a-z])\b"), lambda match: f"chip buffer {match.group(1).upper()}"),
    (re.compile(r"u_ds/u_buffer_(\d+)\b"), lambda match: f"despreading buffer {match.group(1)}"),
    (re.compile(r"u_of/u_symbol_buffer\b"), lambda match: "symbol buffer"),
]

# the text generator's glyph height at a magnification of 100, in its units
GLYPH_HEIGHT = 70000.0

PAGE = np.array((255, 255, 255), dtype=float)
DIE_FILL = np.array((236, 236, 236), dtype=float)
CORE_FILL = np.array((255, 255, 255), dtype=float)
MACRO_FILL = np.array((214, 214, 214), dtype=float)
PAD_FILL = np.array((222, 206, 170), dtype=float)
INK = np.array((20, 20, 20), dtype=float)
PAD_INK = np.array((110, 90, 60), dtype=float)
GREY_INK = np.array((90, 90, 90), dtype=float)
CLOCK_INK = np.array((10, 10, 10), dtype=float)
CLOCK_HALO = np.array((255, 255, 255), dtype=float)


class PictureError(Exception):
    pass


def read_lef(paths):
    masters = {}
    outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            raise PictureError(f"LEF file {path} is missing")
        name, size, kind, pin = None, None, None, None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    properties = False
                if properties:
                    continue
                if len(words) > 1 and (words[0] == "MACRO" or (words[0] == "SITE" and name is None)):
                    name, size, kind, pin = words[1], None, "SITE" if words[0] == "SITE" else "", None
                    outputs[name] = set()
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[name].add(pin)
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "CLASS" and kind != "SITE":
                    kind = " ".join(words[1:]).rstrip(";").strip()
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is None:
                        raise PictureError(f"{path}: macro {name} has no SIZE")
                    masters[name] = (size, kind)
                    name = None
    if not masters:
        raise PictureError("no macro sizes in the LEF files")
    return masters, outputs


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, masters):
    if not os.path.isfile(path):
        raise PictureError(f"DEF file {path} is missing")
    scale, die, design = None, None, None
    rows = []
    components = []
    expected = None
    statement = []
    in_components = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) < 4 or len(points) % 2:
                        raise PictureError(f"{path}:{number}: DIEAREA is not understood")
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    if scale is None:
                        raise PictureError(f"{path}:{number}: ROW ahead of UNITS")
                    rows.append(parse_row(path, number, line, masters, scale))
                elif words[0] == "COMPONENTS":
                    in_components = True
                    expected = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                components.append(parse_component(path, number, statement, masters))
                statement = []
        else:
            raise PictureError(f"{path}: no complete COMPONENTS section")
    if scale is None or die is None:
        raise PictureError(f"{path}: no UNITS or DIEAREA statement")
    if not rows:
        raise PictureError(f"{path}: no ROW statements to take the core area from")
    if expected is not None and expected != len(components):
        raise PictureError(f"{path}: COMPONENTS says {expected}, {len(components)} read")
    if design is None:
        raise PictureError(f"{path}: no DESIGN statement")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    return design, scale, die, core, components


def parse_row(path, number, line, masters, scale):
    match = re.match(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                     r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", line)
    if not match:
        raise PictureError(f"{path}:{number}: ROW statement is not understood")
    site, orient = match.group(1), match.group(4)
    x, y = int(match.group(2)), int(match.group(3))
    count_x, count_y = int(match.group(5) or 1), int(match.group(6) or 1)
    step_x, step_y = int(match.group(7) or 0), int(match.group(8) or 0)
    if site not in masters or masters[site][1] != "SITE":
        raise PictureError(f"{path}:{number}: site {site} is in none of the LEF files")
    width, height = (round(value * scale) for value in masters[site][0])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + step_x * (count_x - 1) + width, y + step_y * (count_y - 1) + height


def parse_component(path, number, words, masters):
    if words[0] != "-" or len(words) < 4:
        raise PictureError(f"{path}:{number}: component statement is not understood")
    name, master = unescape(words[1]), words[2]
    if master not in masters:
        raise PictureError(f"{path}:{number}: master {master} of {name} is in none of the LEF files")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
            except (IndexError, ValueError):
                raise PictureError(f"{path}:{number}: placement of {name} is not understood")
            return name, master, x, y, orient
    raise PictureError(f"{path}:{number}: {name} is not placed")


def read_clock_nets(path):
    pins = {}
    nets = []
    section, expected, counted = None, {}, {}
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("PINS", "NETS") and len(words) > 1:
                    section = words[0]
                    expected[section] = int(words[1]) if words[1].isdigit() else None
                    counted[section] = 0
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise PictureError(f"{path}:{number}: unfinished statement at END {section}")
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise PictureError(f"{path}:{number}: {section} statement is not understood")
            counted[section] += 1
            if section == "PINS":
                pins[unescape(statement[1])] = parse_pin(path, number, statement)
            elif "USE" in statement and statement[statement.index("USE") + 1] == "CLOCK":
                nets.append(parse_net(path, number, statement))
            statement = []
    for section in ("PINS", "NETS"):
        if section not in counted:
            raise PictureError(f"{path}: no {section} section, so the clock nets are unknown")
        if expected[section] is not None and expected[section] != counted[section]:
            raise PictureError(f"{path}: {section} says {expected[section]}, {counted[section]} read")
    return pins, nets


def parse_pin(path, number, words):
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                return direction, (int(words[index + 2]), int(words[index + 3]))
            except (IndexError, ValueError):
                raise PictureError(f"{path}:{number}: placement of pin {words[1]} is not understood")
    return direction, None


def parse_net(path, number, words):
    name = unescape(words[1])
    end = words.index("+") if "+" in words else len(words) - 1
    connections = []
    index = 2
    while index < end:
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise PictureError(f"{path}:{number}: connections of net {name} are not understood")
        connections.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
    return name, connections, rule


def clock_network(nets, pins, components, masters, outputs, scale):
    cells = {}
    for name, master, x, y, orient in components:
        (width, height), kind = masters[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        cells[name] = (master, (x, y, x + round(width * scale), y + round(height * scale)), kind)

    # driver of every clock net
    drivers = {}
    for name, connections, rule in nets:
        candidates = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in pins:
                    raise PictureError(f"clock net {name}: pin {pin} is not in the PINS section")
                if pins[pin][0] == "INPUT":
                    candidates.append((instance, pin))
            elif instance not in cells:
                raise PictureError(f"clock net {name}: component {instance} is not in the COMPONENTS section")
            elif pin in outputs.get(cells[instance][0], ()):
                candidates.append((instance, pin))
        if len(candidates) != 1:
            raise PictureError(f"clock net {name} has {len(candidates)} drivers")
        drivers[name] = candidates[0]
    loads = {name: [connection for connection in connections if connection != drivers[name]]
             for name, connections, rule in nets}
    driven = {instance: name for name, (instance, _) in drivers.items() if instance != "PIN"}
    heights = {}

    # levels above the leaf nets, whose loads drive no clock net
    def height(name):
        if name not in heights:
            heights[name] = 0
            below = [driven[instance] for instance, _ in loads[name] if instance in driven]
            heights[name] = 1 + max(height(net) for net in below) if below else 0
        return heights[name]

    def centre(instance, pin):
        if instance == "PIN":
            if pins[pin][1] is None:
                raise PictureError(f"clock pin {pin} is not placed")
            return pins[pin][1]
        x0, y0, x1, y1 = cells[instance][1]
        return (x0 + x1) / 2.0, (y0 + y1) / 2.0

    # one star for each net, ending at the outline of a macro to keep its name readable
    network = {"trunk": [], "tree": [], "leaf": []}
    counts = {"trunk": 0, "tree": 0, "leaf": 0}
    for name, connections, rule in nets:
        start = centre(*drivers[name])
        if rule == TRUNK_RULE:
            kind = "trunk"
        elif height(name):
            kind = "tree"
        else:
            kind = "leaf"
        counts[kind] += 1
        for instance, pin in loads[name]:
            end = centre(instance, pin)
            if instance != "PIN" and cells[instance][2].startswith("BLOCK"):
                end = clip_to_box(start, end, cells[instance][1])
            network[kind].append((height(name), start, end))
    return network, counts


def clip_to_box(start, end, box):
    x0, y0, x1, y1 = box
    if x0 <= start[0] <= x1 and y0 <= start[1] <= y1:
        return end
    entry = 0.0
    for position, delta, low, high in ((start[0], end[0] - start[0], x0, x1), (start[1], end[1] - start[1], y0, y1)):
        if delta:
            near = min((low - position) / delta, (high - position) / delta)
            entry = max(entry, near)
    return start[0] + entry * (end[0] - start[0]), start[1] + entry * (end[1] - start[1])


def classify(components, masters, scale, clock=False):
    unit_boxes = [[] for _ in range(len(UNITS) + 1)]
    macros, pads, covers, clock_boxes = [], [], [], []
    for name, master, x, y, orient in components:
        (width, height), kind = masters[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + round(width * scale), y + round(height * scale))
        if kind.startswith("BLOCK"):
            macros.append((name, master, box))
        elif kind.startswith("PAD"):
            pads.append(box)
        elif kind.startswith("COVER"):
            covers.append(box)
        elif kind == "CORE SPACER":
            continue
        elif clock and CLOCK_CELLS.match(name.rsplit("/", 1)[-1]):
            clock_boxes.append(box)
        else:
            unit_boxes[unit_of(name)].append(box)
    return unit_boxes, macros, pads, covers, clock_boxes


# spare cells that stand within reach of each other, as one box a cluster
def cluster_boxes(boxes, reach):
    clusters = []
    for box in sorted(boxes):
        for index, cluster in enumerate(clusters):
            if box[0] <= cluster[2] + reach and box[2] >= cluster[0] - reach and \
                    box[1] <= cluster[3] + reach and box[3] >= cluster[1] - reach:
                clusters[index] = (min(box[0], cluster[0]), min(box[1], cluster[1]), max(box[2], cluster[2]),
                                   max(box[3], cluster[3]))
                break
        else:
            clusters.append(box)
    return clusters


def unit_of(name):
    if INSERTED.match(name.rsplit("/", 1)[-1]):
        return len(UNITS)
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return len(UNITS)


def macro_label(name):
    for pattern, label in MACRO_NAMES:
        match = pattern.search(name)
        if match:
            return label(match)
    leaf = re.sub(r"\.u_macro$", "", name).rsplit("/", 1)[-1].split(".")[-1]
    return re.sub(r"^(u|gen)_", "", leaf).replace("_", " ")


class Canvas:
    def __init__(self, die, pixel, left, top):
        self.image = None
        self.die = die
        self.pixel = pixel
        self.left = left
        self.top = top
        self.columns = -(-(die[2] - die[0]) // pixel)
        self.rows = -(-(die[3] - die[1]) // pixel)

    def to_pixels(self, box):
        x0, y0, x1, y1 = box
        return (self.left + (x0 - self.die[0]) / self.pixel, self.top + (self.die[3] - y1) / self.pixel,
                self.left + (x1 - self.die[0]) / self.pixel, self.top + (self.die[3] - y0) / self.pixel)

    def coverage(self, boxes):
        region = db.Region()
        for box in boxes:
            region.insert(db.Box(*box))
        region.merge()
        origin = db.Point(self.die[0], self.die[1])
        step = db.Vector(self.pixel, self.pixel)
        area = np.array(region.rasterize(origin, step, step, self.columns, self.rows), dtype=float)
        return np.clip(area / float(self.pixel) ** 2, 0.0, 1.0)[::-1, :]

    def blend(self, fraction, colour):
        view = self.image[self.top:self.top + self.rows, self.left:self.left + self.columns]
        view += fraction[..., None] * (np.asarray(colour, dtype=float) - view)

    def fill(self, box, colour):
        x0, y0, x1, y1 = (int(round(value)) for value in box)
        self.image[max(y0, 0):y1, max(x0, 0):x1] = colour

    def outline(self, box, colour, thickness=1, dash=0):
        x0, y0, x1, y1 = (int(round(value)) for value in box)
        x1, y1 = max(x1, x0 + 1), max(y1, y0 + 1)
        mask_x = np.ones(x1 - x0 + thickness, dtype=bool)
        mask_y = np.ones(y1 - y0 + thickness, dtype=bool)
        if dash:
            mask_x = (np.arange(mask_x.size) // dash) % 2 == 0
            mask_y = (np.arange(mask_y.size) // dash) % 2 == 0
        for row in (y0, y1 - thickness):
            segment = self.image[row:row + thickness, x0:x1 + thickness]
            segment[:, mask_x[:segment.shape[1]]] = colour
        for column in (x0, x1 - thickness):
            segment = self.image[y0:y1 + thickness, column:column + thickness]
            segment[mask_y[:segment.shape[0]], :] = colour

    def stroke(self, segments, radius):
        mask = np.zeros(self.image.shape[:2])
        reach = radius + 1.0
        for (x0, y0), (x1, y1) in segments:
            column0 = max(int(np.floor(min(x0, x1) - reach)), 0)
            column1 = min(int(np.ceil(max(x0, x1) + reach)) + 1, mask.shape[1])
            row0 = max(int(np.floor(min(y0, y1) - reach)), 0)
            row1 = min(int(np.ceil(max(y0, y1) + reach)) + 1, mask.shape[0])
            if column1 <= column0 or row1 <= row0:
                continue
            xs = np.arange(column0, column1) + 0.5 - x0
            ys = np.arange(row0, row1)[:, None] + 0.5 - y0
            dx, dy = x1 - x0, y1 - y0
            length = dx * dx + dy * dy
            t = np.clip((xs * dx + ys * dy) / length, 0.0, 1.0) if length else np.zeros((ys.size, xs.size))
            distance = np.hypot(xs - t * dx, ys - t * dy)
            view = mask[row0:row1, column0:column1]
            np.maximum(view, np.clip(radius + 0.5 - distance, 0.0, 1.0), out=view)
        return mask

    def lines(self, segments, radius, halo, strength, colour=CLOCK_INK):
        if halo:
            self.image += (0.8 * self.stroke(segments, radius + halo))[..., None] * (CLOCK_HALO - self.image)
        ink = strength * self.stroke(segments, radius)
        self.image += ink[..., None] * (np.asarray(colour, dtype=float) - self.image)

    def text(self, x, y, words, height, colour=INK, anchor="left"):
        glyphs = db.TextGenerator.default_generator().text(words, 0.001, 100.0)
        if glyphs.is_empty():
            return
        step = max(int(GLYPH_HEIGHT / height), 1)
        columns = int(glyphs.bbox().right / step) + 3
        rows = int(GLYPH_HEIGHT / step) + 3
        origin = db.Point(-step, -step)
        area = glyphs.rasterize(origin, db.Vector(step, step), db.Vector(step, step), columns, rows)
        coverage = np.clip(np.array(area, dtype=float) / float(step) ** 2, 0.0, 1.0)[::-1, :]
        if anchor == "centre":
            x -= columns / 2.0
            y -= rows / 2.0
        top, left = int(round(y)) - 1, int(round(x)) - 1
        row0, column0 = max(top, 0), max(left, 0)
        row1 = min(top + rows, self.image.shape[0])
        column1 = min(left + columns, self.image.shape[1])
        if row1 <= row0 or column1 <= column0:
            return
        part = coverage[row0 - top:row1 - top, column0 - left:column1 - left]
        view = self.image[row0:row1, column0:column1]
        view += part[..., None] * (np.asarray(colour, dtype=float) - view)


def text_width(words, height):
    glyphs = db.TextGenerator.default_generator().text(words, 0.001, 100.0)
    return glyphs.bbox().right * height / GLYPH_HEIGHT if not glyphs.is_empty() else 0.0


def wrap(label, width, height):
    lines = [label]
    if text_width(label, height) > width:
        lines = []
        for word in label.split():
            if lines and text_width(lines[-1] + " " + word, height) <= width:
                lines[-1] += " " + word
            else:
                lines.append(word)
    return lines if all(text_width(line, height) <= width for line in lines) else None


def scale_length(width_um):
    target = width_um / 4.0
    for value in (1000, 500, 200, 100, 50, 20, 10):
        if value <= target:
            return value
    return 10


def legend_entries(counts, macros, detailed, clock=None):
    entries = []
    for index, count in enumerate(counts):
        label, colour = (UNITS[index][1], UNITS[index][2]) if index < len(UNITS) else NO_UNIT
        entries.append(("cells", label, colour, f"{count} cells" if detailed else None))
    if clock:
        nets = clock["counts"]["tree"] + clock["counts"]["leaf"]
        entries.append(("clock", "clock tree", CLOCK_INK,
                        f"{nets} nets, {len(clock['cells'])} cells" if detailed else None))
        entries.append(("trunk", "clock trunk", CLOCK_INK, f"{clock['counts']['trunk']} nets" if detailed else None))
    entries.append(("macro", f"SRAM macro ({len(macros)})", MACRO_FILL, None))
    entries.append(("pad", "pad ring", PAD_FILL, None))
    entries.append(("core", "core outline", INK, None))
    return entries


def draw(path, width, design, def_name, scale, die, core, unit_boxes, macros, pads, covers, clock=None):
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    side = width >= 1000
    font = max(8.0, width / 110.0)
    margin = int(font * 1.5)
    swatch = int(font * 1.3)
    counts = [len(boxes) for boxes in unit_boxes]
    entries = legend_entries(counts, macros, side, clock)
    entry_width = swatch + font * 0.6 + max(text_width(label, font) for _, label, _, _ in entries) + font
    entry_height = font * (2.6 if side else 1.9)
    if side:
        legend_width = int(max(entry_width, text_width(design, font * 1.2), text_width(def_name, font * 0.9),
                               text_width("1000 um, die 10000 x 10000 um", font)))
        panel = width - legend_width - 3 * margin
    else:
        panel = width - 2 * margin
    pixel = -(-max(die_width, die_height) // panel)
    canvas = Canvas(die, pixel, margin, margin)
    if side:
        legend_x, legend_y = margin * 2 + canvas.columns, margin
        height = max(canvas.rows + 2 * margin, int(legend_y + font * 4 + entry_height * len(entries) + font * 8))
    else:
        per_column = max(int(canvas.columns // entry_width), 1)
        legend_rows = -(-len(entries) // per_column)
        legend_x, legend_y = margin, margin * 2 + canvas.rows
        height = int(legend_y + font * 1.8 + entry_height * legend_rows + font * 4 + margin)
    canvas.image = np.tile(PAGE, (height, width, 1))

    # die, core, cells
    canvas.fill(canvas.to_pixels(die), DIE_FILL)
    canvas.fill(canvas.to_pixels(core), CORE_FILL)
    for index, boxes in enumerate(unit_boxes):
        colour = UNITS[index][2] if index < len(UNITS) else NO_UNIT[1]
        if boxes:
            # a pixel half covered by cells shows the unit colour at full strength
            canvas.blend(np.clip(canvas.coverage(boxes) * 2.0, 0.0, 1.0), colour)
    if clock and clock["cells"]:
        canvas.blend(np.clip(canvas.coverage(clock["cells"]) * 2.0, 0.0, 1.0), CLOCK_INK)

    # a spare cluster is a few cells, so it is ringed to show at the scale of the die
    ring = round(20 * scale)
    for x0, y0, x1, y1 in cluster_boxes(unit_boxes[SPARE_UNIT], round(30 * scale)):
        canvas.outline(canvas.to_pixels((x0 - ring, y0 - ring, x1 + ring, y1 + ring)), UNITS[SPARE_UNIT][2],
                       max(1, int(round(width / 700.0))))

    # pad ring and macros
    thin = max(1, int(round(width / 1600.0)))
    thick = max(1, int(round(width / 700.0)))
    for box in pads:
        canvas.fill(canvas.to_pixels(box), PAD_FILL)
    for box in pads + covers:
        canvas.outline(canvas.to_pixels(box), PAD_INK, thin)
    canvas.outline(canvas.to_pixels(core), INK, thin, dash=max(3, int(font / 2)))
    canvas.outline(canvas.to_pixels(die), INK, thick)
    labels = []
    for name, master, box in sorted(macros):
        pixels = canvas.to_pixels(box)
        canvas.fill(pixels, MACRO_FILL)
        canvas.outline(pixels, INK, thick)
        labels.append((macro_label(name), pixels))
    missing = []
    for label, (x0, y0, x1, y1) in labels:
        size = font * 1.1
        lines = None
        while size >= 6.0 and lines is None:
            lines = wrap(label, x1 - x0 - 2 * thick - 2, size)
            if lines and len(lines) * size * 1.4 - size * 0.4 > y1 - y0 - 2 * thick - 2:
                lines = None
            if lines is None:
                size -= 0.5
        if lines is None:
            missing.append(label)
            continue
        first = (y0 + y1) / 2.0 - (len(lines) - 1) * size * 0.7
        for number, line in enumerate(lines):
            canvas.text((x0 + x1) / 2.0, first + number * size * 1.4, line, size, anchor="centre")

    # clock tree, leaf nets first so that the upper levels stay on top
    if clock:
        widths = clock_widths(width)
        for kind, level in [("leaf", 0)] + [("tree", level) for level in range(1, TREE_LEVELS + 1)] + [("trunk", 0)]:
            segments = [(point(canvas, start), point(canvas, end)) for height, start, end in clock["network"][kind]
                        if kind != "tree" or min(height, TREE_LEVELS) == level]
            canvas.lines(segments, *widths[kind if kind != "tree" else level])

    # legend
    x, y = legend_x, legend_y
    if side:
        canvas.text(x, y, design, font * 1.2)
        canvas.text(x, y + font * 1.8, def_name, font * 0.9, colour=GREY_INK)
        y += font * 4
    else:
        canvas.text(x, y, f"{design}  {def_name}", font, colour=GREY_INK)
        y += font * 1.8
    top = y
    for number, (kind, label, colour, note) in enumerate(entries):
        if not side:
            x = legend_x + (number // legend_rows) * entry_width
            y = top + (number % legend_rows) * entry_height
        box = (x, y, x + swatch, y + swatch)
        if kind == "core":
            canvas.outline((x, y + swatch / 2.0 - thin, x + swatch, y + swatch / 2.0 + thin), INK, thin, dash=3)
        elif kind in ("clock", "trunk"):
            middle = y + swatch / 2.0
            if kind == "clock":
                cell = swatch * 0.3
                canvas.fill((x + swatch - cell, middle - cell / 2.0, x + swatch, middle + cell / 2.0), colour)
            canvas.lines([((x, middle), (x + swatch, middle))], *clock_widths(width)[2 if kind == "clock" else kind])
        else:
            canvas.fill(box, colour)
        if kind == "macro":
            canvas.outline(box, INK, thick)
        if kind == "pad":
            canvas.outline(box, PAD_INK, thin)
        text_x = x + swatch + font * 0.6
        if note:
            canvas.text(text_x, y + swatch / 2.0 - font * 0.75, label, font)
            canvas.text(text_x, y + swatch / 2.0 + font * 0.5, note, font * 0.75, colour=GREY_INK)
        else:
            canvas.text(text_x, y + swatch / 2.0 - font / 2.0, label, font)
        if side:
            y += entry_height
    if not side:
        x, y = legend_x, top + legend_rows * entry_height
    y += font * 1.2

    # scale bar
    microns = scale_length(die_width / scale)
    length = microns * scale / pixel
    bar = max(2, int(font / 3))
    canvas.fill((x, y, x + length, y + bar), INK)
    canvas.fill((x, y - bar, x + thin, y + 2 * bar), INK)
    canvas.fill((x + length - thin, y - bar, x + length, y + 2 * bar), INK)
    words = f"{microns} um, die {die_width / scale:.0f} x {die_height / scale:.0f} um"
    if side:
        canvas.text(x, y + bar * 2 + font * 0.6, words, font)
    else:
        canvas.text(x + length + font * 0.8, y + bar / 2.0 - font / 2.0, words, font)

    write_png(path, np.clip(np.round(canvas.image), 0, 255).astype(np.uint8))
    return counts, missing


def clock_widths(width):
    # radius of the line, width of its halo in pixels and strength of its ink, for each level
    line = max(width / 1600.0, 0.5)
    widths = {"leaf": (0.3 * line, 0.0, 0.45), "trunk": (1.8 * line, 1.2 * line, 1.0)}
    for level in range(1, TREE_LEVELS + 1):
        widths[level] = ((0.2 + 0.3 * level) * line, 0.7 * line, 1.0)
    return widths


def point(canvas, position):
    return (canvas.left + (position[0] - canvas.die[0]) / canvas.pixel,
            canvas.top + (canvas.die[3] - position[1]) / canvas.pixel)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--small", help="second, smaller picture")
    parser.add_argument("--small-width", type=int, default=500)
    parser.add_argument("--clock", action="store_true", help="draw the clock nets over the units")
    args = parser.parse_args()

    try:
        masters, outputs = read_lef(args.lef)
        design, scale, die, core, components = read_def(args.def_file, masters)
        unit_boxes, macros, pads, covers, clock_boxes = classify(components, masters, scale, args.clock)
        clock = None
        if args.clock:
            pins, nets = read_clock_nets(args.def_file)
            if not nets:
                raise PictureError(f"{args.def_file}: no net with USE CLOCK")
            network, net_counts = clock_network(nets, pins, components, masters, outputs, scale)
            clock = {"network": network, "counts": net_counts, "cells": clock_boxes}
        pictures = [(args.png, args.width)]
        if args.small:
            pictures.append((args.small, args.small_width))
        for path, width in pictures:
            counts, missing = draw(path, width, design, os.path.basename(args.def_file), scale, die, core,
                                   unit_boxes, macros, pads, covers, clock)
            print(f"unit_picture: {path}, {width} px wide")
            for label in missing:
                print(f"unit_picture: no room for the label {label} in {path}")
    except (PictureError, OSError, ValueError) as error:
        print(f"unit_picture: {error}", file=sys.stderr)
        return 1

    for index, count in enumerate(counts):
        label = UNITS[index][1] if index < len(UNITS) else NO_UNIT[0]
        print(f"  {label:26s} {count:6d} cells")
    print(f"  {'SRAM macros':26s} {len(macros):6d}")
    print(f"  {'pad ring cells':26s} {len(pads):6d}")
    if clock:
        print(f"  {'clock buffers':26s} {len(clock_boxes):6d}")
        for kind in ("trunk", "tree", "leaf"):
            print(f"  {'clock ' + kind + ' nets':26s} {net_counts[kind]:6d}  {len(network[kind]):6d} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
