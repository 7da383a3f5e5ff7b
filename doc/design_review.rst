.. ============================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ============================================================================

==========================
uyuni-rfa design review
==========================

1. Review
=========

The plan was reviewed before any design work, by reading it against the
requirements and working concrete cases through it: ordinary operation,
limits, errors and mode changes, and the floorplan, timing and power budgets.
Every finding below was shown with a failing case, and the plan was fixed
before the specification was written. A second review of the fixed plan found
DR-18 to DR-20.

A finding is serious when the failing case gives wrong data, a hang or a
missed target, and minor when it costs a cycle or margin or leaves a rule
unclear.

2. Findings
===========

The table gives each finding with its fix and the test or run that covers
it, and the run that covered it with its figure. Bench runs are named by
their plusargs, the Murphi models by their name under make model, and flow
runs by their stage. Figures come from runs 007 to 015, and run 015 is the
release run of release 1.1, which built both levels from the RTL to GDS and
signed off both. Run 018, the release run of release 1.2, passed the same
checks, and its figures are in the README and the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 22 16 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Run and figure
   * - DR-1
     - Row A misses and is written into the queue a cycle after its compare.
       Row B, a hit in the same slice, reaches compare in that cycle, sees an
       empty queue and reads at once, so it leaves ahead of A and the row
       merge swaps them. The same gap lets a miss evict a way that B needs.
     - serious
     - Every row is written into the queue from the compare stage and
       queue entry 0 issues the read, so no hit can pass a miss. The row
       written in the compare cycle counts as referenced for the victim
       choice of the next lookup (specification, 8.4).
     - test=miss_then_hit, model lookup
     - CI bench at both levels; lookup model passes (commit d884951)
   * - DR-2
     - With way mask {0, 1}, two misses leave both ways of set 5 pending,
       and a third lookup of set 5 holds on the tags it read. It never sees
       the fills complete and stops the slice. A row queued in the cycle
       after a wake-up is never woken either.
     - serious
     - Every tag write is merged into the fetch stage and, every cycle, into
       a lookup held in the compare stage, which checks again. The wake-up
       also matches the pending hit in the compare stage (specification,
       8.4).
     - test=held_lookup, test=miss_then_hit, model lookup
     - CI bench at both levels; lookup model passes (commit d884951)
   * - DR-3
     - A valid mark for set 3 way 1 and an allocation for set 9 way 0 meet
       on one tag SRAM in one cycle. The write mask cannot merge two sets,
       so one write is lost and a line stays pending or is allocated twice.
     - serious
     - One tag-update register serves both tag SRAMs. The valid mark takes
       it, and an allocation or walk step waits a cycle. Both are forwarded.
     - test=tag_port_conflict, model lookup
     - CI bench at both levels; lookup model passes (commit d884951)
   * - DR-4
     - Registering every top port near its pin puts a flop at each end of
       the coefficient bus, which then takes four cycles.
     - minor
     - The two stations are the only flops on the bus, and its ports are
       not registered at the pins.
     - two-cycle check of the bus in every bench run
     - CI bench at both levels
   * - DR-5
     - The slice row bus carries only data and error, and the order FIFO
       only the slice, so nothing drives pu_row_last and pu_row_header.
     - minor
     - The order FIFO also holds the last and header bits of each row.
     - both bits checked on every row in every bench run
     - CI bench at both levels
   * - DR-6
     - After 40 lines both reorder-buffer pointers stand at 40. A fabric
       reset alone zeroes only the fabric half, so the core sees 24 lines
       that do not exist, the fabric reads stale addresses, and the halves
       never agree again.
     - serious
     - A reset of either domain clears the whole crossing. Each half holds
       its pointers until the clear handshake shows both halves cleared.
     - test=fabric_reset in each cycle of a crossing transfer, model
       crossing
     - CI bench at both levels; crossing model passes (commit d884951)
   * - DR-7
     - With four reads outstanding and a slow slave, the core leaves reset at
       read pointer 0 while the fabric still holds 37, sees lines that do
       not exist and fills stale data. The later clear of the fabric pointer
       from 110111 to 000000 can be sampled as 31.
     - serious
     - The core keeps pu_req_ready low and ignores the fabric pointers until
       the synchronized acknowledge. Pointers are zeroed only while both
       halves hold.
     - test=core_reset with a slave that delays its beats, model crossing
     - CI bench at both levels; crossing model passes (commit d884951)
   * - DR-8
     - The stations reset with the core, so coefficient beats in flight and
       beats arriving during the reset are lost, although the bus has no
       ready.
     - serious
     - The stations have no reset and pass the bus through a reset of
       either domain.
     - test=core_reset and test=fabric_reset with a beat every cycle
     - CI bench at both levels
   * - DR-9
     - Block B of a compressed reference reads word 1 first. The next packet
       rewrites word 0 of the same reference before B reads it, so B
       fetches from the new picture.
     - serious
     - Words 0 and 1 of each block are read into registers in consecutive
       cycles, and a table write is applied only after every earlier block
       has read its words.
     - test=table_order, compressed and plain tile modes
     - CI bench at both levels
   * - DR-10
     - The first block of a reference after reset clamps and walks tiles on
       unknown or stale words, so its row count and pu_row_last are unknown.
     - serious
     - A block of an unloaded reference, or with an empty way mask, returns
       one error row with pu_row_last set and makes no memory access.
     - test=first_access after each reset, four-state run after reset
     - CI bench at both levels and the four-state run
   * - DR-11
     - A slave that is not reset with the fabric domain returns beats of old
       reads after the release, and they are taken as new data.
     - minor
     - fabric_rst_n is the port's ARESETn and resets the slave too.
     - the bench slave resets with fabric_rst_n in every run
     - CI bench at both levels
   * - DR-12
     - A 10 um channel holds 208 M5 tracks, and the 265 coefficient pins
       need about 25 um of edge at two tracks a pin.
     - serious
     - The channel is 12 um. The pins are spread over about 30 um centred on
       it, on M5 and M7, and jog in within 10 um north and south margins.
     - top floorplan and pin placement, global route with no overflow at
       the channel ends
     - run 015, overflow 0, channels 12.000 um, and the bus wires stay
       within x = 146.412 to 158.160 um (hand-off)
   * - DR-13
     - The platform gives M8 and M9 no resistance, so the top's drop
       analysis stops or reads near zero. The top carries at least 129 mA of
       macro current, and a single-cut stack from M9 to M6 is about 23 ohm.
     - serious
     - The flow sets the RC of M8 and M9 from the kit's extraction rules.
       Straps and via arrays onto the slice M6 pins are sized from the slice
       current.
     - flow power-grid analysis at both levels, sign-off ir at both levels,
       sum of the two levels' drops
     - run 015, worst drops 0.65 % in the slice and 1.87 % at the top, sum
       2.49 % VDD and 2.14 % VSS of the two sign-off reports (estimates)
   * - DR-14
     - The SRAM views are typical only. At SS an SRAM would take about
       320 ps from clock to output, against 218 ps in the view plus the 10%
       derate.
     - minor
     - Paths launched or captured by an SRAM keep 80 ps of setup slack at SS
       beyond sign-off.
     - routed timing reports of the SRAM paths at both levels
     - slice: run 015, the same as in run 009, +228.9 ps from and +331.2 ps
       into the SRAMs at SS. Top: run 015 after the ECO, worst +212.9 ps out
       of u_ref_table and +582.0 ps into it, and at least +587.2 ps in and
       out of both reorder buffer register files at SS. Every side keeps
       80 ps, so DR-14 is closed.
   * - DR-15
     - A tree balanced at SS over 440 um of wire to the far slice's SRAMs
       can spread by 42 to 59 ps at FF, half the skew budget.
     - minor
     - A trunk to the spine centre and a balanced tree from there. The
       budget is 40 ps in a slice and 60 ps at the top, checked at SS and FF.
     - skew script on the flat timing run at SS and FF
     - run 015, 39.4 ps at SS and 36.5 ps at FF across both levels, 37.4
       and 27.9 ps over the top registers
   * - DR-16
     - The logic band under the 84 um data SRAMs is 25 um, and a
       fakeregfile_64x64 is 28 um tall.
     - minor
     - The tag SRAMs stand upright in the strip beside the data SRAMs at
       the request-pin end.
     - slice floorplan stage and the floorplan check in CI
     - run 007, floorplan check passes, also in CI
   * - DR-17
     - At 53% over the core, cells plus macros give 0.119 um2 a cell, but
       over the macro-free area the same netlist reads 26%.
     - minor
     - Utilization is standard cells (taps included) plus macros over the
       core area, on the placed scan netlist before repair.
     - utilization script on the slice
     - run 015, 53.2 %, as in run 007
   * - DR-18
     - A hit waits for its data read while the row port is stalled. A later
       miss in the same set finds the hit's way neither pending nor queued,
       evicts it, and the hit then reads the new line.
     - serious
     - A row references its way until its data read is performed, and a row
       leaves the queue only in the cycle of its read (specification, 8.4).
     - test=stalled_hit, model lookup
     - CI bench at both levels; lookup model passes (commit d884951)
   * - DR-19
     - The request did not say where the reference area starts, so the filter
       margin and the padding offset could be applied twice or not at all.
     - serious
     - pos_x and pos_y are the top-left sample of the reference area, with
       the margin already subtracted, in padded-picture coordinates
       (specification, 4.1).
     - every block of every bench run against the model, test=clamp_edges
     - CI bench at both levels
   * - DR-20
     - The top's drop check lists only its own SRAMs. The SRAMs of each
       slice draw 4 x 4 + 2 x 1.5 = 19 mW plus its cells, 76 mW for four
       before cells, and that current crosses the top mesh unaccounted.
     - serious
     - Each slice is loaded at its full signed-off total, drawn at its M6
       pins. The sign-off command takes a hardened block at its own run's
       power, and the top's configuration names the figure once the slice's
       power run exists. Until then the flow's own drop analysis loads each
       slice at an estimated 32 mW (run 002). A slice with no load is an
       error.
     - sign-off ir at the top with the slice load
     - run 015, sign-off ir at the top 1.87 % VDD and 1.49 % VSS with each
       slice at 47.28 mW (estimate)

