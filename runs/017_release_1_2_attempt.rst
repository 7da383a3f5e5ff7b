.. ============================================================================
.. 017_release_1_2_attempt.rst : first release 1.2 run, supply pins open
.. ============================================================================

===================================================
Run 017: first release 1.2 run, cb_out supply open
===================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit f3261f9 with an
empty build folder. Every layout step and every project check passed, and
the slice signed off. The top's sign-off failed two checks on one cause.

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 25 s
         fail pins: 530 supply pins are on no net of their kind (global_connect ties cells that were added late): output543/VDD, output543/VSS, output544/VDD, output544/VSS, output545/VDD and 525 more
   ERROR ir           0 of 1 items passed, 394 s
         error run: the current of output543, output544, output545 and 262 more cannot be counted, since their supply pins are on no supply net
   SIGNOFF FAIL uyuni_rfa (not signed off): 26 passed; failed: grid, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The 265 pins on no net are the VDD and VSS pins of the cb_out port buffers
that place.tcl swaps to BUFx16f. replace_cell leaves the new master's
supply pins open, and set_dont_touch on the same buffers then kept the
global_connect of the routing stage from tying them. Commit b698331 runs
global_connect right after the swap, before the buffers are held. A
placement run of that script on the same power-grid database left output543
on VDD.

Everything else in this run was clean. The top's electrical check passed
with no pin over its limit, ports included, so the cb_out fix of run 016
held: the worst data slew at SS was 317.3 ps at u_miss_arb/_1501_/A1. Setup
was +21.7 ps at SS and hold +2.9 ps at FF. ``signoff run --release`` on the
slice in the same clone gave SIGNOFF PASS with 28 checks.

The slice databases of this run, from 1_synth.odb to 6_final.odb, are
byte-identical to those of the trial build of run 016, which ran at another
time under another load.
