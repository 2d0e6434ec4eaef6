==================================
R06 Flow on the corrected stack
==================================

Purpose
=======

R05 ended when the detailed router crashed on the literal seven-layer
stack. R06 runs the flow again from synthesis at commit c43cfc3, with V9 and
the pad layer removed from the stack and the scan chains stitched one clock
net at a time. RTL as in R04. Six threads to placement, eight after it.

Placement
=========

::

   core 341.28 x 263.52 um (aspect 1.295), die 345.60 x 267.84 um, utilization 47.9%
   [INFO GPL-1005] Routability final weighted congestion: 1.0105
   [INFO RSZ-0038] Inserted 6018 buffers in 1871 nets.
   timing func: setup WNS -62.7 ps, TNS -1137.5 ps at slow; hold WNS -5.7 ps at fast
   timing shift: setup WNS 5242.2 ps, TNS 0.0 ps at slow; hold WNS 10.2 ps at fast
   cells 130848, SLVT 12761 (9.8% of cells, limit 32%)

The placer's congestion estimate rose from 0.91 to 1.01. The pad layer had
counted as routing capacity in its estimate, so without it the placer
spreads cells differently, and the output stage's load path that R04 left
at -38.6 ps now misses by 62.7 ps, outside the -55 ps target::

   Startpoint: u_output_stage.remaining_open$_SDFFE_PN0P_
   Endpoint: u_output_stage.x_data[62]$_DFF_P_
                                   -62.74   slack (VIOLATED)

The load decision fans out to all 64 bits of ``x_data``, and the far bits
sit by the south-edge output pins, so the fix belongs in the RTL: the
decision computed a cycle early and registered in copies beside the bits.

Clock trees
===========

::

   [INFO RSZ-0032] Inserted 5586 hold buffers.
   clock clk: 25881 register clock pins, arrival min 398.9 mean 463.6 max 572.1 ps, spread 173.2 ps
   clock reg_clk: 80 register clock pins, arrival min 180.3 mean 190.6 max 193.7 ps, spread 13.5 ps
   timing cts: setup WNS 1.2 ps, TNS 0.0 ps at slow; hold WNS 7.5 ps, TNS 0.0 ps at fast
   cells 138195, SLVT 12788 (9.3% of cells, limit 32%)

With chains stitched by clock net the tree stage closes both setup and
hold on the placement estimate with half the hold buffers of R05 (5,586
against 11,365). The SRAM clock pins land between 102 ps before and 75 ps
after the registers' mean, as in R05.

Global route
============

::

   Total         11839066       2814706           23.77%             0 /  0 /  0
   global route overflow: 0
   timing 5_grt_before_repair: setup WNS -281.7 ps, TNS -16511.9 ps at slow; hold WNS -95.5 ps, TNS -33948.1 ps at fast

The corrected stack routes globally without overflow. Before repair, the
worst setup path ends at a bank SRAM's write data, driven by one OA21x2
through 99 fF with an 816 ps slew, and the SRAM's own clock buffer shows
196 ps, its input wire reaching back to a trunk buffer about 140 um away.
The repair of this stage had not finished when the session's runs ended.
The first needs only the repair; the second calls for a dedicated early
branch for the far SRAMs, as named in R05.
