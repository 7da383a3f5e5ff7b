.. ============================================================================
.. 021_release_2_1.rst : release 2.1 run from a clean checkout
.. ============================================================================

==========================================
Run 021: release 2.1 from a clean checkout
==========================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 8956398 with an
empty build folder, every layout stage at the committed 8 threads. It built
release 1.2, signed off its slice and top, applied the ECO of release 2.1 to
the top and signed off the result. It took 108 min 26 s, and every one of its
35 steps passed.
8956398 is release 2.1 (tag v2.1). CI (.ci/run in a clean clone with an
empty HOME) passed on the same commit, 19 steps in 788 s.

===================  ==========  ======================================================
Step                 Time        Result
===================  ==========  ======================================================
slice_layout         1260 s      slice to GDS, ECO included (CI ran beside it)
signoff_slice        717 s       SIGNOFF PASS, 27 checks (beside the top's layout)
top_layout           2001 s      release 1.2 top to GDS, chip GDS with four slices
eco_layout           1047 s      patched copy, its synthesis, the patch, ECO stage, GDS
eco_cones_selftest   26 s        cones.py refused a wrong analog and a missing netlist
eco_spares           12 s        198 spare cells listed, none used
eco_spares_selftest  8 s         the list failed on the 1.2 database
handoff              326 s       views of 2.1, four SDCs read back at SS and FF
handoff_1_2          315 s       views of 1.2, the same
handoff_sdc          40 s        read-back failed on each of the four broken inputs
signoff_top          1471 s      SIGNOFF PASS uyuni_rfa (1.2), 28 checks
signoff_2_1          1470 s      SIGNOFF PASS uyuni_rfa_2_1 (2.1), 29 checks
project checks       1399 s      all 21 pass, 11 on 1.2 and 10 on 2.1 (beside sign-off)
ir_sum               0 s         pass on both tops, 2.517 % VDD and 2.166 % VSS
===================  ==========  ======================================================

.. code-block:: text

   SIGNOFF PASS rfa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uyuni_rfa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS uyuni_rfa_2_1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff: 35 passed, 0 failed

``signoff run --release`` on the three configurations in the same clone
after the run gave the lines below, the record check included, against
the figures that the run had written to runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS rfa_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uyuni_rfa: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS uyuni_rfa_2_1: 30 passed; not applicable: lock, antenna, rebuilt, faults

They took 797 s, 2261 s and 2248 s, side by side at 4 threads each. The
lock check is not applicable in a clone outside the project's folder.

The slice and the top of release 1.2 came out byte-identical to those of
runs 018 and 020 (6_final.odb and 6_final.v of both levels), and the
database and netlist of release 2.1 byte-identical to the last trial on the
kept run 020 build (section 8), on which the project's checks had been run
before. signoff/pending is empty.

1. How release 2.1 is built
===========================

Release 2.1 is one ECO stage on the release 1.2 database, which carries
the logic of release 2.0 with its fixes. A second stage on the release 2.0
database would have had to swap the 68 DFFHQNx1 registers (1.08 um wide)
for SDFHx1 (1.35 um) where they stand, and legalising the wider cells
would move them or their neighbours, which are cells of release 1.2. It
would also have added a second ECO stage and GDS to ``make signoff``
(the stage of run 020 took 1049 s with its synthesis and GDS). Built once
from 1.2, no cell of 1.2 moves, and ``make signoff`` has one ECO step as in
run 020. Release 2.0 is still built from its tag v2.0.

flow/eco/eco.tcl applies the patch of release 2.0 as before, with these
changes:

- Each new register is created as the SDFH of the same drive and
  threshold voltage (SDFHx1_ASAP7_75t_L), scan enable on the scan_en net of
  the flop before it in its chain.
- After the new cells are legalised, each new flop goes between the two
  flops of chain 8, 9 or 10 whose link it lengthens least. The three
  chains are kept within one flop of each other's length: every way of
  handing out the odd flops is tried, filled by regret, and the cheapest
  kept. The chains are walked again from scan_out to scan_in and written to
  reports/scan_chains.txt.
- Five fabric_clk registers move to other leaves of their branch
  (section 4).
- After repair and legalisation, 198 spare cells are placed in nine
  clusters with every other cell locked (section 3).
- The steps that flow/uyuni_rfa/eco.tcl shares with it (annotation, fill,
  the route until clean, extraction, reports and netlist) are in
  flow/common/eco_route.tcl, which both source (section 5).

======================================  ===========  ===========
ECO stage (eco_summary.txt)             Run 020      Run 021
======================================  ===========  ===========
cells added                             364          575
  registers                             68           68, scan flops
  gates of the patch                    285          285
  repair and hold buffers               11           24
  spare cells                           -            198
cells removed, resized, moved           0, 0, 0      0, 0, 0
fill cells removed, added               382, 229     652, 385
nets rerouted                           521          569
DRC markers after the route             0            0
core_clk chain lengths                  908/908/907  930/931/930
stage time                              950 s        964 s
======================================  ===========  ===========

Of the 24 buffers, 15 are hold buffers on the scan inputs of the new links
(13 in front of new flops and 2 after them), one is a hold buffer in
u_axi_rd, and 8 came from repair_design on two nets. The sign-off's frozen
check against the release 1.2 database passed all seven items, with 82
changes allowed on the clock tree (68 new registers, five moved loads, nine
spare flops) and no other change. Its figures were cells_added 566,
cells_moved 0 and nets_rerouted 742, and the goal eco_cells_added_pct
(cells added less the 198 planned spares, over the 20,249 placed cells) was
1.82 % against 2 %. The stage lists 575 added cells and the sign-off counts
566. The difference of nine was traced after this run (run 022): the nine
TIEHI spare cells have no pin connected, and they are the only cells of
the stage's list without one, so the sign-off does not count them. The
goal therefore took 368 own cells where the change has 377. The change's
own cells are 377 of the stage's 575 (its reports/eco_cells_added.txt less
the 198 spares), 1.86 % of the placed cells, and the goal of
signoff/uyuni_rfa_2_1.toml now subtracts the 189 spares that the sign-off
counts.

