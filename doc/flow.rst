.. ============================================================================
.. flow.rst : uyuni-rfa flow stages, build folder, stamps and ECO flow
.. ============================================================================

======================
uyuni-rfa flow notes
======================

1. Design
=========

uyuni-rfa is built in two levels. The slice rfa_slice is taken from the RTL
to its final GDS first. Views written from the routed slice then stand in
for the four slices while the top uyuni_rfa is synthesized, placed, routed
and signed off, and the chip GDS step merges the four slices into the top's
GDS. Each level ends with a timing ECO stage (section 5). On main both
levels are built from rtl/, which holds the RTL of release 2.2 with the
changes of release 3.0 (section 2). Release 3.0 was signed off in run 027
at commit 54fe239, with every project check passed.

Releases 2.0 to 2.2 were not built from the RTL. Release 2.1 was a single
ECO stage on the released top database of release 1.2 (section 6), which
carried the logic change of release 2.0 with the new registers on the scan
chains, gave five fabric_clk registers other clock leaves and added spare
cells (section 7). Release 2.2 was a metal-only stage on the database of
release 2.1 (section 9). Sections 6 to 10 describe those stages as they
stood at commit 3c1d4d4. Their scripts, patches and sign-off configurations
stay in eco/, flow/eco/ and flow/eco_2_2/, with designs/uyuni_rfa_eco.json,
designs/uyuni_rfa_2_2.json and signoff/uyuni_rfa_2_1.toml and
uyuni_rfa_2_2.toml, as they were at that commit. The build and CI of main
do not use them, and each release is rebuilt from its commit (command
reference, section 3).

``make signoff`` runs the whole flow through scripts/signoff_all.sh, with
the steps in the table below, some of them beside others.

=====================  ======================================================
Step                   Work
=====================  ======================================================
slice_layout           slice to GDS, timing ECO stage included
signoff_slice          sign-off of the slice, beside the top's layout
top_layout             top to GDS, timing ECO stage included, chip GDS with
                       four slices
spares                 spare lists of the final top and slice
spares_selftest        the spare list must fail on the slice's floorplan and
                       on a wrong count
masks_selftest         the layer check must fail on a copy of the top's GDS
                       with one cell moved and on a missing file
handoff                views of the top in build/uyuni_rfa, four SDCs read
                       back at SS and FF
handoff_sdc            read-back must fail on each of the four broken inputs
signoff_top            sign-off of the top
project checks         11 steps on the final databases of the slice and the
                       top, beside the top's sign-off
ir_sum                 summed drop of both levels
=====================  ======================================================

In run 023, the release run of release 2.2, ``make signoff`` at commit
3c1d4d4 ran 44 steps in 101 min 42 s on 8 cores, the ECO stages of releases
2.1 and 2.2 and the sign-off of three tops among them. The run record
(runs/023_release_2_2.rst) gives the time of each of its steps.

2. RTL freeze
=============

The RTL is frozen. Files under rtl/, rtl/rfa_pkg.sv included, change only
with a written reason. One change came after the freeze, in the top only.
The rtl check of the top's sign-off on the first routed top (run 010) found
8 registers of u_split that differ from the RTL. The cause was
block_line_max[1:0] in rfa_clamp, a register without reset that is always
loaded with 3 and that synthesis kept as a constant. Those two bits are now
constants in the RTL (commit fa4fd49), and the rtl check of run 018 passes.

The slice outline was fixed with the freeze at 141.264 x 105.84 um (4:3,
14,951 um2). The slice is half its planned size. The depth of the request
queue was set to 24, the depth nearest the plan, from the counts of run
001, and no logic is added to reach a size.

Up to release 2.2 the RTL of release 1.1 was locked, and the lock check of
the sign-off compared rtl/ with it, so release 1.2 has the same RTL. The
functional changes of releases 2.0 and 2.2 were made as ECOs on the
released database, with their RTL changes as patches (sections 6 and 9).
Since commit d174e70, rtl/ is the RTL of release 2.2, with those patches
applied, and tb/ and model/ are the bench of release 2.2, which is locked:
the project never edits them (verification notes, section 1).

3. Build folder
===============

