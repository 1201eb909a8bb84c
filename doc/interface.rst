.. ======================================================================
.. interface.rst    Ports, streams and registers of frac_slice
.. ======================================================================

===================================
frac_slice interface specification
===================================

1 Ports
=======

The slice has the ports below. Every data port is registered inside the block,
beside its pin, except the ring input (section 5.1). ``SCAN_CHAINS`` is the
number of scan chains (section 8), 48 in this build, and ``LANES`` (2) sets
the width of the lane registers.

========================  ===  ===========  =====  ======  ==============================================
Port                      Dir  Width        Clock  Side    Function
========================  ===  ===========  =====  ======  ==============================================
``core_clk``              in   1                   south   Core clock, 941 ps
``cfg_clk``               in   1                   south   Ring clock, 8 ns, asynchronous to ``core_clk``
``core_rst_n``            in   1            async  south   Core domain reset, active low
``cfg_rst_n``             in   1            async  south   Ring domain reset, active low
``s_axis_vtx_tdata``      in   128          core   west    Two vertex slots, slot 0 in bits 63:0
``s_axis_vtx_tvalid``     in   1            core   west    Beat valid
``s_axis_vtx_tready``     out  1            core   west    Beat ready
``s_axis_vtx_tlast``      in   1            core   west    Last beat of the tile
``s_axis_vtx_tuser``      in   18           core   west    Tile index, constant within a tile
``m_axis_pix_tdata``      out  20           core   east    Four 5-bit doses, leftmost pixel in bits 4:0
``m_axis_pix_tvalid``     out  1            core   east    Beat valid
``m_axis_pix_tready``     in   1            core   east    Beat ready
``m_axis_pix_tlast``      out  1            core   east    Last beat of the tile
``m_axis_pix_tuser``      out  18           core   east    Tile index
``ring_in_data``          in   8            cfg    south   Ring byte from the slice below
``ring_in_valid``         in   1            cfg    south   Ring byte valid
``ring_out_data``         out  8            cfg    north   Ring byte to the slice above
``ring_out_valid``        out  1            cfg    north   Ring byte valid
``scan_en``               in   1                   south   Scan shift enable
``test_mode``             in   1                   south   Test mode
``scan_in``               in   SCAN_CHAINS         south   Scan chain inputs
``scan_out``              out  SCAN_CHAINS         north   Scan chain outputs
========================  ===  ===========  =====  ======  ==============================================

Both streams follow AXI4-Stream. A transfer takes place on a rising edge of
``core_clk`` at which ``tvalid`` and ``tready`` are both high.

2 Polygon stream
================

2.1 Beats and slots
-------------------

A beat carries two vertex slots. Slot 0 is in bits 63:0 and slot 1 in bits
127:64. A slot holds a vertex as given below.

========  =========  ===========================================================
Bits      Field      Meaning
========  =========  ===========================================================
27:0      x          Vertex x in sixteenths of a pixel, unsigned
55:28     y          Vertex y in sixteenths of a pixel, unsigned
56        FIRST      First vertex of a polygon
57        LAST       Last vertex of a polygon
58        VALID      Slot holds a vertex. Without it, x, y, FIRST and LAST are
                     ignored.
59        TILE       First beat of a tile (slot 0 only, reserved in slot 1)
63:60     reserved   Must be zero
========  =========  ===========================================================

2.2 Tiles and polygons
----------------------

A tile is the run of beats from a beat with TILE set in slot 0 to the next beat
with ``tlast`` set, both included. TUSER is the tile index and is the same on
every beat of a tile. A tile with no polygons is one beat with TILE and
``tlast`` set and both slots invalid, and still gives a full tile of zero
doses.

A polygon starts in slot 0 of a beat, with FIRST and VALID set, and ends at the
slot with LAST set. Its vertices fill slot 0 then slot 1 of each beat. When the
last vertex is in slot 0, slot 1 is invalid. A polygon lies within one tile.
It is simple and already merged, with at most 256 vertices, at least 3, and at
most 16 edges crossing any scan line. Where polygons of one tile overlap, their
areas add (specification, section 9.2). Polygons are closed implicitly: the
last vertex connects to the first. A vertex may touch another side of its own
polygon, and two sides may coincide where a cut joins a hole to the outline
(a keyhole). Such polygons are accepted, and their sides are ordered as the
specification's exact x order states.

