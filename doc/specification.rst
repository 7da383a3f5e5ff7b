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

The design has two levels.

==========  ===========  ====================================  ======
Level       Module       Memories                              Placed
==========  ===========  ====================================  ======
slice       rfa_slice    4 fakeram_256x128, 2 fakeregfile_64x64  4
top         uyuni_rfa    1 fakeregfile_64x64, 2 fakeregfile_128x64  1
==========  ===========  ====================================  ======

The slice instances are u_slice_nw, u_slice_ne, u_slice_sw and u_slice_se.
They are built from one module with no parameter override.

2. Clocks, resets and modes
===========================

The two clocks are asynchronous to each other.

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
All other flops have a synchronous reset or none. The slices take their
reset from a register of the top's synchronized core reset.

Every ready and valid output is low while the synchronized reset of the logic
behind it is asserted. The coefficient stations have no reset.

fabric_rst_n is the AXI interface's ARESETn and is shared with the slave, so
no beat of a read issued before a fabric reset returns after it.

2.2 Crossing clear handshake
----------------------------

The crossing is the request FIFO (core to fabric), the reorder buffer (fabric
to core) and the core side's record of lines sent. A reset of either domain
clears the whole crossing. Each half takes the other domain's raw reset
through a two-stage synchronizer (core_sees_fabric_reset,
fabric_sees_core_reset), and the halves exchange one level each through
two-stage synchronizers: clear_request (core to fabric) and clear_ack (fabric
to core).

Core half states.

=========  ===============================================================
State      Behaviour
=========  ===============================================================
CLEAR      Reset state. clear_request = 1. Misses are not sent. Every line
           in the record whose fill has not started is completed as an
           error fill, in order. A fill already started completes normally.
           The core pointers of the request FIFO and reorder buffer are
           zeroed once the synchronized clear_ack is 1. Leaves for RELEASE
           when the record is empty, core_sees_fabric_reset = 0 and the
           synchronized clear_ack = 1; clear_request then falls.
RELEASE    clear_request = 0. Waits for the synchronized clear_ack = 0,
           then goes to RUN.
RUN        Normal operation. Goes to CLEAR when core_sees_fabric_reset = 1.
=========  ===============================================================

Fabric half states.

=========  ===============================================================
State      Behaviour
=========  ===============================================================
ACK        Reset state. clear_ack = 1. No read is issued, axi_rready = 0
           while in reset. The fabric pointers are zeroed. A flag
           request_seen (cleared by the fabric reset) is set when the
           synchronized clear_request is 1. Leaves for RUN when
           request_seen = 1, the synchronized clear_request = 0 and
           fabric_sees_core_reset = 0; clear_ack then falls.
RUN        Normal operation. Goes to DRAIN when the synchronized
           clear_request = 1 or fabric_sees_core_reset = 1.
DRAIN      No new read is issued. axi_rready = 1 and every R beat of reads
           already issued is accepted and dropped. When no read is
           outstanding, goes to ACK with request_seen = 1.
=========  ===============================================================

Pointers are zeroed only while both halves hold, so no live synchronizer sees
a multi-bit jump. pu_req_ready stays low until the core half is in RUN and
every slice has finished its tag walk.

A reset of one domain alone has this effect.

- Core alone. The top's core logic and all four slices reset. The fabric
  half drains, clears and acknowledges. After release each slice writes
  every tag entry invalid (64 cycles). The reference table keeps its
  contents, but its loaded flags clear.
- Fabric alone. axi_arvalid and axi_rready are low during the reset, and
  reads in flight are lost with the slave's reset. The core half completes
  every line of its record that has not started its fill as an error fill,
  in order. Hits keep flowing. New misses wait for RUN.
- Both together behave as core alone.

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
pu_row_error       out    1       core_clk   error row, data zero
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
scan_en            in     1                  scan shift enable (south)
test_mode          in     1                  test mode (south)
scan_in            in     12                 scan chain inputs
scan_out           out    12                 scan chain outputs
=================  =====  ======  =========  ==================================

Scan chains 0 to 7 run through the slices (slice nw takes 0 and 1, ne 2 and
3, sw 4 and 5, se 6 and 7). Chains 8 to 10 are the top's core domain and
chain 11 its fabric domain. In the RTL the scan outputs are tied low; the
chains are stitched after placement.

