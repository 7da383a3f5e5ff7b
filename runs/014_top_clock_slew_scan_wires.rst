.. ============================================================================
.. 014_top_clock_slew_scan_wires.rst : the two open items of release 1.0
.. ============================================================================

==================================================
Run 014: clock slew at TT and the scan input wires
==================================================

Release 1.0 (run 013) left the top open on two sign-off checks. Each was
traced on run 013's routed top with its SPEF, one corner a session, and both
fixes went into one rebuild: ``make signoff NUM_CORES=8`` with an empty build
folder, on commit 8348adf with the two script changes that were then
committed as 49c4a07 (flow/uyuni_rfa/cts.tcl) and a7471c0
(flow/uyuni_rfa/route.tcl). The slice stages had the same inputs as in run
013.

Clock slew at TT
----------------

.. code-block:: text

   run 013  FAIL  clocks  slew/func/TT: 80.765 ps (at most 60), u_split/tiles_per_row[0]$_DFFE_PP_/CLK; 7 of 2984 pins over

Cause. The tree builder left a few leaf nets much wider than its 30 um
cluster diameter. clknet_leaf_72_core_clk_regs had 16 loads spread over
137.8 um of the spine, and its far registers saw 80.8 ps at TT. The clock
stage repairs the tree's nets to the library's 320 ps only. The buffers
that drive the four slice clock pins stood about 52 um from those pins, and
the pins read 81.6 ps at TT as well (the clocks check does not count slice
pins, but the slow edge enters the slice's tree).

Fix (flow/uyuni_rfa/cts.tcl, after clock_tree_synthesis). A leaf net wider
than 1.5 cluster diameters keeps the group of registers nearest its buffer;
each other register moves to the nearest leaf buffer of the same tree that
drives fewer than 20 loads. Each slice branch buffer moves to the middle of
the slice clock pins that it drives. A first try that copied the leaf
buffer instead lengthened the branch nets and raised the spread over the
top's registers to 74.8 ps with placement parasitics, so it was dropped.

.. code-block:: text

   clknet_leaf_72_core_clk_regs: 137.8 um wide and 13.8 um tall, registers moved up to 31.6 um from their new leaf buffer
   clknet_leaf_115_core_clk_regs: 111.1 um wide and 13.8 um tall, registers moved up to 8.9 um from their new leaf buffer
   Wide leaf nets: 6, registers moved to other leaf buffers: 80
   clkbuf_1_1_0_core_clk moved to the middle of its 2 slice clock pins at (229.9, 138.3)
   clkbuf_1_0_0_core_clk moved to the middle of its 2 slice clock pins at (76.6, 138.3)

   run 014  PASS  clocks  slew/func/TT: 26.524 ps (at most 60), u_fill/fill_valid[2]$_SDFF_PN0_/CLK; 0 of 2984 pins over

Data slew on the scan inputs
----------------------------

.. code-block:: text

   run 013  OPEN  electrical  slew/func/SS: 2 pins over; worst wire7291/A 0.325 ns (at most 0.32), input499/A 0.3205 ns

Cause. The scan pins sit on the south edge at the south-west corner, as the
plan places them, and their first buffers stand in the spine 118 um away.
In run 013's routed top the scan input wires climbed the 5 um west margin
on M3, side by side for about 109 um at x = 3.8 um: about 3.4 kohm and
33 fF each, 21 fF of it coupling to the neighbouring scan wires. The port's
driving cell (BUFx4 in the SDC) drives that wire alone.

Fix (flow/uyuni_rfa/route.tcl). M3 and M5 are closed to global routing in
the west margin beside the south-west slice, found by query, so that the
climb takes M7 (about a third of M3's resistance a micron). A global-route
trial on run 013's database, before the change was committed, moved
input499/A from 189 to 127 ps and input504/A from 208 to 152 ps with
global-route parasitics at SS.

.. code-block:: text

   run 014  PASS  electrical  slew/func/SS: 0 pins over; worst wire7314/A 0.3115 ns (at most 0.32)

wire7314 is the first buffer on scan_in[2]: the scan input wires remain the
slowest data edges of the top, 8.5 ps inside the limit.

Before and after
----------------

Sign-off (``signoff run signoff/uyuni_rfa.toml --record``) and the project
checks of ``make signoff``. Run 014 ended in SIGNOFF FAIL only because the
clocks and electrical rows were still in signoff/pending, with nothing
under them; both rows were then removed (commit e7e7703).

==================================  ======================  ======================
Figure (top)                        run 013                 run 014
==================================  ======================  ======================
clock slew at TT (sign-off)         80.8 ps, 7 pins over    26.5 ps, 0 pins over
data slew at SS (sign-off)          325.0 ps, 2 pins over   311.5 ps, 0 pins over
setup slack, func SS (sign-off)     +38.7 ps                +41.2 ps
hold slack, func SS (sign-off)      +19.1 ps                +9.8 ps
hold slack, func FF (sign-off)      +9.4 ps                 +6.6 ps
clock skew (sign-off)               42.1 ps                 37.7 ps
flat, func SS setup / hold          +36.1 / +22.1 ps        +40.7 / +12.1 ps
flat, func FF setup / hold          +194.5 / +8.3 ps        +198.7 / +8.3 ps
skew, whole design SS / FF          48.6 / 48.4 ps          39.4 / 36.5 ps
skew, top registers SS / FF         42.1 / 32.9 ps          37.7 / 27.9 ps
slice port budgets, least margin    11.6 ps                 2.6 ps
DR-14 register file paths, least    210.8 ps                216.2 ps
==================================  ======================  ======================

The worst setup path at SS runs from the port pu_row_ready into the row
merge (u_row_merge/pu_row_data[20]); the worst hold at SS is the
coefficient bus into the north station (cb_in_data[90] to
u_coef_station_north/out_data[90]), and at FF the AXI read data into the
reorder buffer's low register file (u_axi_rd/beat_data[20] to
u_rob/u_buffer_low).

The least port-budget margin is now scan_out[1] of u_slice_ne, 597.4 ps of
its 600 ps output budget, where run 013's least was an input. It is within
the budget; it is the scan output path from the north-east slice to the
south-west scan pins, the same long wire as above.

The top's ECO stage found 14 slew or capacitance misses on the routed top
and left 4, all on scan_out ports (worst scan_out[2], 376.9 ps), against the
flow's own limit of 320 ps at the scan outputs; the SDC sets no slew limit
at output ports, and sign-off counts none there. The ECO's repairs are in
the final database: its route ended with 0 DRC violations.
