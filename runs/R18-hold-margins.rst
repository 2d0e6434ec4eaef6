==================================================================
R18 Hold margins by endpoint kind, measured on R17
==================================================================

Purpose
=======

The flow repairs hold twice before detailed routing. The tree stage works
on the placement estimate with ``hold_margin`` of 10 ps, and in R17 it
inserted 4,053 buffers for 3,427 endpoints. The global-route stage works on
the routed estimate with ``grt_hold_margin`` of 20 ps, and in R17 it
inserted 11,113 and 220 buffers for 10,584 and 201 endpoints, although its
first route failed hold on 124 register endpoints only (worst -20.9 ps at
fast). The 20 ps came from one endpoint of an old run and is applied to
every endpoint alike. R18 measures, endpoint by endpoint, how optimistic each
estimate is against the flow's extraction and against sign-off, sorts the
endpoints by kind, and derives from that the margin each stage needs for
each kind. R18 changes no flow script and builds no new layout. All
figures are from R17's databases (commit 59d42af, whose flow scripts
this branch still has).

Method
======

``flow/scripts/hold_endpoints.tcl`` defines ``write_hold_endpoints``. It
asks ``find_timing_paths -path_delay min -endpoint_path_count 1`` at each
scene loaded and writes one row per endpoint with its startpoint, its kind
and its hold slack at each scene. The startpoint and kind are taken from
the path of the worst scene. The kind follows the endpoint first and then
the startpoint, in this order.

.. list-table:: Table 1. Endpoint kinds
   :header-rows: 1

   * - Kind
     - Rule
     - Endpoints in R17 (extraction)
   * - ``port_out``
     - endpoint is an output port
     - 117
   * - ``sram_in``
     - endpoint is a pin of a ``fakeram`` macro
     - 2,404
   * - ``gate``
     - endpoint is a pin of an ``ICG*`` cell (all are ``ENA``)
     - 45
   * - ``scan``
     - endpoint is the ``SI`` pin of an ``SDF*`` flop
     - 25,956
   * - ``port_in``
     - startpoint is an input port
     - 124
   * - ``sram_out``
     - startpoint is a pin of a ``fakeram`` macro
     - 37
   * - ``functional``
     - register to register, the rest
     - 25,750

Every dump found 54,433 endpoints, the 54,316 hold and 117 output hold
rows of sign-off's ``sta.tsv``. No endpoint was left without a kind.
``scan_enable`` has no input delay in ``flow.sdc`` or ``func.sdc``, so no
``SE`` pin is an endpoint and no path starts at it. The ``scan_in`` ports
start the first ``SI`` of each chain, and those endpoints count as
``scan``. The SRAMs' read data never own the worst path of a read-data
flop at fast, because its own enable feedback (``QN`` to ``D``) is
faster. The 37
``sram_out`` endpoints are those whose worst path is at slow, and their
slack is 69 ps or more. The paths from all 2,304 ``rd_out`` pins were
dumped apart, and none comes within 116 ps of failing under any of the
parasitics below.

Four dumps were taken, with the flow's own commands and 6 threads (R17
ran at 14).

#. Tree stage. R17's ``4_cts.tcl`` was run on a copy of R17's
   ``3_place.odb``, with the dump added just before ``repair_timing
   -hold``, and otherwise unchanged.
#. Global route. R17's ``5_grt.tcl`` was run on a copy of R17's
   ``4_cts.odb``, with the dump added in ``repair_hold`` of the first
   round, after the SPEF read-back and just before ``repair_timing``. The
   session was stopped after that repair.
#. Final netlist. R17's ``5_grt.odb`` was loaded with slow, typ and fast,
   and ``flow.sdc``. It was dumped on the placement estimate (with the tree
   stage's ``set_wire_rc -clock -layers {M5 M6}``), on the routed estimate,
   and on ``5_eco_before.spef`` read into each corner, as ``5_eco.tcl``
   reads it. The database keeps the global router's guides (1,468,673
   boxes), so ``estimate_parasitics -global_routing`` worked on it
   directly and ``read_guides`` was not needed. It gave R17's own last routed
   figures (setup +41.8 ps, hold +19.8 ps), and the extraction gave R17's
   ``5_eco_before`` figures (setup -8.7 ps, hold +5.0 ps).