2. Scan
=======

The 68 new registers are SDFHx1 scan flops. Chains 8, 9 and 10 grew from
908, 908 and 907 flops to 930, 931 and 930. The scan check now counts every
flop of a final netlist against its chain report before it shifts, and
fails on a flop that is on no chain and not in the exception list of its
level (flow/rfa_slice, flow/uyuni_rfa and flow/eco, scan_exceptions.txt).

=========================  =======  ===========  =========  ==========  ===========
Netlist                    Flops    Scan flops   On chains  Excepted    Result
=========================  =======  ===========  =========  ==========  ===========
rfa_slice (run 021)        1743     1743         1743       0           pass
uyuni_rfa 1.2 (run 021)    2984     2978         2978       6           pass
uyuni_rfa 2.0 (run 020)    3052     2978         2978       6           fail, 68
uyuni_rfa 2.1 (run 021)    3061     3055         3046       15          pass
=========================  =======  ===========  =========  ==========  ===========

The six exceptions are the reset synchronizer stages with their
asynchronous reset, and release 2.1 adds the nine spare flops. On the
netlist of release 2.0 the count failed with one line for each of the 68
plain flops, for example:

.. code-block:: text

   FAIL: flop u_order_fifo/entries[0][4]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_L) is on no chain and not in flow/uyuni_rfa/scan_exceptions.txt

``make check-scan-count-selftest`` drops the flop at chain 1 position 100
from the slice's chain report and renumbers the rest of the chain. The
count then failed on that flop alone, passed with a glob over it in the
exception list, and failed on a stale exception, an unknown master and a
missing exception list. ``make eco-check-scan`` shifted through all 12
chains of the netlist of release 2.1 and passed.

3. Spare cells
==============

The 198 spare cells are 1 % of the 19,674 placed cells of the release 1.2
top, in nine clusters of 22 beside the units of the spine: the request
port and reference table, the clamp, the split and translate stage, the
steer and order record, the row merge by the west port, the miss arbiter,
the AXI read and reorder buffer by the east port, and the two coefficient
bus stations. Each has two INVx1 and two INVx3, two BUFx2 and two BUFx4f,
three NAND2 and three NOR2, two AOI21 and two OAI21, one XOR2, one SDFHx1,
one TIEHI and the TIELO that ties every input. The integration notes give
the plan and the places. ``make spares`` on the final database of run 021:

.. code-block:: text

   instance                           master                      x_um      y_um orient area_um2  used leakage_nW
   spare_axi_rob_aoi21_0              AOI21x1_ASAP7_75t_R      262.278   143.100 R0     0.1166    no      0.126
   spare_axi_rob_aoi21_1              AOI21x1_ASAP7_75t_R      264.114   143.640 R0     0.1166    no      0.126
   spare_axi_rob_buf2_0               BUFx2_ASAP7_75t_R        266.004   142.560 R0     0.0729    no      0.134
   spare_axi_rob_buf2_1               BUFx2_ASAP7_75t_R        258.228   142.560 R0     0.0729    no      0.134
   ...
   spare_steer_order_sdfh_0           SDFHx1_ASAP7_75t_L        90.450   135.540 R0     0.3645    no      2.605
   spare_steer_order_tielo            TIELOx1_ASAP7_75t_L       90.774   135.000 R0     0.0437    no      0.002

   198 spare cells, 0 used, 19.945 um2, 87.065 nW leakage at TT

