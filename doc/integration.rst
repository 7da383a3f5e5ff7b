.. ============================================================================
.. integration.rst : uyuni-rfa notes for chip integration
.. ============================================================================

=============================
uyuni-rfa integration notes
=============================

1. Design
=========

uyuni_rfa is delivered as one hard block of 304.528 x 276.68 um in ASAP7. It
holds four placements of the hardened slice rfa_slice at its corners and the
top logic in a spine between them. The SoC places one block for each decoder
core. The block uses every metal layer up to M9, so no chip wire crosses it.
Its function, floorplan and budgets are given in the block specification,
and its port behaviour in the interface document.

Release 2.2 is a metal-only ECO on the top of release 2.1. From release 2.2
a line whose AXI read returns a burst of other than four beats fails, as a
line with an error response does (block specification, section 12.4). The
change is made by connecting six spare cells of release 2.1 by new wires,
so every cell of 2.1, its place and the base layers stay as they were.

Release 2.1 is an ECO on the top of release 1.2. It carries the function
of release 2.0, in which an error row that is a data row carries mid-grey
samples in place of zero data (block specification, section 12.3). Its 68 new registers are scan flops on the
core_clk chains, five fabric_clk registers hang from other leaves of their
clock branch, and 198 spare cells stand in free sites along the spine. The
change is made in the top only. The four slices are the released master,
with the same netlist, GDS and sign-off.

The views of release 2.2 come from run 023, its release run, which built
release 1.2 from the RTL to GDS at commit 3c1d4d4, applied the ECOs of
releases 2.1 and 2.2 and signed off the slice and the three tops. Sections
1.2, 1.3, 6, 8.2 and 12 give figures of release 2.2 from that run. A table
that names run 021 gives a figure of release 2.1, which run 023 rebuilt
byte for byte, and that figure holds for release 2.2 unless section 1.2
says otherwise. A table that names run 020 gives a figure of release 2.0,
and one that names run 018 a figure of release 1.2, whose slice and top
runs 020, 021 and 023 rebuilt byte for byte. The weaknesses that remain are listed in
section 12. Figures marked as estimates rest on the typical-only SRAM
views or on the slice abstract (section 11). Release 3.0 was signed off in
run 027 at commit 54fe239. Section 1.1 gives what it changes with figures
of that run; the other sections give those of release 2.2.

1.1 Changes from release 2.2
----------------------------

Release 3.0 is a rebuild of both levels from the RTL, with the function of
release 2.2, a clock gate in front of every SRAM clock pin, and
pu_req_ready and pu_row_valid gated by the synchronized core reset, so
that both fall as core_rst_n falls (block specification, sections 2.4,
3.1 and 15.1). The two outputs now have a timing path from the core reset
synchronizer. The outline, the floorplan, the
macro places, the pins and the port budgets are those of release 2.2, and
``make check-lef`` holds the top LEF and the slice LEF pin for pin to those
of release 2.2. Every other view is new, and the chip team takes it again.

======================  ====================================================
View                    Release 3.0 against 2.2
======================  ====================================================
uyuni_rfa.lef           keep: pin for pin equal to 2.2 (run 027)
pins.csv                keep: the same pins
uyuni_rfa.v,            take again: both levels rebuilt, 38 ICGs in front
rfa_slice.v             of the SRAM clock pins, spare cells in the slice
uyuni_rfa.spef,         take again
rfa_slice.spef
uyuni_rfa_slow.lib,     take again: written from the databases of 3.0
uyuni_rfa_fast.lib,
rfa_slice views
uyuni_rfa.gds           take again
uyuni_rfa.func.sdc,     take again: written from the database of 3.0
uyuni_rfa.shift.sdc
power figures           take again: 27.54 mW a slice and 136.36 mW for the
                        block in run 027 (47.3 and 221.9 mW in run 023)
======================  ====================================================

For test, each gate's test enable is scan_en. In shift every gate is open
and every SRAM sees the free clock, as in release 2.2. In capture the
functional enables gate the SRAM clocks, so a pattern that writes or reads
an SRAM must set the enable of that port in the state it shifts in. The
gate latches are not scan elements. The slice gains 88 spare cells in four
clusters (section 8.2), whose four spare flops are on no chain and are in
the slice's exception list.

1.2 Changes from release 2.1
----------------------------

Release 2.2 is the layout of release 2.1 with new wires. Ports, pins,
outline, cells, their places and the base layers are those of 2.1, and the
top LEF is pin for pin equal to that of 1.2 (``make eco22-check-lef`` at
commit 3c1d4d4). The chip team takes these views of release 2.2 in place
of those of release 2.1, and orders the masks of section 1.3.

======================  ====================================================
View                    Release 2.2 against 2.1
======================  ====================================================
uyuni_rfa.v             take again: six spare cells of the cluster axi_rob
                        are connected, six new nets
uyuni_rfa.spef          take again: the changed nets are routed anew
                        (section 1.3)
