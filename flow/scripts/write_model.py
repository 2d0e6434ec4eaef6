#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# write_model.py : Liberty timing models of the block for one mode at one corner
# ---------------------------------------------------------------------------
# Reads the tables of flow/scripts/6_model.tcl and writes two libraries of one cell (willet_fec unless
# --top names another):
#
#   willet_fec_MODE_CORNER_early.lib   read by the chip with read_liberty -min (early arrivals, hold)
#   willet_fec_MODE_CORNER_late.lib    read with read_liberty -max (late arrivals, setup)
#
# With --stub it writes the same two libraries with pins and capacitances only, for the chip of one
# instance that measures the arrival at each of the model's pins (the 'pins' step of 6_model.tcl).
#
# Every time is in ps and counts from the arrival at the model's clock pin as a chip timer computes it:
#
#   setup of input P   T + clk_early - driver_late(P) - required_setup(P)
#   hold of input P    required_hold(P) + driver_early(P) - clk_late
#   late output O      arrival_late(O, load) - clk_late
#   early output O     arrival_early(O, load) - clk_early
#
# where T is the capture edge, required_* and arrival_* are the routed block's own times at its ports
# from the clock source (sign-off SDC: derates in, clock uncertainty out), clk_* is the arrival at the
# model's clock pin and driver_*(P) at its input pin P in the chip of one instance (the 'pins' table).
# A chip that drives the pins as the specification does (BUFx2_ASAP7_75t_R) and leaves the model out
# of its derates therefore gets the block's sign-off slack at every port.
#
# The block is timed behind each driver that 6_model.tcl lists (pin_drivers) on its clock pins, the other
# inputs keeping the specification's, and the chip of one instance gives the arrival and transition at
# each clock pin behind each of them. Every arc related to a clock pin is therefore a table over the
# transition at that pin as the chip computes it: the clock-to-output arcs over the transition and the
# load, the setup and hold constraints over the transition (related_pin_transition), and the clock tree
# paths over the transition. The early model indexes by early transitions and the late one by late
# transitions, but a constraint takes the capture clock's: early for setup, late for hold. The inputs'
# own driver is not an index (6_model.tcl says why).
import argparse
import gzip
import re
from collections import defaultdict
from pathlib import Path


def read_table(path):
    rows = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields and fields[0]:
            rows[fields[0]].append(fields[1:])
    return rows


def operating_point(lib_files):
    """Nominal voltage and temperature of the corner, from the first cell library that gives them."""
    for name in lib_files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as file:
            head = file.read(20000)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", head)
        if voltage and temperature:
            return float(voltage.group(1)), float(temperature.group(1))
    raise SystemExit(f"MODEL FAIL: no nom_voltage and nom_temperature in {lib_files}")


def bus_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def number(value):
    return f"{value:.4f}"


def table(name, template, index, values, indent):
    pad = " " * indent
    return [f"{pad}{name}({template}) {{",
            f'{pad}  index_1("{", ".join(number(v) for v in index)}");',
            f'{pad}  values("{", ".join(number(v) for v in values)}");',
            f"{pad}}}"]


def table_2d(name, template, index_1, index_2, rows, indent):
    pad = " " * indent
    lines = [f"{pad}{name}({template}) {{",
             f'{pad}  index_1("{", ".join(number(v) for v in index_1)}");',
             f'{pad}  index_2("{", ".join(number(v) for v in index_2)}");',
             f"{pad}  values("]
    for k, row in enumerate(rows):
        lines.append(f'{pad}    "{", ".join(number(v) for v in row)}"' + (", \\" if k < len(rows) - 1 else ""))
    lines += [f"{pad}  );", f"{pad}}}"]
    return lines


