.. ======================================================================
.. x1_crossing_window.rst    Present lanes on aimed crossing pixels
.. ======================================================================

============================================
X1: present lanes on aimed crossing pixels
============================================

Where the two rounded sides of a slice cross inside it, section 8.3 of the
specification counts nothing at each ``y`` where the right side lies left of
the left one, while the lanes clamp the pixel's signed area once. The exact
``4096 a`` is then the signed area plus ``C``, the part of the inverted
triangle T that lies in the pixel's column, and the lanes give one unit less
than ``floor(4096 a)`` when ``4096 a`` lies less than ``C`` above a whole
number. Random crossing pixels do not show this. This record measures the
present lanes on pixels aimed at that window. No RTL was changed.

The figures were made on the working tree over commit b6827db (model files as
in 490d895, with the uncommitted crossing resolver in the model but not
used). Every lane result below is ``lane_method_area`` without a crossing
record, which is the present RTL.

.. code-block:: text

   python3 model/gen_crossing.py --e2
   python3 model/gen_crossing.py --seed 1 --count 100000 --aimed --compare
   python3 model/gen_crossing.py --seed 1 --count 1000000 --random --compare
   python3 model/gen_crossing.py --cases model/crossing_cases.py --seed 1

1 Aimed pixels
==============

When the covered wedge of a crossing slice lies inside one column, with ``dS``
the difference of the rounded slopes and ``d`` the inversion at the slice end
(both in units of ``2^-20`` sixteenth) and ``g = dS h - d``:

.. code-block:: text

   4096 a = g^2 / (dS 2^17),    C = d^2 / (dS 2^17)

so the lanes miss exactly when ``g^2 mod (dS 2^17) < d^2``. The generator
lists every such ``(dS, d)`` with ``d`` up to 256 for each height, and 17
exact ties where ``dS`` divides ``d^2``. It then finds two edges whose rounded
slopes and rounded x at the vertex give that pair: V bottoms (both edges end
at the vertex), notches where an edge passes the vertex of the other side
within ``k / DY`` sixteenth, at the slice bottom and at its top, vertices on
a column boundary and on both field edges, and vertical sides. Pixels in the
window whose lanes are right are drawn as well, and pixels whose crossing lies
near the far end of the slice, where T is largest.

Heights 1, 2 and 4 give no miss with the wedge inside one column, since
``g^2 mod (dS 2^17)`` is then never below ``d^2``. They are in the aimed set
as window pixels only. A miss needs ``4096 a >= 1``, which keeps the crossing
within about 0.47 sixteenth of the inverted end, so ``C`` of a missed pixel
stays below about ``2^-10`` unit although ``C`` itself reaches ``2^-5``.

The table below gives the present lanes against the exact area.

=================================  =========  =========  ========  =============  ==================
Pixels                             Compared   In window  Differ    Largest C      Largest C, differ
=================================  =========  =========  ========  =============  ==================
Aimed, all                         100,000    100,000    52,305    2.933e-2       8.312e-4
Aimed at a miss                    51,978     51,978     43,942    8.312e-4       8.312e-4
Aimed at an exact tie              9,734      9,734      8,363     2.747e-4       2.747e-4
Aimed, window, lanes right         28,776     28,776     0         3.034e-4       --
Aimed, crossing near the far end   9,512      9,512      0         2.933e-2       --
Inverted at the slice top          11,186     11,186     5,895     1.305e-2       1.717e-4
Side cut by the field              10,122     10,122     6,467     2.933e-2       8.311e-4
T across a column boundary         29,718     29,718     9,408     2.933e-2       8.311e-4
Vertical side                      8,521      8,521      4,865     1.466e-2       1.958e-4
Random crossing pixels             1,000,000  53,536     0         5.418e-4       --
E2 pairs of the model check        7          7          7         5.011e-4       5.011e-4
=================================  =========  =========  ========  =============  ==================

Every difference is the lanes one unit below ``floor(4096 a)``. Some lines of
the aimed run:

.. code-block:: text

   group                          pixels    window   ties   differ   largest C largest C, differ  lane - exact
   all                            100000    100000   8975    52305   2.933e-02         8.312e-04  -1: 52305
   crossing in first sub-row       18186     18186   1423     5895   2.933e-02         1.717e-04  -1: 5895
   crossing in last sub-row        81614     81614   7552    46410   1.283e-02         8.312e-04  -1: 46410
   height  3                        5965      5965    397     2938   4.768e-03         3.237e-05  -1: 2938
   height 16                        5780      5780      0     2716   2.933e-02         8.312e-04  -1: 2716

The aimed run took 29 s and the random run 78 s, both with four processes and
the comparison included. Generation alone took 27.5 s for 100,000 aimed and
27.8 s for 1,000,000 random crossing pixels. The random pixels are every
column of ``random_slice`` slices whose rounded sides cross, as in the check
``lane_crossing``.

2 Directed tiles
================

``model/crossing_cases.py`` holds twelve tiles made by the same generator,
each a simple polygon whose crossing pixel the present lanes give one unit
low, and a lattice filler in that pixel that turns the difference into a dose
step. Only that pixel differs between the model and the present lanes in each
tile.

==================  =====  ========  ========  ===========  ===========  ===========  ==========  ==========
Tile                TUSER  Pixel     Slice     4096 a       Pixel exact  Pixel lanes  Dose exact  Dose lanes
==================  =====  ========  ========  ===========  ===========  ===========  ==========  ==========
v_bottom            0      (15, 57)  240..246  1.000008738  129          128          1           0
notch_bottom        1      (14, 37)  224..239  8.000007105  384          383          2           1
notch_top           2      (15, 8)   244..256  1.000043830  129          128          1           0
column_boundary     3      (15, 29)  240..246  1.000025410  129          128          1           0
sub_row_boundary    4      (14, 58)  224..230  1.000030495  129          128          1           0
last_sub_row        5      (14, 52)  224..240  1.000091439  129          128          1           0
field_left          6      (14, 0)   224..236  1.000092199  129          128          1           0
field_right         7      (12, 63)  192..208  1.000058516  129          128          1           0
vertical_side       8      (11, 48)  176..191  1.000006552  129          128          1           0
exact_tie           9      (15, 0)   240..245  8 exactly    384          383          2           1
notch_mirrored      10     (14, 2)   224..237  9.000015477  129          128          1           0
short_slice         11     (14, 26)  224..227  1.000007842  129          128          1           0
==================  =====  ========  ========  ===========  ===========  ===========  ==========  ==========

3 Not run
=========

The directed tiles were run through the model only (``frac_model.run`` with
``gen_cases.Builder``, all error counters zero). They were not run in the
testbench and no case files were written from them. Misses with the wedge
cut by a column boundary or the field edge at heights 1, 2 and 4 were not
searched for. The crossing resolver was not compared.
