=================================
R07 Registered word-load decision
=================================

Purpose
=======

R06 missed the placed target by 7.7 ps on the output stage's word-load
path. The decision is now a register, computed from the next values of the
state it reads, with four kept copies that each steer 16 bits of
``x_data`` (commit b09175e). This run is the clean-clone CI run of that
commit, eight threads, on the corrected stack.

Before the run, the output-stage unit bench gave the same cycle counts as
before the change, and the top-level bench passed with block_cycles 5,169.
In the CI run the bench, the mutants (2 of 2 items), the four-state run
and the early sign-off passed.

Tool lines
==========

::

   [INFO GPL-1005] Routability final weighted congestion: 1.0211
   timing func: setup WNS -114.1 ps, TNS -960.4 ps at slow; hold WNS -5.9 ps at fast
   timing shift: setup WNS 5249.6 ps, TNS 0.0 ps at slow; hold WNS 10.4 ps at fast
   cells 132532, SLVT 9771 (7.4% of cells, limit 32%)

Every failing endpoint now starts at the core reset synchronizer, from a
separate STA session on ``3_place.odb``:

.. list-table:: Table 1. Failing endpoints by path group
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_reset_sync.sync_stage2``
     - ``u_chien_forney.u_divider.valid``
     - 1
     - -114.1
   * - ``u_reset_sync.sync_stage2``
     - ``u_iteration_engine.u_flip_counter.count``
     - 7
     - -101.1
   * - ``u_reset_sync.sync_stage2``
     - output stage (``reserved``, ``boundary``, ``out_count``, ``verdicts``)
     - 11
     - -26.0
   * - ``u_reset_sync.sync_stage2``
     - ``u_key_equation_solver.g_lane``
     - 19
     - -25.7
   * - ``u_reset_sync.sync_stage2``
     - two drain clock gates
     - 2
     - -6.3

Result
======

The output stage's path into ``x_data`` no longer fails. The synchronized
core reset reaches every unit from one flop in one cycle, and with the new
placement its far ends miss by up to 114 ps. R04 had shown the same group
at -4.2 ps, so it depends on where the placer puts the synchronizer. The
next change registers the reset once more inside each large unit, as the
delay line already does, so that no reset path crosses the die in one
cycle. The placed target is not met by this run.
