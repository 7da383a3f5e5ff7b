.. ============================================================================
.. 022_eco_2_2_trials.rst : trials of the release 2.2 metal-only ECO
.. ============================================================================

=====================================================
Run 022: trials of the metal-only ECO on release 2.1
=====================================================

The stage of release 2.2 (flow/eco_2_2/eco.tcl) was built on the database
of release 2.1 from run 021 and on a rebuild of it in the kept build, whose
database was byte-identical (md5 f48a02cf...). Each trial started from that
database, so the figures before the ECO are the same in each. The trials
are listed in order, and the last one is the stage at commit b5fcf10.

1. Patch
========

The change is two terms in rfa_rob (eco/rtl_2_2.patch). It was mapped by
hand onto the 2.1 netlist, where write_failed takes the AND3 u_rob/_740_
and every line_errors entry takes failed-or-error as _206_ (buffered by
place2967) or as its complement _247_. Six spare cells of the cluster
axi_rob carry it: a NAND2 for the fourth-beat test, three NOR2 and two
INVx1. The first trial stopped at the first connection:

.. code-block:: text

   [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_axi_rob_nand2_0

A used spare now leaves dont_touch before it is connected. With the
netlist of 2.1 in which the reorder buffer comes from the synthesis of the
RTL with both patches, the sign-off's equiv check passed on every trial
(6 of 6 items), and so did its frozen check with base layers kept.

2. Nets rerouted
================

The first complete trial routed the 13 nets whose pins changed with
global_route -start_incremental, dbWire_destroy and detailed_route. The
detailed router found 55 violations in its first pass and 0 after four, and
the DEF of the result differed from that of 2.1 in 29 nets. Sixteen of
them had no changed pin, among them the clock trunks clknet_0_core_clk_regs
and clknet_0_fabric_clk and nets of both coefficient stations.

A detailed route of the unchanged 2.1 database, with no ECO, found 19
violations in its first pass, by the coefficient stations, and rerouted 35
nets there. The sign-off's DRC passes on 2.1, so these violations are the
router's own. The cause of the 16 is therefore the router, not the change.
The stage now keeps a copy of the wires of every net before the route and
puts the wires of 2.1 back on each net whose pins lie more than 10 um from
those of the changed nets (18,278 nets). Two nets stay rerouted beside the
13: the clock root clknet_0_fabric_clk, whose access to a pin beside the
spare cluster moved by 0.1 um, and u_miss_arb/net2972, which the route of
the unchanged database also reroutes. With the wires put back, the whole
sign-off of 2.2 passed on that trial, DRC and LVS included, apart from the
record check, which needs a row in runs/signoff.csv.

3. Masks
========

With the wires put back, 13 layers of the GDS still differed from 2.1, M1
to M7 and V1 to V6. The change's own nets had been routed up to M7 over
their 20 um from the reorder buffer to the spares. Setting the routing
layers to M2-M4 stopped the global router:

.. code-block:: text

   [ERROR GRT-0029] Pin u_slice_ne/fill_data[0] does not have geometries below the max routing layer (M4).

The stage instead gives the layers M5 to M7 no capacity in the incremental
global route (set_global_routing_layer_adjustment M5-M7 1.0). The changed
nets then used M1 to M4 alone, the detailed router again ended with 0
violations, and ``make eco22-check-masks`` found 7 layers changed.

==============================  ==========  ==========  ==========
Figure                          No bound    Wires put   Layers
                                            back        bounded
==============================  ==========  ==========  ==========
nets rerouted (DEF of 2.1)      29          15          15
layers of the GDS that differ   13          13          7
setup slack SS                  +20.7 ps    +20.8 ps    +20.8 ps
hold slack FF                   +2.0 ps     +2.0 ps     +2.0 ps
worst slew slack                2.0 ps      2.0 ps      2.0 ps
stage time                      653 s       631 s       614 s
==============================  ==========  ==========  ==========

The setup and hold figures are those of the stage's own timing at SS and
FF over both clocks, before the ECO +20.8 ps and +2.0 ps. The stage gave
byte-identical databases when it ran twice on the same input.

4. Cells added by release 2.1
=============================

Run 021 left open why the sign-off counted 566 cells added by release 2.1
where the stage listed 575. The frozen netlists that the sign-off wrote in
run 021 (start and final) were compared with the stage's list. Without
fill, decap and tap cells, the cells in the final netlist and not in the
start netlist are exactly the 575 of the list. In the final netlist, the
only cells with no pin connected, beside fill, decap and tap cells, are the
nine TIEHI spare cells, such as this one:

.. code-block:: text

   TIEHIx1_ASAP7_75t_L spare_axi_rob_tiehi_0 ();

The sign-off leaves them out of cells_added, as it leaves out the other
cells without a connection. Its goal for 2.1 subtracted the 198 planned
spares, so it took 368 own cells, where the change has 377 (1.86 % of the
20,249 placed cells). The goal now subtracts the 189 spares that the
sign-off counts.
