======================================
R01 First synthesis at C = 256 and 192
======================================

Purpose
=======

The plan estimated 77,000 cells at ``COLUMN_ACCUMULATORS = 256`` against a
requirement estimate of 50,000, and asked for a count at both accepted
extremes before the outline is sized. Both runs used the same RTL and
``flow/config.mk`` (ORFS synthesis, WC libraries, RVT first with LVT and
SLVT, empty adder map, ``SYNTH_ARGS = -noabc``), eight threads for the
first and four for the second.

Results
=======

Table 1 gives the counts from ``synth_stat.txt`` of each run, macros
included in the area and excluded from the cell count.

.. list-table:: Table 1. Synthesis at both accumulator counts
   :header-rows: 1

   * - C
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Macro area (um2)
     - SLVT cells
     - Block period in the workload run
   * - 256
     - 128,697
     - not read
     - 18,060
     - 25,153
     - not read
     - 4,645 cycles
   * - 192
     - 123,031
     - 25,535
     - 17,279
     - 25,153
     - 9,234 (7.5%)
     - 5,169 cycles

Lines from the C = 192 report::

   123041 4.24E+04 cells
    25535 7.45E+03   DFFHQNx1_ASAP7_75t_R
       44   11.547   ICGx1_ASAP7_75t_R
        8  2.2E+04   fakeram7_256x256
        2 2.75E+03   fakeram_256x128
   Chip area for module '\willet_fec': 42432.117740

Diagnosis
=========

Both counts are far above the plan. The flip-flops alone are a fifth of the
cells: the engine's five row stages (2,560 flops), the accumulators and
snapshots, the front end's row, erasure and syndrome registers (3,800) and
the solver's and Chien's coefficient registers. The RTL is pipelined for
1.111 ns with one register stage every twelve logic levels or so, so much
of the excess is the cost of the clock rather than spare logic. The key
equation solver (16,800 generic cells against 12,000) carries two general
multipliers in each of its 24 lanes.

Decision
========

C moves 5,666 cells between the two values. The sustained workload run
holds the block period at both (4,645 and 5,169 cycles against 5,440), so
C is set to 192, the value nearest the estimate, with a margin of 271
cycles (5%). The planned size is corrected to the synthesized count of
123,000 cells, under the locked ceiling of 100,000 cells times 1.5 for the
synthesized netlist. The outline is sized from the C = 192 area.
