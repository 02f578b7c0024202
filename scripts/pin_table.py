#!/usr/bin/env python3
# ==============================================================================
# pin_table.py
# Pins by edge, layer and position from a DEF
# ==============================================================================
"""Usage: pin_table.py DEF RUN

Prints the pin table of the integration page as reStructuredText, to be
pasted between the comments that mark it there. Positions are pin centres in
um along the edge, from the die's southwest corner."""

import re
import sys

def_path, run = sys.argv[1], sys.argv[2]

# ------------------------------------------------------------------------------
# DEF pins
# ------------------------------------------------------------------------------
units = 1000.0
polygon = []
pins = []
with open(def_path) as design:
    in_pins = False
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            polygon = list(zip(numbers[0::2], numbers[1::2]))
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            fields = line.split()
            if fields[:1] == ["-"]:
                pins.append({"name": fields[1], "use": "SIGNAL", "shapes": []})
            if "USE" in fields:
                pins[-1]["use"] = fields[fields.index("USE") + 1]
            if "LAYER" in fields:
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line.split("(", 1)[1])]
                pins[-1]["shapes"].append((fields[fields.index("LAYER") + 1], numbers))
            if "FIXED" in fields or "PLACED" in fields:
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                if fields[-2] != "N":
                    sys.exit(f"pin_table: {pins[-1]['name']} has orientation {fields[-2]}, only N is read")
                pins[-1]["origin"] = numbers[:2]

if not polygon or not pins:
    sys.exit(f"pin_table: no DIEAREA or no PINS in {def_path}")

# ------------------------------------------------------------------------------
# Edges of the die polygon
# ------------------------------------------------------------------------------
# An edge on the bounding box takes its compass name; any other is an inner
# edge of the notch.
xs = [x for x, _ in polygon]
ys = [y for _, y in polygon]
edges = []
for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
    if x1 == x2:
        name = "west" if x1 == min(xs) else "east" if x1 == max(xs) else "notch, upright"
        edges.append((name, "y", (x1, min(y1, y2)), (x1, max(y1, y2))))
    else:
        name = "south" if y1 == min(ys) else "north" if y1 == max(ys) else "notch, level"
        edges.append((name, "x", (min(x1, x2), y1), (max(x1, x2), y1)))


def nearest_edge(x, y):
    def distance(edge):
        _, _, (x1, y1), (x2, y2) = edge
        dx = max(x1 - x, 0.0, x - x2)
        dy = max(y1 - y, 0.0, y - y2)
        return (dx * dx + dy * dy) ** 0.5
    return min(edges, key=distance)


# ------------------------------------------------------------------------------
# Groups by edge and bus
# ------------------------------------------------------------------------------
groups = {}
rails = {}
for pin in pins:
    if "origin" not in pin:
        sys.exit(f"pin_table: {pin['name']} is not placed")
    ox, oy = pin["origin"]
    if pin["use"] in ("POWER", "GROUND"):
        rails[pin["name"]] = [(layer, ox + (box[0] + box[2]) / 2) for layer, box in pin["shapes"]]
        continue
    layer, box = pin["shapes"][0]
    x = ox + (box[0] + box[2]) / 2
    y = oy + (box[1] + box[3]) / 2
    edge, axis, _, _ = nearest_edge(x, y)
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
    bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
    group = groups.setdefault((edge, bus), {"bits": [], "layers": set(), "positions": []})
    group["bits"].append(bit)
    group["layers"].add(layer)
    group["positions"].append(x if axis == "x" else y)


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    ranges = []
    for bit in bits:
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


edge_order = ["west", "north", "notch, upright", "notch, level", "south", "east"]
rows = []
for (edge, bus), group in sorted(groups.items(),
                                 key=lambda item: (edge_order.index(item[0][0]), min(item[1]["positions"]))):
    label = bus if group["bits"] == [None] else f"{bus}[{bit_ranges(group['bits'])}]"
    rows.append([edge, label, str(len(group["bits"])), ", ".join(sorted(group["layers"])),
                 f"{min(group['positions']):.3f}", f"{max(group['positions']):.3f}"])
for rail, straps in sorted(rails.items()):
    positions = sorted(x for _, x in straps)
    layers = ", ".join(sorted({layer for layer, _ in straps}))
    rows.append(["over the core", f"{rail} straps", str(len(straps)), layers,
                 f"{positions[0]:.3f}", f"{positions[-1]:.3f}"])

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
header = ["Edge", "Pins", "Count", "Layers", "From (um)", "To (um)"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
signal_count = sum(len(group["bits"]) for group in groups.values())

print(f".. Generated by scripts/pin_table.py from the final DEF of run {run}; do not edit.")
print()
print(f"The table below was generated by scripts/pin_table.py from the final DEF of run {run}.")
print(f"It holds {signal_count} signal pins and the straps of {len(rails)} supply pins.")
print()
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
