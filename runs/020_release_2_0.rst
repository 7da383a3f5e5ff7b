.. ============================================================================
.. 020_release_2_0.rst : release 2.0 run from a clean checkout
.. ============================================================================

==========================================
Run 020: release 2.0 from a clean checkout
==========================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 882ba0f with an
empty build folder, every layout stage at the committed 8 threads. It built
release 1.2, signed off its slice and top, applied the ECO of release 2.0 to
the top and signed off the result. It took 106 min 18 s, and every one of its
33 steps passed. 882ba0f is release 2.0. CI (.ci/run in a clean
clone with an empty HOME) passed on the same commit, 19 steps in 765 s.

==================  ==========  ======================================================
Step                Time        Result
==================  ==========  ======================================================
slice_layout        1201 s      slice to GDS, ECO included (CI ran beside it)
signoff_slice       657 s       SIGNOFF PASS, 27 checks (beside the top's layout)
top_layout          2089 s      release 1.2 top to GDS, chip GDS with four slices
eco_layout          1049 s      patched copy, its synthesis, the patch, ECO stage, GDS
eco_cones_selftest  31 s        cones.py refused a wrong analog and a missing netlist
handoff             335 s       views of 2.0, four SDCs read back at SS and FF
handoff_1_2         339 s       views of 1.2, the same
handoff_sdc         41 s        read-back failed on each of the four broken inputs
signoff_top         1278 s      SIGNOFF PASS uyuni_rfa (1.2), 28 checks
signoff_eco         1293 s      SIGNOFF PASS uyuni_rfa_eco (2.0), 29 checks
project checks      1199 s      all 21 pass, 11 on 1.2 and 10 on 2.0 (beside sign-off)
ir_sum              0 s         pass on both tops, 2.517 % VDD and 2.166 % VSS
==================  ==========  ======================================================

.. code-block:: text

   SIGNOFF PASS rfa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS uyuni_rfa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS uyuni_rfa_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff: 33 passed, 0 failed

``signoff run --release`` on the three configurations in the same clone
after the run gave the lines below, the record check included, against
the figures that the run had written to runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS rfa_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS uyuni_rfa: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS uyuni_rfa_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The slice and the top of release 1.2 came out byte-identical to those of
run 018 (6_final.odb and 6_final.v of both levels), so the release 1.2
figures below are those of run 018 again. The ECO's database and netlist
are byte-identical to those of trial C of run 019, made from the kept run
018 build. signoff/pending is empty.

1. The ECO
==========

flow/eco/cones.py matched 6 unnamed registers of the order record by
function and found 68 new registers: the sample-size bit of the 64 order
entries and of the order head, block_wide and row_wide of u_split, and
address_wide of u_translate. 65 of them were built as copies of bit 3 of
the layout's own order record, 64 of those shown equal to the patched
synthesis by truth table. The 24 nets of arrive_data that carry a grey bit
each took an OR gate in front of their loads. 690 register inputs of the
changed modules came out of the patched synthesis in another structure,
with cones of more than 20 leaves, and were left to the sign-off's equiv
check, which passed.

======================================  ===========
ECO stage (eco_summary.txt)             Run 020
======================================  ===========
cells added                             364
  registers                             68
  gates of the patch                    285
  repair buffers                        11
cells removed, resized, moved           0, 0, 0
fill cells removed, added               382, 229
nets with new loads or a new driver     24
nets rerouted                           521
DRC markers after the route             0
stage time                              950 s
======================================  ===========

The frozen check of the sign-off against the release 1.2 database passed
all seven items (ports, pins, pin order, outline, placement, clock tree and
its list of exceptions), with the 68 new registers allowed on the clock
tree and no other change. Its figures were cells_added 364, cells_removed
0, cells_resized 0, cells_moved 0 and nets_rerouted 631 (the stage counts
521, the nets whose pins changed or whose wires it removed; the check also
counts the nets whose wires the router moved). The goal eco_cells_added_pct
was 1.82 % of the 20,038 placed cells, against at most 2 %.

2. Timing and slew before and after
===================================

The stage's own figures come from its extraction in one session, before
and after the ECO. The sign-off's are from its own runs on each database.

==================================  ============  ============  ============  ============
Figure                              Stage, 1.2    Stage, 2.0    Sign-off 1.2  Sign-off 2.0
==================================  ============  ============  ============  ============
setup slack, SS                     +21.9         +16.2         +21.7         +16.2
setup slack, FF                     +189.9        +190.2        +190.0        +189.9
hold slack, SS                      +10.6         +11.8         +10.6         +11.4
hold slack, FF                      +2.9          +6.3          +2.9          +6.3
worst data slew slack               2.6           2.7           2.7           2.7
slew or capacitance misses          0             0             0             0
clock slew at TT                    -             -             53.7          53.7
flat setup, func SS (check-flat)    -             -             +21.1         +16.2
flat hold, func SS / FF             -             -             +11.3 / +2.9  +11.2 / +6.3
skew of top registers, SS / FF      -             -             42.2 / 32.9   43.9 / 33.8
==================================  ============  ============  ============  ============

The 5.7 ps of setup that the ECO costs at SS is on the order record's
write enable, which now drives the copy of bit 3 in each entry as well
(u_steer/go to u_order_fifo/entries[7][1], +16.2 ps). The hold of the
fabric_clk path at FF rose from +2.9 to +6.3 ps, because the stage's hold
repair to 5 ps put a buffer on it.

3. Project checks on both tops
==============================

Each of the project's checks ran on the top of 1.2 and on that of 2.0 in
the same run and passed on both.

==============================  ===========================  ===========================
Check                           Release 1.2                  Release 2.0
==============================  ===========================  ===========================
four-state reset run            pass (zero error row)        pass (grey error row), and
                                                             its bench fails on 1.2's RTL
scan shift, 12 chains           pass                         pass, the same chains
flat timing, 4 sessions         pass                         pass
skew, both levels, SS / FF      44.6 / 38.4 ps               44.6 / 38.4 ps
SLVT share                      19.7 % of 19,674 cells       20.0 % of 20,038 cells
channels and spine              12.000 / 45.000 um           12.000 / 45.000 um
slice port budgets, least       +42.4 ps (fill_data[36],     +25.3 ps (row_valid,
margin                          u_slice_nw)                  u_slice_ne)
IR sum, VDD / VSS               2.517 / 2.166 %              2.517 / 2.166 %
top LEF against 1.2             -                            985 pins and size equal
==============================  ===========================  ===========================

The row_valid outputs of the slices lost up to 47.7 ps of their budget
margin, because the row merge's grey logic reads the arrival of each row.
The drop of the top is the same to the thousandth of a percent: the added
cells draw 0.15 mW in a block of 221.9 mW.

4. Hand-off
===========

``make handoff`` wrote the views of release 2.0 and ``make handoff-1.2``
those of release 1.2 from the same run. The top LEF (``make eco-check-lef``:
985 pins and the size equal), the pin table and every slice view are
byte-identical between the two. The netlist, SPEF, Liberty views and GDS
differ. The top SDCs differ in one reference register: the mean core_clk
arrival is 2.1 ps later with the 68 new registers, so the SDC of 2.0 names
u_translate/address_offset[0] in place of u_req_cdc/entries[4][1], and the
comments of the fabric_clk reference moved by 0.1 ps.

5. Not run or left open
=======================

- The 68 new registers are on no scan chain.
- The mutant draw of the patched copy holds no mutant in the changed logic.
  The bench's own failure demonstrations on changed copies of the RTL are
  listed in the README.
- The order head's sample-size bit has a cone of more than 20 leaves and
  was not shown equal to the patched synthesis by cones.py; the sign-off's
  equiv and rtl checks cover it.