uyuni_rfa_slow.lib,     take again: written from the database of 2.2
uyuni_rfa_fast.lib
uyuni_rfa.gds           take again: metal and via layers of section 1.3
uyuni_rfa.func.sdc,     take again: written from the database of 2.2; every
uyuni_rfa.shift.sdc     port delay is unchanged
scan chain lengths      keep: no scan connection changes (section 8)
uyuni_rfa.lef           keep: equal to 1.2, 2.0 and 2.1
pins.csv                keep: equal to 1.2, 2.0 and 2.1
rfa_slice views         keep: byte-identical (LEF, Liberty, netlist, SPEF,
                        SDCs)
======================  ====================================================

The views of release 2.2 are those that ``make handoff`` wrote into
build/handoff in run 023 at commit 3c1d4d4, and ``git checkout 3c1d4d4 &&
make signoff NUM_CORES=8`` writes them again. On main, ``make handoff``
writes the views of the top built from rtl/, which is not a signed-off
release. Release 2.1 is built again from commit 8956398 by ``make
signoff``.

1.3 Masks of release 2.2
------------------------

A change in metal alone needs new masks only for the layers that it
changes. ``make eco22-check-masks`` at commit 3c1d4d4 compared the GDS of
release 2.2 with that of release 2.1 layer by layer, flattened, and found
the seven layers below changed and the other 43 layers of the GDS equal,
every base layer among them. The table gives the shapes of each layer that
differ between the two. On main, ``make check-masks`` makes the same
comparison between two named GDS files (command reference, section 4).

=========  ===========  ============  =============
Layer      GDS layer    Shapes        Area (um2)
=========  ===========  ============  =============
M1         19/0         17            0.0031
V1         21/0         41            0.0133
M2         20/0         101           2.1466
V2         25/0         161           0.0522
M3         30/0         95            3.8543
V3         35/0         48            0.0207
M4         40/0         22            1.3572
=========  ===========  ============  =============

The 13 nets whose pins change were routed anew with no room above M4. The
detailed router also rerouted two other nets on M1 to M4, the clock root
clknet_0_fabric_clk, whose access to a pin beside the spare cluster moved
by 0.1 um, and u_miss_arb/net2972 by the miss arbiter, which a detailed
route of the unchanged database of 2.1 reroutes as well.

1.4 Changes from release 2.0
----------------------------

Release 2.1 is the layout of release 1.2 with cells added, as release 2.0
was, and has the same function as release 2.0. No cell of 1.2 was moved or
removed, ports, pins and outline are the same, and the top LEF is pin for
pin equal to that of 1.2 (``make eco-check-lef`` at commit 8956398). The
chip team takes these views of release 2.1 in place of those of release
2.0.

======================  ====================================================
View                    Release 2.1 against 2.0
======================  ====================================================
uyuni_rfa.v             take again: the 68 new registers are SDFHx1 scan
                        flops on chains 8 to 10, five fabric_clk registers
                        are on other clock leaves, and 198 spare cells are
                        added
uyuni_rfa.spef          take again: the ECO's nets are routed anew
uyuni_rfa_slow.lib,     take again: written from the database of 2.1
uyuni_rfa_fast.lib
uyuni_rfa.gds           take again: new cells, spare cells, their wires and
                        the fill around them
uyuni_rfa.func.sdc,     take again: written from the database of 2.1, whose
uyuni_rfa.shift.sdc     reference registers may differ (section 5); every
                        port delay is unchanged
scan chain lengths      take again: chains 8, 9 and 10 hold 930, 931 and
                        930 flops in place of 908, 908 and 907 (section 8)
uyuni_rfa.lef           keep: equal to 1.2 and 2.0
pins.csv                keep: equal to 1.2 and 2.0
rfa_slice views         keep: byte-identical (LEF, Liberty, netlist, SPEF,
                        SDCs)
======================  ====================================================

In release 2.1 (commit 8956398), ``make handoff`` wrote the views of
release 2.1 into build/handoff, and ``make handoff-1.2`` those of release
1.2 into build/handoff_1_2. Release 2.0 is built again from commit 882ba0f
by ``make signoff``.

1.5 Release 2.0 against release 1.2
-----------------------------------

Release 2.0 is the layout of release 1.2 with cells added. No cell of 1.2
was moved or removed, ports, pins and outline are the same, and the top
LEF is pin for pin equal to that of 1.2 (``make eco-check-lef`` at commit
882ba0f). The chip team takes these views again and keeps the rest.

======================  ====================================================
View                    Release 2.0 against 1.2
======================  ====================================================
uyuni_rfa.v             take again: 364 cells added, none removed
uyuni_rfa.spef          take again: 521 nets rerouted
uyuni_rfa_slow.lib,     take again: area, arcs and tree paths written from
uyuni_rfa_fast.lib      the ECO's database (tree paths within 1.5 ps of
                        1.2, section 4)
uyuni_rfa.gds           take again: the new cells, their wires and the fill
                        around them
uyuni_rfa.func.sdc,     take again: the mean core_clk arrival is 2.1 ps later
uyuni_rfa.shift.sdc     with the 68 new registers, so the SDCs name another
                        reference register; every port delay is unchanged