3. Release 3.0 review
=====================

The memory clock gates of release 3.0 change the architecture, so they were
reviewed twice. The plan of the change was read against the requirements
before the work (DR-3.0-1 and DR-3.0-2). Its specification (sections 2.4,
15.1 and 16.6) was then given, with the requirements alone, to a reviewer
with no part in the design, who worked a stalled hit, a same-set tag read
and write, the first access after each reset, a reset in the middle of a
fill, of a buffer read and of a burst, a fill that meets a data read, the
step between shift and capture, a late enable, the reorder buffer's two
clocks and the power goal (DR-3.0-3 to DR-3.0-11). The specification was
fixed where the finding was a fault of the text.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 22 16 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Covered
   * - DR-3.0-1
     - With the enable of the gate in front of data way 0 tied high, every
       port value is that of release 2.2, so the locked bench passes and
       only the power moves, by under 3 mW.
     - serious
     - A project test counts the edges at each gated macro clock pin and
       fails on a copy whose enable is tied high.
     - make check-gate-edges and its self-test
     - run 024: passes on rtl/ (test=random and test=workload), and each of the four tied copies fails on its own gate kind
   * - DR-3.0-2
     - The data SRAM's chip enable (read_fire) takes the queue head, the
       row-out space and the fill conflict in the cycle of the read. The
       gate's clock pin sees the edge before the macro, and the latch needs
       its setup, so that enable can miss the gate at SS.
     - serious
     - The data gate takes a registered superset, the fill write or a ready
       head of the way, and ce_in stays exact (specification, 2.4).
     - gating checks of the sign-off and of flat timing at SS and FF, five
       worst in the release record
     - run 024: worst gating setup +274.8 ps at SS, worst gating hold +91.0 ps at FF (flat)
   * - DR-3.0-3
     - The specification still described release 2.2 and named no way of
       showing that the function is that of 2.2.
     - serious
     - Section 1 describes release 3.0 as a rebuild of both levels with the
       function of 2.2. The locked bench of 2.2 is the check of function.
     - the locked bench on RTL, synthesized and final netlists of both
       levels, sign-off equivalence
     - run 024: locked bench 16 of 16 and 15 of 15, gatesim 24 of 24 and equiv 6 of 6 at both levels
   * - DR-3.0-4
     - A gate of a discrete latch and AND lets an enable that arrives late
       in the open phase change the gated clock while it is high, and the
       text gave no slack for the gating checks.
     - serious
     - The gate is the kit's ICG cell, whose Liberty checks the enable
       against the clock, and the gating checks must meet setup and hold in
       every mode at SS and FF (specification, 2.4).
     - sign-off slack, flat timing gate table
     - run 024: sign-off slack passes at both levels in both modes; flat gate table as DR-3.0-2
   * - DR-3.0-5
     - If a failed row could fire its read without head_ready, ce_in would
       rise with the data gate closed and the macro would miss the edge.
     - minor
     - read_fire holds head_valid and head_ready, so ce_in implies the gate
       enable by construction (specification, 2.4).
     - make check-gate-edges counts an edge in every accessing cycle
     - run 024: every accessing cycle gave one edge at every gated pin
   * - DR-3.0-6
     - Section 16.5 said every SRAM input comes from a register, while the
       data chip enable is read_fire.
     - minor
     - Section 16.5 names the exception and keeps its 80 ps at SS.
     - SRAM paths in the placement and release reports
     - run 024: top register file paths 223.1 ps and more (ECO stage report); slice SRAM paths 203.3 ps out, 353.8 ps in (final slice report)
   * - DR-3.0-7
     - The power table did not add up (leakage counted twice), the tag read
       gate is open two cycles a lookup, not one, and the block estimate
       was 126 mW where about 134 mW follows.
     - minor
     - Section 15.1 shows leakage as part of the groups, counts the tag read
       port at one cycle in two and gives 28.5 mW a slice and 134 mW for the
       block.
     - sign-off power with its goals at both levels
     - run 024: 27.50 mW a slice and 136.09 mW for the block
   * - DR-3.0-8
     - The goal did not say whether power_mw holds the fixed macro powers,
       whether gated clocks take their activity from the simulation, or
       which load the top's drop analysis gives a slice.
     - minor
     - Section 15.1 defines the figure: Liberty power with simulated
       activity, gated clock pins included, plus the fixed macro powers,
       and each slice at its own figure in the top's power and drop.
     - sign-off power and ir at both levels
     - run 024: sign-off power and ir at both levels, each slice at 27.50 mW at the top
   * - DR-3.0-9
     - The slices take their reset from a top register, so their gates
       close one edge after the top's, not at the first edge of the reset.
     - minor
     - Section 2.4 says so, and that a macro may still see the edge at
       which its enable clears, because the latch holds the enable of the
       cycle before.
     - four-state reset run on RTL and netlist, each reset alone and both
     - run 024: 0 unknown values after each reset on RTL and on the final netlists
   * - DR-3.0-10
     - The change of scan_en between shift and capture is not timed, and no
       simulation takes a macro through a capture cycle.
     - minor
     - None in this release. scan_en is constant in each timed mode, as at
       the coefficient stations of earlier releases (specification, 2.4).
     - none
     - open
   * - DR-3.0-11
     - A zero-delay netlist simulation can let the address flops change
       before the gated edge reaches the macro and the macro then samples
       the next cycle's inputs.
     - minor
     - The macro models sample on the gated edge in the same time step as
       the flops' clock, before any flop output changes, because the flops
       update in the non-blocking region. The netlists are run by the
       sign-off's gate-level simulation.
     - sign-off gatesim on both levels
     - run 024: gatesim 24 of 24 at both levels
