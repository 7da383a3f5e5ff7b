.. ============================================================================
.. interface.rst : uyuni-rfa ports, packets and ordering rules
.. ============================================================================

=======================
uyuni-rfa interface
=======================

1. Design
=========

uyuni-rfa is seen from outside as a request port and a row port towards the
prediction unit on the west side, an AXI4 read port towards the fabric on the
east side and the coefficient bus, which enters on the north side and leaves
on the south side. The only state that a user can set is the reference
table, which is written by packets on the request port and cannot be read
back. Figures that belong to the design itself, such as the clamp, the split
and the address translation, are given in the block specification and are
cited here by section.

2. Ports
========

2.1 West side
-------------

The west side carries the prediction unit's ports, the core clock and
reset, and below them the scan and test ports. Every prediction unit signal
is synchronous to core_clk.

===============  =====  =====  ==============================================
Port             Dir    Width  Description
===============  =====  =====  ==============================================
core_clk         in     1      core clock
core_rst_n       in     1      core reset, active low
pu_req_valid     in     1      request valid
pu_req_ready     out    1      request ready
pu_req_data      in     96     request packet
pu_row_valid     out    1      row valid
pu_row_ready     in     1      row ready
pu_row_data      out    128    16 row bytes, byte 0 in [7:0]
pu_row_last      out    1      last row of a block
pu_row_header    out    1      compression header row
pu_row_error     out    1      error row (section 6.1)
scan_en          in     1      scan shift enable, 0 in use
test_mode        in     1      test mode, 0 in use
scan_in          in     12     scan chain inputs
scan_out         out    12     scan chain outputs
===============  =====  =====  ==============================================

2.2 East side
-------------

The east side carries the AXI4 read port and the fabric clock and reset.
Every signal except the clock and reset is synchronous to fabric_clk. The
port has no write channels and no AR signals beyond those listed.

===============  =====  =====  ==============================================
Port             Dir    Width  Description
===============  =====  =====  ==============================================
fabric_clk       in     1      fabric clock
fabric_rst_n     in     1      fabric reset, active low, the port's ARESETn
axi_arvalid      out    1      AR valid
axi_arready      in     1      AR ready
axi_araddr       out    40     line address, bits [5:0] zero
axi_arlen        out    8      3, four beats
axi_arsize       out    3      4, 16 bytes a beat
axi_arburst      out    2      1, INCR
axi_arid         out    4      0
axi_rvalid       in     1      R valid
axi_rready       out    1      R ready
axi_rdata        in     128    R data
axi_rresp        in     2      R response, nonzero is an error
axi_rlast        in     1      R last
===============  =====  =====  ==============================================

2.3 North and south sides
-------------------------

The coefficient bus enters on the north side and leaves on the south side,
both on core_clk. No other port stands on these sides.

===============  =====  =====  ==============================================
Port             Dir    Width  Description
===============  =====  =====  ==============================================
cb_in_valid      in     1      coefficient beat valid
cb_in_data       in     256    coefficient data
cb_in_side       in     8      coefficient sideband
cb_out_valid     out    1      coefficient beat valid
cb_out_data      out    256    coefficient data
cb_out_side      out    8      coefficient sideband
===============  =====  =====  ==============================================

The port budgets are given in the specification, section 16.2.

2.4 Outline
-----------

The block is a rectangle of 304.528 x 276.68 um (84,257 um2) with the
four slices at its corners. Each slice has an outline of 141.264 x 105.84 um
and is placed as below, the south slices mirrored so that all four keep one
pin order towards the spine. The figures are those of run 018.

==========  ===================  ===========
Slice       Lower left (um)      Orientation
==========  ===================  ===========
u_slice_nw  (5.04, 160.84)       R0
u_slice_ne  (158.304, 160.84)    R0
u_slice_sw  (5.04, 10.0)         MX
u_slice_se  (158.304, 10.0)      MX
==========  ===================  ===========

The pins of each side stand in these ranges (run 018, release 1.2; release
2.0 has the same pins, and its pin table is byte-identical in run 020), and
the pin table of the hand-off gives the place, layer and clock of every pin.
Release 1.2 moved the scan and test pins from the south-west corner (x = 1.0
to 21.0 um on the south edge) to the west edge within the spine, where port
buffers stand beside them.

