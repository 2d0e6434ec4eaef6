==================================================================
R13 Setup margin at the tree stage, one make signoff (cut off)
==================================================================

Purpose
=======

R12 ended its whole sign-off run with two classes open: setup at func SS
(-27.3 ps on 18 endpoints, solver paths from the free-running tree into
the ring clock gate's branch, which the global route had read with 14.3 ps
to spare) and slew at SS (8 pins over 0.32 ns, worst 0.348 ns, after a
repair that kept 20% of the limit in hand on the routed estimate). R13
takes commit a1c10c7, which changes three things against R12's flow:

- the tree stage repairs setup with a margin of 40 ps on the placement
  estimate of the built tree, the difference between R12's routed estimate
  and its extraction on the worst path being 41.6 ps; hold is repaired in
  a call of its own with 5 ps of setup in hand, as before, so that the
  setup margin never bars a hold buffer;
- the global route's setup repair keeps the same 40 ps (R12: 5 ps), its
  hold repair the old 5 ps of setup;
- slew and load are repaired once more on the routed estimate after the
  second hold repair, which in R12 split nets after the last slew repair.

R13 is also the first ``make signoff`` as one command from a clean
checkout (build/ linked to an empty cache folder)::

   make -j3 signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record

It started at 15:16 and was cut off by the end of the session while the
global route was running, so it has no routed result and no verdict.

Placement
=========

The stages to placement are those of R12 and gave R12's figures to the last
digit (132,567 cells after placement, 5,862 placement buffers in 1,898 nets,
routability estimate 0.9196, 51.1% utilization). Synthesis to placement
took 24 minutes (placement 6 minutes at fourteen threads).

Clock tree
==========

::

   leaf buffers moved to their registers: 18
   clock nets split into groups: 20
   clock balance round 1: target 560.2 ps, 3250 delay buffers
   clock balance round 2: target 583.2 ps, 910 delay buffers
   clock clk: 25877 register clock pins, arrival min 560.6 mean 577.4 max 612.2 ps, spread 51.6 ps
   [INFO RSZ-0094] Found 22 endpoints with setup violations.
   [INFO RSZ-0051] Resized 20 instances: 2 up, 0 up match, 0 down, 18 VT
   repair setup: 456 s
   [INFO RSZ-0046] Found 3427 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4053 hold buffers.
   repair: 568 s
   timing cts: setup WNS 32.9 ps, TNS 0.0 ps at slow; hold WNS 9.0 ps, TNS 0.0 ps at fast
   cells 142589, SLVT 10763 (7.5% of cells, limit 32%)
   utilization 52.2%: logic cells 21804 um2, macros 25153 um2, core 89934 um2

The tree itself is R12's (spread 51.6 ps on the estimate). With 40 ps asked,
only 22 endpoints lay inside the margin, and 20 resizes (18 of them to a
faster Vt) took the stage's setup from +3.9 ps (R12) to +32.9 ps in about
two and a half minutes; the hold repair then found one endpoint more than
in R12 and added two buffers more. So few paths lie within 40 ps of the
period that the margin costs almost nothing here; whether the global route
keeps the headroom, and what the extraction makes of it, this run does not
show.

.. list-table:: Table 1. R12 against R13 at the tree stage (placement estimate)
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - Setup WNS, slow
     - +3.9 ps
     - +32.9 ps
   * - Hold WNS, fast
     - +9.0 ps
     - +9.0 ps
   * - Hold buffers
     - 4,051
     - 4,053
   * - Cells
     - 142,587
     - 142,589
   * - ``clk`` register spread
     - 51.6 ps
     - 51.6 ps

First global route
==================

The global route's first pass ended before the cut-off::

   [INFO GRT-0303] Global routing runtime = 00:08:21
   Total         11837049       2489140           21.03%             0 /  0 /  0
   global route: 994 s
   clock clk: 25877 register clock pins, arrival min 569.0 mean 592.3 max 645.9 ps, spread 76.9 ps
   timing 5_grt_first: setup WNS -108.8 ps, TNS -424.9 ps at slow; hold WNS -20.9 ps, TNS -354.4 ps at fast
   failing 5_grt_first setup: 2 endpoints on SRAM fakeram7_256x256, worst -108.8 ps
   failing 5_grt_first setup: 30 endpoints on register, worst -18.7 ps
   failing 5_grt_first hold: 124 endpoints on register, worst -20.9 ps
   routed register spread 76.9 ps, balanced above 80.0 ps

The same tree, with 20 cells resized and two hold buffers more, came out of
its first route with a register spread of 76.9 ps against R12's 59.3 ps:
the mean moved by 1 ps and the latest register by 17.6 ps (645.9 against
628.3 ps), so some leaf nets routed differently. At 76.9 ps the spread
stays under the 80 ps above which the stage balances again, so it goes to
repair unbalanced, 23 ps from the skew target before extraction (R12 added
16 ps from route to extraction). The worst setup endpoint is again an SRAM
write-data pin (-108.8 ps, R12 -71.0 ps); the register endpoints miss by
18.7 ps at most. Which leaves are late, and why the route differs from
R12's on an almost equal database, was not read before the cut-off.

First repair on the routed estimate
-----------------------------------

The first of the stage's two repair rounds also ended before the cut-off
(times from the stage's start)::

   [INFO RSZ-0034] Found 308 slew violations.
   [INFO RSZ-0038] Inserted 512 buffers in 266 nets.
   5_grt_repair repair_design: 1689 s
   [INFO RSZ-0094] Found 63 endpoints with setup violations.
   [INFO RSZ-0051] Resized 11 instances: 1 up, 0 up match, 0 down, 10 VT
   5_grt_repair repair_timing -setup: 1800 s
   [INFO RSZ-0046] Found 10584 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11113 hold buffers.
   5_grt_repair repair_timing -hold: 2441 s
   timing 5_grt_repair: setup WNS 41.8 ps, TNS 0.0 ps at slow; hold WNS -6.8 ps, TNS -19.8 ps at fast

With 40 ps asked, 63 endpoints lay inside the margin on the routed estimate
and 11 resizes took setup to +41.8 ps (R12's first round: +14.3 ps with a
5 ps margin), so the headroom asked for is reached on the estimate at a
cost of a few cells. The hold left after this round (-6.8 ps, R12 +3.4 ps)
is for the second round; the second round and the final slew repair had
not ended at the cut-off.

CI on the same commit
=====================

A clean clone of commit a1c10c7 ran ``.ci/run`` with an empty HOME while
R13's synthesis and placement ran beside it: exit 0 after 1,789 s (29.8
minutes); the RTL lane took 20 min 18 s, the flow lane 23 min 26 s to
placement and 6 min 22 s for the placed reports, early sign-off and
floorplan check.

Not checked
===========

R13 has no repaired global route, detailed route, extraction or sign-off
verdict:
the setup and slew fixes of commit a1c10c7 are untried past the tree stage,
and signoff/pending still holds R12's figures. The ECO stage (``make eco``)
was not run. A trial of it on R12's routed database, made in a scratch
folder before this run, is not recorded beyond what was read off its log
while it ran, since that folder did not survive the machine's replacement:
the repair on the extracted wires took setup from -27.3 to +5.6 ps (44 slew
violations, 83 buffers, 6 resizes), 142 nets were touched, and the ECO
detailed route's first iteration reported 5,774,697 violations at 80% of
its work and 34 GB of memory, eleven minutes in; it was not seen to end.
The cause of that count (the router treating the untouched nets' wires as
unrouted, or guides missing for them) was not traced.
