==================================================================
R23 Release 1.2, whole make signoff from an empty build folder
==================================================================

Purpose
=======

Release 1.2's flow is that of commit 2bbf332: R21 built commit 6fc25d2 from
a clean checkout and failed sign-off on one clock pin, and R22 rebuilt
R21's build from the repair stage on at commit 2bbf332 (run record R21).
No ``make signoff`` had yet run on that flow from an empty build folder.
R23 is::

   make -j3 signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record

on a clean clone of commit 333f007 (the flow of 2bbf332; the commits since
change documents and run records only) with ``build`` linked to an empty
cache folder, on the otherwise idle 15-core machine. One probe of the hold
repair ran on one thread beside its global route (see the notes below). It
started at 17:58 and ended at 20:37 (159 minutes) with exit status 0.

Then, on its build::

   signoff run signoff/willet_fec.toml --release -j 8 --out build/signoff/release

Results
=======

The sign-off run of the ``make`` (the tool's own lines)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  bench        16 of 16 items passed, 90 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  crossings    10 of 10 items passed, 197 s
   PASS  gatesim      24 of 24 items passed, 594 s
   PASS  lvs          7 of 7 items passed, 811 s
   PASS  macros       11 of 11 items passed, 911 s
   PASS  electrical   13 of 13 items passed, 1007 s
   PASS  parasitics   3 of 3 items passed, 1012 s
   PASS  corners      11 of 11 items passed, 1015 s
   PASS  power        4 of 4 items passed, 1016 s
   PASS  slack        36 of 36 items passed, 1017 s
   PASS  drc          3 of 3 items passed, 1189 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  exceptions   3 of 3 items passed, 1404 s
   PASS  constrained  19 of 19 items passed, 1405 s
   PASS  clocks       16 of 16 items passed, 1406 s
   PASS  sdc          21 of 21 items passed, 1406 s
   PASS  rtl          7 of 7 items passed, 1600 s
   PASS  ir           2 of 2 items passed, 1648 s
   PASS  routing      7 of 7 items passed, 2357 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS willet_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv``. It differs from R21's in one
figure, setup slack (0.022123 ns against 0.01651 ns), which is the repair
stage's swap at the clock pin (run record R21).

The project checks of the same ``make`` passed: the four-state run, the
scan shift on all 16 chains of the final netlist, the GDS layer check, the
floorplan and scan target check, the clock report, ``check-views``
("abstract, 4 hand-off SDCs and 4 pairs of models pass") and
``check-views-planted`` ("each planted fault failed the view check"). The
``FAIL`` lines in the log before them come from the self-tests' planted
faults (the four-state run's ``reg_ack`` fault, "fault ack was caught").

The release run on R23's build, 20:40 to 21:23 (43 minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   ...
   PASS  routing      7 of 7 items passed, 2548 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS willet_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off run above passed again, and ``record`` passed
16 of 16 against the ``runs/signoff.csv`` that R23 had written.

Reproduction
============

Each stage ran at 14 threads, as in R21 and R22. R23's global-route timing
report and guides equal R21's byte for byte, its repair stage's swap list
equals R22's, and its final DEF and its final timing report equal R22's
byte for byte. The figures of run record R21's Table 1 under R22 are
therefore R23's: 8,032 hold buffers, 42 + 56 + 667 + 914 = 1,679 delay
buffers, mean ``clk`` insertion 476.5 ps (SS late, flow extraction; R23's
``make clock-report`` gives the same table), register skew 64.7 ps, all
ten SRAMs inside their window, 144,555 placed cells, 22,008 um2 of cell
area, power 118.0 mW at TT (clock network 9.40 mW), setup +22.1 ps at func
SS and hold +5.1 ps at FF (sign-off). ``tests/cases/views/probe_driver.sh``
on R23's views gives R22's figures (output hold 3.114 ps optimistic at
``reg_ack``, func slow).

Before and after
================

.. list-table:: Table 1. Release 1.1 (R16, R17) against release 1.2 (R23)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Target of 1.2
     - R23
   * - Hold buffers, tree stage and global route (final database)
     - 15,386
     - at most 7,700
     - 8,032 (missed)
   * - Clock delay buffers: tree builder's root, gates, leaves, global
       route
     - 42 + 4,160
     - at most 2,000
     - 42 + 56 + 667 + 914 = 1,679
   * - Mean ``clk`` insertion at the registers, SS late, flow extraction
     - 520.2 ps
     - at most 420 ps
     - 476.5 ps (missed)
   * - Placed cells (sign-off)
     - 154,434
     - at most 145,000
     - 144,555
   * - Power at TT, workload run (clock network)
     - 119.5 mW (10.5 mW)
     - at most 117.0 mW (9.0 mW)
     - 118.0 mW (9.40 mW) (missed)
   * - Models against the block with ``BUFx12f_ASAP7_75t_R`` on every pin
     - 10.2 ps at func slow
     - at most 3 ps
     - 3.1 ps at func slow, 1.2 ps at func fast (missed at slow)
   * - Setup at func SS / hold at FF (sign-off)
     - +10.4 ps / +1.1 ps
     - met
     - +22.1 ps / +5.1 ps
   * - Worst clock pin slew at TT
     - 59.07 ps
     - at most 60 ps
     - 58.59 ps
   * - Register skew at SS, late, flow extraction
     - 75.4 ps
     - at most 100 ps
     - 64.7 ps
   * - Static IR drop, worst rail
     - 2.58%
     - at most 3%
     - 2.54%

Notes
=====

- The hold buffer count. The global route's log says 6,105 and 3 hold
  buffers were inserted; the database holds 8,032 cells named ``hold*``,
  all inserted by the global route (the tree stage's database holds none).
  Counted the same way in the trial databases of run record R20, T1's
  16,590 equal its log line and T2's 8,032 do not. The resizer's published
  source sets its count to zero each time it takes back an insertion that
  broke setup or slew (OpenROAD pull request "rsz: fix hold-buffer count
  reset on repair_timing -hold rollback"), so its line counts only the
  buffers after the last such rollback. The installed build's source was
  not read. A probe beside R23's global route (R21's global-routed
  database, hold repair at a 35 ps margin, one thread, verbose) counted up
  to 30,768 buffers without its running count ever falling, and stopped on
  the resizer's buffer limit; it neither showed nor ruled out the reset.
- The power breakdown, from the sign-off power check's instance table of
  R22 (the same database): SRAMs 72.0 mW, registers 17.9 mW, hold buffers
  0.83 mW, leaf, gate and route delay buffers 0.96 mW, leakage 1.47 mW in
  all (1.29 mW in the SRAMs). The 117.0 mW target needs 1.0 mW
  of the 1.79 mW that all hold and delay buffers draw, with the rest
  unchanged; leakage is too small for threshold-voltage swaps to close it.

What was not checked
====================

- The targets that are missed were not tried again in this run; their
  attempts are in run records R19 and R20 and the open items of the README.
- The release run's ``record`` check compares against the figures that R23
  itself wrote, so it shows that the release run repeats R23, not that R23
  repeats R21.
