# Willet-FEC

Willet-FEC decodes the super-FEC of ITU-T G.975.1 Appendix I.5 (an extended
Hamming product code inside twelve RS(1901,1855) codewords over GF(2^11)) for
one OTU3 receive port. It is one flat hardened block, `willet_fec`, with ten
SRAM macros, built for ASAP7 cut to seven metal layers (M1 to M7) and a core
clock of 900 MHz at the SS corner (0.63 V, 100 C).

![routed layout](doc/images/routed.png)

The routed design of run R28 (release 1.4): the two bank clusters of
four SRAMs at the north-west and north-east, their inner columns facing the
die centre, the delay-line pair between them at the north edge, the logic
below. Wires are coloured by layer; supply nets are hidden.

## Status

**Main: release 1.5 in progress, not signed off.** Main carries two flow
changes after release 1.4, and the signed-off release is still 1.4 (below).

- Clock tree (commit f580175). The root buffer at the `clk` pin drives the
  tree builder's first buffers itself (the builder's long-wire repeaters on
  the port net are taken off), and the builder's delay buffers whose removal
  lowers the balance target (the 90th percentile of the register arrivals)
  by 5 ps or more are removed before the balance. Run record R29 gives the
  cause of release 1.4's rise in insertion that this mends. Run R29, one
  `make signoff SIGNOFF_ARGS=--record` from a clean checkout of f580175,
  brought the mean `clk` insertion at the registers to 467.8 ps at SS late
  on the flow's extraction (501.4 ps on release 1.4, 476.5 ps on release
  1.3; target 420 ps) with 5,559 hold buffers (7,218), register skew
  70.8 ps (61.2 ps) and every SRAM inside its window. Its sign-off run
  failed slack on one hold endpoint (below) and was stopped by the
  out-of-memory killer in its routing check, so it wrote no report.
- Hold on the routed database (commit f0607e9). R29's layout misses hold by
  2.57 ps at FF and 0.81 ps at SS on one input (`scan_in[7]` into the first
  flop of chain 7) on the flow's extraction, where the global route's
  estimate had left it more than its 15 ps margin. A new stage after the
  repair stage (`flow/scripts/5_hold.tcl`) reads hold one mode and corner
  a session, as sign-off does, and buffers every endpoint under 3 ps,
  routed incrementally. On R29's repair-stage database its sessions read
  the view check's figures to the digit and list five endpoints; its
  buffering and incremental route were stopped before the route ended (run
  record R29), so the final views still come from the repair stage unless
  `FINAL_FROM=5_hold` is given.

Release 1.5 needs the hold stage taken through a whole run and made the
default, then one `make signoff` from a clean checkout and the release run
on its build.