#. Sign-off. The per-endpoint slacks of ``timing/func`` at SS, TT and FF
   were read from ``sta.tsv``. Its paths have no clock arrivals, so
   ``6_final.odb`` was also timed in OpenROAD at fast with ``func.sdc``
   and sign-off's ``FF.spef``. That session agrees with ``sta.tsv`` within
   0.1 ps at 54,162 endpoints and within 2.7 ps at all.

``scripts/hold_deltas.py`` joins the dumps by endpoint and prints the
tables below. Optimism is the estimate's slack less the reference's slack,
so a positive figure means the estimate was too hopeful.

Re-runs against R17
===================

Both re-runs reproduced R17's repair at 6 threads::

   hold endpoints: 54433 at scenes slow fast, written to build/cts/hold_cts.tsv
   hold dump: 7 s
   [INFO RSZ-0046] Found 3427 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4053 hold buffers.
   timing cts: setup WNS 32.9 ps, TNS 0.0 ps at slow; hold WNS 9.0 ps, TNS 0.0 ps at fast

   failing 5_grt_first hold: 124 endpoints on register, worst -20.9 ps
   hold endpoints: 54433 at scenes slow typ fast, written to build/grt/hold_grt.tsv
   hold dump: 24 s
   [INFO RSZ-0046] Found 10584 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11113 hold buffers.

The dumps count 3,423 endpoints below 10 ps and 10,579 below 20 ps, 4 and
5 fewer than the resizer. The dump rounds to 0.01 ps, and 9 and 8
endpoints round to exactly 10.00 and 20.00 ps, which covers the
difference.

.. list-table:: Table 2. Endpoints inside the margin before each repair (worst scene)
   :header-rows: 1

   * - Kind
     - Tree, below 10 ps
     - Tree, worst (ps)
     - Global route, below 20 ps
     - Global route, worst (ps)
   * - ``functional``
     - 2,276
     - -33.5
     - 3,892
     - -7.7
   * - ``scan``
     - 741
     - -46.8
     - 6,084
     - -21.2
   * - ``sram_in``
     - 327
     - -16.6
     - 561
     - -8.7
   * - ``port_in``
     - 79
     - -33.0
     - 42
     - +11.9
   * - ``port_out``, ``gate``
     - 0
     - +54.0
     - 0
     - +54.0
   * - All
     - 3,423
     - -46.8
     - 10,579
     - -21.2

At the global route, 6,084 of the endpoints inside 20 ps were ``SI`` pins,
and 140 endpoints had negative slack (124 on the first route, before the
slew and setup repairs).

Optimism by kind
================

.. list-table:: Table 3. Optimism at FF against sign-off FF, final netlist (ps)
   :header-rows: 1

   * - Kind
     - Estimate
     - Median
     - 99th
     - 99.9th
     - Max
   * - ``functional``
     - placement / routed
     - 0.6 / 1.2
     - 16.0 / 11.4
     - 31.2 / 18.0
     - 43.4 / 27.7
   * - ``scan``
     - placement / routed
     - 0.3 / 0.9
     - 6.5 / 5.2
     - 20.2 / 15.6
     - 56.8 / 48.0
   * - ``sram_in``
     - placement / routed
     - -17.3 / -20.2
     - 9.6 / 9.2
     - 24.4 / 14.6
     - 26.8 / 18.3
   * - ``sram_out``
     - placement / routed
     - -3.6 / 0.3
     - 2.1 / 4.9
     - 2.1 / 4.9
     - 2.1 / 4.9
   * - ``port_in``
     - placement / routed
     - 1.4 / 8.7
     - 24.4 / 29.7
     - 25.9 / 31.4
     - 25.9 / 31.4
   * - ``port_out``
     - placement / routed
     - 3.2 / 3.8
     - 25.4 / 33.5
     - 43.5 / 34.8
     - 43.5 / 34.8
   * - ``gate``
     - placement / routed
     - 1.5 / 7.2
     - 22.5 / 26.8
     - 22.5 / 26.8
     - 22.5 / 26.8

Against the flow's extraction the figures are the same for ``functional``,
``scan`` and the SRAM kinds to 0.1 ps in the median and 99th percentile.
Sign-off differs from the flow's extraction in two ways. On 1% of the
``functional`` endpoints it is lower by more than 5.0 ps, by up to
20.3 ps, which the repair stage's threshold-voltage swaps would explain
(not checked endpoint by endpoint). The port budgets' ``at_mean_arrival`` picks its reference
register after ``read_spef`` in sign-off (``u_chien_forney.locator[25][6]``
at FF) and before any parasitics in the flow
(``u_rs_front_end.row_data[100]``), which puts every ``port_in`` endpoint
9.8 ps lower at sign-off and every ``port_out`` endpoint 9.8 ps higher. At
SS and TT the optimism is larger (``functional`` routed maximum 57.0 and
35.1 ps), but sign-off's worst endpoints there keep 5.1 and 8.8 ps.