uyuni_rfa.lef           keep: byte-identical
pins.csv                keep: byte-identical
rfa_slice views         keep: byte-identical (LEF, Liberty, netlist, SPEF,
                        SDCs)
======================  ====================================================

1.6 Changes from release 1.1
----------------------------

Release 1.2 has the RTL of release 1.1. The chip team takes every view
again, because the layout changed. The changes that reach the chip are
these.

====================  ===============================================  ===============================================
Item                  Release 1.1 (run 015)                            Release 1.2 (run 018)
====================  ===============================================  ===============================================
scan and test pins    south edge, x = 1.0 to 21.0 um, M5 and M7        west edge, y = 116.9 to 124.8 um, M4 and M6
prediction unit pins  west edge, y = 121.5 to 159.8 um                 west edge, y = 125.9 to 159.8 um
port slew             not limited, scan_out up to 381 ps at SS         320 ps on every port in both modes' SDCs
hand-off SDCs         copies of the flow's, which need the sign-off    self-contained, port delays against named
                      tool's at_mean_arrival                           register clock pins, read back in sta
FF view, core_clk     min tree path 169.9 ps above max 96.3 ps         min 169.5 ps, max 211.8 ps (rise)
SS view, core_clk     min 137.8 ps, max 319.2 ps (rise)                min 267.3 ps, max 321.3 ps (rise)
SS view, fabric_clk   max 107.8 ps (rise)                              max 121.5 ps, SRAM write clocks counted
top setup, hold       +40.2 ps SS, +7.1 ps FF                          +21.7 ps SS, +2.9 ps FF
====================  ===============================================  ===============================================

2. Hand-off views
=================

``make handoff`` writes the views below into build/handoff from the final
databases of one run and from committed files. It fails when a view cannot
be written, and it checks at the end that every view exists and is not
empty (views.txt lists them with their sizes).

======================  ======================================  ==============================================
File                    Contents                                Source
======================  ======================================  ==============================================
uyuni_rfa.gds           top with the four slices merged         chip-gds of the run, checked for four placed,
                                                                non-empty slices
uyuni_rfa.lef           abstract with pins and obstructions     final top database
uyuni_rfa_slow.lib      timing model at SS, func mode           final top database and its SPEF
uyuni_rfa_fast.lib      timing model at FF, func mode           final top database and its SPEF
uyuni_rfa.v             gate netlist                            final top database
uyuni_rfa.spef          parasitics, SS and FF                   extraction of the routed top
uyuni_rfa.func.sdc      constraints, func mode                  flow constraints with the reference pins of
                                                                the final database, read back in sta
uyuni_rfa.shift.sdc     constraints, shift mode                 as above
pins.csv                pin assignment                          final top database and func constraints
coef_stations.txt       coefficient bus stations, pins and      final top database
                        channel
coef_bus_slack.csv      slack of the three bus stages, SS       final top database and its SPEF
                        and FF
rfa_slice.lef           slice abstract                          slice abstract the top was built on
rfa_slice_slow.lib      slice timing model at SS                slice abstract the top was built on
rfa_slice_fast.lib      slice timing model at FF                slice abstract the top was built on
rfa_slice.v             slice gate netlist                      final slice database
rfa_slice.spef          slice parasitics, SS and FF             extraction of the routed slice
rfa_slice.func.sdc      slice budgets, func mode                flow constraints with the reference pin of
                                                                the final slice, read back in sta
rfa_slice.shift.sdc     slice budgets, shift mode               as above
======================  ======================================  ==============================================

Each Liberty view is written in an openroad session of its own corner, from
the func constraints without set_driving_cell and without derates, because
write_timing_model would add the driving cell to every arc and the chip
derates the view again. write_timing_model leaves the slices' own tree
latency out of the clock tree paths that it writes and does not count the
SRAM write clocks, so flow/handoff/tree_paths.tcl rewrites the min and max
tree path of each clock from the earliest and latest sink of the final
database in the same session (section 4). ASAP7 has one set of extraction
rules, so one extraction serves both corners and each level has one SPEF.

The flow's constraints count the port budgets from the mean clock arrival
through at_mean_arrival, a procedure of the sign-off tool. The hand-off
SDCs are self-contained. flow/handoff/sdc.tcl reads the flow SDC on the final
database with both corners loaded, and writes each at_mean_arrival as the
register clock pin that it chose, named as in the handed-off netlist, with
that register's arrival at SS and FF in a comment. Each SDC is then read
in sta with only the handed-off netlist, Liberty and SPEF, at SS and at FF,
and make stops on any warning, a port without input or output delays, or
an unconstrained endpoint. In shift mode OpenSTA passes no clock edge
through the station clock gates, whose test enable scan_en holds at 1, so
the 1056 station registers behind them are reported apart in that read and
are not timed by a stock OpenSTA session. The sign-off times them.

The pin table has one row per pin with its direction, side, layer, centre
and the clock that times it (constant for scan_en and test_mode, which are
held by case analysis). It is checked against the ports of the RTL. The
GDS is refused unless the stamp that the chip GDS step leaves beside it
holds the hashes of both final databases.

