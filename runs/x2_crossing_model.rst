.. ======================================================================
.. x2_crossing_model.rst    Crossing correction in the reference model
.. ======================================================================

===============================================
X2: crossing correction in the reference model
===============================================

Where the rounded sides of a slice cross inside it (design review findings
E2 and X3), the present lanes count the pixel's part of the inverted
triangle ``T`` as negative area. Their result can then lie one unit below the
area of section 8.3 of the specification. Sections 7.4, 8.5 and 8.6 of the
specification add a crossing record, formed by the clipper, and a serial
crossing resolver. This run puts both into the reference model bit by bit
and compares them with the exact area. No RTL was run.

1 Model
=======

The clipper's record and the resolver sit beside the lanes' own integers in
the reference model. They feed no expected result, and ``covered_area`` is
unchanged. The functions added are listed below.

=======================  ==================================================================
Function                 Work
=======================  ==================================================================
``crossing_record``      Crossing flag, ``r0`` saturated to 55-bit signed, ``delta``,
                         the signs of ``rho`` and ``lambda``, ``sigma`` and the columns
                         that ``T`` can touch (section 7.4)
``crossing_window``      Crossing upper and lower windows of section 8.5
``restoring_division``   One quotient bit a step
``cross_apex``           ``(xq, xr)`` from ``|rho| delta / sigma`` over 57 bits, floored
                         for negative ``rho``
``cross_tests``          Apex test and both span tests of a boundary, by integer compares
``square_term``          Multiplicand and multiplier of a side's squares, one product
                         when both boundaries lie in the span
``horner``               ``N_L`` or ``N_R`` over 53 multiplier bits, ``w e`` ending in the
                         same step
``apex_term``            ``N_s``
``online_sign``          Three restoring dividers and ``T_K`` into the 5-bit register,
                         ``2^125`` down to ``2^-148``
``cross_resolve``        The four phases for one flagged lane result
``lane_method_pixel``    A pixel's lane result from slot definitions, with the resolver
=======================  ==================================================================

``lane_method_area`` takes the slice's crossing record as an optional
argument and, when it is given, applies the windows of section 8.5 in the
columns of the record's range and the serial compare of section 8.3 in the
others. ``lane_method_slice`` and ``lane_method_buffer`` take ``resolver``;
the testbench's accepted beats are written with it on, and every list is
empty. Every register width that sections 7.4, 8.5 and 8.6 give is
asserted, as are the span bound ``|X - r0| < 2^52``, ``|N| < 2^125`` after
the Horner pass, ``t* < h`` and a product of the divisors below ``2^145``.

2 Results
=========

The check ``lane_crossing`` compares the lanes with the correction against
``covered_area`` over the seven directed pixels of the design review, 100,002
aimed pixels and 1,000,002 random crossing pixels from the crossing generator
(``model/gen_crossing.py``, run record X1), three workers with their own
seeds. The aimed pixels lie within ``2^-5`` unit above a whole number, where
the lanes without the correction miss. The random ones are every column of
random slices from the generator of ``lane_method`` whose rounded sides
cross. The check also counts the 482,191 crossing pixels of
``lane_method``'s own slices. It passes only if no pixel differs and no
crossing slice is left unmarked by ``delta``. The figures below are from the
working tree with the column range and the ``delta`` limit of 384 (after
findings X5 and X8), on which the RTL was committed.

.. code-block:: text

   $ python3 model/check_model.py
   PASS lane_crossing    directed: 0 of 7 differ (largest 0/4096); 6 upper and 1 lower window, 0 with Ec = 0,
        ... delta at most 200; present lanes 7 differ (largest 1/4096, 0 doses)
        aimed: 0 of 100002 differ (largest 0/4096); 49661 upper and 2440 lower window, 8894 with Ec = 0,
        0 outside the range of T, ... delta at most 250; present lanes 52069 differ (largest 1/4096, 0 doses)
        random: 0 of 1000002 differ (largest 0/4096); 10821 upper and 160 lower window, 0 with Ec = 0,
        715187 outside the range of T, 138218 in slices whose T misses the field, 0 not marked by delta,
        delta at most 251; present lanes 0 differ (largest 0/4096, 0 doses)
        random pixels of lane_method whose rounded sides cross: 0 of 482191 differ
   12 passed, 0 open, 0 failed