class Model:
    def __init__(self, block, pins):
        self.corner = block["corner"][0][0]
        self.mode = block["mode"][0][0]
        self.drivers = {int(index): cell for index, cell in block["driver"]}
        if sorted(self.drivers) != list(range(len(self.drivers))) or len(self.drivers) < 2:
            raise SystemExit("MODEL FAIL: the block table lists no set of clock pin drivers from index 0")
        self.clocks = {port: (name, float(period)) for name, port, period in block["clock"]}
        self.clock_ports = {name: port for port, (name, _) in self.clocks.items()}
        self.references = {}
        for clock, pin, index, late, early in block["reference"]:
            self.references.setdefault(clock, {"pin": pin, "late": {}, "early": {}})
            self.references[clock]["late"][int(index)] = float(late)
            self.references[clock]["early"][int(index)] = float(early)
        self.ports = {}
        for port, direction, low, high in block["cap"]:
            self.ports[port] = {"direction": direction, "cap": (float(low), float(high))}
        self.none = {port: (reason, value) for port, reason, value in block["none"]}
        self.bounded = {(port, side): float(slack) for port, side, slack in block["bounded"]}
        self.inputs = {}
        for port, clock, edge, index, *times in block["input"]:
            setup_rise, setup_fall, hold_rise, hold_fall = map(float, times)
            entry = self.inputs.setdefault(port, {}).setdefault(clock, {"edge": float(edge), "setup": {}, "hold": {}})
            entry["setup"][int(index)] = {"rise": setup_rise, "fall": setup_fall}
            entry["hold"][int(index)] = {"rise": hold_rise, "fall": hold_fall}
        self.outputs = defaultdict(lambda: {"clock": None, "times": defaultdict(list)})
        for port, clock, index, load, *times in block["output"]:
            entry = self.outputs[port]
            entry["clock"] = clock
            entry["times"][int(index)].append((float(load), list(map(float, times))))
        for entry in self.outputs.values():
            for rows in entry["times"].values():
                rows.sort()
        drivers = sorted(self.drivers)
        for what, table in (("reference", {c: r["late"] for c, r in self.references.items()}),
                            ("input", {f"{p} ({c})": e["setup"] for p, clocks in self.inputs.items()
                                       for c, e in clocks.items()}),
                            ("output", {p: e["times"] for p, e in self.outputs.items()})):
            for name, measured in table.items():
                if sorted(measured) != drivers:
                    raise SystemExit(f"MODEL FAIL: {what} {name} is not measured behind every driver")
        # Arrival and transition at each pin of the chip of one instance behind each driver.
        self.pins = defaultdict(dict)
        self.clock_pins = defaultdict(dict)
        for kind, target in (("pin", self.pins), ("clock_pin", self.clock_pins)):
            for port, index, *times in (pins or {}).get(kind, []):
                late_rise, late_fall, early_rise, early_fall, slew_late_rise, slew_late_fall, slew_early_rise, slew_early_fall = \
                    map(float, times)
                target[port][int(index)] = {"late": {"rise": late_rise, "fall": late_fall},
                                            "early": {"rise": early_rise, "fall": early_fall},
                                            "slew_late": {"rise": slew_late_rise, "fall": slew_late_fall},
                                            "slew_early": {"rise": slew_early_rise, "fall": slew_early_fall}}
        for port in self.ports:
            if port not in self.clocks and port not in self.inputs and port not in self.outputs and port not in self.none:
                raise SystemExit(f"MODEL FAIL: port {port} has no measurement")

    def sorted_slews(self, what, slews):
        """Driver indices by rising transition, and those transitions; they must rise strictly, or the
        table has no index."""
        indices = sorted(slews, key=lambda index: slews[index])
        values = [round(slews[index], 4) for index in indices]
        if any(b <= a for a, b in zip(values, values[1:])):
            raise SystemExit(f"MODEL FAIL: the drivers give no rising series of transitions at {what}: {values}")
        return indices, values

    def order(self, clock, side):
        port = self.clock_ports[clock]
        return self.sorted_slews(f"{port} ({side})", {k: self.clock_pins[port][k][f"slew_{side}"]["rise"] for k in self.drivers})

    def clock_pin(self, clock, side, index):
        return self.clock_pins[self.clock_ports[clock]][index][side]["rise"]

    def input_arcs(self, port, clock):
        """Setup over the early transition at the clock pin, hold over the late one; the input behind the
        specification's driver."""
        entry = self.inputs[port][clock]
        pin = self.pins[port][0]
        setup_order, setup_index = self.order(clock, "early")
        hold_order, hold_index = self.order(clock, "late")
        setup = {rf: [entry["edge"] + self.clock_pin(clock, "early", k) - pin["late"][rf] - entry["setup"][k][rf]
                      for k in setup_order] for rf in ("rise", "fall")}
        hold = {rf: [entry["hold"][k][rf] + pin["early"][rf] - self.clock_pin(clock, "late", k) for k in hold_order]
                for rf in ("rise", "fall")}
        return (setup_index, setup), (hold_index, hold)

    def output_arcs(self, port, side):
        entry = self.outputs[port]
        clock = entry["clock"]
        indices, slews = self.order(clock, side)
        loads = [load for load, _ in entry["times"][0]]
        # Columns: arrival late rise, late fall, early rise, early fall, slew late rise, late fall, early rise, early fall
        offset = 0 if side == "late" else 2
        delay, slew = {}, {}
        for k, rf in enumerate(("rise", "fall")):
            delay[rf] = [[times[offset + k] - self.clock_pin(clock, side, index) for _, times in entry["times"][index]]
                         for index in indices]
            slew[rf] = [[times[4 + offset + k] for _, times in entry["times"][index]] for index in indices]
        return clock, slews, loads, delay, slew

    def tree_path(self, clock, side):
        indices, slews = self.order(clock, side)
        reference = self.references[clock][side]
        return slews, [reference[index] - self.clock_pin(clock, side, index) for index in indices]


