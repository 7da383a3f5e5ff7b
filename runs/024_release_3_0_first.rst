.. ============================================================================
.. 024_release_3_0_first.rst : first release run of release 3.0
.. ============================================================================

================================================
Run 024: first release run of 3.0, three misses
================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 0ec33a6 with an
empty build folder, every layout stage at the committed 8 threads. It built
the slice and the top of release 3.0 from rtl/, signed both off and ran the
project checks. It took 99 min 3 s. The sign-off command passed both
levels, and 24 of its 27 steps passed. Three project steps failed, so
0ec33a6 is not a release, and run 025 follows on the fixes.

.. code-block:: text

   SIGNOFF PASS rfa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uyuni_rfa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: 24 passed, 3 failed (clock_slew lef selftests)

``signoff run signoff/rfa_slice.toml --release`` in the same clone then gave
SIGNOFF PASS with 28 checks in 694 s.

1. Misses and causes
====================

The table gives each failed step with its cause and the fix that run 025
carries.

==========  ===========================================  ===============================================
Step        Seen                                         Cause and fix
==========  ===========================================  ===============================================
lef         186 pins of the top LEF differ from 2.2,     The pin placer placed the pins afresh on the
            every axi_* pin, fabric_clk, fabric_rst_n    gated netlist and ordered the east edge
                                                         otherwise. The floorplan now sets every signal
                                                         pin's layer and box from the pin list of the
                                                         2.2 abstract (flow/handoff/released), and all
                                                         983 signal pins were equal at floorplan.
selftests   check-scan-count-selftest failed on its      The self-test's glob list held only the
            glob case: the four spare flops of the       dropped flop. It now starts from the slice's
            slice were on no chain and not listed        exception list. The check itself was right.
clock_slew  22 pins over 60 ps at TT, all inputs of      The nets that feed the leaf buffers are long.
            leaf buffers: 82.4 ps in the top, 67.4 ps    Release 2.2 had the same at 77.5 ps. Not fixed,
            in the slices; register and SRAM clock       listed in tb/pending.
            pins at most 57.8 ps
==========  ===========================================  ===============================================

The slice of run 024 is byte-identical to that of the last slice trial
(6_final.odb md5 a9a8b5b3...), and the pin fix does not touch the slice.

2. Figures
==========

The figures below are those of run 024, and run 025 repeats them where
its record says so.

==============================  ==============  ==============
Figure                          rfa_slice       uyuni_rfa
==============================  ==============  ==============
power (goal 32 and 150 mW)      27.50 mW        136.09 mW
setup slack, sign-off           +14.2 ps        +42.3 ps
hold slack, sign-off            +4.5 ps FF      +9.9 ps FF
skew SS / FF                    37.8 / 31.2 ps  56.2 / 43.5 ps
IR drop VDD / VSS               0.52 / 0.60 %   1.04 / 0.91 %
==============================  ==============  ==============

Read flat across both levels, core_clk had +15.0 ps of setup at SS and
+4.1 ps of hold at SS and +6.2 ps at FF, and the skew across both levels
was 68.0 ps at SS and 45.9 ps at FF.

3. Power by group
=================

The table sets the sign-off's power figures of run 024 against those of
run 023 (release 2.2), in mW. Leakage is part of the other groups and is
shown apart as well.

===============  ===========  ===========  ===========  ===========
Group            slice, 023   slice, 024   block, 023   block, 024
===============  ===========  ===========  ===========  ===========
macro            42.61        22.84        210.83       124.92
clock            1.38         1.35         2.93         3.00
sequential       2.32         2.32         4.25         4.26
combinational    0.97         0.99         3.89         3.91
total            47.29        27.50        221.90       136.09
leakage          0.78         0.78         0.44         0.44
===============  ===========  ===========  ===========  ===========

The block counts each slice at the slice's own 27.50 mW. The macro group of
the slice fell by 19.77 mW, 84 % of its Liberty part of 23.6 mW, and the
Liberty part of the top's own macros from 16.2 to 9.4 mW. In test=workload the data SRAMs were
accessed in 6.2 % of their cycles and took idle edges in another 7.0 %
while a ready head waited for row-out space, and the tag read ports were
enabled in 23 % of theirs (``make check-gate-edges`` in this run).

4. Gating checks
================

The five worst gating checks of each clock, read flat across both levels
(``make check-flat``), were these.

==========  ======  =========  ================================================================
Check       Corner  Slack      Gate
==========  ======  =========  ================================================================
setup       SS      +274.8 ps  data way 2 of each slice, from u_fill_in/complete_way[1]
setup       SS      +275.3 ps  tag write, bank 1 of u_slice_nw, from u_tag/update_ways[2]
setup       SS      +789.8 ps  reorder buffer write, from u_axi_rd/beat_valid (fabric_clk)
hold        FF      +91.0 ps   table read, from u_ref_table/read_enable
hold        FF      +110.3 ps  reorder buffer read, from u_fill/read_enable
hold        FF      +124.6 ps  data way 0 of u_slice_nw and u_slice_sw, from entry_ready[0]
hold        FF      +134.0 ps  reorder buffer write, from u_axi_rd/beat_valid (fabric_clk)
==========  ======  =========  ================================================================

5. What was not run
===================

The register banks that load under an enable were not gated; their clock
group is 1.35 mW a slice and 3.00 mW at the top. No capture cycle of an
SRAM was simulated, and the change of scan_en between shift and capture
is not timed (design review DR-3.0-10). ``signoff run --release`` ran on
the slice only, because the top's project checks had missed.