=====  ==========================================  ==================================
Side   Ports                                       Place (um)
=====  ==========================================  ==================================
west   pu_req_*, pu_row_*, core_clk, core_rst_n    y = 125.9 to 159.8, M4 and M6
west   scan_en, test_mode, scan_in, scan_out       y = 116.9 to 124.8, M4 and M6
east   axi_*, fabric_clk, fabric_rst_n             y = 136.1 to 154.6, M4
north  cb_in_*                                     x = 141.8 to 167.2, M5 and M7
south  cb_out_*                                    x = 141.8 to 167.2, M5 and M7
=====  ==========================================  ==================================

3. Transfers
============

A transfer on the request port, the row port or an AXI channel takes place on
a rising edge of its clock at which valid and ready are both 1. The outputs
of the request and row ports come straight from registers, so
pu_req_ready and pu_row_valid never depend on an input in the same cycle,
with one exception: a core reset clears pu_req_ready and pu_row_valid at
once, without waiting for an edge of core_clk.

- pu_req_ready can rise and fall in any cycle. The prediction unit may hold a
  packet or change it while pu_req_ready is 0, and the packet present at the
  transfer is the one taken.
- Once pu_row_valid is 1, pu_row_valid and the four row fields hold until the
  transfer, unless a core reset intervenes.
- pu_row_ready can change in any cycle. Holding it at 0 stalls the block
  without loss.
- The AXI channels follow the AXI4 rules. Once axi_arvalid is 1, it and the
  AR fields hold until axi_arready is 1.

4. Request port
===============

4.1 Packet formats
------------------

Bits [95:94] of pu_req_data give the packet kind. Bits not listed are
reserved, must be written as zero and are ignored.

====  ============  =========  =============  ===============================
Kind  Packet        Bits       Field          Meaning
====  ============  =========  =============  ===============================
0     block         [93:90]    ref            reference index
0                   [89]       plane          0 luma, 1 chroma
0                   [88]       wide           0 8-bit, 1 16-bit samples
0                   [87:74]    pos_x          left column of the area
0                   [73:60]    pos_y          top row of the area
0                   [59:45]    mv_x           vector, signed
0                   [44:30]    mv_y           vector, signed
0                   [29:22]    width          area width minus one
0                   [21:14]    height         area height minus one
1     table write   [93:88]    word           4 x ref + word number
1                   [63:0]     data           word contents
2     invalidate    [93:90]    way_mask       bit n clears way n
3     reserved                                accepted and dropped
====  ============  =========  =============  ===============================

The meaning of the block fields, including the origin of pos_x and pos_y, is
given in the specification, section 4.1. A block returns the rows of
sections 6 and 7 of the specification. The other kinds return no row.

4.2 Acceptance
--------------

pu_req_ready is 0 in these cases:

- while the synchronized core reset is asserted,
- from the second cycle after the crossing's core half leaves RUN until it
  is back in RUN, which includes the clear after a reset of either domain
  (after a fabric reset it can stay 1 for a few cycles, as given in the
  specification, section 2.2),
- after a core reset, until every slice has ended its 64-cycle tag walk,
- for some or all of the time from the acceptance of an invalidate until
  its clear has ended,
- when internal queues are full.

A packet once accepted is carried out, unless a core reset follows. The
request register has a spare entry, and the rates of acceptance differ by
packet kind.

- A stream of table writes or reserved packets is accepted every cycle. One
  that follows a block waits for the block to leave the request register.
- A block holds the request register for two cycles while the table is
  read, so a stream of blocks is accepted in two consecutive cycles, the
  second into the spare entry, and then one every two cycles.
- An invalidate holds the request register until its clear starts, and each
  clear waits for the 64-cycle tag walk of the one ahead of it. A stream of
  invalidates with no rows in flight is accepted with gaps of 1, 1 and 2
  cycles, then 67 cycles each.

5. Registers
============

The reference table is the only register space. It holds 16 references of 4
words of 64 bits, written by table-write packets. The word layouts are in the
specification, section 5.

========  ======  ============================  ===========================
Address   Word    Contents                      After a core reset
========  ======  ============================  ===========================
4r + 0    0       base, padded size, tile mode  kept, loaded flag cleared
                  and way mask of reference r
4r + 1    1       header base of reference r    kept, loaded flag cleared
4r + 2    2       stored, not used              kept
4r + 3    3       stored, not used              kept
========  ======  ============================  ===========================

A reference is loaded once words 0 and 1 have both been written since the
last core reset. A fabric reset does not touch the table. The words are
unknown after power-up.

6. Row port
===========