def pin_lines(model, port, side, stub, indent):
    pad = " " * indent
    info = model.ports[port]
    lines = [f'{pad}pin("{port}") {{',
             f"{pad}  direction : {info['direction']};",
             f"{pad}  related_power_pin : VDD;",
             f"{pad}  related_ground_pin : VSS;"]
    if info["direction"] == "input":
        cap = info["cap"][0 if side == "early" else 1]
        lines.append(f"{pad}  capacitance : {number(cap)};")
    if port in model.clocks:
        lines.append(f"{pad}  clock : true;")
        if not stub:
            name = model.clocks[port][0]
            for role, tree_side in (("min_clock_tree_path", "early"), ("max_clock_tree_path", "late")):
                slews, values = model.tree_path(name, tree_side)
                lines += [f"{pad}  timing() {{", f"{pad}    timing_type : {role};", f"{pad}    timing_sense : positive_unate;"]
                lines += table("cell_rise", "clock_transition", slews, values, indent + 4)
                lines += [f"{pad}  }}"]
    elif not stub and port in model.inputs:
        for clock in sorted(model.inputs[port]):
            setup, hold = model.input_arcs(port, clock)
            for role, arcs in (("setup_rising", setup), ("hold_rising", hold)):
                lines += [f"{pad}  timing() {{", f'{pad}    related_pin : "{model.clock_ports[clock]}";',
                          f"{pad}    timing_type : {role};"]
                slews, values = arcs
                for rf in ("rise", "fall"):
                    lines += table(f"{rf}_constraint", "clock_constraint", slews, values[rf], indent + 4)
                lines += [f"{pad}  }}"]
    elif not stub and port in model.outputs:
        clock, slews, loads, delay, slew = model.output_arcs(port, side)
        lines += [f"{pad}  timing() {{", f'{pad}    related_pin : "{model.clock_ports[clock]}";',
                  f"{pad}    timing_type : rising_edge;", f"{pad}    timing_sense : non_unate;"]
        lines += table_2d("cell_rise", "clock_load", slews, loads, delay["rise"], indent + 4)
        lines += table_2d("rise_transition", "clock_load", slews, loads, slew["rise"], indent + 4)
        lines += table_2d("cell_fall", "clock_load", slews, loads, delay["fall"], indent + 4)
        lines += table_2d("fall_transition", "clock_load", slews, loads, slew["fall"], indent + 4)
        lines += [f"{pad}  }}"]
    lines.append(f"{pad}}}")
    return lines