build/ holds every result and is rebuilt from the committed files. The
folders below hold the databases that other steps read.

================================  ===========================================================
Folder                            Contents
================================  ===========================================================
build/rfa_slice                   slice stages up to the final database
build/rfa_slice/abstract          views of the routed slice, read by ``make signoff`` and
                                  every top target outside CI
build/rfa_slice/abstract_place    views of the placed slice (``ABSTRACT_SOURCE=place``),
                                  read by the top of CI
build/uyuni_rfa                   top up to the final database
build/uyuni_rfa_place             top of CI, built on the views of the placed slice
build/handoff                     hand-off views of the top in ``HANDOFF_TOP``
                                  (build/uyuni_rfa)
build/checks                      reports of the project checks, the mask list and the
                                  self-tests
build/signoff                     reports of the sign-off command
================================  ===========================================================

4. Stamps and thread count
==========================

Every stage is redone on a change of the content of its inputs and never on
a date alone. Its stamp holds the hash of every file that it reads, the
layout thread count and a line of its settings, with paths relative to the
build folder and the checkout. ``make slice-stamps`` and ``make top-stamps``
write the stamps of a kept build from the current inputs without running a
stage. A stage whose inputs changed since it was built is left to be redone.

Every layout and view-writing stage runs on 8 threads (``FLOW_THREADS`` in
the Makefile), whatever ``NUM_CORES`` or ``make -j`` say. Detailed
placement, repair and routing give other databases on another thread count.
Releases 1.2 and 2.0 were built at 8 threads. The figure is in every stage
stamp, so changing it redoes the layout.

With the thread count fixed and optimize_mirroring left out (run 016), the
same commit gives the same databases. The slice of runs 016, 017 and 018
was byte-identical, as was the top's clock stage run again from one input.
Run 020 rebuilt the slice and top of run 018 and the ECO's top of run 019
byte for byte, and run 021 rebuilt the slice and top of run 018 again and
the top of release 2.1 of its last trial.

5. Timing ECO stage
===================

The timing ECO stage of each level repairs its routed database and routes
it again. If the top's ECO route leaves a marker,
flow/uyuni_rfa/routed_final.tcl writes the routed database as final instead,
without the repairs of the ECO, and the make log says so. The release run
of release 1.2 (run 018) did not need it, because the top's routed database
met its targets and the ECO had nothing to repair.

The steps that the top's timing ECO (flow/uyuni_rfa/eco.tcl) had in common
with the ECO of release 2.1 (flow/eco/eco.tcl at commit 3c1d4d4) are kept
in flow/common/eco_route.tcl, which the top's timing ECO sources and a
later functional ECO on a released top can source too. They are the
annotation with the extracted parasitics, the fill of the gaps before
routing, the detailed route run again until it is clean, the extraction,
the reports of the worst paths and of the router's violations, and the
final netlist and SDC.