6.1 Row types
-------------

Each row that the block returns is one of four types.

=====================  ============================  =========  =====  =========
Type                   pu_row_data                   header     error  last
=====================  ============================  =========  =====  =========
data row               chunk rotated by xb0 mod 16   0          0      per split
header row             16 header bytes, unrotated    1          0      0
row of a failed line   grey, or zero if a header     per split  1      per split
error block            grey                          0          1      1
=====================  ============================  =========  =====  =========

Grey is 0x80 in every byte when wide is 0, the mid-grey of 8-bit samples,
and 0x0200 in every little-endian 16-bit sample (bytes 0x00, 0x02
repeated) when wide is 1, the mid-grey of 10-bit samples held in 16 bits. A failed header row carries zero data. In
release 1.2 every error row carried zero data, and that is the only
difference in behaviour from release 2.0.

A row of a failed line keeps the header and last bits that the split gave it.
A header row is never last, because each tile that the area touches has at
least one data row after its header. An error block is the single row
returned by a block of an unloaded reference, an empty way mask or an empty
plane (specification, section 12.3).

6.2 Order and count
-------------------

The rows of a block leave in the order of the split, and the blocks leave in
the order in which they were accepted. Rows of different blocks never
interleave. The number of rows of a block follows from the clamp and split
rules alone and does not depend on hits, misses or errors.

The hit latency and the throughput, and the conditions under which they are
measured, are given in the specification, section 11.

7. AXI read port
================

7.1 Reads
---------

Every read fetches one 64-byte line in which at least one row of an accepted
block missed. axi_araddr holds address bits [39:6] of the line with bits
[5:0] zero, and address bits [7:6] name the slice that missed. The other AR
fields are constant (section 2.2). At most 32 reads are outstanding, and a
line is not read again while an earlier read of it can still return data.

Reads are issued in the order in which the miss arbiter takes the misses.
Within one slice this is the order of its misses, and between slices the
order is free.

7.2 Responses
-------------

The slave must return the beats of each read in AR order (one ID is used),
four beats with axi_rlast on the fourth, and must be reset by fabric_rst_n.
axi_rready is 1 while the fabric half is in RUN or DRAIN and 0 otherwise, so
the block never stalls the R channel in normal operation. A nonzero
axi_rresp on any beat fails the whole line (specification, section 12.3).
Beats that arrive after a core reset, for reads issued before it, are
accepted and dropped.

From release 2.2 a burst of other than four beats also fails its line
(specification, section 12.4). The line ends on axi_rlast whatever its
length, so the next read's data start at the beat after it. Every row that
waited on a failed line returns as a row of a failed line (section 6.1), the
line is not cached, and a later access reads it again. Up to release 2.1
such a burst returned corrupt rows without an error.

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

8. Coefficient bus
==================

The bus has no ready and no reset. The relation between its inputs and
outputs, which holds through a reset of either domain, is given in the
specification, section 10. Station one stands at the north edge of the spine
and station two at its south edge, and they are the only flops on the bus.

9. Resets at the ports
======================

The minimum length of each reset and the clear handshake are given in the
specification, sections 2.1 to 2.3. The ports behave as follows.

===============  =========================  ===========================  ===========================
Port             Core reset (or both)       Fabric reset alone           After the clear
===============  =========================  ===========================  ===========================
pu_req_ready     0 from the start of the    0 once the core half has     1 when able to accept
                 reset                      seen the reset
pu_row_valid     0 from the start of the    rows of accepted blocks      normal
                 reset, rows in flight      continue
                 lost
axi_arvalid      an AR already presented    0 from the start of the      normal
                 stays until accepted, no   reset
                 new AR
axi_rready       1 until every read is      0 from the start of the      1
                 drained, then 0            reset
cb_out_*         unaffected                 unaffected                   unaffected
===============  =========================  ===========================  ===========================

While pu_row_valid is 0 the row fields have no meaning. After a fabric reset
alone, a row that waited on a line whose fill had not started returns as a
row of a failed line, and a row whose miss had not yet been sent is read
after the clear. The specification gives the last cycles in which a fill can
start and a packet can be accepted after fabric_rst_n falls (sections 9 and
2.2).

10. Collisions and ordering
===========================

