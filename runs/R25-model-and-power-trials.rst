==================================================================
R25 Model and power trials on release 1.2's routed database
==================================================================

Purpose
=======

Release 1.2 (run R23) missed two targets of its plan that had had one
attempt each: models within 3 ps of the block with ``BUFx12f_ASAP7_75t_R``
on every pin (3.1 ps at func slow), and power at TT of at most 117.0 mW
with the clock network at most 9.0 mW (118.0 and 9.40 mW). R25 holds the
next attempts, each on R24's build (run record R24, which repeats R23):

- M2, models: every arc related to a clock pin as a table over the
  transition at that pin, the block timed behind five drivers of the clock
  pins. Views stage only (``flow/scripts/6_model.tcl``,
  ``flow/scripts/write_model.py``); the layout is R24's.
- P2, power: power recovery in the repair stage, data cells with setup
  slack to spare swapped to a slower threshold voltage. Repair stage and
  final stage on R24's detailed route, then ``signoff run --only
  power,slack,clocks,corners``.
- P3, clock power: the clock network's LVT buffers swapped to RVT, timed
  and powered in one session on R24's final database with its extraction;
  no database written.

The trials ran between 23:50 and 01:10, at two to four threads each, beside
R24's views and checks.

M2: models indexed by the clock pin's transition
================================================

Why. The root buffer beside each clock pin (release 1.2) follows the
transition that the chip's driver gives it. Behind ``BUFx12f_ASAP7_75t_R``
the clock pin's transition is sharper than behind the specification's
``BUFx2_ASAP7_75t_R``, the root buffer is faster, and the scalar arcs of
release 1.2 missed that: output hold at ``reg_ack`` was 3.1 ps optimistic at
func slow.

