.. ============================================================================
.. verification.rst : uyuni-rfa bench, coverage, mutants and project checks
.. ============================================================================

==============================
uyuni-rfa verification notes
==============================

1. Bench
========

The block is verified by one self-checking testbench, tb/uyuni_rfa_tb.sv,
against the reference model model/rfa_model.sv. The bench drives the top and
tests the four slices where they stand in it. The twelve runs of the bench
are listed in designs/uyuni_rfa.json, and the slice is judged on the same
runs through designs/rfa_slice.json.
The sign-off command runs the bench from signoff/uyuni_rfa.toml and
signoff/rfa_slice.toml.

A second bench of the top, tests/reset_ports/rfa_reset_ports_tb.sv, asserts
core_rst_n a third of a period after an edge at which a packet is offered
with pu_req_ready at 1 and a row is held at the row port. It checks that
pu_req_ready and pu_row_valid are 0 at once, before and after the first edge
of the reset and for the whole reset, once with a table write and once with
a block offered, and that pu_req_ready returns after the reset. The top's
sign-off runs it as an extra bench, which counts for coverage and mutants,
and ``make check-reset-ports`` runs it at the rated clock from a zero and a
random start. ``make check-reset-ports-selftest`` runs it on a copy of the
RTL without the reset gates of the two outputs, where it must fail on both.

A third bench of the top, tests/victim/rfa_victim_tb.sv, checks the victim
choice of the block specification, section 8.4, at the AXI port. It uses
three sets in each slice and sends one 16-byte row at a time, under six
references of one picture with the way masks F, 6, B, 8, 5 and E. Before it
sends the next row it waits until every row has returned, no read is
outstanding and 0 to 7 further cycles have passed, so no way is pending or
referenced. Its own image of each set predicts a hit or a miss and, for a
miss, the victim way. A predicted miss must read exactly that line once,
and a predicted hit must read nothing. Every row is checked against the
reference model. Each run makes 420 accesses with two invalidates of random
ways between them, and it fails if it saw no eviction, no hit in a way
outside the requesting mask or, for a mask of two or more ways, no victim
chosen after the last way. The sign-off of both levels runs it as an extra
bench with seeds 1, 2 and 3, which counts for coverage and mutants, and
``make check-victim`` runs it at the rated clock from a zero and a random
start. ``make check-victim-selftest`` runs it on a copy of the RTL whose
compare stage takes the way of any tag write to its set as the last way
chosen (tests/cases/last_way_any_update.patch), where it must fail on a
line read, and on a missing RTL folder. A wrong victim shows at the port
only when a later access reaches the line that was or should have been
evicted, so the failing access can come a few accesses after the wrong
choice. The bench never has a way pending or referenced at a lookup, and
it has no held lookup, fill error, reset after the start or row
back-pressure.

Since commit d174e70, tb/ and model/ are the bench of release 2.2, with the
bench changes of releases 2.0 and 2.2 applied (section 4), and rtl/ is the
RTL of release 2.2. The bench is locked: the project never edits tb/ or
model/. The four-state reset bench, scripts/fourstate_reset.sv, carries its
change of release 2.0.

