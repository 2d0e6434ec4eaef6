#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# abstract_obstructions.py : obstructions of the abstract over the whole outline
# ---------------------------------------------------------------------------
# write_abstract_lef obstructs each layer over the extent of the block's own shapes, which stops short of
# the outline (2.16 um at the east edge and 1.34 um at the north edge in R16) and covers the pins
# themselves. This rewrites the OBS section: every routing and cut layer of the stack is obstructed over
# the whole outline except a keep-out around each pin shape of that layer (and, for a cut layer, of the
# metals on either side; V0 has M1 alone), one pitch of the layer wide, so that a chip router reaches a pin only from
# outside the outline. Other layers of the section (threshold-voltage implants) are kept as written.
#
# Usage: abstract_obstructions.py --tech TECH.lef IN.lef OUT.lef
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

UNITS = 1000  # database units per micron in the written rectangles


def tech_layers(path):
    """Ordered routing and cut layers of the technology LEF with their pitch (cut layers take None)."""
    layers = []
    text = Path(path).read_text()
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, flags=re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE (\w+)", body, flags=re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, flags=re.M)
        layers.append((name, kind.group(1), float(pitch.group(1)) if pitch else None))
    return layers


def box(values):
    x0, y0, x1, y1 = (round(float(v) * UNITS) for v in values)
    return kdb.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def parse_macro(text):
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, flags=re.M)
    if not size:
        sys.exit("ABSTRACT FAIL: the LEF has no SIZE")
    outline = box((0, 0, size.group(1), size.group(2)))
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, flags=re.S | re.M):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, kdb.Region()).insert(box(words[1:5]))
    return outline, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, flags=re.S | re.M)
    if not obs:
        sys.exit(f"ABSTRACT FAIL: {args.source} has no OBS section")
    outline, pins = parse_macro(text)
    layers = tech_layers(args.tech)
    routing = [name for name, kind, _ in layers if kind == "ROUTING"]
    pitch = {name: p for name, kind, p in layers if kind == "ROUTING"}

    # Layers of the written section that are neither routing nor cut layers stay as they are.
    kept = []
    current = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        if current is not None and current not in [name for name, _, _ in layers]:
            kept.append(line)

    section = ["  OBS"] + kept
    for index, (name, kind, _) in enumerate(layers):
        if kind == "ROUTING":
            neighbours = [name]
            spacing = pitch[name]
        else:
            # A cut lies between the routing layers written before and after it in the technology LEF.
            below = [n for n, k, _ in layers[:index] if k == "ROUTING"][-1:]
            above = [n for n, k, _ in layers[index + 1:] if k == "ROUTING"][:1]
            neighbours = below + above
            if not neighbours:
                continue
            spacing = max(pitch[n] for n in neighbours)
        keep_out = kdb.Region()
        for metal in neighbours:
            if metal in pins:
                keep_out += pins[metal].sized(round(spacing * UNITS))
        blocked = (kdb.Region(outline) - keep_out).merged()
        section.append(f"    LAYER {name} ;")
        for polygon in blocked.each():
            for part in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
                rect = part.bbox()
                if part.area() != rect.area():
                    sys.exit(f"ABSTRACT FAIL: a non-rectangular obstruction on {name}")
                section.append("     RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(
                    rect.left / UNITS, rect.bottom / UNITS, rect.right / UNITS, rect.top / UNITS))
    section.append("  END")
    missing = [layer for layer in pins if layer not in routing]
    if missing:
        sys.exit(f"ABSTRACT FAIL: pins on layers that the technology LEF does not route: {missing}")
    result = text[:obs.start()] + "\n".join(section) + "\n" + text[obs.end():]
    Path(args.target).write_text(result)
    print(f"abstract: {len(routing)} routing layers obstructed over the outline but for pin keep-outs, in {args.target}")


if __name__ == "__main__":
    main()
