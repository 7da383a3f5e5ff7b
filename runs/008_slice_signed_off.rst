.. ============================================================================
.. 008_slice_signed_off.rst : slice tree rebuilt and signed off
.. ============================================================================

=====================================
Run 008: slice tree and sign-off pass
=====================================

Run 007 left the clock spread of the routed slice at 64.0 ps at SS, over the
40 ps budget. Two causes were read from the tree stage.

- Clusters of 16 sinks within 30 um with a buffer every 25 um gave level-four
  buffers that drove ten leaves across the slice. One leaf came 65 ps after
  its parent, against 37 ps for a near one.
- A tag SRAM has two clock pins of 25 fF each. One buffer for both clocked
  the SRAM 20 ps after the latest flop.

Trial trees on the placed scan netlist (scratch runs of the tree stage, not
kept) gave these spreads at SS, flops alone and with the SRAMs:

====================================================  =======  ==========
Tree                                                  Flops    With SRAMs
====================================================  =======  ==========
16 sinks, 30 um, buffer every 25 um (run 007)         62.2     73.6
10 sinks, 20 um, buffer every 20 um                   77.8     102.4
30 sinks, 50 um, 50 um, balanced levels               38.3     48.8
30 sinks, 60 um, 50 um, balanced levels               33.3     52.1
the same, one buffer per SRAM clock pin               35.9     41.2
====================================================  =======  ==========

cts.tcl now builds the last tree. Feeding an SRAM buffer from the net one
level up was also tried and made no SRAM nearer the flops. The stages from
the tree on were run again.

.. code-block:: text

   global route overflow                0
   DRC violations                       0
   setup slack, extracted            35.7     268.4 ps
   hold slack, extracted             40.2       8.7 ps
   clock spread, flops               28.8      24.2 ps
   clock spread, with SRAMs          35.2      28.4 ps

The ECO stage found setup met and hold above its 6 ps floor and changed
nothing. ``signoff run signoff/rfa_slice.toml --record`` (-j 6, 8 min 15 s)
ended in SIGNOFF PASS with 27 checks passed.

=============================  ============  ============
Figure                         Run 006       Run 008
=============================  ============  ============
setup slack, func SS           +51.3 ps      +35.7 ps
hold slack, func FF            +2.8 ps       +8.7 ps
clock skew                     30.5 ps       28.8 ps
port skew                      22.6 ps       18.0 ps
clock latency, SS              185.9 ps      156.8 ps
IR drop                        1.13 %        0.58 %
die area                       16,323 um2    14,951 um2
cell area                      1,630 um2     1,753 um2
power at the workload          47.7 mW       47.3 mW
=============================  ============  ============

Setup fell by 15.6 ps with the smaller outline and the larger hold repair
(2,010 hold buffers at the tree stage, 767 in run 005). Hold at FF is above
the 4 to 6 ps that flat timing usually takes from a block, which the flat
run of both levels has to confirm.
