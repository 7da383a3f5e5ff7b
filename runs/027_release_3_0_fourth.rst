.. ============================================================================
.. 027_release_3_0_fourth.rst : fourth release run of release 3.0
.. ============================================================================

=============================================================
Run 027: release 3.0 with the branch nets of both clock trees
=============================================================

The run lays out the clock-stage steps on the branch nets of both levels
(commits 1c028ab and 91800bd) and the rounds that judge the
coefficient-bus inputs on the top's final extraction (0bfa13e, 54fe239).
It ran in a fresh clone with an empty build folder, every layout stage at
the committed 8 threads. ``make signoff NUM_CORES=8`` ran twice in that
clone. At 91800bd the second bus round stopped with GRT-0116 and the
failed stage removed the final layout. 54fe239 lets that global route end
with congestion, and the second ``make signoff`` at 54fe239 redid the top's
ECO stage and ran to the end; no input of the slice or of an earlier top
stage changed between the two. The result is that of 54fe239, and the
commits after it change documents and run records only.

.. code-block:: text

   SIGNOFF PASS rfa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uyuni_rfa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 28 passed, 0 failed

``signoff run --release`` gave SIGNOFF PASS for rfa_slice (28 checks, run
at 91800bd on the same slice) and for uyuni_rfa (29 checks, run at
54fe239).

1. Clock trees
==============

A branch buffer of either level that also drove a load cell of the tree
builder (clkload*) was never moved to its leaf buffers: 67 um from six of
them at the top and 49 um from seven in the slice. Run 026's flat check
read 26 tree pins over 60 ps at TT, and its record gave all of them to the
top: 16 were in the slices (four a slice, 67.4 ps). Both levels now part
each branch net into groups of at most 40 um, with a copy of the branch
buffer for each further group, take the load cells along, and move a tree
buffer with a load beyond 45 um between its driver and its loads
(flow notes, section 11).

On the slice's own extraction every tree-cell input reads at most 45.6 ps
at SS. The flat check at TT read 11455 tree pins, the worst 45.0 ps at a
buffer or gate input (clkbuf_0_core_clk/A, the top's root) and 57.6 ps at a
register clock pin (inside the slice), in both modes. The slice's clock
spread fell from 37.8 to 33.0 ps at SS, and that over both levels from 66.2
to 55.1 ps.

2. Coefficient-bus inputs
=========================

The top's ECO left the bus inputs at -10.5 ps in its own reading with the
20 ps of extra hold uncertainty. The first bus round repaired 26 registers
(23 hold buffers, 105 nets routed again) and brought them to -0.9 ps. The
second repaired 12 more, routed 26 nets again with the congestion allowed,
and left them at -11.0 ps: the round made the reading worse, and the stage
has no rule that keeps the better layout. Flat timing of both levels then
passed hold with +2.2 ps at SS and +3.1 ps at FF in functional mode, so
this run's flat reference lay about 13 ps before the top's reading, not the
20 ps that the rounds assume. The worst flat hold path at SS is a bus
input, cb_in to u_coef_station_north/out_data[249].

.. code-block:: text

   uyuni_rfa read flat, func mode, SS corner, 4 slice instances
   core_clk           24.0        0.0       0        2.2        0.0       0

Before the run, one round on run 026's final database took the bus inputs
from -13.0 to -2.2 ps in the top's reading and flat hold at SS from -9.2 to
+12.5 ps (scratch build of run 026's stages, not a release database).

3. Figures
==========

==============================  ==================  ==================
Figure                          run 026             run 027
==============================  ==================  ==================
slice setup / hold, sign-off    +14.2 / +4.5 ps     +24.0 / +9.7 ps
top setup SS, sign-off          +33.6 ps            +37.2 ps
top hold SS / FF, sign-off      +7.9 / +7.1 ps      +14.9 / +9.2 ps
flat setup SS                   +15.0 ps            +24.0 ps
flat hold SS / FF               -9.2 / +0.4 ps      +2.2 / +3.1 ps
flat hold in shift, SS / FF     not read            +19.1 / +3.4 ps
skew slice SS / FF              37.8 / 31.2 ps      33.0 / 25.2 ps
skew top SS / FF                51.1 / 41.2 ps      42.4 / 30.8 ps
skew both levels SS / FF        66.2 / 45.9 ps      55.1 / 35.4 ps
clock slew at TT, tree pins     83.4 ps             45.0 ps
clock slew at TT, clock pins    57.8 ps             57.6 ps
IR sum VDD / VSS                1.57 / 1.51 %       1.64 / 1.51 %
SLVT share, top                 19.2 %              19.3 %
slice budgets, least margin     31.1 ps             20.3 ps
top LEF against 2.2             equal, 985 pins     equal, 985 pins
power slice / block             27.50 / 136.08 mW   27.54 / 136.36 mW
==============================  ==================  ==================

The least slice budget margin is on fill_data[37] of u_slice_nw (499.7 of
520 ps). The four-state runs, the scan shift (slice 1743 flops on chains
and 4 listed, top 3046 and 15 listed), the spare lists, the reset ports
bench, the gate-edge check, the channel check (12.000 um) and the
self-tests passed.

4. What was not run
===================

The first ``make signoff`` stopped in the top's ECO stage, so its later
steps ran only in the second. No layout was made with a rule that keeps
the better of two bus rounds. The scratch builds named above were read for
the figures they give and are not release databases.
