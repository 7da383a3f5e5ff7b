.. ============================================================================
.. 025_release_3_0_second.rst : second release run of release 3.0
.. ============================================================================

=================================================
Run 025: second release run of 3.0, top placement
=================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 0b9c047, which
carries the fixes of run 024, with an empty build folder. The slice came out
byte-identical to that of run 024 (6_final.odb md5 a9a8b5b3...) in 850 s and
passed its sign-off again. The top stopped in its placement stage after
187 s, so every later step failed, and the run ended after 33 min 5 s.

.. code-block:: text

   SIGNOFF PASS rfa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output732/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net732
   signoff: 9 passed, 18 failed

1. Cause and fix
================

The floorplan of 0b9c047 sets every top pin from the abstract of release
2.2. On these pins global placement put the port buffer of cb_out_data[3]
(output732, a BUFx16f that the placement stage keeps as dont_touch) beside
its driver in the south coefficient station, a few um away, and the first
repair_design of the stage then tried to insert a buffer in front of it and
stopped with RSZ-3006. With the pins of the pin placer in run 024 the same
stage passed. Commit 70f5f8a keeps the nets into the cb_out port buffers
from repair as well.

2. What was not run
===================

No project check and no sign-off of the top ran on 0b9c047. The fix of
70f5f8a was not taken through a release run in this session, so release
3.0 has no release run with the pins of release 2.2 yet.

3. Continuation on 70f5f8a
==========================

The top was then taken on in run 025's build folder with commit 70f5f8a
(``make top-eco``), as a trial and not as a release run. Placement passed
the repair that had stopped, but the top no longer met setup on the pins of
release 2.2. The worst path ran from u_clamp to u_split over nets of
20 to 26 fF, where run 024, with the pins of the pin placer, had met setup
at placement without repair.

========================================  ==============  ==============
Figure at SS, placement parasitics        run 024         continuation
========================================  ==============  ==============
setup repair at placement, start          no violation    -492.4 ps
setup repair at placement, end            -               -145.2 ps
after the power recovery of placement     +49.0 ps        -145.2 ps
spine cell area after placement           2603.7 um2      3110.6 um2
setup slack after scan stitching          +14.0 ps        -152.5 ps
setup slack after the clock tree          +5.8 ps         -130.9 ps
========================================  ==============  ==============

The pins of release 2.2 are those that the pin placer chose for the
netlist of release 1.2, and the placement settings of the top were tuned
on that netlist. Why the same pins cost this much on the gated netlist was
not found in this session.

4. Global placement on the pins of 2.2
======================================

The continuation's global placement ended at 560,000 um of HPWL, against
229,000 um in run 024: over its last iterations, below an overflow of
about 0.13, it spread every unit over the spine (u_clamp from x = 25 to
162 um, against 31 to 61 um in run 024). The top's placement stage had
seen this blow-up once before, on an earlier netlist at a density of 0.60.
Placements of the same floorplan were tried at 4 threads. At a density of
0.65 the HPWL also grew, to 394,000 um at an overflow of 0.12. The table
gives the final HPWL of global placement.

=======================================  ============  ======================
Global placement                         Final HPWL    Setup after placement
=======================================  ============  ======================
density 0.70 (continuation)              560,000 um    -145.2 ps
density 0.75                             231,600 um    +61.1 ps
density 0.70, stopped at overflow 0.15   229,400 um    +50.1 ps
=======================================  ============  ======================

Commit 185c0cf stops global placement at an overflow of 0.15, which keeps
the settings of run 024 and ends before the iterations that
spread it. The top was taken on once more on that commit in run 025's
build folder, as a trial.

On 185c0cf the trial reached the routed top before the session ended. The
table gives the figures of its stage reports at SS, against those of
run 024.

=============================================  ============  ============
Figure                                         run 024       185c0cf
=============================================  ============  ============
setup slack after the clock tree (repaired)    +5.8 ps       +17.0 ps
top registers' spread after the clock tree     58.0 ps       40.6 ps
setup slack, routed and extracted              +21.6 ps      +33.0 ps
hold slack, routed and extracted, SS / FF      +6.4 / +6.2   +27.7 / +8.9
spread over both levels, extracted             58.4 ps       44.7 ps
global route overflow, DRC violations          0, 0          0, 0
=============================================  ============  ============

The ECO stage, the sign-off, the project checks and the LEF comparison
were not run on it.
