# Willet-FEC

Willet-FEC decodes the super-FEC of ITU-T G.975.1 Appendix I.5 (an extended
Hamming product code inside twelve RS(1901,1855) codewords over GF(2^11)) for
one OTU3 receive port. It is one flat hardened block, `willet_fec`, with ten
SRAM macros, built for ASAP7 cut to seven metal layers (M1 to M7) and a core
clock of 900 MHz at the SS corner (0.63 V, 100 C).

![placed layout](doc/images/placed.png)

Placement density of the placed design (run R07, commit b09175e).

## Status

Figures come from the run records R01 to R07 in `runs/` (RTL of commits
a89070c and b09175e, flow stages of commits e1160d5 to c43cfc3); each row
names its run.

The RTL, the reference model and the self-checking testbench are complete and
pass. Placed timing met the placement target on the first stack (func WNS
-38.6 ps against -55 ps, R04) but misses it on the corrected stack: -62.7
ps on the output stage's word-load path (R06), and, once that path was
registered, -114.1 ps on the synchronized core reset's fan-out (R07). The
clock trees are built and the global route has no
overflow (R05). Detailed routing crashed in OpenROAD's track assignment,
because the cut stack, made exactly as the stack rule reads, left the kit's
V9 cut directly above M7 with no via. The stack script now removes V9 and
the pad layer as well (commit c43cfc3), and the scan chains are now
stitched one clock net at a time, which closed hold after the tree in a
rerun of that stage (R05). The flow has to run again from synthesis on the
new stack, so there is no routed database, no GDS and no whole `signoff`
run yet. The design is **not signed off**. Table 1 lists every target of
the requirements against the figure measured so far and the run that gave
it.

Table 1. Targets against measured results.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained block period, three iterations | at most 5,440 cycles | 5,169 cycles (C = 192) | bench `test=workload` |
| Cell count against the estimate | about 50,000 | 124,008 after scan insertion, 130,789 placed, 145,869 after the clock tree and hold repair (see below) | R04, R05 |
| Starting utilization | 48% | 47.9% (core 341.3 x 263.5 um, aspect 1.30) | R04 |
| Clock `clk`, func, placed | WNS no worse than -55 ps at placement | WNS -38.6 ps, TNS -0.33 ns on the literal stack (R04); on the corrected stack -62.7 ps (R06) and, with the output stage fixed, -114.1 ps, TNS -0.96 ns, all on the reset fan-out (R07, not met) | R04, R06, R07 |
| Clock `clk`, func, after the tree | 1.111 ns at SS | setup WNS +3.0 ps (placement estimate); +1.0 ps after repair on the global route | R05 |
| Hold, after the tree | no violation at FF | chains by location: -55.8 ps after 11,365 hold buffers, -200 ps with routed clock wires (R05); chains by clock net: +7.5 ps after 5,586 hold buffers (placement estimate, R06) | R05, R06 |
| Clock `clk`, shift; `reg_clk` | 10 ns | met, WNS +5,245 ps in shift at placement | R04 |
| Setup / hold uncertainty | 33 ps / 8 ps | in the SDC | `flow/constraints` |
| Port budgets | 445 ps in, 500 ps out, 4.5 ns register port | in the SDC through `at_mean_arrival`; `signoff --early` passes sdc, constrained and exceptions | R04 (CI) |
| SLVT share of cells | at most 32% | 7.4% of 132,532 placed cells (R07); 9.3% of 138,195 after the tree (R06) | R06, R07 |
| M6 grid track share | at most 20% | 15.8% (650 of 4,118 tracks) | R04 |
| M7 grid track share | at most 30% | 3.5% (187 of 5,333 tracks) | R04 |
| SRAM clock pins about 60 ps before the registers | about -60 ps | -107 to +53 ps (slow corner) | R05 |
| Clock skew at the registers | reported | clk 181 ps (slow), 117 ps (fast); reg_clk 15 ps | R05 |
| Global route overflow | none | none (M3 fullest at 34.8%) | R05 |
| Static IR drop per rail | at most 3% | not run | open |
| No shapes on M8, M9, V7, V8 | none | not run (no GDS yet); the check is `make check-gds` | open |
| Setup and hold at SS and FF, both modes, routed | no violation | not run | open |
| DRC and LVS | clean | not run | open |
| Line and branch coverage | 90% | 99.85% lines, 99.08% branches | `signoff --only coverage` on c783fab |
| Mutants | 85% of 30 and 70% of 20 | 90% and 85%; six survivors argued equivalent below | `signoff --only mutants` on c783fab |