def library(model, side, stub, voltage, temperature, area, name, top):
    loads = sorted({load for entry in model.outputs.values() for rows in entry["times"].values() for load, _ in rows}) or [4.0]
    # The templates' own indices are placeholders: every table gives its own.
    slews = [1.0, 2.0]
    lines = [f"/* {name}: {'stub ' if stub else ''}timing model of {top}, mode {model.mode}, corner {model.corner}, "
             f"{side} arrivals. Generated by flow/scripts/write_model.py from the routed block; do not edit. */",
             f"library ({name}) {{",
             "  delay_model : table_lookup;",
             "  time_unit : \"1ps\";",
             "  voltage_unit : \"1V\";",
             "  current_unit : \"1mA\";",
             "  pulling_resistance_unit : \"1kohm\";",
             "  leakage_power_unit : \"1pW\";",
             "  capacitive_load_unit (1, ff);",
             "  input_threshold_pct_rise : 50;",
             "  input_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;",
             "  output_threshold_pct_fall : 50;",
             "  slew_lower_threshold_pct_rise : 10;",
             "  slew_lower_threshold_pct_fall : 10;",
             "  slew_upper_threshold_pct_rise : 90;",
             "  slew_upper_threshold_pct_fall : 90;",
             "  slew_derate_from_library : 1.0;",
             "  nom_process : 1.0;",
             f"  nom_voltage : {voltage};",
             f"  nom_temperature : {temperature};",
             f"  voltage_map (VDD, {voltage});",
             "  voltage_map (VSS, 0.0);",
             "  lu_table_template (clock_load) {",
             "    variable_1 : input_net_transition;",
             "    variable_2 : total_output_net_capacitance;",
             f'    index_1("{", ".join(number(v) for v in slews)}");',
             f'    index_2("{", ".join(number(v) for v in loads)}");',
             "  }",
             "  lu_table_template (clock_transition) {",
             "    variable_1 : input_net_transition;",
             f'    index_1("{", ".join(number(v) for v in slews)}");',
             "  }",
             "  lu_table_template (clock_constraint) {",
             "    variable_1 : related_pin_transition;",
             f'    index_1("{", ".join(number(v) for v in slews)}");',
             "  }"]
    buses = defaultdict(list)
    singles = []
    for port in model.ports:
        bus, bit = bus_of(port)
        if bus is None:
            singles.append(port)
        else:
            buses[bus].append((bit, port))
    for bus, bits in sorted(buses.items()):
        high, low = max(b for b, _ in bits), min(b for b, _ in bits)
        if len(bits) != high - low + 1:
            raise SystemExit(f"MODEL FAIL: bus {bus} has gaps")
        lines += [f"  type ({bus}) {{", "    base_type : array;", "    data_type : bit;", f"    bit_width : {len(bits)};",
                  f"    bit_from : {high};", f"    bit_to : {low};", "    downto : true;", "  }"]
    lines += [f"  cell ({top}) {{",
              f"    area : {area:.4f};",
              "    is_macro_cell : true;",
              "    dont_touch : true;",
              "    dont_use : true;",
              "    interface_timing : true;",
              "    pg_pin (VDD) {", "      voltage_name : VDD;", "      pg_type : primary_power;", "    }",
              "    pg_pin (VSS) {", "      voltage_name : VSS;", "      pg_type : primary_ground;", "    }"]
    for port in sorted(singles):
        lines += pin_lines(model, port, side, stub, 4)
    for bus, bits in sorted(buses.items()):
        direction = model.ports[bits[0][1]]["direction"]
        lines += [f"    bus ({bus}) {{", f"      bus_type : {bus};", f"      direction : {direction};"]
        for _, port in sorted(bits, reverse=True):
            lines += pin_lines(model, port, side, stub, 6)
        lines.append("    }")
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="table of the block step")
    parser.add_argument("--pins", help="table of the pins step; left out with --stub")
    parser.add_argument("--stub", action="store_true")
    parser.add_argument("--libs", required=True, help="the corner's cell libraries, for voltage and temperature")
    parser.add_argument("--area", required=True, type=float, help="outline area in um2")
    parser.add_argument("--top", default="willet_fec")
    parser.add_argument("--early", required=True)
    parser.add_argument("--late", required=True)
    args = parser.parse_args()
    if not args.stub and not args.pins:
        parser.error("--pins is needed without --stub")
    block = read_table(args.block)
    pins = read_table(args.pins) if args.pins else None
    model = Model(block, pins)
    if not args.stub:
        missing = [port for port in model.inputs if 0 not in model.pins.get(port, {})]
        missing += [port for port in model.clocks if sorted(model.clock_pins.get(port, {})) != sorted(model.drivers)]
        if missing:
            raise SystemExit(f"MODEL FAIL: no pin arrival for {', '.join(missing)}")
    voltage, temperature = operating_point(args.libs.split())
    kind = "stub_" if args.stub else ""
    for side, path in (("early", args.early), ("late", args.late)):
        name = f"{args.top}_{model.mode}_{model.corner}_{kind}{side}"
        Path(path).write_text(library(model, side, args.stub, voltage, temperature, args.area, name, args.top))
        print(f"{name} in {path}")


if __name__ == "__main__":
    main()
