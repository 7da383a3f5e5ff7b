.. ============================================================================
.. 002_top_trial_placement.rst : first placement of the top on the slice views
.. ============================================================================

========================================
Run 002: top placed on the slice's views
========================================

The top was synthesized with ORFS, the slice standing in by its abstract LEF
and Liberty views written from the placed slice of run 001
(``make top-abstract``, one openroad session a corner), then floorplanned,
given its grid and placed by the project's stages (``make top-place``,
NUM_CORES 4) on commit 4891ed7. Timing is setup at SS with placement
parasitics and ideal clocks. The slice's and the SRAMs' views are typical
only, so every figure that rests on them is an estimate.

================================  ==============================================
Figure                            Value
================================  ==============================================
synthesized instances             15,283 (4 slices and 3 SRAMs among them)
placed cells                      19,014, of which 2,983 flops
SLVT share                        21.3 % (35 % before power recovery)
die                               318.352 x 285.320 um
spine utilization                 21.4 % (2,492 um2 of cells in 11,664 um2)
setup WNS, core_clk               +5.6 ps
setup WNS, fabric_clk             +139.7 ps
setup TNS                         0
worst SRAM path                   +231 ps
worst path to or from a slice     +84 ps (u_slice_sw row_valid to u_order_fifo)
static drop, VDD / VSS (flow)     1.06 % / 1.24 % (estimate, below)
================================  ==============================================

The worst core path runs from ``u_miss_arb/record_write`` through the steer's
stall to the load enable of ``u_req_in`` (fanout 129), across the spine from
east to west through 15 cells. It is met here, but it is the first candidate
to fail once the clock tree and wires are real, so it is cut in the RTL next.

The first placement held 35 % SLVT cells, above the specification's 25 %.
Power recovery on slack after repair brought the share to 21.3 % with the
timing still met.

The drop figures come from the flow's own analysis on the placed grid, with
M8 and M9 given the extraction rules' resistance and each slice loaded at an
estimated 32 mW (19 mW of SRAMs and an estimate for its cells). They are not
sign-off figures.

Left unchecked in this run: hold (no clock tree), routing overflow, DRC.
The grid deviates from the plan in one point: M8 runs only over the slices
and SRAMs, because pdngen stopped on M8 in the core grid; M9 covers the die.
