#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_gds.py : small layouts for the GDS layer check
# ---------------------------------------------------------------------------
import argparse
from pathlib import Path

import klayout.db as kdb

# GDS numbers as in the layer map of the ASAP7 KLayout technology (M1 19/0 to M7 70/0, V1 21/0 to V6 65/0,
# M8 80/0, V8 85/0).
ALLOWED = {"M1": (19, 0), "M2": (20, 0), "V1": (21, 0), "M7": (70, 0), "V6": (65, 0), "M7.PIN": (70, 251)}
STRAY = {"M8": (80, 0), "V8.PIN": (85, 251)}


def layout_with(layers):
    """A top cell holding a child cell, with one box a layer in the child."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    child = layout.create_cell("child")
    for number, (layer, datatype) in enumerate(layers.values()):
        index = layout.layer(layer, datatype)
        child.shapes(index).insert(kdb.Box(0, number * 100, 500, number * 100 + 50))
    top.insert(kdb.CellInstArray(child.cell_index(), kdb.Trans(kdb.Point(1000, 0))))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    layout_with(ALLOWED).write(str(args.out / "clean.gds"))
    layout_with({**ALLOWED, **STRAY}).write(str(args.out / "stray_m8.gds"))

    kdb.Layout().write(str(args.out / "no_top.gds"))

    (args.out / "truncated.gds").write_bytes((args.out / "clean.gds").read_bytes()[:40])
    print(f"written to {args.out}: clean.gds stray_m8.gds no_top.gds truncated.gds")


if __name__ == "__main__":
    main()
