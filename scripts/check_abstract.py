#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_abstract.py : the abstract's obstructions cover the outline on every routing layer
# ---------------------------------------------------------------------------
# For each routing layer of the technology LEF, the outline less the layer's obstructions and pin shapes
# must be empty except within one pitch of a pin shape of that layer (the pin's access), and no
# obstruction may overlap a pin shape. Fails on a missing file, a LEF without SIZE or OBS, or a layer
# without obstructions.
#
# Usage: check_abstract.py --tech TECH.lef ABSTRACT.lef
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

UNITS = 1000


def fail(message):
    print(f"CHECK ABSTRACT FAIL: {message}")
    sys.exit(1)


def box(values):
    x0, y0, x1, y1 = (round(float(v) * UNITS) for v in values)
    return kdb.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shapes(body):
    """Rectangles by layer in a LEF PORT or OBS body."""
    found = {}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                fail(f"a RECT before any LAYER: {line.strip()}")
            found.setdefault(layer, kdb.Region()).insert(box(words[1:5]))
        elif words[0] not in ("PORT", "END", "CLASS"):
            fail(f"unparsed line in a shape list: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("abstract")
    args = parser.parse_args()
    for path in (args.tech, args.abstract):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    tech = Path(args.tech).read_text()
    pitch = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", tech, flags=re.S | re.M):
        if re.search(r"^\s*TYPE ROUTING", match.group(2), flags=re.M):
            value = re.search(r"^\s*PITCH ([\d.]+)", match.group(2), flags=re.M)
            if not value:
                fail(f"routing layer {match.group(1)} has no PITCH")
            pitch[match.group(1)] = float(value.group(1))
    if not pitch:
        fail(f"{args.tech} has no routing layer")

    text = Path(args.abstract).read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, flags=re.M)
    if not size:
        fail(f"{args.abstract} has no SIZE")
    outline = kdb.Region(box((0, 0, size.group(1), size.group(2))))
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*\n", text, flags=re.S | re.M)
    if not obs:
        fail(f"{args.abstract} has no OBS section")
    obstructions = shapes(obs.group(1))
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", text, flags=re.S | re.M):
        for port in re.finditer(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", pin.group(2), flags=re.S | re.M):
            for layer, region in shapes(port.group(1)).items():
                pins.setdefault(layer, kdb.Region())
                pins[layer] += region
    if not pins:
        fail(f"{args.abstract} has no pin shapes")

    faults = 0
    for layer in pitch:
        blocked = obstructions.get(layer, kdb.Region())
        pin_shapes = pins.get(layer, kdb.Region())
        access = pin_shapes.sized(round(pitch[layer] * UNITS))
        open_area = outline - blocked - pin_shapes
        gaps = (open_area - access).merged()
        overlap = (blocked & pin_shapes).merged()
        share = 100.0 * (outline - blocked).area() / outline.area()
        print(f"{layer}: {blocked.count()} obstruction rectangles, {pin_shapes.count()} pin shapes, "
              f"{share:.4f}% of the outline open, {gaps.count()} gaps away from a pin, {overlap.count()} pin overlaps")
        for polygon in list(gaps.each())[:5]:
            b = polygon.bbox()
            print(f"  gap on {layer}: {b.left / UNITS:.3f} {b.bottom / UNITS:.3f} {b.right / UNITS:.3f} {b.top / UNITS:.3f} um")
        for polygon in list(overlap.each())[:5]:
            b = polygon.bbox()
            print(f"  obstruction over a pin on {layer}: {b.left / UNITS:.3f} {b.bottom / UNITS:.3f} {b.right / UNITS:.3f} {b.top / UNITS:.3f} um")
        faults += gaps.count() + overlap.count()
    if faults:
        fail(f"{args.abstract}: {faults} gaps or pin overlaps in the obstructions")
    print(f"CHECK ABSTRACT PASS: {args.abstract} obstructs the outline on {', '.join(pitch)} but for pin access")


if __name__ == "__main__":
    main()
