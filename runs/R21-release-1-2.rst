==================================================================
R21 and R22 Release 1.2, whole make signoff
==================================================================

Purpose
=======

Release 1.2 changes the clock tree and the hold repair and nothing before
the placed database (specification, clock tree; run records R18 to R20).
R21 is::

   make -j3 signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record

on a clean clone of commit 6fc25d2 with the build folder linked to an empty
cache folder. ``--record`` writes the run's figures to ``runs/signoff.csv``
in place of R16's, since the change moves them by more than the 2% that
``record`` allows (cell area 22,725 to 22,008 um2). It started at 12:14 and
ended at 14:21 (127 minutes) with ``SIGNOFF FAIL``. Its tree stage and
global route equal trial T2 of run record R20 line for line, at 14 threads
against seven.

R21
===

Every check but one passed::

   FAIL  clocks       14 of 16 items passed, 1250 s
           fail slew/func/TT: 60.75 ps (at most 60), u_key_equation_solver.g_lane[12].lane_phase[1]$_DFF_P_/CLK; 1 of 25956 pins over
           fail slew/shift/TT: 60.75 ps (at most 60), u_key_equation_solver.g_lane[12].lane_phase[1]$_DFF_P_/CLK; 1 of 25956 pins over
   SIGNOFF FAIL willet_fec (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pin is one of 20 registers on ``clkbuf_leaf_377_clk_regs``, a BUFx8
(LVT) leaf buffer behind a BUFx2 (RVT) delay buffer. R16 passed the same
check with 0.9 ps to spare (59.07 ps), so the margin was known to be thin.
The repair stage swapped cells of the clock network never. It now reads
each register clock pin's slew at TT on the flow's extraction, which gave
this pin's 60.75 ps exactly (``report_slews -scenes typ``), and swaps the
driver of any pin over 57 ps to a faster threshold voltage (commit
2bbf332). That swap keeps the cell's outline and pins, so no wire changes.

R22
===

R22 is the same ``make`` command on R21's checkout pulled to commit 2bbf332
and R21's build. Only the repair stage's script changed, so make rebuilt
from the repair stage on: the repair stage, the final database, GDS,
reports and views, the project checks and the sign-off run. The stages
before it are R21's, which a clean build repeats (R21 equals T2 of R20). It
started at 15:21.

R22's own sign-off run was killed by the out-of-memory killer (its routing check, 25 GB) when the release run was started beside it, after every check up to ``sdc`` had passed, ``clocks`` included. The release run on the same build stands in for it::

   signoff run signoff/willet_fec.toml --release -j 8 --out build/signoff/release
   SIGNOFF PASS willet_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check passes 16 of 16 figures against R21's ``runs/signoff.csv``.

Before and after
================

.. list-table:: Table 1. Release 1.1 (R16, R17) against release 1.2
   :header-rows: 1

   * - Figure
     - R16 and R17
     - R21
     - R22
   * - Hold buffers of the tree stage and the global route (final database)
     - 15,386
     - 8,032
     - 8,032
   * - Clock delay buffers: tree builder's root, gates, leaves, global route
     - 42 + 0 + 4,160 + 0
     - 42 + 56 + 667 + 914 = 1,679
     - 42 + 56 + 667 + 914 = 1,679
   * - Mean ``clk`` insertion at the registers, SS late, flow extraction
       (``make clock-report``)
     - 520.2 ps
     - 476.5 ps
     - 476.5 ps
   * - Mean ``clk`` arrival at SS, sign-off ``clocks``
     - 483.5 ps
     - 441.6 ps
     - 441.6 ps
   * - Register skew at SS, late, flow extraction
     - 75.4 ps
     - 64.7 ps
     - 64.7 ps
   * - Placed cells (sign-off)
     - 154,434
     - 144,555
     - 144,555
   * - Cell area
     - 22,725 um2
     - 22,008 um2
     - 22,008 um2
   * - Power at TT, workload run (clock network)
     - 119.5 mW (10.5 mW)
     - 118.0 mW (9.40 mW)
     - 118.0 mW (clock 9.40 mW)
   * - Setup at func SS / hold at FF (sign-off)
     - +10.4 ps / +1.1 ps
     - +16.5 ps / +5.1 ps
     - +22.1 ps / +5.1 ps
   * - Worst clock pin slew at TT
     - 59.07 ps
     - 60.75 ps
     - 58.59 ps
   * - SRAM offset against their own registers (SS, late)
     - -53.7 to -109.8 ps
     - -41.5 to -97.5 ps
     - all inside: -41.5 to -97.5 ps against read-data registers, -48.5 to -96.4 ps against launch registers (SS, late)
   * - Static IR drop (worst rail)
     - 2.58%
     - 2.54%
     - 2.54%

What failed or was not checked
==============================

- R21's hold buffers were counted in the final database (8,032 named
  ``hold*``, all BUFx2 RVT). The global route's log reports 6,105 and 3
  inserted; run record R23 finds the likely cause of the 1,924 in the
  resizer's published source (its count restarts at zero after a rollback),
  not confirmed on the installed build.
- R22 is not a build from an empty folder: its stages up to the detailed
  route are R21's. Run R23 (its own record) is that build, and its final
  database equals R22's.
