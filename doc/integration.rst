.. ============================================================================
.. integration.rst : uyuni-rfa notes for chip integration
.. ============================================================================

=============================
uyuni-rfa integration notes
=============================

1. Design
=========

uyuni_rfa is delivered as one hard block of 304.528 x 276.68 um in ASAP7,
holding four placements of the hardened slice rfa_slice and the top logic in
a spine between them. The SoC places one block for each decoder core. The
block uses every metal layer up to M9, so no chip wire crosses it. Its
function, floorplan and budgets are given in the block specification, and its
port behaviour in the interface document.

2. Hand-off views
=================

The hand-off holds the views below.

==================  ==========  ===============================================
View                Level       Contents
==================  ==========  ===============================================
GDS                 top         assembled layout, slices and SRAMs merged
LEF                 top         abstract with pins, obstructions and power pins
Liberty             top         slow and fast corners, func mode
netlist             top, slice  final Verilog netlists
SPEF                top, slice  extracted parasitics, slow and fast corners
SDC                 top         func and shift modes
LEF and Liberty     slice       slice abstract with its port budgets
pin assignment      top         side, layer and place of every pin
station placement   top         place of the two coefficient bus stations
==================  ==========  ===============================================

Until the design is signed off, the views come from the best routed database,
and the README says so.

3. Outline and pins
===================

The pins are grouped by side. The west and east pins stand within the height
of the spine (115.84 to 160.84 um from the south edge), where the logic that
serves them sits. The pin places below come from the trial floorplan, and
the exact place of every pin on the final outline is in the pin table of the
hand-off (pins.csv).

=====  ==========================================  ==================================
Side   Ports                                       Place (um)
=====  ==========================================  ==================================
west   pu_req_*, pu_row_*, core_clk, core_rst_n    y = 125.8 to 164.1, M4 and M6
east   axi_*, fabric_clk, fabric_rst_n             y = 140.4 to 158.9, M4
north  cb_in_*                                     x = 148.7 to 174.1, M5 and M7
south  cb_out_*                                    x = 148.7 to 174.1, M5 and M7
south  scan_en, test_mode, scan_in, scan_out       x = 1.0 to 21.0, M5 and M7
=====  ==========================================  ==================================

Each cb_out_* pin stands at the same x and on the same layer as its cb_in_*
pin, so the bus runs straight through the block. The pin assignment gives
the exact place of every pin.

4. Clocks
=========

core_clk enters on the west side and fabric_clk on the east side. They are
asynchronous to each other, and their periods in both modes are given in the
specification, section 2.

core_clk at the block must be the clock of the prediction unit and of the
coefficient bus owner. The port budgets of the specification, section 16.2,
count from the mean clock arrival at the block's port registers, so the chip
tree must be balanced to the insertion delay that the Liberty view gives.

5. Resets
=========

core_rst_n and fabric_rst_n are active low. Each may be asserted alone and at
any time, and is released inside the block through its own synchronizer. Each
must be held for at least the length given in the specification, section 2.1.

fabric_rst_n must also be the ARESETn of the interconnect port that serves
the block, so that no beat of an earlier read returns after a fabric reset.
After a core reset the reference table keeps its words but marks every
reference as not loaded, so the prediction unit must write words 0 and 1 of
each reference again. pu_req_ready shows when the block accepts packets.

6. Coefficient bus stations
===========================

The two stations of the coefficient bus stand in the spine, under the
channels between the slices. Each is fenced in a region of 24 x 9.72 um.

=========  ==================================  =================================
Station    Fence (um)                          Contents
=========  ==================================  =================================
one        x = 147.2 to 171.2,                 valid flop, 264 data and side
           y = 155.44 to 165.16                flops
two        x = 147.2 to 171.2,                 valid flop, 264 data and side
           y = 120.16 to 129.88                flops
=========  ==================================  =================================

Each station loads its valid flop every cycle and its data and side flops,
through a clock gate, only when valid is 1. The stations have no reset. The
wire from the north pin to station one and from station two to the south pin
runs about 120 um in the channel. The bus owner keeps the budgets of
cb_in_* and cb_out_* in the specification, section 16.2. The bus has no
ready and is not defined while scan_en is 1.

7. Power
========

VDD and VSS are on the block's M9 straps, a pair every 10.8 um over the
whole die. The block expects flip-chip
bumps of 16 um on a 50 um pitch for each rail, and its static drop of at most
3% per rail is counted from the bump footprints on the M9 straps. The chip's
drop ahead of the bumps comes on top.

8. Test
=======

The block has 12 scan chains, stitched after placement. The chain map is in
the specification, section 3. scan_en and test_mode must be 0 in use. In
test_mode the reset synchronizers pass the reset ports straight through.

9. Estimates
============

Some figures rest on planning or on typical-only models, and are estimates
until the runs that measure them are recorded.

=============================  ================================================
Figure                         Basis
=============================  ================================================
cell counts                    slice 11,353 and top 15,040 from synthesis
                               (runs 009 and 010)
SRAM timing                    typical-only views with 80 ps of extra margin
macro power for IR drop        4, 1.5 and 2 mW per macro, all active
slice load at the top          slice power run on the bench workload
M8 and M9 resistance           the kit's extraction rules
=============================  ================================================
