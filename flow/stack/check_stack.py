#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_stack.py : holds the seven-layer kit copy to the kit
# ---------------------------------------------------------------------------
import argparse
import filecmp
import os
import re
import sys
from pathlib import Path

REMOVED = re.compile(r"\b(M8|M9|V7|V8|V9|Pad)\b")
CUT_FILES = {
    "asap7_tech_1x_201209.lef": "lef/asap7_tech_1x_201209.lef",
    "setRC.tcl": "setRC.tcl",
    "make_tracks.tcl": "openRoad/make_tracks.tcl",
    "fastroute.tcl": "fastroute.tcl",
    "rcx_patterns.rules": "rcx_patterns.rules",
}
LAYOUT_TECH = "KLayout/asap7.lyt"


def chunks(lines):
    """Top-level LEF blocks (LAYER, VIA, VIARULE to their END) as one piece each, every other line alone."""
    found = []
    index = 0
    while index < len(lines):
        start = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$", lines[index])
        end = index
        if start:
            while end < len(lines) and not re.match(r"^\s*END\s+" + re.escape(start.group(2)) + r"\s*$", lines[end]):
                end += 1
        found.append(tuple(lines[index:end + 1]))
        index = end + 1
    return found


def compare_cut(original, cut):
    """Faults of one cut file: a removed layer left in it, or any change but dropped pieces that name one."""
    faults = []
    before = chunks(original.read_text().splitlines())
    after = chunks(cut.read_text().splitlines())

    for piece in after:
        for line in piece:
            if REMOVED.search(line) and not line.lstrip().startswith("#"):
                faults.append(f"{cut}: removed layer left in: {line.strip()}")

    # Align by least faults: a piece dropped without a removed layer, or one the original lacks.
    while before and after and before[0] == after[0]:
        before, after = before[1:], after[1:]
    while before and after and before[-1] == after[-1]:
        before, after = before[:-1], after[:-1]
    rows, columns = len(before), len(after)
    price = [0 if any(REMOVED.search(line) for line in piece) else 1 for piece in before]
    best = [[0] * (columns + 1) for _ in range(rows + 1)]
    for row in range(rows, -1, -1):
        for column in range(columns, -1, -1):
            if row == rows:
                best[row][column] = columns - column
                continue
            choice = price[row] + best[row + 1][column]
            if column < columns:
                choice = min(choice, 1 + best[row][column + 1])
                if before[row] == after[column]:
                    choice = min(choice, best[row + 1][column + 1])
            best[row][column] = choice

    row = column = 0
    while row < rows or column < columns:
        here = best[row][column]
        if row < rows and column < columns and before[row] == after[column] and here == best[row + 1][column + 1]:
            row, column = row + 1, column + 1
        elif row < rows and here == price[row] + best[row + 1][column]:
            if price[row]:
                faults.append(f"{cut}: dropped without naming a removed layer: {before[row][0].strip() or '(blank line)'}")
            row += 1
        else:
            faults.append(f"{cut}: changed or added against {original}: {after[column][0].strip() or '(blank line)'}")
            column += 1
    return faults


def compare_platform(kit, out):
    """Faults of the ORFS platform copy: every file the kit's, bar the cut ones and the layout technology."""
    faults = []
    platform = out / "asap7"
    cut_sources = {source: out / name for name, source in CUT_FILES.items()}
    for source in sorted(path for path in kit.rglob("*") if path.is_file()):
        relative = source.relative_to(kit).as_posix()
        copy = platform / relative
        if not copy.exists():
            faults.append(f"{copy}: missing")
        elif relative in cut_sources:
            if not filecmp.cmp(copy, cut_sources[relative], shallow=False):
                faults.append(f"{copy}: not the cut file {cut_sources[relative]}")
        elif relative == LAYOUT_TECH:
            faults += compare_layout_tech(source, copy, out / "asap7_tech_1x_201209.lef")
        elif not filecmp.cmp(copy, source, shallow=False):
            faults.append(f"{copy}: differs from {source}")
    return faults


def compare_layout_tech(original, copy, cut_lef):
    faults = []
    before = original.read_text().splitlines()
    after = copy.read_text().splitlines()
    if len(before) != len(after):
        return [f"{copy}: {len(after)} lines against {len(before)} in {original}"]
    for number, (old, new) in enumerate(zip(before, after), 1):
        if old == new:
            continue
        if "<lef-files>" in new:
            if new.strip() != f"<lef-files>{cut_lef.resolve()}</lef-files>":
                faults.append(f"{copy}:{number}: LEF is not the cut one: {new.strip()}")
        elif "<base-path>" not in new:
            faults.append(f"{copy}:{number}: changed: {new.strip()}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--pair", nargs=2, metavar=("ORIGINAL", "CUT"), help="compare one file with its cut copy")
    args = parser.parse_args()

    if args.pair:
        original, cut = (Path(name) for name in args.pair)
        checked = [cut]
        faults = [f"{path}: missing" for path in (original, cut) if not path.is_file()]
        faults = faults or compare_cut(original, cut)
    else:
        kit, out = Path(args.kit), Path(args.out)
        checked = [out / name for name in CUT_FILES] + [out / "asap7"]
        faults = [f"{path}: missing" for path in checked if not path.exists()]
        if not faults:
            for name, source in CUT_FILES.items():
                faults += compare_cut(kit / source, out / name)
            faults += compare_platform(kit, out)

    for fault in faults:
        print(f"check_stack: {fault}")
    print(f"check_stack: {'FAIL' if faults else 'PASS'} ({len(checked)} files or folders, {len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
