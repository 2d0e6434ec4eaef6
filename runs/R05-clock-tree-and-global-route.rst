=====================================
R05 Clock trees and global routing
=====================================

Purpose
=======

First pass beyond placement, on the R04 database (commit a89070c RTL, flow
stages of commit e1160d5 and later). The clock tree stage, the global
route and its repair were run to judge the tree plan and the routability
before detailed routing. Threads: six for the tree stage, twelve for the
global route.

Clock trees
===========

The tree builder ran with LVT buffers (BUFx4, BUFx8, BUFx12f, root
BUFx16f), clusters of 20 sinks within 45 um, clock wires on M5 and M6 with
those layers' RC, and the ten SRAM clock pins taken off the net. After the
tree, each SRAM got a BUFx4 of its own beside its clock pin, fed from the
free-running tree buffer whose arrival, measured over five rounds, came
nearest 60 ps before the registers' mean. Buffers behind a clock gate are
never chosen, since they would stop the SRAM with the gate.

From ``scripts/clock_report.tcl`` on ``4_cts.odb`` (placement estimate):

.. list-table:: Table 1. Clock arrival at the registers, in ps
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Min
     - Mean
     - Max
     - Skew
   * - clk, slow, late
     - 25,881
     - 382.8
     - 461.7
     - 563.6
     - 180.8
   * - clk, fast, early
     - 25,881
     - 196.5
     - 242.5
     - 313.2
     - 116.7
   * - reg_clk, slow, late
     - 80
     - 177.3
     - 188.8
     - 192.2
     - 14.9

The SRAM clock pins came out between 107 ps before and 53 ps after the
registers' mean at the slow corner, against the plan's 60 ps before. Three
bank SRAMs have no early tree buffer within reach of their pin edge, and
the wire from a distant one costs more than it gains::

   kept: u_block_memory.u_bank1_ram1.u_macro/clk from clkbuf_3_7_0_clk_regs, 107.2 ps from the target
   u_block_memory.u_bank1_ram1.u_macro/clk arrival 514.6 ps, 52.9 ps from the registers' mean
   u_delay_line.u_delay_ram0.u_macro/clk arrival 354.3 ps, -107.4 ps from the registers' mean

The registers' skew of 181 ps comes from the 45 clock gates. Their
subtrees are balanced against the free-running tree only coarsely, and the
latest flops are the bank read registers strung along the SRAM pin edges.

Repair after the tree, with the SDC read again with the tree built::

   [INFO RSZ-0032] Inserted 11365 hold buffers.
   timing cts: setup WNS 3.0 ps, TNS 0.0 ps at slow; hold WNS -55.8 ps, TNS -6421.2 ps at fast
   cells 145869, SLVT 12786 (8.8% of cells, limit 32%)

Of the 3,743 hold misses left, 1,852 end on scan inputs, 1,652 on data
inputs and 239 on SRAM inputs (separate STA session on ``4_cts.odb``). The
worst is a scan hop from a register behind the RS front end's beat gate
(clock at 239 ps) to a solver register on the free-running tree (357 ps).

The scan shift simulation (``scripts/scan_shift.sh``) on ``4_cts.odb``, with
its hold buffers on the scan inputs, shifted through all 16 chains::

   scan flops: 25961, on chains: 25961
   PASS chain  0: 1725 flops,     inverted, 1792 bits out as shifted in
   PASS chain 15: 80 flops, not inverted, 3437 bits out as shifted in
   SCAN SHIFT PASS: 16 chains, 3516 cycles

Global route
============

::

   Total         11839070       2674671           22.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1805502 um
   global route overflow: 0
   timing 5_grt_before_repair: setup WNS -145.4 ps, TNS -7619.9 ps at slow; hold WNS -207.2 ps, TNS -48835.1 ps at fast

The global route has no overflow, with M3 the fullest layer at 34.8%. With
routed parasitics the worst setup path starts at one solver lane's phase
copy, into which synthesis merged the solver's own phase register, so it
drives the ``theta`` registers of other lanes as well. Setup repair brought
the design from -145.4 ps to +1.0 ps with 49 resizes and one buffer.

Hold with routed clock wires is 200 ps short at worst. The hold repair of
the global route stage ran single-threaded for 90 minutes without reporting
progress and was stopped. The stage was run again from ``4_cts.odb`` with
setup repair only (``grt_repair_hold 0``, committed in 197d759), which is
the database that went on to detailed routing::

   [INFO RSZ-0038] Inserted 1126 buffers in 514 nets.
   antenna violations: 0
   timing 5_grt: setup WNS -29.1 ps, TNS -29.1 ps at slow; hold WNS -200.1 ps, TNS -47132.1 ps at fast

The one setup miss left (``u_block_memory.pair_select`` to
``u_drain.drain_row``) appeared with the incremental reroute after repair.

Detailed route
==============

The detailed router crashed in track assignment, eight minutes in::

   [INFO DRT-0181] Start track assignment.
   Signal 11 received
    3# drt::FlexTAWorker::initFixedObjs() in /usr/local/bin/openroad.bin

Its list of default vias ends with ``Layer V9 default via: none``. The cut
stack followed the stack rule literally and removed only M8, M9, V7 and V8,
which left V9 (in the kit, the cut from M9 to the pad layer) directly above
M7 with no via. The platform's gcd, routed globally on that stack, crashes
the same way once a single VDD strap is drawn on M7, with the top routing
layer at M7 or at M6. With V9 and the pad layer removed as well, the same
case routes. The steps are kept as ``tests/cases/router_m7_strap/run.sh``,
which exits 139 (segmentation fault) on a copy of the stack made the old
way and 0 on the stack of commit c43cfc3.
The stack script now removes V9 and the pad layer, and the flow has to be
run again from synthesis on the new stack, so this run ends at the global
route.

Scan stitching by clock net
===========================

The stitching was changed to take each chain's flops one clock net at a
time (the free-running net, or one clock gate's output), so that a scan hop
never crosses between subtrees. The placement and tree stages were run
again on the R04 scan database with that change alone, two threads::

   [INFO RSZ-0032] Inserted 4653 hold buffers.
   timing cts: setup WNS 2.6 ps, TNS 0.0 ps at slow; hold WNS 9.7 ps, TNS 0.0 ps at fast
   cells 138015, SLVT 12785 (9.3% of cells, limit 32%)

.. list-table:: Table 2. Tree stage, stitching by location against by clock net
   :header-rows: 1

   * - Figure
     - By location
     - By clock net
   * - Hold buffers
     - 11,365
     - 4,653
   * - Hold WNS at fast (ps)
     - -55.8
     - +9.7
   * - Setup WNS at slow (ps)
     - +3.0
     - +2.6
   * - Cells after the tree
     - 145,869
     - 138,015

Next fixes
==========

* Run the flow again from synthesis on the new stack with the chains
  stitched by clock net, and judge hold again with routed clock wires.
* Balance the clock-gate subtrees against the free-running tree (latency
  targets on the gates, or the gates placed by their loads) to bring the
  skew under 100 ps. The data-input hold misses follow the same skew.
* Keep the solver's own phase register apart from the lane copies in the
  RTL (a ``keep`` on its always_ff), so that each lane's copy drives only
  its lane.
* SRAM clocks: feed the far bank SRAMs from a dedicated early branch of the
  root instead of the nearest tree buffer.
