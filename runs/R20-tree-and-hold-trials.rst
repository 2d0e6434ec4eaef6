==================================================================
R20 Tree and hold trials to the global route
==================================================================

Purpose
=======

Three trees were taken through the tree stage and the global route, with the
hold repair of the plan (none at the tree stage, 15 ps on the routed estimate,
run record R18), to choose the release tree on the figures that decide it:
the hold endpoints and buffers, the delay buffers, the insertion and spread,
and setup at SS. Each ran ``4_cts.tcl`` and ``5_grt.tcl`` of commit 078ed27 on
a copy of R17's ``3_place.odb``, T1 as committed, T2 and T3 with the section
that feeds the clock gates from the register tree switched off in their copy.
T1 ran at eight threads, T2 and T3 at seven, side by side. T3 was stopped
after its hold repair, once its figures had decided it.

.. list-table:: Table 1. The trials
   :header-rows: 1

   * - Trial
     - Clock gates
     - Balance target
   * - T1
     - each fed by a BUFx8 from a register-tree net, the builder's gate tree
       and root delay buffers removed
     - 90th percentile
   * - T2
     - on the builder's gate tree, as in R17
     - 90th percentile
   * - T3
     - on the builder's gate tree, as in R17
     - 98th percentile, as in R17

Results
=======

The first route's lines from the logs::

   T1: timing 5_grt_first: setup WNS 18.0 ps, TNS 0.0 ps at slow; hold WNS -85.6 ps, TNS -69420.2 ps at fast
   T2: timing 5_grt_first: setup WNS 16.5 ps, TNS 0.0 ps at slow; hold WNS -58.8 ps, TNS -13788.6 ps at fast
   T3: timing 5_grt_first: setup WNS 17.2 ps, TNS 0.0 ps at slow; hold WNS -66.6 ps, TNS -46139.1 ps at fast

and the hold repairs::

   T1: [INFO RSZ-0046] Found 8676 endpoints with hold violations.
       [INFO RSZ-0032] Inserted 16521 hold buffers.
   T2: [INFO RSZ-0046] Found 5598 endpoints with hold violations.
       [INFO RSZ-0032] Inserted 6105 hold buffers.
   T3: [INFO RSZ-0046] Found 7272 endpoints with hold violations.
       [INFO RSZ-0032] Inserted 12551 hold buffers.

.. list-table:: Table 2. Figures at the global route against R17, whose tree and route repeat R16's (SS, routed estimate, ps)
   :header-rows: 1

   * - Figure
     - R17
     - T1
     - T2
     - T3
   * - Mean insertion at the tree stage (placement estimate)
     - 577.4
     - 464.5
     - 478.7
     - 525.4
   * - Spread at the tree stage
     - 51.6
     - 58.9
     - 49.1
     - 34.5
   * - Spread on the first route
     - 76.9
     - 107.8
     - 96.4
     - 72.4
   * - Setup WNS on the first route
     - -108.8
     - +18.0
     - +16.5
     - +17.2
   * - Register endpoints failing hold on the first route (FF)
     - 124
     - 3,300
     - 598
     - 1,268
   * - SRAM endpoints failing hold on the first route (FF)
     - not listed
     - 1,108
     - 599
     - 1,181
   * - Hold buffers, tree stage and global route
     - 4,053 + 11,333
     - 0 + 16,590
     - 0 + 8,032 (the log says 6,108)
     - 0 + 12,569 (the log's count; database not kept)
   * - Delay buffers, tree builder, gates and leaves, global route
     - 42 + 4,160 + 0
     - 3 + 1,151 + 1,067
     - 42 + 723 + 914
     - 42 + 2,461 + 0
   * - Mean insertion after the repairs
     - 592.3
     - 514.4
     - 513.4
     - not reached
   * - Setup WNS after the repairs
     - +41.8
     - +42.8
     - +44.9
     - not reached
   * - Cells after the global route
     - 154,434
     - 153,709
     - 144,555
     - not reached

T2's hold endpoints before its first repair, by kind, from the dump that the
stage now writes (``5_grt_repair_hold_endpoints.tsv``, worst scene) and T1's
beside them:

.. list-table:: Table 3. Endpoints below 15 ps and below zero on the routed estimate
   :header-rows: 1

   * - Kind
     - T1 below 15
     - T1 below 0
     - T2 below 15
     - T2 below 0
   * - functional
     - 5,606
     - 2,872
     - 3,493
     - 251
   * - scan
     - 1,589
     - 134
     - 1,229
     - 55
   * - sram_in
     - 1,373
     - 1,063
     - 777
     - 494
   * - port_in
     - 105
     - 93
     - 94
     - 78

Diagnosis
=========

T1's tree was the shallowest on the estimate, but its gates branch from the
trunk, and the delay that a path between a free-running and a gated flop
does not share grew to most of the insertion. Its first route found 2,872
functional endpoints below zero against T2's 251, and its SRAMs came out up
to 77 ps after their registers' mean where the estimate had put them 31 to
54 ps before it, so 1,063 SRAM inputs failed hold. The repair then needed
nearly two buffers an endpoint.

T3 kept R17's target. Its spread was the smallest, but every flop was raised
to the latest leaves, which left more insertion unshared between launch and
capture, and the hold repair inserted about twice T2's buffers by the
logs' counts.

The hold buffer counts in Table 2 were first taken from the resizer's log
line (``RSZ-0032``). Counted in the saved databases, T1 holds 16,590 cells
named ``hold*``, as its log says, and T2 holds 8,032 where its log says
6,105 and 3. The resizer's published source sets its count to zero when it
takes an insertion back because it broke setup or slew (OpenROAD pull
request "rsz: fix hold-buffer count reset on repair_timing -hold
rollback"), so a log line after such a rollback counts only the buffers
since. T2's figures above are its database's; T3's database was not kept,
so its 12,569 is the log's and may be short.

T2 is taken for release 1.2 (commit 6fc25d2). Its mean insertion on the
routed estimate (513.4 ps) is 0.87 of R17's (592.3 ps), and R17's extracted
mean was 520.2 ps, so T2's is expected near 450 ps, above the 420 ps target.

What was not checked
====================

- The trials were not routed in detail or signed off. The release run does
  that for T2's tree.
- The routed balance of T1 and T2 inserted 1,067 and 914 delay buffers,
  because both first routes spread over 80 ps. Neither was tried with a
  higher threshold.
- T3 was stopped before its second repair and final figures.