3. Outline and pins
===================

The die is 304.528 x 276.68 um. The slices stand at (5.04, 10.0) and
(158.304, 10.0) mirrored (MX), and at (5.04, 160.84) and (158.304, 160.84)
unmirrored. The spine spans y = 115.84 to 160.84 um, and the channels between
the slices span x = 146.304 to 158.304 um.

The pins are grouped by side as below (pin table, run 017). Release 1.2
moved the scan and test pins from the south edge at x = 1.0 to 21.0 um to
the lowest 8 um of the west edge within the spine, so that their port
buffers stand beside them. The other groups kept their sides, and the
prediction unit pins moved up by up to 4.4 um to make room.

=========================  =====  ======  ============  ================================
Ports                      Pins   Side    Layers        Place (um)
=========================  =====  ======  ============  ================================
pu_req_*                   98     west    M4            y = 131.196 to 140.508
pu_row_*                   133    west    M4, M6        y = 125.904 to 139.088
core_clk, core_rst_n       2      west    M4            y = 159.804, 140.604
scan_in, scan_en           13     west    M4, M6        y = 116.892 to 124.764
scan_out, test_mode        13     west    M4, M6        y = 117.180 to 124.496
axi_ar*                    59     east    M4            y = 136.188 to 154.620
axi_r*                     133    east    M4            y = 136.092 to 154.524
fabric_clk, fabric_rst_n   2      east    M4            y = 153.276, 141.564
cb_in_*                    265    north   M5, M7        x = 141.776 to 167.248
cb_out_*                   265    south   M5, M7        x = 141.776 to 167.248
=========================  =====  ======  ============  ================================

4. Clocks and resets
====================

The two clocks are asynchronous to each other. Each clock may run at its
rated period below or slower, at any ratio to the other.

==========  ======  =========  ==========  ======================================  ========
Clock       Side    Func       Shift       Tree in the SS view (min to max, rise)  Run
==========  ======  =========  ==========  ======================================  ========
core_clk    west    0.943 ns   5.0 ns      268.5 to 322.8 ps                       021
fabric_clk  east    1.25 ns    5.0 ns      91.6 to 117.3 ps                        021
==========  ======  =========  ==========  ======================================  ========

core_clk at the block must be the clock of the prediction unit and of the
coefficient bus owner. The chip tree is balanced to the insertion delay of
the SS view.

Each view gives every clock a min and a max clock tree path that bracket
the latency of every sink of the final database at its corner: the top's
registers, the SRAM read and write clocks, and the slices' registers, whose
latency is that of the slice pin plus the slice tree from the slice view.
write_timing_model alone wrote the slice pin latency without the slice tree
and left the SRAM write clocks out, so in release 1.1 the FF view gave
core_clk a min of 169.9 ps above a max of 96.3 ps. The figures below are
those of the release 2.1 views (run 021), as written by write_timing_model
and as rewritten from the sinks, in ps, rise then fall. The 68 registers
that the ECO adds make 2802 core_clk sinks in place of 2734. The fabric_clk
max at SS fell from 121.5 ps (release 2.0) to 117.3 ps, because the five
registers that set it, at the far end of clknet_leaf_15_fabric_clk, hang
from nearer leaves in release 2.1 (section 1).

=======  ==========  ===============  ===============  ===============  ===============
Corner   Clock       min written      min in view      max written      max in view
=======  ==========  ===============  ===============  ===============  ===============
SS       core_clk    268.5 / 149.8    268.5 / 294.8    322.8 / 356.1    322.8 / 356.1
SS       fabric_clk  91.6 / 101.7     91.6 / 101.7     111.4 / 120.0    117.3 / 125.4
FF       core_clk    170.4 / 177.6    170.4 / 177.6    99.2 / 104.8     212.5 / 224.3
FF       fabric_clk  56.2 / 57.9      56.2 / 57.9      69.1 / 71.2      71.9 / 73.8
=======  ==========  ===============  ===============  ===============  ===============

The earliest core_clk sink is u_miss_arb/held_line[9] at both corners for
a rising edge. The latest is a register of u_coef_station_south at SS and
a register of u_slice_sw at FF. The latest fabric_clk sink is now the write
clock of the reorder buffer's low register file. In flat timing with both netlists, read on
the release 1.1 build, the slices' registers came up to 5.1 ps later than
the slice view gives, because the slice views are written with an ideal
slew at the slice clock pin (section 12).

core_rst_n and fabric_rst_n are active low. Each may be asserted alone and
at any time, and is released inside the block through its own three-stage
synchronizer. Each must be held for at least five cycles of the slower
clock (6.25 ns at the rated clocks). Assertion is bounded
by 943 ps on chip in both modes, and removal is not checked. In test_mode
the synchronizers pass the ports straight through.

fabric_rst_n must also be the ARESETn of the interconnect port that serves
the block, so that no beat of an earlier read returns after a fabric reset.
After a core reset the reference table keeps its words but marks every
reference as not loaded, so the prediction unit must write words 0 and 1 of
each reference again. pu_req_ready shows when the block accepts packets.

