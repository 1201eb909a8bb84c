.. ======================================================================
.. r3_study.rst    Cost of exact lane areas at the lane rate
.. ======================================================================

=============================================
R3 study: cost of exact lane areas
=============================================

Review case R3 asks that every lane result equal ``floor(4096 a)`` for the
exact area ``a`` of the fixed-point slice within the pixel. The present lanes
take crossing heights from the rounded inverse slope (section 8.2 of the
specification) and miss it by one unit in 92,121 of 4,137,688 random pixels
and in 10 pixels of the sustained workload, with no dose change there (run
record R3 before). This record gives what an exact lane needs, what it would
cost in the frozen outline and rate, and the figures behind that. No RTL was
changed.

1 What an exact lane must compute
=================================

For a side ``x(y) = XA + S (y - ys)`` over a slice of height ``h`` and a
column boundary ``X`` inside ``(lo, hi)``, let ``e = hi - X``, ``e = k S + d``
with ``0 <= d < |S|``, lengths in units of ``2^-20`` sixteenth and areas in
``2^-20`` square sixteenth (a pixel is ``2^28`` of them). The area of the
slice right of ``X`` and left of the side is

.. code-block:: text

   (k^2 |S| + 2 k d) / 2  +  d^2 / (2 |S|)

A pixel's result is ``floor((A_R - A_L) / 2^16)``, where each side's
``A`` is the difference of this quantity at the pixel's two boundaries, or a
dyadic value where a boundary lies outside ``(lo, hi)``. Only
``d^2 / (2 |S|)`` is not dyadic. Its denominator is the side's own 49-bit
slope, so an exact result needs, for each side crossing a boundary:

* the quotient and remainder of ``d^2`` by ``2 |S|``, a division by an
  arbitrary 49-bit integer whose quotient has up to 47 bits, 31 of them above
  the area unit, and
* where both sides carry a remainder and the integer parts of the difference
  land on a multiple of the area unit, the sign of
  ``r_R S_L - r_L S_R``, two products of 49 by 49 bits.

The estimate from the inverse slope cannot stand in for the division.
``G`` is rounded from ``DY / |DX|`` and not from ``S``, so its relative
error against ``F^2 / S`` is up to ``1 / (2 G) + 1 / (2 S)``, which moves a
crossing height by up to 16 units of ``2^-20`` sixteenth near 45 degrees (none
at exactly 45 degrees, where ``S = G = F``) and by up to ``2^13`` units near
slopes of ``2^10`` and ``2^-10``. One multiply-back and compare only
corrects an estimate that is off by one.

2 Figures
=========

The counts below come from the reference model on the sustained workload
(``gen_cases.workload_case``, 48 tiles). A crossing is counted when a side
crosses a column boundary strictly inside the slice and the crossing height
is not a multiple of ``2^-20`` sixteenth.

==============================================================  =============
Quantity                                                        Workload
==============================================================  =============
Kept edges, of which general (neither vertical nor 45-degree)   3,014 / 1,144
Slices                                                          5,822
Slices with such a crossing                                     294
Crossings                                                       394
Pixel results touched by a crossing                             715 of 28,849
Cycles of the 48 tiles (run T6) against 0.8 (30,720)            26,266
Cycles left before the figure drops below 0.8                   4,454
==============================================================  =============

The multiplier sizes below come from Yosys and ABC with the flow's area
script at 941 ps on the RVT SS libraries, each product between two
registers and unpipelined. The slice's own 25 by 25 product, in three stages,
takes far fewer cells, so these are upper figures for one cycle.

==================  ========
Product             Cells
==================  ========
25 by 25            5,539
48 by 48            17,727
66 by 49            28,241
==================  ========

3 Ways to exactness
===================

Three arrangements were worked through against the frozen outline
(259.200 x 162.000 um, 52% utilization at 141,000 cells) and the rate.

Pipelined in every lane
   Each lane divides by the slope at each crossing and compares the two
   sides' remainders every cycle. The comparison alone is two 49 by 49 bit
   products a lane, and the division at the lane rate needs a reciprocal of
   ``S`` with about 50 bits that the queue cannot carry beside ``G`` (21 bits
   are free in an edge entry). At the sizes above this adds tens of thousands
   of cells a lane to a slice that fills 52% of a frozen outline.

Serial division per crossing
   The clipper's restoring divider, or two radix-4 dividers, forms each
   crossing's quotient while the slice waits, as it does now for cut ends.
   At about 16 radix-4 digits a crossing (24 where ``|S|`` reaches
   ``2^48``), two dividers cost about 4,700
   cycles over the workload, above the 4,454 that the figure of 0.8 leaves,
   and every such cycle is a cycle a tile and not latency.

