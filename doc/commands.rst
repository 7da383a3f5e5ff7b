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
NUM_CORES=8``. It took 14 min 21 s, 23 steps, in a clean clone with an
empty HOME on commit b5fcf10. Besides the checks of release 1.2, it runs
those of the patched copies, with the benches of releases 2.1 and 2.2
taken from signoff/uyuni_rfa_2_1.toml and signoff/uyuni_rfa_2_2.toml, and
the self-test of the burst bench (section 4). Where each
check runs is given in the verification notes, section 7.

``make signoff`` is the command of a release run. It builds both levels of
release 1.2 from the RTL to GDS, applies the ECO of release 2.1 to the top
and the metal-only ECO of release 2.2 to that, lists the spare cells and
the changed GDS layers, writes the hand-off views of releases 1.2 and 2.2
and signs off the slice and the three tops. Its steps are given in
the flow notes, section 1, with their times in run 023. The run writes its
sign-off figures to runs/signoff.csv, and the record check of ``signoff run
--release`` compares with them.

3. Release rebuilds
===================

Each release is tagged on the commit of its release run. The table below
gives the command that rebuilds each release in a fresh clone with an empty
build folder, as its release run did.

=======  ====  =======  ===========  =================================================
Release  Tag   Commit   Release run  Command
=======  ====  =======  ===========  =================================================
2.2      v2.2  3c1d4d4  023          ``git checkout v2.2 && make signoff NUM_CORES=8``
2.1      v2.1  8956398  021          ``git checkout v2.1 && make signoff NUM_CORES=8``
2.0      v2.0  882ba0f  020          ``git checkout v2.0 && make signoff NUM_CORES=8``
1.2      v1.2  b698331  018          ``git checkout v1.2 && make signoff NUM_CORES=8``
=======  ====  =======  ===========  =================================================