The top's timing ECO repairs hold twice. Flat timing of both levels counts
the slices' registers in the mean clock arrival to which the port budgets
refer, so the coefficient-bus inputs arrive earlier there than in the top's
own reading (the flat reference pin was 16.9 ps earlier at SS than the one
that the ECO's reading picked in run 026). The first repair runs in
functional mode with 20 ps more hold uncertainty at the registers of
station one that capture a bus input within 20 ps of the margin. The
second runs with the usual margin and scan_en and test_mode free, without
the extra uncertainty, so that the scan links of station one are repaired
to the usual margin only. The procedures that judge and repair the bus
inputs are in flow/uyuni_rfa/eco_timing.tcl.

The ECO routes every signal wire again, and in run 026 that took the port
wire of cb_in_data[68] from 69.4 to 37.7 ps and left flat hold at SS 9.2 ps
short on two bus inputs that the repair had lifted on the routing stage's
parasitics. So the stage ends with up to two rounds
of flow/uyuni_rfa/eco_bus.tcl, each a session of its own, since the
extraction drops the router's patches from the database in memory. A round
reads the final layout and its extraction and judges the bus inputs with
the extra uncertainty. With none short it writes nothing. Otherwise it
repairs them as above, legalizes the new cells, routes only the nets that
changed (every signal wire again if markers are left), extracts, and writes
the final layout, netlist and SDC again, with its figures in
reports/8_eco_bus_N_summary.txt. The global route of a round may end with
congestion, which the detailed route then clears or leaves as markers. In
run 027 the first round took the bus inputs from -10.5 to -0.9 ps in this
reading and the second to -11.0 ps, and flat hold passed with +2.2 ps at
SS, about 13 ps above the top's reading with the extra uncertainty.

6. ECO of release 2.1
=====================

This section and sections 7 to 10 describe the ECO stages as they stood at
commit 3c1d4d4, where they run. Their files stay in the tree outside the
build (section 1).

Release 2.0 gives an error row that is a data row mid-grey samples in place
of zero data (block specification, section 12.3), and release 2.1 keeps
that change. At commit 3c1d4d4 its RTL, bench, model and four-state bench
changes were patches in eco/, which make applied to a copy in
build/eco/src (``make eco-src``), with rtl/, tb/ and model/ left as
released. Since commit d174e70 they are applied in rtl/, tb/, model/ and
scripts/fourstate_reset.sv.

The copy was synthesized with the top's settings (``make eco-synth``). The
modules that the patch changes were spliced into the released netlist by
flow/eco/splice.py, and the result was the netlist with which the sign-off
of the ECO compared. flow/eco/cones.py wrote the patch of the layout in
three parts.

- The new order-record bit was built as a copy of bit 3 of the layout's own
  entries (eco/registers.txt).
- Other new logic was copied from the patched synthesis and cut at every
  net whose function the layout already had.
- The grey OR gates were put in front of the loads of the arriving row data.

Release 2.1 was built as one ECO stage on the database of release 1.2, and
not as a second stage on that of release 2.0. flow/eco/eco.tcl applied the
patch and placed, repaired, routed and extracted the result (``make
eco-layout``), and ``make eco-gds`` streamed the GDS. Every cell of release
1.2 was locked whenever cells were legalized. The stage ran the steps in
the table below, each a section of flow/eco/eco.tcl. Run 019 records the
trials that led to the flow of release 2.0, on which this stage is built.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Work
   * - Patch
     - The cells and nets of the patch are added, and register inputs and
       loads are moved to the new nets. Every new register is built as the
       scan flop of the same drive and threshold voltage
       (SDFHx1_ASAP7_75t_L).
   * - Dead logic
     - Gates of the layout that the patch leaves without loads are removed.
   * - Placement
     - A new cell starts at the mean place of its placed neighbours and is
       then legalized. A new register is clocked from the leaf of the
       nearest register of its tree, with at most four new registers on a
       leaf.
   * - Clock leaves
     - Five fabric_clk registers move to other leaves of their branch
       (section 7).
   * - Scan chains
     - The 68 new scan flops are stitched into the core_clk chains 8, 9
       and 10 (section 7).
   * - Repair of the new logic
     - Slew and capacitance are repaired, and hold with a margin of 5 ps
       with the scan enables free. Setup is not repaired.
   * - Spare cells
     - 198 spare cells are placed in nine clusters (section 7), and the
       gaps are then filled.
   * - Routing
     - The nets that changed are routed again until the route is clean.
   * - Final layout
     - The layout is saved and extracted, and the reports and the netlist
       are written. A route that leaves a violation stops the stage without
       a final database.

The stage wrote the reports below into build/uyuni_rfa_eco/reports.

======================  ==================================================================
Report                  Contents
======================  ==================================================================
eco_summary.txt         cells added, removed and resized, spare cells, scan flops
                        stitched, core_clk chain lengths, nets rerouted, router
                        violations, and slack and slew before and after the stage
eco_cells_added.txt     every cell added with its master, spare cells included
eco_cells_removed.txt   every cell of release 1.2 removed with its master
eco_cells_resized.txt   every cell of release 1.2 with another master
scan_chains.txt         every scan flop of the top level by chain and position
eco_drc.rpt             violations left by the detailed router
======================  ==================================================================

In run 021 the ECO of release 2.1 added 575 cells, 198 of them spare
cells, and moved or removed no cell of release 1.2 (run 020: 364 cells for
release 2.0). The four slices are the released master, and the top LEF of
release 2.1 had to equal that of release 1.2 pin for pin
(``make eco-check-lef``). The picture below, written by ``make eco-image``,
shows the cells of release 2.1 with those of the ECO in green and the nine
spare clusters in yellow.

.. image:: ../runs/uyuni_rfa_2_1_cells.png
   :width: 320
   :alt: cells of the top of release 2.1, those of the ECO in green and the spare cells in yellow

7. Scan flops, clock leaves and spare cells
===========================================

Each of the 68 new scan flops is stitched into one of the core_clk chains
8, 9 and 10, at the link of that chain that adds the least flop-to-flop
distance where the flop stands. The three chains are kept within one flop
of each other in length. Each choice of the chains that take one flop more
is tried, with the flops handed out by regret (the flop that loses most by
waiting chooses first), and the choice with the least added distance is
kept. A new flop takes the scan input of the flop after it, which then
takes the new flop's QN, and its scan enable comes from the flop before it.
The first stage of a synchronizer keeps its second stage right behind it.
Every chain was walked back from its scan_out after stitching, and the
chain report was written anew to build/uyuni_rfa_eco/reports/scan_chains.txt.
The scan check of release 2.1 read that report (verification notes, section
6).

The tree builder gave clknet_leaf_15_fabric_clk a cluster whose buffer
stands by its eastern loads. Five registers 15 to 19 um west of that buffer
sat at the end of 66 um of M2 and M3, and their wire set the top's clock
slew at TT (53.7 ps in run 020, 41.1 ps after the move in run 021). In
release 2.1 they are moved to the
leaves of the same branch that stand beside them, as the table below gives.
No cell moves.

=======================================  =================================
Register                                 Clock leaf in release 2.1
=======================================  =================================
``u_clear_fabric/state[1]$_DFF_P_``      ``clknet_leaf_0_fabric_clk``
``u_rob/issue_binary[4]$_SDFFE_PP0P_``   ``clknet_leaf_0_fabric_clk``
``u_rob/issue_binary[3]$_SDFFE_PP0P_``   ``clknet_leaf_0_fabric_clk``
``u_rob/issue_binary[2]$_SDFFE_PP0P_``   ``clknet_leaf_1_fabric_clk``
``u_rob/issue_binary[0]$_SDFFE_PP0P_``   ``clknet_leaf_1_fabric_clk``
=======================================  =================================

The spare cells are placed after the repair, in nine clusters of 22 cells.
Each cluster stands at the mean place of the cells of the units in the
table below. For the row merge, only its cells west of 40 um are counted.
The spares take free sites with every other cell locked.

================  ==============================================
Cluster           Units
================  ==============================================
req_table         ``u_req_in``, ``u_ref_table``
clamp             ``u_clamp``
split_translate   ``u_split``, ``u_translate``
steer_order       ``u_steer``, ``u_order_fifo``
row_merge         ``u_row_merge``, cells west of 40 um
miss_arb          ``u_miss_arb``
axi_rob           ``u_axi_rd``, ``u_rob``
station_north     ``u_coef_station_north``
station_south     ``u_coef_station_south``
================  ==============================================

The mix of each cluster is drawn from the top's netlist and given in the
table below. A tie-low cell holds every input of the cluster low, including
the clock of its flop, and the outputs stay open. The spare flop is on no
clock tree and on no scan chain. Every spare cell is marked dont_touch,
which keeps it from a later repair, once its supply pins are connected. The
names begin with ``spare_`` for a later metal-only ECO to find them. ``make
spares`` lists the spare cells of the final databases of both levels
(command reference, section 4).

=========================  ======
Master                     Cells
=========================  ======
TIELOx1_ASAP7_75t_L        1
INVx1_ASAP7_75t_R          2
INVx3_ASAP7_75t_R          2
BUFx2_ASAP7_75t_R          2
BUFx4f_ASAP7_75t_L         2
NAND2x1_ASAP7_75t_R        3
NOR2x1_ASAP7_75t_R         3
AOI21x1_ASAP7_75t_R        2
OAI21x1_ASAP7_75t_R        2
XOR2x2_ASAP7_75t_R         1
SDFHx1_ASAP7_75t_L         1
TIEHIx1_ASAP7_75t_L        1
=========================  ======

8. Sign-off of release 2.1
==========================

The sign-off configuration of release 2.1 was signoff/uyuni_rfa_2_1.toml
(at commit 3c1d4d4), which replaced signoff/uyuni_rfa_eco.toml of release
2.0. Its frozen check started from the database of release 1.2 and held
the ports, pins, pin order, outline, the place of every cell and the clock
tree, with the exceptions in the table below. No cell of release 1.2 could
be moved or removed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Cells
     - Why they may differ
   * - ``u_order_fifo.entries[*][4]$_DFFE_PP_``,
       ``u_order_fifo.order_head[4]$_DFFE_PP_``,
       ``u_split.block_wide$_DFFE_PP_``, ``u_split.row_wide$_DFFE_PP_``,
       ``u_translate.address_wide$_DFFE_PP_``
     - The 68 new registers are new sinks on leaves of the core_clk tree.
   * - ``u_clear_fabric.state[1]$_DFF_P_``,
       ``u_rob.issue_binary[0]$_SDFFE_PP0P_``,
       ``u_rob.issue_binary[2]$_SDFFE_PP0P_``,
       ``u_rob.issue_binary[3]$_SDFFE_PP0P_``,
       ``u_rob.issue_binary[4]$_SDFFE_PP0P_``
     - The five fabric_clk registers are on other leaves of the same
       branch, at their places of release 1.2.
   * - ``spare_*``
     - The spare cells are new cells in free sites, and their flops are on
       no tree.

The configuration set two goals. The cells that the ECO adds, less the
spare cells, may be at most 2 % of the placed cells, and no cell may be
moved. The sign-off counted 189 of the 198 spare cells, as section 10
explains. ``make spares`` at that commit checked that the spare cells of
the top of release 2.1 were the 198 planned.

9. Metal-only ECO of release 2.2
================================

Release 2.2 is a stage on the final database of release 2.1 that changes
wires only (flow/eco_2_2/eco.tcl at commit 3c1d4d4). The base layers of 2.1
are taken as made, so no cell is added, removed, moved or resized, fill
included, and the change is built from the spare cells of the cluster by
the AXI read and reorder buffer. The RTL change was eco/rtl_2_2.patch on
top of the patches of release 2.1 (block specification, section 12.4), and
is applied in rtl/ since commit d174e70.

The patch was mapped by hand onto the 2.1 netlist. write_failed takes the
AND3 u_rob/_740_ of not clear, not a last beat, and _386_, which is an
earlier failure or an erroring beat. Every line_errors entry takes
failed-or-error as _206_, through the buffer place2967, or as its
complement _247_. The table gives the six spare cells and what each
computes.

=====================  ======================  ==================================================
Spare cell             Output net              Function
=====================  ======================  ==================================================
spare_axi_rob_nand2_0  u_rob/eco_not_fourth    NAND2 of write_beat[0] and [1], not the fourth beat
spare_axi_rob_nor2_0   u_rob/eco_fourth_valid  NOR2 of not beat_valid (_164_) and not_fourth
spare_axi_rob_nor2_1   u_rob/eco_keep_good     NOR2 of _386_ and fourth_valid
spare_axi_rob_inv1_0   u_rob/eco_keep_failed   its inverse, in place of _386_ at _740_ C
spare_axi_rob_nor2_2   u_rob/eco_line_good     NOR2 of _206_ and not_fourth, to the loads of _247_
spare_axi_rob_inv1_1   u_rob/eco_line_failed   its inverse, in place of _206_ at place2967 A
=====================  ======================  ==================================================

A spare leaves dont_touch when it is used, because odb refuses a new
connection to a dont_touch cell (ODB-0369). The stage ran an incremental
global route over the 13 nets whose pins change, takes their wires away,
and routes them with the detailed router. The global router gets no
capacity above M4 in that route, so that the new wires need the masks of
M1 to M4 and V1 to V3 alone. Without that bound the router took the new
nets up to M7, and 13 layers changed (trial of this stage). The top
routing layer stays M7, because the slices' pins above M4 must stay
reachable. A detailed route of the
unchanged 2.1 database finds 19 violations of its own by the coefficient
stations, which the sign-off's DRC does not see, and reroutes 35 nets
there (a trial run, not part of the flow). The stage therefore saved the
wires of every net before the route, and put those of 2.1 back on each
net whose pins lie more than 10 um from those of the changed nets. It
failed if any cell differed from 2.1 in name, master, place or orientation,
or if the route left a violation.

The stage wrote the spare cells that it used with their function
(reports/eco_spares_used.txt), and every net whose wiring differs from the
DEF of 2.1, marked pins where its pins changed and wires where the router
alone changed it (reports/eco_nets_rerouted.txt). At commit 3c1d4d4,
``make eco22-spares`` held the spare list of the database to the stage's
list, and ``make eco22-check-masks`` gave the layers that differ from the
GDS of 2.1. On main, ``make spares`` takes such a list in ``SPARES_USED``,
and ``make check-masks`` compares two named GDS files (command reference,
section 4).

10. Sign-off of release 2.2
===========================

The sign-off configuration of release 2.2 was signoff/uyuni_rfa_2_2.toml
(at commit 3c1d4d4). It included the limits of the top, and its frozen
check started from the database of release 2.1 and kept the ports, pins,
pin order, outline, placement, base layers and clock tree, with no
exception. Its goals were no cell added, removed, moved or resized. The
equivalence check compared the layout with the netlist of release 2.1 in
which the reorder buffer was taken from the synthesis of the RTL with both
patches.

The goal of release 2.1 counted its own cells as those added less 189, not
198. The sign-off counted 566 cells added by 2.1 where the stage listed
575, because the nine TIEHI spare cells have no pin connected, and they are
the only cells of the stage's list without one (their frozen netlists of
run 021 were compared). The change's own cells are 377 of the 575, 1.86 %
of the 20,249 placed cells.

