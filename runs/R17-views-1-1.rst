==================================================================
R17 Hand-off views 1.1, whole make signoff (PASS)
==================================================================

Purpose
=======

Release 1.0 (commit 5fd820c, run R16) was signed off, but its hand-off
views would have misled a chip: the timing models from
``write_timing_model`` set the SDC's derates aside and were optimistic
against sign-off by up to 53.6 ps, each output had only its late
clock-to-output arc, the models listed ``VDD`` and ``VSS`` as plain
inputs, the abstract's obstructions stopped short of the outline, and
``write_sdc`` dropped the derates' types. The view check passed all of it,
since it compared the models with the block timed without derates and
allowed 20 ps on inputs and 40 ps on outputs.

Commit 59d42af replaces the views and their check (Willet-FEC Integration,
section 12) and changes nothing before the final database. R17 is::

   make -j3 signoff FLOW_THREADS=14 SIGNOFF_JOBS=14

on a clean clone of commit 59d42af, with the build folder linked to an
empty cache folder, followed on its build by::

   signoff run signoff/willet_fec.toml --release -j 14 --out build/signoff/release

whose ``record`` check compares the run's figures with ``runs/signoff.csv``
of R16. It started at 05:38 and ended at 08:11
with ``exit 0`` after 9,205 s (153 minutes), on the same machine as R16,
beside a CI run of the same commit (first 28 minutes) and view probes on
two threads.

.. list-table:: Table 1. Stage times of R17 (from the logs' times)
   :header-rows: 1

   * - Stage
     - Minutes
   * - Kit and synthesis
     - 7
   * - Floorplan, macros, pins, grid, taps, scan and placement
     - 9
   * - Tree
     - 6
   * - Global route with its repair
     - 32
   * - Detailed route, pin access included
     - 39
   * - Repair stage: decision and application
     - 5.5
   * - Fill, GDS, timing reports, hand-off views and models
     - 13
   * - Project checks (view checks included), then ``signoff run`` at 14 jobs
     - 41

Layout
======

Nothing before the final database changed, and nothing in it did: the
global route's log equals R16's line for line but for run times (setup
+41.8 ps and hold +19.8 ps after 11,333 hold buffers, no overflow), the
repair stage printed R16's lines (setup -8.7 to +10.4 ps, 42 setup and 47
slew swaps) and wrote the same ``5_eco_swaps.tcl``, and the final DEF
equals R16's in all 4,006,458 lines but its header comment. Of the 88
figures of sign-off's report, 86 equal R16's; the two others are the RTL
simulation time (9.092 s against 9.044 s) and the mutant score (below).

Views
=====

For each mode (``func``, ``shift``) and corner (slow, fast), in sessions
holding that corner alone:

* ``6_model.tcl`` (block step) times the routed database with its SPEF and
  the sign-off SDC, clock uncertainty set to 0, and writes each input's
  required times (worst clocked path of a rising and a falling transition),
  each output's late and early arrival and transition at 1 to 64 fF, each
  port net's capacitance and the reference registers;
* ``write_model.py --stub`` writes the models' pins and capacitances only;
* ``6_model.tcl`` (pins step) reads the stub with ``read_liberty -min`` and
  ``-max`` in a chip of one instance behind ``BUFx2_ASAP7_75t_R`` drivers
  with the 5% derates, and writes the arrival at each input pin;
* ``write_model.py`` writes ``willet_fec_MODE_CORNER_early.lib`` and
  ``_late.lib``;
* ``6_views.tcl`` writes ``willet_fec_MODE_CORNER.sdc``.

``abstract_obstructions.py`` rewrites the obstructions of the abstract
from ``write_abstract_lef``.

Check before and after
======================

