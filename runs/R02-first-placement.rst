==========================
R02 First global placement
==========================

Purpose
=======

The first run of the whole flow through global placement on the full design
at ``C = 192``: floorplan at 48%, macros and pins as planned, the power grid,
taps, scan swap, non-timing-driven global placement, design repair, chain
stitching by location and detailed placement, then timing in both modes at
the slow corner with estimated parasitics and 5% derates. Commit 64b7325,
eight threads.

Tool lines
==========

From the stage logs::

   core 341.28 x 261.36 um (aspect 1.306), die 345.60 x 265.68 um, utilization 48.0%
   grid share of M6: 650 of 4084 tracks, 15.9% (limit 20%)
   grid share of M7: 187 of 5333 tracks, 3.5% (limit 30%)
   swapped 25535 flops for scan flops
   [INFO GPL-1005] Routability final weighted congestion: 0.8968
   [INFO RSZ-0038] Inserted 6323 buffers in 1893 nets.
   timing func: setup WNS -168.5 ps, TNS -42337.5 ps at slow; hold WNS -6.0 ps at fast
   timing shift: setup WNS 5246.9 ps, TNS 0.0 ps at slow; hold WNS -6.0 ps at fast
   cells 130133, SLVT 9576 (7.4% of cells, limit 32%)

The worst path, ``x_end`` to ``x_data`` in the output stage::

     4    4.11   77.34  103.05  103.05 ^ u_output_stage.x_end[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     ...  nine levels of compare and select logic ...
    10   41.00  219.15  107.08  820.14 ^ _127170_/Y (BUFx2_ASAP7_75t_SL)
     1    3.81   68.72  187.68 1007.82 ^ _200402_/Y (AND3x1_ASAP7_75t_R)
     1    8.28   32.36   39.84 1047.66 ^ wire34/Y (BUFx4f_ASAP7_75t_L)
     ...  three more wire buffers ...
                               -168.48   slack (VIOLATED)

Failing endpoints grouped by start and end register (a separate STA session
on ``3_place.odb`` with the same constraints):

.. list-table:: Table 1. Failing endpoints by path group
   :header-rows: 1

   * - From
     - To
     - Endpoints
   * - ``u_rs_front_end.queue``
     - ``u_rs_front_end.list``
     - 352
   * - ``u_key_equation_solver.erasing``
     - ``theta``, ``delta``, ``discrepancy``
     - 117
   * - ``u_output_stage.x_end``
     - ``u_output_stage.x_data``
     - 54
   * - ``in_valid`` (port)
     - ``u_ingress.lfsr``
     - 32
   * - ``u_rs_front_end.queue``, ``written``
     - ``syndrome_acc``, ``written``
     - 32
   * - ``u_delay_line.occupancy``
     - ``u_rs_front_end.chunk_data``, ``chunk_erase``
     - 14

Diagnosis
=========

Every failing group starts at a control register whose decode reaches a wide
register bank: the front end's list-write selects, the solver's erasure-step
select that fans out to all 93 cells of both arrays, and the output stage's
word-complete decision that selects the 64-bit word register. The wire
buffers on the worst path show the second half of the problem: the output
stage's word register lies between the delay line at the north edge and the
output pins at the south, about 100 um from its control. The port path from
``in_valid`` into the LFSR step fails by 6 ps because the step is decided
from the pin in the same cycle.

Timing-driven global placement stalled in the resizer for over fifteen
minutes on this design (every resized flop re-estimated the clock and
``scan_enable`` nets) and was switched off; ``place_timing_driven`` in
``flow/scripts/settings.tcl`` turns it back on.

Fix that followed
=================

The long paths are fixed in the RTL, not in the flow: registered and
duplicated control in the front end and the solver, the output stage's
compares computed a cycle ahead, and a register on the stream input ahead of
the injector. The next run (R03) measures them.

Not checked
===========

Global routing was not run, so the overflow is the placer's own estimate.
Hold (-6 ps with ideal clocks) waits for the clock tree.
