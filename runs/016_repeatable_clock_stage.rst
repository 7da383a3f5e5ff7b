.. ============================================================================
.. 016_repeatable_clock_stage.rst : clock stages that repeat, and a trial build
.. ============================================================================

=========================================================
Run 016: clock stages that repeat, and a trial of 1.2
=========================================================

Runs 014 and 015 parted by a few ps from the top's clock stage on, though a
rerun of release 1.1 at 8 threads had matched run 015 to the last digit.
This run found where the clock stage stops repeating and what removes it.
It then built both levels with the release 1.2 layout changes (port slew
limits, scan pins on the west edge, no mirroring) as a trial.

1. The clock stage
==================

flow/uyuni_rfa/cts.tcl of release 1.1 was run four times at 8 threads, each
in a folder of its own, from one copy of the 5_scan.odb of the release 1.1
build (runs A to D). Runs C and D wrote a database after each step.

=====================================  =================================
Database                               C against D
=====================================  =================================
before clock_tree_synthesis            byte-identical
after the first detailed_placement     byte-identical
after repair_clock_nets and placement  byte-identical
after the hold repair                  byte-identical
after the setup repair                 byte-identical
after the last detailed_placement      byte-identical
after optimize_mirroring               3 cells differ in orientation
=====================================  =================================

The four runs mirrored 8310, 8309, 8310 and 8311 cells (DPL-0020). The
databases of A and B differ in one cell (hold4984, MY against R0), those of
C and D in three (u_clamp/y_last_direct[6], [9] and hold4984).

optimize_mirroring on a database read afresh repeats. Eight sessions on the
release 1.1 top 5_scan.odb at one thread, four of them with address
randomisation off, and nine at 8 threads gave one result, as did twelve on
the slice's 5_scan.odb. Two sessions on the database of run C just before
the mirroring mirrored 8311 cells both times. Its result therefore follows the state that the multi-threaded
repairs leave in the session, most likely an order of objects in memory,
and not the database. No source of OpenROAD is installed, so the container
itself was not read.

The command is left out of the four stages that called it (top and slice
placement and clock tree), commit 962b88e. optimize_mirroring took the
top's wire length down by 0.9 % (HPWL 260,964 to 258,588 um in run D).

=========================  ==========================  ===================
Stage                      Runs from one input         Result
=========================  ==========================  ===================
top clock, 1.1 flow        A, B, C, D, 8 threads       4 different
top clock, 1.2 flow        E, F, G, 8 threads          byte-identical
slice clock, 1.2 flow      3 scratch runs and the      byte-identical
                           trial build's, 8 threads
=========================  ==========================  ===================

Runs E to G started from the same release 1.1 top 5_scan.odb as A to D. The
slice runs started from the trial build's slice 5_scan.odb below.

2. Trial build
==============

``make signoff NUM_CORES=8`` ran in a clone of 198f1da with the files that
were then committed as b634d73 and 962b88e (port slew limits, scan pins on
the west edge, the M3 closure of the west margin removed, no mirroring) and
an empty build folder. It took 86 min 24 s, and 15 of its 17 steps passed.
The slice signed off, the top did not.

.. code-block:: text

   SIGNOFF PASS rfa_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   7 of 13 items passed, 148 s
         fail slew/func/SS: 56 pins over; worst cb_out_data[133] 0.4276 ns (at most 0.32), cb_out_data[112] 0.4117 ns (at most 0.32)
   SIGNOFF FAIL uyuni_rfa (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The scan ports were fixed by the move. In an sta session on the final
netlist and SPEF at SS, the worst scan_out slew was 46.7 ps and the worst
scan_in slew 37.3 ps, where release 1.1 had 381 ps on scan_out. The port
limit then showed that cb_out has the same fault. Each cb_out pin is about
120 um of wire below its BUFx2 driver in the south station, down the
channel where no row can hold a repeater. The net of cb_out_data[133] has
4.63 kohm and 30.8 fF in the SPEF, 26.6 fF of it coupling to the bus beside
it, and it ran partly on M3 at 36 ohm/um. A BUFx16f in place of its driver
took its slew only from 396.6 to 316.5 ps, so the wire sets it. The
global-route estimate, which leaves coupling out, read 252 ps for the same
ports, so the repair on it never saw a miss.

The hand-off step failed as well, because the pin table check still
expected the scan pins on the south side.

=============================  ===================  ===================
Figure                         Run 015              Run 016
=============================  ===================  ===================
top setup, func SS             +40.2 ps             +2.1 ps
top hold, func FF              +7.1 ps              +9.7 ps
slice setup, func SS           +42.0 ps             +45.5 ps
slice hold                     +8.3 ps              +15.5 ps
worst scan_out slew, SS        381 ps               46.7 ps
worst cb_out slew, SS          not limited          427.6 ps
least slice port budget        +3.1 ps              +31.9 ps
                               (scan_out[0], ne)    (fill_data[52], nw)
=============================  ===================  ===================

The top's worst setup path ran from pu_row_ready through the enable tree
of the 128 row data registers of u_row_merge. It was 425 ps from the port
to the register in this build against 383 ps in run 015, from buffering
alone.

A first fix (commit 133c661) closed M3 to global routing in both channels
and in the margins at their ends, so that the bus keeps to M5 and M7 as the
channel width assumes, held the cb_out ports to 200 ps during the flow's
repair, and had the route and ECO stages repair setup to 20 ps. The route
stage, run on this build's clock-tree database, then gave +20.7 ps of setup
at SS and +5.4 ps of hold at FF after extraction, but 63 cb_out pins were
still over 320 ps, worst 395.9 ps on cb_out_data[201]. Its net had 3.5 kohm
(a 1.97 kohm straight run on M5 in place of M3) and 35.6 fF, and its driver
was still a BUFx2, because the repair on the global-route estimate had
sized only 19 of the 265 drivers. In an sta session on that extraction, a
BUFx6f, BUFx12f, BUFx16f or BUFx24 in its place gave 292.1, 270.6, 266.5 or
263.6 ps, where the BUFx2 gave 355.7 ps.

Commit f3261f9 therefore sets every cb_out port buffer to BUFx16f in the
placement stage and keeps it from resizing, in place of the flow limit,
and the M3 closure and the setup margin stay. The pin table check expects
the scan pins on the west side. Runs 017 and 018 followed, and run 018 is
the release run.