11. Memory clock gates
======================

Release 3.0 puts a clock gate in front of every SRAM clock pin
(specification, section 2.4): eight in each slice and six in the top. The
tree builder would take a gate's clock pin as a sink and balance it with
the flops, and the macro behind it would then be clocked a gate delay late.
The clock stage of each level (cts.tcl with flow/common/memory_gates.tcl)
therefore does the following.

1. Before the tree is built, the clock pin of every gate that drives a
   macro clock pin is taken off its clock net, and the gate's output net
   is marked as a clock net.
2. After the tree is built, each gate moves to just outside the macro edge
   nearest its clock pin, is swapped to ICGx8DC_ASAP7_75t_R, and is hung
   on the input net of the leaf buffer nearest that pin.
3. Each gate then gets a BUFx12 of its own, placed halfway between the
   gate and the driver of its feed net. The feed net is the output of the
   buffer one, two or three levels above the leaf buffer's driver,
   whichever lands the macro pin nearest the mean arrival of the registers
   of its clock at SS. Each level is tried for every gate at once, and
   then each gate tries the levels alone, with the mean taken again each
   time, because the feeds load the tree.

The table below gives the trials on the placed slice that led to this,
with the clock pins of the eight slice macros against the mean arrival of
the flops at SS (187 ps in the first four rows, taken before the feeds,
and about 200 ps in the last two).

