#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# hold_deltas.py : hold optimism of the estimates, by endpoint kind
# ---------------------------------------------------------------------------
import argparse
import math
import sys
from collections import defaultdict

KINDS = ("functional", "scan", "sram_in", "sram_out", "port_in", "port_out", "gate")
SIGNOFF_CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}
QUANTILES = ((0.5, "median"), (0.99, "p99"), (0.999, "p99.9"), (1.0, "max"))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ===========================================================================
# Readers
# ===========================================================================
def read_endpoints(path):
    """Rows of write_hold_endpoints: endpoint -> (kind, {scene: slack in ps})."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    if header[:3] != ["endpoint", "startpoint", "kind"]:
        fail(f"{path}:1: header does not start with endpoint, startpoint, kind")
    scenes = [name[len("slack_"):] for name in header[3:] if name.startswith("slack_")]
    if not scenes or len(scenes) != len(header) - 3:
        fail(f"{path}:1: no slack_ columns, or columns other than slack_ after kind")

    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        endpoint, _, kind = fields[:3]
        if kind not in KINDS:
            fail(f"{path}:{number}: unknown kind '{kind}'")
        slacks = {}
        for scene, text in zip(scenes, fields[3:]):
            if text == "-":
                continue
            try:
                slacks[scene] = float(text)
            except ValueError:
                fail(f"{path}:{number}: slack '{text}' is not a number")
        if endpoint in rows:
            fail(f"{path}:{number}: endpoint {endpoint} listed twice")
        rows[endpoint] = (kind, slacks)
    if not rows:
        fail(f"{path}: no endpoints")
    return scenes, rows


def read_signoff(path):
    """Hold slack of each endpoint from sign-off's sta.tsv, in ps; the worst of repeated rows."""
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: last line is cut off")
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: slack row of {len(fields)} fields")
            if fields[1] != "min":
                continue
            try:
                slack = 1000.0 * float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
            endpoint = fields[5]
            slacks[endpoint] = min(slack, slacks.get(endpoint, math.inf))
    if not slacks:
        fail(f"{path}: no hold slack rows")
    return slacks


# ===========================================================================
# Figures
# ===========================================================================
def quantile(values, fraction):
    ordered = sorted(values)
    index = max(0, math.ceil(fraction * len(ordered)) - 1)
    return ordered[index]


def worst(slacks):
    return min(slacks.values()) if slacks else math.inf


