.. ============================================================================
.. specification.rst : uyuni-rfa block specification
.. ============================================================================

=====================================
uyuni-rfa reference-fetch subsystem
=====================================

1. Design
=========

uyuni-rfa fetches reference pixels for the motion compensation of one decoder
core. The prediction unit sends block requests on a 96-bit valid/ready port.
The block clamps each reference area to the padded reference picture, splits
it into 16-byte rows, translates every row into a tiled frame-buffer address
and steers the row by address to one of four identical cache slices. Hits
return one row per core cycle, in request order. Misses are read on a 128-bit
AXI4 port in 64-byte bursts on the fabric clock, and their data return through
a 32-line reorder buffer. The entropy decoder's coefficient bus passes through
the block in exactly two cycles.

The design has two levels and 27 SRAMs. The planned cell counts are
estimates, and the synthesized count of the slice is taken from run 001
(six SRAMs included).

==========  ===========  ============  ============  ==========================================  ======
Level       Module       Cells, plan   Run 001       Memories                                    Placed
==========  ===========  ============  ============  ==========================================  ======
slice       rfa_slice    22,000        11,359        4 fakeram_256x128, 2 fakeregfile_64x64      4
top         uyuni_rfa    16,000                      1 fakeregfile_64x64, 2 fakeregfile_128x64   1
==========  ===========  ============  ============  ==========================================  ======

The slice instances are u_slice_nw, u_slice_ne, u_slice_sw and u_slice_se.
They are built from one module with no parameter override. The depth of the
slice request queue (REQ_QUEUE_DEPTH in rfa_pkg) is 24. It sets how many
misses a slice can cover, not the hit rate. Run 001 synthesized the slice at
depths 8, 16 and 24 and found 8,768, 10,056 and 11,359 cells, far below the
planned 22,000. Depth 24 is the nearest, and no logic is added to reach the
planned size.

This specification describes release 3.0, a rebuild of both levels from
the RTL. Its function is exactly that of release 2.2, and it gates the
clock of every SRAM clock pin to the cycles in which that port is accessed
(section 2.4), which lowers the power at the workload (section 15.1). The
gates sit in the SRAM wrappers, so the slice changes too and is signed off
again. Release 2.2 (commit 3c1d4d4) was a metal-only ECO on the top of
release 2.1: a line whose AXI read returns a burst of other than four beats
fails (section 12.4), where release 2.1 cached it with corrupt data.
Release 2.0 (commit 882ba0f) was a functional ECO on the top of release 1.2
(commit b698331): an error row that is a data row carries mid-grey samples
(section 12.3), where release 1.2 returned zero data. Release 1.2 has the
RTL of release 1.1 and differs from it in layout and views only. The RTL of
release 3.0 holds the changes of releases 2.0 and 2.2, and the testbench is
that of release 2.2.

The RTL is frozen. From the freeze on, the files under rtl/ and the package
change only with a written reason, and the slice outline (section 14.3) is
fixed with it. The changes after the freeze are the ECOs of releases 2.0
and 2.2 (rfa_split, rfa_translate, rfa_steer, rfa_order_fifo, rfa_row_merge,
rfa_rob and the top module), the memory clock gates of release 3.0 (the
three SRAM wrappers and their users rfa_data, rfa_tag, rfa_slice,
rfa_ref_table, rfa_rob and the top module) and the one below, in the top
only. The rtl
check of the top's sign-off on the first routed top (run 010) found 8
registers of u_split that differ from the RTL, because block_line_max[1:0]
of rfa_clamp was a register without reset that is always loaded with 3, and
synthesis kept it as a constant. Those two bits are now constants in the
RTL. That change did not reach the slice.

1.1 Top units
-------------

Each unit of the top is a separate module. They are listed along the data
flow.

================  ============================================================
Module            Function
================  ============================================================
rfa_req_in        request register with a spare entry, packet decode
rfa_ref_table     reference table, its read schedule and loaded flags
rfa_clamp         request sums and clamp of the area to the padded picture
rfa_split         tile-by-tile walk of the area, tile-row multiply
rfa_translate     data and header address, carry-save index then 40-bit add
rfa_steer         slice request register with a skid entry, invalidates
rfa_order_fifo    slice, row code and sample size of each row in flight (64)
rfa_row_merge     rows from the slices in request order, row port register
rfa_clear_core    core half of the crossing clear handshake
rfa_clear_fabric  fabric half of the crossing clear handshake
rfa_miss_arb      misses from the four slices in turn, record of lines sent
rfa_req_cdc       core-to-fabric FIFO of line addresses (8 entries)
rfa_axi_rd        AR issue and R beat register
rfa_rob           32-line reorder buffer
rfa_fill          fills from completed lines to the slice that missed
rfa_coef_station  one station of the coefficient bus (two instances)
================  ============================================================

The order FIFO holds the slice of each row, a code for data row, last data
row, header row or error row, and the sample size of the row's block, so
that rfa_row_merge can restore request order, drive pu_row_last and
pu_row_header, and fill error rows (section 12.3). Error rows of blocks that
make no memory access never reach a slice and are formed by rfa_row_merge
itself.

SRAMs, clock gates and synchronizers are used only through the wrappers
rfa_sram_1rw_256x128, rfa_sram_2p_64x64, rfa_sram_2p_128x64, rfa_clock_gate,
rfa_sync and rfa_reset_sync.

2. Clocks, resets and modes
===========================

The two clocks are asynchronous to each other. Each clock may run at its
rated period below or slower, at any ratio to the other.

==========  ==========  ============  =============
Clock       Port        Period func   Period shift
==========  ==========  ============  =============
core_clk    core_clk    0.943 ns      5.0 ns
fabric_clk  fabric_clk  1.25 ns       5.0 ns
==========  ==========  ============  =============

The fabric domain holds the AXI read interface, the write side of the reorder
buffer and the read side of the request FIFO. Everything else is in the core
domain.

The modes are func (scan_en = 0, test_mode = 0) and shift (scan_en = 1,
test_mode = 1, both clocks at 200 MHz).

2.1 Resets
----------

core_rst_n and fabric_rst_n are active low. Each is asserted asynchronously
and released through a three-stage reset synchronizer in its own domain
(rfa_reset_sync). In test_mode the synchronizer output is taken from the port.
All other flops have a synchronous reset or none, because no scan flop of the
kit has an asynchronous reset. The slices take their reset from a register of
the top's synchronized core reset.

Every ready and valid output is low while the synchronized reset of the logic
behind it is asserted. The coefficient stations have no reset.

Each reset must be held low for at least five cycles of the slower clock
(6.25 ns at the rated clocks), alone or together with the other. The drain
of reads in flight is covered by the clear handshake, not by the length.

The length adds the stages of the two synchronizers that a reset passes, one
in each domain, and counts them in the slower clock so that one figure serves
both resets. The table gives the time at the rated clocks, where fabric_clk
is the slower.

===========================================  ======  ==========
Term                                         Cycles  Time
===========================================  ======  ==========
same domain, reset synchronizer (3 stages)   3       3.75 ns
other domain, level synchronizer (2 stages)  2       2.50 ns
minimum length                               5       6.25 ns
===========================================  ======  ==========

The second term is the one that binds. A level held for two periods of the
sampling clock is captured cleanly on at least one edge whatever the phase,
and a reset that the other domain misses would leave the crossing without a
clear (section 2.2). The first term adds margin, because the reset synchronizer
clears at once and holds its logic in reset for three cycles after release
whatever the length.

fabric_rst_n is the AXI interface's ARESETn and is shared with the slave, so
no beat of a read issued before a fabric reset returns after it.

2.2 Crossing clear handshake
----------------------------

The crossing is the request FIFO (core to fabric), the reorder buffer (fabric
to core) and the core record of lines sent. A reset of either domain clears
the whole crossing. Each half takes the other domain's raw reset through a
two-stage synchronizer (core_sees_fabric_reset, fabric_sees_core_reset), and
the halves exchange one level each through two-stage synchronizers:
clear_request (core to fabric) and clear_ack (fabric to core).

The core half has three states.

=========  ===============================================================
State      Behaviour
=========  ===============================================================
CLEAR      Reset state. clear_request = 1. Misses are not sent. Every line
           in the record whose fill has not started is completed as an
           error fill, in order. A fill already started completes normally.
           The core pointers of the request FIFO and reorder buffer are
           zeroed while the synchronized clear_ack is 1 and the record is
           empty. Leaves for RELEASE when the record is empty,
           core_sees_fabric_reset = 0 and the synchronized clear_ack = 1.
           clear_request then falls.
