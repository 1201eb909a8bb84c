.. ======================================================================
.. design_review.rst    Review findings and their coverage
.. ======================================================================

===============================
Design review of the slice plan
===============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it.
Each finding below gives the failing case, its severity, the fix in the plan
or the specification, and the bench run, model check or flow run that covers
it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Edges wholly right of the field were dropped, so a rectangle from x = 10
       to 100 pixels had one active edge per scan line and drained columns 10
       to 63 as 0.
     - serious
     - Such edges are kept. A side wholly right of the field within a slice
       becomes the field's right edge (specification, section 7).
     - ``+test=review`` (polygons over the right and both field edges),
       bit-exact against the model
   * - 2
     - The band entry x came from the rounded slope, so an edge from
       (x0, 0) to (x0 + 192, 2^27) landed up to 8 pixels off.
     - serious
     - Entry x by one division from both vertices (specification, 3.2).
     - Model check ``entry_x`` (exact rational entry of edges over
       2^27 sixteenths); ``+test=review``
   * - 3
     - Saturating the larger slope at 2^11 moved x-major sides anchored at
       x = 0, by up to 95/4096 of a pixel.
     - serious
     - Edge definitions carry unsaturated slopes, slices name slots, the
       clipper evaluates sides exactly (specification, sections 6 and 7).
     - ``+test=review`` (near-horizontal edges, dy/dx from 2^-8 to 2^-24);
       model check of per-pixel sums against the slice area
   * - 4
     - The single-port sorter SRAMs gave less than one edge a cycle, so a
       tile of 64 contact squares took over 512 cycles.
     - serious
     - Small polygons sort keys in flops and alternate SRAMs; the
       specification counts accesses (section 4 and section 14).
     - ``+test=workload`` (contact-array tiles, cycles per tile printed);
       ``+test=review`` (256-vertex polygon)
   * - 5
     - A sweep step took two cycles, so sixteen 2-pixel lines took 512 cycles
       against 256 of raster.
     - serious
     - Next vertex event chosen once and kept, row boundaries stepped one a
       cycle, end rows in a y-ordered list (specification, 5.1).
     - ``+test=workload`` (line-array tiles, cycles per tile printed)
   * - 6
     - The drain takes 256 cycles a tile whatever it holds, so the throughput
       figure was undefined for partly covered tiles.
     - serious
     - The figure counts pixels delivered per enabled lane per cycle, against
       320 cycles a tile at 4 lanes (specification, section 14).
     - ``+test=workload`` prints ``FIGURE pixels_per_lane_cycle``
   * - 7
     - SRAM contents survive reset, so the first tile after a reset drained
       stale sums.
     - serious
     - Clear pass of 128 cycles after each core reset (specification, 9.4).
     - ``+test=core_reset``; four-state simulation after reset
   * - 8
     - Handshake outputs from synchronously reset flops let a beat be lost on
       the edge at which a reset is first seen.
     - serious
     - Each handshake output is ANDed with the asynchronously asserted reset
       (specification, section 11).
     - ``+test=core_reset`` and ``+test=ring_reset`` (reset at the edge with
       ``tvalid`` high, access in the first cycle after)
   * - 9
     - Configuration crossed as torn snapshots, and a lane-enable change at a
       tile boundary gated a lane still working on the previous tile.
     - serious
     - Commit register and held committed set; band and field travel with the
       tile; lane enables change only with the raster empty (interface, 5.3).
     - ``+test=ring`` and ``+test=lanes``, bit-exact
   * - 10
     - Macro pins sit on one edge and can face only east or west, while the
       plan had sorter and queue pins facing north or south.
     - serious
     - Macros face east or west, channels of about 7 um beyond the halos
       (specification, section 15).
     - Floorplan check in CI (orientation, pin sides); global route of run F1,
       no overflow
   * - 11
     - An 18-way next-event tree takes 1.1 to 1.3 ns at SS.
     - minor
     - Three-way registered choice from a y-ordered end list.
     - Placed timing at SS (runs P5 and P6) and sign-off timing (runs F2,
       F3 and F4)
   * - 12
     - About 700 SRAM inputs need hold delay cells for the 55 ps hold of the
       typical-only view at FF.
     - minor
     - Delay cells allowed for in the area budget.
     - Hold at FF in sign-off, +3.2 ps (run F4). Run F3 missed by up to
       4.1 ps at 15 flop endpoints, none of them an SRAM input
   * - 13
     - Only 32 nm M7 straps fit between reserved tracks.
     - minor
     - Strap count and cuts sized for the 3% IR budget.
     - IR drop in sign-off (runs F1, F3 and F4); reserved-track checks in CI and
       on the routed layout (``make checks``)
   * - 14
     - A reset synchronizer's second stage must also assert asynchronously,
       and the kit's scan flops have no reset.
     - minor
     - Both stages are non-scan asynchronous-reset flops, listed.
     - Scan chain report; crossing check in sign-off (runs F1, F3 and F4); scan flush
       of every chain (``make checks``)
   * - 15
     - After a core reset in mid-traffic the pixel packet ends without
       ``tlast`` and the ingress may resume mid-polygon.
     - minor
     - The interface states how both streams resynchronize (sections 2.3
       and 3).
     - ``+test=core_reset`` on both streams

