#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cut_stack.py : seven-layer copy of the ASAP7 kit files
# ---------------------------------------------------------------------------
import argparse
import os
import re
import shutil
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")
NAMES_REMOVED = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TCL_FILES = ("setRC.tcl", "openRoad/make_tracks.tcl", "fastroute.tcl")
RCX_RULES = "rcx_patterns.rules"
LAYOUT_TECH = "KLayout/asap7.lyt"


def cut_lef(text):
    """Drops every LAYER, VIA and VIARULE block that is or uses a removed layer."""
    lines = text.splitlines(keepends=True)
    kept = []
    index = 0
    while index < len(lines):
        start = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$", lines[index])
        if not start:
            kept.append(lines[index])
            index += 1
            continue
        name = start.group(2)
        end = index
        while not re.match(r"^\s*END\s+" + re.escape(name) + r"\s*$", lines[end]):
            end += 1
        block = lines[index:end + 1]
        used = {match.group(1) for line in block for match in [re.match(r"^\s*LAYER\s+(\S+)", line)] if match}
        if name not in REMOVED and not used & set(REMOVED):
            kept.extend(block)
        index = end + 1
    return "".join(kept)


def cut_lines(text):
    """Drops every line of a Tcl settings file that names a removed layer."""
    return "".join(line for line in text.splitlines(keepends=True) if not NAMES_REMOVED.search(line))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    kit = Path(args.kit).resolve()
    out = Path(args.out)
    platform = out / "asap7"
    if out.exists():
        shutil.rmtree(out)

    # Cut files
    out.mkdir(parents=True)
    cut_tech = out / Path(TECH_LEF).name
    cut_tech.write_text(cut_lef((kit / TECH_LEF).read_text()))
    for name in TCL_FILES:
        (out / Path(name).name).write_text(cut_lines((kit / name).read_text()))

    # The extraction rules number their layers (Metal 1 to 10) and name none, so the copy is verbatim.
    shutil.copyfile(kit / RCX_RULES, out / RCX_RULES)

    # Platform copy for ORFS
    replaced = {TECH_LEF: cut_tech, RCX_RULES: out / RCX_RULES}
    replaced.update({name: out / Path(name).name for name in TCL_FILES})
    for source in sorted(kit.rglob("*")):
        relative = source.relative_to(kit).as_posix()
        target = platform / relative
        if source.is_dir():
            target.mkdir(parents=True, exist_ok=True)
        elif relative in replaced:
            target.symlink_to(replaced[relative].resolve())
        elif relative != LAYOUT_TECH:
            target.symlink_to(source)

    # Layout technology on the cut LEF
    layout = (kit / LAYOUT_TECH).read_text()
    layout = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{(platform / 'KLayout').resolve()}/</base-path>", layout)
    layout = re.sub(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{cut_tech.resolve()}</lef-files>", layout)
    (platform / LAYOUT_TECH).write_text(layout)

    print(f"cut_stack: {out} and {platform} written without {', '.join(REMOVED)}")


if __name__ == "__main__":
    main()