``make signoff`` on release 2.2 builds it on the top database of release
2.1, which it builds on that of release 1.2. Releases 2.1 and 2.0 stay
buildable from their tags. Release 1.2 is the top database before the ECO, as
it was on the commit of release 2.0. ``make chip-gds`` builds it without the
ECO, ``make signoff`` signs it off on the way to release 2.1, and ``make
handoff-1.2`` writes its views.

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
       levels and of the patched copies of releases 2.1 and 2.2, the
       self-test of the burst bench of release 2.2, the four-state reset
       run of all three releases, the tag forwarding proof and its self-test, the
       slice flow through placement with its self-tests, the floorplan,
       SLVT and utilization checks, the self-tests of the checks, the early
       constraint checks of both levels, and the top's synthesis on views of
       the placed slice.
   * - ``make signoff``
     - Both levels of release 1.2 from the RTL to GDS with their timing ECO
       stages, the ECO of release 2.1 on the top and the metal-only ECO of
       release 2.2 on that, the spare lists and mask list with their
       self-tests, the hand-off views of releases 1.2 and 2.2, ``signoff
       run`` on the slice and the three tops (signoff/uyuni_rfa_2_1.toml and
       signoff/uyuni_rfa_2_2.toml for the ECOs), and every project check on
       the tops of 1.2 and 2.2 with its self-test (scripts/signoff_all.sh).
   * - ``make eco``
     - The ECO of release 2.1 alone on a kept build of release 1.2. It runs
       the patched copy (``eco-src``), its synthesis (``eco-synth``), the
       patch of the layout, the ECO stage with its scan flops, clock leaf
       moves and spare cells (``eco-layout``) and its GDS (``eco-gds``).
   * - ``make eco-check-*``
     - The project's checks on the top of release 2.1. These are
       ``fourstate`` on the patched RTL, ``slvt``, ``scan`` on the chain
       report of the ECO with flow/eco/scan_exceptions.txt, ``flat``,
       ``skew``, ``channels``, ``budgets``, ``ir-sum``, and ``lef``, which
       holds the top LEF of 2.1 to that of 1.2 pin for pin. Their self-tests
       are ``eco-check-fourstate-selftest``, ``eco-check-lef-selftest`` and
       ``eco-cones-selftest``.
   * - ``make eco22``
     - The metal-only ECO of release 2.2 alone on a kept build of release
       2.1. It runs the copy with both patches (``eco22-src``), its
       synthesis and the netlist of 2.1 with the reorder buffer of that
       synthesis spliced in (``eco22-synth``), the stage that connects the
       spare cells (``eco22-layout``) and its GDS (``eco22-gds``).
   * - ``make eco22-check-*``
     - The project's checks on the top of release 2.2, as for release 2.1:
       ``fourstate`` on the RTL with both patches, ``slvt``, ``scan`` on
       the chain report of release 2.1, ``flat``, ``skew``, ``channels``,
       ``budgets``, ``ir-sum`` and ``lef``. ``eco22-check-masks`` compares
       the GDS of 2.2 with that of 2.1 layer by layer, writes the layers
       that differ to build/uyuni_rfa_2_2/reports/masks.txt and fails on
       any layer that is not metal or via. ``eco22-check-masks-selftest``
       shows it failing on the GDS of release 1.2 against that of 2.1 and on
       a missing file.
   * - ``make eco22-bench-selftest``
     - The burst case of the bench of release 2.2 on its own RTL, where it
       must pass, and on the RTL of release 2.1 and four changed copies of
       the reorder buffer, where it must fail (verification notes, section
       4.2).
   * - ``make eco22-spares``, ``make eco22-spares-selftest``
     - The spare list of the top of release 2.2. The cells in use must be
       exactly those that the stage lists in
       build/uyuni_rfa_2_2/reports/eco_spares_used.txt, and the same list
       must fail on the top of release 2.1, where no spare is in use.
   * - ``make eco22-image``
     - The picture of the spare cells of release 2.2 in
       runs/uyuni_rfa_2_2_spares.png, those in use in a third colour.
   * - ``make eco-image``
     - The picture of the cells of release 2.1 in
       runs/uyuni_rfa_2_1_cells.png, with the cells that the ECO added
       marked and the spare cells among them in a second colour.
   * - ``make spares``
     - The spare cells of a database (``SPARES_DB``, by default the top of
       release 2.1), each with its place, whether it is used, its area and
       its leakage at TT, written to build/uyuni_rfa_eco/reports/spares.txt
       (``SPARES_REPORT``). It fails unless the count is that planned
       (``SPARES_PLANNED``, 198), and ``SPARES_PLANNED=`` lifts the count
       check. With ``SPARES_USED`` naming an ECO's list of used spares, the
       cells in use must be exactly those. The report ends with the cells
       left in each cluster, tie cells apart.
   * - ``make spares-selftest``
     - The spare list run on the top database of release 1.2, which holds
       no spare cell, where it must fail.
   * - ``make slice-gds``, ``make chip-gds``
     - The slice to its final GDS, and the top to its final GDS with the
       four slices merged.
   * - ``make slice-stamps``, ``make top-stamps``
     - The content stamps of a kept build, written from the current inputs
       without running a stage. A stage whose inputs changed since it was
       built is left to be redone.
   * - ``make handoff``
     - Every view of release 2.2 for the chip in build/handoff, each checked
       to exist and to be non-empty. ``HANDOFF_TOP``, ``HANDOFF_SLICE`` and
       ``HANDOFF_ABSTRACT`` can point at copies of the final databases.
   * - ``make handoff-1.2``
     - The same views of release 1.2, from the top database without the
       ECO, in build/handoff_1_2.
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
     - Flat timing of both levels with the parasitics of each slice, and
       clock skew across both levels.
   * - ``make check-ir-sum``, ``make check-channels``,
       ``make check-budgets``
     - The drop summed over both levels, the channel widths, and the slice
       port budgets against the arrivals of the top.
   * - ``make model``
     - Both Murphi models.
   * - ``make proof``, ``make proof-selftest``
     - The tag forwarding proof on the slice RTL, and its failure on a copy
       in which a lookup follows a miss into the compare stage.