5. Port budgets
===============

Every port budget is an input or output delay referenced to the mean clock
arrival over the top's registers of its clock, the SRAMs and slices left
out, so a budget does not change when the block's tree changes. The hand-off
SDCs give that reference as the register clock pin nearest the mean at both
corners (-reference_pin), which the func SDC names with its arrival:
u_translate/address_way_mask[0] for core_clk and u_axi_rd/beat_data[9]
for fabric_clk in release 2.1 (run 021). Release 2.0 named
u_translate/address_offset[0] and u_axi_rd/address_line[4], and release 1.2
names u_req_cdc/entries[4][1] for core_clk, because its mean arrival is
2.1 ps earlier without the ECO's registers. Minimum delays are 0. The ports are driven by
BUFx4_ASAP7_75t_R, load 4 fF and are held to a slew of 320 ps. The budgets
below are those of the committed constraints.

===================================  ==========  =========  ==========  ==========
Ports                                Clock       Input max  Output max  Shift mode
===================================  ==========  =========  ==========  ==========
pu_req_*, pu_row_*                   core_clk    425 ps     425 ps      as func
cb_in_*, cb_out_*                    core_clk    470 ps     470 ps      as func
axi_*                                fabric_clk  690 ps     690 ps      as func
scan_in, scan_out 0 to 10            core_clk    236 ps     236 ps      1250 ps
scan_in, scan_out 11                 fabric_clk  313 ps     313 ps      1250 ps
core_rst_n, fabric_rst_n             own clock   0 ps                   1250 ps
===================================  ==========  =========  ==========  ==========

6. Slice budgets
================

The slice has one set of port budgets (rfa_slice.func.sdc and
rfa_slice.shift.sdc), valid in all four positions and referenced to the mean
core_clk arrival at the slice's port registers.

====================================  ==========  ===========
Ports                                 Input       Output
====================================  ==========  ===========
req_*, row_*, core_rst_n              450 ps      600 ps
miss_*                                560 ps      600 ps
fill_*                                520 ps
scan_in*, scan_out* (func mode)       700 ps      600 ps
scan_in*, scan_out* (shift mode)      1500 ps     1500 ps
====================================  ==========  ===========

``make check-budgets`` times the final top against these budgets. The
figures of each position come from ``make eco22-check-budgets`` at commit
3c1d4d4 on release 2.2 in run 023, at SS on the final extraction of the
top and with a slice insertion delay of 150.1 ps in the slice view. They rest on the slice
abstract, so they are estimates. Release 2.1 (run 021) had the same
figures, except 478.6 ps and +41.4 ps at fill_data[36] of u_slice_nw.

==========  =========  ===============  =====  ======  ===============  =====  ======  ===
Position    Clock      Worst input      Used   Margin  Worst output     Used   Margin  Run
==========  =========  ===============  =====  ======  ===============  =====  ======  ===
u_slice_nw  331.0 ps   fill_data[36]    478.7  +41.3   row_valid        556.3  +43.7   023
u_slice_ne  328.4 ps   req_line[3]      333.9  +116.1  row_valid        585.0  +15.0   023
u_slice_sw  331.0 ps   fill_data[85]    475.8  +44.2   row_valid        573.3  +26.7   023
u_slice_se  328.4 ps   req_line[3]      329.6  +120.4  row_valid        570.3  +29.7   023
==========  =========  ===============  =====  ======  ===============  =====  ======  ===

Times are in ps, and the clock is the mean arrival at the slice registers.
Every slice pin is within its budget in func mode. The smallest margin is
that of row_valid of u_slice_ne, 15.0 ps of its 600 ps output budget. The
row merge's grey logic is a new load on each slice's row_valid, which took
up to 47.7 ps of the output margins of release 1.2 in release 2.0 (run 018:
worst output row_valid of u_slice_ne, +73.0 ps; run 020: +25.3 ps). In
release 2.1 the worst capture of that output is u_order_fifo/order_head[4],
now a scan flop whose setup is 18.7 ps against 2.1 ps as a plain flop, and
the new route of the row_valid branch to the grey logic runs on M2 in place
of M4, which together cost another 10.3 ps. In release 1.1 the least margin
was scan_out[0] of u_slice_ne with 3.1 ps, on the way to the scan pins at
the south-west corner. With those pins on the west edge, no slice scan pin
is the worst of its position any more.

7. Power grid
=============

VDD and VSS are on M9 straps, a pair every 10.8 um over the whole die. M7
and M8 straps join them to the M6 pins of each slice. In the spine the M1
and M2 rails climb to M5 and M6 stripes, which join M7, M8 and the M9
straps. The block expects flip-chip bumps of 16 um on a 50 um pitch for each rail, and its static drop is
counted from the bump footprints on the M9 straps. The chip's drop ahead of
the bumps comes on top.

