=====================================================
R08 Reset copies, SRAM clock chains and global route
=====================================================

Purpose
=======

R07 missed the placed target by 114.1 ps on the fan-out of the
synchronized core reset. Commit 78c4f00 registers that reset once more in
thirteen kept copies, one for each unit. This run takes 78c4f00 from
synthesis through placement, then through the tree stage twice: once with a
single launch buffer for each SRAM clock pin, and once with the chain of
commit cc3b64a. Seven threads to the tree stage, fourteen after it.

Placement
=========

::

   core 341.28 x 263.52 um (aspect 1.295), die 345.60 x 267.84 um, utilization 47.9%
   [INFO GPL-1005] Routability final weighted congestion: 1.0260
   [INFO RSZ-0038] Inserted 6092 buffers in 1762 nets.
   timing func: setup WNS 6.4 ps, TNS 0.0 ps at slow; hold WNS -5.6 ps at fast
   timing shift: setup WNS 5250.0 ps, TNS 0.0 ps at slow; hold WNS 13.1 ps at fast
   cells 131019, SLVT 9666 (7.4% of cells, limit 32%)

Placed setup is met in both modes, so the placed target (WNS no worse than
-55 ps) holds with 61.4 ps to spare. The worst func path no longer starts at
the reset synchronizer::

   Startpoint: u_ingress.word_valid$_SDFF_PP0_
   Endpoint: u_ingress.in_ready$_DFF_P_
                                     6.43   slack (MET)

The worst shift path has 5,250 ps of slack. The placed hold figures use ideal
clocks and are repaired after the tree.

Clock trees
===========