Causes
======

The routed estimate puts the clock later than the extraction everywhere
(at FF by 35.6 ps at the median endpoint's capture register, 24.3 to 51.8 ps from the 1st to
the 99th percentile), and the placement estimate by 25.3 ps (2.4 to
38.8 ps). The hold slack moves with the difference between launch and
capture, and with the data path. For the 20 endpoints of each kind with
the largest optimism at FF, the launch clock arrival, the capture clock
arrival and the data arrival were compared between each estimate and the
extraction.

.. list-table:: Table 4. The 20 largest optimisms at FF against the extraction, medians (ps)
   :header-rows: 1

   * - Kind
     - Estimate
     - Optimism
     - Clock side (launch less capture)
     - Data side
   * - ``functional``
     - placement / routed
     - 33.9 / 19.5
     - 30.5 / 6.5
     - 0.5 / 12.6
   * - ``scan``
     - placement / routed
     - 28.0 / 20.9
     - 4.5 / 1.3
     - 14.6 / 15.5
   * - ``sram_in``
     - placement / routed
     - 16.8 / 11.4
     - -5.8 / -4.6
     - 20.0 / 13.9
   * - ``port_in``
     - placement / routed
     - 7.0 / 12.0
     - -12.1 / -1.7
     - 19.9 / 15.4
   * - ``gate``
     - placement / routed
     - 9.2 / 11.5
     - 7.4 / 8.6
     - 1.7 / 5.7

On the placement estimate, the worst ``functional`` endpoints move through
the clock. In the cases read, launch and capture sit on different leaf
nets, and the estimate gets the difference between them wrong. For
``u_iteration_engine.u_column_decoder.match[6]$_DFF_P_/D`` (launched on
``clknet_leaf_11`` of ``snapshot_clk``, captured on ``clknet_4_5_0`` of
``compare_clk``) the placement estimate has the launch 25.6 ps late and
the capture 5.8 ps early against the extraction, and reads +71.0 ps where
the extraction reads +35.4 ps. The routed estimate has both late by 35 to
46 ps and reads +29.8 ps. The read-data flops' scan hops behave the same
way, and ``u_block_memory.u_bank1_ram3.rd_data[143]$_DFFE_PP_/SI`` reads +60.4 ps
placed, +23.6 ps routed and +23.1 ps extracted, with a launch 24.1 ps late
and a capture 10.8 ps early on the placement estimate.

On the routed estimate, the clock side is mostly right and the worst
endpoints move through the data path, whose wires the extraction makes
faster. The largest are port-launched scan paths, and
``u_rs_front_end.row_erase[350]$_DFF_P_/SI`` from ``scan_in[7]`` is 38.1 ps
optimistic, of which 33.8 ps is data arrival, and it is sign-off's worst
endpoint at SS (+5.1 ps). Among ``functional`` endpoints,
``u_iteration_engine.u_flip_counter.count[1]$_SDFF_PP0_/D`` is 24.6 ps
optimistic with 25.6 ps on its data path.

The clock leaf nets were not routed again longer after the global route.
Each of 1,189 leaf nets is shorter in ``5_drt.odb`` than its global
route (at most 0.98 of it, 0.65 at the median, 31.1 mm against 46.5 mm in
all), as ``report_wire_length`` gives them. Of 3,406 other clock nets, 3
came out more than 1.2 times longer. 378 clock nets
whose names carry escaped brackets were not matched and were left out.

Derived margins
===============

An endpoint repaired to a margin ends at the margin less its optimism,
and an endpoint that is left alone ends at its own slack less its
optimism. So only the endpoints whose optimism exceeds their slack before the repair
need the margin (here called exposed). For each stage and kind, the margin
below is the optimism that covers all but five exposed endpoints, taken
against sign-off at SS, TT and FF with the final netlist's optimism and
each stage's own dump. A slower scene is assumed to gain at least as much
from a repair as the worst one. The repairs are the endpoints below that
margin in the stage's dump.