The limit of 3 % per rail is shared between the levels, and the drops of
the two levels are summed as below. Each slice is loaded at its own
signed-off power of 47.29 mW, and the block draws 221.9 mW at the workload
in release 2.1 (run 021), as in release 2.0 (221.7 mW in release 1.2).
These drops rest on the typical-only SRAM power, so they are estimates.

=================  ======  ==========  ==========  ========
Item               Share   VDD         VSS         Run
=================  ======  ==========  ==========  ========
slice              1 %     0.65 %      0.67 %      021
top                2 %     1.87 %      1.49 %      021
sum of both        3 %     2.52 %      2.17 %      021
=================  ======  ==========  ==========  ========

The drops of both levels come from the sign-off ir items of run 021, on
release 2.1 and on release 1.2 alike. The sum was formed from the same
reports by ``make eco-check-ir-sum`` and ``make check-ir-sum`` in that run
(commit 8956398), which passed.

8. Test and spare cells
=======================

The block has 12 scan chains, stitched after placement. Shift runs both
clocks at 5 ns with scan_en and test_mode at 1, and both must be 0 in use.
The tester takes 1250 ps of the shift period on each side of the chip.
The table gives the chains of release 2.1, which release 2.2 keeps.

=========  ===========  ==========  =============================  ========
Chain      Domain       Flops       Through                        Run
=========  ===========  ==========  =============================  ========
0, 1       core_clk     872, 871    u_slice_nw                     021
2, 3       core_clk     872, 871    u_slice_ne                     021
4, 5       core_clk     872, 871    u_slice_sw                     021
6, 7       core_clk     872, 871    u_slice_se                     021
8, 9, 10   core_clk     930, 931,   top, stations included         021
                        930
11         fabric_clk   255         top                            021
=========  ===========  ==========  =============================  ========

Chain n runs from scan_in[n] to scan_out[n]. In release 1.2 and 2.0,
chains 8, 9 and 10 hold 908, 908 and 907 flops. The 68 registers that the
ECO adds (the sample-size bit of the 64 order entries and of the order
head, block_wide and row_wide of u_split, address_wide of u_translate) are
SDFHx1 scan flops in release 2.1, with scan enable on scan_en. Each sits
between the two flops of chain 8, 9 or 10 whose link it lengthens least,
and the three chains stay within one flop of each other's length. In
release 2.0 they were plain flops on no chain.

8.1 Flop counts
---------------

The scan check (``make check-scan-slice``, ``make check-scan-top``, and
``make eco-check-scan`` on release 2.1 at commit 8956398) counts every flop
of a final netlist against the chain report before it shifts through the
chains. A flop that is on no chain fails unless its level's exception list
names it with a reason. The counts below were taken on the final netlists
of run 021, and on the netlist of release 2.0 from run 020.

=========================  =======  ===========  =========  ==========  ===========
Netlist                    Flops    Scan flops   On chains  Excepted    Result
=========================  =======  ===========  =========  ==========  ===========
rfa_slice                  1743     1743         1743       0           pass
uyuni_rfa, release 1.2     2984     2978         2978       6           pass
uyuni_rfa, release 2.0     3052     2978         2978       6           fails, 68
                                                                        flops on no
                                                                        chain
uyuni_rfa, release 2.1     3061     3055         3046       15          pass
uyuni_rfa, release 2.2     3061     3055         3046       15          pass, run 023
=========================  =======  ===========  =========  ==========  ===========

The six exceptions of every top are the stages of u_core_reset_sync and
u_fabric_reset_sync. They are DFFASRHQNx1 flops with an asynchronous reset,
which no ASAP7 scan flop has. Release 2.1 adds the nine spare flops
(section 8.2), whose clock and inputs are tied low. The counts do not
include the slices' flops at the top, because each slice netlist is
counted on its own.

8.2 Spare cells
---------------

Release 2.1 carries 198 spare cells, so that a fix after the masks are made
can be a metal-only change. The figure is 1 % of the 19,674 placed cells
of the release 1.2 top, rounded up to nine clusters of 22 cells. The mix of
each cluster is drawn from the top's own netlist.

===================  ======  ==========================================
Cell                 Count   Use in the top's netlist (release 1.2)
===================  ======  ==========================================
INVx1_ASAP7_75t_R    2       1703 instances
INVx3_ASAP7_75t_R    2       82
BUFx2_ASAP7_75t_R    2       2839
BUFx4f_ASAP7_75t_L   2       119
NAND2x1_ASAP7_75t_R  3       989
NOR2x1_ASAP7_75t_R   3       754
AOI21x1_ASAP7_75t_R  2       198
OAI21x1_ASAP7_75t_R  2       103
XOR2x2_ASAP7_75t_R   1       124
SDFHx1_ASAP7_75t_L   1       2978, the top's scan flop
TIEHIx1_ASAP7_75t_L  1       206
TIELOx1_ASAP7_75t_L  1       20, ties the cluster's inputs
===================  ======  ==========================================