The table below gives, for every place where packets, rows or fills can meet
on one address or resource, the outcome at the ports or that the order is
free. "Slice" means the slice chosen by address bits [7:6].

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - No.
     - Case
     - Outcome
   * - 1
     - Two rows on one line, in one block or in two blocks.
     - The line is read once. The later row finds it pending or valid and
       uses the same fill. Both rows carry the line's data, in request order.
   * - 2
     - As case 1, and the read of the line fails.
     - Every row that waited on the line returns as a row of a failed line.
       The line is not cached, and a row that looks it up after the failed
       fill reads it again.
   * - 3
     - A hit, then a miss to the same set of the same slice, while the row
       port is stalled.
     - The hit's way is not evicted before the hit has read it. The miss
       takes another way of its mask, or holds, with every later row of that
       slice, until the read is done.
   * - 4
     - A miss, then a hit in the same slice.
     - The hit waits behind the miss. Rows leave in request order.
   * - 5
     - More misses to one set than its way mask has free ways.
     - Later misses hold until a fill completes and the rows on its way have
       read it. No row is lost or reordered.
   * - 6
     - References whose frame-buffer or header areas overlap.
     - Lines are looked up by address in all four ways, so a line cached for
       one reference hits for the other. A miss allocates only in the way mask
       of the requesting block's reference.
   * - 7
     - Misses in different slices at the same time.
     - The arbiter takes them in turn. The order of their reads is free.
       Rows still leave in request order.
   * - 8
     - A miss when 32 lines are outstanding or the reorder buffer is full.
     - The miss waits. Only timing changes.
   * - 9
     - A fill completes while a lookup of the same line is in the slice
       pipeline or its row is being queued.
     - The lookup sees the new tag state. The row is served from the filled
       line without a second read.
   * - 10
     - A fill beat and a row read on one data SRAM in one cycle.
     - The fill beat is written first, and the read waits for a cycle without
       a fill write to that SRAM. Data are not affected.
   * - 11
     - A fill's valid mark and an allocation or tag walk step in one slice in
       one cycle, on either tag SRAM.
     - The valid mark is written first and the allocation or walk step a
       cycle later. Both take effect.
   * - 12
     - A table write after a block of the same reference.
     - The block uses the words as they stood when it was accepted, and every
       later block the new word. The write does not wait for the block's rows
       and changes no cached line.
   * - 13
     - A block right after a table write to its reference.
     - The block uses the written word.
   * - 14
     - Only one of words 0 and 1 written since the last core reset.
     - The reference is not loaded, and each of its blocks returns one error
       block row.
   * - 15
     - Word 0 written again while word 1 stays.
     - The reference stays loaded. Later blocks use the new word 0 and the old
       word 1.
   * - 16
     - An invalidate after blocks whose rows are still in flight.
     - The invalidate waits until those rows have left their slices and no
       miss is outstanding, then clears its ways in all sets of all slices.
       The earlier rows carry the data read before the clear. Later packets
       take effect after the clear, and their lines in the cleared ways are
       read again.
   * - 17
     - An invalidate while pu_row_ready is held at 0.
     - The invalidate waits as long as an earlier row is held in a slice.
       Only the last two earlier rows can be waiting at the row port when it
       takes effect.
   * - 18
     - An invalidate of ways that hold lines of several references.
     - The ways are cleared for all of them. The cache is not coherent with
       writes to the frame buffer, so a picture buffer that is written again
       needs such an invalidate before its blocks.
   * - 19
     - Two invalidates, or an invalidate and a table write.
     - They take effect in packet order.
   * - 20
     - A reserved packet between blocks.
     - It is accepted and dropped. No row is returned and no state changes.
   * - 21
     - A core reset during a request or row transfer.
     - The transfer does not take place. No row of a block accepted before
       the reset appears after it, and the prediction unit must send such
       blocks again. Reads outstanding on AXI are drained and their beats
       dropped.
   * - 22
     - A fabric reset during a burst or with lines in the record.
     - Reads in flight are lost with the slave. Rows on lines whose fill had
       not started return as rows of failed lines. Rows on lines not yet sent
       are read after the clear. Hits keep returning. Packets accepted before
       the core half sees the reset are carried out, and no later packet is
       accepted until the clear ends.
   * - 23
     - Both resets at once, in any cycle of a crossing transfer.
     - As a core reset alone.
   * - 24
     - A packet offered in the first cycle in which pu_req_ready is 1 after a
       reset.
     - It is accepted. After a core reset, a block of a reference whose words
       have not been written again returns one error block row.
   * - 25
     - Coefficient beats during a reset of either domain.
     - They pass unchanged, two cycles later.