With one launch buffer beside the chosen tree buffer, driving the wire to
the SRAM's clock pin, four SRAMs stayed 57 to 132 ps after the target
arrival (60 ps before the registers' mean) after five rounds::

   kept: u_block_memory.u_bank1_ram1.u_macro/clk from clkbuf_4_15_0_clk_regs (110.9 um), +132.1 ps from the target
   [INFO RSZ-0032] Inserted 3574 hold buffers.
   timing cts: setup WNS 0.9 ps, TNS 0.0 ps at slow; hold WNS 9.8 ps, TNS 0.0 ps at fast

A trace of that clock path showed why: the SRAM's 25 fF clock pin sat at the
end of a 110 um wire, with 95 ps of wire delay and a 215 ps slew at the pin
even at the fast corner. The predicted arrivals were right once corrected,
but no tree buffer within reach came early enough.

With the chain of cc3b64a (launch buffer, local buffer beside the pin, and a
repeater every 110 um beyond the first), the long wires carry only buffer
inputs, and every SRAM landed near its target::

   kept: u_block_memory.u_bank0_ram0.u_macro/clk from clkbuf_leaf_3_clk (192.3 um, 3 buffers), +14.2 ps from the target
   kept: u_block_memory.u_bank1_ram1.u_macro/clk from clkbuf_leaf_5_clk (219.0 um, 3 buffers), +7.5 ps from the target
   kept: u_block_memory.u_bank1_ram2.u_macro/clk from clkbuf_1_1_0_clk_regs (132.6 um, 3 buffers), -9.6 ps from the target
   clock clk: 25897 register clock pins, arrival min 423.8 mean 467.8 max 554.9 ps, spread 131.1 ps
   [INFO RSZ-0032] Inserted 2858 hold buffers.
   timing cts: setup WNS 10.8 ps, TNS 0.0 ps at slow; hold WNS 8.6 ps, TNS 0.0 ps at fast

All ten SRAM clock pins land between -10.2 and +14.2 ps of the target, and
the tree stage needs 716 fewer hold buffers.

Global route, single launch buffer
==================================

The database with single launch buffers was routed globally first::

   Total         11838667       2759905           23.31%             0 /  0 /  0
   global route overflow: 0
   clock clk: 25897 register clock pins, arrival min 431.1 mean 484.5 max 639.5 ps, spread 208.4 ps
   timing 5_grt_before_repair: setup WNS -219.3 ps, TNS -8974.2 ps at slow; hold WNS -60.5 ps, TNS -5624.8 ps at fast
   failing 5_grt_before_repair setup: 203 endpoints on SRAM fakeram7_256x256, worst -219.3 ps
   failing 5_grt_before_repair setup: 1 endpoints on clock gate, worst -72.0 ps
   failing 5_grt_before_repair setup: 10 endpoints on register, worst -69.9 ps
   failing 5_grt_before_repair hold: 141 endpoints on register, worst -60.5 ps
   failing 5_grt_before_repair hold: 216 endpoints on SRAM fakeram7_256x256, worst -31.4 ps

Setup fails almost only at bank SRAM write inputs. The worst path runs from
``u_iteration_engine.tag_valid[7]`` through its select buffers to an OA21x2
that drives two SRAM pins through 70 fF, with a 580 ps slew and 262 ps of
wire delay to ``wd_in[173]`` of bank 0, RAM 3. The placement estimate had
not seen a wire that long, so the repair there had left it.

``repair_design`` on the global-route parasitics then made no progress in
ten minutes. A stack trace showed each inserted repeater re-running the
incremental global router over the whole grid
(``FastRouteCore::getOverflow3D`` under ``EstimateParasitics::ensureWireParasitic``).
That run was stopped. Repair at the global route is now off, and the repair
moves to the routed database, from extracted parasitics, with placement
estimates for the nets it changes.

Global route, SRAM clock chains
===============================

The database with the chains was routed globally with repair off, and
detailed routing started from it::

   Total         11838667       2746403           23.20%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1833643 um
   [INFO GRT-0303] Global routing runtime = 00:11:39
   global route overflow: 0
   clock clk: 25897 register clock pins, arrival min 434.0 mean 486.5 max 679.1 ps, spread 245.1 ps
   timing 5_grt_before_repair: setup WNS -118.9 ps, TNS -6222.4 ps at slow; hold WNS -111.6 ps, TNS -6535.2 ps at fast
   failing 5_grt_before_repair setup: 154 endpoints on SRAM fakeram7_256x256, worst -118.9 ps
   failing 5_grt_before_repair setup: 30 endpoints on register, worst -109.1 ps
   failing 5_grt_before_repair setup: 1 endpoints on clock gate, worst -19.1 ps
   failing 5_grt_before_repair hold: 334 endpoints on register, worst -111.6 ps
   failing 5_grt_before_repair hold: 134 endpoints on SRAM fakeram7_256x256, worst -64.8 ps
   antenna violations: 0

Setup is 100 ps better than with single launch buffers. On global-route
wires, though, the SRAM clock pins spread again, from 83.4 ps before to
70.6 ps after the registers' mean, and the register clock pins spread by
245 ps against 131 ps on the placement estimate. Which of the two estimates
the extracted wires follow is read after detailed routing.

Detailed route
==============

Fourteen threads, 64 iterations at most, from the global route with the
chains::

   [INFO DRT-0199]   Number of violations = 50283.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 9815.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 7942.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 373.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 4.         (from iteration 7 to the end)
   [INFO DRT-0267] cpu time = 13:08:39, elapsed time = 01:13:57, memory = 20241.73 (MB), peak = 23061.48 (MB)
   detailed route: 4922 s
   antenna violations: 0

Iteration 0 by class: 41 on M1, 18,547 on M2 (eolKeepOut 9,549, Recheck
7,057, Short 4,724), 16,990 on M3 (Corner Spacing 5,697), 6,110 on M4, the
rest on M5 to M7 and the cuts. The four that stay are one class on one
layer, at the same place in each bank cluster::

   violation type: Metal Spacing
       srcs: inst:u_block_memory.u_bank0_ram2.u_macro net:u_block_memory.u_bank0_ram0.macro_data\[0\]
       bbox = (35.3860, 181.6800) - (35.4100, 181.7280) on Layer M4

Each is the wire to bit 0 of the upper SRAM's read data, the lowest pin on
its edge, which runs within M4 spacing of the obstruction of the SRAM
stacked directly below it (y = 181.68 um is the boundary between the two).
The fix belongs in the floorplan: a gap between the stacked SRAMs of each
cluster, so the lowest pin's wire clears the macro below. The router spent
57 more iterations on these four after iteration 7; its DRC reports of
iterations 10 and 60 were written at 09:18 and 09:28, about 12 seconds an
iteration.

First-pass final views
======================

The final stage ran once straight from the detailed route
(``FINAL_FROM=5_drt``), to have a whole routed database and GDS before any
repair: fill in the three flavours, ``6_final.odb``, DEF, netlist, and the
GDS streamed with the kit's layer map (208 MB). Figures from that pass:

- ``make check-gds``: PASS, no shape on M8, M9, V7 or V8.
- ``make scan-shift`` on the final netlist: PASS, 16 chains, 3,518 shift
  cycles.
- Extracted timing, func: setup WNS -85.6 ps, TNS -2.33 ns at slow; hold
  WNS -93.4 ps, TNS -6.96 ns at fast. Shift: setup +5,210.7 ps, hold
  -93.4 ps.
- Failing endpoints, extracted: setup 73 on SRAMs, 26 on registers, 1 on a
  clock gate; hold 508 on registers, 21 on SRAMs.
- Clock report on the extracted wires: ``clk`` skew 237.0 ps at slow (late
  arrivals), 200.7 ps at fast; the SRAM clock pins a mean 28.1 ps before the
  registers at slow, ranging from -69.4 to +26.2 ps; ``reg_clk`` skew
  11.4 ps.

Skew at the registers grew from 131 ps on the placement estimate to 237 ps
on extracted wires, and the hold misses follow it: the hold repair of the
tree stage worked from the estimate.

Repair on the routed database
=============================

The new stage ``5_eco`` extracted the routed wires and repaired from them:
``repair_design`` inserted 826 buffers for 872 slew and 4 load violations,
``repair_timing`` 366 hold buffers; 3,048 cells were new or resized and
2,791 nets lost their wires. The incremental global route of those nets then
ran in maze routing for over 15 minutes without finishing, and the session
that ran it ended there; no repaired database was written. The global
router's source shows why it may be slow there: started incrementally on a
database with detailed routes, it rebuilds its grid and takes every routed
wire off the capacity as an obstruction, so the changed nets are routed
against a grid with little capacity left, and the overflow iterations
(50 by default) may not converge. The next run bounds those iterations and
lets the incremental route end with congestion; the detailed router then
resolves the changed nets.

A whole ``signoff run`` on the first-pass final views was started and was
stopped with the session after its first groups: lock, design, bench
(16/16), placement (4/4), coverage (3/3), equiv (6/6), grid (7/7) and
crossings (8/8) passed; timing, routing, DRC, LVS, power and IR had not
reported. The build folders of this run were lost with the machine, so the
figures above are from its logs as read at the time, and R09 repeats the
flow on the next commit.

Next fixes
==========

- A 2.16 um gap between the stacked SRAMs of each bank column, for the four
  M4 spacing faults.
- Slew and load margins of 20% in the placement repair, for the 872 slew
  violations found on extracted wires.
- The repair on the routed database with a bounded incremental global
  route.
