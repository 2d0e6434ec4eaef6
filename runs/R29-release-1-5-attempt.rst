==================================================================
R29 Release 1.5 attempt: clock tree fix, whole make signoff
==================================================================

Purpose
=======

Release 1.4 (run R28) raised the mean ``clk`` insertion at the registers
from 476.5 ps (releases 1.2 and 1.3) to 501.4 ps at SS late on the flow's
extraction, with unchanged tree and balance settings. This record finds
where R28's clock paths gain against release 1.3's, gives the fix in the
clock tree scripts (commit f580175), and lays it out once::

   make -j3 signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record

on a clean clone of commit f580175 with ``build`` linked to an empty cache
folder, started at 04:55.

Cause of the rise
=================

The tree stage was taken apart on two placed databases: R28's, and release
1.3's, rebuilt to placement from a clean clone of commit 45286ca (the flow's
clock scripts are the same in both commits). Each ran the tree stage's clock
steps of ``4_cts.tcl`` at four threads with a report of the arrivals after
each step; R28's figures repeat its log line for line. Figures are the
latest rising arrivals at the ``clk`` register clock pins at SS on the tree
stage's placement estimate, as ``report_clock_arrivals`` prints them.

.. list-table:: Table 1. Mean ``clk`` insertion through the tree stage (estimate, SS, ps)
   :header-rows: 1

   * - Step
     - Release 1.3 placement
     - R28 placement, release 1.4 flow
     - R28 placement, this flow
   * - Tree builder (min / mean / max)
     - 453.7 / 500.9 / 581.5
     - 418.2 / 453.3 / 509.7
     - 418.2 / 453.3 / 509.7
   * - Root buffer at the ``clk`` pin
     - 427.4
     - 460.5
     - 454.9 (two repeaters taken off)
   * - Builder delay buffers removed
     - (not in that flow)
     - (not in that flow)
     - 5; 432.2
   * - Gate balance target, 90th percentile
     - 467.4
     - 505.2
     - 457.1
   * - End of the tree stage (mean, spread)
     - 478.7, 49.1
     - 519.4, 40.3
     - 465.8, 56.9
   * - Balance delay buffers (gates + two leaf rounds)
     - 56 + 457 + 210
     - 82 + 641 + 157
     - 21 + 664 + 247
   * - Builder delay buffers on ``clk``
     - 39
     - 40
     - 35

Where R28's clock paths gain on release 1.3's:

- Root. On release 1.3's placement the port net fed the register tree
  through the builder's four delay buffers, strung from y = 26 to 104 um
  along the 127 um from the pin to the register tree's first buffer, so the chain
  also drove that wire; the gate tree's first buffer hung on the same port
  net. The root buffer at the pin then took 71.5 ps off the mean arrival,
  because the port's BUFx2 driver no longer drove the wire. On R28's
  placement the builder's long-wire repair put two SLVT repeaters (BUFx6f,
  BUFx12f) on the port net, and its five delay buffers stood together at the
  top of the wire. The root buffer then added a stage (+5.6 ps) and took
  nothing off.
- Register tree against gate tree. At the builder's output the free-running
  registers lay above the gated ones at the 90th percentile by 23.2 ps on
  R28 (484.4 against 461.2 ps) and by 13.5 ps on release 1.3 (527.5 against
  514.0 ps). On the builder's trees, before the root buffer, the
  register tree's first buffer switched 93.6 ps after the gate tree's on
  R28 (219.2 against 125.6 ps) and 70.6 ps after it on release 1.3 (257.5
  against 186.9 ps): the fifth delay buffer, and a delay chain that no
  longer doubles as the wire's repeaters.
- Balance. The 90th percentile of all registers is the balance target, and
  on R28 the free-running registers set it. The gate balance raised the
  gated subtrees to 505.2 ps (467.4 on release 1.3), and the two leaf rounds
  ratcheted the target to 526.0 ps (485.7). The global route's balance did
  not run on R28 (spread 42.9 ps against its threshold of 80).

The tree and balance settings did not change. The builder's choices moved
with the placement: one more delay buffer on the register tree, repeaters
on the port net, and the balance raised the whole clock to the registers
that those made late.

The fix (commit f580175), in ``flow/scripts/clock_balance.tcl``:

