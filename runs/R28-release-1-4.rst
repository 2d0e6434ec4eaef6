==================================================================
R28 Release 1.4, whole make signoff from an empty build folder
==================================================================

Purpose
=======

Release 1.4 lays out the ingress RTL of commit 40814de, the register-port
crossing exceptions of commit 27ddf12 and the own checks of commit d64c09b,
which now fail on a missed target (run record R27 gives the attempts before
this run). R28 is::

   make -j3 signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record

on a clean clone of commit a033408 with ``build`` linked to an empty cache
folder. It started at 20:48 and ended at 01:41 (294 minutes) with
``SIGNOFF PASS``. A CI dry run and a mutant check of the same commit ran
beside its synthesis and placement. Then, on its build::

   signoff run signoff/willet_fec.toml --release -j 8 --out build/signoff/release

Flow
====

The flow's own lines::

   cells 125604, SLVT 9649 (7.7% of cells, limit 32%)                      (synthesis)
   cells 132587, SLVT 10163 (7.7% of cells, limit 32%)                     (placement)
   timing func: setup WNS -21.5 ps, TNS -79.8 ps at slow; hold WNS -5.9 ps at fast   (placed report, run on the placed database)
   timing cts: setup WNS 46.2 ps, TNS 0.0 ps at slow; hold WNS -38.0 ps, TNS -8094.1 ps at fast
   timing 5_grt_first: setup WNS 19.7 ps, TNS 0.0 ps at slow; hold WNS -52.5 ps, TNS -8872.0 ps at fast
   [INFO RSZ-0032] Inserted 7209 hold buffers.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   global route overflow: 0
   timing 5_grt: setup WNS 43.2 ps, TNS 0.0 ps at slow; hold WNS 15.1 ps, TNS 0.0 ps at fast
   [INFO DRT-0199]   Number of violations = 0.                             (ninth iteration)
   antenna violations: 0
   timing 5_eco_before: setup WNS -0.4 ps, TNS -0.4 ps at slow; hold WNS -6.0 ps, TNS -15.4 ps at fast
   cells swapped: 54, barred for hold: 0
   timing 5_eco: setup WNS 10.1 ps, TNS 0.0 ps at slow; hold WNS -6.0 ps, TNS -15.4 ps at fast
   cells 142863, SLVT 10217 (7.2% of cells, limit 32%)
   timing 6_final_func: setup WNS 10.1 ps, TNS 0.0 ps at slow; hold WNS 2.7 ps, TNS 0.0 ps at fast
   timing 6_final_shift: setup WNS 4775.7 ps, TNS 0.0 ps at slow; hold WNS 2.7 ps, TNS 0.0 ps at fast

The repair stage's session loads SS, TT and FF together and reads hold
-6.0 ps at FF on three input-port endpoints (``scan_in[7]`` into
``group_flags[33]``, ``in_data[39]`` and ``in_data[44]`` into
``held_data``). The final report, which loads SS and FF, reads +2.7 ps,
and so does the view check's sign-off SDC on the flow's extraction. The
repair stage does not repair hold, and the difference was not traced.

The flow's figures equal those read in the second attempt of run record
R27 (commit 398affa, the same RTL, constraints and flow): 125,604 cells
after synthesis, 132,587 placed, 54 swaps, setup +10.1 ps and hold +2.7 ps
in the final report, 142,863 final cells of which 10,217 are SLVT.

The clock report (``make clock-report``, slow and fast on the flow's
extraction)::

   clock    corner side    flops      min     mean      max     skew  srams sram mean    offset
   clk      slow   late    25887    471.0    501.4    532.2     61.2     10     429.6     -71.8
   clk      slow   early   25887    401.8    428.6    456.6     54.8     10     373.0     -55.6
   clk      fast   late    25887    282.2    303.1    334.8     52.6     10     277.9     -25.2
   reg_clk  slow   late       79    159.2    168.7    170.7     11.6      0         -         -
   hold              7218  hold buffers

Every SRAM lies inside its window (-49.7 to -90.1 ps against its
read-data registers, -43.5 to -91.4 ps against its launch registers). The
project checks of the ``make`` passed: the scan shift on all 16 chains
("SCAN SHIFT PASS: 16 chains, 3516 cycles"), the GDS layer check, the
floorplan check, the four-state run, the clock report, ``check-views``
("abstract, 4 hand-off SDCs and 4 pairs of models pass") and
``check-views-planted`` ("each planted fault failed the view check"). The
``FAIL`` lines before them in the log come from the planted faults of the
self-tests.

Sign-off
========

