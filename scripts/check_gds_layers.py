#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_gds_layers.py : no shapes above M7 in a GDS
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb

BARRED = ["M8", "M9", "V7", "V8"]


def default_tech():
    kit = Path("build/kit/asap7/KLayout/asap7.lyt")
    if kit.is_file():
        return kit
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyt"


def layer_map(tech):
    """Name to (layer, datatype) from the LEF/DEF reader's layer map, the one that streaming applies."""
    text = tech.read_text()
    entry = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, flags=re.S)
    if not entry:
        raise ValueError(f"{tech} has no LEF/DEF layer map")
    found = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", entry.group(1)):
        found[name] = (int(layer), int(datatype))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("--tech", type=Path, default=default_tech(), help="KLayout technology with the layer map")
    args = parser.parse_args()

    # Layer map
    try:
        names = layer_map(args.tech)
    except (OSError, ValueError) as error:
        print(f"GDS LAYERS FAIL: {error}")
        return 1
    for barred in BARRED:
        if barred not in names:
            print(f"GDS LAYERS FAIL: {barred} is not in the layer map of {args.tech}")
            return 1
    by_number = {}
    for name, pair in names.items():
        by_number.setdefault(pair, name)

    # Layout
    if not args.gds.is_file():
        print(f"GDS LAYERS FAIL: {args.gds} is missing")
        return 1
    layout = kdb.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        print(f"GDS LAYERS FAIL: {args.gds} is unreadable: {error}")
        return 1
    tops = layout.top_cells()
    if not tops:
        print(f"GDS LAYERS FAIL: {args.gds} has no top cell")
        return 1
    names_shown = ", ".join(cell.name for cell in tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
    print(f"{args.gds}: {len(tops)} top cells ({names_shown}), {layout.cells()} cells")

    # Shapes by layer, over every cell definition
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        pair = (info.layer, info.datatype)
        counts[pair] = counts.get(pair, 0) + shapes

    print(f"{'layer':<10} {'gds':>8} {'shapes':>10}")
    for pair in sorted(counts):
        if counts[pair]:
            print(f"{by_number.get(pair, '-'):<10} {pair[0]:>4}/{pair[1]:<3} {counts[pair]:>10}")

    # Every datatype of a barred layer number counts, so pins and labels too.
    print(f"{'checked':<10} {'gds':>8} {'shapes':>10}")
    faults = 0
    for barred in BARRED:
        number = names[barred][0]
        shapes = sum(count for pair, count in counts.items() if pair[0] == number)
        print(f"{barred:<10} {number:>4}/*   {shapes:>10}")
        faults += shapes
    if faults:
        print(f"GDS LAYERS FAIL: {faults} shapes on {', '.join(BARRED)}")
        return 1
    print(f"GDS LAYERS PASS: no shapes on {', '.join(BARRED)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
