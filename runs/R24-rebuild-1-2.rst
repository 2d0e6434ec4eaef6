==================================================================
R24 Release 1.2 rebuilt on a new machine, the base of the trials
==================================================================

Purpose
=======

The build folders of R21 to R23 were gone, and the trials of run record R25
needed a routed database of release 1.2. R24 is::

   make -j3 signoff FLOW_THREADS=14 SIGNOFF_JOBS=14

on a clean clone of commit 5fd51cd (the flow of release 1.2, commit 333f007;
the commits since change documents only) with ``build`` linked to an empty
cache folder. It started at 22:19 and reached the final database, the GDS,
the final reports and the views at 00:00; every project check passed,
``check-views`` and ``check-views-planted`` included. Its sign-off run was
killed by the kernel's out-of-memory killer after ``gatesim`` and ``macros``
had passed ("Out of memory: Killed process ... (python3) ... anon-rss:
26985640kB"), while the trial sessions of run record R25 ran beside it. The
make ended with exit status 2 after 136 minutes. R24 is therefore no sign-off
run; the release's sign-off runs are R23 and R26.

Results
=======

The flow's own lines repeat R23's (run record R23, Table 1)::

   [INFO RSZ-0032] Inserted 6105 hold buffers.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   timing 5_eco_before: setup WNS 16.5 ps, TNS 0.0 ps at slow; hold WNS 5.1 ps, TNS 0.0 ps at fast
   cells swapped: 44, barred for hold: 0
   timing 5_eco: setup WNS 22.1 ps, TNS 0.0 ps at slow; hold WNS 5.1 ps, TNS 0.0 ps at fast
   cells 144555, SLVT 10816 (7.5% of cells, limit 32%)

The clock report of the views' session gives the same mean ``clk``
insertion at the registers as R23, 476.5 ps at SS late (450.5 to 515.2 ps,
spread 64.7 ps).

Checksums of the final files, for comparison with later clean builds
(first twelve hex digits of the MD5)::

   6_final.def               63da6b9bca8c
   5_grt_timing.rpt          bf0f9bdfa915
   5_eco_swaps.tcl           4e79d6b80b44
   6_final_func_timing.rpt   599207261a0c

What was not checked
====================

- No sign-off run completed on R24's build, so its record check against
  ``runs/signoff.csv`` was not made. R23's files are gone, so the final DEF
  was not compared with R23's byte for byte; R26 is compared with R24.
- The lesson for the next runs: nothing else runs beside a whole sign-off
  run, whose routing check alone held 27 GB here.
