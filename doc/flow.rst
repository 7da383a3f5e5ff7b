.. ============================================================================
.. flow.rst : uyuni-rfa flow stages, build folder, stamps and ECO flow
.. ============================================================================

======================
uyuni-rfa flow notes
======================

1. Design
=========

uyuni-rfa is built in two levels. The slice rfa_slice is taken from the RTL
to its final GDS first. Views written from the routed slice then stand in
for the four slices while the top uyuni_rfa is synthesized, placed, routed
and signed off, and the chip GDS step merges the four slices into the top's
GDS. Each level of release 1.2 ends with a timing ECO stage (section 5).
Release 2.0 is a functional ECO on the released top database of release
1.2 (section 6).

``make signoff`` runs the whole flow through scripts/signoff_all.sh. The
table below gives its steps with their times in run 020, in which some steps
ran beside others and CI ran beside the first 20 minutes. The run took
106 min 18 s on 8 cores.

==================  ==========  =====================================================
Step                Run 020     Work
==================  ==========  =====================================================
slice_layout        1201 s      slice to GDS, timing ECO stage included
signoff_slice       657 s       sign-off of the slice, beside the top's layout
top_layout          2089 s      top of release 1.2 to GDS, chip GDS with four slices
eco_layout          1049 s      patched copy, its synthesis, the patch, ECO stage, GDS
eco_cones_selftest  31 s        cones.py refused a wrong analog and a missing netlist
handoff             335 s       views of release 2.0, four SDCs read back at SS and FF
handoff_1_2         339 s       views of release 1.2, the same
handoff_sdc         41 s        read-back failed on each of the four broken inputs
signoff_top         1278 s      sign-off of the top of release 1.2
signoff_eco         1293 s      sign-off of the top of release 2.0
project checks      1199 s      all 21 checks, 11 on 1.2 and 10 on 2.0
ir_sum              0 s         summed drop of both levels, on both tops
==================  ==========  =====================================================

2. RTL freeze
=============

The RTL is frozen. Files under rtl/, rtl/rfa_pkg.sv included, change only
with a written reason. One change came after the freeze, in the top only.
The rtl check of the top's sign-off on the first routed top (run 010) found
8 registers of u_split that differ from the RTL. The cause was
block_line_max[1:0] in rfa_clamp, a register without reset that is always
loaded with 3 and that synthesis kept as a constant. Those two bits are now
constants in the RTL (commit fa4fd49), and the rtl check of run 018 passes.

The slice outline was fixed with the freeze at 141.264 x 105.84 um (4:3,
14,951 um2). The slice is half its planned size. The depth of the request
queue was set to 24, the depth nearest the plan, from the counts of run
001, and no logic is added to reach a size.

The RTL of release 1.1 is locked, and the lock check of the sign-off
compares rtl/ with it, so release 1.2 has the same RTL. A later functional
change is made as an ECO on the released database, with its RTL change as
a patch (section 6).

3. Build folder
===============

build/ holds every result and is rebuilt from the committed files. The
folders below hold the databases that other steps read.

================================  ===========================================================
Folder                            Contents
================================  ===========================================================
build/rfa_slice                   slice stages up to the final database
build/rfa_slice/abstract          views of the routed slice, read by ``make signoff`` and
                                  every top target outside CI
build/rfa_slice/abstract_place    views of the placed slice (``ABSTRACT_SOURCE=place``),
                                  read by the top of CI
build/uyuni_rfa                   top of release 1.2 up to the final database
build/uyuni_rfa_place             top of CI, built on the views of the placed slice
build/eco/src                     patched copy of the RTL, bench and model of release 2.0
build/uyuni_rfa_eco               top of release 2.0, the ECO's synthesis and database
build/handoff                     hand-off views of release 2.0
build/handoff_1_2                 hand-off views of release 1.2
build/signoff                     reports of the sign-off command
================================  ===========================================================

4. Stamps and thread count
==========================

Every stage is redone on a change of the content of its inputs and never on
a date alone. Its stamp holds the hash of every file that it reads, the
layout thread count and a line of its settings, with paths relative to the
build folder and the checkout. ``make slice-stamps`` and ``make top-stamps``
write the stamps of a kept build from the current inputs without running a
stage. A stage whose inputs changed since it was built is left to be redone.

Every layout and view-writing stage runs on 8 threads (``FLOW_THREADS`` in
the Makefile), whatever ``NUM_CORES`` or ``make -j`` say. Detailed
placement, repair and routing give other databases on another thread count.
Releases 1.2 and 2.0 were built at 8 threads. The figure is in every stage
stamp, so changing it redoes the layout.

With the thread count fixed and optimize_mirroring left out (run 016), the
same commit gives the same databases. The slice of runs 016, 017 and 018
was byte-identical, as was the top's clock stage run again from one input.
Run 020 rebuilt the slice and top of run 018 and the ECO's top of run 019
byte for byte.

5. Timing ECO stage
===================

The timing ECO stage of each level of release 1.2 repairs its routed
database and routes it again. If the top's ECO route leaves a marker,
flow/uyuni_rfa/routed_final.tcl writes the routed database as final instead,
without the repairs of the ECO, and the make log says so. The release run
of release 1.2 (run 018) did not need it, because the top's routed database
met its targets and the ECO had nothing to repair.

6. Functional ECO of release 2.0
================================

Release 2.0 gives an error row that is a data row mid-grey samples in place
of zero data (block specification, section 12.3). Its RTL, bench, model and
four-state bench changes are patches in eco/, which make applies to a copy
in build/eco/src (``make eco-src``). rtl/, tb/ and model/ stay as released.

The copy is synthesized with the top's settings (``make eco-synth``). The
modules that the patch changes are spliced into the released netlist by
flow/eco/splice.py, and the result is the netlist with which the sign-off
of the ECO compares. flow/eco/cones.py writes the patch of the layout in
three parts.

- The new order-record bit is built as a copy of bit 3 of the layout's own
  entries (eco/registers.txt).
- Other new logic is copied from the patched synthesis and cut at every net
  whose function the layout already has.
- The grey OR gates are put in front of the loads of the arriving row data.

flow/eco/eco.tcl applies the patch to the database of release 1.2. It
places the new cells with every other cell locked, repairs slew and hold,
reroutes the changed nets and extracts (``make eco-layout``), and ``make
eco-gds`` streams the GDS. Run 019 records the trials that led to this flow.

In run 020 the ECO added 364 cells, most of them beside the order record,
and moved or removed no cell of release 1.2. The four slices are the
released master, and the top LEF and pin table are those of release 1.2.
The picture below shows the cells of release 2.0 in run 020 with those of
the ECO in green (``make eco-image``).

.. image:: ../runs/uyuni_rfa_eco_cells.png
   :width: 320
   :alt: cells of the top of release 2.0, those of the ECO in green