2.3 Acceptance
--------------

After a core reset, and after a framing fault, the ingress accepts and discards
beats until one has TILE set in slot 0. That beat starts a tile. A tile that
was in flight when the core was reset is never completed, since nothing in the
stream tells the slice what it had already taken.

``s_axis_vtx_tready`` is low while the core is in reset and during the clear
pass that follows. It first rises so that a beat can be taken at the 132nd
rising edge of ``core_clk`` after ``core_rst_n`` rises, which covers the
reset synchronizer and the 128 cycles of the clear pass. A beat held valid across the end of a reset is accepted
once the clear pass ends.

3 Pixel stream
==============

Each tile gives 256 beats in row-major order. Beat ``b`` holds the pixels of
row ``floor(b / 16)``, columns ``4 (b mod 16)`` to ``4 (b mod 16) + 3``, the
leftmost in bits 4:0. Each dose is 0 to 16. ``tlast`` is set on beat 255 and
TUSER is the tile's index on every beat. Tiles leave in the order they
arrived.

After a core reset the tile that was draining is abandoned without ``tlast``,
and the next beat out is beat 0 of the first tile accepted after the reset. The
formatter therefore treats the first beat after a core reset as the start of a
tile.

4 Framing faults
================

Each of these counts one ``ERR_FRAME``.

=========================================  =====================================================
Fault                                      Handling
=========================================  =====================================================
Reserved flag bit set, or TILE in slot 1   beat taken as if the bit were clear
TUSER changes within a tile                tile closed at the beat before, see below
TILE set within a tile                     tile closed at the beat before, and the beat starts a
                                           new tile
Slot 0 invalid and slot 1 valid            tile closed at the beat before, see below
Polygon not starting in slot 0 with FIRST  tile closed at the beat before, see below
FIRST within an open polygon               tile closed at the beat before, see below
``tlast`` with a polygon open              open polygon dropped, tile ends normally
=========================================  =====================================================

A tile closed at a fault keeps every polygon that it had completed, drops the
one that was open, and is drained as a full tile. The ingress then discards
beats until one has TILE set. A beat with TILE that itself holds a closing
fault starts a tile that is drained empty.

The rules below settle how faults are counted.

* A beat counts at most one ``ERR_FRAME``, whatever faults it holds.
* Reserved flag bits, and TILE in slot 1, are faults whether or not the slot
  is valid.
* Beats discarded while the ingress waits for TILE (after ``tlast``, a reset or
  a closing fault) count nothing.
* A beat with both slots invalid inside an open polygon is taken without a
  fault. A beat with both slots invalid inside a tile carries no vertex, and
  its ``tlast`` still ends the tile.
* A beat whose slot 1 is invalid in the middle of a polygon is taken without a
  fault. Vertices are numbered in arrival order, so the polygon continues in
  slot 0 of the next beat.

A polygon of fewer than 3 or more than 256 vertices counts one ``ERR_VERTS``
when its LAST is taken, and is dropped whole. The beats of a polygon that
passes 256 vertices are taken and discarded until its LAST, and the framing
checks apply to them. A polygon cut off by ``tlast`` or by a closing fault
counts ``ERR_FRAME`` only.

5 Register ring
===============

5.1 Frames
----------

The ring carries bytes with a valid strobe on ``cfg_clk``. A frame is an
unbroken run of valid bytes followed by at least one idle cycle, and a
well-formed frame has six bytes.

======  ===========  ==================================================
Byte    Field        Meaning
======  ===========  ==================================================
0       HOP          Hop count
1       CMD          Bit 7 is 1 for a write and 0 for a read, bits 6:0
                     the register address
2 - 5   DATA         Register data, least significant byte first
======  ===========  ==================================================

Each slice has one register stage on the ring, so a byte leaves ``ring_out``
one cycle after it arrives on ``ring_in``. The stage sits after the HOP
decrement and the read data multiplexer, so ``ring_in_data`` and
``ring_in_valid`` are not registered at the pins. The 3.6 ns input delay
leaves about 4.4 ns for that logic. Every slice forwards HOP decremented by
one, modulo 256, and the slice that receives HOP = 0 executes the frame.
Frames for other slices are forwarded with only HOP changed.

