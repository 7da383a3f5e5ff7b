.. ============================================================================
.. 003_top_path_cut.rst : top placement after the request-path cut
.. ============================================================================

==============================================
Run 003: top placed after the request-path cut
==============================================

Run 002 left one core path at +5.6 ps: ``u_miss_arb/record_write`` through
the miss record compare, the steer's invalidate decision and two gate levels
in front of every bit of ``u_req_in/packet`` (fanout 129), across the spine
from east to west. Commit 86edc74 takes ``fills_idle`` from a flop in the
miss arbiter, and lets the steer's decision drive only the load enable of
the request register. A one-cycle-late ``fills_idle`` cannot start an
invalidate early, because the row that caused a miss stays in the order FIFO
until its fill, and the steer also waits for that FIFO to be empty.

Both levels were placed again in their own build folder
(``make slice-place top-place BUILD=build/rtlfix_flow``, NUM_CORES 4).

===============================  ==========  ==========
Figure                           Run 002     Run 003
===============================  ==========  ==========
setup WNS, core_clk (ps)         +5.6        +33.1
setup WNS, fabric_clk (ps)       +139.7      +151.0
setup TNS (ps)                   0           0
placed cells                     19,014      18,536
SLVT share, project script       23.6 %      23.2 %
worst path from fills_idle (ps)  -           +292
===============================  ==========  ==========

The SLVT share is counted by ``scripts/slvt_share.tcl`` on logic cells,
taps, fill and decap left out; the flow's own report, which counts taps,
reads 20.9 %.

The two worst core paths are now ``u_clamp/y_bottom_held`` to
``u_split/row_tile_high`` (24 cells of front-end logic) and the clear state
decode in ``u_clear_core`` to the request FIFO entries, whose slews are poor
(about 230 ps on fanouts of 14 and 18). Both are met at +33 ps and are the
first to watch after the clock tree and routing.

The function checks passed at both levels on this commit, with the same
mutant survivors as before.