=================================================  ====================  ===================================
Gate and feed                                      Macro pins (SS)       Cause
=================================================  ====================  ===================================
ICGx1 on the leaf buffer's input net               150 to 187 ps late    gate delay 204 ps into 25 fF
ICGx5 on the same net                              37 to 81 ps late      gate delay 85 ps
ICGx8DC on the same net                            20 to 69 ps late      gate delay 67 ps, about twice a
                                                                         leaf buffer's
ICGx8DC, a buffer halfway from a net 2 levels up   15 to 31 ps late      long wire on the feed net, which
                                                                         also moved the flops' mean
ICGx8DC, a buffer beside the driver, best level    10 ps early to 16 ps  up to 101 ps of slew at the
                                                   late                  gate's clock pin
ICGx8DC, a buffer halfway, best level per gate     0 to 16 ps late       final choice, at most 51 ps at the
                                                                         gate's clock pin
=================================================  ====================  ===================================

At the top the feeds are chosen after the coefficient station gates have
been moved to the register tree, because the station registers sit on the
slice tree until then and move the mean arrival of the top registers by
about 220 ps.

With scan_en held high in shift, the timer passes only the falling edge of
the clock through a gate, so no SRAM path is timed in the shift mode. The
routed slice's shift report gives none for the SRAM paths, and shift needs
no SRAM contents.

