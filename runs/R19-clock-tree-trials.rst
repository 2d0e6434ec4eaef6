==================================================================
R19 Clock tree trials at the tree stage
==================================================================

Purpose
=======

R17's tree met its skew by delay chains. The tree builder drove the 43
clock gates of ``clk`` from a tree of their own, whose leaf wires averaged
302 um (``CTS-0101 Average sink wire length 301.94 um``), so the gated
registers came out latest, and it then delayed the free-running registers by
four of its 39 root delay buffers (about 100 ps at SS) to meet them. The leaf
balance then raised every leaf to the 98th percentile of the arrivals with
4,160 BUFx2 delay buffers. The mean insertion at the registers reached
577.4 ps on the tree stage's estimate and 520.2 ps at SS on extracted wires.

Each trial below ran the tree stage's clock steps on R17's placed database
(``3_place.odb``, the same for every trial, since the RTL, floorplan and
placement are unchanged), from the tree builder's result saved once, with
the placement estimate and the clock wire layers of the flow. Figures are
the latest rising arrivals at the 25,877 register clock pins of ``clk`` at
SS, as ``report_clock_arrivals`` prints them. The builder's own result is
reproduced exactly at four and at six threads (min 453.7, mean 500.9, max
581.5 ps).

Trials
======

.. list-table:: Table 1. Tree trials on R17's placement (estimate, SS, ps)
   :header-rows: 1

   * - Trial
     - Change
     - Min
     - Mean
     - Max
     - Spread
     - Delay buffers
     - Outcome
   * - R17
     - builder's tree, balance to the 98th percentile
     - 560.6
     - 577.4
     - 612.2
     - 51.6
     - 4,160 + 42
     - reference
   * - 1
     - root buffers at the pins, root delay buffers removed, each gate fed
       by a BUFx8 beside it from a register-tree net
     - 414.4
     - 480.8
     - 675.2
     - 260.8
     - 281 + 3
     - the gates' input wires (up to 221 um) hung on the trunk slowed the
       free-running registers to a mean of 536.5 ps
   * - 2
     - tap buffer at the tap net's pin nearest the gate, SRAMs tapped alike
     - 374.6
     - 400.2
     - 466.0
     - 91.4
     - 239 + 3
     - SRAMs 48 to 157 ps late, outside their window
   * - 3
     - a second tapping round for sinks found late
     - 329.3
     - 439.7
     - 517.9
     - 188.6
     - stopped
     - re-taps on the top trunk nets slowed the register tree, script error
   * - 5
     - BUFx12f tap buffers, SRAMs tapped above their read-data registers
       as in R17, late leaves re-tapped
     - 380.2
     - 426.9
     - 530.0
     - 149.8
     - 126 + 3
     - 43 tap inputs of 2.26 fF each slowed the trunk
   * - 6
     - BUFx8 tap buffers (0.82 fF)
     - 368.3
     - 404.9
     - 489.8
     - 121.4
     - 279 + 3
     - the gates land within 444 ps, but re-tapping late leaves made them
       later
   * - 7
     - no late-leaf taps, balance to the 90th percentile
     - 437.8
     - 465.3
     - 530.7
     - 92.9
     - 1,164 + 3
     - 15 leaves 60 ps late (below)
   * - 10
     - leaf arrivals counted in full, see below
     - 402.1
     - 464.5
     - 498.9
     - 96.7
     - 1,149 + 3
     - one register on a mixed driver left 60 ps early
   * - T1
     - a driver that feeds both registers and buffers delayed towards its
       registers only
     - 440.0
     - 464.5
     - 498.9
     - 58.9
     - 1,151 + 3
     - taken to the global route

Two faults of the balance
=========================

Trial 7 left 15 leaves at 504 to 531 ps. Each hung below
``clkbuf_5_2__f_clk_regs``, a level-5 buffer that drives leaf buffers and
one register directly. The balance counted it as a leaf driver of an early
register and put two delay buffers at its input, which delayed every leaf
below it, and then delayed those leaves again::

   LATE clkbuf_leaf_126_clk_regs n 20 mean 530.5 at (40,140) chain clkdelay_276(BUFx2_A 496)
        < clkbuf_5_2__f_clk_regs(BUFx16f 458) < clkdelay_244(BUFx2_A 427) < clkdelay_245(BUFx2_A 395)

While that was being cured, the leaf arrivals were found to be kept under
one repeated key of a flat list (``dict lappend`` after ``dict set``), so
each driver's mean was the arrival of its last register only. R17's balance
had worked from that, and its spread of 51.6 ps on the estimate rested on one
register a leaf. Both are fixed in ``util.tcl``: every register of a driver
is counted, and a chain for a driver that also feeds other clock buffers
stands in front of its registers only.

What was left alone
===================

- The builder's tree under the gates and the macro-style tree above them
  are not rebuilt. The gates of the register file and register port lie 180
  to 260 um from any register-tree net that arrives early enough, so their
  tap buffers drive long wires. Their slew at TT is judged at sign-off.
- Trial 4 stopped on a fault of the trial script, and trials 8 and 9 were
  steps in finding the two faults above. They decided nothing beyond them.
- The mean insertion of T1 on the estimate is 464.5 ps. R17's extracted
  mean was 0.90 of its estimate, which puts T1 at about 418 ps against the
  target of 420 ps, so this target is expected to be close.