The spares take 19.945 um2 of cell area and leak 87.1 nW at TT, 0.02 % of
the top's 436.0 uW of leakage. The LVT BUFx4f and SDFH cells take 70.9 nW
of it. ``make spares-selftest`` failed, as it must, on the release 1.2
database, which holds no spare cell.

A first trial set dont_touch on the spares before the fill's
global_connect, which skips such a cell (ODB-0383), so their supply pins
stayed on no net: the sign-off's grid check failed on 396 pins and its ir
check could not count their current. dont_touch is now set after the fill.

4. Clock slew at TT
===================

The clock slew at TT rose from 26.5 ps (run 015) to 53.7 ps (run 018) on
u_clear_fabric/state[1]/CLK. The net is clknet_leaf_15_fabric_clk, driven
by clkbuf_leaf_15_fabric_clk (BUFx12_ASAP7_75t_L at 257.9, 138.8 um). It
had 18 register loads: 13 beside the buffer, and five 15 to 19 um to the
west (u_clear_fabric/state[1], u_rob/issue_binary[0], [2], [3] and [4]),
at the end of 66 um of mostly M2 and M3 wire (3.26 kohm, 10.3 fF). The
five were the five worst clock pins of the top.

No change to the clock stage caused it. Between runs 015 and 018 the only
change to cts.tcl is the removal of optimize_mirroring after the tree is
built. The tree builder, run again on a copy of the run 018 scan database,
formed the same cluster: 16 sinks whose pin span of 28.9 um passes the 30
um cluster limit, with the buffer put beside the eastern group. The
wide-leaf pass of cts.tcl splits only leaves wider than 45 um, and added
two more loads to this one. What changed is the placement that the
builder clustered, through the moved scan pins and port slew limits,
placement without mirroring and the cb_out port buffers of release 1.2. In
release 1.1 the same registers stood 1 to 4 um from their leaf buffers.

The ECO moves the five loads to the leaves of the same branch beside them
(state[1], issue_binary[3] and [4] to clknet_leaf_0_fabric_clk,
issue_binary[0] and [2] to clknet_leaf_1_fabric_clk), which are listed
exceptions of the frozen clock tree. No cell moves. A larger buffer in
place (BUFx16f) would have fitted once a DECAPx2 was removed, but the wire
sets this slew, and an estimate gave only 51.4 ps. The sign-off's clock
slew at TT is now 41.1 ps, on u_coef_station_south/out_valid$_DFF_P_/CLK,
a core_clk pin that the ECO does not touch. A full rebuild of the top's
clock stage would form the same cluster, because the trial reproduced it;
the wide-leaf pass would also have to split a leaf whose farthest load
stands more than about 15 um from its buffer.

5. Shared ECO steps
===================

flow/common/eco_route.tcl holds annotate, fill_gaps, route_until_clean,
write_extracted_layout, report_worst_paths, drc_violations and
write_final_netlist, which flow/uyuni_rfa/eco.tcl and flow/eco/eco.tcl
both source. With the change, the top's ECO stage was run again on a copy
of the run 020 build: 6_final.odb (md5 6a9cbd1b74f2f27b8a35690a3a77bf3b)
and 6_final.v came out byte-identical, the SPEF differed only in its date
line, and the SDC in its date line and the order of two derate lines of
the register file view (sorted, the two are equal). The same script made the release 1.2 top of this run,
whose database and netlist are again those of runs 018 and 020.

6. Before and after
===================

The stage's own figures come from its extraction in one session, before
and after the ECO. The sign-off's are from its own runs on each database:
release 1.2 and 2.1 in this run, release 2.0 in run 020.

