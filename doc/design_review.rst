==========================
Willet-FEC Design Review
==========================

.. sectnum::

Findings
========

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. Table 1 lists every fault
found, the change made to the plan, and the test or run that covers it.
Section numbers refer to the Willet-FEC Specification unless another
document is named. Findings DR-12 and DR-13 came later, from the routed
timing of run record R09.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 7 27 8 24 22 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - 24 erasures and 2 errors. Started from the erasure locator with the
       usual length rule, ``L`` stays 24, the locator reaches degree 46 with
       at most 26 roots, and the codeword fails although ``2e + f = 28``.
     - High
     - ``L`` starts at ``f`` and changes under ``2L <= r - 1 + f`` to
       ``r - L + f`` (section 5.2).
     - Model and solver unit cases at ``(f, e)`` = (24, 2), (30, 1), (2, 22),
       (46, 0), (0, 23), checked against the injected pattern.
     - Passed: model and the outer-core unit bench decode all five cases to the injected pattern.
   * - DR-2
     - Discrepancy summed after the lane updates: the next step can start
       only in cycle 6 or 7, so a codeword needs 390 to 500 cycles against
       453.
     - Medium
     - RiBM, whose next discrepancy is the first cell updated. Erasure steps
       multiply the discrepancy array as well (section 5.2).
     - Solver unit run counting cycles at ``e = 23`` and at ``f = 46``, and
       the block period of the workload run.
     - Passed: every solver step took exactly 4 cycles at ``e = 23`` and at ``f = 46``. Sustained run 5,169 cycles a block.
   * - DR-3
     - An ``rst_n`` alone after a read clears the core's acknowledge toggle,
       and the next request is acknowledged with stale data. A
       ``reg_rst_n`` alone after a write makes the core repeat it.
     - High
     - Four-phase level handshake whose idle state is the reset state of
       both sides. The held request fields survive ``reg_rst_n``.
     - Testbench runs with each reset alone after one and after two
       accesses, and an access in the first cycle after each reset.
     - Passed: testbench run ``resets`` and the register-port unit bench.
   * - DR-4
     - A counter behind a closed clock gate keeps its count, or stays
       unknown from power-up, through an ``rst_n`` alone.
     - Medium
     - The clock gate opens while its domain is in reset (section 8).
     - Four-state run with clean input, and a read of every counter as the
       first access after ``rst_n``.
     - Passed: testbench run ``resets``, and the four-state Icarus run
       (``make four-state``), which reads every counter after the joint reset
       and again after an ``rst_n`` alone. With the gates left shut in reset
       (``--plant gate``) that run fails on the counters read after
       ``rst_n`` alone.
   * - DR-5
     - Eight blocks, then ``in_valid`` held low: the eighth block waits for
       a ninth refill to swap banks and never appears.
     - Medium
     - Three separate bank moves. A bank drains once its closing pass has
       ended and the previous drain is done (section 4.4).
     - One block followed by idle input, and two blocks several block
       periods apart, each with output and counters within the latency of
       the Willet-FEC Interface, section 4.3.
     - Passed: testbench run ``flow`` and the inner-side unit bench.
   * - DR-6
     - At the drain's full rate the delay line would hold 131 rows before
       the first verdict and about 179 later, against 128.
     - High
     - The drain, the writer and ``in_ready`` stall while the delay line has
       no room for a row (section 6).
     - Sustained workload at full rate and at 48 bits a cycle, with an
       assertion against a write to a full delay line and the peak
       occupancy printed.
     - Passed: ``workload`` and ``flow``; the delay line peaks at 128 of 128 rows and never overflows.
   * - DR-7
     - A 16.72 x 84 um delay-line macro does not fit upright in the 71 um
       south band, and turned it puts its M4 supply stripes parallel to the
       M5 straps.
     - High
     - The pair stands upright between the bank clusters at the north edge,
       with the engine below it (section 9.2).
     - Floorplan script, early sign-off on the placed database, and the
       floorplan check in CI.
     - Passed at global placement (run record R02): floorplan check and
       early sign-off; again on the final floorplan of run record R09, whose
       layout routes with no overflow and no router violation.
   * - DR-8
     - With a write-back delay of 9 and an odd gap between passes, row 0 of
       the next pass reads pair 0 in the cycle row 508 is written to it.
     - Low
     - The pass period is even, and the drain starts after the closing
       pass's last write-back (section 4.3).
     - Wrapper assertion against a read and a write in one cycle, active
       through every pass boundary and bank move of the workload run.
     - Passed: the assertion never fired in any testbench or unit run; it fired on a 515-cycle pass in a mutated copy.
   * - DR-9
     - 1,901 positions at five a cycle leave lanes for 1,901 to 1,904 in the
       last cycle. A locator root at 1,902 is counted, and the codeword is
       miscorrected without a flag.
     - Low
     - The lanes beyond 1,900 are masked in the last cycle (section 5.3).
     - Model test with a root at degree 1,902, and the ``chien_1902``
       testbench case.
     - Passed: model test, outer-core unit bench and testbench run ``chien_1902``.
   * - DR-10
     - A clean block after a failing one receives column inversions from the
       old snapshot, and its counters show corrections. The first block after
       reset sees an unwritten snapshot.
     - Low
     - The first pass of a block decodes no column, and the closing pass
       accumulates nothing (section 4.2).
     - Model test of a stale snapshot, the ``clean_after_fail`` testbench
       case with its counters, and the four-state run of the first block
       after reset.
     - Passed: model test, testbench run ``clean_after_fail``, and the
       four-state run, whose first block after reset meets an unwritten
       snapshot and leaves no unknown value on any port. The four-state run
       of the ``clean_after_fail`` case passed as well.
   * - DR-11
     - About 60 cells an accumulator: ``C = 192`` saves about 3,800 of 77,000
       cells and spends most of the cycle margin, and no accepted ``C``
       reaches the 50,000-cell estimate.
     - Low
     - Synthesize at ``C = 256`` and ``C = 192``, take the nearest value that
       holds the block period, and size the outline from the synthesized
       area (section 9.1).
     - First synthesis at both values, with cell count and area in the run
       records.
     - Done (run record R01): 128,697 cells at 256 and 123,031 at 192; C = 192 chosen.
   * - DR-12
     - The engine's write valid, merged in synthesis with the row tag
       ``tag_valid[7]``, drives the write-data selects of both banks, 512
       in each. On the extracted wires of run record R09 its path to the far
       bank (``wd_in[154]`` of ``u_bank1_ram0``) crosses the die through a
       select tree and eight repeaters and misses setup by 10.4 ps at SS.
     - Medium
     - The engine registers its write valid, with the bank decode, and its
       write row once for each bank, and synthesis keeps the copies apart
       (section 4.1).
     - Synthesis of the design listing the copies as separate flops, the
       testbench, the unit benches and the four-state run, and the routed
       timing of the next full run.
     - Passed in synthesis and simulation: the copies stay separate flops
       (11 more in the engine, and without the keep attribute the row copies
       merge again), and the testbench, every unit bench and the four-state
       run pass with the block period unchanged. Routed timing not yet rerun.
   * - DR-13
     - The plan hangs the SRAM clock pins on their own chains and leaves the
       register tree to the tree builder. On the extracted wires of run
       record R09 the registers' clock arrivals spread over 227 ps: the bank
       channels' read-data registers came up to 170 ps after the median
       flop, and the SRAMs up to 270 ps before the registers that capture
       their read data, which then missed hold by 41 ps at SS.
     - High
     - Long tree branches are split, the leaves are balanced on the tree
       stage's estimate and again on the first global route, and each SRAM
       clock pin is placed 60 ps ahead of the register target inside a
       window derived from both hold checks (section 8).
     - The clock report on the extracted wires of the next full run, with
       each SRAM's offset against its own registers, and sign-off's hold
       and clock checks.
     - Partly met (run record R10): extracted skew 105.3 ps against 226.6
       ps in R09, every SRAM inside its window against its own registers,
       hold -32.7 ps at FF against -56.2 ps; skew and hold not yet within
       their targets.

