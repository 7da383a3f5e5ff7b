.. ============================================================================
.. 007_slice_frozen_outline.rst : slice on its frozen outline
.. ============================================================================

=====================================
Run 007: slice on the frozen outline
=====================================

The slice was rebuilt from its synthesized netlist with three changes, each
from a report of run 006.

- Outline. The RTL was frozen and the outline set so that the placed scan
  netlist measures 53 %: 141.264 x 105.84 um with the core inset three rows.
- Grid. The tag SRAMs got their own M5 stripes at 1.08 um, five times the
  core pitch, joined to M4 and M6.
- Saving. The routing stage now writes its database before
  extract_parasitics, which drops the router's patches, and a new ECO stage
  (eco.tcl) writes the final database, netlist and parasitics.

The hold margin of both repair stages went from 10 to 20 ps, because run 005
kept only 2.8 ps at FF. Placement gave 53.2 % (1,657.8 um2 of cells and
6,086.1 um2 of SRAMs over 14,553.7 um2 of core, scripts/utilization.tcl) and
+83.8 ps of setup at SS.

``signoff run signoff/rfa_slice.toml --only routing,drc,lvs,ir`` then passed
every item that run 006 had left open.

==========  =========================  =========================
Check       Run 006                    Run 007
==========  =========================  =========================
routing     10,845 markers             0
drc         5,963 markers, 2 wires     0 beyond a stock block's
lvs         2 wires missing            clean
ir          1.13 % VDD, 1.11 % VSS     0.45 % VDD, 0.49 % VSS
==========  =========================  =========================

The worst drop moved from the tag SRAM to a clock buffer in the middle of
the slice. The flow's own report of the routed slice was:

.. code-block:: text

   global route overflow                0
   DRC violations                       0
   setup slack, extracted            59.7     238.8 ps
   hold slack, extracted             43.9      10.3 ps
   clock spread, flops               52.7      38.8 ps
   clock spread, with SRAMs          64.0      46.2 ps

The clock spread was over the slice's 40 ps budget. The tree that run 006
had used (clusters of 16 sinks within 30 um, a buffer every 25 um) spread
the flops over 62 ps at SS on this outline. Run 008 rebuilds the tree. Run
007 itself used the tree stage of run 006, so commit 1869b60 holds its other
changes together with the tree of run 008.