RELEASE    clear_request = 0. No fill starts. Waits for the synchronized
           clear_ack = 0, then goes to RUN, even when a new fabric reset
           has been seen, which RUN then follows.
RUN        Normal operation. Fills from the reorder buffer start only in
           this state. Goes to CLEAR when core_sees_fabric_reset = 1.
=========  ===============================================================

A core reset empties the record of lines sent and stops the fill sequencer.
The pointers wait for the record to empty because a fill that has started
still reads its line and moves the read pointer at its end.

The fabric half has three states.

=========  ===============================================================
State      Behaviour
=========  ===============================================================
ACK        Reset state. clear_ack = request_seen. No read is issued and
           axi_rready = 0. The fabric pointers are zeroed while
           request_seen = 1. Leaves for RUN when request_seen = 1, the
           synchronized clear_request = 0 and fabric_sees_core_reset = 0.
           clear_ack then falls.
RUN        Normal operation. Goes to DRAIN when the synchronized
           clear_request = 1 or fabric_sees_core_reset = 1.
DRAIN      No new read is issued. A read address already presented on the
           AR channel stays valid until it is accepted and counts as
           issued. axi_rready = 1, and every R beat of reads already
           issued is accepted and written into the reorder buffer. These
           lines are never filled, because the core half is in CLEAR. When
           no read is outstanding, goes to ACK with request_seen = 1.
=========  ===============================================================

The flag request_seen is cleared only by the fabric reset. It is set by the
synchronized clear_request = 1 in any state and on the way from DRAIN to ACK,
and it has an effect only in ACK.

clear_ack answers clear_request. It is raised only once the fabric half has
seen the request, and falls only after the request has fallen, so each clear
is a full four-phase handshake. Note that a clear_ack held high through a
fabric reset would let the core half pass CLEAR before the fabric half
leaves its reset. The fabric half could then miss the request, and each half
would wait for the other.

No pointer register is cleared by its domain reset. The core half ignores the
synchronized fabric pointers in CLEAR and RELEASE, and the fabric half ignores
the synchronized core pointers in ACK and DRAIN. Pointers are zeroed only
while both halves hold, so no live synchronizer sees a multi-bit jump.

pu_req_ready is a register that follows the core half's RUN state one cycle
late. It is low from the second cycle after the core half leaves RUN, which
includes the clear after a fabric reset alone, and after a core reset until
every slice has finished its tag walk. The core half sees a fabric reset
only through its synchronizer, so pu_req_ready can stay 1 for a few cycles
after fabric_rst_n falls. With the core half in RUN, the last transfer can
take place on the fourth core_clk edge after the fall. With the core half in
RELEASE, which passes through one or two cycles of RUN on its way to CLEAR,
pu_req_ready can be 1 up to one fabric_clk cycle and five core_clk cycles
after the fall. A synchronizer that resolves late adds one core cycle to
either. Packets accepted until then are carried out.

2.3 Reset of one domain
-----------------------

A reset of one domain alone has this effect.

- Core alone. The top core logic and all four slices reset. The fabric half
  drains, clears and acknowledges. After release each slice writes every tag
  entry invalid (64 cycles). The reference table keeps its contents, but its
  loaded flags clear.
- Fabric alone. axi_arvalid and axi_rready are gated by the synchronized
  fabric reset, which asserts at once, so both are low from the start of the
  reset. Reads in flight are lost with the slave's reset. The core half
  completes every line of its record that has not started its fill as an
  error fill, in order. Rows of blocks already accepted keep flowing, and hits among them
  return normally. New misses and new packets wait for RUN.
- Both together behave as core alone.

2.4 Memory clock gates
----------------------