Before: the view check of R16 (R16's make log), func only, the model from
``write_timing_model``, compared with the block without derates (pass one,
the gate) and with sign-off (pass two, reported only)::

   model against routed, no derates: worst input setup  difference   -4.52 ps at scan_in[15] (routed 5305.93, model 5301.41)
   model against routed, no derates: worst input hold   difference  +10.28 ps at scan_in[15] (routed 97.00, model 107.28)
   model against routed, no derates: worst output setup difference  +13.79 ps at reg_ack (routed 5316.33, model 5330.12)
   model against routed, no derates: worst output late  difference  -13.39 ps at reg_ack (routed 313.88, model 300.49)
   model against sign-off: worst input setup  difference  +37.67 ps at out_ready (routed 86.30, model 123.97)
   model against sign-off: worst input hold   difference  +40.18 ps at in_data[62] (routed 109.82, model 150.00)
   model against sign-off: worst output setup difference  +51.85 ps at scan_out[14] (routed 137.78, model 189.63)
   model against sign-off: worst output late  difference  -53.63 ps at scan_out[14] (routed 960.80, model 907.17)
   early clock-to-output up to 145.98 ps below the late one (scan_out[10]: 867.33 against 1013.31 ps)
   model at slow: 0 faults
   CHECK VIEWS PASS: build/willet_fec/willet_fec_slow.lib at slow
   model against routed, no derates: worst input setup  difference   +8.03 ps at in_data[50] (routed 510.96, model 518.99)
   model against routed, no derates: worst input hold   difference   -5.13 ps at in_data[37] (routed 45.64, model 40.51)
   model against routed, no derates: worst output setup difference   -4.46 ps at out_data[31] (routed 485.66, model 481.20)
   model against routed, no derates: worst output late  difference   -4.48 ps at reg_ack (routed 162.50, model 158.02)
   model against sign-off: worst input setup  difference  +29.46 ps at out_ready (routed 326.11, model 355.57)
   model against sign-off: worst input hold   difference  +16.26 ps at scan_in[11] (routed 88.83, model 105.09)
   model against sign-off: worst output setup difference  +21.47 ps at scan_out[10] (routed 310.93, model 332.40)
   model against sign-off: worst output late  difference  -22.00 ps at scan_out[10] (routed 564.03, model 542.03)
   early clock-to-output up to 80.38 ps below the late one (scan_out[10]: 483.65 against 564.03 ps)
   model at fast: 0 faults
   CHECK VIEWS PASS: build/willet_fec/willet_fec_fast.lib at fast

After: the view check of R17 (R17's make log), by mode and corner, the
model's slack less sign-off's, worst of each kind over all ports and arcs
(a rising and a falling transition, setup and hold)::

   func_slow model: input hold    most optimism     +0.000 ps at in_data[4] (hold rise)
   func_slow model: input hold    most pessimism    -0.000 ps at reg_addr[0] (hold fall)
   func_slow model: input setup   most optimism     +0.000 ps at in_data[0] (setup fall)
   func_slow model: input setup   most pessimism    -0.001 ps at reg_addr[1] (setup fall)
   func_slow model: output hold   most optimism     +0.000 ps at out_data[4] (hold fall)
   func_slow model: output hold   most pessimism    -0.000 ps at scan_out[12] (hold fall)
   func_slow model: output setup  most optimism     +0.000 ps at out_data[5] (setup fall)
   func_slow model: output setup  most pessimism    -0.001 ps at reg_rdata[6] (setup fall)
   model at func_slow: 960 arcs compared, 0 faults
   func_fast model: input hold    most optimism     +0.000 ps at reg_addr[0] (hold rise)
   func_fast model: input hold    most pessimism    -0.000 ps at in_data[33] (hold fall)
   func_fast model: input setup   most optimism     +0.000 ps at in_data[1] (setup rise)
   func_fast model: input setup   most pessimism    -0.001 ps at reg_addr[1] (setup rise)
   func_fast model: output hold   most optimism     +0.000 ps at in_ready (hold rise)
   func_fast model: output hold   most pessimism    -0.000 ps at out_data[4] (hold fall)
   func_fast model: output setup  most optimism     +0.001 ps at reg_rdata[1] (setup rise)
   func_fast model: output setup  most pessimism    -0.000 ps at out_data[21] (setup fall)
   model at func_fast: 960 arcs compared, 0 faults
   shift_slow model: input hold    most optimism     +0.000 ps at in_data[4] (hold rise)
   shift_slow model: input hold    most pessimism    -0.000 ps at reg_addr[0] (hold fall)
   shift_slow model: input setup   most optimism     +0.002 ps at in_data[58] (setup rise)
   shift_slow model: input setup   most pessimism    -0.001 ps at in_data[57] (setup fall)
   shift_slow model: output hold   most optimism     +0.000 ps at out_data[4] (hold fall)
   shift_slow model: output hold   most pessimism    -0.000 ps at scan_out[12] (hold fall)
   shift_slow model: output setup  most optimism     +0.001 ps at in_ready (setup rise)
   shift_slow model: output setup  most pessimism    -0.001 ps at out_start (setup rise)
   model at shift_slow: 964 arcs compared, 0 faults
   shift_fast model: input hold    most optimism     +0.000 ps at reg_addr[0] (hold rise)
   shift_fast model: input hold    most pessimism    -0.000 ps at in_data[33] (hold fall)
   shift_fast model: input setup   most optimism     +0.002 ps at in_data[47] (setup rise)
   shift_fast model: input setup   most pessimism    -0.001 ps at in_data[3] (setup rise)
   shift_fast model: output hold   most optimism     +0.000 ps at in_ready (hold rise)
   shift_fast model: output hold   most pessimism    -0.000 ps at out_data[4] (hold fall)
   shift_fast model: output setup  most optimism     +0.001 ps at reg_rdata[1] (setup rise)
   shift_fast model: output setup  most pessimism    -0.001 ps at in_ready (setup rise)
   model at shift_fast: 964 arcs compared, 0 faults

Hand-off SDC against the sign-off SDC (R17)::

   func_slow worst setup slack: sign-off SDC 10.4456 ps, hand-off SDC 10.4456 ps
   func_slow worst hold slack: sign-off SDC 5.1427 ps, hand-off SDC 5.1427 ps
   hand-off SDC at func_slow: 960 arcs compared, 0 faults
   func_fast worst setup slack: sign-off SDC 310.9349 ps, hand-off SDC 310.9349 ps
   func_fast worst hold slack: sign-off SDC 1.1380 ps, hand-off SDC 1.1380 ps
   hand-off SDC at func_fast: 960 arcs compared, 0 faults
   shift_slow worst setup slack: sign-off SDC 4614.7113 ps, hand-off SDC 4614.7113 ps
   shift_slow worst hold slack: sign-off SDC 5.1427 ps, hand-off SDC 5.1427 ps
   hand-off SDC at shift_slow: 964 arcs compared, 0 faults
   shift_fast worst setup slack: sign-off SDC 5142.8866 ps, hand-off SDC 5142.8866 ps
   shift_fast worst hold slack: sign-off SDC 1.1380 ps, hand-off SDC 1.1380 ps
   hand-off SDC at shift_fast: 964 arcs compared, 0 faults

Abstract (R17)::

   M1: 1 obstruction rectangles, 0 pin shapes, 0.0000% of the outline open, 0 gaps away from a pin, 0 pin overlaps
   M2: 1 obstruction rectangles, 0 pin shapes, 0.0000% of the outline open, 0 gaps away from a pin, 0 pin overlaps
   M3: 1 obstruction rectangles, 0 pin shapes, 0.0000% of the outline open, 0 gaps away from a pin, 0 pin overlaps
   M4: 110 obstruction rectangles, 108 pin shapes, 0.0034% of the outline open, 0 gaps away from a pin, 0 pin overlaps
   M5: 139 obstruction rectangles, 137 pin shapes, 0.0043% of the outline open, 0 gaps away from a pin, 0 pin overlaps
   M6: 1 obstruction rectangles, 0 pin shapes, 0.0000% of the outline open, 0 gaps away from a pin, 0 pin overlaps
   M7: 20 obstruction rectangles, 17 pin shapes, 3.2540% of the outline open, 0 gaps away from a pin, 0 pin overlaps
   CHECK ABSTRACT PASS: build/willet_fec/willet_fec.lef obstructs the outline on M1, M2, M3, M4, M5, M6, M7 but for pin access

Planted faults (``make check-views-planted``, R17), each run failing::

   CHECK VIEWS FAIL: build/views_planted/moved_pin/willet_fec.lef differs from build/willet_fec/6_final.odb in 1 items
   port in_data[40] setup rise: sign-off 412.40 ps, model 422.40 ps, difference +10.000 ps (limits +1.00 / -15.00 ps)
   CHECK VIEWS FAIL: the models of func_slow differ from the routed block in 1 items
   func_slow model: output hold   most optimism   +124.879 ps at scan_out[10] (hold fall)
   CHECK VIEWS FAIL: the models of func_slow differ from the routed block in 234 items
     gap on M3: 172.300 0.000 173.300 267.840 um
   CHECK ABSTRACT FAIL: build/views_planted/abstract_gap/willet_fec.lef: 1 gaps or pin overlaps in the obstructions
   port in_data[40] setup rise: sign-off 412.40 ps, hand-off SDC 465.33 ps, difference +52.934 ps (limits +0.01 / -0.01 ps)
   CHECK VIEWS FAIL: build/views_planted/sdc_without_derates/willet_fec_func_slow.sdc times the block unlike the sign-off SDC at func_slow in 964 items
   check-views-planted: each planted fault failed the view check

Probe with another driver
=========================

``tests/cases/views/probe_driver.sh`` (not part of ``make signoff``) runs
the model comparison with ``BUFx12f_ASAP7_75t_R`` driving every input and
clock pin in both SDCs. It ran on the views of commit 59d42af written from
R16's database, which equal R17's byte for byte except the order of the two
SRAM derate pairs in the fast SDCs. Output (func slow, then func fast)::

   func_slow model: input hold    most optimism     -6.689 ps at scan_in[14] (hold rise)
   func_slow model: input hold    most pessimism   -10.755 ps at in_data[7] (hold fall)
   func_slow model: input setup   most optimism     +9.209 ps at in_data[7] (setup fall)
   func_slow model: input setup   most pessimism    +5.371 ps at reg_req (setup rise)
   func_slow model: output hold   most optimism    +10.247 ps at scan_out[12] (hold rise)
   func_slow model: output hold   most pessimism    +7.706 ps at reg_rdata[14] (hold rise)
   func_slow model: output setup  most optimism     -8.294 ps at scan_out[9] (setup fall)
   func_slow model: output setup  most pessimism   -11.525 ps at out_data[58] (setup rise)
   model at func_slow: 960 arcs compared, 480 faults

   func_fast model: input hold    most optimism     +2.941 ps at scan_in[14] (hold rise)
   func_fast model: input hold    most pessimism    -2.707 ps at scan_in[15] (hold fall)
   func_fast model: input setup   most optimism     +2.135 ps at scan_in[15] (setup fall)
   func_fast model: input setup   most pessimism    -2.581 ps at scan_in[5] (setup rise)
   func_fast model: output hold   most optimism     +2.600 ps at reg_ack (hold rise)
   func_fast model: output hold   most pessimism    -1.754 ps at scan_out[9] (hold rise)
   func_fast model: output setup  most optimism     +2.359 ps at scan_out[1] (setup rise)
   func_fast model: output setup  most pessimism    -3.054 ps at reg_ack (setup fall)
   model at func_fast: 960 arcs compared, 480 faults

The models match sign-off only at the specification's driver; the
integration notes (section 12.5) give the chip's allowance.

Sign-off
========

The sign-off run inside ``make signoff``: ``SIGNOFF PASS willet_fec: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
``record 16 of 16 items passed`` against R16's ``runs/signoff.csv`` (the
checkout's file, untouched: the run took no ``--record``). Setup +10.446
ps at func SS, hold +5.143 / +8.824 / +1.138 ps at SS / TT / FF, power
119.458 mW, IR drop 2.576%, as R16.

The mutant score is 93.3% (28 of 30) against R16's 90% (27 of 30) on the
same draw: R16's survivor 7 (the iteration engine's ``decode_group[0]``
inverted while idle, which the check had proved equivalent) is not among
R17's survivors. Why the count moved was not traced.

Release
=======

Right after R17, on its build, from the clean clone::

   signoff run signoff/willet_fec.toml --release -j 14 --out build/signoff/release

ended::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS willet_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   RELEASE EXIT 0 after 2067 s

The clone's ``runs/signoff.csv`` is R16's, untouched (``git status`` clean
after both runs), so ``record`` compared R17's figures with R16's.
Release 1.1 is commit 59d42af.

Noticed and left alone
======================

- The fast SDCs list the two SRAM derate pairs in another order than a
  trial of the same scripts on R16's database did; the lines are the same.
- The models are exact at the specification's driver and load only
  (probe above); input constraints do not follow the input transition.
- The chip of one instance that the models are measured in and the view
  check are both OpenSTA in OpenROAD; no other timer read the models.