4. Request packet
=================

Bits [95:94] of pu_req_data give the packet kind.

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

=========  ======  ===========================================
Bits       Field   Description
=========  ======  ===========================================
[93:88]    word    word address: reference index x 4 + word
[87:64]    -       reserved, zero
[63:0]     data    word contents
=========  ======  ===========================================

4.3 Invalidate
--------------

=========  =========  ===============================================
Bits       Field      Description
=========  =========  ===============================================
[93:90]    way_mask   ways to invalidate, bit n is way n
=========  =========  ===============================================

5. Reference table
==================

The table holds 16 references of 4 words in one fakeregfile_64x64. Word n of
reference r is at address 4r + n.

Word 0.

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

Word 1.

=========  ==============  ===================================================
Bits       Field           Description
=========  ==============  ===================================================
[39:0]     header_base     compression header base, bits [3:0] ignored
[63:40]    -               reserved
=========  ==============  ===================================================

Words 2 and 3 are stored and not used.

A reference is loaded once both word 0 and word 1 have been written since
the last core reset. Each word has its own loaded flag, and a core reset
clears both flags of every reference but not the words.

A table write takes effect for every later block and no earlier one. The
front end reads words 0 and 1 of each block into registers in consecutive
cycles, and a table write is applied only after every earlier block has read
its words.

6. Clamp and split
==================

6.1 Plane geometry
------------------

================  ====================  =====================
Quantity          Luma                  Chroma
================  ====================  =====================
plane width PW    padded_width          padded_width / 2
plane height PH   padded_height         padded_height / 2
sample bytes SB   1 + wide              2 x (1 + wide)
tile rows TR      8 x (1 + tall)        4 x (1 + tall)
================  ====================  =====================

Divisions round down.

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

Tiles are 64 bytes wide and TR rows tall. The split walks the tiles that
the area touches in raster order (tile rows top to bottom, tiles left to
right). For a compressed reference each tile starts with one header row.
Inside a tile it emits, for each area row in the tile from top to bottom,
the 16-byte-aligned chunks that hold area bytes of that tile, from left to
right. Each chunk is one data row.

pu_row_last marks the final row of the block. pu_row_header marks header
rows.

6.4 Byte rotation
-----------------

Each data row is rotated by r = xb0 mod 16, so that byte i of pu_row_data
is byte (i + r) mod 16 of the 16-byte chunk. Header rows are not rotated.

7. Address translation
======================

A tile of a reference holds TL = 8 x (1 + tall) luma lines of 64 bytes,
followed by TL / 2 chroma lines of 64 bytes, so it takes 96 x TL bytes.
Tiles are stored in raster order.

- tiles_per_row = ceil(padded_width x (1 + wide) / 64).
- For a chunk at byte column xb of plane row y: tile_x = xb / 64 and
  tile_y = y / TR. The tile index is t = tile_y x tiles_per_row + tile_x.
- The line within the tile is y mod TR for luma and TL + (y mod TR) for
  chroma.
- Data address = base x 4096 + t x 96 x TL + line x 64 + (xb mod 64),
  with the chunk's bits [3:0] zero.
- Header address = header_base + t x 32 + 16 x plane, bits [3:0] zero.

All sums are 40 bits wide and wrap.

8. Slice
========

8.1 Address split
-----------------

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

Every slice output is driven by a register, and every slice input goes to a
register, so no combinational path crosses the slice.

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

8.3 Cache organization
----------------------

Each slice is four-way set associative with 64 sets of 64-byte lines. Way n
is held in its own fakeram_256x128 at address set x 4 + row. The tags are in
two fakeregfile_64x64, ways 0 and 1 in the first and ways 2 and 3 in the
second, 32 bits a way: tag in [25:0], valid in [26], pending in [27], and
[31:28] zero. A tag SRAM write uses the bit mask to touch one way.

8.4 Lookup
----------

A row lookup reads the set's tags, compares them with its tag and then does
one of the following.

