==================================================================
R12 Names kept, leaf buffers at their flops, repair on the routes
==================================================================

Purpose
=======

R10's whole sign-off run failed on ``rtl`` and ``electrical``, with
``slack`` and ``clocks`` open. Its records gave a cause for each:

- ``rtl``: synthesis merged ``u_output_stage.intake_codeword`` into the
  read port of the constant table it indexes (19 unnamed registers behind
  the table) and recoded the key-equation solver's two-bit ``state``
  one-hot, so 41 registers could not be paired;
- ``clocks``: 16 clock pins over 60 ps of slew at TT sat behind leaf
  buffers that the tree builder had placed at the H-tree tips of gated
  clocks, up to 50 um from their flops (31 leaves over 15 um in R10's tree
  database);
- ``electrical``, ``slack`` and the skew: the repair of the global-route
  stage worked from SPEF files of a first global route made in another
  session. Those parasitics knew neither the balance's new clock buffers nor
  the repair's own: 205 slew violations stayed after it (the worst 0.58 ns
  on the routed estimate, 0.64 ns extracted), the hold repair added 13,893
  buffers, and the second full route moved the arrivals at the two ends of
  the worst setup path by up to 100 ps against the first.

R12 takes the flow from synthesis with a fix for each, and with the
floorplan whose inner bank columns face the die centre (trial R11). It was
built stage by stage in a build folder of its own, with the commits named
in each section; the floorplan and placement figures are the same at two
and at eight threads (below).

Synthesis
=========

Commit b7357f4 adds ``-nordff -nofsm`` to the synthesis arguments.

::

   DFFHQNx1_ASAP7_75t_R \u_output_stage.intake_codeword[0]$_DFF_P_  (... [1], [2], [3])
   DFFHQNx1_ASAP7_75t_R \u_key_equation_solver.state[0]$_DFF_P_  (... [1])
   Chip area for module '\willet_fec': 42718.468940    (125,717 cells)

Both registers keep their RTL names and widths. Unnamed flip-flops fall
from 20 to 2; the two left sit in the key-equation solver's control and are
fed from ``next_step``, ``phase`` and ``state``. Synthesized cells 125,717
(R10 125,801), the same area to 0.01%. Synthesis took 6 minutes.

Placement
=========

::

   [INFO GPL-1005] Routability final weighted congestion: 0.9196
   [INFO RSZ-0038] Inserted 5862 buffers in 1898 nets.
   cells 132567, SLVT 10746 (8.1% of cells, limit 32%)
   utilization 51.1%: logic cells 20816 um2, macros 25153 um2, core 89934 um2
   timing func: setup WNS 22.3 ps, TNS 0.0 ps at slow; hold WNS -6.0 ps at fast
   timing shift: setup WNS 5030.7 ps, TNS 0.0 ps at slow; hold WNS -6.0 ps at fast

The turned inner columns take placed setup from -22.7 ps (R10) to +22.3 ps
and the routability estimate from 0.9935 to 0.9196. The floorplan and
placement stages ran first at eight threads and were run again at two
threads, when a changed flow script made them out of date for make; both
logs give the figures above to the last digit, and the tree stage's
database comes from the first.

Clock tree
==========

Commit 847a2a0 moves every leaf buffer that stands more than 10 um from the
centre of its flops to that centre, before the branch split and the balance.

::

   tree: 58 s
   clock clk: 25877 register clock pins, arrival min 453.7 mean 500.9 max 581.5 ps, spread 127.8 ps
   leaf buffers moved to their registers: 18
   clock nets split into groups: 20
   clock balance round 1: target 560.2 ps, 3250 delay buffers
   clock balance round 2: target 583.2 ps, 910 delay buffers
   clock clk: 25877 register clock pins, arrival min 560.6 mean 577.4 max 612.2 ps, spread 51.6 ps
     u_block_memory.u_bank1_ram1.u_macro/clk arrival 545.5 ps, -31.9 ps from the registers' mean
     u_block_memory.u_bank1_ram2.u_macro/clk arrival 504.8 ps, -72.6 ps from the registers' mean
   [INFO RSZ-0046] Found 3426 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4051 hold buffers.
   timing cts: setup WNS 3.9 ps, TNS 0.0 ps at slow; hold WNS 9.0 ps, TNS 0.0 ps at fast
   cells 142587, SLVT 10748 (7.5% of cells, limit 32%)