2 Second review
===============

A second reading of the plan raised five more cases. Each held for the plan
as written. Their status is given below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan marked the reserved M7 tracks as obstructions in the
       abstract, so the chip's router could not route the beam-data bus over
       the slices.
     - serious
     - The reserved tracks stay free of block shapes and open in the
       abstract. Only the tracks that the block uses are obstructed.
     - Reserved-track check in CI on the placed design; the abstract is not
       built yet
   * - R2
     - Ordering active edges by rounded x put a sloping edge on the wrong side
       of an edge starting at a nearby vertex, which inverted a span.
     - serious
     - Insertion order by exact integer comparison of the original edges,
       with the slope at a shared vertex (specification, 5.2). A pixel's
       signed area is limited to zero where rounded sides cross.
     - Model check ``ordering``; ``+test=review``
   * - R3
     - The rounded inverse slope makes the area of a crossing piece inexact,
       so the triangle (4, 0), (28, 0), (28, 8) gets 383/4096 in pixel 0
       instead of 384/4096, and dose 1 instead of 2.
     - serious
     - Open in the RTL. The reference model now computes exact areas
       independently of the lane method, and the cases carry them. An exact
       lane needs a quotient by each crossing side's slope (specification,
       8.3). The forms worked through did not fit the frozen outline and the
       rate budget (run record R3 study).
     - Model check ``lane_method`` (92,121 of 4,137,688 random pixels one
       unit off); review case tiles 0x32 to 0x37 (triangle in both lanes,
       whole-unit sloped pixels, dose ties through crossing pieces, two
       general sides in one column, cut sides); ``+test=review``,
       ``backpressure`` and ``lanes`` differ at 31 pixel beats, held as
       listed misses so that every other pixel is still compared (run record
       R3 before)
   * - R4
     - After a core reset in mid-tile, the rest of the tile was taken as a
       complete tile with a polygon missing.
     - serious
     - TILE flag (bit 59 of slot 0) marks the first beat of a tile. After a
       core reset or a framing fault the ingress discards beats until one has
       it (interface, 2.3).
     - ``+test=core_reset`` (tail of the cut tile sent after the reset)
   * - R5
     - A ring reset in mid-frame misaligned the frames for every slice above,
       since the ring had no frame boundary.
     - serious
     - A frame is an unbroken run of six valid bytes followed by an idle
       cycle. Only complete frames execute, and a node leaving reset waits
       for an idle cycle (interface, 5.1).
     - ``+test=ring_reset``

3 Review of the exact-area form
===============================