- Hit: a valid way holds the tag. The row reads that way.
- Pending hit: a pending way holds the tag. The row waits for that fill.
- Miss: the row allocates a victim way, writes its tag as pending, sends one
  miss for the line and waits for the fill.

Rows leave the slice in the order they arrived. These rules keep the
pipeline consistent.

- Every tag write (allocation or valid mark) is forwarded to every lookup of
  that set between tag read and tag write, including held lookups.
- A lookup between compare and queue write counts as queued, both for the
  test that lets a hit with an empty queue go straight to the data read and
  for the victim rule.
- A row counts as referencing its way until its data SRAM read has been
  performed, whether it was queued or went straight to the read. A row
  leaves the queue only in the cycle in which its read is performed, and a
  hit goes straight to the read only when the queue is empty and the read
  can be performed in the next cycle.
- A victim is chosen only among the ways of the request's way mask that are
  neither pending nor referenced by a queued row. Among those, an invalid
  way is taken first, then the lowest-numbered way after the one last chosen
  in that set. If none qualifies, the lookup holds and checks again every
  cycle.
- An empty way mask never reaches a slice (section 12).
- A fill's wake-up also matches the row being written into the queue in that
  cycle.
- Each tag SRAM has one write port. A fill's valid mark takes precedence,
  and an allocation that meets one on the same tag SRAM waits a cycle.
- A fill write to a data SRAM takes precedence over a read of the same SRAM.

8.5 Fills
---------

Fills arrive in the order of the slice's misses, as four beats of 16 bytes,
row 0 first, with fill_last on the fourth. Each beat is written into the
victim way. After the fourth beat the tag is marked valid (pending cleared)
and every row waiting on the line is woken. If fill_error is set, the tag is
left invalid (valid and pending cleared), and the waiting rows return with
row_error and zero data.

8.6 Invalidate and tag walk
---------------------------

An invalidate from the top writes valid = 0 and pending = 0 for the ways in
its mask in all 64 sets, one set a cycle. After each reset the slice writes
every way of every set invalid in the same way. req_ready is low during the
walk.

9. Misses, AXI and reorder buffer
=================================

The miss arbiter takes misses from the four slices in turn, forms the
address {miss_line, slice, 6'b0} and records the slice of each line in issue
order. At most 32 lines are outstanding between the arbiter and the fills.
The request FIFO carries address bits [39:6] to the fabric domain with
Gray-coded pointers.

The fabric side issues one read a line (axi_arlen 3, axi_arsize 4,
axi_arburst INCR, axi_arid 0) while a reorder-buffer line is free, and
writes the four R beats of each line into its line in order. Beat n of line
l is at address 4l + n of both fakeregfile_128x64, bits [63:0] in the first
and [127:64] in the second. A line is complete after its rlast beat, and the
line's error bit is set if any of its beats had a nonzero axi_rresp. The
write pointer (lines, Gray-coded) is passed to the core domain; the read
pointer (lines, Gray-coded) is passed back.

rfa_fill reads each completed line in order and sends its four beats to the
slice at the head of the record, with fill_error from the line's error bit.

10. Coefficient bus
===================

cb_out_valid, cb_out_data and cb_out_side equal cb_in_valid, cb_in_data and
cb_in_side exactly two core cycles earlier, in every mode and through a reset
of either domain. The two stations are the only flops on the bus. A station
loads data and side only when valid is 1 (clock gated), and its valid flop
loads every cycle.

11. Latency and throughput
==========================

The hit latency is counted from the request handshake to the first row
handshake, with the row port ready and no other traffic. It is 12 cycles
for a data row or a header row first, against the specification's limit of
14. With requests offered back to back and the row port ready, an all-hit
stream returns one row per core cycle.

12. Error cases
===============

- A block whose reference is not loaded, or whose way mask is empty, uses
  no table word. It returns one row with pu_row_error and pu_row_last set,
  zero data and pu_row_header clear, and makes no memory access.
- A line whose AXI read returned an error on any beat is not cached. Every
  row that waited on it returns with pu_row_error set and zero data. A later
  access reads it again.
- A reserved packet kind is accepted and dropped.
- An invalidate waits until every earlier row has returned and no fill is
  outstanding, then clears its ways in all sets of all slices. Later
  packets wait for it.
