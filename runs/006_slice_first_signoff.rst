.. ============================================================================
.. 006_slice_first_signoff.rst : first whole sign-off run of the slice
.. ============================================================================

=======================================
Run 006: first whole sign-off of slice
=======================================

``signoff run signoff/rfa_slice.toml --record`` (-j 6, 8 min 19 s) was run on
the routed slice of run 005. Two configuration gaps of an earlier attempt
were closed first: the scan ports had no budget entry in the sign-off
configuration, and ``test_mode``, which nothing inside the slice reads, had
no ``[[allow]]`` entry. The run recorded its figures in runs/signoff.csv.

Twenty-three checks pass, among them bench, gatesim, coverage, mutants,
equiv, rtl, structure, crossings, slack, clocks, electrical, sdc, power and
grid. Four stay open in signoff/pending.

==========  ==============================================================
Check       Result
==========  ==============================================================
routing     10,845 rule markers (Corner_Spacing and Min_Area on M2 to M5),
            while the flow's detailed route counted none
drc         5,963 markers beyond a stock block's (M2.S.6, M3.S.6,
            V1.M2.EN.2), and 2 M2 wires of the database missing from the GDS
lvs         the same 2 M2 wires; no net open
ir          1.13 % on VDD, 1.11 % on VSS at the tag SRAM u_tag/g_bank[0],
            against the slice's 1 % share
==========  ==============================================================

The main figures, as the command reported them:

=============================  ============
Figure                         Value
=============================  ============
setup slack, func SS           +51.3 ps
hold slack, func FF            +2.8 ps
clock skew                     30.5 ps
port skew                      22.6 ps
clock latency, SS              185.9 ps
logic cells                    10,228
utilization                    49.7 %
power at the workload          47.7 mW (42.6 mW of SRAMs)
mutants caught, all / control  93.3 % / 95 %
=============================  ============

The rule markers under routing and drc sit on the same short patches. A
likely cause, not yet confirmed, is a step after detailed routing that
drops the router's patches before the database is written. The drop is
highest at a tag SRAM, which the grid feeds only through the M5 and M6
straps that cross it.