==================================  ============  ============  ============  ============
Figure                              Stage, 2.1    Sign-off 1.2  Sign-off 2.0  Sign-off 2.1
==================================  ============  ============  ============  ============
setup slack, SS                     +20.8         +21.7         +16.2         +20.2
setup slack, FF                     +190.8        +190.0        +189.9        +190.8
hold slack, SS                      +12.1         +10.6         +11.4         +11.5
hold slack, FF                      +2.0          +2.9          +6.3          +2.0
worst data slew at SS               -             317.3 ps      317.3 ps      318.0 ps
clock slew at TT                    -             53.7 ps       53.7 ps       41.1 ps
clock skew (sign-off)               -             42.2 ps       43.9 ps       43.7 ps
port skew at port registers         -             23.1 ps       24.3 ps       24.5 ps
top IR drop, VDD / VSS              -             1.87 / 1.49   1.87 / 1.49   1.87 / 1.49
power at the workload               -             221.7 mW      221.9 mW      221.9 mW
leakage                             -             434.6 uW      435.9 uW      436.0 uW
placed cells                        -             19,674        20,038        20,249
cell area                           -             2725.8 um2    2772.1 um2    2798.1 um2
spare cells                         -             0             0             198
flops on chains, top                -             2978 of 2984  2978 of 3052  3046 of 3061
flat setup, func SS                 -             +21.1         +16.2         +20.5
flat hold, func SS / FF             -             +11.3 / +2.9  +11.2 / +6.3  +11.0 / +2.0
flat setup, fabric_clk SS           -             +153.3        +153.3        +142.7
skew of top registers, SS / FF      -             42.2 / 32.9   43.9 / 33.8   43.7 / 33.7
skew over both levels, SS / FF      -             44.6 / 38.4   44.6 / 38.4   44.5 / 38.2
slice budgets, least margin         -             +42.4         +25.3         +15.0
==================================  ============  ============  ============  ============

Setup at SS is +20.2 ps on cb_in_valid into the enable of the north
station's clock gate, a path that the ECO does not touch. The order
record's write enable, the worst path of release 2.0 at +16.2 ps, came out
at +21.1 ps in the stage's report (u_steer/go to
u_order_fifo/entries[7][1]); the cause of that gain was not traced. Hold at FF is +2.0 ps, on the scan
link from u_order_fifo/entries[1][2] into the new flop entries[7][4]; the
stage repairs hold to 5 ps before the route, and the route took 3 ps of it.
The five registers that moved to nearer fabric_clk leaves clock 10 to 13
ps earlier, so paths that they capture gain setup and paths that they
launch lose as much of their hold, and the flat fabric_clk setup at SS fell
from +153.3 to +142.7 ps.

7. Slice port budgets
=====================

``make eco-check-budgets`` on the final database of release 2.1, at SS with
a slice insertion delay of 150.1 ps in the slice view, in ps. The figures of
release 2.0 are those of run 020.

==========  =======  =============  =====  ======  ==========  =====  ======  ==========
Position    Clock    Worst input    Used   Margin  Worst       Used   Margin  Margin 2.0
                                                   output
==========  =======  =============  =====  ======  ==========  =====  ======  ==========
u_slice_nw  331.0    fill_data[36]  478.6  +41.4   row_valid   556.3  +43.7   +41.5 in
u_slice_ne  328.4    req_line[3]    333.9  +116.1  row_valid   585.0  +15.0   +25.3 out
u_slice_sw  331.0    fill_data[85]  475.8  +44.2   row_valid   573.3  +26.7   +29.7 out
u_slice_se  328.4    req_line[3]    329.6  +120.4  row_valid   570.3  +29.7   +37.8 out
==========  =======  =============  =====  ======  ==========  =====  ======  ==========

Release 1.2 in this run gave the least margins +42.4 ps (fill_data[36] of
u_slice_nw), +73.0 ps (row_valid of u_slice_ne), +44.4 ps and +81.4 ps.

The least margin fell from 25.3 to 15.0 ps, on row_valid of u_slice_ne. Its
worst capture is now u_order_fifo/order_head[4], a scan flop in release 2.1,
whose setup for a falling input is 18.7 ps against 2.1 ps as a DFFHQN in
release 2.0, which makes that path 7.5 ps worse than the one to
order_head[3]. The route of the row_valid branch to ``u_row_merge/eco_1552_``
also moved from M4 to M2 in the new route (wire capacitance 10.7 to 13.8
fF), which costs about 2.6 ps. These were read on the trial database,
which is the database of this run (section 6).

8. Trials
=========

The stage was tried four times on the kept build of run 020 before the
commit. Two stopped at the summary, because the func SDC, read again on
the extracted layout, sets the global core_chains and chain, and the
stitching reused the name before for a flop. One stopped on an instance
name given without the escaped brackets that odb keeps. The fourth gave the
database above, whose only sign-off failures were the grid and ir checks
of section 3 and the record check that needs a row in runs/signoff.csv.

9. Not run or left open
=======================

- The slices hold no spare cells, because their master stays that of
  release 1.2.
- Hold at FF is +2.0 ps, on the scan link from u_order_fifo/entries[1][2]
  into entries[7][4]; the stage repairs hold to 5 ps before the route.
- The mutant draw of the patched copy holds no mutant in the changed logic,
  as in run 020.
- The order head's sample-size bit and 690 remapped register inputs rest on
  the sign-off's equiv and rtl checks, as in run 020.
- The register file paths (DR-14) were measured on release 1.2 only.
