#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static IR drop map of one rail as PNG
# ============================================================================

import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy as np

# ----------------------------------------------------------------------------
# Glyphs, 5 x 7
# ----------------------------------------------------------------------------
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01111 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
}


def draw_text(image, x, y, text, color, scale=2):
    for char in text:
        rows = GLYPHS.get(char, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = color
        x += 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Colour scale, dark blue to yellow
# ----------------------------------------------------------------------------
STOPS = np.array([
    [0.00, 48, 18, 59],
    [0.25, 65, 105, 225],
    [0.50, 30, 180, 160],
    [0.75, 170, 220, 50],
    [1.00, 250, 240, 30],
])


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    result = np.empty(fraction.shape + (3,), dtype=np.uint8)
    for channel in range(3):
        result[..., channel] = np.interp(fraction, STOPS[:, 0], STOPS[:, channel + 1])
    return result


# ----------------------------------------------------------------------------
# Layout: outline from DIEAREA, macros from COMPONENTS and their LEF size
# ----------------------------------------------------------------------------
def read_layout(def_path, platform):
    outline = None
    macros = []
    units = 1000.0
    sizes = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(v) / units for v in re.findall(r"-?\d+", line)]
                outline = list(zip(values[0::2], values[1::2]))
                if len(outline) == 2:
                    (x0, y0), (x1, y1) = outline
                    outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            elif "fakeram" in line:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    if master not in sizes:
                        lef = os.path.join(platform, "lef", master + ".lef")
                        with open(lef) as lef_handle:
                            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_handle.read()).groups()
                        sizes[master] = (float(width), float(height))
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    left, bottom = float(x) / units, float(y) / units
                    macros.append((name, left, bottom, left + width, bottom + height))
            elif line.startswith("PINS") or line.startswith("NETS"):
                break
    return outline, macros


def inside_polygon(xs, ys, polygon):
    inside = np.zeros(xs.shape, dtype=bool)
    count = len(polygon)
    for index in range(count):
        x0, y0 = polygon[index]
        x1, y1 = polygon[(index + 1) % count]
        crosses = (y0 > ys) != (y1 > ys)
        with np.errstate(divide="ignore", invalid="ignore"):
            at = x0 + (ys - y0) * (x1 - x0) / (y1 - y0)
        inside ^= crosses & (xs < at)
    return inside


# ----------------------------------------------------------------------------
# Voltages
# ----------------------------------------------------------------------------
def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        column = {name: index for index, name in enumerate(header)}
        for row in reader:
            names.append(row[column["Instance"]])
            xs.append(row[column["X location"]])
            ys.append(row[column["Y location"]])
            volts.append(row[column["Voltage"]])
    return names, np.array(xs, dtype=float), np.array(ys, dtype=float), np.array(volts, dtype=float)


