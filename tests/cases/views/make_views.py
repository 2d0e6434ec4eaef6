#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_views.py : small block and planted faults for the view check
# ---------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARIES = ["AO_RVT_{c}_nldm_211120.lib.gz", "INVBUF_RVT_{c}_nldm_220122.lib.gz", "OA_RVT_{c}_nldm_211120.lib.gz",
             "SEQ_RVT_{c}_nldm_220123.lib", "SIMPLE_RVT_{c}_nldm_211120.lib.gz"]

NETLIST = """module mini (clk, in_a, in_b, out_y, out_z);
  input clk, in_a, in_b;
  output out_y, out_z;
  wire clk_buffered, a_buffered, b_inverted, q_a, q_b;
  BUFx4_ASAP7_75t_R u_clock (.A(clk), .Y(clk_buffered));
  BUFx2_ASAP7_75t_R u_in_a (.A(in_a), .Y(a_buffered));
  INVx1_ASAP7_75t_R u_in_b (.A(in_b), .Y(b_inverted));
  DFFHQNx1_ASAP7_75t_R u_flop_a (.CLK(clk_buffered), .D(a_buffered), .QN(q_a));
  DFFHQNx1_ASAP7_75t_R u_flop_b (.CLK(clk_buffered), .D(b_inverted), .QN(q_b));
  BUFx2_ASAP7_75t_R u_out_y (.A(q_a), .Y(out_y));
  BUFx2_ASAP7_75t_R u_out_z (.A(q_b), .Y(out_z));
endmodule
"""

# Sign-off constraints built like the block's: budgets from the mean clock arrival, 5% derates.
CONSTRAINTS = """create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
source /opt/signoff/sdc.tcl
set arrival [at_mean_arrival clk]
set_input_delay  {*}$arrival -max 200 [get_ports {in_a in_b}]
set_input_delay  {*}$arrival -min 0   [get_ports {in_a in_b}]
set_output_delay {*}$arrival -max 200 [get_ports {out_y out_z}]
set_output_delay {*}$arrival -min 0   [get_ports {out_y out_z}]
"""


def openroad(script, environment):
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=dict(os.environ, **environment),
                   check=True, stdout=subprocess.DEVNULL)


VIEW_SUFFIXES = [".lef"] + [f"_{view}{kind}" for view in ("func_slow", "func_fast", "shift_slow", "shift_fast")
                              for kind in (".sdc", "_early.lib", "_late.lib")]


def copy_views(source, out, name, top):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for suffix in VIEW_SUFFIXES:
        if (source / f"{top}{suffix}").exists():
            shutil.copy(source / f"{top}{suffix}", folder)
    return folder