def print_table(title, columns, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[i])) for row in [columns] + rows) for i in range(len(columns))]
    for row in [columns] + rows:
        print("  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                        for i, (cell, width) in enumerate(zip(row, widths))))


def number(value):
    return f"{value:.1f}"


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Hold optimism of the placement and routed estimates.")
    parser.add_argument("--place", required=True, help="endpoints on the placement estimate")
    parser.add_argument("--route", required=True, help="endpoints on the routed estimate")
    parser.add_argument("--extract", required=True, help="endpoints on the flow's extraction")
    parser.add_argument("--signoff", action="append", default=[], metavar="SCENE=STA_TSV",
                        help="sign-off's sta.tsv for a scene, e.g. fast=.../FF/sta.tsv")
    parser.add_argument("--tree", help="endpoints before the tree stage's hold repair")
    parser.add_argument("--grt", help="endpoints before the global route's first hold repair")
    parser.add_argument("--spare", type=int, default=5,
                        help="endpoints of a kind that a derived margin may leave uncovered")
    arguments = parser.parse_args()

    estimates = {}
    for name in ("place", "route", "extract"):
        estimates[name] = read_endpoints(getattr(arguments, name))
    scenes = estimates["extract"][0]
    for name, (found, _) in estimates.items():
        if set(found) != set(scenes):
            fail(f"{name} has scenes {found}, the extraction {scenes}")

    signoff = {}
    for item in arguments.signoff:
        scene, _, path = item.partition("=")
        if scene not in scenes or not path:
            fail(f"--signoff {item}: scene must be one of {scenes}")
        signoff[scene] = read_signoff(path)

    # Join by endpoint
    common = set(estimates["extract"][1])
    for _, rows in estimates.values():
        common &= set(rows)
    for slacks in signoff.values():
        common &= set(slacks)
    if not common:
        fail("no endpoint is in every input")
    for name, (_, rows) in estimates.items():
        print(f"{name}: {len(rows)} endpoints, {len(rows) - len(common)} not joined")
    for scene, slacks in signoff.items():
        print(f"signoff {SIGNOFF_CORNERS.get(scene, scene)}: {len(slacks)} endpoints, "
              f"{len(slacks) - len(common)} not joined")
    print(f"joined: {len(common)} endpoints")

    kinds = {}
    for endpoint in common:
        kinds.setdefault(estimates["extract"][1][endpoint][0], []).append(endpoint)

    # Counts inside the margins
    rows = []
    for scene in scenes:
        for kind in KINDS:
            endpoints = kinds.get(kind, [])
            if not endpoints:
                continue
            row = [kind, scene, len(endpoints)]
            for name in ("place", "route", "extract"):
                values = [estimates[name][1][e][1].get(scene, math.inf) for e in endpoints]
                row += [sum(v < 10 for v in values), sum(v < 20 for v in values)]
            if scene in signoff:
                values = [signoff[scene][e] for e in endpoints]
                row += [sum(v < 0 for v in values), number(min(values))]
            else:
                row += ["-", "-"]
            rows.append(row)
    print_table("Endpoints inside 10 and 20 ps", ["kind", "scene", "count", "place<10", "place<20",
                "route<10", "route<20", "extract<10", "extract<20", "signoff<0", "signoff worst"], rows)

    # Optimism against the extraction and sign-off
    references = [("route", None), ("extract", None)] + [("signoff", scene) for scene in signoff]
    labels = {"route": "the routed estimate", "extract": "the flow's extraction"}
    labels.update({f"signoff {scene}": f"sign-off {SIGNOFF_CORNERS.get(scene, scene)}" for scene in signoff})
    optimism = defaultdict(dict)
    for reference, only in references:
        rows = []
        for scene in scenes:
            if only and scene != only:
                continue
            for kind in KINDS:
                endpoints = kinds.get(kind, [])
                if not endpoints:
                    continue
                for name in ("place", "route"):
                    if name == reference:
                        continue
                    deltas = {}
                    for endpoint in endpoints:
                        estimate = estimates[name][1][endpoint][1].get(scene)
                        if reference in estimates:
                            against = estimates[reference][1][endpoint][1].get(scene)
                        else:
                            against = signoff[scene][endpoint]
                        if estimate is not None and against is not None:
                            deltas[endpoint] = estimate - against
                    if not deltas:
                        fail(f"{kind} at {scene}: no endpoint has both {name} and {reference} slack")
                    optimism[(reference, scene, name)].update(deltas)
                    values = list(deltas.values())
                    rows.append([kind, scene, name, len(values)] + [number(quantile(values, q)) for q, _ in QUANTILES])
        label = labels[f"{reference} {only}" if only else reference]
        print_table(f"Optimism against {label} (estimate less reference, ps)",
                    ["kind", "scene", "estimate", "count"] + [name for _, name in QUANTILES], rows)

    # Endpoints before each stage's hold repair
    stages = []
    for stage, path, name, margin in (("tree", arguments.tree, "place", 10), ("grt", arguments.grt, "route", 20)):
        if not path:
            continue
        stage_scenes, stage_rows = read_endpoints(path)
        stages.append((stage, stage_rows, name))
        rows = []
        for kind in KINDS:
            values = [slacks for k, slacks in stage_rows.values() if k == kind]
            if not values:
                continue
            fast = [slacks.get("fast", math.inf) for slacks in values]
            rows.append([kind, len(values), sum(worst(slacks) < margin for slacks in values),
                         sum(v < margin for v in fast), number(min(worst(slacks) for slacks in values))])
        rows.append(["all", len(stage_rows), sum(worst(s) < margin for _, s in stage_rows.values()),
                     sum(s.get("fast", math.inf) < margin for _, s in stage_rows.values()),
                     number(min(worst(s) for _, s in stage_rows.values()))])
        print_table(f"Before the {stage} stage's hold repair ({path}), margin {margin} ps",
                    ["kind", "count", f"any<{margin}", f"fast<{margin}", "worst"], rows)

    # Derived margins and the endpoints they would have put in repair
    # An endpoint repaired to the margin ends at the margin less its optimism, and one left alone at its
    # own slack less its optimism. Only endpoints whose optimism exceeds their slack before the repair
    # at some scene need the margin, so it is set to cover all but a few of those. The repair lifts the
    # worst scene to the margin, and a slower scene by at least as much.
    groups = [("route", scenes), ("extract", scenes)]
    if signoff:
        groups.append(("signoff", [scene for scene in scenes if scene in signoff]))
    for reference, group_scenes in groups:
        rows = []
        for kind in KINDS:
            if not kinds.get(kind):
                continue
            row = [kind]
            for stage, stage_rows, name in stages:
                if name == reference:
                    row += ["-"] * 5
                    continue
                exposed = []
                for endpoint in kinds[kind]:
                    if endpoint not in stage_rows:
                        continue
                    before = stage_rows[endpoint][1]
                    needed = []
                    for scene in group_scenes:
                        delta = optimism[(reference, scene, name)].get(endpoint)
                        if scene in before and delta is not None and delta > before[scene]:
                            needed.append(worst(before) + delta - before[scene])
                    if needed:
                        exposed.append(max(needed))
                exposed.sort(reverse=True)
                margin = max(0.0, exposed[arguments.spare]) if len(exposed) > arguments.spare else 0.0
                beyond = [d for d in exposed if d > margin]
                repairs = sum(1 for endpoint in kinds[kind] if endpoint in stage_rows
                              and worst(stage_rows[endpoint][1]) < margin)
                row += [len(exposed), number(margin), len(beyond), number(beyond[0] - margin) if beyond else "-",
                        repairs]
            rows.append(row)
        columns = ["kind"]
        for stage, _, _ in stages:
            columns += [f"{stage} exposed", f"{stage} margin", "beyond", "by", f"{stage} repairs"]
        label = {"route": "the routed estimate", "extract": "the flow's extraction", "signoff": "sign-off"}[reference]
        print_table(f"Margins against {label} at {', '.join(group_scenes)}, all but {arguments.spare} exposed "
                    f"endpoints covered (ps)", columns, rows)


if __name__ == "__main__":
    main()