.. list-table:: Table 5. Margins that cover all but five exposed endpoints, against sign-off
   :header-rows: 1

   * - Kind
     - Tree margin (ps)
     - Left beyond it
     - Tree repairs (now)
     - Global route margin (ps)
     - Left beyond it
     - Global route repairs (now)
   * - ``functional``
     - 19.3
     - 5, by up to 1.4 ps
     - 4,203 (2,276)
     - 8.7
     - 5, by up to 3.2 ps
     - 1,036 (3,892)
   * - ``scan``
     - 21.4
     - 5, by up to 15.9 ps
     - 7,119 (741)
     - 2.9
     - 5, by up to 11.9 ps
     - 16 (6,084)
   * - ``sram_in``
     - 0
     - none
     - 234 (327)
     - 0
     - none
     - 1 (561)
   * - ``port_in``
     - 5.3
     - 5, by up to 9.0 ps
     - 75 (79)
     - 0
     - none
     - 0 (42)
   * - ``sram_out``, ``port_out``, ``gate``
     - 0
     - none
     - 0 (0)
     - 0
     - none
     - 0 (0)
   * - All
     -
     -
     - 11,631 (3,423)
     -
     -
     - 1,053 (10,579)

To leave no exposed endpoint uncovered, the global route needs 11.9 ps for
``functional`` (1,691 repairs) and 14.8 ps for ``scan`` (2,322 repairs),
4,014 endpoints in all. The ``scan`` figure rests on one endpoint,
``u_block_memory.u_bank0_ram3.rd_data[62]$_DFFE_PP_/SI``, 14.8 ps
optimistic with 13.6 ps before the repair. Against the flow's extraction
the global route's margins are the same, and the tree's ``port_in`` margin
is 4.8 ps.

The global route needs far less than 20 ps. Its estimate is close to the
extraction except on the data wires of a few hundred endpoints, and
``sram_in`` and ``port_in`` need none. With 8.7 ps on ``functional``,
2.9 ps on ``scan`` and none elsewhere, it would have repaired 1,053
endpoints in place of 10,579. The tree stage is the other way round. Its
placement estimate misjudges the clock between leaves, so it would need
about 20 ps on ``functional`` and ``scan`` to carry hold to sign-off on
its own, and 11,631 repairs. Since the global route repairs again on a
better estimate, the tree stage does not carry hold alone. Against the
routed estimate, what the global route would see, it needs 19.0 ps on
``functional``, 20.7 ps on ``scan`` and 6.0 ps on ``sram_in``. Whether it
should repair hold at all was not tried.

Times
=====

.. list-table:: Table 6. Sessions at 6 threads
   :header-rows: 1

   * - Session
     - Wall time
     - Dump
   * - ``4_cts.tcl`` with the dump, whole stage
     - 5 min 15 s
     - 7 s (2 scenes)
   * - ``5_grt.tcl`` with the dump, to the dump
     - 21 min 48 s
     - 24 s (3 scenes)
   * - ``5_grt.tcl``, setup repair's end to the first hold repair's end
     - 4 min 38 s (R17 5 min 43 s)
     - included
   * - ``5_grt.odb``, three parasitics, with clock and SRAM path files
     - 6 min 41 s
     - not timed apart
   * - ``5_grt.odb``, clock arrivals at three parasitics
     - 200 s after loading
     - not timed apart
   * - ``6_final.odb`` with sign-off's ``FF.spef``
     - 1 min 35 s
     - not timed apart

Not checked
===========

- The margins were not tried in a run. The model assumes that an
  endpoint's optimism on the final netlist is the one it had before each
  repair, though the final netlist carries both stages' hold buffers and
  the later placement moves.
- The repair stage's swaps and sign-off's reference register were
  measured (Table 3) but not separated out of the margins, which are
  taken against sign-off.
- The tree stage loads slow and fast only, so its dump has no TT column.
- The second hold repair of the global route (201 endpoints, 220
  buffers) and the rest of ``5_grt.tcl`` were not re-run.
- The clock leaf lengths were compared between the global and detailed
  routes only. The placement estimate's own clock lengths were not read.
- Two sessions of the clock-arrival dump stopped on signal 11. Pin
  arrival queries inside the loop over ``find_timing_paths`` results freed
  the paths under it, and the queries were moved after the loop.
  ``dbWire getLength`` returned an unconverted pointer in Tcl, so the
  detailed lengths were read with ``report_wire_length -file``.