A separate review pass, given only the requirements, sections 2, 3.2, 7 and 8
of the specification and the run record of the R3 study, worked cases through
the study's smaller exact form with its own exact reference and its own
integer implementation. Its findings and what was done with them are given
below. The RTL took another exact method (section 4), so only E2 has a test
there.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - None found: ties at a unit boundary (the triangle gives 384), zero
       remainders, slopes from ``2^-20`` to ``2^48``, sides crossing every
       boundary of a lane group or the whole field, cut and outside sides,
       h of 1 and 16, both orientations, about 6.8 million pixels.
     - note
     - None.
     - The review's worked cases; model check ``exact_form`` (run record
       R3 study, section 5)
   * - E2
     - Where the two rounded sides cross inside a slice (at a bottom vertex
       in 5,201 of 11,164 V-shaped slices), section 8.3 counts nothing at
       each ``y`` where the right side is left of the left one, while the
       form and the present lanes clamp the pixel's signed area once. The
       result differed in 3 of 280,881 such columns.
     - serious
     - The clipper marks crossing slices, and one serial unit adds the
       inverted triangle's share of the pixel exactly in the columns that
       it can touch (specification, sections 7.4, 8.5 and 8.6; section 5
       below).
     - Review tile 56 of ``+test=review``, now with no listed miss;
       ``+test=crossing``; model check ``lane_crossing`` (directed, aimed
       and random crossing pixels)
   * - E3
     - In the ``lo`` column a negative remainder gave 192 where 191 is
       right (20 of 40,066 such pixels), and ``max(0, .)`` was missing from
       the form's final rule.
     - minor
     - The study states the remainder in ``[0, 2 |S|)`` and the clamp.
     - Run record R3 study, section 4
   * - E4
     - The step's quotient ``floor(2^48 / |S|)`` reaches ``2^48`` at
       ``|S| = 1``, and the first crossed column's dividend reaches about
       77 bits and needs ``hi`` in full.
     - minor
     - A walk needs ``|S| >= 2 F``, where the step is below ``2^28``; the
       study gives the dividend's width.
     - Run record R3 study, section 4
   * - E5
     - The remainder compare across two slopes was needed in 179 of 200,000
       random two-side pixels on the sixteenth grid and 8 of 200,000 with
       wide slopes.
     - note
     - The study gives the rates, and the serial compare adds a few cycles
       a tile.
     - Run record R3 study, section 4
   * - E6
     - The study's section 1 called the remainder term "not a multiple of
       ``2^-20``", gave 32 quotient bits and said ``G`` moves heights "by at
       least" 16 units at 45 degrees.
     - minor
     - Corrected to "not dyadic", 47 bits (31 above the unit) and "up to"
       (none at exactly 45 degrees).
     - Run record R3 study, section 1
   * - E7
     - The cost of the reciprocal did not credit the ``G`` division it would
       replace, nor the one division that a side crossing one boundary
       needs, and the budget's lane count was not stated.
     - minor
     - Stated in the study.
     - Run record R3 study, section 4

4 Review of the exact lanes
===========================

The exact lanes of review case R3 (specification, sections 7.2 to 8.4) were
written and checked against the reference model first. A separate review pass
then got only the requirements and sections 2, 3.2, 5.3, 7 and 8 of the
specification. It built its own exact reference, which integrates the
covered width piece by piece, and its own integer copy of the method as
written, and compared them over about 4.5 million random pixels, 18,176
directed pixels (the triangle, slopes from ``|S| = 1`` to ``2^48 - 1``, sides
cut at both field edges, ``p`` on a boundary, equal remainders, h from 1 to
16), 1,047 slices placed exactly at the window edges of section 8.3 and
365,000 pixels of V bottoms and notches. No pixel whose rounded sides do not
cross differed, and every stated bound held (largest start quotient
16,777,215, largest step quotient 16,777,168, largest ``w e / |S|``
33,543,200). Its findings are given below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The resolver's test was stated as the sign of ``Z`` for both windows.
       A tie needs ``Z > 0`` below and ``Z >= 0`` above: the parallelogram
       (4, 0), (28, 0), (76, 16), (52, 16) gives 2048 in column 2 and the
       trapezoid (31, 0), (100, 0), (100, 16), (79, 16) gives 768, and one
       test for both windows got 17,869 or 1,460 of 4.4 million random
       pixels wrong.
     - minor
     - Section 8.3 states the test of each window. The RTL already used
       them.
     - Review tile 57 (``+test=review``)
   * - X2
     - The height at a boundary before the walk start was not defined. With
       ``p = lo`` on a boundary, side (64, 0) to (80, 8) against a vertical
       side at 200, rows 0 to 8, column 4 gives 1024 with ``(0, 0)`` there
       and 2048 with the walk start's height.
     - minor
     - Sections 7.2 and 7.3 give such a boundary the height ``(0, 0)``, as
       the RTL does.
     - Review tile 57 (``+test=review``)
   * - X3
     - Rounded sides also cross at a notch, where a vertex of one side lies
       within ``2^-12`` sixteenth of the other side, not only at a V bottom.
       A five-vertex simple polygon (review tile 58) gives 1 by section 8.3
       in pixel (12, 45) and 0 from the lanes.
     - minor
     - Section 8.3 and finding E2 name both cases, and the crossing
       correction covers both.
     - Review tile 58 of ``+test=review``, now with no listed miss; the
       notch tiles of ``+test=crossing``; model check ``lane_crossing``
   * - X4
     - Not checked: the inner edges of two different spans of one polygon
       (a U shape) that cross after rounding would each count the overlap.
     - note
     - Section 8.3 states that each slice counts its own area, so the
       pixel sums both and the overlap, below ``2^-12`` sixteenth wide, is
       counted twice, as the model does.
     - The U-shaped tile of ``+test=crossing``, whose pixel (6, 20) holds
       1,408 units (dose 6) with the overlap counted twice and would hold
       1,407 (dose 5) with it counted once

