#!/usr/bin/env python3

import argparse
import csv
import struct
import sys
import zlib

import numpy as np

BINS = 256
SCALE = 2
MARGIN = 24
BAR_HEIGHT = 16
BACKGROUND = (96, 96, 96)

# blue for no drop, red for the largest drop of either rail
RAMP = np.array([(0, 0, 160), (0, 160, 255), (0, 200, 80), (255, 230, 0), (230, 0, 0)], dtype=float)

GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "000", "111", "111", "101"],
    "V": ["101", "101", "101", "101", "010"],
    "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"],
}


def read_drops(path, feed_volts):
    xs, ys, drops, names = [], [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(feed_volts - float(row["Voltage"])))
            names.append((row["Instance"], row["Terminal"], row["Layer"]))
    if not drops:
        raise SystemExit(f"ir_picture: no voltages in {path}")
    return np.array(xs), np.array(ys), np.array(drops), names


def drop_map(xs, ys, drops, die):
    x0, y0, x1, y1 = die
    columns = np.clip(((xs - x0) / (x1 - x0) * BINS).astype(int), 0, BINS - 1)
    rows = np.clip(((y1 - ys) / (y1 - y0) * BINS).astype(int), 0, BINS - 1)
    grid = np.full((BINS, BINS), np.nan)
    order = np.argsort(drops)
    grid[rows[order], columns[order]] = drops[order]
    return grid, rows, columns


def colours(values, top):
    position = np.clip(values / top, 0.0, 1.0) * (len(RAMP) - 1)
    stops = np.arange(len(RAMP))
    return np.stack([np.interp(position, stops, RAMP[:, channel]) for channel in range(3)], axis=-1)


def text(image, row, column, words, size=3):
    for character in words:
        for glyph_row, bits in enumerate(GLYPHS[character]):
            for glyph_column, bit in enumerate(bits):
                if bit == "1":
                    top = row + glyph_row * size
                    left = column + glyph_column * size
                    image[top:top + size, left:left + size] = 0
        column += 4 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("png")
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--rail", nargs=3, action="append", required=True, metavar=("NET", "FEED_VOLTS", "VOLTAGE_CSV"))
    args = parser.parse_args()

    rails = []
    for net, feed, path in args.rail:
        if any(character not in GLYPHS for character in net):
            raise SystemExit(f"ir_picture: no glyph for the net name {net}")
        rails.append((net, read_drops(path, float(feed))))
    top = max(drops.max() for _, (_, _, drops, _) in rails)
    if top <= 0.0:
        raise SystemExit("ir_picture: every drop is zero")

    panel = BINS * SCALE
    width = MARGIN + len(rails) * (panel + MARGIN)
    height = MARGIN * 3 + panel + BAR_HEIGHT + 24
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    for index, (net, (xs, ys, drops, names)) in enumerate(rails):
        grid, rows, columns = drop_map(xs, ys, drops, args.die)
        painted = np.where(np.isnan(grid)[..., None], np.array(BACKGROUND, dtype=float), colours(np.nan_to_num(grid), top))
        painted = painted.astype(np.uint8).repeat(SCALE, axis=0).repeat(SCALE, axis=1)
        left = MARGIN + index * (panel + MARGIN)
        image[MARGIN * 2:MARGIN * 2 + panel, left:left + panel] = painted
        image[MARGIN * 2 - 1, left - 1:left + panel + 1] = 0
        image[MARGIN * 2 + panel, left - 1:left + panel + 1] = 0
        image[MARGIN * 2 - 1:MARGIN * 2 + panel + 1, left - 1] = 0
        image[MARGIN * 2 - 1:MARGIN * 2 + panel + 1, left + panel] = 0
        text(image, MARGIN // 2, left, net)

        # worst pin, marked by a cross
        worst = int(np.argmax(drops))
        centre_row = MARGIN * 2 + rows[worst] * SCALE + SCALE // 2
        centre_column = left + columns[worst] * SCALE + SCALE // 2
        for width_px, shade in ((1, 0), (0, 255)):
            for offset in range(-9, 10):
                for row, column in ((centre_row + offset, centre_column), (centre_row, centre_column + offset)):
                    if MARGIN * 2 <= row < MARGIN * 2 + panel and left <= column < left + panel:
                        image[row - width_px:row + width_px + 1, column - width_px:column + width_px + 1] = shade
        instance, terminal, layer = names[worst]
        print(f"{net}: worst {1000.0 * drops[worst]:.2f} mV at {instance}/{terminal} on {layer} "
              f"({xs[worst]:.2f}, {ys[worst]:.2f}) um")

    # scale from 0 to the largest drop
    bar_top = MARGIN * 2 + panel + MARGIN
    bar_width = width - 2 * MARGIN
    ramp = colours(np.linspace(0.0, top, bar_width), top).astype(np.uint8)
    image[bar_top:bar_top + BAR_HEIGHT, MARGIN:MARGIN + bar_width] = ramp[None, :, :]
    text(image, bar_top + BAR_HEIGHT + 4, MARGIN, "0")
    label = f"{1000.0 * top:.2f} mV"
    text(image, bar_top + BAR_HEIGHT + 4, MARGIN + bar_width - 12 * len(label), label)

    write_png(args.png, image)
    print(f"drop map: {args.png}, scale 0 to {1000.0 * top:.2f} mV, grey where no supply pin lies")


if __name__ == "__main__":
    sys.exit(main())