**Release 1.4: commit a033408, SIGNOFF PASS** from run R28 (record
`runs/R28-release-1-4.rst`). It was one `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit a033408 with an empty build folder (294
minutes beside a CI dry run and a mutant check, `SIGNOFF PASS`, 28 passed, figures written to `runs/signoff.csv`).
The release run, `signoff run signoff/willet_fec.toml --release -j 8` on its
build, gave `SIGNOFF PASS`, 29 passed, record 16 of 16 (77 minutes). Release 1.4
is a new layout that carries three changes:

- RTL (commit 40814de). A word's framing events (STATUS `start_missing`,
  `start_early`) and its injected-bit count now follow the word's acceptance
  by a fixed number of `clk` cycles, and this holds while the word waits in
  the input register because the input is backed up. The event comes one
  cycle after the acceptance edge and the count two. STATUS and
  INJECTED_BITS follow within the four cycles that the Interface allows
  (below Table 7). The injected data, the block period and the latency are
  unchanged. The ingress unit testbench checks each word cycle by cycle in
  two stall cases. It fails on the RTL before the change (679 errors;
  INJECTED_BITS 9,208 of 9,209) and passes on this one. The top bench's
  `burst` case gained two blocks, offered back to back (commit a033408), so
  that the mutant check reaches the burst state of a waiting word.
- Constraints (commit 27ddf12). The register port's crossing exceptions
  (`set_max_delay` of one `clk` period and no hold check) run from the
  port's own source registers to its destination D pins only: 40 endpoints
  from `reg_clk` to `clk` and 33 back. `scan_enable` is therefore timed into
  the 79 `reg_clk` scan flops and the test enables of the port's 2 clock
  gates in shift, for setup and hold at SS, TT and FF. The constraints
  stop on any other count.
- Own checks (commit d64c09b). Each one now fails when its target is
  missed: the SLVT share over 32% at every stage that reports it, the repair
  stage included; the clock report on an SRAM outside its window or a
  register skew over 100 ps at SS; and the placed shift report on any
  unconstrained endpoint.

Table 0. Release 1.3 (R26) against release 1.4 (R28).

| Figure | Release 1.3 | Target | Release 1.4 |
|---|---|---|---|
| INJECTED_BITS after the issue's stall case 1 (ingress unit testbench) | 9,208 of 9,209 | every accepted bit counted | 9,209 |
| `scan_enable` into the 81 `reg_clk` endpoints in shift | hold not timed (crossing exception) | setup and hold met at SS, TT and FF | timed, worst hold +403.2 / +298.6 / +240.3 ps at SS / TT / FF (flow extraction); sign-off shift slack passes |
| Excepted endpoints (`signoff` figure) | 462 | (no target) | 300 (100 a corner: the 73 register-port crossing endpoints and the paths that only `set_max_delay` bounds) |
| Setup at func SS / hold at FF (sign-off) | +22.1 ps / +5.1 ps | met | +10.1 ps / +2.7 ps |
| Cells synthesized / final | 125,640 / 144,555 | at most 250,000 | 125,604 / 142,863 |
| SLVT share of cells | 7.5% | at most 32% | 7.2% (10,217 of 142,863) |
| Hold buffers (final database) | 8,032 | at most 7,700 | 7,218 |
| Mean `clk` insertion at the registers, SS late, flow extraction | 476.5 ps | at most 420 ps | 501.4 ps (missed) |
| Register skew at SS, late, flow extraction | 64.7 ps | at most 100 ps | 61.2 ps |
| Power at TT, workload run (clock network) | 118.0 mW (9.40 mW) | at most 117.0 mW (9.0 mW) | 117.4 mW (9.18 mW) (missed, closer) |
| Static IR drop, worst rail | 2.54% | at most 3% | 2.37% (VSS; VDD 2.20%) |
| Block period (`block_cycles`) | 5,169 cycles | at most 5,440 | 5,169 cycles |

No ECO script or patch stands outside the flow. The repair stage
(`5_eco.tcl`) is part of every build.

Earlier releases stay buildable from their commits, each signed off from a
clean build. Their records are in `runs/`:

- Release 1.3: commit 45286ca, run R26. Timing models with clock arcs as
  tables over the clock pin's transition, on release 1.2's layout.
- Release 1.2: commit 333f007, runs R21 to R23. A new clock
  tree and hold repair, with the RTL, floorplan and grid of release 1.1.
- Release 1.1: commit 59d42af, run R17. Own timing models and
  abstract, with the view check, on release 1.0's layout.
- Release 1.0: commit 5fd820c, run R16, the first layout that
  signs off. R14 and R15 before it led to the repair stage on the routed
  database.

`signoff/pending` lists the two targets of release 1.2 that are still missed (open items). Every sign-off check passes without it.

**RTL freeze: commit 78c4f00**, changed twice since: by commit bd5da4e
(finding DR-12 of the design review, from R09's routed timing), and by
commit 40814de for release 1.4 (the framing events and injected-bit count
of a word that waits in the input register, from two failing stall cases
of the ingress unit testbench). An RTL change after freeze needs a reason
from a report, a review or a failing test.

Table 2. Targets against measured results of release 1.4 (run R28 unless named).

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained block period, three iterations | at most 5,440 cycles | 5,169 cycles (C = 192) | bench `test=workload`, R28 sign-off |
| Cell count against the estimate | twice the corrected estimate of 124,000 at most | 125,604 synthesized; 132,587 placed, 135,284 after the tree, 142,863 final | R28 |
| Die area (goal at RTL freeze) | 91,300 to 93,900 um2 | 92,566 um2 (345.60 x 267.84 um; `signoff` goals pass) | R28 |
| Starting utilization | 48% | 47.9% (synthesized cells 17,947 um2 and macros 25,153 um2 over a 89,934 um2 core, 341.3 x 263.5 um, aspect 1.30) | R28 |
| Final utilization | reported | 52.3% (logic cells 21,873 um2 and macros 25,153 um2) | R28 |
| Clock `clk`, func, placed | WNS no worse than -55 ps at placement | WNS -21.5 ps, TNS -79.8 ps (placed report, ideal clocks) | R28 |
| Clock `clk`, func, after the tree | 1.111 ns at SS | setup WNS +46.2 ps; hold WNS -38.0 ps before repair (the tree stage leaves hold to the global route) | R28 |
| Clock `clk`, global route | no violation at SS, TT and FF | setup +43.2 ps, hold +15.1 ps, no failing endpoint, after 7,218 hold buffers (routed estimate) | R28 |
| Clock `clk`, func, routed and extracted (flow) | no violation at SS and FF | setup WNS -0.4 ps after the detailed route, +10.1 ps after the repair stage's 54 threshold-voltage swaps; hold WNS +2.7 ps at FF | R28 |
| Clock `clk`, shift; `reg_clk` | 10 ns | shift setup WNS +4,775.7 ps, hold +2.7 ps; `scan_enable` into the 81 `reg_clk` endpoints (79 SE pins, 2 clock gate test enables) timed at SS, TT and FF, worst setup +4,780.4 ps and hold +240.3 ps (flow extraction) | R28 |
| Setup / hold uncertainty | 33 ps / 8 ps | in the SDC | `flow/constraints` |
| Port budgets | 445 ps in, 500 ps out, 4.5 ns register port | in the SDC through `at_mean_arrival`; `signoff --early` passes sdc, constrained and exceptions | CI |
| SLVT share of cells | at most 32% | 7.2% (10,217 of 142,863 cells); every stage under 7.7% | R28 |
| M6 grid track share | at most 20% | 15.8% (650 of 4,118 tracks) | R28 |
| M7 grid track share | at most 30% | 3.5% (187 of 5,333 tracks) | R28 |
| Clock skew at the registers | at most 100 ps at SS, extracted (aim 60) | `clk` 61.2 ps (flow extraction, slow, late; 54.8 ps early, 52.6 ps at FF late); `reg_clk` 11.6 ps (`make clock-report`) | R28 |
| SRAM clock pins inside their window | -170 to -20 ps against their own registers | all ten inside: -49.7 to -90.1 ps against their read-data registers, -43.5 to -91.4 ps against their launch registers (slow, late, `make clock-report`) | R28 |
| Global route overflow | none | none (20.8% of the capacity used) | R28 |
| Detailed route | no violation | 0 violations after 9 iterations; 0 antenna faults; the repair stage changes no wire | R28 |
| No shapes on M8, M9, V7, V8 | none | none (`make check-gds`) | R28 |
| Scan chains | 16, shift through every chain | 16 chains, 3,516 shift cycles on the final netlist (`make scan-shift`) | R28 |
| Setup and hold at SS, TT and FF, both modes, extracted (`signoff` slack) | no violation | met in both modes at SS, TT and FF: setup +10.1 ps at func SS (`scalar_a[3][10]` to `theta[3][2]` in the key-equation solver), hold +18.0 ps at SS, +11.3 ps at TT and +2.7 ps at FF; shift setup +4,780.4 ps at SS (`scan_enable` to a `reg_clk` SE pin) | R28 |
| Slew, load and port buffers (`signoff` electrical) | within limits | no pin over the 0.32 ns slew limit (worst 0.306 ns at SS), none over the load limit (worst 19.4 of 23.0 fF); every port buffered | R28 |
| Clock slew and skew at the registers (`signoff` clocks) | within limits | every clock item passes: worst clock pin slew 44.0 ps at TT (limit 60 ps); port registers within 27.2 ps of the mean at SS (limit 55.6 ps) | R28 |
| Static IR drop per rail | at most 3% | VDD 2.20%, VSS 2.37% (`signoff` ir, both rails pass) | R28 |
| DRC and LVS | clean | DRC passes (258 rules; no marker outside the 14 rules that stock blocks break too); LVS passes against the LEF views (0 opens, 0 shorts); `routing` passes (0 violations) | R28 |
| Netlist against the RTL (`signoff` rtl, equiv, gatesim) | equal | equiv passes, gatesim passes all 12 runs on both netlists, and rtl shows every register equal (198 of 80,718 compare points rest on 20,000 random cycles, as the check allows) | R28 |
| Power | reported | 117.4 mW at TT on the workload run (macros 72.0 mW, clock 9.18 mW, registers 17.8 mW, leakage 1.46 mW) | R28 |
| Line and branch coverage | 90% | 99.85% lines, 99.11% branches | R28 sign-off |
| Mutants | 85% of 30 and 70% of 20 | 86.7% (26 of 30, 2 proved equivalent by the check) and 85% (17 of 20); survivors below | R28 sign-off |
| Hand-off views against sign-off (models in a chip of one instance, SDCs over the routed netlist) | no arc over 1 ps optimistic or 15 ps pessimistic, both modes, slow and fast; each SDC gives sign-off's slack | every arc within +0.002 / -0.002 ps (960 arcs a mode and corner, 964 in shift); each hand-off SDC gives the sign-off SDC's worst setup and hold (func slow +10.118 / +18.031 ps, func fast +308.828 / +2.738 ps, on the flow's extraction) and every port's slack within 0.01 ps; obstructions leave nothing open away from a pin | R28 |

The requirement's estimate of about 50,000 cells was low by a factor of
2.5. The locked cell ceiling is twice the corrected estimate of 124,000
synthesized cells, and R28's synthesis (125,604 cells) and final layout
(142,863 cells) are inside it. The specification accounts for the excess
unit by unit (Table 8 there). `COLUMN_ACCUMULATORS` is 192, the value
nearest the estimate that holds the block period (271 cycles to spare). Of
the 17,259 cells added after synthesis in R28, 7,218 are hold buffers of
the global route.

The level is flat, so flat timing across a hierarchy of hardened blocks
does not apply to it.

Own checks that stand beside `signoff`: the GDS layer check and the
four-state Icarus run (no control output unknown after reset), each seen
to fail on a planted bad input in `make checks-selftest`; the scan shift
simulation on the final netlist, seen to fail on a cut chain in `make
scan-shift-cut`; the floorplan and scan target check; the clock report
(`make clock-report`); the view check (`make check-views`), which compares
the abstract's pins and obstructions with the layout, each hand-off SDC with
the sign-off SDC, and each mode and corner's pair of timing models, in a
chip of one instance, with the routed block, seen to fail on planted faults
in `make checks-selftest` and `make check-views-planted`; and the
utilization, SLVT and grid track figures that the flow stages print. All
passed on the final views of R28. The clock report fails on a register skew
over 100 ps at SS and on an SRAM outside its clock window, every flow stage
that prints the SLVT share stops when it is over 32% of cells, and the placed
report of shift mode fails on any unconstrained endpoint, as that of func
does. `make checks-selftest` shows each of these failing on planted figures.

## Open items

- CI: a clean clone of commit a9be68c (the code of release 1.4) with an empty
  HOME passed `.ci/run` in 30.5 minutes beside R28's detailed route. A dry
  run of commit 952f529 before it failed the mutant check (run record R27).
  The commits after a9be68c change the clock tree and hold stages, which CI
  does not run, new `flow.mk` rules (`make -n ci` parses them) and new
  settings (sourced by R29's stages). A first dry run of commit f0607e9
  was stopped in its synthesis, when the machine had 3 GB of memory left
  beside R29's sign-off run. A second one (clean clone, empty HOME) passed
  `.ci/run` in 32 minutes (RTL lane 21.8 min, flow lane 24.1 and 5.2 min),
  beside the last check of R29's sign-off run.
- Two targets of release 1.2 are still missed on the delivered layout
  (release 1.4, R28) and stand in `signoff/pending` with its figures. The
  mean `clk` insertion at the registers is 501.4 ps at SS late against at
  most 420 ps (476.5 ps on releases 1.2 and 1.3). The rise came from the
  tree builder's choices on release 1.4's placement: two SLVT repeaters on
  the `clk` port net and a fifth delay buffer ahead of the register tree
  put the free-running registers 23 ps above the gated ones at the 90th
  percentile, and the balance raised every leaf to them (run record R29).
  Main's flow mends that and gave 467.8 ps on R29's layout, which is not
  signed off. Power at TT on the workload run is 117.4 mW against at most
  117.0 mW, with the clock network at 9.18 mW against at most 9.0 mW
  (macros 72.0 mW, registers 17.8 mW, leakage 1.46 mW; run records R20
  to R22 and R25). On R29 the power check passed, and its per-instance
  table sums about 0.22 mW lower than R28's, with the clock network 6 uW
  higher (run record R29; the run's report was lost). Hold buffers, the third target of release 1.2,
  are met: 7,218 on R28 and 5,559 on R29 against at most 7,700.
- Hold at FF on the flow's own sessions: the repair stage, which loads SS,
  TT and FF in one session, read R28's `scan_in[7]`, `in_data[39]` and
  `in_data[44]` at -6.0 ps where the worst hold of the final report and
  of sign-off was +2.7 ps, and R29's `scan_in[7]` at +0.6 ps where the final report and
  the view check's one-corner sessions read -2.5 and -2.57 ps. The cause
  was not traced. The hold stage does not depend on it: it reads hold one
  mode and corner a session.
- The hold margin of 15 ps at the global route was measured on R17's tree
  (run record R18). On release 1.2's tree the routed estimate was up to
  25.5 ps optimistic on functional endpoints and 39.2 ps on scan hops, and
  on R29 one input endpoint that the margin had covered missed by 2.57 ps
  after extraction. The margin was not measured again; the hold stage
  repairs what it leaves.
- Mutant survivors of the current draw (all modules: 26 of 30 caught, 2
  proved equivalent; control logic: 17 of 20):
  - `word_burst_bits` bit 6 of `64 - position` stuck at 0 in the ingress.
    The bit can be set only when the burst length exceeds 64, and B is at
    most 64, so the mutant changes nothing. The check's proof did not end
    in its time.
  - The iteration engine's group select inverted while idle (`start` loads
    0 anyway).
  - The drain's gap counter reset stuck at 1. The counter saturates within
    15 cycles and is read only while busy. The four-state run catches it
    (`--plant gap`).
  - The row decoder's `syndrome_nonzero` reset to 1 instead of 0. The row
    fail flags it feeds are shifted through all 510 rows of the closing
    pass before the drain reads them.
  - Control: the RS front end's `list_write` stuck at 1 (a stale slot lies
    at or above the next codeword's erasure count, which the solver never
    reads); an SRAM's enable `rd_en | wr_en` stuck at 1 (reads while idle
    that no output uses); and the output stage's `following_in_next_word`
    stuck at 1, which was not analysed.
- The `clean_after_fail` case in the four-state run takes 156 s, so the
  default four-state case is `clean`.
- Hand-off views (Willet-FEC Integration, section 12): the timing models
  match sign-off at the specification's driver (`BUFx2_ASAP7_75t_R`) and
  load (4 fF). Their clock arcs follow the clock pin's transition, but an
  input's setup and hold do not follow the input's own driver. The probe
  with `BUFx12f` on every pin finds no arc optimistic at func slow and
  0.8 ps at func fast on R28's views, and `BUFx4f`, `BUFx6f` and `BUFx8`
  at func slow give 1.1, 0.9 and 1.1 ps (Table 14 there). Shift
  fast was never probed. The paths that only `set_max_delay` bounds have no
  arc, and the chip bounds them itself.
- The models' block step times the block five times and takes 6 to 10
  minutes a view at 14 threads.
- The block's static IR drop on R28 (VDD 2.20%, VSS 2.37%, `signoff` ir)
  leaves little of the 3% for the chip grid. The integration notes say what the chip must do
  about it.
- Shape duplicates (`duplicates`) left as they are, since the release runs
  were built from those scripts: the register clock pin loops of
  `clock_balance.tcl` and `util.tcl`, the put-back loops of the repair
  stage's hold and power sections (`5_eco.tcl`), and the input path
  searches of the model's classification and of its later drivers
  (`6_model.tcl`).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAM, clock-gate and synchronizer wrappers |
| `sim/` | Behavioural models of the two SRAM macros |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `tests/unit/` | Unit testbenches, run by `scripts/unit_test.sh` |
| `tests/cases/` | Vectors generated by the reference model (`make_cases.py`) and flow check cases |
| `model/` | Bit-exact Python reference model and its self-tests |
| `doc/` | Specification, interface, integration and design review (reStructuredText) |
| `flow/` | Seven-layer stack script, constraints by mode, ORFS synthesis settings, Tcl stages |
| `scripts/` | Project checks: floorplan and scan targets, scan shift simulation, GDS layer check, clock report, view check, four-state run, feed points, unit runner, the specification's unit table |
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

It runs two lanes side by side, each a serial make with its own thread
count, after the seven-layer kit. The RTL lane (`make ci-rtl`, with
`CI_SIGNOFF_JOBS`, default 5) runs the model's self-tests, regenerates the
vectors and compares them with the committed ones, every unit testbench,
`signoff run --only lock,design,bench`, `--only mutants` and `--only
coverage`, the four-state Icarus run and the self-tests of the project
checks (each seen to fail on its bad input). The flow lane (`make
ci-flow`, with `CI_FLOW_THREADS`, default 10) runs the flow through
placement, and then the two placed timing reports, `signoff run --early`
on the placed database and the floorplan and scan target check side by side
(`CI_CHECK_THREADS`, default 3, each). Each lane's output is printed in one
piece when the lane ends, with its exit status and time, and a failure in
either lane fails `make ci`.

The times of Table 3 were measured on the shared 15-core machine while
other jobs were loading it. The last row is from the machine of run R14,
on which the flow's stages ran about 2.3 times as fast as on R13's (the
tree stage in 4 minutes against 11).

Table 3. Times of the CI lanes.

| Part | Threads | Time |
|---|---|---|
| RTL lane, serial and alone: model, vectors, units, bench, mutants, coverage, four-state, self-tests | 5 | 5 s, 9 s, 2.5 min, 50 s, 10.8 min, 77 s, 77 s, 84 s (18.3 min) |
| RTL lane beside the flow lane | 5 | 20.0 min |
| RTL lane beside the flow lane | 2 | 39.2 min (mutants 25.7 min) |
| Flow lane through placement: synthesis, floorplan to taps, scan, placement | 10 | 7.1, 6.1, 0.5, 15.2 min (28.8 min) |
| Flow lane: synthesis, floorplan to taps, scan, placement, two placed reports, `--early`, floorplan check | 6 | 9.1, 8.5, 0.8, 16.6, 3.1, 3.7, 0.3 min (42.1 min) |
| Whole `.ci/run` on a clean clone of commit d8257ce at the defaults: RTL lane, flow lane through placement, placed checks side by side | 5, 10, 3 | 19.2 min, 23.5 min, 6.4 min (29.9 min) |
| Whole `.ci/run` on a clean clone of commit a1c10c7 at the defaults, beside run R13's synthesis and placement (14 threads) | 5, 10, 3 | 20.3 min, 23.4 min, 6.4 min (29.8 min) |
| Whole `.ci/run` on a clean clone of commit dbf615e at the defaults, on the machine of run R14, beside R14's global-route repair (one thread) | 5, 10, 3 | 13.2 min, 11.6 min, 3.2 min (14.8 min) |
| Whole `.ci/run` on a clean clone of commit 59d42af at the defaults, empty HOME, beside run R17's synthesis to global route (14 threads) | 5, 10, 3 | 15.7 min, 15.4 min, 3.7 min (19.1 min) |
| Whole `.ci/run` on a clean clone of commit 052640d at the defaults, empty HOME, machine otherwise idle | 5, 10, 3 | 12.8 min, 10.8 min, 3.0 min (13.8 min) |
| Whole `.ci/run` on a clean clone of commit 6fc25d2 at the defaults, empty HOME, beside run R21's synthesis to global route (14 threads) | 5, 10, 3 | 14.4 min in all |
| Whole `.ci/run` on a clean clone of commit d5a712c at the defaults, empty HOME, machine otherwise idle | 5, 10, 3 | 14.7 min, 14.4 min, 3.4 min (17.8 min) |
| Whole `.ci/run` on a clean clone of commit a9be68c at the defaults, empty HOME, beside run R28's detailed route (14 threads) | 5, 10, 3 | 22.3 min, 25.0 min, 5.5 min (30.5 min) |

Synthesis runs on one core whatever the setting. A clean-clone run of
`.ci/run` (commit e71c6d4) with an empty HOME, `CI_FLOW_THREADS=6` and
`CI_SIGNOFF_JOBS=2` (8 of the 15 cores) passed in 42 minutes, set by the
flow lane. With the defaults on 15 cores the flow lane is estimated at
about 35 minutes (28.8 min through placement at 10 threads and about 7 min
for the placed checks), against 46 minutes for the former serial run.

The stages after placement are `make cts` (tree, long branches split,
leaves balanced, SRAM clock pins, repair on the estimate), `grt` (one
session: the global route, a second leaf balance where the routed spread
exceeds 80 ps, slew, load and setup repair on the routed estimate and hold
repair on that estimate frozen in SPEF, at SS, TT and FF, every edit routed
incrementally, and the guides that the detailed router follows), `route`
(detailed route), `final`,
`gds`, `report` and `views` (abstract LEF; an early and a late timing model
and an SDC for each mode and corner; a SPEF for each corner; the netlist
with and without supply pins). `make eco` repairs the routed database from its extracted wires by
swapping cells on the paths inside a 10 ps setup margin, and the drivers of
pins over 95% of the slew limit, to a faster threshold voltage of the same
cell; the flavours of a cell share their footprint and pins, so no wire
changes, and a swap on a path that then misses hold at FF is put back. The
final views come from this stage (`make final FINAL_FROM=5_drt` takes them
from the detailed route instead). `make hold` reads hold on the repair
stage's extracted wires, one mode and corner a session, and buffers every
endpoint under 3 ps with an incremental route; `FINAL_FROM=5_hold` takes the
final views from it (not yet the default, see Status).
`make signoff` builds everything to GDS and the views, runs the project
checks on the final layout (`check-gds`, `scan-shift`, `clock-report`,
`check-views`, `check-views-planted`, `four-state`, `check-floorplan`) and
then the whole
`signoff` run. Other targets: `make kit` (seven-layer stack), `make synth`,
`make floorplan`, `make coverage`.

build/ is not committed. Point it at a cache folder before a long run
(`ln -s /var/cache/willet-fec/build build`).