5 Review of the crossing correction
===================================

The crossing correction of findings E2 and X3 (specification, sections 7.4,
8.3, 8.5 and 8.6) was written into the specification before any RTL. A
separate review pass then got only the requirements and sections 1, 2, 3.2,
5.3, 7 and 8 of the specification. It built its own exact reference, which
integrates the covered width piece by piece, and its own integer copy of the
method as written, with the online sign test bit by bit. It compared them on
7,340,122 pixels of 63,781 simple polygons (V bottoms, thin nearly parallel
wedges, notches of both orientations, stars) and 45,000 raw side pairs with
``delta`` from 1 to 511, and on 20,032 pixels of 313 directed slices: the
apex on a column boundary, ``r0`` and ``l0`` on a boundary, the apex on a
sub-row boundary and in the first and last sub-row from both ends, ``h = 1``,
vertical sides, ``T`` across both field edges, ``r0`` saturated, a thin ``T``
across 60 columns and 272 exact-tie slices. Each directed slice ran with six
lane-enable patterns, and none changed a result. Apart from finding X8 no
pixel differed, and every stated bound held (largest ``delta`` of a simple
polygon 230, largest numerator ``2^123.8``, the 5-bit register within 8, and
every test still undecided at ``2^-148`` a tie). Its findings are given
below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X5
     - The crossing upper window flagged every pixel of a crossing slice in
       the top sixteenth of a unit, also in columns that ``T`` never
       reaches. The triangle (0, 0), (1024, 0), (518, 15) flags seven
       pixels, six of them with ``c = 0``, and holds the rasterizer 2,695
       cycles for a 32-cycle slice. On 2,151 random star polygons the holds
       would give 0.67 pixel per lane per cycle.
     - serious
     - The clipper hands over the columns that ``T`` can touch, from
       compares alone, and only those take the crossing windows
       (specification, 7.4 and 8.5). Other columns keep section 8.3.
     - The triangle as tile 13 of ``+test=crossing``, whose 64 columns
       take the crossing windows in column 32 alone (model); the workload
       figure of ``+test=workload``
   * - X6
     - The Horner step of section 8.6 subtracted ``w e`` for both
       numerators, while ``N_L`` adds ``n_L``. Triangle (85, 125),
       (231, -215), (193, 140), column 11, gives ``Ec = +12,815,929``
       exactly and ``-46,370,361`` by the step as written.
     - minor
     - The step adds ``w e`` for ``N_L`` and subtracts it for ``N_R``
       (specification, 8.6).
     - The triangle as tile 14 of ``+test=crossing``; the aimed pixels of
       model check ``lane_crossing`` in both windows, of which 5,441 of
       100,002 differ with the sign of ``n_L`` turned (plant
       ``crossing_left_sign``)
   * - X7
     - The compare's cycle count did not say whether it ends at the
       decision, so the hold per flagged pixel was either 385 or about 210
       cycles. Decisions came by cycle 111 of the compare on every raw
       pair, 98 on average on V bottoms and 120 on stars, and only ties ran
       the full 274.
     - note
     - The compare ends at its decision (specification, 8.6).
     - Resolver cycle counts of the unit test of the RTL (decided and tie),
       run record X2; the workload figure
   * - X8
     - A slice whose sides cross by 512 units or more is not marked, and
       its result was not stated. A raw pair with ``delta = 65,536`` gives 0
       where section 8.3 gives 4. Only a polygon whose exact sides cross
       gives such a slice.
     - note
     - Stated as outside the interface (specification, 7.4). For
       ``delta`` from 258 to 511 the method stayed exact in 14,967 raw
       slices.
     - Not covered: the interface excludes such input, and no test
       drives it