12. Spare cells and clock leaves
================================

Both levels place spare cells at the end of the scan stage, after the
chains are stitched, with flow/common/spare_cells.tcl: a cluster of 22
cells (a TIELO and 21 cells of the mix of release 2.1) beside each group of
units. The top has the nine clusters of release 2.1 (198 cells). The slice
has four, beside the tag pipeline (u_slice_in, u_tag), the queue and data
read (u_req_queue, u_data), the fill and miss path (u_fill_in, u_miss_out)
and the row output (u_row_out, u_rotator), 88 cells. Every input is tied to
the cluster's TIELO, the spare flops included, and the spare flops are in
the scan exception lists. The spares are held from repair (dont_touch)
once their supply pins are connected. ``make spares`` lists both levels.

The top's clock stage splits a leaf net of the register tree when it is
wider than 1.5 cluster diameters (45 um) or when any of its registers lies
farther than one diameter (30 um) from its buffer. The net keeps the group
of registers nearest its buffer, and the buffer moves to the centre of that
group when the group lies farther than half a diameter from it. Every other
register moves to the nearest leaf buffer of the same tree that has room
and stands within one diameter of it, and a group left over gets a copy of
its leaf buffer at its centre, fed by the same net. In the first top of
release 3.0 registers could move to any leaf buffer with room, and one
whose buffer moved later ended 83 um from it, with 74.5 ps of clock slew at
TT against 60 (sign-off clocks check).