Every macro clock pin is driven by an integrated clock gate (rfa_clock_gate,
the kit's ICG cell) inside its SRAM wrapper, so a macro sees a clock edge
only in a cycle in which its port is accessed. The two-port wrappers gate
the read clock and the write clock apart. The ICG holds a latch that is
open while the clock is low, and its Liberty checks the enable against the
rising edge at the gate's clock pin. These gating checks must meet setup
and hold in every mode at SS and FF with the clock uncertainty of the
limits, as every other check. The table below lists the 38 gates of the
block: eight in each slice and six in the top. The macro enable is the
enable pin of the macro, ce_in, ren_in or wen_in.

====================  =====  ==========  =====  =============================================  ================================
Macro port            Gates  Clock       Pin    Gate enable                                    Macro enable
====================  =====  ==========  =====  =============================================  ================================
slice data, way w     4      core_clk    clk    fill write of way w, or a ready head of way w  fill write or read_fire of way w
slice tag read        2      core_clk    rclk   lookup_valid or fetch_valid                    the gate enable
slice tag write       2      core_clk    wclk   update_valid and an update way of the bank     the gate enable
table read            1      core_clk    rclk   read_enable of the table                       the gate enable
table write           1      core_clk    wclk   req_write                                      the gate enable
reorder buffer write  2      fabric_clk  wclk   beat_valid                                     the gate enable
reorder buffer read   2      core_clk    rclk   buffer read enable (busy of rfa_fill)          the gate enable
====================  =====  ==========  =====  =============================================  ================================

lookup_valid and fetch_valid are the valid bits of the tag pipeline's input
and fetch stages, update_valid that of its tag write, held marks a packet
in the request input register (req_write is a held table write), busy marks
a line being read from the reorder buffer into a slice, and beat_valid
marks an AXI beat (rfa_axi_rd) or a fill beat (rfa_fill_in) in its register.
head_valid, head_ready and head_way belong to entry 0 of the request queue.
Every gate enable is a register output or a small function of register
outputs, so it settles early in the cycle. The one exception is the data
SRAM's own chip enable. read_fire takes the queue head, the row-out space
and the fill conflict in the cycle of the read, which is too late for a gate
whose clock pin sees the edge before the macro does. The data gate therefore
takes a registered superset of the chip enable: the fill write of the way
(beat_valid and the way of the first fill record), or a ready head of the
way (head_valid, head_ready and head_way of queue entry 0). The macro's
ce_in stays exact. read_fire holds head_valid and head_ready, so ce_in is
never high while the gate enable is low, error rows included. The gate is
open with ce_in low in one case only, when the head is ready but the
row-out buffer has no space, and for as long as that lasts. The macro
ignores that edge as it did in release 2.2.

A macro changes its outputs only on an edge with its port enabled, so on an
idle cycle its read data hold the last value read, exactly as with a free
clock. Gating the idle edges therefore changes no value at any port or
register.

The gate's test enable is scan_en. In shift every gate is open and every
macro sees the free clock, as in release 2.2. In capture (scan_en low) the
functional enables act on the values shifted in. The gate latches are not
scan elements. The change of scan_en between shift and capture is not timed
as a path (scan_en is constant in each mode), as at the coefficient
stations.

Every gate enable is low in reset. The terms come from flops that clear
under the reset of their domain: entry_valid of the request queue,
beat_valid of the fill input, lookup_valid, fetch_valid and update_valid of
the tag pipeline, the table's read_enable, held of the request input and
busy of rfa_fill in the core domain, and beat_valid of rfa_axi_rd in the
fabric domain. A reset clears every gate enable of the top at the first
clock edge of the reset, and every gate enable of the slices at the second,
because each slice takes its reset from a top register (section 2.1). The
latch still holds the enable of the cycle before, so a macro may see the
edge at which its enable clears, and the first edge that every macro misses
is the second of the reset at the top and the third in the slices. No macro
then sees an edge until the first access after the reset ends. A gate latch
has no reset and takes its value in the first low phase of its clock after
the terms have cleared.

3. Top-level ports
==================

The top-level ports are grouped by side.

=================  =====  ======  =========  ==================================
Port               Dir    Width   Clock      Description
=================  =====  ======  =========  ==================================
core_clk           in     1                  core clock (west)
core_rst_n         in     1                  core reset, active low (west)
pu_req_valid       in     1       core_clk   request valid
pu_req_ready       out    1       core_clk   request ready
pu_req_data        in     96      core_clk   request packet (section 4)
pu_row_valid       out    1       core_clk   row valid
pu_row_ready       in     1       core_clk   row ready
pu_row_data        out    128     core_clk   16 row bytes, byte 0 in [7:0]
pu_row_last        out    1       core_clk   last row of the block
pu_row_header      out    1       core_clk   compression header row
pu_row_error       out    1       core_clk   error row (section 12.3)
fabric_clk         in     1                  fabric clock (east)
fabric_rst_n       in     1                  fabric reset, ARESETn (east)
axi_arvalid        out    1       fabric     AR valid
axi_arready        in     1       fabric     AR ready
axi_araddr         out    40      fabric     line address, 64-byte aligned
axi_arlen          out    8       fabric     always 3 (4 beats)
axi_arsize         out    3       fabric     always 4 (16 bytes)
axi_arburst        out    2       fabric     always 1 (INCR)
axi_arid           out    4       fabric     always 0
axi_rvalid         in     1       fabric     R valid
axi_rready         out    1       fabric     R ready
axi_rdata          in     128     fabric     R data
axi_rresp          in     2       fabric     R response, nonzero is an error
axi_rlast          in     1       fabric     R last
cb_in_valid        in     1       core_clk   coefficient bus in (north)
cb_in_data         in     256     core_clk
cb_in_side         in     8       core_clk
cb_out_valid       out    1       core_clk   coefficient bus out (south)
cb_out_data        out    256     core_clk
cb_out_side        out    8       core_clk
scan_en            in     1                  scan shift enable (west)
test_mode          in     1                  test mode (west)
scan_in            in     12                 scan chain inputs
scan_out           out    12                 scan chain outputs
=================  =====  ======  =========  ==================================

Scan chains 0 to 7 run through the slices (slice nw takes 0 and 1, ne 2 and
3, sw 4 and 5, se 6 and 7). Chains 8 to 10 are the top core domain and chain
11 its fabric domain. In the RTL the scan outputs are tied low, and the chains
are stitched after placement.

3.1 Row port
------------

A transfer takes place on a rising edge of core_clk at which valid and ready
are both 1. Each output of the request and row ports comes from a register
near its pin. pu_req_ready and pu_row_valid also pass a gate with the
synchronized core reset, which asserts at once, so a core reset clears both
at once and no transfer takes place at the first edge of the reset. Once
pu_row_valid is 1, it and the row fields hold until the
transfer, unless a core reset intervenes.

Each block returns its rows in the order of section 6.3, and the rows of all
blocks leave in the order in which the blocks were accepted, whatever slice
holds them. An error row has pu_row_error set, carries the data of section
12.3, and keeps the header and last bits that the split gave it. Table
writes, invalidates and reserved packets return no row.

4. Request packet
=================

Bits [95:94] of pu_req_data give the packet kind. Bits marked reserved are
written as zero and ignored by the block.

====  ============  =======================================================
Kind  Name          Effect
====  ============  =======================================================
0     block         fetch a reference area, returns its rows
1     table write   writes one 64-bit word of the reference table
2     invalidate    clears the valid bits of the given ways in every slice
3     reserved      accepted and dropped, returns nothing
====  ============  =======================================================

4.1 Block request
-----------------

A block request carries these fields.

=========  ======  ==========================================================
Bits       Field   Description
=========  ======  ==========================================================
[93:90]    ref     reference index, 0 to 15
[89]       plane   0 luma, 1 chroma (Cb and Cr interleaved)
[88]       wide    sample size: 0 is 8 bits, 1 is 16 bits
[87:74]    pos_x   left column of the reference area, unsigned
[73:60]    pos_y   top row of the reference area, unsigned
[59:45]    mv_x    integer part of the horizontal vector, two's complement
[44:30]    mv_y    integer part of the vertical vector, two's complement
[29:22]    width   area width minus one, in samples (1 to 256)
[21:14]    height  area height minus one, in rows (1 to 256)
[13:0]     -       reserved, zero
=========  ======  ==========================================================

pos_x and pos_y give the top-left sample of the reference area, with the
filter margin already subtracted by the prediction unit, in padded-picture
coordinates with the origin at the padded picture's top-left corner. The
prediction unit applies both the filter margin and the padding offset, so
the block applies neither. For chroma, columns count Cb/Cr sample pairs and
rows count chroma rows.

4.2 Table write
---------------

A table write carries a word address and its contents.

=========  ======  ===========================================
Bits       Field   Description
=========  ======  ===========================================
[93:88]    word    word address: reference index x 4 + word
[87:64]    -       reserved, zero
[63:0]     data    word contents
=========  ======  ===========================================

4.3 Invalidate
--------------

An invalidate carries only a way mask.

=========  =========  ===============================================
Bits       Field      Description
=========  =========  ===============================================
[93:90]    way_mask   ways to invalidate, bit n is way n
[89:0]     -          reserved, zero
=========  =========  ===============================================

An invalidate with an empty way mask clears nothing but keeps its place in
the packet order (section 12.2).

5. Reference table
==================

The table holds 16 references of 4 words in one fakeregfile_64x64. Word n of
reference r is at address 4r + n. Word 0 holds the picture geometry.

=========  ==============  ===================================================
Bits       Field           Description
=========  ==============  ===================================================
[27:0]     base            frame-buffer base address bits [39:12]
[41:28]    padded_width    padded luma width in samples (1 to 16383)
[55:42]    padded_height   padded luma height in rows (1 to 16383)
[56]       tall            tile height: 0 is 8 luma rows, 1 is 16
[57]       compressed      1 returns a header row ahead of each tile
[61:58]    way_mask        ways the reference may allocate
[63:62]    -               reserved
=========  ==============  ===================================================

Word 1 holds the compression header base.

=========  ==============  ===================================================
Bits       Field           Description
=========  ==============  ===================================================
[39:0]     header_base     compression header base, bits [3:0] ignored
[63:40]    -               reserved
=========  ==============  ===================================================

Words 2 and 3 are stored and not used.

A reference is loaded once both word 0 and word 1 have been written since
the last core reset. Each word has its own loaded flag, and a core reset
clears both flags of every reference but not the words. A word written again
keeps its flag, so a later block uses the new word together with the other
word as it stands.

6. Clamp and split
==================

6.1 Plane geometry and tile modes
---------------------------------

The plane of the block sets its geometry. Divisions round down.

================  ====================  =====================
Quantity          Luma                  Chroma
================  ====================  =====================
plane width PW    padded_width          padded_width / 2
plane height PH   padded_height         padded_height / 2
sample bytes SB   1 + wide              2 x (1 + wide)
tile rows TR      8 x (1 + tall)        4 x (1 + tall)
================  ====================  =====================

A tile is 64 bytes wide in both planes. The tile mode of a reference is given
by tall and compressed in word 0. With tall = 0 a tile holds 8 luma rows and
4 chroma rows, with tall = 1 it holds 16 and 8. A compressed reference
returns one header row ahead of the data rows of each tile.

6.2 Clamp
---------

The area is moved, not cut, to lie inside the padded picture.

- x = pos_x + mv_x, a signed sum, and W = width + 1.
- If W >= PW, then xc = 0 and Wc = PW. Otherwise xc = min(max(x, 0), PW - W)
  and Wc = W.
- y, H, yc and Hc follow the same rule with pos_y, mv_y, height and PH.

The area then covers bytes xb0 = xc x SB to xb1 = (xc + Wc) x SB - 1 of
rows yc to yc + Hc - 1.

6.3 Split
---------

The split walks the tiles that the area touches in raster order (tile rows
top to bottom, tiles left to right). For a compressed reference each tile
starts with one header row. Inside a tile it emits, for each area row in the
tile from top to bottom, the 16-byte-aligned chunks that hold area bytes of
that tile, from left to right. Each chunk is one data row.

pu_row_last marks the final row of the block. pu_row_header marks header
rows.

For example, a compressed luma block of 8-bit samples with tall = 0, xc = 60,
Wc = 20, yc = 6 and Hc = 3 covers bytes 60 to 79 of rows 6 to 8 and touches
four tiles. It returns ten rows.

===  ==================  ======  =========  ===========
Row  Tile (row, column)  Kind    Plane row  Chunk bytes
===  ==================  ======  =========  ===========
0    (0, 0)              header
1    (0, 0)              data    6          48 to 63
2    (0, 0)              data    7          48 to 63
3    (0, 1)              header
4    (0, 1)              data    6          64 to 79
5    (0, 1)              data    7          64 to 79
6    (1, 0)              header
7    (1, 0)              data    8          48 to 63
8    (1, 1)              header
9    (1, 1)              data    8          64 to 79
===  ==================  ======  =========  ===========

Row 9 carries pu_row_last. The same block of a plain reference returns rows
1, 2, 4, 5, 7 and 9 only.

6.4 Byte rotation
-----------------

Each data row is rotated by r = xb0 mod 16, so that byte i of pu_row_data
is byte (i + r) mod 16 of the 16-byte chunk. Header rows are not rotated.
In the example above r = 12, and bytes 60 to 63 of the first chunk appear in
bytes 0 to 3 of row 1.

7. Address translation
======================

Luma and chroma of a reference share one base and are interleaved tile by
tile. A tile holds TL = 8 x (1 + tall) luma lines of 64 bytes, followed by
TL / 2 chroma lines of 64 bytes, so it takes 96 x TL bytes. Tiles are stored
in raster order.

- tiles_per_row = ceil(padded_width x (1 + wide) / 64).
- For a chunk at byte column xb of plane row y: tile_x = xb / 64 and
  tile_y = y / TR. The tile index is t = tile_y x tiles_per_row + tile_x.
- The line within the tile is y mod TR for luma and TL + (y mod TR) for
  chroma.
- Data address = base x 4096 + t x 96 x TL + line x 64 + (xb mod 64),
  with the chunk's bits [3:0] zero.
- Header address = header_base + t x 32 + 16 x plane, bits [3:0] zero.

All sums are 40 bits wide and wrap. Because a tile is a multiple of 256 bytes,
address bits [7:6] of a data row equal the line number mod 4, and the rows of
consecutive lines of a tile fall into consecutive slices.

8. Slice
========

8.1 Address split
-----------------

The slice, set and tag come from the row address.

=========  ==========================================
Bits       Use
=========  ==========================================
[39:14]    tag (26 bits)
[13:8]     set (64 sets)
[7:6]      slice: 0 nw, 1 ne, 2 sw, 3 se
[5:4]      row within the 64-byte line
[3:0]      zero for every row address
=========  ==========================================

8.2 Slice ports
---------------

Every slice output is driven by a register. Every slice input goes to a
register, except row_ready and miss_ready, which each pass a few gates to
the load enables of their output registers, within the input budgets of
section 16.3.

================  =====  =====  ================================================
Port              Dir    Width  Description
================  =====  =====  ================================================
core_clk          in     1      core clock
core_rst_n        in     1      synchronous reset, active low, from the top
req_valid         in     1      request valid
req_ready         out    1      request ready
req_kind          in     1      0 row lookup, 1 invalidate
req_line          in     32     tag and set, address bits [39:8]
req_row           in     2      row within the line, address bits [5:4]
req_offset        in     4      byte rotation of the row
req_way_mask      in     4      ways to allocate in, or ways to invalidate
row_valid         out    1      row valid
row_ready         in     1      row ready
row_data          out    128    rotated row bytes, zero on error
row_error         out    1      row of a failed fill
miss_valid        out    1      miss valid
miss_ready        in     1      miss ready
miss_line         out    32     missing line, address bits [39:8]
fill_valid        in     1      fill beat valid, always accepted
fill_data         in     128    fill beat
fill_last         in     1      fourth beat of the line
fill_error        in     1      the line failed, same on all four beats
scan_en           in     1      scan shift enable
test_mode         in     1      test mode
scan_in           in     2      scan chain inputs
scan_out          out    2      scan chain outputs, tied low in the RTL
================  =====  =====  ================================================

The top sends req_offset = 0 for header rows. row_data and miss_line have no
reset and are unknown until the first valid row or miss.

8.3 Cache organization
----------------------

Each slice is four-way set associative with 64 sets of 64-byte lines (16 KB).
Way n is held in its own fakeram_256x128 at address set x 4 + row. The tags
are in two fakeregfile_64x64, ways 0 and 1 in the first and ways 2 and 3 in
the second, at address set. Each way takes 32 bits, the even way in [31:0]
and the odd way in [63:32].

=========  ========  ======================================
Bits       Field     Description
=========  ========  ======================================
[25:0]     tag       address bits [39:14]
[26]       valid     the line holds data
[27]       pending   a fill of the line is outstanding
[31:28]    -         zero
=========  ========  ======================================

A tag SRAM write uses the bit mask to touch only the ways it writes.

8.4 Lookup
----------

A request passes the slice in the stages below, one core cycle each when
nothing stalls it. Counting the request handshake as cycle 0, the row
register shows row_valid in cycle 6.

=====  ==========  =============  ==============================================
Cycle  Stage       Module         Work
=====  ==========  =============  ==============================================
1      input       rfa_slice_in   input register, tag read issued
2      fetch       rfa_tag        tag words with the tag writes forwarded
3      compare     rfa_tag        hit, pending hit or victim, queue write
4      queue       rfa_req_queue  queue entry 0 issues the data read
5      read        rfa_data       data SRAM output, way select and rotation
6      row output  rfa_row_out    row register, row_valid = 1
=====  ==========  =============  ==============================================

The compare stage compares the tag with all four ways of the set, whatever
the way mask, and then does one of the following.

- Hit: a valid way holds the tag. The row is queued ready to read that way.
- Pending hit: a pending way holds the tag. The row is queued to wait for
  that fill.
- Miss: the row allocates a victim way, writes its tag as pending, sends one
  miss for the line and is queued to wait for the fill.

Every row is written into the request queue, and queue entry 0 issues the
data read, so rows leave the slice in the order they arrived. A hit that
finds the queue empty also takes the six cycles above. These rules keep the
pipeline consistent.

- The fetch stage merges into the words it read the tag writes of the read's
  own edge and of the current cycle. A lookup held in the compare stage
  merges the current tag write into its copy every cycle. Every compare thus
  sees every tag write performed in its cycle.
- Only a hit or a pending hit lets the next lookup enter the compare stage
  directly behind it. A miss or an invalidate keeps the next lookup out until
  it leaves, and the compare stage then stays empty for one or two cycles
  while the fetch stage reads its set again.
- A row leaves the queue in exactly the cycle in which its data SRAM read is
  performed. The read of entry 0 waits while the row waits for its fill,
  while the row output has no room, and while a fill beat is written into
  the same data SRAM, because a fill write takes precedence over a read.
- A row references its way from its queue write until its read. The ways
  referenced by queued rows are registered a cycle ahead for the lookup that
  enters the compare stage, with the row written into the queue in that
  cycle added. A row that has just left the queue therefore blocks eviction
  of its way for one more cycle, which only delays a victim.
- A victim is chosen only among the ways of the request's way mask that are
  neither pending nor referenced. Among those, the lowest-numbered invalid
  way is taken first. Otherwise the first way after the one last chosen in
  that set is taken, counting round from way 3 to way 0, so the last chosen
  way itself comes last. If none qualifies, the lookup holds and checks
  again every cycle.
- The last way chosen is kept for each set (64 x 2 bits) and has no reset.
  It is used only when no candidate way is invalid, and by then an
  allocation in that set has written it.
- A miss allocates only when the queue has room, the miss output has room
  (its skid entry is empty) and no fill completes in that cycle.
- One tag-update register serves both tag SRAMs and makes one write a
  cycle. A fill's valid mark takes it first, then a walk step, then an
  allocation. A valid mark therefore delays an allocation or a walk step on
  either tag SRAM by a cycle.
- A fill's wake-up matches every queued row on its set and way, and a
  pending hit in the compare stage in the same cycle, which is queued awake.
- An empty way mask never reaches a slice (section 12.3).

8.5 Fills
---------

Fills arrive in the order of the slice's misses, as four beats of 16 bytes,
row 0 first, with fill_last on the fourth. The slice records the set and way
of each allocation in miss order. The record is REQ_QUEUE_DEPTH entries deep,
because every outstanding allocation keeps its own row in the queue until
its fill completes.

Each beat is registered and written into the victim way at address
set x 4 + beat number, the beat number being counted in the slice. The beat
that carries fill_last completes the line. The tag is then marked valid
(pending cleared) and every row waiting on the line is woken.

If fill_error is set, the beats are written all the same, the tag is left
invalid (valid and pending cleared), and the waiting rows are marked failed.
A failed row takes its read slot like any other row. Its read data are
discarded, and it leaves with row_error and zero data.

8.6 Invalidate and tag walk
---------------------------

After each reset the slice writes a zero word into every way of every set,
one set a cycle, which clears the tag, valid, pending and reserved bits. An
invalidate from the top writes valid = 0 and pending = 0 for the ways in its
mask in all 64 sets, one set a cycle, and leaves the tags. A fill completion
delays a walk step by a cycle. req_ready is low during the reset walk, and
from the cycle after an invalidate is accepted until its walk ends.

8.7 Slice units
---------------

The slice contains these units, each a separate module.

===============  ==============================================================
Module           Function
===============  ==============================================================
rfa_slice_in     input register of the request bus with one skid entry
rfa_tag          tag SRAMs, fetch and compare stages, victim choice, tag walk
rfa_req_queue    in-order request queue of REQ_QUEUE_DEPTH rows
rfa_miss_out     miss output register with one skid entry
rfa_fill_in      fill beat register, record of allocations, line completion
rfa_data         four data SRAMs, one a way, and the read stage
rfa_rotator      way select and byte rotation of each row by its offset
rfa_row_out      row output register with a two-entry skid buffer
===============  ==============================================================

9. Misses, AXI and reorder buffer
=================================

The miss arbiter holds one miss of each slice and takes them in turn, forms
the address {miss_line, slice, 6'b0} and records the slice of each line in
issue order. Misses are taken and sent only while the core half is in RUN.
At most 32 lines are in the record, from their issue to the end of their
fills. The request FIFO (8 entries) carries address bits [39:6] to the
fabric domain with Gray-coded pointers.

The fabric side issues one read a line (axi_arlen 3, axi_arsize 4,
axi_arburst INCR, axi_arid 0) while a reorder-buffer line is free, and
writes the four R beats of each line into its line in order. Because each
read has its line reserved when it is issued, axi_rready is 1 throughout RUN
and DRAIN. Beat n of line l is at address 4l + n of both fakeregfile_128x64,
bits [63:0] in the first and [127:64] in the second. A line is complete after
its rlast beat, and the line's error bit is set if any of its beats had a
nonzero axi_rresp. From release 2.2 the bit is also set by a burst that is
not four beats long (section 12.4). The write pointer (lines, Gray-coded) is
passed to the core domain, and the read pointer (lines, Gray-coded) is passed
back.

rfa_fill reads each completed line in order and sends its four beats to the
slice at the head of the record, with fill_error from the line's error bit.
It leaves one idle cycle between lines, so fills take at most four beats in
five cycles.

A fill starts on the third core_clk edge after the fabric_clk edge that
follows its line's last R beat, or five core cycles after the start of the
fill ahead of it, whichever is later. A synchronizer that resolves late adds
one core cycle. After fabric_rst_n falls, a core half in RUN leaves it on the
third core_clk edge (the fourth when the synchronizer resolves late). A fill
can still start on that edge and then completes normally. Every line of the
record whose fill has not started by then is completed as an error fill.

10. Coefficient bus
===================

With scan_en = 0, cb_out_valid equals cb_in_valid exactly two core cycles
earlier, and in each cycle in which cb_out_valid is 1, cb_out_data and
cb_out_side equal cb_in_data and cb_in_side of that earlier cycle. This
holds through a reset of either domain. While cb_out_valid is 0, cb_out_data
and cb_out_side keep the values of the last valid beat.

The two stations are the only flops on the bus. A station loads data and side
only when valid is 1 (clock gated), and its valid flop loads every cycle.
The bus is not defined while scan_en is 1.

11. Latency and throughput
==========================

The hit latency is counted in core cycles from the request handshake to the
first row handshake, with pu_row_ready held at 1, no other packet in flight
and the first row a hit in its slice. Its limit is 14. The pipeline below
gives 13 for a data row or a header row first, and the workload run measures
13 (bench_hit_latency_cycles). Each stage takes one core cycle.

=======  ==============  ======================================================
Cycle    Module          Stage
=======  ==============  ======================================================
0        rfa_req_in      request handshake, packet register loaded
1        rfa_ref_table   table read of word 0 issued from registers
                         (request stage of rfa_clamp: x and y sums)
2        rfa_clamp       table word 0 reaches the clamp, block register loaded
3        rfa_split       clamp selects resolved, first row of the split,
                         tile-row multiply in two halves
4        rfa_translate   carry-save sum of the multiply halves and tile column
5        rfa_translate   40-bit add into the slice request register of
                         rfa_steer
6        rfa_slice_in    slice request handshake, slice input register loaded
7 to 12  rfa_slice       stages of section 8.4, row_valid = 1 in cycle 12
12       rfa_row_merge   row merge register loaded, which is the pu_row
                         register
13       rfa_row_merge   pu_row_valid = 1, first row handshake
=======  ==============  ======================================================

Word 1 (the header base) is read in cycle 2, registered in cycle 3 and needed
in cycle 4. The far slices take no extra cycle, because the slice input
register and the row merge register each have a full cycle for the wire
(section 16.3).

The request register has a spare entry. A block stays in the request
register until the table shows its word 0, and while it waits the table
reads word 0 and word 1 in turn. A stream of blocks is therefore taken at
one every two cycles, after the spare entry has taken the second block in
the cycle after the first. The rates of the other packet kinds are given in
the interface description, section 4.2.

The throughput is 1000 times the number of rows returned, divided by the
number of core cycles from the first row handshake to the last one, both
counted. It is measured on an all-hit stream of blocks of at least two rows
each, offered back to back with pu_row_ready held at 1, and it must be at
least 1000, which is one row per core cycle. The workload run measures 1000
(bench_hit_rows_per_kcycle). A block of one row takes the front end two
cycles.

12. Ordering and error cases
============================

12.1 Table writes
-----------------

A table write takes effect for every later block and no earlier one. Word 0
of a block is registered as the block leaves the request register, and word
1 in the next cycle. A table write is applied when it reaches the head of the
request register, which is after every earlier block has read both its
words. A table write does not wait for the rows of earlier blocks, and it
changes no cached line.

12.2 Invalidates
----------------

An invalidate waits in the request register until every earlier row has
left its slice, no miss is held or recorded, and the front end and the slice
request register are empty. It then clears its ways in all sets of all
slices. Later packets wait behind it, and each slice takes no request until
its walk ends. Up to two earlier rows can still be held at the row port when
the clear starts, and they carry the data read before it. The cache is not kept coherent with
writes to the frame buffer, so a picture buffer that is written again must be
followed by an invalidate of the ways its reference may allocate before
blocks read it.

12.3 Errors
-----------

- A block whose reference is not loaded, or whose way mask is empty, is not
  clamped, split or translated. It returns one data row with pu_row_error and
  pu_row_last set and pu_row_header clear, and makes no memory access.
- A block on a plane of zero width or height (padded_width or padded_height
  below 2 for chroma, or zero for luma) is handled in the same way.
- A line whose AXI read returned an error on any beat, or from release 2.2
  a burst of other than four beats (section 12.4), is not cached. Every row
  that waited on it returns with pu_row_error set. A later access reads it
  again.
- A reserved packet kind is accepted and dropped.

An error row that is a data row carries mid-grey samples, so that a lost or
failed reference predicts grey rather than black. The value follows the
wide bit of the request: the mid-grey of 8-bit samples when wide is 0, and
the mid-grey of 10-bit samples held in 16 bits when wide is 1. An error row that is a
compression header row carries zero data, because a header holds no
samples. The slices return their failed rows with zero data, and
rfa_row_merge fills them on the way to the row port.

=========================  ===============================================
Error row                  pu_row_data (byte 0 in [7:0])
=========================  ===============================================
data row, wide = 0         0x80 in every byte
data row, wide = 1         0x0200 in every 16-bit sample, little-endian
                           (bytes 0x00, 0x02 repeated)
header row                 zero
=========================  ===============================================

Release 1.2 returned every error row with zero data. This is the only
difference in behaviour between releases 1.2 and 2.0.

12.4 Burst length
-----------------

Every read asks for four beats of 16 bytes (axi_arlen 3), and the reorder
buffer ends each line on axi_rlast. From release 2.2 a line whose burst has
any other length fails. The line still ends on axi_rlast, so the data of the
next read start at the beat after it. A failed line is not cached, every row
that waited on it returns as an error row with the data of section 12.3, and
a later access reads it again. A burst of four beats behaves as in release
2.1, and an error response on any beat fails the line whatever its length.

Up to release 2.1 the length was not checked, and a wrong length corrupted
data without an error. A short burst completed its line with the beats that
an earlier line had left in the buffer, and a long burst wrote its later
beats over the first beats of its own line. Both lines were cached and
returned as good rows.

rfa_rob counts the beats of each line in a two-bit counter. axi_rlast before
the fourth beat fails the line at once. A fourth beat without axi_rlast
marks the line failed, and the mark holds until the line's last beat.
rfa_fill then reads the line's error bit as for an error response. Note that
a burst of 8 beats ends on a beat that the counter takes for a fourth one,
but the line was marked at its real fourth beat and fails as well.

The table gives the outcome for each burst length, with and without an error
response (SLVERR or DECERR on any beat). The beats are numbered from 1 at
the first beat of the burst, and the length is the number of the beat that
carries axi_rlast.

=====  ==============  ======  =============  ==============  ======
Beats  Error response  Line    Rows returned  Next read from  Cached
=====  ==============  ======  =============  ==============  ======
1      no              failed  error rows     beat 2          no
1      yes             failed  error rows     beat 2          no
2      no              failed  error rows     beat 3          no
2      yes             failed  error rows     beat 3          no
3      no              failed  error rows     beat 4          no
3      yes             failed  error rows     beat 4          no
4      no              good    line data      beat 5          yes
4      yes             failed  error rows     beat 5          no
5      no              failed  error rows     beat 6          no
5      yes             failed  error rows     beat 6          no
8      no              failed  error rows     beat 9          no
8      yes             failed  error rows     beat 9          no
n > 8  no              failed  error rows     beat n + 1      no
n > 8  yes             failed  error rows     beat n + 1      no
=====  ==============  ======  =============  ==============  ======

13. Memories
============

The design holds 27 SRAMs. Each is used only through its wrapper, and the
project writes a behavioural model of each two-port macro, because the
kit's fakeregfile models have other ports.

===============  ==================  =====  ============  ======================  ==========================================
Group            Macro               Count  Size (um)     Clocks                  Use
===============  ==================  =====  ============  ======================  ==========================================
slice data       fakeram_256x128     16     16.72 x 84    core_clk                one way of a slice, 64 lines of 64 bytes
slice tags       fakeregfile_64x64   8      8.36 x 28     core_clk                two ways of the 64 sets of a slice
reference table  fakeregfile_64x64   1      8.36 x 28     core_clk                16 references of 4 words
reorder buffer   fakeregfile_128x64  2      8.36 x 33.6   fabric_clk, core_clk    32 lines of 4 beats, half of each beat
===============  ==================  =====  ============  ======================  ==========================================

The reorder buffer is written on fabric_clk and read on core_clk. All SRAM
views of the kit are typical only (section 16.5).

14. Floorplan
=============

14.1 Top
--------

The top die is 304.528 x 276.68 um. The four slices stand at its corners. A
horizontal spine runs from the west edge to the east edge between the north
and south slices and holds all the top logic and its three SRAMs. Between the
two north slices, and between the two south slices, a plain vertical channel
carries only the coefficient bus. The die size follows from the slice
outline of section 14.3.

The main sizes add up as follows.

==============================  ===========================================
Direction                       Widths (um)
==============================  ===========================================
west to east, 304.528 um        5 margin, 141.264 slice, 12 channel,
                                141.264 slice, 5 margin
south to north, 276.68 um       10 margin, 105.84 slice, 45 spine,
                                105.84 slice, 10 margin
==============================  ===========================================

The slices and SRAMs are placed at these lower-left corners, which the
floorplan snaps to the site and row grid. The spine spans y = 115.84 to
160.84 um, and the channel is centred on x = 152.304 um.

================================  ==================  ===========
Instance                          Corner (um)         Orientation
================================  ==================  ===========
u_slice_sw                        (5.04, 10.0)        MX
u_slice_se                        (158.304, 10.0)     MX
u_slice_nw                        (5.04, 160.84)      R0
u_slice_ne                        (158.304, 160.84)   R0
u_ref_table (fakeregfile_64x64)   (42.2, 124.368)     R0
u_rob high half                   (225.8, 121.584)    MY
u_rob low half                    (247.4, 121.584)    R0
================================  ==================  ===========

The SRAMs stand upright in the spine. Their x positions put a VDD and VSS
pair of the M9 grid across each of them (section 15), and the two halves of
the reorder buffer face each other across a shared pin channel.

The figures are derived as follows.

- Channel. The coefficient bus has 265 wires (valid, 256 data, 8 side). A
  12 um channel holds 250 M5 and 187 M7 tracks, 437 in all, and no plain
  channel may be wider. At each end the 265 pins need about 25 um of edge at
  two tracks a pin, so they are placed within 30 um centred on the channel
  on M5 and M7.
- North and south margins. The pins spread beyond each side of the channel,
  and the 10 um margins give room to jog them into it.
- Spine. It is 45 um tall so that the 128x64 SRAMs (33.6 um) stand upright
  with their keep-outs, and so that about 680 bus wires can run along it on
  its M4 and M6 tracks. These are the request and row buses of the east
  slices, which run west, and the miss and fill buses of the west slices,
  which run east. Rows exist only in the spine, so no cell can be placed
  under a slice, in a margin or in a channel.
- West and east margins. The port pins on these edges sit at the spine, which
  reaches the die edge, so the 5 um beside the slices only keeps them clear of
  the edge. The scan and test pins take the lowest 8 um of the west edge in
  the spine, so that their port buffers stand within a few um of them.

The data flow runs west to east along the spine. The request port, the front
end, the reference table and the row merge sit at the west end. The miss
arbiter, the crossing, the AXI port and the reorder buffer sit at the east
end. The coefficient bus enters the north edge at the channel, crosses the
spine at its middle and leaves the south edge. Each station is fenced in a
region of 24 x 9.72 um centred on the channel, station one against the north
edge of the spine (y = 151.12 to 160.84 um) and station two against its south
edge (y = 115.84 to 125.56 um). The fence is sized for 50 % density.

14.2 Slice placement and pins
-----------------------------

The north slices are placed R0 and the south slices MX, so all four keep one
pin order. The pins of a slice stand on M5 on the edge that faces the spine,
0.288 um apart, in the groups below. The x positions are measured from the
west edge of the slice.

==============================================  ==================
Group                                           x (um)
==============================================  ==================
request and row buses                           2.17 to 52.57
scan_in, core_rst_n, scan_en, core_clk,         73.88 to 75.90
test_mode, scan_out (core_clk at 75.04)
miss and fill buses                             80.22 to 127.45
==============================================  ==================

The request and row pins of the west slices then face the front end, and the
miss and fill pins of the east slices face the reorder buffer. The clock pin
sits near the middle of the edge, so the four slice clock pins lie about
80 um east and west of the spine centre and 22.5 um above and below it.

14.3 Slice
----------

The slice outline is a 4:3 rectangle at 53 % utilization, fixed at RTL
freeze. The plan sized it from the planned contents.

=================================================  ============
Item                                               Area (um2)
=================================================  ============
4 fakeram_256x128 (16.72 x 84 um)                  5,618
2 fakeregfile_64x64 (8.36 x 28 um)                 468
22,000 cells at about 0.12 um2 a cell, taps incl.  2,620
total                                              8,706
core at 53% utilization                            16,430
4:3 outline                                        148 x 111
=================================================  ============

The frozen netlist is about half the planned size, so the outline is smaller.
It is 141.264 x 105.84 um (14,951 um2) with the core inset 0.81 um (three
rows) on every side, which leaves 14,554 um2 of core. The width is a multiple
of the site and M5 pitch (0.432 um) and the height a multiple of the row and
M4 pitch (2.16 um), so the mirrored copies at the top stay on grid. The
aspect ratio is 1.3347.

The four data SRAMs stand upright against the north edge of the core, away
from the pins, in two mirrored pairs. The pins of a fakeram_256x128 are all
on one long edge on M4, and the two SRAMs of a pair face each other across a
shared channel of 12 um, which holds the logic and hold buffers next to their
pins. Global placement holds these channels at 50 % density to leave room
for the hold buffers. The tag SRAMs (28 um tall) stand upright one above the
other at the west end, beside the data SRAMs at the request-pin end, with
their pins facing east. The logic fills the band along the pin edge and the
channels.

The height is shared as 84 um of data SRAM, about 19 um of logic band and
the core inset. The tag SRAMs are too tall for the band, which is why they
stand at the end. Across the width, the two pairs take
2 x (16.72 + 12 + 16.72) = 91 um, which leaves about 49 um for the tag
column, the keep-outs and the gap between the pairs.

14.4 Utilization
----------------

Utilization is the area of standard cells (taps included, fill and decap
excluded) plus macros, over the core area. It is measured on the placed scan
netlist before timing repair. The target is 53 %.

On the trial outline of 148.176 x 110.16 um, run 001 gave 48.9 % (1,629 um2
of cells and 6,086 um2 of SRAMs over 15,770 um2 of core). On the frozen
outline the placed scan netlist of run 007 measures 53.2 % (1,658 um2 of
cells and 6,086 um2 of SRAMs over 14,554 um2 of core).

15. Power
=========

The slice grid has M1 and M2 rails and M5 and M6 stripes, with its VDD and
VSS pins on M6. Over each tag SRAM the M5 stripes are five times as dense
(a pair every 1.08 um), because the 8.36 um macro met only two of the core
stripes and its drop was 1.13 % in run 006. The top has M1 and M2 rails in the spine and VDD and VSS
straps on M9 over the whole die (a pair every 10.8 um), joined to the spine
rails by stacked vias. M8 runs only over the macros. Over each slice, M7
straps cross every M6 pin stripe with a via array, and M8 straps join them
to M9, because a single-cut stack from M9 to M6 is about 23 ohm. The top's
register files get M5 and M6 straps joined to the M9 pair that crosses each
of them. Signals use M2 to M6 in the slice and M2 to M7 in the top.

The platform gives M8 and M9 no resistance, so the flow sets their layer RC
from the kit's extraction rules before the drop analysis of the flow. Sign-off uses
the kit's values. The block is fed by flip-chip bumps of 16 um on a 50 um
pitch for each rail, and the drop analysis takes the footprint of each bump
on the M9 straps as its source points.

The static drop limit of 3% per rail is shared between the levels, because
their drops add.

======  ========
Level   IR drop
======  ========
slice   1%
top     2%
======  ========

Macro power for the drop analysis is counted with all macros active.

==================  =======
Macro               Power
==================  =======
fakeram_256x128     4 mW
fakeregfile_64x64   1.5 mW
fakeregfile_128x64  2 mW
==================  =======

At the top, each rfa_slice is a load at its full signed-off power, drawn at
its M6 pins, and the figure comes from the slice power run. The SRAMs of one
slice alone draw 4 x 4 + 2 x 1.5 = 19 mW, so the four slices bring at least
76 mW before their cells, against 5.5 mW for the SRAMs of the top itself. The
drop check of the top must fail if any slice has no load.

15.1 Power at the workload
--------------------------

The power of a level is taken on the workload run of the testbench (section
17, test=workload) on its final netlist with extracted parasitics, with
the activity of every pin from the simulation, gated clock pins included.
The figure (power_mw) is the Liberty power of the netlist plus the fixed
macro powers of the table above for every macro. The top counts each slice
at the slice's own figure, which is also the load of each slice in the
top's drop analysis. Release 2.2 drew 47.3 mW a slice and 221.9 mW for the
block (run 023), split into groups as below. Leakage is part of the four
groups and is shown apart as well.

=============  =========  =======
Group          Slice      Top
=============  =========  =======
macro          42.6 mW    210.8 mW
sequential     2.3 mW     4.2 mW
clock          1.4 mW     2.9 mW
combinational  1.0 mW     3.9 mW
total          47.3 mW    221.9 mW
leakage        0.8 mW     0.4 mW
=============  =========  =======

The macro group of the slice holds the fixed 19 mW (4 x 4 + 2 x 1.5) and
about 23.6 mW of Liberty power. The macros' Liberty charges 1.345 pJ on each
edge of a clock pin whether or not the port is enabled, so each clock pin
costs about 2.9 mW at 1.06 GHz and 2.2 mW at 800 MHz in every cycle that its
clock runs. A slice has eight such pins (8 x 2.9 = 23.2 mW), and the top six
(table 2 x 2.9, reorder buffer 2 x 2.9 + 2 x 2.2, 16.0 mW).

With the gates of section 2.4 a pin costs its share only in the cycles of
its accesses. At the workload the block returns about one row a cycle,
spread over the four slices by address, so a slice reads its data SRAMs in
about one cycle in four, one way at a time, or about one cycle in sixteen
for each data SRAM. Each lookup holds the tag read port open for two cycles
(input and fetch stage), so a tag read gate is open in about one cycle in
two. The tag write port, the reorder buffer and the table write act only on
misses and configuration. The slice then draws about 19 mW fixed, about
4 mW of macro clock power (4 x 2.9 / 16 + 2 x 2.9 / 2, and the write ports)
and about 5 mW of cells, about 28.5 mW in all. The top's own part drops from
32.7 mW to about 20 mW (5.5 mW fixed, 2.9 mW for the table's read port,
which stays enabled while a block waits at its head, and about 11.4 mW of
cells). The block then draws about 4 x 28.5 + 20 = 134 mW.

The goals below leave about 11 % of margin over these estimates, for the
cells that the gates add and for the cycles in which a ready head keeps a
data gate open. In test=workload the data SRAMs were accessed in 6.2 % of
their cycles and took idle edges in another 7.0 %, and the tag read ports
were enabled in 23 % of theirs (make check-gate-edges, run 024). They are goals of the project on power_mw in the sign-off
configurations of both levels.

=====  ========  ==============
Level  Goal      Release 2.2
=====  ========  ==============
slice  32 mW     47.3 mW
block  150 mW    221.9 mW
=====  ========  ==============

16. Timing budgets
==================

16.1 Corners and margins
------------------------

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners. Setup uncertainty is 30 ps and hold uncertainty 8 ps in
both modes. The derates are 5% on cells and nets, early and late, and 10% on
the SRAMs, whose views are typical only. SLVT cells are at most 25% of the
cells of each level.

16.2 Top ports
--------------

Port delays are set against the mean clock arrival at the port registers.
Every top port except the coefficient bus is registered within a few microns
of its pin. All minimum delays are 0.

===================  ==========  ===========  ============
Ports                Clock       Input max    Output max
===================  ==========  ===========  ============
pu_req_*, pu_row_*   core_clk    425 ps       425 ps
axi_*                fabric_clk  690 ps       690 ps
cb_in_*              core_clk    470 ps
cb_out_*             core_clk                 470 ps
===================  ==========  ===========  ============

All ports are driven by BUFx4_ASAP7_75t_R and load 4 fF.

16.3 Slice ports
----------------

The slice has one set of port budgets, valid in all four positions. Each
budget is the top's share of the 943 ps period, given as an input or output
delay against the mean arrival of core_clk at the slice's port registers. The
minimum is 0 on every port. Drivers and loads are those of the top ports.

====================================  ===========  ============
Ports                                 Input (ps)   Output (ps)
====================================  ===========  ============
req_*, row_*, core_rst_n              450          600
miss_*                                560          600
fill_*                                520          -
scan_in*, scan_out* (func mode)       700          600
scan_in*, scan_out* (shift mode)      1500         1500
====================================  ===========  ============

The plan gave the top 400 ps everywhere, for a top register and about 300 um
of buffered wire. The routed top of the first full pass needed 400 ps on
row_ready, 545 ps on miss_ready, 480 ps on fill_data, 550 ps on row_valid and
680 ps on the scan inputs, because logic of the miss arbiter, the fill path and the row merge
sits between those pins and the top's registers. The slice's own paths keep
at least 20 ps at SS with the larger shares: its inputs are registered after
shallow logic, and its outputs leave registers.

16.4 Crossing
-------------

The Gray pointers of the request FIFO and the reorder buffer carry a
set_max_delay of one core period (0.943 ns) with the hold check cut, so that
the pointer bits arrive within one cycle of each other. The request FIFO
entries, clear_request, clear_ack and the raw resets into the other domain
take the same bound. An entry is read only after the pointer that covers it
has passed its synchronizer.

16.5 SRAM paths
---------------

The SRAM views are typical only, and the kit's cells are about 1.47 times
slower at SS than at TT. An SRAM at SS would then have a clock-to-output of
about 320 ps, against 218 ps in the view plus the 10% derate. Paths launched
or captured by an SRAM therefore keep 80 ps of setup slack at SS beyond
sign-off. SRAM outputs go to a register or to shallow logic, and SRAM inputs
come from registers, except the chip enable of the data SRAMs, which is
read_fire (section 2.4) and keeps the same 80 ps.

16.6 Clock tree and skew
------------------------

core_clk runs from its west pin along a trunk to the spine centre, and a
balanced tree from there feeds the top registers and the four slice clock
pins. fabric_clk feeds only the east end of the spine from its east pin.

Every memory clock gate (section 2.4) is placed beside its macro's clock
pin. It is fed through a buffer of its own from the level of the register
tree that lands the macro pin nearest the mean arrival of the registers of
its clock, because the gate's delay is about twice a leaf buffer's. The
macro pin is then a balanced sink of the tree, and the paths launched or
captured by an SRAM keep their margin (section 16.5). The gate's output net
holds the gate and the macro pin alone.

At the top, a leaf net of the register tree with any load far from its
buffer is split, not only a net wider than the clusters.

Skew between any two registers of both levels within one clock is at most
100 ps, at SS and at FF. The macro clock pins count as registers.

=====  =======
Level  Skew
=====  =======
slice  40 ps
top    60 ps
=====  =======

The shares include the change between corners.

17. Verification
================

A reference model computes, from the packets, the rows of each block and
the lines read. The top-level testbench is written from this specification.
It checks each row, each AR address and the coefficient bus against the
model, and it tests the slices in place in all four positions. Each run is
named by its plusargs and has its own seed.

======================  =========================================================
Run                     Cases
======================  =========================================================
test=workload           sustained hits and misses, prints the latency and
                        throughput figures of section 11, activity for power
test=random             random packets of every kind, a fast and a slow slave
                        (+slow fills the reorder buffer)
test=clamp_edges        error blocks, position rule, clamp limits, read errors
test=table_order        table writes, invalidates and reserved packets between
                        blocks, invalidates behind held rows and outstanding
                        fills
test=miss_then_hit      miss then hit in one slice, a second row on a line in
                        each cycle of its miss, consecutive rows of one line
test=held_lookup        third miss to a set of two pending ways, more rows of
                        one missing line than the queue holds
test=tag_port_conflict  fill against allocation on one tag SRAM
test=stalled_hit        queued hit against an eviction, at every queue depth,
                        long back-pressure
test=core_reset         core resets in traffic, with reads outstanding, in
                        each cycle of a miss crossing and during a held lookup
test=fabric_reset       fabric resets in traffic, hits through a long fabric
                        reset, resets in each cycle of a miss crossing and of
                        a read and its fill
test=first_access       a packet in the first ready cycle after each reset, both
                        resets together and overlapping, single and paired
                        minimum fabric resets
======================  =========================================================

The reset runs use the minimum reset length of section 2.1. The workload run
prints ``FIGURE hit_rows_per_kcycle N`` and ``FIGURE hit_latency_cycles N``.

The bench of release 2.0 checks the data of every error row against the
model, counts the error rows of each kind (8-bit grey, 16-bit grey, zero
header) in every run, and ends clamp_edges with directed steps for the
error data (test=error_data runs them alone): an unloaded reference, an
empty way mask and planes of zero size, each with 8-bit and 16-bit
samples; read errors on lines of 8-bit and 16-bit data rows and of a header
row; compressed blocks; and error rows held at the port under back
pressure. Each step fails if a kind that it must produce never came back,
or one that it must not produce did.

Scripts of the project cover a scan shift through all chains, a
four-state simulation after each reset in which no control output, memory
gate enable or macro clock is unknown (on the RTL and on the final
netlists), flat timing of both levels with extracted parasitics at SS and FF
with the gating checks, clock skew across both levels with the macro clock
pins, the clock slew at every pin of both trees at TT, SLVT share, slice
utilization and outline, the plain channels between the slices (at most
12 um), and the sum of the two levels' drops.

A second bench asserts core_rst_n between two edges, with a packet
offered while pu_req_ready is 1 and a row held at the row port, and checks
that pu_req_ready and pu_row_valid are 0 at once and stay 0 through the
first edge of the reset (section 3.1). It must fail on a copy of the RTL
without the reset gates of the two outputs.

The memory clock gates have a test of their own, because no port value
shows a gate that stays open. It runs the testbench (test=random and
test=workload) with a monitor that counts, in each cycle of a macro's
source clock, the edges at its clock pin against the macro's own enable.
An accessing cycle must give one edge and an idle cycle none, except the
one idle case of the data gate (section 2.4), which is counted and
reported. The test must fail on copies of the RTL in which the data gate,
the tag read gate, the table write gate or the reorder buffer write gate
has its enable tied high.

18. Model checking
==================

Two Murphi models check the crossing clear protocol and the slice lookup
pipeline. ``make model`` (scripts/run_models.sh) generates each verifier with
rumur, compiles it with ``cc -O2 -mcx16`` and runs it on two threads with a
limit of five minutes. A model passes when the verifier reports no error.

The models have these sizes and abstractions.

========  ====================================================================
Model     Scope
========  ====================================================================
crossing  Two slices, each with one set of two ways, two lines that collide
          in it, a request FIFO and reorder buffer of two lines, and both
          resets at any time. A synchronizer is a snapshot of the other
          half's levels and Gray pointers, taken at any time. The four R
          beats of a line collapse into one completion with an error flag, a
          lookup is one atomic step, and at most two rows are outstanding.
lookup    One set of two ways in one tag SRAM, three tags, way masks {0},
          {1} and {0,1}, a queue of two entries and three output slots. Each
          rule is one core cycle. A line has two beats instead of four, at
          most three rows are in flight, and the tag read is folded into the
          compare. Beats of other sets take the data and tag write ports
          between the lines of the set. Invalidates are not modelled.
========  ====================================================================

Both models pass on the models of commit d884951.

========  ==========  ======  ======
Model     States      Time    Result
========  ==========  ======  ======
crossing  3,078,074   108 s   pass
lookup    877,668     102 s   pass
========  ==========  ======  ======

The first rules of this specification failed in the models with the
counterexamples below. Each was fixed in the rule named, and each is
replayed by a bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 38 18

   * - ID
     - Counterexample
     - Fix
     - Bench run
   * - C-1
     - The fabric reset zeroed the fabric pointers while the core half was in
       RUN, so the core's synchronizer saw the pointers jump.
     - No pointer has a domain reset, and pointers are zeroed only while
       both halves hold (section 2.2).
     - test=fabric_reset
   * - C-2
     - A fill already started finished after the core half had zeroed its
       pointers and moved the zeroed read pointer.
     - The core half zeroes its pointers only once the record is empty
       (section 2.2).
     - test=fabric_reset
   * - C-3
     - clear_ack was high in the fabric reset state and released the core
       half before the fabric half had seen clear_request. Each half then
       waited for the other.
     - clear_ack is request_seen in ACK, and the fabric reset clears
       request_seen (section 2.2).
     - test=fabric_reset, test=first_access
   * - L-1
     - A pending hit held before its queue write missed the wake-up of its
       fill.
     - The wake-up also matches every row between compare and queue write,
       written in that cycle or held. In the RTL the held lookup merges the
       tag writes every cycle and sees the valid mark (section 8.4).
     - test=miss_then_hit, test=held_lookup
   * - L-2
     - A compare did not see a tag write performed in its own cycle.
     - The compare sees every tag write performed in its cycle
       (section 8.4).
     - test=tag_port_conflict, test=held_lookup

These rules of the specification were first set down in the models: a core
reset empties the record of lines sent, new fills start only in RUN, and
request_seen has an effect only in ACK. The models differ from the RTL in
these points.

- In the crossing model request_seen is set only in ACK. The RTL also sets
  it on a clear_request seen in RUN, which has no effect before ACK.
- The crossing model lets pu_req_ready stay high through a fabric reset
  alone, which is more permissive than the RTL.
- The lookup model has a queue-write stage and a straight path from the
  compare to the read for a hit that finds both empty. The RTL writes every
  row into the queue from the compare stage.
- The lookup model allocates a miss only when its one miss register is free
  or its miss leaves in that cycle. The RTL miss output adds a skid entry,
  which keeps the misses in allocation order.
- In the lookup model a failed row passes its read slot without an SRAM
  read. In the RTL it performs the read, which may wait for a fill write,
  and discards the data.
- In the lookup model a way stops being referenced in the cycle of its read.
  In the RTL it is referenced for one more cycle.
