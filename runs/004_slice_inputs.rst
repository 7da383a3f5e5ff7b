.. ============================================================================
.. 004_slice_inputs.rst : slice placement with buffered inputs
.. ============================================================================

=======================================
Run 004: slice inputs buffered at pins
=======================================

The slice's Liberty view from run 001 showed 2.2 pF on ``scan_en``, which
fans out to every scan flop, and 11 to 16 fF on each ``fill_data`` pin. The
top's four wires into the slices' ``scan_en`` then reached about 2.1 ns of
slew. The placement stage now puts one buffer at each loaded input pin and
lets repair build a tree on ``scan_en``, with the case analysis on
``scan_en`` and ``test_mode`` lifted while it runs (commit 71703cb). The two
R0 data SRAMs had also been 0.046 um off the site grid; the floorplan stage
snaps them and a macro check now stops on any such fault (commit fe84f45).

=====================================  ==========  ==========
Figure                                 Run 001     Run 004
=====================================  ==========  ==========
setup WNS at SS (ps)                   +70.4       +48.4
setup TNS (ps)                         0           0
standard cells, taps included          13,818      14,028
utilization                            48.9 %      49.1 %
scan_en pin capacitance, slow (fF)     2,231       1.3
fill_data[0] pin capacitance (fF)      11.2        0.7
worst scan_en slew in shift (ps)       -           183
=====================================  ==========  ==========

The worst paths still start at ``u_req_queue/head_way`` and end in the
queue's entry registers. core_clk keeps about 1 pF until the slice's clock
tree is built.