2. Coverage and mutants
=======================

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` at both
levels, and it passes at both. The coverage bar is 90 % of lines and of
branches. On commit fa4fd49 the same checks were run apart at each level
with three jobs, ``signoff run signoff/uyuni_rfa.toml --only
lock,design,bench,coverage,mutants -j 3 --out build/verif/top`` and the same
command for signoff/rfa_slice.toml with ``--out build/verif/slice``. They
measured the figures in the table below, on the bench and RTL of release
1.2. Those of the bench of release 2.2 are given in section 4.2.

=====  ====================  ====================  ====================
Level  Lines                 Branches              Mutants caught
=====  ====================  ====================  ====================
top    100 % (834 of 834)    99.7 % (352 of 353)   29 of 30, 20 of 20
slice  100 % (298 of 298)    99.1 % (114 of 115)   28 of 30, 19 of 20
=====  ====================  ====================  ====================

3. Mutant survivors
===================

The mutants in the table below survive. Each was run against all twelve
runs of the bench and was judged to change no output that the block
specification defines.

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - Level
     - Mutant
     - Why no run catches it
   * - top
     - rfa_clear_fabric.sv:53, ``state == DRAIN`` inverted
     - It differs only with a fabric reset shorter than the minimum of
       6.25 ns.
   * - slice
     - rfa_tag.sv:299, ``update_tag_match`` stuck at 0
     - No full tag write meets a lookup in the compare stage, because the
       reset walk takes no request and an allocation empties the stage. No
       hit or pending decision changes. The tag forwarding proof shows this
       (section 5).
   * - slice
     - tag SRAM of ways 0 and 1 written on the falling edge
     - The forwarding of the fetch stage overwrites the fields that the
       early write changes.
   * - slice
     - rfa_data.sv:50, way 3 read in every cycle
     - It changes ``row_data`` only while ``row_valid`` is 0.

4. Benches of releases 2.1 and 2.2
===================================

4.1 Bench of release 2.1
------------------------

In release 2.0 an error row that is a data row carries mid-grey samples in
place of zero data (0x80 in every byte of an 8-bit block, 0x0200 in every
sample of a 16-bit block), so a lost or failed reference predicts grey
rather than black (block specification, section 12.3). Release 2.1 keeps
that change and its bench. Up to commit 3c1d4d4 that bench was the
released bench with eco/bench.patch applied, in the patched copy that the
flow notes describe in section 6, and it ran through
signoff/uyuni_rfa_2_1.toml, which replaced signoff/uyuni_rfa_eco.toml of
release 2.0, and designs/uyuni_rfa_eco.json. The patch is applied in tb/
and model/ since commit d174e70. The model and the row check expect grey or
zero data on every error row.

The sign-off allows twelve runs, so the directed checks of the change run at
the end of clamp_edges, and alone under ``+test=error_data``. They cover the
cases below. Each step counts the error rows of each kind and fails if a
kind that it needs never came.

- an unloaded reference
- an empty way mask
- planes of zero size, with 8-bit and with 16-bit samples
- AXI errors on lines of 8-bit and 16-bit data rows and of a header row
- compressed blocks
- error rows held at the port under back pressure

The patched bench failed on the RTL of release 1.2. It also failed on the
changed copies of the patched RTL below.

- the 16-bit grey in big-endian order
- grey on header error rows
- the spare entry or the port taking the data without grey
- grey on the top's own error rows only

The bench did not catch two changes, and both were read and found to change
no output. One is ``~spare_valid`` left out of the port's grey term, in an
earlier form of the patch. The other is the split taking the sample size one
register later. The mutant draw of the patched copy caught 29 of 30 and 20
of 20 mutants in run 020 and holds no mutant in the changed logic.

4.2 Bench of release 2.2
------------------------

From release 2.2 a line whose read returns a burst of other than four beats
fails, as an error response does (block specification, section 12.4). The
bench of release 2.2 is that of release 2.1 with the burst changes on top.
Up to commit 3c1d4d4 they were eco/bench_2_2.patch, in a copy that also
carried eco/rtl_2_2.patch, and the bench ran through
signoff/uyuni_rfa_2_2.toml and designs/uyuni_rfa_2_2.json. Since commit
d174e70 the bench of release 2.2 is tb/ and model/, and it runs on rtl/
through signoff/uyuni_rfa.toml and designs/uyuni_rfa.json. The AXI slave
can give the next read of a line a burst length and an error response on
one beat, and beats after the fourth carry the data of the addresses that
follow. The model marks such a line failed, so the row check expects grey
data rows and zero header rows for every row that waited on it.

The twelve runs are taken, so the burst case runs at the end of
clamp_edges, and alone under ``+test=burst_length`` (19,897 cycles). It
covers the cases below.

- bursts of 1, 2, 3, 4, 5, 8, 9 and 12 beats, each alone, with SLVERR and
  with DECERR on the first, a middle or the last beat
- each on a line of 8-bit data rows, of 16-bit data rows and of a header
  row, with a second block that waits on the same line
- a good block on a fresh line of the same slice right behind each bad
  read, whose rows must come back intact
- a later access to each failed line, which must read it again and get good
  data, and to each good line, which must hit
- the row port ready in every cycle and 40 % of cycles, and error rows held
  at the port
- 40 good and failed lines back to back behind a slow slave, with the row
  port 30 % ready

Lengths 5 and 9 end with the two-bit beat count at 0, so the short-burst
term fails them too. Lengths 8 and 12 are the only ones that rest on the
long-burst mark alone, and they were added for that reason.

At commit 3c1d4d4, ``make eco22-bench-selftest`` ran the burst case with
Verilator (scripts/run_eco22_bench.sh) on the copies in the table below.
Each bad copy had to fail a check of the burst case, not fail to build. The
table gives the first failing check of each. The self-test is retired from
main with the ECO targets.

==================================================  ======  ==============================================
Copy                                                Result  First failure
==================================================  ======  ==============================================
release 2.2                                         pass
RTL of release 2.1 with the bench of 2.2            fail    block 2, row at 000c800000, 1-beat burst:
                                                            error row expected, good row seen
only short bursts fail the line                     fail    8-beat burst returned good rows
only long bursts fail the line                      fail    1-beat burst returned good rows
fourth beat taken from write_beat[0]                fail    unexpected error row on the first normal line
line error without the long-burst mark              fail    4-beat burst with SLVERR on beat 0 returned
(write_failed)                                              good rows
==================================================  ======  ==============================================

With the bench of release 2.2 the sign-off measured 100 % of lines (839 of
839) and 99.7 % of branches (354 of 355, the test_mode branch of
rfa_reset_sync missed), and caught 29 of 30 and 20 of 20 mutants. The
survivor is the one of section 3. The mutant draw holds no mutant in the
changed logic, which only the copies above test. The sign-off's gatesim
check ran the twelve runs, the burst case at the end of clamp_edges among
them, on the synthesized and final netlists of release 2.2 in run 023. Not
covered are a reset during a wrong-length burst, bursts longer than 12
beats and errors on more than one beat of a line.

5. Models and proof
===================

Two Murphi models in model/murphi check the crossing protocol and the slice
lookup pipeline. ``make model`` runs both. They run outside CI and need
rumur from Debian.

The tag forwarding proof (``make proof``) runs on the slice RTL. With
``PROOF_BUILD=build/verif/formal`` its base case of 80 cycles from reset and
its induction passed. ``make proof-selftest`` makes a copy of the RTL in
which a lookup follows a miss into the compare stage, and the proof fails
there.

6. Project checks
=================

The project's own checks cover only what the sign-off command does not
measure. Each has a self-test that shows it failing on a bad input. The
table below gives each check with its target.

===============================  ============================================================
Check                            Target
===============================  ============================================================
flop count and scan shift        check-scan-slice, check-scan-top
flop count alone                 check-scan-count-slice, check-scan-count-top
four-state reset run             check-fourstate, check-fourstate-netlist
ready and valid in a core reset  rfa_reset_ports_tb (extra bench), check-reset-ports-selftest
victim choice at the AXI port    rfa_victim_tb (extra bench), check-victim-selftest
macro clock edges                check-gate-edges
flat timing of both levels       check-flat (with the gating checks)
skew across both levels          check-skew
clock slew at TT                 check-clock-slew
SLVT share                       check-slvt-slice, check-slvt-top
slice utilization and outline    check-utilization-slice, check-floorplan-slice
plain channels at most 12 um     check-channels (also spine and margins)
summed drop of both levels       check-ir-sum
slice port budgets               check-budgets
spare cells                      spares (spares-top, spares-slice)
GDS layers against a release     check-masks
abstracts against release 2.2    check-lef
===============================  ============================================================

At commit 3c1d4d4 the same checks also ran on the tops of releases 2.1 and
2.2 (``eco-check-*`` and ``eco22-check-*``), with the top LEF held to that
of release 1.2 (``eco-check-lef``, ``eco22-check-lef``), the spare list of
2.2 held to the stage's list (``eco22-spares``), the layers of 2.2 against
2.1 (``eco22-check-masks``) and the burst bench on changed copies
(``eco22-bench-selftest``). Their scripts stay in eco/, flow/eco/ and
flow/eco_2_2/ but are outside the build, and they run at that commit.

The scan check counts the flops of a final netlist before it shifts through
the chains. A flop is an instance of a Liberty cell with an ff or latch
group, or of a master of the DFF, SDF, DHL, DLL or ASYNC families. Every
flop must be on a chain of the chain report or match an entry of the
exception list of its level, given in the table below. An entry that
matches no flop off the chains fails as stale, and so does a master that is
in no Liberty or LEF file.

===================  ==================================  ==============================================
Level                Exception list                      Flops off the chains
===================  ==================================  ==============================================
slice                flow/rfa_slice/scan_exceptions.txt  the four spare flops (``spare_*_sdfh_*``)
top                  flow/uyuni_rfa/scan_exceptions.txt  the six stages of the two reset synchronizers
                                                         and the nine spare flops
tops of 2.1 and 2.2  flow/eco/scan_exceptions.txt at     the same six stages, and the spare flops
                     commit 3c1d4d4                      (``spare_*_sdfh_*``)
===================  ==================================  ==============================================

The stages of the reset synchronizers have an asynchronous reset, which no
ASAP7 scan flop has. The spare flops have their clock and inputs tied low
until a metal-only ECO connects them. On release 2.1 the check read the
chain report that the ECO stage wrote, in which the 68 new scan flops are
on chains 8, 9 and 10 (flow notes, section 7).

``check-scan-count-selftest`` drops one flop from a chain report of the
slice, and the count must name that flop alone. The same report must pass
with the flop listed under a glob, and a stale entry, an unknown master and
a missing exception list must fail. ``spares`` fails unless it finds the
planned spare cells at each level (198 on the top, 88 on the slice), and
``spares-selftest`` shows it failing on the slice's floorplan, which has no
spare cell, and on the final slice against a planned count of 1.
``check-masks-selftest`` shows the layer check failing on a copy of the
top's GDS with one cell instance moved by one site
(tests/cases/gds_move_cell.py), where base layers differ, and on a missing
file. ``check-fourstate`` runs scripts/fourstate_reset.sv, which expects an
8-bit grey error row since release 2.0, on rtl/.

At commit 3c1d4d4, on release 2.2 the scan check read the chain report of
release 2.1, because the stage changes no scan connection, and shifted
through all 12 chains of the netlist of 2.2. The four-state reset runs of
releases 2.1 and 2.2 ran on the patched copies, the former with its own
self-test, as had the LEF check, and the spare list of 2.2 had to fail with
the stage's list on the database of 2.1. The layer check's self-test then
failed on the GDS of release 1.2 against that of 2.1. Every project check
passed on the tops of releases 1.2 and 2.0 in run 020, on those of releases
1.2 and 2.1, with the flop count and the spare list, in run 021, and on
those of releases 1.2 and 2.2 in run 023.

6.1 Memory clock gates
----------------------

The locked bench cannot see a memory clock gate that stays open, so
``check-gate-edges`` (scripts/run_gate_edges.sh, tests/gate_edges/
rfa_gate_edges.sv) runs it with a monitor of the project's own. The monitor
is a second top-level module that reaches each of the 38 macros of the
block by hierarchical name. For each cycle of a macro's source clock, from
one falling edge to the next, it counts the rising edges at the macro's
clock pin and samples the macro's own enable (ce_in, ren_in or wen_in) as
the macro samples it. An accessing cycle must give one edge and an idle
cycle none. The one idle edge allowed is that of a data gate whose queue
head is ready for its way while the row-out buffer has no space, and the
monitor counts those edges apart. The first cycle of each clock and a cycle
cut short by the end of the run are not judged. A gate kind that never saw
an accessing and an idle cycle fails the test. It runs test=random (seed 2)
and test=workload (seed 1) in Verilator, because Icarus cannot read the
bench's unpacked structures.

``check-gate-edges-selftest`` makes four copies of rtl/, each with one gate
enable tied high (the data gate, the tag read gate, the table's write gate
alone and the reorder buffer's write gate), and each copy must fail with a
message that names its gate kind and no other. A missing RTL folder must
fail too.

The four-state reset run (scripts/fourstate_reset.sv) checks the 38 gate
enables and macro clock pins as well as the control outputs. It applies
both resets together, then the core reset alone and the fabric reset alone,
each at the minimum length of 6.25 ns, with a block that misses in all four
slices after each. ``check-fourstate-netlist`` runs the same bench on the
final netlists of both levels, with cell models that Yosys writes from the
Liberty files, and scan_out is left unchecked there, because the chains
end in flops without reset. ``check-fourstate-netlist-selftest`` fails a
copy of the top netlist with the enable of the table's read gate left open,
and ``check-fourstate-gates-selftest`` fails a copy of the RTL without the
reset of the fill beat register.

``check-clock-slew`` walks both clock trees flat on the timing graph, from
the clock ports through buffers and gates to the clock pins of registers
and SRAMs, and fails if any pin is over 60 ps at TT in either mode.
``check-clock-slew-selftest`` fails the slice with one leaf buffer's output
edge set to 100 ps. ``check-flat`` lists the five worst gating checks of
each clock at each corner, and ``check-skew`` counts the SRAM clock pins
with the registers of their level. ``check-lef`` holds the top and slice
abstracts pin for pin to those of release 2.2, whose pins are kept in
flow/handoff/released, written by ``scripts/lef_pins.py --write`` from the
abstracts of run 023.

7. What runs where
==================

``make test`` is the test command, and CI runs it. It runs the bench,
coverage and mutants of section 2 at both levels on rtl/ with the bench of
release 2.2, the tag forwarding proof of section 5 and the four-state reset
run. It also takes the slice through placement with the floorplan, SLVT and
utilization checks, and synthesizes the top on views of the placed slice,
with the early constraint checks of both levels. It runs no ECO step.
``make signoff`` builds both levels from rtl/, runs the sign-off command on
the slice and the top, and runs every project check of section 6 on their
final databases with its self-test, the spare lists and the self-test of
the mask list included; ``check-masks`` itself needs two GDS files to be
named and runs apart. The Murphi models run in neither. The command
reference lists the contents of both commands in section 4.

CI routes neither level. Its top synthesis and early check read slice views
written from the placed slice with estimated wires and ideal clocks
(``ABSTRACT_SOURCE=place``). They are kept in build/rfa_slice/abstract_place,
with the top in build/uyuni_rfa_place. Every other top target, ``make
signoff`` included, reads the views of the routed slice in
build/rfa_slice/abstract.

The placed slice has no scan chains yet, because they are stitched after
placement, and its scan_out pins are still tied low as in the RTL. Its
views therefore have no arc on scan_in or scan_out, and the CI top leaves
the paths between the scan pins of the slices and the scan ports of the top
untimed. The views of the routed slice carry both arcs, and in ``make
signoff`` the top's sign-off, ``make check-flat`` and ``make check-budgets``
time those paths. No CI result is handed off or signed off.