On the estimate the spread is 51.6 ps (R10 43.3 ps), and the ten SRAMs sit
32 to 73 ps ahead of the register mean. The tree stage took 10 minutes.

Global route
============

The stage (``5_grt.tcl``) now runs in one session from the tree to the
guides of the detailed route (commits fc95872, bb9fa0c and 7d3c611). It
took four attempts:

1. Balance and repair on the routed estimate, each edit routed
   incrementally. ``repair_design`` stopped at once on ``[ERROR EST-0104]
   inconsistent parasitics state``: the routed estimate leaves the
   estimator's list of nets changed since its last estimate as it is, and
   the resizer refuses a list that is not empty. A placement estimate ahead
   of each routed estimate empties it (``routed_parasitics``). This attempt
   ran on R10's tree, in a folder of its own, beside R12's tree stage.
2. On R12's tree, with that fix. Its first route and two balance rounds
   read as below, and ``repair_design`` then repaired 320 slew violations
   with 540 buffers; the session then stopped on ``[ERROR STA-0341]
   incomplete command at end of file``, because the stage script was
   changed while the session was still reading it (OpenSTA's ``source``
   reads a script line by line). Stage scripts are now changed only in
   another worktree while a run is going.
3. The same, with the balance run only above 80 ps (below). Setup was
   repaired in two minutes, but the hold repair on the routed estimate found
   10,194 endpoints and had not printed its first hundred buffers after ten
   minutes on one thread: each inserted buffer ran the incremental router
   again. It was stopped.
4. Hold repaired on fixed parasitics: the routed estimate written to SPEF
   and read back, placement estimates for the nets the repair creates, and
   the router's incremental mode open over the repair, so that the new
   buffers and the nets they split are routed in one pass after
   legalization. Slew, load and setup stay on the routed estimate. Both
   steps run twice.

First route and balance
-----------------------

::

   [INFO GRT-0303] Global routing runtime = 00:08:30
   Total         11837049       2492305           21.06%             0 /  0 /  0
   global route: 1233 s
   clock clk: 25877 register clock pins, arrival min 568.9 mean 591.3 max 628.3 ps, spread 59.3 ps
   timing 5_grt_first: setup WNS -71.0 ps, TNS -444.5 ps at slow; hold WNS -10.7 ps, TNS -535.4 ps at fast
   failing 5_grt_first setup: 1 endpoints on SRAM fakeram7_256x256, worst -71.0 ps
   failing 5_grt_first hold: 180 endpoints on register, worst -10.7 ps
   failing 5_grt_first hold: 1 endpoints on SRAM fakeram7_256x256, worst -0.3 ps
   routed register spread 59.3 ps, balanced above 80.0 ps

The first route uses 21.1% of the capacity (R10 22.9%) and reads 59.3 ps of
register spread, against R10's 138.1 ps: the bank channels no longer make
the late end, and only one SRAM input misses hold (R10: 215). In attempt 2
two rounds of balance on this route (1,039 and 632 delay buffers, each
routed before the next) left the spread at 64.9 and then 59.3 ps and raised
the mean insertion from 591.3 to 621.1 ps. On R10's tree (attempt 1) the
same two rounds took the spread from 138.1 to 96.6 and 69.8 ps. The balance
now runs only where the first route reads more than 80 ps, which R12's does
not.

The worst setup path on the first route (-71.0 ps) ends on a write-data pin
of bank 1 RAM 0: one BUFx6f stage, ``wire2137``, took 547 ps behind a 64.8 fF
wire, a repair buffer of the placement stage left at the far end of a long
route.

Repair
------

::

   [INFO RSZ-0034] Found 319 slew violations.
   [INFO RSZ-0038] Inserted 538 buffers in 285 nets.
   [INFO RSZ-0094] Found 45 endpoints with setup violations.
   [INFO RSZ-0051] Resized 10 instances: 2 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0046] Found 10660 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11096 hold buffers.
   5_grt_repair repair_timing -hold: 2810 s
   timing 5_grt_repair: setup WNS 14.3 ps, TNS 0.0 ps at slow; hold WNS 3.4 ps, TNS 0.0 ps at fast
   [INFO RSZ-0032] Inserted 192 hold buffers.
   cells 154411, SLVT 10763 (7.0% of cells, limit 32%)
   utilization 53.2%: logic cells 22723 um2, macros 25153 um2, core 89934 um2
   antenna violations: 0
   timing 5_grt: setup WNS 14.3 ps, TNS 0.0 ps at slow; hold WNS 19.8 ps, TNS 0.0 ps at fast
   failing 5_grt setup: none
   failing 5_grt hold: none

