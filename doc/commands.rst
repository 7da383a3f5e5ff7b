.. ============================================================================
.. commands.rst : uyuni-rfa make targets, test command and release rebuilds
.. ============================================================================

===========================
uyuni-rfa command reference
===========================

1. Design
=========

Every result of uyuni-rfa is built by make into build/ from the committed
files. The project needs these tools on the machine: the sign-off command
``signoff``, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and rumur from
Debian for the Murphi models. The layout of the build folder is given in
the flow notes, section 3.

2. Test command and release run
===============================

The test command is ``make test``. CI runs .ci/run, which checks that the
tools and the ASAP7 platform are installed and then runs ``make test
NUM_CORES=8``. It runs 15 steps (scripts/ci_checks.sh) on rtl/, tb/ and
model/ as committed, and no ECO step. On commit b5fcf10, which also ran the
benches of the patched copies of releases 2.1 and 2.2 and the self-test of
the burst bench, it took 14 min 21 s, 23 steps, in a clean clone with an
empty HOME. Where each check runs is given in the verification notes,
section 7.

``make signoff`` is the command of a release run. It builds the slice and
the top from rtl/ to GDS, signs both off (signoff/rfa_slice.toml and
signoff/uyuni_rfa.toml), lists the spare cells of both levels, runs the
self-test of the mask list, writes the hand-off views of the top in
build/uyuni_rfa (``HANDOFF_TOP``) and runs the project checks on the final
databases (scripts/signoff_all.sh). Its steps are given in the flow notes,
section 1. The run writes its sign-off figures to runs/signoff.csv, and the
record check of ``signoff run --release`` compares with them. Release 3.0
was signed off in run 027 at commit 54fe239.

3. Release rebuilds
===================

Each release is named by the commit of its release run, because a fresh
clone holds no git tags. The table below gives the run that signed each
release off and the command that rebuilds it in a fresh clone with an
empty build folder, as its release run did.

=======  =======  ===========  ====================================================
Release  Commit   Signed off   Command
=======  =======  ===========  ====================================================
3.0      54fe239  run 027      ``git checkout 54fe239 && make signoff NUM_CORES=8``
2.2      3c1d4d4  run 023      ``git checkout 3c1d4d4 && make signoff NUM_CORES=8``
2.1      8956398  run 021      ``git checkout 8956398 && make signoff NUM_CORES=8``
2.0      882ba0f  run 020      ``git checkout 882ba0f && make signoff NUM_CORES=8``
1.2      b698331  run 018      ``git checkout b698331 && make signoff NUM_CORES=8``
=======  =======  ===========  ====================================================

At commit 3c1d4d4, ``make signoff`` builds release 2.2 as the metal-only
ECO on the top database of release 2.1, which it builds as an ECO on that
of release 1.2, signs off all three tops and writes the views of 2.2 and,
with ``make handoff-1.2``, of 1.2. The ECO stages, their patches and
sign-off configurations stay in eco/, flow/eco/ and flow/eco_2_2/ as they
were at that commit, but main's Makefile does not include them, so the
released versions build only from their commits. ``make signoff`` on
main builds both levels from rtl/, which holds the RTL of release 3.0, and
rebuilds no earlier release.

4. Make targets
===============