Precise inverse slope and a rare exact resolution
   The edge builder forms ``G`` with 8 more fraction bits, the lanes keep
   more bits below the area unit, and a serial exact unit settles, while the
   rasterizer waits, only those pixels whose estimate lies within its error
   bound of a unit boundary. The bound was estimated at about ``2^-8`` unit
   a pixel: ``2^-(2+k)`` a crossed column from the rounding of ``G`` with
   ``k`` more bits, and ``2^-9`` from ``G`` being rounded from
   ``DY / |DX|`` and not from ``S``. The 8 bits add 4 digit cycles to each of
   the 1,144 general edges in the edge units, about 1,850 cycles on the
   workload where the comb tiles are bound by the front end. About 6 of the
   715 crossing pixels would fall within the bound, at about 300 cycles each
   for a serial evaluation, plus every exact tie. That is about 3,650 of the
   4,454 cycles, before the exact ties, and it carries each side's anchor and
   slope through the lane pipeline for the serial unit.

The first does not fit the frozen outline. The second and third add cycles a
tile, where the rasterizer must add only latency, and the third would use
most of the rate margin on estimates that are not yet measured.

4 A smaller exact form
======================

Working the areas from the side's far end gives a form with one division a
side for each kind of column, and with no squares wider than 25 bits. With
numerators over the denominator ``2 |S|``, the area left of the side within
column ``[X0, X1]``, in ``2^-20`` square sixteenth, is

==============================  =============================================
Column                          Area
==============================  =============================================
Crossed (``lo <= X0``,          ``16 F (2 hi - X0 - X1) / (2 |S|)``
``X1 <= hi``)
``lo`` inside                   ``16 F h - (X1 - lo)^2 / (2 |S|)``
``hi`` inside                   ``(hi - X0)^2 / (2 |S|)``
Both inside, empty, full        dyadic, as now
==============================  =============================================

``X1 - lo`` and ``hi - X0`` are then below ``16 F``, and every column's
quotient is below ``2^28``. The crossed column's dividend reaches about 77
bits and needs ``hi`` in full (``hi - X1`` up to ``2^52``), not the 31-bit
``p`` and ``q`` that the clipper hands over now. Across the crossed columns
the numerator falls by ``2^49`` a column, so with an exact quotient and
remainder at the first crossed column and the step's own quotient and
remainder, the rasterizer can walk them with additions and one compare
against ``2 |S|`` a column (two chained, or a double step, at two lanes). A
walk needs two crossed columns and so ``|S| >= 2 F``, where the step's
quotient ``floor(2^48 / |S|)`` is below ``2^28``. Each side's area is then an
integer ``I`` and a remainder in ``[0, 2 |S|)``. In the ``lo`` column a
non-zero remainder ``r`` of the subtracted term makes
``I = 16 F h - q - 1`` and the remainder ``2 |S| - r``. The pixel's result is
``max(0, floor((I_R - I_L) / 2^16))``, less one only where ``I_R - I_L`` is a
non-negative multiple of ``2^16`` and the left remainder's fraction is the
larger. Where both sides have equal ``|S|``, or one side has no remainder,
that is a plain compare. Otherwise it needs the products of section 1, but a
fresh review of this form found it in 179 of 200,000 random two-side pixels
on the sixteenth grid and 8 of 200,000 with wide slopes, so a serial compare
could serve it while the rasterizer waits, at a few cycles a tile.

What this form still needs is an exact quotient of up to 28 bits a side for
the first crossed column, the ``lo`` column and the ``hi`` column of each
slice, and the step once an edge. For a side that crosses one boundary, the
``lo`` column follows from the ``hi`` column's quotient and remainder, so
that case needs one division. Formed by multiplying with a reciprocal of
``S`` and correcting by one multiply-back, the reciprocal must hold about 30
bits, and it must be a reciprocal of the rounded ``S`` and not the inverse
slope ``G``, which is rounded from ``DY / |DX|``. The form uses neither ``G``
nor the crossing heights, so ``G``'s 48 bits and the 21 free bits of an edge
entry could carry it. The edge units could form it only after ``S``, at
about 16 more digit cycles a general edge, less the cycles of the ``G``
division it replaces, which the front end of the comb tiles cannot absorb in
full (up to about 6,400 cycles on the five comb tiles at two edge units).
Without that, the divisions fall back to a serial divider, in the 298
slices of the workload that divide by an ``|S|`` that is not a power of two
(section 5). The rate figures of this record assume ``LANES`` = 2.

