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

The views and the figures below come from run 015, the release run of
release 1.1, which built both levels from the RTL to GDS at commit e7e7703.
Both levels signed off in that run, the slice with the same figures as in
run 009. The weaknesses that remain are listed in section 12. Each figure
names its run in its table. Figures marked as estimates rest on the
typical-only SRAM views or on the slice abstract (section 11).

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
uyuni_rfa.func.sdc      constraints, func mode                  flow/constraints
uyuni_rfa.shift.sdc     constraints, shift mode                 flow/constraints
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
rfa_slice.func.sdc      slice budgets, func mode                flow/constraints
rfa_slice.shift.sdc     slice budgets, shift mode               flow/constraints
======================  ======================================  ==============================================

Each Liberty view is written in an openroad session of its own corner, from
the func constraints without set_driving_cell and without derates, because
write_timing_model would add the driving cell to every arc and the chip
derates the view again. ASAP7 has one set of extraction rules, so one
extraction serves both corners and each level has one SPEF.

The pin table has one row per pin with its direction, side, layer, centre
and the clock that times it (constant for scan_en and test_mode, which are
held by case analysis). It is checked against the ports of the RTL. The
GDS is refused when it is older than either final database.

3. Outline and pins
===================

The die is 304.528 x 276.68 um. The slices stand at (5.04, 10.0) and
(158.304, 10.0) mirrored (MX), and at (5.04, 160.84) and (158.304, 160.84)
unmirrored. The spine spans y = 115.84 to 160.84 um, and the channels between
the slices span x = 146.304 to 158.304 um.

The pins are grouped by side as below (pin table, run 015, unchanged since
run 010).

=========================  =====  ======  ============  ================================
Ports                      Pins   Side    Layers        Place (um)
=========================  =====  ======  ============  ================================
pu_req_*                   98     west    M4            y = 131.196 to 140.508
pu_row_*                   133    west    M4, M6        y = 121.500 to 140.368
core_clk, core_rst_n       2      west    M4            y = 159.804, 140.604
axi_ar*                    59     east    M4            y = 136.188 to 154.620
axi_r*                     133    east    M4            y = 136.092 to 154.524
fabric_clk, fabric_rst_n   2      east    M4            y = 153.276, 141.564
cb_in_*                    265    north   M5, M7        x = 141.776 to 167.248
cb_out_*                   265    south   M5, M7        x = 141.776 to 167.248
scan_in, scan_en           13     south   M5            x = 1.020 to 20.988
scan_out, test_mode        13     south   M7            x = 19.408 to 20.944
=========================  =====  ======  ============  ================================

4. Clocks and resets
====================

The two clocks are asynchronous to each other.

==========  ======  =========  ==========  ======================================  ========
Clock       Side    Func       Shift       Tree in the SS view (min to max)        Run
==========  ======  =========  ==========  ======================================  ========
core_clk    west    0.943 ns   5.0 ns      137.8 to 319.2 ps                       015
fabric_clk  east    1.25 ns    5.0 ns      88.2 to 107.8 ps                        015
==========  ======  =========  ==========  ======================================  ========

core_clk at the block must be the clock of the prediction unit and of the
coefficient bus owner. The chip tree is balanced to the insertion delay of
the SS view. The FF view must not be used for this, because its core_clk
tree values are inconsistent (section 12).

core_rst_n and fabric_rst_n are active low. Each may be asserted alone and
at any time, and is released inside the block through its own three-stage
synchronizer. Each must be held for at least 6.25 ns. Assertion is bounded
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
arrival at the block's own port registers (at_mean_arrival in the
constraints), so a budget does not change when the block's tree changes.
Minimum delays are 0. The ports are driven by BUFx4_ASAP7_75t_R and load
4 fF. The budgets below are those of the committed constraints.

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
figures of each position come from run 015, at SS on the final extraction of
the top and with a slice insertion delay of 150.4 ps in the slice view. They
rest on the slice abstract, so they are estimates.

==========  =========  ===============  =====  ======  ===============  =====  ======  ===
Position    Clock      Worst input      Used   Margin  Worst output     Used   Margin  Run
==========  =========  ===============  =====  ======  ===============  =====  ======  ===
u_slice_nw  323.9 ps   fill_data[12]    493.5  +26.5   req_ready        493.9  +106.1  015
u_slice_ne  322.0 ps   scan_in[1]       677.3  +22.7   scan_out[0]      596.9  +3.1    015
u_slice_sw  323.9 ps   fill_data[12]    492.8  +27.2   req_ready        503.1  +96.9   015
u_slice_se  322.0 ps   scan_in[0]       678.7  +21.3   scan_out[1]      575.4  +24.6   015
==========  =========  ===============  =====  ======  ===============  =====  ======  ===

Times are in ps, and the clock is the mean arrival at the slice registers.
Every slice pin is within its budget in func mode. The smallest margin is
that of scan_out[0] of u_slice_ne, 3.1 ps of its 600 ps output budget. This
is the scan path from the north-east slice to the scan pins at the
south-west corner.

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
signed-off power of 47.28 mW, and the block draws 221.4 mW at the workload
(both run 015). These drops rest on the typical-only SRAM power, so they
are estimates.

=================  ======  ==========  ==========  ========
Item               Share   VDD         VSS         Run
=================  ======  ==========  ==========  ========
slice              1 %     0.63 %      0.65 %      015
top                2 %     1.87 %      1.49 %      015
sum of both        3 %     2.49 %      2.14 %      015
=================  ======  ==========  ==========  ========

The drops of both levels come from the sign-off ir items of run 015. The
sum was formed from the same two reports by ``make check-ir-sum`` in that
run, which passed.