The hold repair on fixed parasitics took about ten minutes for 11,096
buffers; the second round found 186 endpoints inside the margin and added
192. The stage ends with no failing endpoint at any of the three corners
on the routed estimate of its own final routes, no slew, load or fanout
violation, and the clock untouched since its first route (59.3 ps). The
ten SRAMs sit 27.8 to 75.5 ps ahead of the register mean. The stage took
64 minutes at twelve threads, most of it on one thread in the repairs.

Detailed route
==============

::

   [INFO DRT-0199]   Number of violations = 55584.
   [INFO DRT-0199]   Number of violations = 12529.
   [INFO DRT-0199]   Number of violations = 10031.
   [INFO DRT-0199]   Number of violations = 490.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:17:57, elapsed time = 01:13:55, memory = 21135.18 (MB), peak = 23287.10 (MB)
   antenna violations: 0

The detailed route of commit 7d3c611 ends with no violation after eight
iterations, in 74 minutes at fourteen threads plus 10 minutes of pin
access, peak 23.3 GB.

Extracted timing and the clock report
=====================================

Final views of the detailed route (commit 7d3c611), the flow's own
extraction::

   clock clk: 25877 register clock pins, arrival min 485.7 mean 517.9 max 561.2 ps, spread 75.5 ps
   timing 6_final_func: setup WNS -27.3 ps, TNS -237.0 ps at slow; hold WNS 1.3 ps, TNS 0.0 ps at fast
   timing 6_final_shift: setup WNS 4590.6 ps, TNS 0.0 ps at slow; hold WNS 1.3 ps, TNS 0.0 ps at fast
   cells 154411, SLVT 10763 (7.0% of cells, limit 32%)
   utilization 53.2%: logic cells 22723 um2, macros 25153 um2, core 89934 um2

   clock    corner side    flops      min     mean      max     skew  srams sram mean    offset
   clk      slow   late    25877    485.7    517.9    561.2     75.5     10     449.0     -68.9
   clk      fast   late    25877    276.8    295.3    336.0     59.2     10     263.4     -31.9
   reg_clk  slow   late       79    161.2    171.1    173.8     12.6      0         -         -

   SRAM offset against its own registers (late arrivals at slow), window -170 to -20 ps
   u_block_memory.u_bank0_ram2.u_macro         443.1     256    -101.7     556     -81.4 inside
   u_block_memory.u_bank1_ram1.u_macro         464.8     256     -78.1     556     -57.7 inside

   GDS LAYERS PASS: no shapes on M8, M9, V7, V8
   CHECK VIEWS PASS: pins of build/willet_fec/willet_fec.lef
   CHECK VIEWS PASS: build/willet_fec/willet_fec_slow.lib at slow
   CHECK VIEWS PASS: build/willet_fec/willet_fec_fast.lib at fast

The extracted ``clk`` skew is 75.5 ps at SS (R10 105.3 ps), 16 ps over the
routed estimate's 59.3 ps; every SRAM lies inside its window (-57.7 to
-101.7 ps against its own registers). Hold is met at FF on the flow's
extraction (+1.3 ps, R10 -32.7 ps), and 8 pins exceed the 0.32 ns slew
limit (worst 0.348 ns) against R10's 205 on its routed estimate.

Setup misses by 27.3 ps (TNS 0.24 ns), on the solver's paths from
``scalar_b[0][2]`` (free-running tree, clocked at 523 ps) to ``theta[10][1]``
(behind the ring clock gate, clocked at 427 ps with the early derate). The
launch flop, an SDFHx1, drives six loads at 273 ps of slew, and an INVx1
behind it five more at 196 ps; the global route read this path with 14 ps
to spare. The two ends share only the clock port: the free-running tree
leaves it through four root delay buffers and the ring gate's branch
through the other root buffer, so the 5% derate acts on the whole of both
insertion delays (about 50 ps here). Next: repair these drivers on the
extracted wires (``make eco``), or bring the gated branches' split point
down the tree so that the derate's common part grows.

Sign-off
========

