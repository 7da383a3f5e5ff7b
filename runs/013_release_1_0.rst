.. ============================================================================
.. 013_release_1_0.rst : release 1.0 run from a clean checkout
.. ============================================================================

==========================================
Run 013: release 1.0 from a clean checkout
==========================================

``make signoff NUM_CORES=7`` ran in a fresh clone with an empty build folder.
It started at commit cc097ab. Before the top reached its ECO stage, the
checkout was fast-forwarded to fd03019, whose only change is the ECO's slew
margin in flow/uyuni_rfa/eco.tcl. Every stage before the ECO has the same
inputs at both commits, and the top's 4_place.odb and 6_cts.odb of the run
were byte-identical to those of the working build. fd03019 is release 1.0.
The whole run took 85 min 53 s.

==============  ==========  ======================================================
Step            Time        Result
==============  ==========  ======================================================
slice_layout    889 s       slice to GDS, ECO included
signoff_slice   670 s       SIGNOFF PASS, 27 checks (beside the top's layout)
top_layout      3024 s      top to GDS, ECO included, chip GDS with four slices
handoff         87 s        18 views written and checked
signoff_top     1153 s      SIGNOFF FAIL (see below)
project checks  546 s       all pass (beside the top's sign-off)
ir_sum          0 s         failed: it ran before the top's report existed
==============  ==========  ======================================================

The drop summed over both levels ran in the same clone after the top's
sign-off and passed (2.493 % VDD, 2.142 % VSS, 3 % each). signoff_all.sh now
runs it after the join (commit de95a05).

Sign-off
--------

The slice is signed off with the figures of run 009: setup +42.0 ps at SS,
hold +8.3 ps at FF, 47.3 mW, die 14,951 um2 against the 14,952 um2 goal.

The top's run ended in SIGNOFF FAIL with 24 checks passed. Two of the three
failed checks, slack and rtl, failed only because their pending rows from
run 010 no longer had anything under them. The third, clocks, and the open
electrical check are the design's misses.

.. code-block:: text

   FAIL  slack        fail pending/*: nothing fails under the pending row uyuni_rfa:slack: remove the row
   FAIL  clocks       fail slew/func/TT: 80.765 ps (at most 60), u_split/tiles_per_row[0]$_DFFE_PP_/CLK; 7 of 2984 pins over
   FAIL  rtl          fail pending/*: nothing fails under the pending row uyuni_rfa:rtl: remove the row
   OPEN  electrical   slew/func/SS: 2 pins over; worst wire7291/A 0.325 ns (at most 0.32), input499/A 0.3205 ns

- clocks. The leaf net clknet_leaf_72_core_clk_regs has 16 loads over 138 um
  of the spine, and the clock stage repairs clock nets to the library's
  320 ps only, never to the 60 ps clock slew of sign-off. Run 010 passed this
  check. A clock slew limit in the tree's repair is the next fix, and it was
  not tried.
- electrical. Both pins are the first buffers on scan_in[5] and scan_in[0],
  whose wires run 118 um from the south-west corner to the spine with no row
  on the way (run 012).

Both are in signoff/pending with these figures, and the rows of slack and
rtl are removed. ``signoff run --release`` on both levels in the same clone
after the run gave SIGNOFF PASS for rfa_slice (28 checks) and SIGNOFF FAIL
for uyuni_rfa (25 passed; failed rtl and slack on the stale rows, clocks, and
electrical, which the release bars do not let stand open).

Figures
-------

==================================  =======================  ====================
Figure                              rfa_slice                uyuni_rfa
==================================  =======================  ====================
setup slack, func SS                +42.0 ps                 +38.7 ps
hold slack, func FF                 +8.3 ps                  +9.4 ps
hold slack, func SS                 -                        +19.1 ps
clock skew (sign-off)               29.4 ps                  42.1 ps
clock slew at TT                    within 60 ps             80.8 ps (open)
static IR drop                      0.63 % VDD               1.87 % VDD
power at the workload               47.3 mW                  221.4 mW
die                                 14,951 um2               84,257 um2
synthesized cells                   11,353                   15,040
DRC beyond a stock block's          0                        0
==================================  =======================  ====================

The project's checks on the final databases:

================================  ==============================================
Check                             Result
================================  ==============================================
scan shift                        pass at both levels (12 top chains)
four-state reset run              pass, 0 unknown values
flat timing, func SS              setup +36.1 ps, hold +22.1 ps
flat timing, func FF              setup +194.5 ps, hold +8.3 ps
flat timing, shift SS and FF      setup +347.4 / +608.9 ps, hold +26.9 / +8.3 ps
skew, whole design                48.6 ps SS, 48.4 ps FF (100 ps)
skew, top registers               42.1 ps SS, 32.9 ps FF (60 ps)
skew, each slice                  29.4 ps SS, 26.3 ps FF (40 ps)
SLVT share                        slice 0.0 %, top 19.3 % (25 %)
slice utilization and outline     53.2 %, aspect 1.3347
channels                          pass, 12 um channel and 45 um spine
slice port budgets                pass in all four positions, least margin
                                  11.6 ps (scan_in[0] of u_slice_se)
summed IR drop                    2.493 % VDD, 2.142 % VSS (3 %)
layout self-tests                 pass
================================  ==============================================

The register file paths of DR-14 keep their 80 ps at SS after the ECO. The
least is 210.8 ps out of the reference table (8_eco_summary.txt).
