.. ============================================================================
.. 026_release_3_0_third.rst : third release run of release 3.0
.. ============================================================================

==================================================================
Run 026: release 3.0 with the reset gates, two project checks miss
==================================================================

The run lays out the reset gates of pu_req_ready and pu_row_valid (commit
f934432) with the 12 um bound of the channel check (910d5a5). It ran in a
fresh clone with an empty build folder, every layout stage at the committed
8 threads. The slice was built first, at commit 39b21b6, because no slice
input changes after it. It came out byte-identical to the slices of runs
024 and 025 (6_final.odb md5 a9a8b5b3...), and the later commits left it
up to date. ``make signoff NUM_CORES=8`` then ran in the same clone four
times: at commit 0e73816 to the end, at c843682 and 4a2e78f with changes of
the top's timing ECO that were stopped in that stage, and at b3eb358 to the
end. The last is the result of the run, and the commits after it change
documents and run records only.

.. code-block:: text

   SIGNOFF PASS rfa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uyuni_rfa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 26 passed, 2 failed (flat clock_slew)

``signoff run --release`` then gave SIGNOFF PASS for rfa_slice (28 checks)
and for uyuni_rfa (29 checks).

1. Reset gates
==============

pu_req_ready and pu_row_valid are now a register ANDed with the synchronized
core reset, as axi_arvalid and axi_rready were with the fabric reset. Each
new path starts at the last stage of the core reset synchronizer. At SS on
the first database of the run, pu_req_ready had +219.5 ps of setup slack
and pu_row_valid +165.2 ps. The top LEF is pin for pin that of release 2.2
(``make check-lef``, 985 pins), and the channel check passed with both
channels at 12.000 um. Its self-test failed the 11 um and the 14 um
channel, the latter with this line.

.. code-block:: text

   FAIL  north channel is 14.000 um, wider than 12.0 um

2. Flat hold of the coefficient-bus inputs
==========================================

On the first database flat timing of both levels missed hold at SS by
4.5 ps on three bus inputs into station one, while the top's own sign-off
gave that path +19.5 ps. Both read the same SDC, whose input delays refer
to the register clock pin nearest the mean clock arrival. The flat reading
counts the slices' registers in that mean, so its reference pin
(u_req_cdc/entries[2][9], 300.0 ps) lies 23.9 ps before the top's
(u_core_reset_sync/stages[0], 323.9 ps).

Commits c843682 to b3eb358 give registers of station one 20 ps more hold
uncertainty for a hold repair in the ECO stage. Given to all 265 registers,
the uncertainty also counted on their scan inputs, even in functional mode
(336 endpoints, 715 hold buffers at c843682 and again at 4a2e78f), so both
runs were stopped in the ECO's route. b3eb358 gives it only to the
registers whose bus input is within 20 ps of the margin, for a first repair
in functional mode. In the third run it selected 34 registers on the routed database,
and the repair inserted 293 hold buffers in all. The ECO then routes every
signal wire again, and the wire of cb_in_data[68] from its pin to its input
buffer came out 31.7 ps faster than on the routed database on which the
repair had judged it (37.7 against 69.4 ps at SS). The flat reference also
moved to a slice register (298.4 ps). Flat hold at SS missed by 9.2 ps on
two endpoints, and the top's own reading of the same path gave +16.4 ps.

.. code-block:: text

   core_clk           15.0        0.0       0       -9.2      -10.3       2
   FAIL  core_clk hold WNS -9.2 ps, TNS -10.3 ps, worst cb_in_data[68] to u_coef_station_north/out_data[68]$_DFF_P_/D

A repair judged before the last route cannot hold these paths. The next
fix must judge them after that route, or make flat timing and the top
refer the inputs to the same clock pin.

3. Figures
==========

The table sets the figures of run 026 against those of run 024, the first
release run of 3.0.

==============================  ==================  ==================
Figure                          run 024             run 026
==============================  ==================  ==================
slice setup / hold, sign-off    +14.2 / +4.5 ps     the same slice
top setup SS, sign-off          +42.3 ps            +33.6 ps
top hold, sign-off              +9.9 ps FF          +7.1 ps
flat setup SS                   +15.0 ps            +15.0 ps
flat hold SS / FF               +4.1 / +6.2 ps      -9.2 / +0.4 ps
skew slice SS / FF              37.8 / 31.2 ps      37.8 / 31.2 ps
skew top SS / FF                56.2 / 43.5 ps      51.1 / 41.2 ps
skew both levels SS / FF        68.0 / 45.9 ps      66.2 / 45.9 ps
clock slew at TT, tree pins     82.4 ps             83.4 ps
clock slew at TT, clock pins    57.8 ps             57.8 ps
IR sum VDD / VSS                1.57 / 1.51 %       1.57 / 1.51 %
SLVT share, top                 19.0 %              19.2 %
slice budgets, least margin     20.2 ps             31.1 ps
top LEF against 2.2             186 pins differ     equal, 985 pins
power slice / block             27.50 / 136.09 mW   27.50 / 136.08 mW
==============================  ==================  ==================

The clock slew at TT was over 60 ps at 26 tree pins, all inputs of leaf
buffers (up to 83.4 ps in the top), and every register and SRAM clock pin
was within it (57.8 ps), as in run 024. Flat hold at FF passed with
+0.4 ps. The four-state runs, the scan shift (slice 1743 flops on chains
and 4 listed, top 3046 and 15 listed), the spare lists, the reset ports
bench and its self-test, the gate-edge check, the slice port budgets and
the summed drop passed.

4. What was not run
===================

No further layout iteration was made on the flat hold miss. The clock slew
at leaf-buffer inputs was not worked on. The records of the first two
``make signoff`` passes of the run were overwritten by the third, and the
figures quoted from the first database were read from a copy of it.