The cell count is 2.5 times the requirement's estimate and 1.6 times the
plan's 77,000. `COLUMN_ACCUMULATORS` moves only 5,666 cells between its two
accepted extremes (128,697 at 256, 123,031 at 192), so no accepted value
reaches the estimate. C is set to 192, the value nearest the estimate, which
still holds the block period with 271 cycles to spare. The excess lies mostly
in the pipeline registers that the 1.111 ns clock needs (25,881 flip-flops)
and in the outer decoder, whose key-equation solver carries two general
multipliers in each of its 24 lanes. The outline is sized from the
synthesized area. The sign-off size check, at most 1.5 times the 100,000
cells that the locked limits plan, holds.

The level is flat, so flat timing across a hierarchy of hardened blocks
does not apply to it.

## Open items

- Placed setup misses by 114.1 ps on the synchronized core reset, which
  reaches every unit from one flop in one cycle (R07). Next: register the
  reset once more inside each large unit, as the delay line does.
- The flow must run again from synthesis on the corrected seven-layer stack
  (V9 and the pad layer removed) to reach detailed routing, fill, GDS,
  extraction, the routed layout picture and the whole `signoff` run with
  its pending list (R05). The scan shift simulation, the GDS layer check
  and the clock report have run on the placed and tree databases and on a
  GDS streamed from a placed DEF, not on a final layout.
- Hold with routed clock wires has been measured only with chains stitched
  by location (-200 ps). The 45 clock gates leave 181 ps of skew at the
  slow corner; balancing the gated subtrees is the next step if hold stays
  short once routed (R05).
- One solver lane's phase copy also serves as the solver's own phase
  register after synthesis and drives other lanes' `theta` registers, the
  worst setup path with routed wires (-145 ps before repair). Next: keep
  that register apart in the RTL.
- Three bank SRAMs are clocked after the registers' mean instead of 60 ps
  before it (R05).
- No IR drop analysis yet; the M7 straps are a single 0.544 um strap per
  rail.
- Mutant survivors, each argued equivalent (no port or register value can
  differ): the iteration engine's group select inverted while idle
  (`start` loads 0 anyway); the drain's gap counter reset removed (the
  counter saturates within 15 cycles and is read only while busy; the
  four-state run catches it, `--plant gap`); `following_in_next_word`
  stuck at 1 (only selected in a state that cannot occur); the RS front
  end's `list_write` stuck at 1 (a stale slot lies at or above the next
  codeword's erasure count, which the solver never reads); the SRAM chip
  enable stuck at 1 (only the macro's idle read output changes); and bit 6
  of the burst-length clip in the ingress (that arm is never selected when
  the bit is set).
- The `clean_after_fail` case in the four-state run takes 156 s, so the
  default four-state case is `clean`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAM, clock-gate and synchronizer wrappers |
| `sim/` | Behavioural models of the two SRAM macros |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `tests/unit/` | Unit testbenches, run by `scripts/unit_test.sh` |
| `tests/cases/` | Vectors generated by the reference model (`make_cases.py`) and flow check cases |
| `model/` | Bit-exact Python reference model and its self-tests |
| `doc/` | Specification, interface and design review (reStructuredText) |
| `flow/` | Seven-layer stack script, constraints by mode, ORFS synthesis settings, Tcl stages |
| `scripts/` | Project checks: floorplan and scan targets, scan shift simulation, GDS layer check, clock report, four-state run, feed points, unit runner |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The build needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys
with `read_slang`, Verilator 5, KLayout and Python 3. Only `SIGNOFF PASS` from
`signoff run signoff/willet_fec.toml` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-tests, regenerates the vectors and compares them with
the committed ones, every unit testbench, `signoff run --only
lock,design,bench` and `--only mutants`, the four-state Icarus run, the
self-tests of the project checks (each seen to fail on its bad input), the
flow through global placement (`make place`), `signoff run --early` on the
placed database, and the floorplan and scan target check. A clean-clone run
took 53 minutes on 15 cores.

The stages after placement are `make cts`, `grt`, `route`, `final`, `gds` and
`report`. `make signoff` builds everything to GDS, runs the project checks
on the final layout (`check-gds`, `scan-shift`, `clock-report`,
`four-state`, `check-floorplan`) and then the whole `signoff` run. Other
targets: `make kit` (seven-layer stack), `make synth`, `make floorplan`,
`make coverage`.

build/ is not committed. Point it at a cache folder before a long run
(`ln -s /var/cache/willet-fec/build build`).