8. Test
=======

The block has 12 scan chains, stitched after placement. Shift runs both
clocks at 5 ns with scan_en and test_mode at 1, and both must be 0 in use.
The tester takes 1250 ps of the shift period on each side of the chip.

=========  ===========  ==========  =============================  ========
Chain      Domain       Flops       Through                        Run
=========  ===========  ==========  =============================  ========
0, 1       core_clk     872, 871    u_slice_nw                     015
2, 3       core_clk     872, 871    u_slice_ne                     015
4, 5       core_clk     872, 871    u_slice_sw                     015
6, 7       core_clk     872, 871    u_slice_se                     015
8, 9, 10   core_clk     908, 908,   top, stations included         015
                        907
11         fabric_clk   255         top                            015
=========  ===========  ==========  =============================  ========

Chain n runs from scan_in[n] to scan_out[n]. ``make check-scan-top`` shifts
through all 12 chains of the final netlists and passes (run 015), and
``make check-scan-slice`` passes on chains 0 and 1 of the slice alone.

9. Coefficient bus
==================

The bus owner drives cb_in_* on the north edge and takes cb_out_* on the
south edge, both on core_clk, two cycles later. The bus has no ready and no
reset, and it is not defined while scan_en is 1. The figures of this section
come from the station report and the bus slack table of the hand-off of
run 015.

The two stations are the only flops on the bus. Each holds 265 SDFHx1
registers. The valid register is clocked by the core_clk tree, and the 264
data and side registers by an ICGx1 gate whose test enable is scan_en.

=====================  ======================================  ==========================
Station                Cell extent (um)                        Gate enable
=====================  ======================================  ==========================
u_coef_station_north   x = 140.400 to 166.968,                 port cb_in_valid
                       y = 151.200 to 160.650
u_coef_station_south   x = 141.912 to 165.780,                 valid register of the
                       y = 116.100 to 125.550                  north station
=====================  ======================================  ==========================

The 265 cb_in_* pins stand at the top edge over x = 141.776 to 167.248 um,
200 on M7 and 65 on M5. Each cb_out_* pin stands at the bottom edge at the
x and on the layer of its cb_in_* bit. The bus runs in the channels at
x = 146.304 to 158.304 um, where its wires stay within x = 146.412 to
158.160 um in the north channel and x = 146.412 to 158.124 um in the south
channel, and jogs to its pins in the 10 um margins.

The three stages have the slack below, at SS and FF on the extracted top,
each corner in its own session. Stages 1 and 3 include the owner's budgets
of 470 ps.

==============================  ======  ======  ======  ======  ====
Stage                           Setup   Hold    Setup   Hold    Run
                                SS      SS      FF      FF
==============================  ======  ======  ======  ======  ====
1  cb_in_* to north station     +100.0  +23.3   +225.2  +14.1   015
2  north to south station       +587.7  +52.7   +753.6  +22.0   015
3  south station to cb_out_*    +131.7  +139.7  +256.5  +73.6   015
==============================  ======  ======  ======  ======  ====

Every stage meets setup and hold at both corners, so the minimum input
delay of 0 on cb_in_* stands. The smallest margin is the hold of stage 1 at
FF (+14.1 ps on cb_in_data[239]). The hold miss of stage 1 in run 010
(-9.0 ps at SS) went when the station clock gates were fed from the register
tree, which gives the bus inputs and the north station a common clock path
(run 012).

10. Slice abstract
==================

The top was built and timed on the slice abstract: an LEF whose obstructions
cover the whole slice outline (141.264 x 105.84 um), and Liberty views
written at SS and FF from the routed slice and its SPEF. The views carry the
slice tree at its core_clk pin, 131.7 to 169.1 ps at SS and 82.7 to 114.0 ps
at FF (run 015, the same as in run 009).

11. Estimates
=============

These figures rest on the typical-only SRAM views or on the slice abstract,
so they are estimates also in run 015.

==============================  ==========================================  ==========
Figure                          Basis                                       Run
==============================  ==========================================  ==========
SRAM path timing                typical views with 10 % derate and 80 ps    009, 015
                                of required extra setup slack
IR drops and power              macro power 4, 1.5 and 2 mW, all active     015
top timing and views            slice abstract in place of the slices       015
slice budget figures            slice abstract timing at the slice pins     015
cell counts                     slice 11,353 and top 15,040 synthesized     015
==============================  ==========================================  ==========

12. Misses and weaknesses
=========================

Run 015 passed all 17 of its steps. Both levels signed off, the slice with
27 checks passed and the top with 28, and every project check passed as
well, the summed drop check included. The top has no open miss. Its worst
slack at sign-off is +40.2 ps setup at SS and +7.1 ps hold at FF, and its
clock slew at TT is 26.5 ps against the limit of 60 ps. The worst data slew
at SS is 314.1 ps against the limit of 320 ps, at hold7480/A, a hold buffer
on cb_in_data[118]. The weaknesses below remain in the views and the layout
of run 015.

=====================  =====================================================  =====
Item                   State                                                  Run
=====================  =====================================================  =====
FF view clock tree     core_clk min clock tree path 169.9 ps above its max    015
                       96.3 ps
slice port budget      scan_out[0] of u_slice_ne uses 596.9 ps of its 600 ps  015
                       budget, an estimate on the slice abstract (section 6)
SRAM views             typical only, so the SRAM path timing, the IR drops    015
                       and the power are estimates (section 11)
SRAM layout            the kit's SRAMs and register files are empty cells     015
                       in the GDS, taken as their LEF pins by DRC and LVS
                       at both levels
=====================  =====================================================  =====
