.. ============================================================================
.. 023_release_2_2.rst : release 2.2 run from a clean checkout
.. ============================================================================

==========================================
Run 023: release 2.2 from a clean checkout
==========================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 3c1d4d4 with an
empty build folder, every layout stage at the committed 8 threads. It built
release 1.2, applied the ECO of release 2.1 to its top and the metal-only
ECO of release 2.2 to that, and signed off the slice and the three tops. It
took 101 min 42 s, and every one of its 44 steps passed. 3c1d4d4 is
release 2.2 (tag v2.2).

======================  ========  ==========================================================
Step                    Time      Result
======================  ========  ==========================================================
slice_layout            957 s     slice to GDS, ECO included
signoff_slice           568 s     SIGNOFF PASS, 27 checks (beside the top's layout)
top_layout              1569 s    release 1.2 top to GDS, chip GDS with four slices
eco_layout              776 s     release 2.1: patched copy, synthesis, ECO stage, GDS
eco_cones_selftest      23 s      cones.py refused a wrong analog and a missing netlist
eco_spares              9 s       198 spare cells on 2.1, none used
eco_spares_selftest     6 s       the list failed on the 1.2 database
eco22_layout            635 s     release 2.2: copy with both patches, its synthesis
                                  and splice, metal-only stage (592 s), GDS
eco22_spares            10 s      198 spare cells on 2.2, the 6 that the stage lists in use
eco22_spares_selftest   9 s       the list of 2.2 failed on the 2.1 database
eco22_masks             34 s      7 layers of 50 differ from 2.1, metal and via only
eco22_masks_selftest    137 s     failed on 1.2 against 2.1 and on a missing file
handoff                 243 s     views of 2.2, four SDCs read back at SS and FF
handoff_1_2             238 s     views of 1.2, the same
handoff_sdc             30 s      read-back failed on each of the four broken inputs
signoff_top             1384 s    SIGNOFF PASS uyuni_rfa (1.2), 28 checks
signoff_2_1             1412 s    SIGNOFF PASS uyuni_rfa_2_1 (2.1), 29 checks
signoff_2_2             1426 s    SIGNOFF PASS uyuni_rfa_2_2 (2.2), 29 checks
project checks          1056 s    all 24 pass beside sign-off: 11 on the slice and 1.2,
                                  13 on 2.2 with the four-state runs of 2.1 and 2.2,
                                  the burst bench self-test and the picture
ir_sum, eco22_ir_sum    0 s       pass on both tops, 2.517 % VDD and 2.166 % VSS
======================  ========  ==========================================================

.. code-block:: text

   SIGNOFF PASS rfa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uyuni_rfa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS uyuni_rfa_2_1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS uyuni_rfa_2_2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff: 44 passed, 0 failed

``signoff run --release`` on the four configurations in the same clone
after the run gave the lines below, the record check included, against
the figures that the run had written to runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS rfa_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uyuni_rfa: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS uyuni_rfa_2_1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS uyuni_rfa_2_2: 30 passed; not applicable: lock, antenna, rebuilt, faults

They took 533 s, 1475 s, 1498 s and 1576 s, side by side at 4 threads each.
The lock check is not applicable in a clone outside the project's folder.
runs/signoff.csv gained the rows of uyuni_rfa_2_2, and the goal figure of
uyuni_rfa_2_1 (eco_cells_added_pct) changed from 1.817 to 1.862 with the
corrected goal (run 022 record, section 4).

The slice, the top of release 1.2 and the top of release 2.1 came out
byte-identical to those of run 021 (6_final.odb and 6_final.v of each), and
the database of release 2.2 (md5 59e70378...) byte-identical to the last
trial on the kept build (run 022). signoff/pending is empty.

1. Spare cells used
===================

The stage connected six spare cells of the cluster axi_rob, by the AXI
read and reorder buffer, and no other cell changed (reports of the stage).

.. code-block:: text

   spare                    master                 output                   function
   spare_axi_rob_nand2_0    NAND2x1_ASAP7_75t_R    u_rob/eco_not_fourth     fourth-beat test of the beat count
   spare_axi_rob_nor2_0     NOR2x1_ASAP7_75t_R     u_rob/eco_fourth_valid   a fourth beat arrives
   spare_axi_rob_nor2_1     NOR2x1_ASAP7_75t_R     u_rob/eco_keep_good      write_failed next state, complement
   spare_axi_rob_inv1_0     INVx1_ASAP7_75t_R      u_rob/eco_keep_failed    write_failed next state: failed, an error or a fourth beat without the last
   spare_axi_rob_nor2_2     NOR2x1_ASAP7_75t_R     u_rob/eco_line_good      line error data, complement: a last beat on the fourth without error
   spare_axi_rob_inv1_1     INVx1_ASAP7_75t_R      u_rob/eco_line_failed    line error data: failed, an error or a last beat that is not the fourth

``make eco22-spares`` found the 198 spare cells, 6 in use, and those six
exactly the stage's list. Fourteen cells are left in axi_rob and 20 in
each other cluster, tie cells apart. The sign-off's equiv check proved the
layout's netlist equal to the netlist of release 2.1 with the reorder
buffer of the synthesis of the RTL with both patches (6 of 6 items), and
its frozen check held ports, pins, pin order, outline, placement, base
layers and clock tree to the database of 2.1 (7 of 7 items), with
cells_added, cells_removed, cells_moved and cells_resized all 0.

2. Nets rerouted
================

Thirteen nets changed pins, and the DEF of 2.2 differs from that of 2.1 in
15 nets, the sign-off's nets_rerouted. The two beside the 13 are the clock
root clknet_0_fabric_clk, whose access to a pin beside the spare cluster
moved by 0.1 um, and u_miss_arb/net2972 by the miss arbiter, which a route
of the unchanged 2.1 database also reroutes (run 022). The stage put the
wires of 2.1 back on 18,278 nets away from the change.

.. code-block:: text

   clknet_0_fabric_clk            wires      u_rob/eco_fourth_valid    pins
   spare_axi_rob_tie              pins       u_rob/eco_keep_failed     pins
   u_miss_arb/net2972             wires      u_rob/eco_keep_good       pins
   u_rob/_164_                    pins       u_rob/eco_line_failed     pins
   u_rob/_206_                    pins       u_rob/eco_line_good       pins
   u_rob/_247_                    pins       u_rob/eco_not_fourth      pins
   u_rob/_386_                    pins       u_rob/write_beat\[0\]     pins
                                             u_rob/write_beat\[1\]     pins

3. Masks
========

``make eco22-check-masks`` compared the GDS of 2.2 with that of 2.1,
flattened, layer by layer. Seven layers differ, all metal or via, and the
other 43 are equal, every base layer among them.

.. code-block:: text

   layer             gds      kind   state            polygons     area_um2    texts
   M1 drawing         19/0    metal  differs                17       0.0031        0
   M2 drawing         20/0    metal  differs               101       2.1466        0
   V1 drawing         21/0    metal  differs                41       0.0133        0
   V2 drawing         25/0    metal  differs               161       0.0522        0
   M3 drawing         30/0    metal  differs                95       3.8543        0
   V3 drawing         35/0    metal  differs                48       0.0207        0
   M4 drawing         40/0    metal  differs                22       1.3572        0
   PASS  7 of 50 layers differ (metal and via only)

The change therefore needs the masks of M1, V1, M2, V2, M3, V3 and M4. The
self-test ran the same script on the GDS of release 1.2 against that of
2.1, where it failed as it must:

.. code-block:: text

   FAIL  base layers differ: well pin 1/251, P_SUB pin 3/251, GCut drawing 10/0, Active drawing 11/0, LIG drawing 16/0, LISD drawing 17/0, SDT drawing 88/0, SLVT drawing 97/0, LVT drawing 98/0

4. Before and after
===================

The table sets release 2.2 in this run against release 2.1 in run 021.
Timing, slews, skew, drop and power are the sign-off's, with the project's
flat timing, flop count and slice budgets where the row says so.

===================================  ==============  ==============
Figure                               2.1, run 021    2.2, run 023
===================================  ==============  ==============
setup slack SS (sign-off)            +20.2 ps        +20.2 ps
setup slack FF                       +190.8 ps       +190.3 ps
hold slack SS                        +11.5 ps        +11.5 ps
hold slack FF                        +2.0 ps         +2.0 ps
flat setup SS, core_clk / fabric     +20.5 / +142.7  +20.5 / +142.7
flat hold FF, core_clk / fabric      +2.0 / +6.3     +2.0 / +6.3
clock slew TT                        41.1 ps         41.1 ps
data slew SS                         318.0 ps        318.0 ps
clock skew at the top                43.7 ps         43.8 ps
skew across both levels, SS / FF     44.5 / 38.2 ps  44.5 / 38.3 ps
IR drop VDD / VSS, top               1.87 / 1.49 %   1.87 / 1.49 %
summed drop VDD / VSS                2.52 / 2.17 %   2.52 / 2.17 %
power at the workload                221.9 mW        221.9 mW
placed cells                         20,249          20,249
cells added (sign-off)               566             0
nets rerouted (sign-off)             742             15
flops on chains, top                 3046 of 3061    3046 of 3061
slice budget margin u_slice_nw       +41.4 / +43.7   +41.3 / +43.7
slice budget margin u_slice_ne       +116.1 / +15.0  +116.1 / +15.0
slice budget margin u_slice_sw       +44.2 / +26.7   +44.2 / +26.7
slice budget margin u_slice_se       +120.4 / +29.7  +120.4 / +29.7
===================================  ==============  ==============

The slice budget margins are those of the worst input and the worst output
of each position in ps (``make eco22-check-budgets``). The new wires of the
patch move the fabric_clk paths through the reorder buffer's line error by
a few ps, and the extraction of the changed nets moved the FF setup slack
of the top by 0.4 ps and one flat skew figure by 0.1 ps. No figure came
closer to its limit by more than 0.5 ps.

5. What was not run
===================

The four-state reset run of release 2.2 ran on its RTL, not on its netlist.
The burst case of the bench ran on the RTL in the sign-off's bench and in
the self-test, and on the synthesized and final netlists of 2.2 in the
sign-off's gatesim check, which ran all twelve runs, clamp_edges with the
burst case at its end among them (24 of 24 items). The self-test's bad
copies ran on RTL only. The project checks of release 2.1 were not run again: its database
is byte-identical to that of run 021, where they all passed.
