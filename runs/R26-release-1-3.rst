==================================================================
R26 Release 1.3, whole make signoff from an empty build folder
==================================================================

Purpose
=======

Release 1.3 takes the timing models of trial M2 (run record R25): every arc
related to a clock pin is a table over the transition at that pin, timed
behind five drivers of the clock pins. It changes nothing before the views;
the repair stage's new power recovery section is off (``eco_power_recovery
0``). R26 is::

   make -j3 signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record

on a clean clone of commit 45286ca with ``build`` linked to an empty cache
folder. It started at 00:57 and ended at 03:35 (157 minutes) with
exit status 0. Nothing else ran beside its sign-off run (R24's was
killed for memory beside trials).

Then, on its build::

   signoff run signoff/willet_fec.toml --release -j 8 --out build/signoff/release

Results
=======

The sign-off run of the ``make`` (the tool's own lines)::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  bench        16 of 16 items passed, 100 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  crossings    10 of 10 items passed, 221 s
   PASS  gatesim      24 of 24 items passed, 555 s
   PASS  power        4 of 4 items passed, 762 s
   PASS  lvs          7 of 7 items passed, 867 s
   PASS  electrical   13 of 13 items passed, 1034 s
   PASS  parasitics   3 of 3 items passed, 1037 s
   PASS  corners      11 of 11 items passed, 1041 s
   PASS  slack        36 of 36 items passed, 1046 s
   PASS  macros       11 of 11 items passed, 1071 s
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  exceptions   3 of 3 items passed, 1483 s
   PASS  constrained  19 of 19 items passed, 1484 s
   PASS  clocks       16 of 16 items passed, 1484 s
   PASS  sdc          21 of 21 items passed, 1484 s
   PASS  ir           2 of 2 items passed, 1581 s
   PASS  rtl          7 of 7 items passed, 1610 s
   PASS  routing      7 of 7 items passed, 2411 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS willet_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_block_cycles=5169 synth_cells=1.2564e+05 die_area_um2=92566 core_area_um2=89934 cell_area_um2=22008 wire_length_um=1.4392e+06 power_mw=118.02 period_ns=1.111 setup_slack_ns=0.022123 hold_slack_ns=0.005079 timed_endpoints=1.3495e+05 exceptions=9 excepted_endpoints=462 max_delays_ns=11.111

``--record`` wrote ``runs/signoff.csv``; it equals, line for line, the one
that R23 wrote for release 1.2, which the file in the repository already
held.

The project checks of the same ``make`` passed: the four-state run, the
scan shift on all 16 chains of the final netlist ("SCAN SHIFT PASS: 16
chains, 3516 cycles"), the GDS layer check, the floorplan and scan target
check, the clock report, ``check-views`` ("abstract, 4 hand-off SDCs and 4
pairs of models pass") and ``check-views-planted`` ("each planted fault
failed the view check"). The ``FAIL`` lines in the log before them come from
the self-tests' planted faults.

The release run on R26's build, 03:36 to 04:21 (45 minutes), last lines::

   PASS  routing      7 of 7 items passed, 2697 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS willet_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off run above passed again, and ``record`` passed
16 of 16 against ``runs/signoff.csv``.

Reproduction
============

R26's detailed route, repair stage and final database are release 1.2's.
Checksums (first twelve hex digits of the MD5) equal R24's::

   6_final.def               63da6b9bca8c
   5_grt_timing.rpt          bf0f9bdfa915
   5_eco_swaps.tcl           4e79d6b80b44

and the repair stage's lines are R23's and R24's (44 cells swapped, setup
WNS 22.1 ps at slow, hold WNS 5.1 ps at fast, 144,555 cells, 10,816 SLVT).

The eight model libraries that R26 wrote equal, byte for byte, the ones
of trial M2 on R24's build (run record R25), so the trial's probe figures
are R26's.

The block step of the views, which now times the block behind five drivers
of the clock pins, took 6 to 10 minutes a view at 14 threads
(``6_model_block_*`` logs, 02:32 to 02:51, four views under ``make -j3``),
against about 2.5 minutes in R24.

Before and after
================

.. list-table:: Table 1. Release 1.2 (R23) against release 1.3 (R26)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Target
     - R26
   * - Models against the block with ``BUFx12f_ASAP7_75t_R`` on every
       pin, most optimistic arc
     - 3.1 ps at func slow, 1.2 ps at func fast
     - at most 3 ps, both corners
     - none optimistic at func slow (-0.139 ps, input hold ``reg_req``),
       +0.796 ps at func fast (input hold ``in_data[47]``)
   * - The same with ``BUFx4f``, ``BUFx6f``, ``BUFx8``, func slow
     - 2.0, 2.7, 2.8 ps
     - none set
     - 1.133, 0.903, 1.102 ps
   * - ``make check-views``, model step, worst difference
     - within 0.001 ps
     - within 1 ps
     - within 0.002 ps, 0 faults in every view
   * - Power at TT, workload run (clock network)
     - 118.0 mW (9.40 mW)
     - at most 117.0 mW (9.0 mW)
     - 118.0 mW (9.40 mW), unchanged (missed; run record R25)
   * - Setup at func SS / hold at FF, sign-off
     - +22.1 ps / +5.1 ps
     - met
     - +22.1 ps / +5.1 ps

What was not checked
====================

- The probe was not run on R26's own build; its views equal the trial's
  byte for byte, on which it ran (run record R25).
- Shift fast was not probed with another driver.