The table below sets the lanes without the correction against the lanes with
it on the same pixels.

==============================  ==========  ==================  ==================
Pixels                          Count       Without the         With the
                                            correction differ   correction differ
==============================  ==========  ==================  ==================
Directed (E2 and X3)            7           7                   0
Aimed                           100,002     52,069              0
Random crossing                 1,000,002   0                   0
Crossing, ``lane_method``       482,191     0                   0
==============================  ==========  ==================  ==================

Every miss without the correction is by one unit, and none changes a dose
on its own. The random crossing pixels never meet such a miss, so the aimed
pixels carry the check. The column range leaves 715,187 of the random
crossing pixels and 138,218 more in slices whose ``T`` misses the field to
section 8.3. Before the range, 112,526 random pixels fell in the crossing
upper window and after it 10,821 (finding X5). The largest ``delta`` seen
is 251 units of ``2^-20`` sixteenth, within the 257 of section 7.4.

The other eleven checks give the same figures as before the change. The lane
comparison of ``workload_exact`` now uses the correction and still finds no
pixel that differs.

3 Plants
========

The plant ``crossing_no_apex`` returns zero for ``N_s``. With the row
``lane_crossing_sides`` taken out of the pending list, it fails
``lane_crossing`` and no other check. The plant ``crossing_left_sign``
subtracts ``w e`` in the Horner pass of ``N_L`` (finding X6). With the row
still listed it left 5,441 of 100,002 aimed pixels and 11 of 1,000,002
random pixels one unit off, shown as open, and 4 of the 482,191 crossing
pixels of ``lane_method``.

.. code-block:: text

   $ python3 model/check_model.py --plant crossing_no_apex
   FAIL lane_crossing    directed: 7 of 7 differ (largest 1/4096); ...
        aimed: 52070 of 100002 differ (largest 1/4096); ...
        random: 0 of 1000002 differ (largest 0/4096); ...
        miss: e2 rows 224..239 column 29: exact 1 lanes 0, left XA 496718583 S 18832 ys 0,
        right XA 496862546 S 18229 ys 0
   11 passed, 0 open, 1 failed

While the row is still listed, a failing ``lane_crossing`` counts as open and
the script exits 0, and a passing one fails with ``passes, so row
lane_crossing_sides must leave signoff/pending``. The script therefore passes
only once the row is removed.

4 Sustained workload
====================

The reference model counts 29 crossing slices among the 5,822 slices of the
sustained workload, with 51 lane results. Without the column range, four of
them fell in the crossing upper window (one in tile 31, two in tile 32 and
one in tile 34), and at about 390 cycles each the estimate was 0.8144 pixels
per lane per cycle. With the range two remain, and the bench measured 0.8404
(run T8, run record X3). None of the 12 lane results flagged for the serial
compare of section 8.3 lies in a crossing slice.

5 Run times
===========

Each run below used three worker processes on the shared machine, with other
runs present (load average about 9). The runs with the row removed used a
clean copy of commit b6827db with the changed model files and the crossing
generator added, and the pending list without the row. The run with the row
listed was made in the working tree, with other files then being edited, and
gave the same ``lane_crossing`` figures.

=============================================  ==========  =================
Run                                            Whole (s)   ``lane_crossing``
                                                           (s)
=============================================  ==========  =================
Before the change, row listed                  145         0 (open)
Row listed, working tree                       234         104
Row removed                                    216         90
Row removed, plant ``crossing_no_apex``        178         76
=============================================  ==========  =================

The full counts run in CI. The model checks take about two minutes longer
than before, which stays inside the time that the flow part sets for CI.

6 Not done
==========

The pixel sets of the aimed and random groups depend on the number of
workers, which is fixed at three. The bound ``c < 2^33 - 2^25`` held only
for ``delta`` up to 510 while the first record marked slices up to 511, so
the limit became 384 (section 7.4). No pixel of this run comes near either.
The run times of section 5 were taken before the column range, on the
first version of the check.
