.. ============================================================================
.. 012_top_closure.rst : top rebuilt with the closure fixes
.. ============================================================================

==========================================
Run 012: top closure, placement to ECO
==========================================

The top was rebuilt from synthesis after the rfa_clamp change (commit
fa4fd49), on the unchanged views of the run 009 slice. Each class left open by
run 010 was traced to its cause first, on run 010's routed database with its
SPEF (SS and FF, one session).

Hold on the coefficient bus
---------------------------

The six cb_in_data endpoints that missed by 9.0 ps at SS had no hold buffer,
only the port buffer. The tree builder had hung the station clock gates on the
slice tree, which parts from the register tree at the clock pin, and padded
them with three delay buffers. The bus inputs count from a register on the
register tree, so the check had no common path to credit, and 5 % of OCV on
two separate paths of about 370 ps took 37 ps.

.. code-block:: text

   launch reference  clkbuf_leaf_116_core_clk_regs > u_miss_arb/held_line[68]   307.8 (early)
   capture           clkbuf_1_0_0_core_clk > delaybuf_3..5 > u_icg > 3 levels  368.5 (late)
   slack                                                                        -8.6

The clock stage now gives each station gate a buffer of its own, fed from the
register tree at the depth that lands the station registers on the mean
arrival of the top registers (clkbuf_1_1_1 and clkbuf_1_0_1 of core_clk_regs),
and removes the old delay buffers. The station registers then stand 14.7 and
15.1 ps after the mean at SS with placement parasitics.

Slew
----

26 of the 27 pins were the loads of one placement repair buffer in u_req_in
(BUFx10 driving 131 pins), sized on placement parasitics and 339 ps once
extracted. Slew and capacitance are now repaired again on global-route
parasitics, ahead of hold and setup. The 27th pin, input503/A, is the port
buffer of scan_in[4]: the scan pins sit at the south-west corner as the plan
places them, 118 um from the nearest row across the south-west slice, so that
wire is driven by the port's driving cell alone. Its output twin, scan_out[2],
was driven by a BUFx2 at 388 ps and 100 ps of wire delay, which is also the
cause of the 4.4 ps port budget miss of u_slice_ne. The scan outputs are now
held to the library's 320 ps in every repair.

Placement
---------

The rebuilt netlist placed at a target density of 0.60 ended at 435,000 um of
HPWL against run 010's 252,000. The placer's last 40 iterations doubled it
and spread every unit over the whole spine, with or without routability mode
(the two were tried on the same database), and global routing then needed 25
extra iterations and read -154 ps of setup. At 0.70 the placer ends at
233,000 um.

=====================  ==============  ==============
Placement              density 0.60    density 0.70
=====================  ==============  ==============
HPWL after legalizing  436,462 um      245,220 um
u_req_cdc extent in x  53 to 303 um    258 to 281 um
setup at placement     -29.1 ps        0.0 ps
=====================  ==============  ==============

ECO route
---------

Run 010's ECO routed only the nets it had changed and left 72 markers, most
of them between the supply rails and clock root nets whose wires it never
touched. The ECO now routes every signal wire again on the kept guides. On
run 010's routed top with the same repairs (177 hold and 11 slew buffers) this
routed with 0 markers in 33 minutes at 4 threads, where it had stopped
before.

On this run's routed top the ECO first repaired slew to 10 % below the limit,
and routing every wire again then took the 132-pin net of a u_req_in repair
buffer from 282 to 368 ps (77 misses after the ECO, against 8 before). The
ECO now repairs slew to 30 % below the limit before it routes (169 buffers
in 240 nets, then 122 hold buffers), and 7 misses remain.

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   scan_out[5]                           320.00  363.59  -43.59 (VIOLATED)
   scan_out[9]                           320.00  354.54  -34.54 (VIOLATED)
   scan_out[6]                           320.00  341.14  -21.14 (VIOLATED)
   scan_out[3]                           320.00  331.57  -11.57 (VIOLATED)
   wire7291/A                            320.00  324.99   -4.99 (VIOLATED)
   input499/A                            320.00  320.47   -0.47 (VIOLATED)
   scan_out[11]                          320.00  320.39   -0.39 (VIOLATED)

The scan_out limits are the flow's own, which the SDC does not set. The
other two pins are the first buffers on scan_in[5] and scan_in[0], driven by
the port's driving cell over the 118 um from the south-west corner to the
spine. No row lies on that wire, so no repair can shorten it.

Tried and dropped
-----------------

- Port buffers set at their pins. The north and south pins have no row near
  them, so those buffers returned to the spine, and the west and east ones
  crowded the spine ends; global routing overflowed in 39 cells.
- A double-width rule on the scan pin wires. Detailed routing stayed at 183
  markers (139 Rect Only) from its sixth iteration on.

Results
-------

.. code-block:: text

   uyuni_rfa after detailed routing (7_route_summary.txt)
                                              SS       FF
   core_clk setup slack, extracted          39.1    196.9 ps
   core_clk hold slack, extracted           10.7      9.7 ps
   fabric_clk hold slack, extracted         38.0      2.7 ps
   spread over both levels, extracted       42.2     32.0 ps
   global route overflow                       0
   DRC violations                              0

==============================  ============  ============
Figure                          Run 010       Run 012
==============================  ============  ============
setup, routed, SS               +8.7 ps       +39.1 ps
hold, routed, SS                -3.7 ps       +10.7 ps
hold, routed, FF                -0.5 ps       +2.7 ps
slew or capacitance misses      27            8
global route extra iterations   -             3
ECO route markers               72            0
setup after the ECO, SS         routed DB     +38.7 ps
hold after the ECO, SS and FF   routed DB     +19.0, +9.4 ps
==============================  ============  ============

The worst setup path at SS after the ECO runs from u_split
(tile_rows_left[2]) into u_req_in (spare[51]), at +38.7 ps, and the worst
fabric_clk path from the axi_arready port into u_rob (issue_binary[4]), at +138.3 ps. The
release run (run 013) repeats this ECO from a clean checkout.
