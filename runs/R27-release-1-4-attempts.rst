==================================================================
R27 Release 1.4, three attempts that did not reach sign-off
==================================================================

Purpose
=======

Release 1.4 lays out three changes at once: the ingress RTL of commit
40814de (framing events and the injected-bit count follow a word's
acceptance), the register-port crossing exceptions of commit 27ddf12
(limited to the port's own registers, so that ``scan_enable`` is timed into
the ``reg_clk`` flops in shift), and the own checks of commit d64c09b, which
now fail on a missed target. Each attempt was::

   make -j3 signoff FLOW_THREADS=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record

on a clean clone with ``build`` linked to an empty cache folder.

Attempts
========

1. Commit 7888a90. The make stopped after 7 minutes in synthesis. The
   platform makes ``1_2_yosys.v`` and ``1_2_yosys.sdc`` through one rule
   with two targets, so ``make -j3`` ran two Yosys sessions into the same
   files, and the second stopped in ``mem_dump.py`` on a JSON file that the
   first was still writing. Commit 398affa runs synthesis as
   ``$(ORFS_MAKE) -j1 synth``.

2. Commit 398affa, from 17:15. It reached the final database, the GDS, the
   final reports, the scan shift on all 16 chains and the floorplan check,
   and was in the model steps of the views when the machine was shut down
   at about 19:25. The build folder and the log were lost with the machine.
   The lines that were read while it ran: 125,604 cells after synthesis,
   132,587 placed, setup WNS +10.1 ps and hold WNS +2.7 ps at fast after
   the repair stage's 54 swaps (func), shift setup +4,775.7 ps, 142,863
   final cells of which 10,217 SLVT (7.2%). Run R28 builds the same RTL,
   constraints and flow, so its own logs are the release's figures.

3. Commit 952f529, 19:43 to 20:47, stopped by hand in the detailed route.
   A CI dry run of the same commit, with an empty HOME beside it, failed
   the mutant check: 25 of 30 caught against at least 26. The change of
   commit 40814de had moved the draw. Two of its mutants were new
   survivors. The first was ``u_ingress.burst_counted[1]`` stuck at 1, the
   burst state of a word that waits in the input register. No run of the
   top bench had the injector in burst mode while the input backed up. The
   second was bit 6 of ``64 - position`` in ``word_burst_bits``, which can
   be set only when the burst length B exceeds 64 (B is at most 64), so it
   changes nothing, but the check's proof did not end in its time. Commit
   a033408 adds two blocks, offered back to back, to the bench's ``burst``
   case. The bench passes on the RTL. With ``burst_counted[1]`` forced to 1
   by hand, the ``burst`` run fails at word 12,208. A sign-off run on
   commit 952f529 would therefore have failed ``mutants`` whatever the
   layout.

The release build is run R28, from commit a033408 (run record
``R28-release-1-4.rst``).