A read copies the addressed register into a buffer at the edge that samples
CMD, and the DATA bytes leave with the buffer's bytes in their place, least
significant first. The node cannot know a frame's length before these bytes
have left, so a read is answered whatever the frame length. A read frame of 3
to 5 bytes carries as many bytes of the value as it has, and in a longer one
bytes 2 to 5 are replaced and the rest forwarded unchanged. A read has no
other effect.

A write takes effect at the idle cycle that ends its frame, and only if the
frame had exactly six bytes. A write frame of any other length is forwarded
unchanged but for HOP and is never executed.

A node that leaves reset takes the next byte as the start of a frame only if
``ring_in_valid`` was low in the cycle before it. Otherwise it ignores its
input, and forwards nothing, until an idle cycle. A node in reset holds
``ring_out_valid`` low, so a frame cut by a reset reaches the slices above as a
short frame, which they never execute as a write.

5.2 Registers
-------------

The registers are listed below. Writes to read-only registers and to unused
addresses are ignored, and reads of unused addresses return zero.

=======  ================  ======  ====  ===========  ===========================================
Address  Name              Width   Type  Reset        Function
=======  ================  ======  ====  ===========  ===========================================
0x00     ``ID``            32      RO    0x46524143   Block identifier
0x01     ``BAND_TOP``      24      RW    0            Band's top pixel row, holding register
0x02     ``FIELD_ORIGIN``  24      RW    0            x of field 0 in pixels, holding register
0x03     ``LANE_EN``       LANES   RW    all ones     Lane enables, holding register. Bit 0
                                                      always reads and acts as 1
0x04     ``COMMIT``        1       RW    0            Write 1 to commit. Reads 1 while a commit
                                                      is pending
0x05     ``ACTIVE_BAND``   24      RO    0            Band top in use by the core
0x06     ``ACTIVE_FIELD``  24      RO    0            Field origin in use by the core
0x07     ``ACTIVE_LANES``  LANES   RO    all ones     Lane enables in force in the rasterizer
0x08     ``ERR_EDGES``     16      RO    0            Error counter
0x09     ``ERR_VERTS``     16      RO    0            Error counter
0x0A     ``ERR_FRAME``     16      RO    0            Error counter
0x0B     ``ERR_OVERFLOW``  16      RO    0            Error counter
0x0C     ``TILES``         16      RO    0            Tiles drained since core reset, wrapping
=======  ================  ======  ====  ===========  ===========================================

Error counters saturate at 65,535. They live in the core domain and are cleared
by a core reset, never by a read. Each counter moves one core cycle after its
event. ``ERR_OVERFLOW`` counts the pixels of 65,535 in a pixel beat, and
``TILES`` counts a tile, when the beat is taken at the pixel port. The ring
holds a snapshot of the counters and the ACTIVE registers, renewed under the
status handshake of section 5.3 at least once every 6 cycles of ``cfg_clk``,
so a read returns values at most 9 cycles old.

5.3 Commit and status
---------------------

Configuration is written into the holding registers and takes effect on a
write of 1 to ``COMMIT`` (bit 0 set). The commit copies the holding registers
into a committed set and raises a request level to the core. The committed set
holds still until the handshake is complete. The core synchronizes the
request, copies the set in the cycle that it first sees the request, and
raises its acknowledge. The ring side synchronizes the acknowledge and drops
the request, the core then drops the acknowledge, and the commit is complete
when the ring side sees the acknowledge low. ``COMMIT`` reads 1 from the write
until then, 4 to 7 cycles of ``cfg_clk`` after the idle cycle of the write
frame. A write of 1 to ``COMMIT`` while a commit is pending is ignored.

The ingress takes the band and field values at the first beat of each tile
that it starts, so every unit works on one set for a whole tile. This is after
the port takes the tile's TILE beat, and before the port takes the second beat
after it and before the tile's first pixel beat.

The lane enables take effect in a later cycle in which the rasterizer is empty.
A polygon stream that keeps the rasterizer busy can put the change off without
bound. ``ACTIVE_LANES`` shows the enables once they are in force.

