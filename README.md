# Willet-FEC

Willet-FEC decodes the super-FEC of ITU-T G.975.1 Appendix I.5 (an extended
Hamming product code inside twelve RS(1901,1855) codewords over GF(2^11)) for
one OTU3 receive port. It is one flat hardened block, `willet_fec`, with ten
SRAM macros, built for ASAP7 cut to seven metal layers (M1 to M7) and a core
clock of 900 MHz at the SS corner (0.63 V, 100 C).

![routed layout](doc/images/routed.png)

The routed design of runs R22, R23 and R26 (releases 1.2 and 1.3, the same layout): the two bank clusters of
four SRAMs at the north-west and north-east, their inner columns facing the
die centre, the delay-line pair between them at the north edge, the logic
below. Wires are coloured by layer; supply nets are hidden.

## Status

**Release 1.3: commit 45286ca, SIGNOFF PASS** from run R26 (record
`runs/R26-release-1-3.rst`): one `make signoff SIGNOFF_ARGS=--record` from
a clean checkout of commit 45286ca with an empty build folder (157 minutes, `SIGNOFF PASS`, 28 passed, figures written to `runs/signoff.csv`, which equal release 1.2's line for line),
then `signoff run signoff/willet_fec.toml --release -j 8` on its build
(45 minutes, `SIGNOFF PASS`, 29 passed, record 16 of 16). Release 1.3 changes the timing models only: every arc
related to a clock pin is a table over the transition at that pin, timed
behind five drivers of the clock pins, so that a chip that drives the
clocks with another cell than the specification's reads the block's own
timing (Willet-FEC Integration, sections 12.1 and 12.5). R26's final
database is release 1.2's: its final DEF equals R24's byte for byte, and
R24 repeats R23 (records `runs/R24-rebuild-1-2.rst`,
`runs/R23-release-1-2-clean.rst`). The repair stage also gained a power
recovery section, which is off in the release (trial P2 of run record
R25).

Table 0. What changed from release 1.2 (R23) to release 1.3 (R26).

| Figure | Release 1.2 | Target | Release 1.3 |
|---|---|---|---|
| Models against the block with `BUFx12f_ASAP7_75t_R` on every pin (`probe_driver.sh`), most optimistic arc | 3.1 ps at func slow (output hold, `reg_ack`), 1.2 ps at func fast | at most 3 ps, both corners | no arc optimistic at func slow (most optimistic -0.14 ps), 0.8 ps at func fast (input hold, `in_data[47]`) |
| The same with `BUFx4f`, `BUFx6f`, `BUFx8` at func slow | 2.0, 2.7, 2.8 ps | (no target) | 1.1, 0.9, 1.1 ps |
| Models against sign-off behind the specification's driver (`make check-views`) | within 0.002 ps | within 1 ps | within 0.002 ps, all four views |
| Power at TT, workload run (clock network) | 118.0 mW (9.40 mW) | at most 117.0 mW (9.0 mW) | 118.0 mW (9.40 mW), unchanged (missed; three attempts, see open items) |
| Setup at func SS / hold at FF (sign-off) | +22.1 ps / +5.1 ps | met | +22.1 ps / +5.1 ps |

**Release 1.2: commit 333f007 (tag `v1.2`), SIGNOFF PASS** from run R23 (record
`runs/R23-release-1-2-clean.rst`): one `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 333f007 with an
empty build folder (159 minutes, `SIGNOFF PASS`, 28 passed, figures
written to `runs/signoff.csv`), then `signoff run
signoff/willet_fec.toml --release -j 8` on its build: `SIGNOFF PASS` (29 passed, record 16 of 16 against R23's own figures).
Commit 333f007 carries the flow of commit 2bbf332; the commits after it
change documents and run records only. Release 1.2 changes the clock tree
and the hold repair and nothing before the placed database: the RTL,
floorplan, outline, macro placement, pins and power grid are release
1.1's. On the way (record `runs/R21-release-1-2.rst`), run R21, the clean
build of commit 6fc25d2, passed every check but one: one register clock
pin had 60.75 ps of slew at TT against 60 ps. The repair stage then
learned to swap the driver of such a pin to a faster threshold voltage
(commit 2bbf332), and R22 rebuilt R21's build from the repair stage on
and passed. R23's final database equals R22's line for line (its final
DEF and timing report are byte for byte R22's), so the figures below,
measured on R22, are R23's; the clock report and the driver probe were run
again on R23 with the same results.

Table 1. What changed from release 1.1 (R16, R17) to release 1.2 (R22 and R23).

| Figure | Release 1.1 | Target of 1.2 | Release 1.2 |
|---|---|---|---|
| Hold buffers, tree stage and global route (final database) | 15,386 | at most 7,700 | 8,032 (missed, see open items) |
| Clock delay buffers: tree builder's root, gates, leaves, global route | 42 + 4,160 | at most 2,000 | 42 + 56 + 667 + 914 = 1,679 |
| Mean `clk` insertion at the registers, SS late, flow extraction (`make clock-report`) | 520.2 ps | at most 420 ps | 476.5 ps (missed) |
| Final cells (sign-off placed cells) | 154,434 | at most 145,000 | 144,555 |
| Power at TT, workload run (clock network) | 119.5 mW (10.5 mW) | at most 117.0 mW (9.0 mW) | 118.0 mW (clock 9.40 mW) (missed) |
| Models against the block with `BUFx12f_ASAP7_75t_R` on every pin (`probe_driver.sh`), most optimistic | 10.2 ps at func slow, 2.9 ps at func fast | at most 3 ps, both corners | 3.1 ps at func slow (missed by 0.1 ps), 1.2 ps at func fast |
| Setup at func SS / hold at FF (sign-off) | +10.4 ps / +1.1 ps | met | +22.1 ps / +5.1 ps |
| Register skew at SS, late, flow extraction | 75.4 ps | at most 100 ps | 64.7 ps |
| Worst clock pin slew at TT (sign-off) | 59.07 ps | at most 60 ps | 58.59 ps |
| SRAM offset against their own registers | -53.7 to -109.8 ps | inside -170 to -24 ps | all inside: -41.5 to -97.5 ps against read-data registers, -48.5 to -96.4 ps against launch registers (SS, late) |
| SLVT share of cells | 7.0% | at most 32% | 7.5% (10,816 of 144,555 cells) |
| Static IR drop, worst rail | 2.58% (VSS) | at most 3% | 2.54% |
| Block period (`block_cycles`) | 5,169 cycles | unchanged | 5,169 cycles |
| Die area and outline | 92,566 um2, 345.60 x 267.84 um | unchanged | unchanged |

How it was reached (run records R18 to R20): the hold margins were measured
endpoint by endpoint on R17's layout, by kind; the tree stage no longer
repairs hold, and the global route repairs it with 15 ps in place of
20 ps. Each clock port drives a root buffer beside its pin. The leaf balance
aims at the 90th percentile of the register arrivals in place of the 98th,
balances each early gated subtree once ahead of its clock gate, and now
counts every register of a leaf (it counted only the last one before). A
tree that fed the clock gates from the register tree instead of the tree
builder's own gate tree reached 464.5 ps of mean insertion on the tree
stage's estimate, but cost 16,590 hold buffers and was not taken.

**Release 1.1: commit 59d42af** (tag `v1.1`, run R17, `SIGNOFF PASS`)
stays buildable from its commit. It changed only the hand-off
views and their check; the RTL, the flow up to the final database and the
sign-off configuration are those of release 1.0:

- Timing models for each mode (`func`, `shift`) at each corner (slow,
  fast), an early and a late library each, read with `read_liberty -min`
  and `-max`, measured on the routed block with its SPEF and sign-off SDC
  (5% derates, 10% on the SRAMs, no clock uncertainty): early and late
  clock-to-output at seven loads on every output, setup and hold on every
  input, supply pins `VDD` and `VSS` as `pg_pin`. They replace
  `write_timing_model`, whose models were up to 53.6 ps optimistic and had
  only the late clock-to-output arc.
- The abstract obstructs M1 to M7 and V0 to V6 over the whole outline,
  except one track pitch around each pin shape.
- An SDC for each mode at each corner, since sign-off names a different
  reference register at SS and FF, with the derates' `-cell_delay
  -net_delay` written out and each SRAM derate once.
- `make check-views` times each pair of models in a chip of one instance
  against the routed block with the sign-off SDC, port by port and arc by
  arc, both modes, both corners (limits: 1 ps optimistic, 15 ps
  pessimistic), each hand-off SDC against the sign-off SDC (within
  0.01 ps), and the obstructions against the outline. On R17 every arc
  agrees within 0.002 ps and every SDC gives sign-off's own worst
  slack. `make check-views-planted` sees it fail on a planted optimistic
  arc, a late-only model, a gap in the abstract, an SDC without derates
  and a moved pin.

**Release 1.0: commit 5fd820c** (tag `v1.0`, run R16, record
`runs/R16-signoff-pass.rst`) stays buildable from its commit. The way
there, in the runs of this flow (records in `runs/`):

- R14, the first whole `make signoff` from a clean checkout (commit
  dbf615e), ended `SIGNOFF OPEN` with setup at func SS (-8.7 ps on 2
  endpoints) and slew at SS (19 pins, worst 0.369 ns) open; every other
  class passed.
- R15 (commit d78e9f8) added a repair stage that swaps cells on the routed
  database to a faster threshold voltage of the same cell (70 cells), which
  moves no cell and no wire. Sign-off read setup +10.4 ps and no slew pin
  over 0.304 ns, but the stage saved its database after extraction, which
  dropped the detailed router's patches, and `routing`, `drc` and `lvs`
  failed.
- R16 (commit 5fd820c) decides the swaps on the extracted wires and makes
  them on the unextracted routed database in a session of its own; its
  DEF's nets equal those of the detailed route line for line.

`signoff/pending` lists the three targets of release 1.2 that are still missed (open items); every sign-off check passes without it.

**RTL freeze: commit 78c4f00**, changed twice since: by commit bd5da4e
(finding DR-12 of the design review, from R09's routed timing), and by
commit 40814de for release 1.4 (the framing events and injected-bit count
of a word that waits in the input register, from two failing stall cases
of the ingress unit testbench). An RTL change after freeze needs a reason
from a report, a review or a failing test.

Table 2. Targets against measured results of release 1.0 (run R16 unless named); Table 1 gives what release 1.2 changed.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sustained block period, three iterations | at most 5,440 cycles | 5,169 cycles (C = 192) | bench `test=workload`, R16 sign-off |
| Cell count against the estimate | twice the corrected estimate of 124,000 at most | 125,650 synthesized; 132,567 placed, 142,589 after the tree, 154,434 final | R16 |
| Die area (goal at RTL freeze) | 91,300 to 93,900 um2 | 92,566 um2 (345.60 x 267.84 um; `signoff` goals pass) | R16 |
| Starting utilization | 48% | 47.9% (core 341.3 x 263.5 um, aspect 1.30) | R16 |
| Final utilization | reported | 53.2% (logic cells 22,725 um2 and macros 25,153 um2 over a 89,934 um2 core) | R16 |
| Clock `clk`, func, placed | WNS no worse than -55 ps at placement | WNS +22.3 ps (met) | R16 |
| Clock `clk`, func, after the tree | 1.111 ns at SS | setup WNS +32.9 ps, hold +9.0 ps after 4,053 hold buffers (placement estimate) | R16 |
| Clock `clk`, global route | no violation at SS, TT and FF | setup +41.8 ps, hold +19.8 ps, no failing endpoint, after 11,333 hold buffers (routed estimate) | R16 |
| Clock `clk`, func, routed and extracted (flow) | no violation at SS and FF | setup WNS -8.7 ps after the detailed route, +10.4 ps after the repair stage's 70 threshold-voltage swaps; hold WNS +1.8 ps | R16 |
| Clock `clk`, shift; `reg_clk` | 10 ns | shift setup WNS +4,616.5 ps with `scan_enable` timed; hold as func | R16 |
| Setup / hold uncertainty | 33 ps / 8 ps | in the SDC | `flow/constraints` |
| Port budgets | 445 ps in, 500 ps out, 4.5 ns register port | in the SDC through `at_mean_arrival`; `signoff --early` passes sdc, constrained and exceptions | CI |
| SLVT share of cells | at most 32% | 7.0% (10,802 of 154,434 cells) | R16 |
| M6 grid track share | at most 20% | 15.8% (650 of 4,118 tracks) | R16 |
| M7 grid track share | at most 30% | 3.5% (187 of 5,333 tracks) | R16 |
| Clock skew at the registers | at most 100 ps at SS, extracted (aim 60) | `clk` 75.4 ps (flow extraction, slow, late; 68.6 ps at FF); 76.9 ps on the global route; `reg_clk` 12.6 ps | R16 |
| SRAM clock pins inside their window | -170 to -20 ps against their own registers | all ten inside: -59.1 to -109.8 ps against their read-data registers, -53.7 to -85.6 ps against their launch registers (slow, extracted, `make clock-report`) | R16 |
| Global route overflow | none | none (21.0% of the capacity used on the first route) | R16 |
| Detailed route | no violation | 0 violations after 8 iterations; 0 antenna faults; the repair stage changes no wire | R16 |
| No shapes on M8, M9, V7, V8 | none | none (`make check-gds`) | R16 |
| Scan chains | 16, shift through every chain | 16 chains, 3,516 shift cycles on the final netlist (`make scan-shift`) | R16 |
| Setup and hold at SS, TT and FF, both modes, extracted (`signoff` slack) | no violation | met in both modes at SS, TT and FF: setup +10.4 ps at func SS (`scalar_b[0][3]` to `theta[12][4]` in the key-equation solver), hold +5.1 ps at SS, +8.8 ps at TT and +1.1 ps at FF | R16 |
| Slew, load and port buffers (`signoff` electrical) | within limits | no pin over the 0.32 ns slew limit (worst 0.304 ns at SS), none over the load limit (worst 20.0 of 23.0 fF); every port buffered | R16 |
| Clock slew and skew at the registers (`signoff` clocks) | within limits | every clock item passes: worst clock pin slew 59.07 ps at TT (limit 60 ps); port registers within 19.7 ps of the mean at SS (limit 55.6 ps) | R16 |
| Static IR drop per rail | at most 3% | VDD 2.28%, VSS 2.58% (`signoff` ir, both rails pass) | R16 |
| DRC and LVS | clean | DRC passes (258 rules; no marker outside the rules that stock blocks break too); LVS passes against the LEF views (0 opens, 0 shorts); `routing` passes (0 violations) | R16 |
| Netlist against the RTL (`signoff` rtl, equiv, gatesim) | equal | equiv passes, gatesim passes the bench on both netlists, and rtl shows every register equal (195 of 80,687 compare points rest on 20,000 random cycles, as the check allows) | R16 |
| Power | reported | 119.5 mW at TT on the workload run (macros 72.0 mW, clock 10.5 mW, leakage 1.5 mW) | R16 |
| Line and branch coverage | 90% | 99.85% lines, 99.10% branches | R16 sign-off |
| Mutants | 85% of 30 and 70% of 20 | 90% (27 of 30, 3 proved equivalent by the check) and 95% (19 of 20, 1 proved equivalent, 1 set aside by rule); survivors below | R16 sign-off |
| Hand-off views against sign-off (models in a chip of one instance, SDCs over the routed netlist) | no arc over 1 ps optimistic or 15 ps pessimistic, both modes, slow and fast; each SDC gives sign-off's slack | every arc within +0.002 / -0.001 ps (960 arcs a mode and corner, 964 in shift); each SDC gives sign-off's worst setup and hold and every port's slack to 0.001 ps; obstructions leave nothing open away from a pin | R17 |

The requirement's estimate of about 50,000 cells was low by a factor of
2.5; the locked cell ceiling is now twice the corrected estimate of 124,000
synthesized cells, and R16's synthesis (125,650 cells) and final layout
(154,434 cells) are inside it. The specification accounts for the excess
unit by unit (Table 8 there). `COLUMN_ACCUMULATORS` is 192, the value
nearest the estimate that holds the block period (271 cycles to spare). Of
the 28,784 cells added after synthesis in R16, 5,862 are placement
buffers, 243 port buffers, 4,160 clock delay buffers of the tree stage,
and 15,386 hold buffers of the tree and global-route stages.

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
passed on the final views of R17. The clock report fails on a register skew
over 100 ps at SS and on an SRAM outside its clock window, every flow stage
that prints the SLVT share stops when it is over 32% of cells, and the placed
report of shift mode fails on any unconstrained endpoint, as that of func
does. `make checks-selftest` shows each of these failing on planted figures.

## Open items

- CI: 14.4 minutes on a clean clone of commit 6fc25d2 with an empty HOME,
  beside run R21 (Table 3). CI on the landing of commit 333f007 passed
  (20.2 minutes as CI reported it), and a clean clone of commit d5a712c
  with an empty HOME passed in 17.8 minutes (Table 3). The commits after
  333f007 change documents and run records only. For release 1.3, a clean clone of
  commit 20f4c8f with an empty HOME passed `.ci/run` in 19.0 minutes.
- Three targets of release 1.2 are missed and stand in `signoff/pending`
  with their best figures, each after three attempts: hold buffers (8,032
  against at most 7,700) and mean `clk` insertion (476.5 ps against at
  most 420 ps), three trees taken to the global route (run record R20);
  power at TT (118.0 mW against at most 117.0 mW, clock network 9.40 mW
  against 9.0 mW), the release tree, power recovery by slower threshold
  voltage (117.5 mW, clock unchanged, setup +22.1 to +1.6 ps, so left out
  of the release) and the clock buffers swapped to RVT (1 to 3% of the
  clock's power, skew over its limit), run record R25. Where the power
  goes: the SRAMs draw 72.0 mW and the registers 17.9 mW, the hold and
  delay buffers 1.79 mW. The fourth, the models with
  `BUFx12f_ASAP7_75t_R` on every pin, is met by release 1.3.
- The global route's log reports 6,108 hold buffers inserted (6,105 and
  3), the final database holds 8,032 cells named `hold*` (all BUFx2 RVT,
  none before the global route). The database count is the one that
  stands. In the trial databases of run record R20, T1's count equals its
  log line and T2's (8,032, the release tree's) does not. The resizer's published source resets its count of hold buffers
  to zero whenever it takes back an insertion that broke setup or slew,
  so its log line counts only the buffers after the last such rollback;
  OpenROAD's pull request "rsz: fix hold-buffer count reset on
  repair_timing -hold rollback" changes that. The installed OpenROAD's own
  source was not read. A probe on R21's global-routed database (hold
  repair at a 35 ps margin, one thread, verbose) counted 30,768 buffers
  and its running count never fell, so the reset was not seen on this
  build; the probe stopped on the resizer's buffer limit.
- The hold margin of 15 ps was measured on R17's tree (run record R18). On
  the release tree (R21's global route against R22's sign-off, func mode)
  the routed estimate is up to 25.5 ps optimistic on functional endpoints
  and 39.2 ps on scan hops among those within 30 ps of sign-off's hold
  slack, more than the margin; the flow's extraction is within 3.5 ps and
  13.2 ps of sign-off there. Sign-off's hold passes (+5.1 ps at FF), but the
  margin is not shown to cover this tree, and the repair stage does not
  repair hold.
- Mutant survivors of R16's draw, which `signoff` proved equivalent: the
  iteration engine's group select inverted while idle (`start` loads 0
  anyway); the drain's gap counter reset stuck at 1 (the counter saturates
  within 15 cycles and is read only while busy; the four-state run catches
  it, `--plant gap`); the row decoder's `syndrome_nonzero` reset to 1
  instead of 0 (the row fail flags it feeds are shifted through all 510
  rows of the closing pass before the drain reads them); and, among the
  control mutants, the RS front end's `list_write` stuck at 1 (a stale slot
  lies at or above the next codeword's erasure count, which the solver
  never reads).
- The `clean_after_fail` case in the four-state run takes 156 s, so the
  default four-state case is `clean`.
- Hand-off views (Willet-FEC Integration, section 12): the timing models
  match sign-off at the specification's driver (`BUFx2_ASAP7_75t_R`) and
  load (4 fF). Their clock arcs follow the clock pin's transition (release
  1.3), but an input's setup and hold do not follow the input's own
  driver: with `BUFx4f`, `BUFx6f`, `BUFx8` or `BUFx12f` on every pin the
  models stay within 1.3 ps optimistic (Table 14 there), and a first form
  that indexed the inputs by their own transition failed (run record
  R25). Shift fast was not probed. The paths that only `set_max_delay`
  bounds have no arc; the chip bounds them itself.
- The models' block step times the block five times and takes 6 to 10
  minutes a view at 14 threads (R26), about three times release 1.2's.
- The block's IR drop (2.54% on the worst rail at R22 and R23) leaves little of the 3% for the chip
  grid; the integration notes say what the chip must do about it.
- Clock pin slew passes with 1.41 ps to spare at TT; the repair
  stage swaps the driver of a clock pin over 57 ps.
- Shape duplicates (`duplicates`) left as they are, since the release
  runs were built from those scripts: the register clock pin loops of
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
from the detailed route instead).
`make signoff` builds everything to GDS and the views, runs the project
checks on the final layout (`check-gds`, `scan-shift`, `clock-report`,
`check-views`, `check-views-planted`, `four-state`, `check-floorplan`) and
then the whole
`signoff` run. Other targets: `make kit` (seven-layer stack), `make synth`,
`make floorplan`, `make coverage`.

build/ is not committed. Point it at a cache folder before a long run
(`ln -s /var/cache/willet-fec/build build`).