The table below gives the make targets that a user runs, with what each
builds or checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make test``
     - The CI checks. These are the benches, coverage and mutants at both
       levels, the reset ports and victim choice benches with their
       self-tests, the gate edge check and its self-test, the four-state
       reset run and its gate self-test, the tag forwarding proof and its
       self-test, the slice flow through placement with its self-tests,
       the floorplan, SLVT and utilization checks, the self-tests of the
       checks, the early constraint checks of both levels, and the top's
       synthesis on views of the placed slice (scripts/ci_checks.sh).
   * - ``make signoff``
     - Both levels from the RTL to GDS with their timing ECO stages,
       ``signoff run`` on the slice and the top (signoff/rfa_slice.toml,
       signoff/uyuni_rfa.toml), the spare lists and their self-test, the
       self-test of the mask list, the hand-off views of the top, and every
       project check on the final databases with its self-test
       (scripts/signoff_all.sh).
   * - ``make spares``
     - ``spares-top`` and ``spares-slice``: the spare cells of the final
       top and slice databases, each with its place, whether it is used,
       its area and its leakage at TT, written to
       build/uyuni_rfa/reports/spares.txt and
       build/rfa_slice/reports/spares.txt. Each fails unless the count is
       that planned (``SPARES_TOP_PLANNED``, 198, and
       ``SPARES_SLICE_PLANNED``, 88), and an empty figure lifts the count
       check. With ``SPARES_USED`` naming an ECO's list of used spares, the
       cells in use must be exactly those. The report ends with the cells
       left in each cluster, tie cells apart (flow/common/spares.mk and
       spares.tcl).
   * - ``make spares-selftest``
     - The spare list run on the slice's floorplan, which holds no spare
       cell, and on the final slice against a planned count of 1, where it
       must fail both times.
   * - ``make check-masks MASKS_BASE=... MASKS_NEW=...``
     - The GDS of a metal-only ECO (``MASKS_NEW``) compared with the
       released one (``MASKS_BASE``) layer by layer, both to be named. The
       layers that differ, the masks to order, are written to
       build/checks/masks/masks.txt (``MASKS_REPORT``), and any layer that
       is not metal or via fails (scripts/gds_layers.py,
       flow/common/masks.mk).
   * - ``make check-masks-selftest``
     - The layer check on a copy of the top's GDS with one cell instance
       moved by one site (tests/cases/gds_move_cell.py), where base layers
       differ, and on a missing file, where it must fail both times.
   * - ``make slice-gds``, ``make chip-gds``
     - The slice to its final GDS, and the top to its final GDS with the
       four slices merged.
   * - ``make slice-stamps``, ``make top-stamps``
     - The content stamps of a kept build, written from the current inputs
       without running a stage. A stage whose inputs changed since it was
       built is left to be redone.
   * - ``make handoff``
     - Every view of the top in ``HANDOFF_TOP`` (build/uyuni_rfa) and of
       the slice for the chip in build/handoff, each checked to exist and
       to be non-empty. ``HANDOFF_TOP``, ``HANDOFF_SLICE`` and
       ``HANDOFF_ABSTRACT`` can point at copies of the final databases.
   * - ``make handoff-gds``
     - The assembled top GDS of the run, checked for four merged slices.
   * - ``make handoff-views``
     - The top LEF and its Liberty views at SS and FF, one corner in each
       session, with the tree paths of each clock rewritten from the sinks
       of the final database.
   * - ``make handoff-sdc``, ``make handoff-sdc-selftest``
     - The four hand-off SDCs with the mean clock arrival resolved to named
       register pins, each read back in sta with only the handed-off
       netlist, Liberty and SPEF. The self-test shows the read-back failing
       on a misspelled port, a missing output delay, a ``source`` line and a
       missing file.
   * - ``make handoff-pins``
     - The pin table with the clock of each pin, checked against the RTL
       ports.
   * - ``make handoff-stations``
     - The stations, pins and channel of the coefficient bus, and the slack
       of the bus stages at SS and FF.
   * - ``make check-scan-slice``, ``make check-scan-top``
     - The flop count and a shift through every scan chain of the final
       netlists. The count holds every flop to the chain report and the
       exception list of its level.
   * - ``make check-scan-count-slice``, ``make check-scan-count-top``
     - The flop count alone, without the shift.
   * - ``make check-scan-count-selftest``
     - The flop count failing on a chain report without one flop, a stale
       exception, an unknown master and a missing exception list, and
       passing with the left-out flop listed under a glob.
   * - ``make check-flat``, ``make check-skew``
     - Flat timing of both levels with the parasitics of each slice, with
       the five worst gating checks of the memory clock gates, and clock
       skew across both levels with the SRAM clock pins counted.
   * - ``make check-clock-slew``, ``make check-clock-slew-selftest``
     - The slew at every pin of both clock trees at TT in each mode,
       against 60 ps, and its failure on a slice with one leaf buffer's
       edge set to 100 ps.
   * - ``make check-gate-edges``, ``make check-gate-edges-selftest``
     - The edges at every gated SRAM clock pin against the SRAM's own
       enables in test=random and test=workload (Verilator), and the
       failure of four copies of rtl/ with one gate enable tied high.
   * - ``make check-reset-ports``, ``make check-reset-ports-selftest``
     - The reset ports bench on rtl/ at the rated clock from a zero and a
       random start, and its failure on both outputs on a copy without the
       reset gates of pu_req_ready and pu_row_valid.
   * - ``make check-victim``, ``make check-victim-selftest``
     - The victim choice bench on rtl/ at the rated clock from a zero and a
       random start, and its failure on a line read on a copy that takes
       the way of any tag write to the compared set as the last way chosen.
   * - ``make check-fourstate-netlist`` and its self-test,
       ``make check-fourstate-gates-selftest``
     - The four-state reset run on the final netlists of both levels, its
       failure on a top netlist with one gate enable left open, and the
       failure of the RTL run on a copy without the fill beat reset.
   * - ``make check-lef``, ``make check-lef-selftest``
     - The top and slice abstracts pin for pin against release 2.2, and the
       failure on a pin moved by 1 nm, a pin left out, a missing file and
       an unread line of the pin list.
   * - ``make check-ir-sum``, ``make check-channels``,
       ``make check-budgets``
     - The drop summed over both levels, the channels (at most 12 um), the
       spine and the margins, and the slice port budgets against the
       arrivals of the top.
   * - ``make model``
     - Both Murphi models.
   * - ``make proof``, ``make proof-selftest``
     - The tag forwarding proof on the slice RTL, and its failure on a copy
       in which a lookup follows a miss into the compare stage.

The targets of the ECO stages of releases 2.0 to 2.2, with their checks,
pictures and self-tests, and ``handoff-1.2`` are not made on main. Their
scripts stay in the tree and run at the commits of section 3.