Every input of a cluster, the spare flop's clock, scan enable and scan
input among them, is tied to the cluster's TIELO cell (net
spare_CLUSTER_tie), and every output is open. The cells are named
spare_CLUSTER_KIND_N (the tie cell spare_CLUSTER_tielo), carry dont_touch,
and are connected to VDD and VSS. They were placed in free sites beside
the units below with every other cell locked. The place is the mean of the
cluster's cells in run 021, in um.

=================  ===============================  ==============  ===============
Cluster            Beside                           Place (x, y)    Extent (x, y)
=================  ===============================  ==============  ===============
req_table          u_req_in and u_ref_table         20.4, 135.8     16.7 to 25.7,
                                                                    134.7 to 137.4
row_merge          u_row_merge by the west port     22.3, 126.0     18.4 to 26.8,
                                                                    125.3 to 128.8
clamp              u_clamp                          43.0, 140.6     38.3 to 53.4,
                                                                    139.1 to 142.3
split_translate    u_split and u_translate          71.8, 139.1     67.9 to 76.0,
                                                                    138.5 to 139.9
steer_order        u_steer and u_order_fifo         94.1, 134.8     90.5 to 100.5,
                                                                    132.3 to 136.9
station_north      u_coef_station_north             152.1, 154.9    147.0 to 156.2,
                                                                    153.6 to 156.1
station_south      u_coef_station_south             152.1, 120.9    148.0 to 156.2,
                                                                    119.9 to 122.0
miss_arb           u_miss_arb                       209.5, 139.3    205.8 to 214.1,
                                                                    138.8 to 140.7
axi_rob            u_axi_rd and u_rob by the east   261.7, 142.8    257.9 to 266.8,
                   port                                             142.0 to 143.6
=================  ===============================  ==============  ===============

The spare cells take 19.945 um2 and leak 87.1 nW at TT, of which the
LVT BUFx4f and SDFH cells take 70.9 nW. ``make spares`` at commit 3c1d4d4
listed the spare cells of a database with their master, place,
orientation, area, leakage and whether a later ECO has used them, and
failed unless it found the 198 planned; on main it lists those of the
final top and slice of the build (command reference, section 4). The
slices of release 2.2 hold no spare cells, because their master is the
released one of release 1.2 (section 12).

Release 2.2 uses six spare cells of the cluster axi_rob, listed with their
function in the flow notes, section 9. Their inputs left the tie net and
their outputs drive new nets, and they no longer carry dont_touch. The
table gives the cells left in each cluster after release 2.2, tie cells
apart, from ``make eco22-spares`` at commit 3c1d4d4.

=================  ========================================  ======
Cluster            Left after release 2.2                    Of
=================  ========================================  ======
axi_rob            14: 2 INVx3, 2 BUFx2, 2 BUFx4f, 2 NAND2,  20
                   2 AOI21, 2 OAI21, XOR2, SDFHx1
clamp              20                                        20
miss_arb           20                                        20
req_table          20                                        20
row_merge          20                                        20
split_translate    20                                        20
station_north      20                                        20
station_south      20                                        20
steer_order        20                                        20
=================  ========================================  ======

The cluster axi_rob has no INVx1 and no NOR2 left. A later fix there can
take an INVx3 for an inverter and a NAND2 with inverted inputs for a NOR2,
or the cells of the miss arbiter's cluster, 52 um to the west.

9. Coefficient bus
==================

The bus owner drives cb_in_* on the north edge and takes cb_out_* on the
south edge, both on core_clk, two cycles later. The bus has no ready and no
reset, and it is not defined while scan_en is 1. The figures of this section
come from the station report and the bus slack table of the hand-off of
release 2.1 in run 021.

The two stations are the only flops on the bus. Each holds 265 SDFHx1
registers. The valid register is clocked by the core_clk tree, and the 264
data and side registers by an ICGx1 gate whose test enable is scan_en.

=====================  ======================================  ==========================
Station                Cell extent (um)                        Gate enable
=====================  ======================================  ==========================
u_coef_station_north   x = 140.454 to 165.888,                 port cb_in_valid
                       y = 151.200 to 160.650
u_coef_station_south   x = 141.426 to 164.268,                 valid register of the
                       y = 116.100 to 125.550                  north station
=====================  ======================================  ==========================

The 265 cb_in_* pins stand at the top edge over x = 141.776 to 167.248 um,
200 on M7 and 65 on M5. Each cb_out_* pin stands at the bottom edge at the
x and on the layer of its cb_in_* bit. The bus runs in the channels at
x = 146.304 to 158.304 um, where its wires stay within x = 146.349 to
158.229 um in the north channel and x = 146.349 to 158.193 um in the south
channel, and jogs to its pins in the 10 um margins. M3 is closed to global
routing in the channels and in those margins, so the bus runs mainly on M5
and M7 there. Each cb_out_* pin is driven by a BUFx16f at the south edge of
the spine, about 120 um of wire away, because no row stands in the channel.

The three stages have the slack below, at SS and FF on the extracted top,
each corner in its own session. Stages 1 and 3 include the owner's budgets
of 470 ps.

==============================  ======  ======  ======  ======  ====
Stage                           Setup   Hold    Setup   Hold    Run
                                SS      SS      FF      FF