- The root buffer at a clock pin drives the builder's first buffers itself.
  Buffers that the long-wire repair put between the pin and the builder's
  first buffer (``clkbuf_*`` or ``delaybuf_*``) are taken off.
- Before the SRAM clock buffers and the balance, builder delay buffers of
  ``clk`` are removed one at a time, each round the one whose removal lowers
  the 90th percentile of the register arrivals most, predicted by moving the
  arrivals below it by the buffer's own delay, until no removal lowers it by
  5 ps (``clock_trim_gain``). The balance raises again, once ahead of a
  clock gate where it can, any registers that come out early.

Both rules read the builder's result on the flow's own estimate, so they
apply to any netlist and placement. On R28's placed database the builder
delay buffers ``delaybuf_35``, ``_36``, ``_37`` (ahead of the register tree),
``delaybuf_3`` (the key-equation solver's gate branch) and ``delaybuf_33``
(the gate tree's trunk) came off, and the tree stage ended at a mean of
465.8 ps.

Flow
====

Synthesis and placement repeat R28's (125,604 and 132,587 cells). The
flow's own lines from the tree stage on::

   clk: root buffer clkroot_57 at (165.1, 2.2) um drives 2 loads; repeaters removed: wire6163 (BUFx6f_ASAP7_75t_SL), wire6162 (BUFx12f_ASAP7_75t_SL)
   builder delay buffers removed: 5, quantile now 452.7 ps
   gate balance: target 457.1 ps, 21 delay buffers
   clock balance round 1: target 467.0 ps, 664 delay buffers
   clock balance round 2: target 472.4 ps, 247 delay buffers
   clock clk: 25887 register clock pins, arrival min 441.6 mean 465.8 max 498.4 ps, spread 56.9 ps
   timing cts: setup WNS 40.1 ps, TNS 0.0 ps at slow; hold WNS -41.4 ps, TNS -5443.3 ps at fast
   clock clk: 25887 register clock pins, arrival min 455.8 mean 479.9 max 515.6 ps, spread 59.7 ps   (first global route)
   timing 5_grt_first: setup WNS 12.8 ps, TNS 0.0 ps at slow; hold WNS -38.1 ps, TNS -11710.0 ps at fast
   [INFO RSZ-0046] Found 4064 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4429 hold buffers.
   global route overflow: 0
   timing 5_grt: setup WNS 40.9 ps, TNS 0.0 ps at slow; hold WNS 15.1 ps, TNS 0.0 ps at fast
   [INFO DRT-0199]   Number of violations = 0.                             (fifth iteration; 66 minutes)
   timing 5_eco_before: setup WNS 5.4 ps, TNS 0.0 ps at slow; hold WNS 0.6 ps, TNS 0.0 ps at fast
   cells swapped: 42, barred for hold: 0
   timing 5_eco: setup WNS 19.6 ps, TNS 0.0 ps at slow; hold WNS 0.6 ps, TNS 0.0 ps at fast
   cells 141220, SLVT 10204 (7.2% of cells, limit 32%)
   timing 6_final_func: setup WNS 19.6 ps, TNS 0.0 ps at slow; hold WNS -2.5 ps, TNS -2.5 ps at fast
   timing 6_final_shift: setup WNS 4812.6 ps, TNS 0.0 ps at slow; hold WNS -2.5 ps, TNS -2.5 ps at fast

The global route's balance did not run (spread 59.7 ps against its
threshold of 80 ps). The hold buffer count in the final database is 5,559
(the resizer's log line counts 4,431; run record R20 says why it can be
short), against 7,218 in R28 and at most 7,700.

The clock report (``make clock-report``, flow extraction), before (R28) and
after (R29)::

   R28:
   clock    corner side    flops      min     mean      max     skew  srams sram mean    offset
   clk      slow   late    25887    471.0    501.4    532.2     61.2     10     429.6     -71.8
   clk      slow   early   25887    401.8    428.6    456.6     54.8     10     373.0     -55.6
   clk      fast   late    25887    282.2    303.1    334.8     52.6     10     277.9     -25.2
   clk      fast   early   25887    243.1    261.8    290.7     47.7     10     242.4     -19.4
   R29:
   clock    corner side    flops      min     mean      max     skew  srams sram mean    offset
   clk      slow   late    25887    439.6    467.8    510.4     70.8     10     399.1     -68.7
   clk      slow   early   25887    379.2    399.8    434.9     55.7     10     346.2     -53.6
   clk      fast   late    25887    278.6    297.5    329.5     51.0     10     268.7     -28.8
   clk      fast   early   25887    238.9    256.9    283.2     44.3     10     234.5     -22.4

   R29 buffers by kind: clkroot 2, delaybuf 38 (35 on clk, 3 on reg_clk), clkbuf 1702, clkbranch 56,
   clksram 10, clkgatedelay 21, clkdelay 911, clkroute 0, hold 5559

The mean insertion at SS late falls from 501.4 to 467.8 ps, under release
1.3's 476.5 ps and still above the target of 420 ps. The register skew
rises from 61.2 to 70.8 ps (limit 100 ps, aim 60 ps): the trim lowers the
free-running registers, and the latest gated leaves, which no balance
makes earlier, stand further above the mean. Every SRAM lies inside its
window (-51.4 to -91.8 ps against its read-data registers, -53.8 to -87.1
ps against its launch registers). The project checks of the ``make``
passed: the GDS layer check, the four-state run, the scan shift ("SCAN
SHIFT PASS: 16 chains, 3516 cycles"), the clock report, ``check-views``
("abstract, 4 hand-off SDCs and 4 pairs of models pass") and
``check-views-planted``.

Hold miss on the extracted wires
================================

The final report reads hold -2.5 ps at FF, and the view check's sign-off
SDC, one mode and corner a session on the flow's extraction, reads the
same endpoint at -2.57 ps at FF and -0.81 ps at SS (``routed_func_fast.tsv``
and ``routed_func_slow.tsv``): ``scan_in[7]`` into the SI pin of
``u_iteration_engine.gen_column_flags[2].group_flags[33]``, the first flop
of chain 7, through the port buffer and one repeater. Its capture flop sits
behind the column flag gate, whose leaves are among the latest (314.6 ps
at FF against the reference register's 258.1 ps early), and the input
budget counts from the reference register at the mean. The global route
had repaired it with its 15 ps margin on the routed estimate. The repair
stage, which loads SS, TT and FF in one session, read the same endpoint
at +0.6 ps. The final report, which loads SS and FF, and the view check,
one corner a session, agree with each other. Why the three-corner session
differs was not traced; R28's record notes the same difference on the
same endpoint (-6.0 ps there against +2.7 ps in sign-off).

Hold stage, tried on R29's database
===================================

The hold stage of commit f0607e9 (``flow/scripts/5_hold.tcl``, ``make
hold``) ran on a copy of R29's ``5_eco.odb`` in a folder of its own, beside
R29's sign-off run. Its extraction session wrote the SPEF of the repair
stage's database, and its six find sessions, one mode and corner each at
three threads, listed the endpoints under its 3 ps margin::

   hold func slow: 1 endpoints under 3.0 ps; worst hold -0.81 ps
   hold func typ: 1 endpoints under 3.0 ps; worst hold -1.19 ps
   hold func fast: 5 endpoints under 3.0 ps; worst hold -2.57 ps
   hold shift slow: 1 endpoints under 3.0 ps; worst hold -0.81 ps
   hold shift typ: 1 endpoints under 3.0 ps; worst hold -1.19 ps
   hold shift fast: 5 endpoints under 3.0 ps; worst hold -2.57 ps

The func sessions give ``scan_in[7]``'s endpoint the view check's figures to
the digit (-0.806022 and -2.572359 ps against -0.8060 and -2.5724 ps). The
other four endpoints at FF are ``drain_row_index[7]``, ``[8]`` and ``[1]``
of the drain (+1.67, +2.63 and +2.78 ps) and ``row_out[114]``'s SI pin in
the row decoder (+2.69 ps), each with over 900 ps of setup at FF. A first
form of the find step crashed the timer at FF (signal 11 in
``PathExpanded::expand``): it read each pin's slacks between reading the
paths' properties, and a slack read runs the timer again and frees the
paths. The committed form takes every endpoint first.

The apply session placed one BUFx2 ahead of each of the five pins (largest
move 0.4 um, 1.7 um in all). Its route had reached the router's pin access
(80,000 groups after 30 minutes at four threads beside the sign-off run)
when it was stopped to free the machine for a CI dry run, so the buffering
and the incremental route have not yet given a routed, extracted database.
The final views therefore still come from the repair stage by default
(``FINAL_FROM=5_eco``); ``FINAL_FROM=5_hold`` takes them from the hold
stage.

Sign-off
========

The sign-off run of the ``make`` (the tool's own lines, in the order they
ended)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    6 of 6 items passed, 128 s
   PASS  design       14 of 14 items passed, 143 s
   PASS  placement    4 of 4 items passed, 152 s
   PASS  bench        16 of 16 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  grid         7 of 7 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  crossings    10 of 10 items passed, 393 s
   PASS  gatesim      24 of 24 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 1191 s
   PASS  lvs          7 of 7 items passed, 1390 s
   PASS  power        4 of 4 items passed, 1688 s
   PASS  macros       11 of 11 items passed, 1706 s
   PASS  electrical   13 of 13 items passed, 2225 s
   PASS  parasitics   3 of 3 items passed, 2225 s
   PASS  corners      11 of 11 items passed, 2242 s
   FAIL  slack        30 of 36 items passed, 2243 s
           fail hold/func/SS: -0.000806 ns (at least 0), scan_in[7] to u_iteration_engine.gen_column_flags[2].group_flags[33]$_DFF_P_/SI; 1 of 54336 endpoints miss, by 0.000806 ns in all
           fail hold/func/TT: -0.001192 ns (at least 0), scan_in[7] to u_iteration_engine.gen_column_flags[2].group_flags[33]$_DFF_P_/SI; 1 of 54336 endpoints miss, by 0.001192 ns in all
           fail hold/func/FF: -0.002572 ns (at least 0), scan_in[7] to u_iteration_engine.gen_column_flags[2].group_flags[33]$_DFF_P_/SI; 1 of 54336 endpoints miss, by 0.002572 ns in all
           (and the same three in shift, 1 of 80347 endpoints)
   PASS  ir           2 of 2 items passed, 2380 s
   PASS  drc          3 of 3 items passed, 2450 s
   PASS  exceptions   3 of 3 items passed, 3058 s
   PASS  constrained  19 of 19 items passed, 3059 s
   PASS  clocks       16 of 16 items passed, 3060 s
   PASS  sdc          21 of 21 items passed, 3060 s
   PASS  rtl          7 of 7 items passed, 3452 s

The six hold misses are the one endpoint that the hold stage's find
sessions list, at the same figures to the digit in all six modes and
corners. The ``routing`` check had not ended when, at 09:17, the kernel's
out-of-memory killer stopped the sign-off process (23.8 GB) while a CI dry
run ran beside it, so the run wrote no ``report.json``, no verdict and no
figures, and ``--record`` wrote nothing. ``runs/signoff.csv`` stays R28's.

Without the report, power is compared on the power check's own
per-instance table (``power/instances.tsv``, TT, workload run), summed the
same way for R28 and R29: 71.440 against 71.222 mW over all instances
(0.218 mW less on R29), and 9.181 against 9.187 mW over the clock network
(the root, tree, branch, SRAM and delay buffers, the repeaters and the
clock gates; R28's sum equals its report's 9.18 mW). R29's total would
thus be about 117.2 mW against R28's 117.44 mW, with the clock network
6 uW higher. These sums are this record's, not the tool's figures.


What was not done
=================

- Release 1.5 is not signed off. The hold stage's buffering and
  incremental route were not run to the end, and no whole run has taken its
  database to the final views, so no ``make signoff`` of main has passed.
- R29's sign-off run lost its ``routing`` check, its report and its figures
  to the out-of-memory killer (above). A CI dry run beside a sign-off run
  does not fit in the machine's 47 GB.
- The register skew rose to 70.8 ps on the flow's extraction (61.2 ps on
  R28), within the limit of 100 ps and above the aim of 60 ps. The balance
  only delays, so the latest gated leaves (the column flag gates among
  them) set the maximum; no step makes them earlier.
- The probes of Table 1 ran the tree stage's clock steps on copies of the
  placed databases with a report after each step; they are not part of the
  flow. The driver probe of the integration notes and the hold margin of
  the global route were not run again on R29.
