.. ======================================================================
.. r3_before.rst    Present lanes against exact-area cases
.. ======================================================================

============================================
R3 before: present lanes against exact areas
============================================

The reference model now gives each pixel the exact area of the fixed-point
sides, truncated once (specification, section 8.3), computed without the
lane method, and every case was written again from it. The review case has
six new tiles (TUSER 0x32 to 0x37) of pixels that a side crosses inside the
slice. The testbench then ran on the RTL of commit 388adbe, unchanged, at
LANES = 2.

.. code-block:: text

   python3 model/gen_cases.py
   signoff run signoff/frac_slice.toml --only bench -j 3 --out /var/cache/frac_wt_model/bench_before

1 Result
========

Three of the eleven runs failed, each at its first differing pixel beat, and
the other eight passed. The workload run passed and measured 0.9357 pixels
per lane per cycle, as in run T6.

.. code-block:: text

   FAIL  bench        12 of 15 items passed, 26 s
     fail run/test=review: BENCH FAIL pixel beat 0 (row 0, columns 0 to 3): expected tuser 0000a
       tlast 0 doses 2 4 0 0, got tuser 0000a tlast 0 doses 1 4 0 0 (at 594.873 ns)
     fail run/test=backpressure: BENCH FAIL pixel beat 114 (row 7, columns 8 to 11): expected
       tuser 00153 tlast 0 doses 16 15 7 0, got tuser 00153 tlast 0 doses 15 15 7 0 (at 3466.089 ns)
     fail run/test=lanes: BENCH FAIL pixel beat 163 (row 10, columns 12 to 15): expected tuser
       0001d tlast 0 doses 0 6 4 1, got tuser 0001d tlast 0 doses 0 5 4 1 (at 5114.589 ns)
   figures: bench_pixels_per_lane_cycle=0.9357 bench_cycles=26266 bench_cycles_per_tile=547.2

The testbench stops at its first mismatch. To count every differing pixel, a
copy of it that prints each differing beat and goes on was built outside the
project and run on the same RTL. It found the doses below, each one dose off.
They are exactly the pixels where the model's lane method changes the dose,
so the RTL still computes what sections 7.2 and 8.2 specify. The area columns
come from the model's lane method, since the ports carry doses only.

======================  ==========  ==================  ================  ============
Run                     Case        Areas that differ   Largest (1/4096)  Doses differ
======================  ==========  ==================  ================  ============
``review``              review      153                 1                 31
``backpressure``        random3     6                   1                 1
``lanes``               lanes       10                  1                 1
``workload``            workload    10                  1                 0
``random``, seeds 1, 2  random1, 2  7, 4                1                 0
======================  ==========  ==================  ================  ============

2 Diagnosis
===========

In the review case, 28 of the 31 doses are in the new tiles. The triangle
(4, 0), (28, 0), (28, 8) gives 383 against 384 in all four places of tile
0x32 and once more in tile 0x33, where its second column, computed in lane 1,
gives 1407 against 1408 and a triangle of slope 3 gives 383 against 384 in
lane 1. Sides of slope 3, 1/3 and 5/3 give four (tile 0x34), dose ties and
their neighbours ten (0x35), pairs of general sides crossing one column three
(0x36) and sides cut by the field's left edge four (0x37). In two of the
slope pixels the lanes give the true polygon's whole area (384 and 1920)
where the fixed-point sides hold a little less, and the specification's area
is that of the fixed-point sides. Of the older tiles, the triangle of tile
0x0A fails, and so do the q-column pixels of tiles 0x28 and 0x29, whose exact
area is 128 (a tie, dose 0) where the lanes give 129 (dose 1).

The lane method is one unit above the exact area more often than below it
(80,832 against 11,289 of 4,137,688 random pixels in the model check
``lane_method``), and never off by more than one unit.

The figure that review finding R3 gave for the workload, 5/4096 with two
dose changes, is the difference from the true polygons' area truncated once,
and the exact model gives the same figure. It comes from truncating each
slice's share of a pixel separately (199 pixels) and from the fixed-point
edges (48 pixels). Both dose changes are ellipse pixels holding exactly
384/4096 of the true polygon, whose fixed-point edges hold a little less.
The lane method alone changes 10 workload pixels by one unit and no dose.

3 Listed misses
===============

The RTL stays as it is, and the failing pixel beats became listed misses
(specification, section 16.3). ``model/gen_cases.py`` now writes a list for
every case of the pixel beats whose doses the lane method changes, each with
the beat as the lanes give it. The testbench passes such a beat only at its
listed index and only if it equals the listed beat, and it fails a listed
beat that arrives exact or, in a run of a whole case, never arrives. Every
other pixel beat is still held to the exact model. The 33 doses lie in 31
beats, since two beats of the review case hold two doses each.

.. code-block:: text

   python3 model/gen_cases.py
   signoff run signoff/frac_slice.toml --only lock,design,bench,mutants,coverage -j 3 --out /var/cache/frac_wt_model/fn_listed

All eleven runs then passed. Each printed its count before ``BENCH PASS``,
and the table below gives the counts of the three runs with misses. The
other eight printed 0.

======================  ==========  ============  =====
Run                     Case        Listed beats  Doses
======================  ==========  ============  =====
``review``              review      29            31
``backpressure``        random3     1             1
``lanes``               lanes       1             1
======================  ==========  ============  =====

.. code-block:: text

   PASS  bench        15 of 15 items passed, 95 s
   PASS  coverage     4 of 4 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 683 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The survivors are those of run M3 (6, 14, 23, 98 and 109). Mutant 3 is
still caught by the review run, now at the end of the run, because it gives
tile 0x28 its exact dose where a miss is listed.

.. code-block:: text

   BENCH FAIL listed miss at pixel beat 7941 of case review arrived 1 times, 0 of them as listed

Each new failure path was seen once on a copy of the cases: a listed beat
with one dose changed, an extra entry at a beat that arrives exact, an entry
past the end of the case, and a missing list. ``gen_cases.py --check``
failed on a changed and on a missing list.

4 Not run
=========

The gate-level runs were not run, since they need the synthesized and final
netlists.