Clock plan of release 1.2
=========================

The changed clock plan of release 1.2 (specification, clock tree and SRAM
clock window) was reviewed in the same way before the release run, from the
requirements and the changed plan alone, with cell figures from the kit's
Liberty files and wire figures from hand RC estimates. The plan reviewed
still fed the clock gates from the register tree by buffers of their own,
as trial T1 of run record R20 did. Table 2 lists the findings.

.. list-table:: Table 2. Review findings on the clock plan of release 1.2
   :header-rows: 1
   :widths: 7 27 8 24 22 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-14
     - A BUFx8 tap buffer driving 250 um of M5 to a clock gate gives the
       gate's clock pin 280 to 290 ps of slew at TT and 300 to 320 ps at SS,
       against the cells' 320 ps limit, and raises the gate's enable setup
       from 52 to 93 ps at SS. The plan bounded no tap length.
     - High
     - Gate taps are not adopted. The gates stay on the tree builder's own
       tree (specification, clock tree).
     - Trial T1 of run record R20, and sign-off's clock pin slew check on
       the release run.
     - Taps withdrawn after R20 T1 (16,590 hold buffers). Clock pin slew: R21 60.75 ps on one leaf pin (not a tap), R22 58.59 ps after the repair stage's swap.
   * - DR-15
     - The tap delay formula (45 ps, 0.3 ps per um, 0.0005 ps per um
       squared) has no corner and a quadratic term three to four times
       below the distributed RC of the wire, so long taps land 20 to 40 ps
       late at SS.
     - Medium
     - Withdrawn with the taps (DR-14).
     - Run record R19 measured the same error on the estimate (gates 30
       to 80 ps late).
     - Closed by DR-14.
   * - DR-16
     - One BUFx2 (RVT) for each 20 ps holds at TT only. It gives 30.5 ps at
       SS and 14.1 ps at FF, while LVT tree stages scale by 1.7 between the
       corners, so a leaf with two delay buffers and one without drift apart
       by up to 21 ps at SS and 12 ps the other way at FF. The flops above
       the 90th percentile target are not bounded.
     - Medium
     - No change to the cell. The chains are counted at SS, the corner the
       balance is judged at, and the spread above the target is bounded by
       the skew limit of 100 ps at SS. Skew is checked at both corners.
     - The clock report on the release run's extracted wires (SS and FF,
       late and early) and sign-off's skew check.
     - Skew on R22's flow extraction 64.7 ps at SS late and 55.3 ps at FF late; sign-off clocks passes at SS, TT and FF.
   * - DR-17
     - Gates tapped from the trunk share only the root with the
       free-running flops: on a short path from a free-running to a gated
       flop about 420 ps at FF is not common, 21 ps of hold at 5% derates,
       against 3 ps for a gate below the tree.
     - High
     - Gate taps are not adopted (DR-14).
     - Trial T1 of run record R20: 2,872 functional endpoints below zero on
       the first route against 251 with the gates on the builder's tree,
       and 16,590 hold buffers against 8,032 (6,108 by the log).
     - Confirmed by R20, closed by DR-14.
   * - DR-18
     - One 15 ps hold margin at the global route, measured on R17's tree,
       leaves 0.2 ps over the largest error on scan hops, and nothing
       repairs hold after detailed routing. A tap wire 10% longer after
       detailed routing moves an endpoint by 24 ps.
     - High
     - The margin stays, since the repair takes one margin and the taps are
       withdrawn. The repair stage on the routed database keeps to
       threshold-voltage swaps, as the release asks. The error is measured
       again on the release run.
     - Sign-off's hold checks on the release run in both modes at SS, TT
       and FF.
     - Sign-off hold passes on R22 (+22.1 ps / +5.1 ps setup at SS / hold at FF). Measured again on the release tree, the routed estimate is up to 25.5 ps (functional) and 39.2 ps (scan) optimistic among endpoints within 30 ps of sign-off, more than the margin: open (README).
   * - DR-19
     - The window's upper bound from its own terms is 34.2 - 50 - 8 =
       -23.8 ps, not -20 ps. The SRAM is aimed at the 90th percentile less
       60 ps while the window is judged against the SRAM's own registers,
       and the SRAM models hold one typical corner.
     - Medium
     - Upper bound -24 ps (specification, Table 7, and the clock report).
       The window stays against each SRAM's own launch and capture
       registers, and every SRAM input's hold is checked at FF per register
       by sign-off. That the SRAM models hold one typical corner, derated by
       10% at sign-off, is stated in the specification (memories).
     - The clock report on the release run, and sign-off's hold checks at
       FF.
     - All ten SRAMs inside -170 to -24 ps on R22 (-41.5 to -97.5 ps against read-data registers, -48.5 to -96.4 ps against launch registers), and sign-off hold passes at FF.
   * - DR-20
     - The output budget at SS with 420 ps of insertion leaves 52 to 69 ps
       for wire and pin load, and the plan does not place the port
       registers.
     - Low
     - No change. The constraints set the port budgets from the built
       tree's mean register arrival, so they follow the insertion.
     - Sign-off's port budget and port skew checks on the release run.
     - Sign-off port budget and port skew checks pass on R22 (port registers within 20.5 ps of the mean at SS).
   * - DR-21
     - In shift, hops between free-running and gated leaves see the tap
       wires' skew, and hops between the two clocks' trees see their whole
       insertion difference.
     - Low
     - Taps withdrawn (DR-14). No chain mixes the two clocks (specification,
       scan), so no hop crosses the trees.
     - Sign-off's shift-mode hold checks and the scan shift simulation of
       the release run.
     - Sign-off shift-mode hold passes on R22, and the scan shift simulation passes through all 16 chains.
   * - DR-22
     - The forcing of the gates open in reset is not stated in the changed
       sections, and a reset-exit path to the gates' enables would be timed
       against an earlier gate clock.
     - Note
     - None needed. The gates are forced open through their enable while
       their domain is in reset (specification, clocks, resets and modes), and with the taps
       withdrawn the gates' clock is as in release 1.1.
     - The testbench and the four-state simulation of the release run.
     - The testbench and the four-state run pass on R22.
   * - DR-23
     - Figures without basis: 30 ps a tree level against 50 to 54 ps in
       the Liberty at 25 to 80 fF, the 65 ps port delay, the 20 ps allowed
       for extraction.
     - Low
     - The specification now cites R17's extracted clock path for each
       figure: 24 to 34 ps a tree level, 26 to 42 ps a BUFx2, 64.6 ps and
       161 ps of slew on the port net.
     - Reading of the specification.
     - Fixed in the specification.
