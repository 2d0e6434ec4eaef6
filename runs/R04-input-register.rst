==================================
R04 Placement after the last fixes
==================================

Purpose
=======

R03 missed the placed setup target (-55 ps) by 22 ps on the ``in_start``
port path into the injector LFSR and on the solver's step phase. The RTL
was changed (commit a89070c) and the flow rerun from synthesis with the same
scripts and settings, six threads.

Changes
=======

* Ingress: each accepted word waits in an input register with the injector
  settings of its cycle, so no stream input reaches the framing or the LFSR
  step through logic. ``in_ready`` remains a flop.
* Solver: every lane registers its own copy of the step phase and step end.
* Delay line: the core reset is registered once more beside the line.
* Output stage: the remaining-count and length compares are registers.

The unit benches and the top-level bench passed on the changed RTL
(block_cycles 5,169, unchanged).

Tool lines
==========

::

   cells 124008, SLVT 12336 (9.9% of cells, limit 32%)
   core 341.28 x 263.52 um (aspect 1.295), die 345.60 x 267.84 um, utilization 47.9%
   [INFO GPL-1005] Routability final weighted congestion: 0.9127
   [INFO RSZ-0038] Inserted 5959 buffers in 1847 nets.
   timing func: setup WNS -38.6 ps, TNS -332.5 ps at slow; hold WNS -5.7 ps at fast
   timing shift: setup WNS 5245.4 ps, TNS 0.0 ps at slow; hold WNS 11.0 ps at fast
   cells 130789, SLVT 12767 (9.8% of cells, limit 32%)

Failing endpoints by group, from a separate STA session on ``3_place.odb``:

.. list-table:: Table 1. Failing endpoints by path group
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_output_stage.remaining_open``
     - ``u_output_stage.x_data``
     - 18
     - -38.6
   * - ``u_reset_sync.sync_stage2``
     - ``u_iteration_engine.u_flip_counter.count``
     - 3
     - -4.2

The worst path spends 160 ps in four wire buffers between the load select
and the far bits of ``x_data``, which sit by the south-edge output pins.

Figures before and after
========================

.. list-table:: Table 2. R03 against R04
   :header-rows: 1

   * - Figure
     - R03
     - R04
   * - func setup WNS (ps)
     - -77.4
     - -38.6
   * - func setup TNS (ns)
     - -2.7
     - -0.33
   * - Failing endpoints
     - 83
     - 21
   * - Placed cells
     - 131,536
     - 130,789
   * - SLVT share
     - 7.5%
     - 9.8%

Result
======

Placed setup is within the -55 ps target in both modes, so the netlist goes
on to the clock tree. The output-stage select is left to the repair after
the tree. Hold at placement is with ideal clocks and is not meaningful.