The status snapshot uses a second handshake that runs without pause. The ring
side raises its request when it sees the acknowledge low. The core loads a
held copy of the counters and of its configuration in force in the cycle that
it raises the acknowledge, and drops the acknowledge when it sees the request
low. When the ring side sees the acknowledge high, it copies the held copy into
its snapshot registers and drops the request. A round takes 6 cycles of
``cfg_clk``.

Neither the committed set nor the held copy is reset, so a reset never moves
data that the other side may be copying. Every level that a reset clears is
low in the idle state of its handshake, so after either reset alone the two
sides meet in the idle state again. The outcome of each reset is given below.

=======================================  ===================================================
Reset and state                          Outcome
=======================================  ===================================================
Core reset, no commit pending            The core returns to its defaults (band 0, field 0,
                                         all lanes enabled).
Core reset, request raised and not yet   The core returns to its defaults. It takes the
taken by the core                        request two cycles after it leaves reset, and the
                                         commit completes normally.
Core reset, request already taken by     The core returns to its defaults and drops the
the core                                 acknowledge. If the ring side had seen the
                                         acknowledge, the commit completes and the core stays
                                         at its defaults. Otherwise the core takes the
                                         request again when it leaves reset.
Core reset, status snapshot              The core answers no snapshot request for 31 core
                                         cycles after the reset. The snapshot keeps its last
                                         values until the next round.
Ring reset, no commit pending            The holding registers return to their defaults. The
                                         core keeps its configuration.
Ring reset, commit pending               The request falls and the commit is dropped. If the
                                         core had already seen the request, it keeps the set
                                         it took. It drops its acknowledge within 3 core
                                         cycles, so ``COMMIT`` reads 0 when the ring leaves
                                         reset.
Ring reset, status snapshot              The snapshot registers reset, so the ACTIVE and
                                         counter registers read their reset values until the
                                         first round after the reset, about 6 cycles of
                                         ``cfg_clk``.
=======================================  ===================================================

After a core reset that lands just after the core took a commit, the core runs
on its defaults while ``COMMIT`` reads 0. Software that resets the core
therefore reads ``ACTIVE_BAND``, ``ACTIVE_FIELD`` and ``ACTIVE_LANES`` after
the reset, or commits again.

6 Meeting requests
==================

Where requests meet on one address or resource, the outcome is as follows.

===========================================  ===========================================================
Case                                         Outcome
===========================================  ===========================================================
Back-to-back updates of one tile word        Both are added. The second sees the first through
                                             forwarding, in the same or the next cycle.
Drain clear against fill                     The two tile buffers never both fill or both drain. A
                                             tile fills only a buffer that has drained and cleared.
Ring read against a counter increment        The read returns the last snapshot, which may lag the
                                             counter by up to 9 cycles of ``cfg_clk``.
Commit while a commit is pending             The write to ``COMMIT`` is ignored. Software reads
                                             ``COMMIT`` until it is 0 before it commits again.
Holding register written while pending       Allowed. The write reaches the core only with the next
                                             commit.
Lane-enable change                           Taken when the raster is empty, between slices of no
                                             tile, which a busy polygon stream can put off without
                                             bound (section 5.3). Results never change, only the
                                             cycle count.
Core reset in mid-transfer, polygon stream   No beat is taken on the edge at which the reset is
                                             seen. The tile in flight is lost (section 2.3).
Core reset in mid-transfer, pixel stream     ``tvalid`` falls at once. The tile in flight is lost
                                             without ``tlast`` (section 3).
Ring reset in mid-frame                      ``ring_out_valid`` falls at once. The frame is cut, and
                                             no slice above executes it as a write (section 5.1).
Core reset with a commit pending             The core returns to its defaults, and takes the
                                             commit after the reset only if the request is still
                                             raised (section 5.3).
===========================================  ===========================================================

7 Clocks and resets
===================

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each may be
asserted alone. Clock and reset behaviour is given in section 11 of the
specification.

8 Scan
======

``scan_en`` and ``test_mode`` are low in function mode. In shift mode both are
high, and each scan chain shifts from ``scan_in[i]`` to ``scan_out[i]`` on the
rising edge of its clock. Chain ``SCAN_CHAINS - 1`` holds the ``cfg_clk``
flops and the other chains the ``core_clk`` flops, at most 500 flops each. The
chains invert data at each flop whose scan cell has only an inverted output, so
the scan test compares the pattern shifted out with the one the netlist's
chain order predicts.
