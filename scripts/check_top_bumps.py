#!/usr/bin/env python3
import re
import sys
import tomllib

config_path, def_path = sys.argv[1:3]
with open(config_path, "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]

units = 1000
shapes = {}
net = None
in_special = False
wire = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
with open(def_path) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            for layer, width, x0, y0, x1, y1 in wire.findall(line):
                x0, y0, width = int(x0), int(y0), int(width)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                half = width / 2
                box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                       max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
                shapes.setdefault((net, layer), []).append(box)

missing = []
count = 0
for net_name, points in sources.items():
    for layer, x, y in points:
        count += 1
        px, py = x * units, y * units
        if not any(x0 <= px <= x1 and y0 <= py <= y1 for x0, y0, x1, y1 in shapes.get((net_name, layer), [])):
            missing.append(f"{net_name} {layer} ({x}, {y})")

for line in missing:
    print(f"off the metal of its net: {line}")
print(f"bumps: {count - len(missing)} of {count} source points on a strap of their net")
sys.exit(1 if missing else 0)