The slice's clock stage moves a leaf buffer with a register farther than
25 um to the centre of the box around its registers. In the first slices of
release 3.0 one leaf buffer at the edge of its cluster gave 40.8 ps of slew
at its output and 75.8 ps at a register 36 um away at SS (68 to 70 ps at
TT), where leaf nets of the same size kept within 5 ps of their driver.

Both levels then take two steps on the nets above the leaf buffers
(flow/common/leaf_nets.tcl). First, the leaf buffers of each branch net
are parted into groups no wider than 40 um (width plus height), cut at the
widest gap. The branch buffer moves to the centre of the group nearest it
when a leaf buffer of that group is farther than 20 um, and takes along the
load cells (clkload*) that the tree builder hangs on a branch for balance;
every other group gets a copy of the branch buffer at its centre, fed from
the same net, so each leaf buffer keeps its depth. Second, a tree buffer
with a load farther than 45 um moves to the centre of the box around its
driver and its loads, twice over, which shares the distance out between
its input and output nets without a buffer more. Until run 027 a branch
buffer was moved to the centre of its leaf buffers only when it drove
nothing else (and the top's was not parted), so one that also drove a load cell kept its place: 67 um from
its six leaf buffers in run 026's top and 49 um from seven in the slice,
and leaf buffers spread over up to 75 um took 60 to 67 ps at SS from
centred branch buffers. The flat check of run 026 read 26 leaf-buffer
inputs over 60 ps at TT, up to 83.4 ps, and 16 of them, four in each slice
at 67.4 ps, were still there with the top of commit 0bfa13e, which took
the two steps, on the slices of run 026.

Slice placement repairs with 20 ps of slew margin and splits every net of
more than 40 loads. A rotator select net of 112 loads on one BUFx10 passed
repair at placement and reached 333 ps at SS and 371 ps at FF once routed,
against the library's 320 ps.

The top's floorplan sets every signal pin's layer and box from the pin
list of the release 2.2 abstract (flow/handoff/released, written by
``scripts/lef_pins.py --write`` from the LEFs of run 023), because the
chip's floorplan holds those pins; placed afresh by the pin placer, 186
east-edge pins came out elsewhere in run 024. On those pins the top's
global placement spread every unit over the spine in its last iterations,
so it stops at an overflow of 0.15 (run 025 record, section 4), and the
nets into the cb_out port buffers are kept from repair like the buffers
themselves.
