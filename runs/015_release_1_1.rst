.. ============================================================================
.. 015_release_1_1.rst : release 1.1 run from a clean checkout
.. ============================================================================

==========================================
Run 015: release 1.1 from a clean checkout
==========================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit e7e7703 with an
empty build folder. It took 85 min 18 s, and every one of its 17 steps
passed. e7e7703 is release 1.1.

==============  ==========  ======================================================
Step            Time        Result
==============  ==========  ======================================================
slice_layout    755 s       slice to GDS, ECO included
signoff_slice   671 s       SIGNOFF PASS, 27 checks (beside the top's layout)
top_layout      3000 s      top to GDS, ECO included, chip GDS with four slices
handoff         77 s        views written and checked
signoff_top     1286 s      SIGNOFF PASS, 28 checks
project checks  575 s       all pass (beside the top's sign-off)
ir_sum          0 s         pass
==============  ==========  ======================================================

.. code-block:: text

   SIGNOFF PASS rfa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uyuni_rfa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 17 passed, 0 failed

The top's ECO route ended with 0 DRC violations, so the final database
carries the ECO's repairs and the fallback of routed_final.tcl was not used.
signoff/pending is empty. ``signoff run --release`` on both levels in the
same clone after the run, with the release bars, gave SIGNOFF PASS for
rfa_slice (28 checks) and for uyuni_rfa (29 checks, the record check
included, against the figures that the run had written to
runs/signoff.csv).

Figures
-------

==================================  =======================  ====================
Figure                              rfa_slice                uyuni_rfa
==================================  =======================  ====================
setup slack, func SS                +42.0 ps                 +40.2 ps
hold slack, func FF                 +8.3 ps                  +7.1 ps
hold slack, func SS                 +27.3 ps                 +23.3 ps
clock skew (sign-off)               29.4 ps                  37.4 ps
clock slew at TT                    40.6 ps                  26.5 ps
data slew at SS                     280.7 ps                 314.1 ps
static IR drop                      0.63 % VDD               1.87 % VDD
power at the workload               47.3 mW                  221.4 mW
die                                 14,951 um2               84,257 um2
synthesized cells                   11,353                   15,040
DRC beyond a stock block's          0                        0
==================================  =======================  ====================

The top's worst setup path at SS runs from u_split/tile_rows_left[2] to
u_req_in/spare[51], inside the request front end. Its worst hold at SS is
cb_in_data[232] into u_coef_station_north, and at FF the AXI read data
into the reorder buffer's low register file (u_axi_rd/beat_data[20] to
u_rob/u_buffer_low). The worst data slew of the top is now hold7480/A, a
hold buffer on cb_in_data[118], and no longer a scan input.

The project's checks on the final databases:

================================  ==============================================
Check                             Result
================================  ==============================================
scan shift                        pass at both levels (12 top chains)
four-state reset run              pass, 0 unknown values
flat timing, func SS              setup +40.2 ps, hold +24.7 ps
flat timing, func FF              setup +209.1 ps, hold +7.1 ps
flat timing, shift SS and FF      setup +268.5 / +568.4 ps, hold +29.7 / +7.1 ps
skew, whole design                39.4 ps SS, 36.5 ps FF (100 ps)
skew, top registers               37.4 ps SS, 27.9 ps FF (60 ps)
skew, each slice                  29.4 ps SS, 26.3 ps FF (40 ps)
SLVT share                        slice 0.0 %, top 19.3 % (25 %)
slice utilization and outline     53.2 %, aspect 1.3347
channels                          pass, 12 um channel and 45 um spine
slice port budgets                pass in all four positions, least margin
                                  3.1 ps (scan_out[0] of u_slice_ne)
summed IR drop                    2.493 % VDD, 2.141 % VSS (3 %)
layout self-tests                 pass
================================  ==============================================

The register file paths of DR-14 keep their 80 ps at SS after the ECO. The
least is 212.9 ps out of the reference table (8_eco_summary.txt).

Repeatability
-------------

Runs 014 and 015 had the same inputs at every stage, and every database of
both runs up to the top's 5_scan.odb is byte-identical. The top's
6_cts.odb is not: three cells have another orientation. Two runs of the
clock stage alone from the same 5_scan.odb, at 4 threads each, wrote
identical databases up to optimize_mirroring and different ones after it,
so that command chooses differently from one run to the next. From there
the two runs part by a few picoseconds (hold at FF +6.6 ps in run 014 and
+7.1 ps in run 015, worst data slew 311.5 and 314.1 ps). The cause inside
the command was not looked into, and the command was left in the flow.
