=============================
R03 Placement after RTL fixes
=============================

Purpose
=======

R02 failed setup by 168.5 ps on control registers whose decode reached
wide register banks. The RTL was changed (commit d535935) and the flow
rerun from synthesis with the same scripts and settings, six threads.

Changes
=======

* Front end: the list write and the syndrome fold are registered a cycle
  later, with a bypass at the hand-over so the beat timing is unchanged.
  The delay line keeps its full flag in a flop.
* Solver: each of the 24 lanes has its own one-hot operand select, kept
  through synthesis, in place of one ``erasing`` register with 529 loads.
* Output stage: the two end-of-word compares are registered, so ``x_end``
  no longer selects the 64-bit word register.

The unit benches, the top-level bench (5,169 cycles a block), coverage and
mutants passed on the changed RTL before the run.

Tool lines
==========

::

   cells 124618, SLVT 9277 (7.4% of cells, limit 32%)
   core 341.28 x 263.52 um (aspect 1.295), die 345.60 x 267.84 um, utilization 47.8%
   [INFO GPL-1005] Routability final weighted congestion: 0.9049
   [INFO RSZ-0038] Inserted 6103 buffers in 1765 nets.
   timing func: setup WNS -77.4 ps, TNS -2735.7 ps at slow; hold WNS -6.2 ps at fast
   timing shift: setup WNS 5244.9 ps, TNS 0.0 ps at slow; hold WNS -5.9 ps at fast
   cells 131536, SLVT 9896 (7.5% of cells, limit 32%)

The worst path now starts at a port::

                        445.00  445.00 ^ input external delay
     1    9.81   81.14   40.64  485.64 ^ in_start (in)
     1   14.80   24.91   47.64  533.28 ^ wire6095/Y (BUFx12f_ASAP7_75t_R)
     1   14.83   23.48   58.72  592.00 ^ wire6094/Y (BUFx12f_ASAP7_75t_R)
     ...  eight levels of framing and LFSR step logic ...
                 13.13    0.02 1115.10 ^ u_ingress.lfsr[31]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R)
                                -77.38   slack (VIOLATED)

Failing endpoints by group, from a separate STA session on ``3_place.odb``:

.. list-table:: Table 1. Failing endpoints by path group
   :header-rows: 1

   * - From
     - To
     - Endpoints
   * - ``in_start`` (port)
     - ``u_ingress.lfsr``
     - 32
   * - ``u_key_equation_solver.phase``
     - ``theta``, lane selects, ``delta``, ``discrepancy``
     - 46
   * - ``u_reset_sync.sync_stage2``
     - delay-line control
     - 3
   * - ``u_output_stage.remaining``, ``queue_count``
     - ``x_data``, ``x_end``
     - 2

Figures before and after
========================

.. list-table:: Table 2. R02 against R03
   :header-rows: 1

   * - Figure
     - R02
     - R03
   * - func setup WNS (ps)
     - -168.5
     - -77.4
   * - func setup TNS (ns)
     - -42.3
     - -2.7
   * - Placed cells
     - 130,133
     - 131,536
   * - SLVT share
     - 7.4%
     - 7.5%

Diagnosis and next fix
======================

The three fixed groups are gone. What is left is the input framing path,
whose 445 ps input budget leaves about 600 ps for the wire from the
south-edge pin to the ingress and the LFSR step decision, and the
solver's ``phase`` register, which still fans out to the initial-value
selects of every lane. The next RTL change registers the stream inputs
ahead of the framing and injector logic (a skid register, with
``in_ready`` still from a flop) and gives each lane its own copy of the
step phase. The target of -55 ps at placement is not met by this run.

The flow's own shift report stopped on a Tcl error in its exemption code
for endpoints behind clock gates. After the fix it lists 302 such
endpoints as notes, because OpenSTA passes no edge through a clock gate
whose test enable is held at 1; ``signoff run --early`` times them and
found no unconstrained endpoint in shift.

Not checked
===========

Global routing, clock tree and hold repair were not run.
