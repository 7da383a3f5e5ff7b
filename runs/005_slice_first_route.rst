.. ============================================================================
.. 005_slice_first_route.rst : first pass of the slice's back end
.. ============================================================================

=======================================
Run 005: slice scanned, clocked, routed
=======================================

The slice of run 004 was taken through the project's back-end stages
(``make slice-scan slice-cts slice-route slice-gds``, NUM_CORES 4, commits
4ff7def to de42edb): two scan chains stitched by location, a BUFx12 clock
tree on M5 with the SRAMs on copies of their nearest leaf buffers, setup and
hold repair at SS and FF, global and detailed routing on M2 to M6, fill,
extraction and the final views. Stage times were 12 s, 39 s and 1,012 s.

Routing first read -36.1 ps of setup on the global routes. Repair there
(three cells moved to a faster threshold voltage, 49 hold buffers) brought
it to +6.9 ps, and extraction of the detailed routes gave the figures below.

=====================================  ============  ============
Figure                                 SS            FF
=====================================  ============  ============
setup slack, func (ps)                 +51.3         +279.7
hold slack, func and shift (ps)        +23.8         +2.8
clock spread, flops (ps)               30.5          26.7
clock spread, flops and SRAMs (ps)     42.7          34.1
worst SRAM path, setup (ps)            +197.8
global-route overflow                  0
router DRC count                       0
=====================================  ============  ============

Chain 0 holds 872 flops and chain 1 holds 871. Each SI takes the previous
flop's QN, so chain 0 returns its input unchanged and chain 1 inverted.

Open after this run: the spread with the SRAMs is 2.7 ps over the slice's
40 ps share at SS, because the SRAM clock pins arrive about 12 ps after the
latest flop; the hold slack at FF is thinner than the 4 to 6 ps that flat
timing at the top usually takes away. KLayout DRC, LVS and the shift
simulation were not run in this pass.
