.. ============================================================================
.. 010_top_first_full_pass.rst : top routed to GDS and signed off
.. ============================================================================

=======================================
Run 010: top routed to GDS, sign-off
=======================================

The top was rebuilt from synthesis on the views of the run 009 slice (insertion
150.4 ps at SS, 98.4 ps at FF, written one corner a session from the routed
slice and its SPEF). Three causes of the earlier attempt were fixed first.

- Grid. pdn.tcl had joined the M2 rails straight to the M9 straps, and every
  stack blocked M3 to M8. The first detailed-route pass gave 15,535 markers,
  mostly M3 shorts to the supply. The rails now climb to M5, and M5 and M6
  stripes join M7, M8 and the M9 straps. The first pass then gave 7,457
  markers and the seventh 0.
- Scan. The top's own chains (scan_in[8] to scan_in[11]) are stitched by
  location: 908, 908 and 907 core_clk flops and 255 fabric_clk flops. No
  chain ends on a synchronizer's first stage.
- Clock. Placement repair no longer touches the clock nets, and the trunk has
  no SLVT cell.

.. code-block:: text

                                            SS       FF
   core_clk setup slack, extracted          8.7        - ps
   core_clk hold slack, extracted          -3.7     -0.5 ps
   fabric_clk setup slack, extracted      142.2        - ps
   fabric_clk hold slack, extracted           -      1.9 ps
   global route overflow                    0
   DRC violations                           0

The ECO stage repaired hold and slew (177 hold and 11 slew buffers, hold
+8.3 ps at SS and +9.6 ps at FF) but its router left 72 markers at the clock
root buffer pins, so the stage stops. The routed database stands as the final
one (routed_final.tcl), and the ECO's repairs are not in it.

The whole sign-off run of the top (``signoff run signoff/uyuni_rfa.toml
--record``, -j 5, 24 min 33 s) ends in SIGNOFF OPEN. It passes routing (0 markers), drc (0 beyond a stock block's),
lvs, macros, grid, antenna, corners, parasitics, power, gatesim, equiv,
structure, crossings, clocks and levels. Three checks stay open.

==========  ================================================================
Check       Result
==========  ================================================================
slack       hold at SS -9.0 ps on cb_in_data into u_coef_station_north
            (6 endpoints), hold at FF -0.5 ps into a reorder buffer pointer
            synchronizer
electrical  27 pins over the 320 ps slew limit at SS, worst 339 ps in u_req_in
rtl         8 registers of u_split differ from the RTL: block_line_max[1:0]
            in rfa_clamp has no reset and is always loaded with 1, and
            synthesis keeps it as a constant
==========  ================================================================

=============================  ============
Figure                         Top
=============================  ============
die                            304.528 x 276.68 um (84,257 um2)
setup slack, func SS           +8.7 ps
clock skew (sign-off)          44.7 ps
clock latency, SS              330 ps
IR drop                        1.87 % (top share 2 %)
power at the workload          221.0 mW (210.8 mW of macros, the four
                               slices at 47.3 mW each)
logic cells, all levels        54,900
=============================  ============

The project's checks on the final databases of both levels:

================================  ==========================================
Check                             Result
================================  ==========================================
scan shift, top (12 chains)       pass
flat timing, func SS              setup +8.7 ps, hold -2.8 ps (cb_in_data)
flat timing, func FF              setup +184.4 ps, hold -0.5 ps (rob sync)
flat timing, shift SS and FF      setup +379.7 / +621.0 ps, hold +18.2 / -0.5 ps
skew, whole design                56.4 ps SS, 53.4 ps FF (100 ps)
skew, top registers               44.0 ps SS, 31.8 ps FF (60 ps)
skew, each slice                  29.4 ps SS, 26.3 ps FF (40 ps)
slice port budgets                1 output over: scan_out[0] of u_slice_ne,
                                  604.4 ps of 600 (func mode)
channels                          12.000 um channels, 45.000 um spine
IR drop summed with the slice     2.49 % VDD, 2.14 % VSS (3 %)
SLVT share                        top 20.4 %, slice 0.0 % (25 %)
================================  ==========================================

Flat timing read the top's SPEF from the sign-off run's extraction of the
same database, because the ECO stage that writes the final SPEF stopped.
Inside each slice flat hold at FF is no worse than alone (no slice endpoint
fails).
