=====================================================
R09 Second full pass: spaced SRAM columns, margins
=====================================================

Purpose
=======

R08 reached a routed database with four router violations and extracted
timing short by 85.6 ps (setup) and 93.4 ps (hold), and its repair on the
routed database did not finish. Its build was lost with the machine. This
run repeats the whole flow from synthesis on commit fc48d11, the RTL of
commit 78c4f00 (unchanged since), with the three fixes R08 named:

- the two SRAMs of each bank column 2.16 um apart;
- slew and load margins of 20% in the placement repair;
- ``route_end_iteration`` 30 instead of 64.

Twelve threads throughout, from a build folder that started empty
(``make route FLOW_THREADS=12``). A clean-clone CI run shared the machine
during placement and routing, at low priority.

Placement
=========

::

   core 341.28 x 263.52 um (aspect 1.295), die 345.60 x 267.84 um, utilization 47.9%
   [INFO MPL-0035] Macro u_block_memory.u_bank0_ram0.u_macro placed. Bounding box (2.160um, 181.680um), (35.410um, 265.680um). Orientation MY
   [INFO MPL-0035] Macro u_block_memory.u_bank0_ram2.u_macro placed. Bounding box (2.160um, 95.520um), (35.410um, 179.520um). Orientation MY
   [INFO GPL-1005] Routability final weighted congestion: 0.9912
   [INFO RSZ-0038] Inserted 8162 buffers in 2165 nets.
   timing func: setup WNS -4.6 ps, TNS -8.6 ps at slow; hold WNS -5.7 ps at fast
   timing shift: setup WNS 5249.2 ps, TNS 0.0 ps at slow; hold WNS 10.2 ps at fast
   cells 133089, SLVT 10368 (7.8% of cells, limit 32%)
   check_floorplan: PASS
   SIGNOFF PARTIAL willet_fec (not signed off): 5 passed

The margins cost 2,070 more buffers than R08 (8,162 against 6,092) and
10.9 ps of placed slack; placed setup stays within the target (WNS no worse
than -55 ps) by 50.4 ps. The early sign-off (``make early``) and the
floorplan and scan check passed on this placed database.

Clock trees
===========

::

   kept: u_block_memory.u_bank0_ram0.u_macro/clk from clkbuf_leaf_10_clk (219.4 um, 3 buffers), -13.3 ps from the target
   kept: u_block_memory.u_bank1_ram1.u_macro/clk from clkbuf_1_1_0_clk_regs (239.0 um, 4 buffers), +14.3 ps from the target
   kept: u_delay_line.u_delay_ram1.u_macro/clk from clkbuf_1_0_0_clk_regs (183.9 um, 3 buffers), -17.4 ps from the target
   clock clk: 25897 register clock pins, arrival min 405.9 mean 456.5 max 518.0 ps, spread 112.1 ps
   clock reg_clk: 80 register clock pins, arrival min 174.6 mean 184.0 max 185.9 ps, spread 11.2 ps
   [INFO RSZ-0046] Found 3433 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5711 hold buffers.
   timing cts: setup WNS 1.8 ps, TNS 0.0 ps at slow; hold WNS 9.9 ps, TNS 0.0 ps at fast
   cells 140601, SLVT 10373 (7.4% of cells, limit 32%)