``signoff run signoff/willet_fec.toml --record -j 12`` on the final views of
commit 7d3c611, with the project checks beside it at three threads::

   PASS  equiv        6 of 6 items passed, 436 s
   PASS  gatesim      24 of 24 items passed, 1185 s
   OPEN  electrical   11 of 13 items passed, 1865 s
           fail slew/func/SS: 8 pins over; worst _139037_/A2 0.348 ns (at most 0.32)
   PASS  lvs          7 of 7 items passed, 1867 s
   FAIL  slack        35 of 37 items passed, 1876 s
           fail pending/hold/*: nothing fails under the pending row willet_fec:slack:hold/*: remove the row
           fail setup/func/SS: -0.027298 ns (at least 0), u_key_equation_solver.scalar_b[0][2]$_SDFFCE_PN0P_/QN
                to u_key_equation_solver.theta[10][1]$_DFF_P_/D; 18 of 54359 endpoints miss, by 0.237 ns in all
   PASS  drc          3 of 3 items passed, 2680 s
   FAIL  clocks       16 of 18 items passed, 2833 s
           fail pending/slew/func/TT: nothing fails under the pending row willet_fec:clocks:slew/func/TT: remove the row
   FAIL  rtl          7 of 8 items passed, 3205 s
           fail pending/registers: nothing fails under the pending row willet_fec:rtl:registers: remove the row
           note: not a full proof: 195 of 80687 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 3591 s    (VDD 2.26%, VSS 2.58%)

   SCAN SHIFT PASS: 16 chains, 3516 cycles
   GDS LAYERS PASS: no shapes on M8, M9, V7, V8
   CHECK VIEWS PASS: pins, slow and fast models
   FOUR-STATE PASS tests/cases/clean
   check_floorplan: PASS

Hold, clock slew and ``rtl`` now pass at every corner and mode; their
``clocks`` and ``rtl`` failures and the hold failure under ``slack`` are
only pending rows that are no longer needed, and those rows leave the list.
What still fails is setup at func SS (-27.3 ps, 18 endpoints, the path of
the flow's extraction above) and slew at SS (8 pins, worst 0.348 ns), both
in ``signoff/pending`` with their figures and causes. The run ends::

   SIGNOFF FAIL willet_fec (not signed off): 24 passed; failed: rtl, slack, clocks; open: electrical
   figures: ... power_mw=119.47 period_ns=1.111 setup_slack_ns=-0.027298 hold_slack_ns=0.001535

The whole run took about 82 minutes at twelve jobs. ``runs/signoff.csv`` is written by it.

Before and after
================

.. list-table:: Table 1. R10 against R12 (whole sign-off runs)
   :header-rows: 1

   * - Class
     - R10
     - R12
   * - Setup, func SS
     - -89.3 ps, 107 endpoints
     - -27.3 ps, 18 endpoints
   * - Hold, SS / TT / FF
     - -19.8 / -28.5 / -32.7 ps
     - met at all three (worst +1.5 ps)
   * - Slew over 0.32 ns at SS
     - 522 pins, worst 0.64 ns
     - 8 pins, worst 0.348 ns
   * - Capacitance
     - within limits
     - within limits
   * - Clock slew over 60 ps at TT
     - 16 pins, worst 144.4 ps
     - none
   * - ``clk`` skew, SS, extracted (flow)
     - 105.3 ps
     - 75.5 ps
   * - SRAMs inside their clock window
     - all ten
     - all ten (-57.7 to -101.7 ps)
   * - ``rtl`` registers not shown equal
     - 41 of 26,072
     - none
   * - DRC / LVS
     - pass / pass
     - pass / pass
   * - IR drop
     - 2.44%
     - VDD 2.26%, VSS 2.58%
   * - Power at TT
     - 123.2 mW
     - 119.5 mW
   * - Cells (final)
     - 160,419
     - 154,411
   * - Hold buffers (tree and global route)
     - 16,388
     - 15,339

Not checked
===========

The repair stage on the routed database (``make eco``) was not run on R12,
so its setup and slew misses stay. The 8 slew pins and the setup paths were
read from the reports but not traced against their routes. The tree's
estimate (51.6 ps) and the extraction (75.5 ps) differ by 24 ps, just
inside the issue's 25 ps; the cause of that difference was not traced. The
integration notes still carry R09's figures. R12 was built stage by stage
from the commits named above, not by one ``make signoff`` from a clean
checkout.