The sign-off run of the ``make`` (the tool's own lines)::

   PASS  gatesim      24 of 24 items passed, 908 s
   PASS  macros       11 of 11 items passed, 1117 s
   PASS  lvs          7 of 7 items passed, 1147 s
   PASS  mutants      2 of 2 items passed, 1267 s
   PASS  power        4 of 4 items passed, 1420 s
   PASS  ir           2 of 2 items passed, 2271 s
   PASS  parasitics   3 of 3 items passed, 2293 s
   PASS  electrical   13 of 13 items passed, 2293 s
   PASS  slack        36 of 36 items passed, 2312 s
   PASS  corners      11 of 11 items passed, 2312 s
   PASS  drc          3 of 3 items passed, 2320 s
   PASS  exceptions   3 of 3 items passed, 3116 s
   PASS  constrained  19 of 19 items passed, 3116 s
   PASS  clocks       16 of 16 items passed, 3117 s
   PASS  sdc          21 of 21 items passed, 3117 s
   PASS  rtl          7 of 7 items passed, 3150 s
   PASS  routing      7 of 7 items passed, 4408 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=5169 synth_cells=1.256e+05 die_area_um2=92566 core_area_um2=89934 cell_area_um2=21873 wire_length_um=1.428e+06 power_mw=117.44 period_ns=1.111 setup_slack_ns=0.010118 hold_slack_ns=0.002738 timed_endpoints=1.35e+05 exceptions=9 excepted_endpoints=300 max_delays_ns=11.111
   SIGNOFF PASS willet_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv``. Against release 1.3's file:
setup 22.123 to 10.118 ps, hold 5.079 to 2.738 ps, power 118.016 to
117.44 mW, cell area 22,008.2 to 21,872.8 um2, synthesized cells 125,640 to
125,604, excepted endpoints 462 to 300 (3 corners x 100: the crossing
exceptions no longer take in ``scan_enable``'s 79 SE pins).

The worst paths (``report.json`` of the run): setup +10.1 ps at func SS
(``scalar_a[3][10]`` to ``theta[3][2]``); hold +2.7 ps at FF
(``queue[0][3]`` to ``head_odd[1][8]``, a scan hop), +11.3 ps at TT and
+18.0 ps at SS (``scan_in[7]`` to ``group_flags[33]``); worst clock pin slew
44.0 ps at TT; IR drop 2.20% (VDD) and 2.37% (VSS); power 117.4 mW, of
which the clock network is 9.18 mW, the SRAMs 72.0 mW, the registers 17.8
mW and leakage 1.46 mW. The routing check alone took 73 minutes (40 in R26).

The release run on R28's build, from 01:44 (77 minutes), the tool's own lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 112 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    6 of 6 items passed, 142 s
   PASS  bench        16 of 16 items passed, 166 s
   PASS  placement    4 of 4 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  grid         7 of 7 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  crossings    10 of 10 items passed, 445 s
   PASS  gatesim      24 of 24 items passed, 1658 s
   PASS  lvs          7 of 7 items passed, 1669 s
   PASS  power        4 of 4 items passed, 2068 s
   PASS  electrical   13 of 13 items passed, 2273 s
   PASS  parasitics   3 of 3 items passed, 2276 s
   PASS  slack        36 of 36 items passed, 2283 s
   PASS  corners      11 of 11 items passed, 2283 s
   PASS  macros       11 of 11 items passed, 2410 s
   PASS  exceptions   3 of 3 items passed, 3151 s
   PASS  constrained  19 of 19 items passed, 3153 s
   PASS  clocks       16 of 16 items passed, 3154 s
   PASS  sdc          21 of 21 items passed, 3154 s
   PASS  ir           2 of 2 items passed, 3280 s
   PASS  drc          3 of 3 items passed, 3779 s
   PASS  mutants      2 of 2 items passed, 3836 s
   PASS  rtl          7 of 7 items passed, 4104 s
   PASS  routing      7 of 7 items passed, 4541 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=5169 synth_cells=1.256e+05 die_area_um2=92566 core_area_um2=89934 cell_area_um2=21873 wire_length_um=1.428e+06 power_mw=117.44 period_ns=1.111 setup_slack_ns=0.010118 hold_slack_ns=0.002738 timed_endpoints=1.35e+05 exceptions=9 excepted_endpoints=300 max_delays_ns=11.111
   SIGNOFF PASS willet_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compares the run's figures with ``runs/signoff.csv``
as R28's ``make`` wrote it.

Register-port exceptions in shift
=================================

The crossing exceptions now run from the register port's 40 request and 33
answer source registers to their destination D pins. In shift, ``scan_enable``
reaches 81 ``reg_clk`` endpoints: the SE pins of the 79 scan flops of chain
15 and the test enables of the port's two clock gates. A probe on R28's
final database with the flow's extraction of shift mode, one corner a
session::

   FLOW_BUILD=build/willet_fec FLOW_THREADS=3 PROBE_CORNER=slow \
       openroad -no_init -no_splash -threads 3 -exit probe_se.tcl

   # Probe: setup and hold of scan_enable into the reg_clk domain in shift, one corner a session,
   # on the final database with the flow's extraction of shift mode (6_final_shift.spef).
   source flow/scripts/util.tcl
   set corner $::env(PROBE_CORNER)
   open_stage $build_dir/6_final.odb [list $corner]
   read_spef -corner $corner $build_dir/6_final_shift.spef
   set ::clock_tree_built 1
   read_constraints shift
   foreach delay {max min} {
       puts "PROBE $corner $delay"
       report_checks -from [get_ports scan_enable] -to [get_clocks reg_clk] -path_delay $delay \
           -format end -group_path_count 1000 -endpoint_path_count 1
   }
   report_checks -from [get_ports scan_enable] -to [get_clocks reg_clk] -path_delay min -fields {slew cap} -digits 2

gave (worst slack of the 81 endpoints)::

   PROBE slow max: 81 endpoints, worst 4780.35 ps at u_reg_reset_sync.sync_stage1$_DFF_P_/SE
   PROBE slow min: 81 endpoints, worst 403.22 ps at u_register_port.u_rdata_gate.u_icg/SE
   PROBE typ max: 81 endpoints, worst 5039.19 ps at u_reg_reset_sync.sync_stage1$_DFF_P_/SE
   PROBE typ min: 81 endpoints, worst 298.62 ps at u_register_port.u_rdata_gate.u_icg/SE
   PROBE fast max: 81 endpoints, worst 5201.30 ps at u_reg_reset_sync.sync_stage1$_DFF_P_/SE
   PROBE fast min: 81 endpoints, worst 240.32 ps at u_register_port.u_rdata_gate.u_icg/SE

Every one of them is timed for setup and hold at each corner, and every one
meets them. Sign-off's shift mode names ``scan_enable`` into
``u_reg_reset_sync.sync_stage1`` SE as its worst setup path at SS, TT and FF
(+4,780.4, +5,039.2 and +5,201.3 ps), and its shift hold passes at every
corner.

Before and after
================

.. list-table:: Table 1. Release 1.3 (R26) against release 1.4 (R28)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Target
     - R28
   * - INJECTED_BITS after stall case 1 (ingress unit testbench)
     - 9,208 of 9,209
     - every accepted bit counted
     - 9,209
   * - ``scan_enable`` into the 81 ``reg_clk`` endpoints, shift
     - hold not timed (crossing exception)
     - met at SS, TT, FF
     - worst hold +403.2 / +298.6 / +240.3 ps (flow extraction)
   * - Setup at func SS / hold at FF, sign-off
     - +22.1 / +5.1 ps
     - met
     - +10.1 / +2.7 ps
   * - Excepted endpoints (sign-off figure)
     - 462
     - none set
     - 300
   * - Cells synthesized / final
     - 125,640 / 144,555
     - at most 250,000
     - 125,604 / 142,863
   * - SLVT share
     - 7.5%
     - at most 32%
     - 7.2%
   * - Hold buffers, final database
     - 8,032
     - at most 7,700
     - 7,218
   * - Mean ``clk`` insertion, SS late, flow extraction
     - 476.5 ps
     - at most 420 ps
     - 501.4 ps (missed)
   * - Register skew, SS late, flow extraction
     - 64.7 ps
     - at most 100 ps
     - 61.2 ps
   * - Power at TT, workload run (clock network)
     - 118.0 mW (9.40 mW)
     - at most 117.0 mW (9.0 mW)
     - 117.4 mW (9.18 mW) (missed)
   * - IR drop, worst rail
     - 2.54%
     - at most 3%
     - 2.37%
   * - Worst clock pin slew at TT
     - 58.59 ps
     - at most 60 ps
     - 44.0 ps

What was not checked
====================

- The probe of ``scan_enable`` used the flow's extraction, not sign-off's
  parasitics. Sign-off's own figures for those endpoints were read only
  as the worst setup path of shift mode.
- The driver probe (``probe_driver.sh``, integration notes Table 14) ran
  on R28's views beside the release run: ``BUFx12f_ASAP7_75t_R`` at func
  slow and fast (no arc optimistic at slow, +0.8 ps at fast) and
  ``BUFx4f``, ``BUFx6f``, ``BUFx8`` at func slow (1.1, 0.9, 1.1 ps). Shift
  was not probed.
- The hold difference between the repair stage's three-corner session
  (-6.0 ps at FF) and the final report and sign-off (+2.7 ps) was not
  traced.
- The mean ``clk`` insertion rose from 476.5 to 501.4 ps with the same
  tree settings. The cause was not looked into.