==============================  ======  ======  ======  ======  ====
1  cb_in_* to north station     +20.2   +11.5   +191.8  +12.1   021
2  north to south station       +558.3  +51.3   +725.8  +20.3   021
3  south station to cb_out_*    +156.5  +129.4  +257.3  +71.4   021
==============================  ======  ======  ======  ======  ====

Every stage meets setup and hold at both corners, so the minimum input
delay of 0 on cb_in_* stands. The smallest margin is the setup of stage 1
at SS (+20.2 ps, cb_in_valid into the enable of the north station's clock
gate), which is also the worst setup path of the top. The gate is clocked
about 140 ps before the mean arrival, so its enable has that much less of
the period than a register would.

10. Slice abstract
==================

The top was built and timed on the slice abstract: an LEF whose obstructions
cover the whole slice outline (141.264 x 105.84 um), and Liberty views
written at SS and FF from the routed slice and its SPEF. The views carry the
slice tree at its core_clk pin, 131.8 to 168.3 ps at SS and 82.3 to 113.3 ps
at FF for a rising edge (run 018). The views are written with an ideal slew
at that pin, so the slice tree reads a few ps earlier in them than in flat
timing, where the top tree drives the pin.

11. Estimates
=============

These figures rest on the typical-only SRAM views or on the slice abstract,
so they are estimates also in run 021.

==============================  ==========================================  ==========
Figure                          Basis                                       Run
==============================  ==========================================  ==========
SRAM path timing                typical views with 10 % derate and 80 ps    009, 018
                                of required extra setup slack
IR drops and power              macro power 4, 1.5 and 2 mW, all active     021
top timing and views            slice abstract in place of the slices       021
slice budget figures            slice abstract timing at the slice pins     021
cell counts                     slice 11,353 and top 15,040 synthesized,    018, 021
                                15,701 in the netlist of release 2.0 and
                                2.1
==============================  ==========================================  ==========

12. Misses and weaknesses
=========================

Run 023 passed all 44 of its steps. The slice and the tops of releases
1.2, 2.1 and 2.2 signed off, and every project check passed on the tops of
1.2 and 2.2, the summed drop check included. Release 2.2 has no open miss.
Its worst slack at sign-off is +20.2 ps setup at SS and +2.0 ps hold at
FF, and its clock slew at TT is 41.1 ps against the limit of 60 ps (53.7
ps in release 1.2 and 2.0). The worst data slew at SS is 318.0 ps against
the limit of 320 ps, at u_miss_arb/_1501_/A1. No port of either level is
over its slew limit. The weaknesses below remain in the views and the
layout of release 2.2. The rows that name run 021 hold for release 2.2
unchanged.

=====================  =====================================================  =====
Item                   State                                                  Run
=====================  =====================================================  =====
spare cells left       the cluster axi_rob has no INVx1 and no NOR2 left      023
                       after release 2.2 (section 8.2)
rerouted nets          besides the 13 nets whose pins change, release 2.2     023
                       reroutes a pin access of clknet_0_fabric_clk by the
                       spare cluster and u_miss_arb/net2972, which the
                       detailed router reroutes on the unchanged database
                       of 2.1 as well (section 1.3)
thin margins           data slew 2.0 ps under its limit, hold +2.0 ps at      021
                       FF on the scan link into
                       u_order_fifo/entries[7][4], and the output budget
                       of row_valid of u_slice_ne 15.0 ps, all passed by
                       sign-off and by the project's checks
slice spare cells      the slices hold none, because their master stays       021
                       that of release 1.2 in this release; a metal-only
                       fix inside a slice has no cell to use
ECO margins            setup at SS is +20.2 ps against +21.7 ps in release    021
                       1.2, and the output budget margin of the slices'
                       row_valid fell by up to 58.0 ps, to 15.0 ps at
                       u_slice_ne, with the new loads of the row merge and
                       the scan flop that captures it (section 6)
ECO proof              the order head's sample-size bit has a cone of more    020
                       than 20 leaves, so it rests on the sign-off's equiv
                       and rtl checks alone, as do 690 register inputs that
                       synthesis mapped anew
slice views            written with an ideal slew at the slice clock pin,     015
                       so flat timing put the slice registers up to 5.1 ps
                       later than the views' max tree path (read on the
                       release 1.1 build)
shift mode in sta      the station clock gates pass no clock edge in stock    018
                       OpenSTA while scan_en holds their test enable at 1,
                       so the hand-off SDC read-back counts 1056 endpoints
                       behind them apart, and a stock sta session leaves
                       them untimed in shift mode (section 2)
cb_out port slews      about 120 um of wire from the spine to each pin with   018
                       no row for a repeater, so the wire sets the slew
                       even behind a BUFx16f
SRAM views             typical only, so the SRAM path timing, the IR drops    018
                       and the power are estimates (section 11)
SRAM layout            the kit's SRAMs and register files are empty cells     018
                       in the GDS, taken as their LEF pins by DRC and LVS
                       at both levels
=====================  =====================================================  =====