def plant_faults(source, out, top, pin, output):
    """Copies of the views with one fault each, beside a folder with no views."""
    name = re.escape(pin)

    # The pin moved by two M5 tracks along its edge.
    folder = copy_views(source, out, "moved_pin", top)
    lef = (folder / f"{top}.lef").read_text()
    moved = re.sub(rf"(PIN {name}\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
                   lambda m: f"{m.group(1)}{float(m.group(2)) + 0.096:g} {m.group(3)} {float(m.group(4)) + 0.096:g} {m.group(5)}",
                   lef, count=1, flags=re.S)
    assert moved != lef
    (folder / f"{top}.lef").write_text(moved)

    # The input's setup constraint 10 ps smaller, at every clock transition, in the late model of func at
    # the slow corner: 10 ps optimistic.
    folder = copy_views(source, out, "optimistic_arc", top)
    late = folder / f"{top}_func_slow_late.lib"
    text = late.read_text()
    arc = re.search(rf'pin\("{name}"\).*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{{.*?values\((.*?)\);', text, flags=re.S)
    assert arc
    values = re.sub(r"-?\d+\.\d+", lambda m: f"{float(m.group(0)) - 10:.4f}", arc.group(1))
    shifted = text[:arc.start(1)] + values + text[arc.end(1):]
    assert shifted != text
    late.write_text(shifted)

    # The early model of func at the slow corner with the late model's clock-to-output arcs: a late-only model.
    folder = copy_views(source, out, "late_only", top)
    early = folder / f"{top}_func_slow_early.lib"
    late_text = (folder / f"{top}_func_slow_late.lib").read_text()
    early_text = early.read_text()
    arc = re.compile(r'^( *)pin\("([^"]+)"\) \{\n\s*direction : output;.*?\n\1\}\n', re.S | re.M)
    late_arcs = {m.group(2): m.group(0) for m in arc.finditer(late_text)}
    replaced = arc.sub(lambda m: late_arcs[m.group(2)], early_text)
    assert replaced != early_text and output in late_arcs
    early.write_text(replaced)

    # A 1 um gap across the middle of the outline in the M3 obstruction.
    folder = copy_views(source, out, "abstract_gap", top)
    lef = (folder / f"{top}.lef").read_text()
    gapped = re.sub(r"(LAYER M3 ;\n\s*RECT) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;",
                    lambda m: (f"{m.group(1)} {m.group(2)} {m.group(3)} {(float(m.group(2)) + float(m.group(4))) / 2 - 0.5:.3f} {m.group(5)} ;\n"
                               f"     RECT {(float(m.group(2)) + float(m.group(4))) / 2 + 0.5:.3f} {m.group(3)} {m.group(4)} {m.group(5)} ;"),
                    lef, count=1)
    assert gapped != lef
    (folder / f"{top}.lef").write_text(gapped)

    # The func SDC of the slow corner without its derates.
    folder = copy_views(source, out, "sdc_without_derates", top)
    sdc = folder / f"{top}_func_slow.sdc"
    text = sdc.read_text()
    stripped = "".join(line for line in text.splitlines(True) if not line.startswith("set_timing_derate"))
    assert stripped != text
    sdc.write_text(stripped)

    shutil.rmtree(out / "missing", ignore_errors=True)
    (out / "missing").mkdir()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--plant-only", type=Path, help="plant the faults into copies of the views in this folder")
    parser.add_argument("--top", default="willet_fec")
    parser.add_argument("--pin", default="in_data[40]")
    parser.add_argument("--output", default="out_data[40]")
    args = parser.parse_args()
    out = args.out
    if args.plant_only:
        out.mkdir(parents=True, exist_ok=True)
        plant_faults(args.plant_only, out, args.top, args.pin, args.output)
        return
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    (out / "mini.v").write_text(NETLIST)
    (out / "mini.sdc").write_text(CONSTRAINTS)
    corners = {"slow": "SS", "fast": "FF"}
    lines = [f'set env(TECH_LEF) "{PLATFORM}/lef/asap7_tech_1x_201209.lef"',
             f'set env(SC_LEF) "{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef"',
             'set env(ADDITIONAL_LEFS) ""',
             f'set env(SET_RC_TCL) "{PLATFORM}/setRC.tcl"',
             f'set env(MAKE_TRACKS) "{PLATFORM}/openRoad/make_tracks.tcl"']
    for corner, code in corners.items():
        files = " ".join(str(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{name.format(c=code)}") for name in LIBRARIES)
        lines.append(f'set env({corner.upper()}_LIB_FILES) "{files}"')
    (out / "orfs_vars.tcl").write_text("\n".join(lines) + "\n")

    # Layout and raw abstract, then the block's own view stages: abstract obstructions, hand-off SDC and
    # the timing models of func at the slow corner.
    common = {"FLOW_BUILD": str(out), "FLOW_THREADS": "1"}
    openroad("tests/cases/views/make_views.tcl", dict(common, CASE_STEP="layout"))
    clean = out / "clean"
    tech = str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")
    subprocess.run([sys.executable, "flow/scripts/abstract_obstructions.py", "--tech", tech,
                    str(out / "mini_shapes.lef"), str(clean / "mini.lef")], check=True, stdout=subprocess.DEVNULL)
    openroad("flow/scripts/6_views.tcl", dict(common, VIEW="func_slow", SDC_DB=str(out / "mini.odb"), SDC_SPEF="none",
                                              SDC_SOURCE=str(out / "mini.sdc"), SDC_OUT=str(clean / "mini_func_slow.sdc")))
    model = {"MODEL_MODE": "func", "MODEL_CORNER": "slow", "MODEL_DIR": str(out / "model"), "MODEL_TOP": "mini",
             "MODEL_DB": str(out / "mini.odb"), "MODEL_SPEF": "none", "MODEL_SDC": str(out / "mini.sdc"),
             "MODEL_LEF": str(clean / "mini.lef")}
    openroad("flow/scripts/6_model.tcl", dict(common, MODEL_STEP="block", **model))
    writer = [sys.executable, "flow/scripts/write_model.py", "--top", "mini", "--block", str(out / "model" / "func_slow_block.tsv"),
              "--libs", str(PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"), "--area", f"{12.96 * 12.96:.4f}"]
    subprocess.run(writer + ["--stub", "--early", str(out / "model" / "func_slow_stub_early.lib"),
                             "--late", str(out / "model" / "func_slow_stub_late.lib")], check=True, stdout=subprocess.DEVNULL)
    openroad("flow/scripts/6_model.tcl", dict(common, MODEL_STEP="pins", **model))
    subprocess.run(writer + ["--pins", str(out / "model" / "func_slow_pins.tsv"), "--early", str(clean / "mini_func_slow_early.lib"),
                             "--late", str(clean / "mini_func_slow_late.lib")], check=True, stdout=subprocess.DEVNULL)

    plant_faults(clean, out, "mini", "in_a", "out_y")
    folder = copy_views(clean, out, "unknown_sdc_line", "mini")
    with open(folder / "mini_func_slow.sdc", "a") as sdc:
        sdc.write("set_multicycle_path 2 -setup -from [get_ports {in_a}]\n")


if __name__ == "__main__":
    main()