def supply_of(folder, rail):
    log = os.path.join(folder, rail + ".log")
    if os.path.exists(log):
        with open(log) as handle:
            match = re.search(r"Supply voltage\s*:\s*([-\d.eE+]+)", handle.read())
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of each rail from sign-off's ir folder.")
    parser.add_argument("ir_dir", help="folder holding RAIL.voltage.csv")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--def", dest="def_path", help="layout DEF for the outline and macros "
                        "(default: ../layout/final.def beside the ir folder)")
    parser.add_argument("--out", default="doc", help="folder for ir_RAIL.png")
    parser.add_argument("--vdd", type=float, default=0.7, help="supply voltage where the log gives none")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent of the supply")
    parser.add_argument("--pixel", type=float, default=1.0, help="um per map pixel")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    def_path = arguments.def_path or os.path.join(os.path.dirname(os.path.abspath(arguments.ir_dir)), "layout", "final.def")
    outline, macros = (read_layout(def_path, platform) if os.path.exists(def_path) else (None, []))
    if outline is None:
        print(f"ir_map: no layout DEF at {def_path}, outline and macros left out")

    failed = False
    os.makedirs(arguments.out, exist_ok=True)
    for rail in arguments.rails:
        path = os.path.join(arguments.ir_dir, rail + ".voltage.csv")
        if not os.path.exists(path):
            print(f"ir_map FAIL  no {path}")
            failed = True
            continue
        names, xs, ys, volts = read_voltages(path)
        if len(volts) == 0:
            print(f"ir_map FAIL  {path} holds no point")
            failed = True
            continue
        supply = supply_of(arguments.ir_dir, rail)
        if supply is None:
            supply = arguments.vdd if rail != "VSS" else 0.0
        rail_voltage = arguments.vdd if supply == 0.0 else supply

        # Ground rails rise, supply rails sag
        drops = (volts - supply) if supply == 0.0 else (supply - volts)
        worst = int(np.argmax(drops))
        worst_mv = drops[worst] * 1000.0
        limit_mv = arguments.limit / 100.0 * rail_voltage * 1000.0
        percent = 100.0 * drops[worst] / rail_voltage

        # Map, worst drop in each pixel
        if outline:
            x_low = min(x for x, _ in outline)
            y_low = min(y for _, y in outline)
            x_high = max(x for x, _ in outline)
            y_high = max(y for _, y in outline)
        else:
            x_low, y_low, x_high, y_high = xs.min(), ys.min(), xs.max(), ys.max()
        pixel = arguments.pixel
        width = int(np.ceil((x_high - x_low) / pixel)) + 1
        height = int(np.ceil((y_high - y_low) / pixel)) + 1
        grid = np.full((height, width), -1.0)
        columns = np.clip(((xs - x_low) / pixel).astype(int), 0, width - 1)
        rows = np.clip(((y_high - ys) / pixel).astype(int), 0, height - 1)
        np.maximum.at(grid, (rows, columns), drops)

        scale = 2
        margin = 16
        legend = 60
        image = np.full((height * scale + 2 * margin + legend, width * scale + 2 * margin, 3), 255, dtype=np.uint8)
        tile = colours(grid / max(drops[worst], 1e-12))
        tile[grid < 0] = (200, 200, 200)
        if outline:
            centre_x = x_low + (np.arange(width) + 0.5) * pixel
            centre_y = y_high - (np.arange(height) + 0.5) * pixel
            grid_x, grid_y = np.meshgrid(centre_x, centre_y)
            tile[~inside_polygon(grid_x, grid_y, outline)] = (255, 255, 255)
        tile = np.repeat(np.repeat(tile, scale, axis=0), scale, axis=1)
        image[margin:margin + tile.shape[0], margin:margin + tile.shape[1]] = tile

        def to_image(x, y):
            return (margin + int(round((x - x_low) / pixel * scale)),
                    margin + int(round((y_high - y) / pixel * scale)))

        def line(x0, y0, x1, y1, colour):
            steps = max(abs(x1 - x0), abs(y1 - y0), 1)
            for step in range(steps + 1):
                column = x0 + (x1 - x0) * step // steps
                row = y0 + (y1 - y0) * step // steps
                if 0 <= row < image.shape[0] and 0 <= column < image.shape[1]:
                    image[row, column] = colour

        for name, left, bottom, right, top in macros:
            (x0, y0), (x1, y1) = to_image(left, top), to_image(right, bottom)
            for a, b in (((x0, y0), (x1, y0)), ((x1, y0), (x1, y1)), ((x1, y1), (x0, y1)), ((x0, y1), (x0, y0))):
                line(*a, *b, (255, 255, 255))
        if outline:
            for index in range(len(outline)):
                line(*to_image(*outline[index]), *to_image(*outline[(index + 1) % len(outline)]), (0, 0, 0))

        # Worst point
        column, row = to_image(xs[worst], ys[worst])
        for offset in range(-8, 9):
            for thickness in (-1, 0, 1):
                for y, x in ((row + offset, column + thickness), (row + thickness, column + offset)):
                    if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
                        image[y, x] = (230, 0, 0)

        # Legend
        bar_top = margin + height * scale + 12
        bar_width = min(300, width * scale // 2)
        bar = colours(np.linspace(0.0, 1.0, bar_width))
        image[bar_top:bar_top + 12, margin:margin + bar_width] = bar[np.newaxis, :, :]
        draw_text(image, margin, bar_top + 18, "0", (0, 0, 0))
        top_label = f"{worst_mv:.1f} mV"
        draw_text(image, margin + bar_width - 12 * len(top_label), bar_top + 18, top_label, (0, 0, 0))
        draw_text(image, margin + bar_width + 40, bar_top, f"{rail} worst {worst_mv:.1f} mV ({percent:.2f}%)", (0, 0, 0))
        draw_text(image, margin + bar_width + 40, bar_top + 18,
                  f"at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, limit {limit_mv:.1f} mV", (0, 0, 0))

        out_path = os.path.join(arguments.out, f"ir_{rail}.png")
        write_png(out_path, image)

        inside = ""
        for name, left, bottom, right, top in macros:
            if left <= xs[worst] <= right and bottom <= ys[worst] <= top:
                inside = f", in macro {name}"
        verdict = "PASS" if percent < arguments.limit else "FAIL"
        print(f"{rail}: {len(volts)} points, worst drop {worst_mv:.2f} mV ({percent:.2f}% of {rail_voltage:.2f} V) "
              f"at ({xs[worst]:.3f}, {ys[worst]:.3f}) um on {names[worst]}{inside}, "
              f"mean {1000.0 * drops.mean():.2f} mV")
        print(f"ir_map {verdict}  {rail} {percent:.2f}% against {arguments.limit:.0f}%, map {out_path}")
        failed |= verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