The fresh review worked the form through by its own exact reference and its
own integer implementation, over about 6.8 million pixels (ties at a unit
boundary, zero remainders, slopes from ``2^-20`` to ``2^48``, sides crossing
every boundary of a lane group or the whole field, cut and outside sides, h of
1 and 16, both orientations), and found no difference once the ``lo`` column
remainder and the ``max(0, .)`` above were applied. It found one difference
of definition: where the two rounded sides cross inside a slice, section 8.3
of the specification counts nothing covered at each ``y`` where the right
side lies left of the left one, while this form, like the present lanes,
clamps the pixel's signed area once. The two differ by up to about 35 units
of ``2^-20`` square sixteenth and changed the result in 3 of 280,881 such
columns. Which definition the specification keeps is open.

This is the form the specification will carry if the rate margin is widened,
for example by a third edge unit, and it is where R3's fix should start.

5 Model of the form
===================

The form of section 4 is in the reference model (``exact_form_area``), in
the integers that a lane would use. Each side takes its column kind from
``lo`` and ``hi``, forms the numerator over ``2 |S|`` and divides it exactly,
with Python's ``divmod`` in place of the divider. Crossed columns are walked
from the first crossed column with the quotient and remainder of the
``2^49`` step, and a side crossing one boundary takes its ``lo`` column from
the ``hi`` column's quotient and remainder. The final rule compares the two
remainders by the cross-slope products. The form takes the clipper's sides
and uses neither the model's exact area nor a crossing height, and every
division asserts a quotient below ``2^28``.

The model check ``exact_form`` compares it with the model's exact area over
random slices from the generator of check ``lane_method``, with seeds of
its own, and with every lane result of the eight cases (workload, review,
random 1 to 3, config, lanes and errors). Only pixels whose rounded sides do
not cross inside the slice are judged. Where they cross (design review, E2)
the pixels are counted and compared apart, and a difference there does not
fail the check. The figures below were printed by
``python3 model/check_model.py``.

==========================================  ==================  ==============
Pixels                                      Random              Cases
==========================================  ==================  ==============
Compared, sides not crossing                917,286             70,801
Of these, differing from the exact area     0                   0
Sides crossing inside the slice (E2)        121,553             269
Of these, differing from the exact area     0                   0
Slices with crossing sides                  15,339 of 126,000   141 of 11,708
Needing the cross-slope products            190                 10
==========================================  ==================  ==============

.. code-block:: text

   PASS exact_form       only pixels whose rounded sides do not cross inside the slice are judged
         random: 1038839 pixels of 126000 slices, 0 of 917286 differ where the rounded sides do not cross ...
         cases: 71070 pixels of 11708 slices, 0 of 70801 differ where the rounded sides do not cross ...

The random pairs whose sides cross meet at a vertex at the top or bottom of
the slice and cross by a few units of ``2^-20`` sixteenth, so no E2
difference showed here or in the cases. The review found one in 3 of 280,881
such columns, and E2 stays open.

The check was seen to fail on two planted faults. ``lo_without_borrow``
takes the ``lo`` column's remainder without the borrow of section 4 and
moved 51 random pixels and 12 case pixels by one unit.
``plain_compare`` compares the two remainders without their slopes and moved
5 random pixels and 4 case pixels, all in the review case (three in the
dose-tie tile, TUSER 0x35, and one in the cut-side tile, 0x37).

The counts below come from ``python3 model/form_counts.py`` on the sustained
workload, which prints them for each tile as well. A division is counted
once for each side of a slice with a first crossed column, a ``lo`` column or
a ``hi`` column within the span, and a walk step once for each edge with two
crossed columns in some slice. The dense fill, line arrays, contact arrays
and Manhattan shapes need none.

================================================  ==============  ========  ======
Quantity                                          45-degree and   Large     Total
                                                  general         polygons
================================================  ==============  ========  ======
Slices                                            813             1,112     5,822
Slices needing a division                         400             57        457
Of these, by an ``|S|`` not a power of two        249             49        298
Divisions at the first crossed column             38              0         38
Divisions at the ``lo`` column                    36              1         37
Divisions at the ``hi`` column                    531             82        613
``lo`` columns from the ``hi`` column's division  495             81        576
Edges needing the walk step                       6               0         6
Pixels needing the cross-slope products           0               0         0
Slices with crossing sides (E2)                   29              0         29
Pixels of those slices, differing                 51, 0           0, 0      51, 0
================================================  ==============  ========  ======

The workload thus needs 688 divisions in 457 slices, and the busiest tile
(tile 34) needs 107 in 67 slices. Divisions by a power of two are shifts, and
the 298 slices left are close to the 294 slices of section 2. The workload
needs the cross-slope products in no pixel.

6 What was not done
===================

The cycle figures of the second and third arrangements are estimates from
the model's counts and the edge units' cycle table (specification section
14.5), not measured in RTL. The cell figures are of bare products, not of
whole lanes. No arrangement was written in RTL or synthesized as a unit.
The form of section 5 is modelled only, and no case has crossing sides that
change a result under it (E2).