All ten SRAM clock pins land within 17.4 ps of their target (60 ps before
the registers' mean). The hold repair needed twice R08's buffers (5,711
against 2,858): the buffered nets of the margin repair are faster.

Global route
============

::

   Total         11837098       2662422           22.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1799557 um
   [INFO GRT-0303] Global routing runtime = 00:17:00
   global route overflow: 0
   clock clk: 25897 register clock pins, arrival min 413.0 mean 474.8 max 614.1 ps, spread 201.1 ps
   timing 5_grt_before_repair: setup WNS -23.5 ps, TNS -44.7 ps at slow; hold WNS -42.6 ps, TNS -2309.8 ps at fast
   failing 5_grt_before_repair setup: 2 endpoints on SRAM fakeram7_256x256, worst -23.5 ps
   failing 5_grt_before_repair setup: 1 endpoints on register, worst -11.4 ps
   failing 5_grt_before_repair hold: 344 endpoints on register, worst -42.6 ps

On global-route parasitics setup is 95.4 ps better than R08 (-23.5 against
-118.9 ps), with 3 failing endpoints against 185, and hold 69.0 ps better.
The worst path is still ``u_iteration_engine.tag_valid[7]`` to a bank SRAM's
write data. The register clock pins spread by 201 ps on the global-route
wires against 112 ps on the estimate, and the SRAM clock pins from 88.5 to
1.0 ps before the registers' mean.

Detailed route
==============

Twelve threads, at most 30 iterations::

   [INFO DRT-0199]   Number of violations = 55311.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 12271.
   [INFO DRT-0199]   Number of violations = 10632.
   [INFO DRT-0199]   Number of violations = 799.
   [INFO DRT-0199]   Number of violations = 191.
   [INFO DRT-0199]   Number of violations = 120.
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.         (iteration 13)
   [INFO DRT-0267] cpu time = 11:47:43, elapsed time = 01:12:44, memory = 18887.20 (MB), peak = 22415.06 (MB)
   Total wire length = 1538804 um.
   Total number of vias = 1617755.
   antenna violations: 0

Iteration 0 by class and layer (the rest on M5 to M7 and the cuts)::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   Corner Spacing      34      0    868      0   6373      0   3230
   EOL                  0      0   1776      0    776      0    210
   Metal Spacing        0      0   1188      0   2521      0    595
   Recheck             62      0   7282      0   4449      0   1100
   Short                0      1   5042    224   1667     44    833
   eolKeepOut           0      0   9978      0   2481      0   1284

The route ends clean at iteration 13. The four M4 spacing faults of R08 at
the boundary between stacked SRAMs do not appear: the 2.16 um gap clears
them. Wire length by layer: M2 240,532 um, M3 486,759, M4 314,811, M5
239,542, M6 201,236, M7 55,922.

Final views from the first route
================================

The final stage ran from the detailed route (``make FINAL_FROM=5_drt final
gds report views``, commit b39d965, four threads)::

   final views from 5_drt.odb
   [INFO DPL-0001] Placed 251532 filler instances.
   timing 6_final_func: setup WNS -10.4 ps, TNS -33.9 ps at slow; hold WNS -56.2 ps, TNS -1645.6 ps at fast
   timing 6_final_shift: setup WNS 5217.3 ps, TNS 0.0 ps at slow; hold WNS -56.2 ps, TNS -921.0 ps at fast
   cells 140601, SLVT 10373 (7.4% of cells, limit 32%)
   utilization 52.2%: logic cells 21761 um2, macros 25153 um2, core 89934 um2

The worst setup path runs again from ``u_iteration_engine.tag_valid[7]`` to
a write-data pin of bank 1, RAM 0 (-10.4 ps); five endpoints miss, by
33.9 ps in all. Hold misses on 211 register endpoints at the fast corner,
the worst a scan path between two read-data flops of bank 0, RAM 3
(``rd_data[60]`` to the SI pin of ``rd_data[57]``).

The project checks on these views (``make project-checks
scan-shift-cut``) passed: GDS layers (no shape on M8, M9, V7 or V8), scan
shift through all 16 chains (25,977 flops, 3,518 cycles, and the cut chain
3 caught), four-state run, floorplan and scan check, and the clock report::

   clock    corner side    flops      min     mean      max     skew  srams sram mean    offset
   clk      slow   late    25897    380.1    432.0    606.7    226.6     10     378.8     -53.3
   clk      fast   late    25897    227.1    267.6    423.9    196.9     10     243.6     -24.0
   reg_clk  slow   late       80    160.6    169.2    171.4     10.8      0         -         -

The SRAM clock pins range from 99.5 ps (bank 0, RAM 0) to 2.2 ps (bank 1,
RAM 2) before the registers' mean at the slow corner.

Repair stage
============

``5_eco`` (commit b39d965, ten threads) ran on a copy of the first route::

   [INFO RSZ-0034] Found 351 slew violations.
   [INFO RSZ-0038] Inserted 307 buffers in 351 nets.
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
          7* |       0 |       2 |        0 |      0 |     0 |    +0.0% |   11.383 |        0.0 |        0.0 |      5 | u_key_equation_solver.theta\[1\]\[271\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 839 endpoints with hold violations.
       final |       0 |     128 |            0 |    +0.2% |   5.016 |   0.000 | u_drain.column_flags[450]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 128 hold buffers.
   cells 142082, SLVT 10375 (7.3% of cells, limit 32%)
   Total         11837116       2698663           22.80%             0 /  0 /  0
   global route overflow: 0

On the extracted wires, two threshold-voltage swaps close setup (+11.4 ps)
and 128 hold buffers close hold with the 5 ps margin (+5.0 ps). The second
global route of the repaired netlist has no overflow. Its detailed route
was stopped in iteration 0 (60% done, 25,419 violations so far, as in the
first route): the whole ``signoff`` run beside it had been killed by the
kernel's out-of-memory killer (a 23 GB sign-off process beside the router's
24 GB), and the run of record needed the machine. The repaired layout is
therefore not routed in this run.

How the stage came to route in full was settled on the platform's small
``gcd`` design (ORFS, asap7) before this run, with the stage's own commands:
started incrementally on a routed database, the global router took every
routed wire off its capacity and saved guides that missed the pins of the
unchanged nets (``Error: _009_ 2 pin not visited #guides = 9`` for
hundreds of nets), and the detailed router crashed on them. With the
guides dropped, the resizer crashed in ``GlobalRouter::addDirtyNet`` unless
the incremental router was open; with it open, rebuffering failed
(``RSZ-0074 Failed to build tree from global routes``), so setup repair is
by sizing alone. Repair, second global route and detailed route then ran
to 0 violations on ``gcd``.

Whole sign-off run
==================

``signoff run signoff/willet_fec.toml --record -j 14`` on the final views of
the first route (commit b39d965, no pending list yet). A first whole run
beside the repair stage was killed by the out-of-memory killer after 21
checks; this second run had the machine to itself and took 56 minutes::

   PASS  size         2 of 2 items passed, 76 s
   PASS  placement    4 of 4 items passed, 114 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  grid         7 of 7 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  gatesim      24 of 24 items passed, 635 s
   PASS  lvs          7 of 7 items passed, 821 s
   FAIL  electrical   6 of 13 items passed, 1192 s
   FAIL  slack        29 of 36 items passed, 1207 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  crossings    8 of 8 items passed, 1286 s
   PASS  power        4 of 4 items passed, 1442 s
   PASS  drc          3 of 3 items passed, 1716 s
   PASS  ir           2 of 2 items passed, 2062 s
   FAIL  clocks       14 of 16 items passed, 2149 s
   FAIL  rtl          4 of 6 items passed, 2969 s
   PASS  routing      7 of 7 items passed, 3324 s
   figures: bench_block_cycles=5169 synth_cells=1.241e+05 die_area_um2=92566 core_area_um2=89934 cell_area_um2=21761 wire_length_um=1.5388e+06 power_mw=119.26 period_ns=1.111 setup_slack_ns=-0.01042 hold_slack_ns=-0.056219 timed_endpoints=1.0904e+05 exceptions=10 excepted_endpoints=300 max_delays_ns=11.111
   SIGNOFF FAIL willet_fec (not signed off): 24 passed; failed: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the passing checks: lines 99.85% and branches 99.10% covered;
mutants 86.7% of all (26 of 30) and 85% of control (17 of 20); static IR
drop 2.46% on VDD and 2.48% on VSS (at most 3%); 119.3 mW at TT on the
workload run; DRC with 258 rules on 189 of the die's 945 windows, whose
83,358 markers all lie in 14 rules that stock blocks break too and are not
judged; the GDS holds every wire, via and cell of the database.

The four failing checks, each now a row of ``signoff/pending``:

- ``electrical``: 1,695 pins over the 0.32 ns slew limit at SS, the worst
  5.08 ns at ``scan_enable_1_24_buffer/A``; 851 of them are inputs of the
  scan-enable tree's buffers. The SDC of both modes holds ``scan_enable``
  by case analysis, so the flow's timing never computes a slew on that
  tree and no repair touches it. 16 ports meet logic with no buffer.
- ``slack``: setup -10.4 ps (5 endpoints) at func SS; hold -56.2 ps at FF,
  -44.9 ps at TT and -41.3 ps at SS, in both modes. The SS hold misses are
  SRAM read data into their capture flops, with the SRAM clock pins up to
  99.5 ps before the registers' mean.
- ``clocks``: 23 clock pins with up to 155.1 ps slew at TT (limit 60 ps),
  under leaf buffers that see 0.36 ns at their inputs.
- ``rtl``: 6,043 of 18,808 registers not shown equal to the RTL and 7,328
  RTL registers without a partner. ``gatesim`` passes the bench on both
  netlists and ``equiv`` proves them equal. The check's points file shows
  that the unpaired registers are the bits of unpacked arrays, named in
  another index form in the netlist::

     only in the RTL: u_key_equation_solver.theta[23][42]
     only in the final netlist: u_key_equation_solver.theta[0][100]

  (1,890 each of the column decoder's ``accumulator`` and ``snapshot``, 946
  and 847 of the Chien-Forney lists, 924 of ``theta``); the registers that
  read them cannot be matched.

Next fixes
==========

- Scan-enable tree: repair its slew with the case analysis on
  ``scan_enable`` lifted. The placement stage now does so after the
  stitching. Tried on this run's placed database alone (not yet through a
  whole flow run)::

     before: 1123 slew violations with scan_enable held
     [INFO RSZ-0034] Found 73 slew violations.
     [INFO RSZ-0038] Inserted 182 buffers in 73 nets.
     after: 0 slew violations

  The placement of the clean-clone CI run of commit 0f0bb1b, which has
  the change, inserted 8,326 buffers (8,162 here), kept func WNS at
  -4.6 ps, and left 2 pins over the Liberty slew limit, none on the
  scan-enable tree. The repair stage reads ``flow.sdc``, which leaves
  ``scan_enable`` free already. Buffer every port (``buffer_ports``) before placement.
- Carry the repair stage through its second detailed route (about 75
  minutes at 12 threads), with hold repaired at all three corners that
  sign-off times, and the scan-enable and clock-leaf slews in the same pass.
- Clock tree: find where the extracted tree departs from the tree stage's
  estimate (the via stacks to the leaf pins, which the estimate does not
  count, are the first suspect), so that stage sees the routed skew and
  slew.
- The ``rtl`` check's unpaired registers: name the flip-flops of unpacked
  arrays after the RTL's elements in synthesis (the check's own advice is to
  keep flip-flop names with ``splitnets`` and ``rename -wire`` before
  ``dfflibmap``).