What. The block step times the reference registers, the inputs' required
times and the outputs at each load once for each of ``BUFx2`` (the
specification's), ``BUFx3``, ``BUFx5``, ``BUFx10`` and ``BUFx24``
(``_ASAP7_75t_R``) on the clock pins, the other inputs behind the
specification's driver. The chip of one instance gives the arrival and
transition at the clock pin behind each of them. The clock-to-output arcs
become tables over the clock pin's transition and the load, the setup and
hold constraints and clock tree paths tables over the clock pin's
transition. The four probe cells are not among the five, so the probe
measures the interpolation. The transitions at ``clk`` behind the five
drivers are 12.2 to 19.2 ps at func slow (early).

A first form also indexed the constraints by the input pin's own
transition, the inputs timed behind each driver in turn. It failed: behind
``BUFx3`` and ``BUFx10`` the transition at ``in_data[25]`` differed by
0.0007 ps (10.7845 and 10.7852 ps) while its setup time differed by
0.09 ps, and the interpolation through those points gave constraints up to
13.4 ps optimistic and 387.6 ps pessimistic with ``BUFx12f``. What a driver
changes on the long data pin nets is mostly its delay into their
resistance, not the transition, so the input's driver is not an index.

Results, the view check (specification's driver) and the probe
(``tests/cases/views/probe_driver.sh``, the model's slack less the
block's; above zero is optimism):

.. list-table:: Table 1. M2 against release 1.2
   :header-rows: 1

   * - Check
     - Release 1.2 (R22, R23)
     - M2 on R24
   * - ``check-views``, model step, all four views, worst difference
     - within 0.001 ps
     - within 0.002 ps; 960 arcs (964 in shift), 0 faults each
   * - ``BUFx12f``, func slow, most optimistic arc
     - +3.1 ps (output hold, ``reg_ack``)
     - -0.139 ps (input hold, ``reg_req``): no arc optimistic
   * - ``BUFx12f``, func slow, most pessimistic arc
     - -4.3 ps (output setup, ``reg_ack``)
     - -2.634 ps (input setup, ``in_data[46]``)
   * - ``BUFx12f``, func fast, most optimistic arc
     - +1.2 ps
     - +0.796 ps (input hold, ``in_data[47]``)
   * - ``BUFx4f``, func slow / fast, most optimistic arc
     - +2.0 ps / not probed
     - +1.133 ps (input hold, ``in_data[47]``) / +0.410 ps
   * - ``BUFx6f``, func slow, most optimistic arc
     - +2.7 ps
     - +0.903 ps (input hold, ``reg_req``)
   * - ``BUFx8``, func slow, most optimistic arc
     - +2.8 ps
     - +1.102 ps (input setup, ``reg_addr[0]``)
   * - ``BUFx12f``, shift slow, most optimistic arc
     - not probed
     - +1.290 ps (input hold, ``scan_enable``)

The output arcs are now within 0.3 ps with ``BUFx12f`` (output hold -0.224
to -0.309 ps at func slow); what is left sits on the inputs, whose own
driver the model does not index. The block step takes longer: the first
form, nine timings of the inputs, took 1,301 s at func slow on two threads,
against 160 s for R24's one timing in its 14-thread make; R26 gives the
second form's time. The trial's block tables were measured by the first
form and cut to the rows of the second (every row behind the
specification's input driver, which both forms measure alike); the release
run R26 measures them with the second form directly.

P2: power recovery by threshold voltage
=======================================

Why. At TT the kit's SLVT cells take 1.3 to 2.0 times the internal energy
of their RVT flavours and LVT cells 1.08 to 1.33 times (Liberty, a mid-table
entry: ``NAND2x1`` 1.14 and 1.62, ``INVx1`` 1.25 and 2.01, ``XOR2x1`` 1.11
and 1.45, ``AO22x1`` 1.10 and 1.38, ``DFFHQNx1`` 1.08 and 1.30), and 4 to
9% more input capacitance. Release 1.2 holds 10,816 SLVT cells (7.5%),
made faster by the repairs at some stage.

What. A section of ``5_eco.tcl``: each pass swaps every data cell whose
worst setup slack at SS (the stage's extraction) is at least 40 ps to its
next slower flavour, then puts back the swaps on each path inside the 10 ps
setup margin or missing hold, and the drivers of pins over the slew limit.
Three passes, then put-back rounds until no failing path holds a swapped
cell. Clock network cells are not touched. The trial used the form before
the put-back rounds; its third pass ended inside the margin anyway.

The stage's lines::

   power pass 1: 16992 cells above 40 ps swapped slower, 305 put back for setup, 0 for hold, 2 for slew; setup WNS 3.0 ps, hold WNS 5.1 ps
   power pass 2: 10392 cells above 40 ps swapped slower, 719 put back for setup, 0 for hold, 14 for slew; setup WNS -29.8 ps, hold WNS 5.1 ps
   power pass 3: 17 cells above 40 ps swapped slower, 53 put back for setup, 0 for hold, 0 for slew; setup WNS 10.0 ps, hold WNS 5.1 ps
   power recovery: 15899 cells swapped slower
   cells 144555, SLVT 1093 (0.8% of cells, limit 32%)

Of the 15,899: 9,693 SLVT to RVT and 6,176 LVT to RVT over two passes, 30
SLVT to LVT. Sign-off on the trial's final database (``--only
power,slack,clocks,corners``, all four pass)::

   figures: power_mw=117.51 period_ns=1.111 setup_slack_ns=0.001604 hold_slack_ns=0.005079

.. list-table:: Table 2. P2 against release 1.2 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Release 1.2 (R23)
     - P2
   * - Power at TT, workload run
     - 118.0 mW
     - 117.51 mW
   * - Clock network
     - 9.40 mW
     - 9.40 mW (9.397)
   * - Setup at func SS
     - +22.1 ps
     - +1.6 ps
   * - Hold at FF
     - +5.1 ps
     - +5.1 ps
   * - SLVT share
     - 7.5%
     - 0.8%

P2 saves 0.5 mW of the 1.0 mW that the target needs, leaves the clock
network as it is, and spends 20.5 ps of sign-off setup margin. It misses
the target and is left out of the release (``eco_power_recovery 0`` in
``flow/scripts/settings.tcl``). A lower candidate margin would save little
more: after it, only 1,093 SLVT cells are left, all barred by the put-backs,
and the LVT to RVT step is worth about a tenth of a cell's internal energy.

P3: clock buffers to RVT
========================

Why. The clock network's 1,809 buffers of the tree are LVT (361 BUFx16f,
1,211 BUFx8, 237 BUFx12f); RVT takes 5 to 11% less internal energy and 3 to
4% less input capacitance (BUFx4 0.394 against 0.350, BUFx8 0.773 against
0.694, BUFx12f 1.034 against 0.983, BUFx16f 1.443 against 1.361, the same
Liberty entry). The clock target needs 4.3% of the network's 9.40 mW.

What. One OpenROAD session on R24's ``6_final.odb`` with its extraction at
SS, TT and FF and the func SDC: ``report_power -corner typ`` with the
timer's default activity, the clock arrivals at SS and the worst slacks,
before and after the LVT clock buffers are swapped to RVT, first all but
those driving register clock pins (inner), then all. The timer's default
activity gives a clock group of 18.4 mW, not sign-off's 9.40 mW from the
workload run, so only its changes are read.

.. list-table:: Table 3. P3 on R24's final database (OpenSTA, default activity)
   :header-rows: 1

   * - Variant
     - Clock group at TT
     - Mean ``clk`` insertion at SS, spread
     - Setup SS / hold FF
   * - As built
     - 18.4 mW
     - 476.5 ps, 64.7 ps
     - +22.1 / +5.0 ps
   * - Inner buffers RVT
     - 18.2 mW (-1.1%)
     - 567.3 ps, 114.2 ps
     - -17.6 / -13.3 ps
   * - All buffers RVT
     - 17.8 mW (-3.3%)
     - 576.3 ps, 108.4 ps
     - -20.4 / -14.8 ps

Both variants save less than the 4.3% needed, add 90 to 100 ps of
insertion, break the 100 ps skew limit and miss setup and hold; P3 was not
taken further. The session's own reading of the worst clock pin slew at TT
did not change between the variants, which it should have, so that reading
is left out.

Conclusion
==========

- Models: M2 meets the target, 3 ps at both corners with ``BUFx12f`` (no
  arc optimistic at func slow, 0.8 ps at func fast), and goes into the
  release (run R26).
- Power: the third and second attempts miss. The best figure, 117.5 mW
  (P2), costs 20.5 ps of setup; the clock network stays at 9.40 mW. The
  target stays on the pending list with release 1.2's figures.

What was not checked
====================

- P2's database was judged by the four sign-off groups above only, not by a
  whole sign-off run.
- P3 was judged by the flow's timer alone, not by sign-off's power check.
- The probe was run at shift slow with ``BUFx12f`` only; shift fast was not
  probed.
