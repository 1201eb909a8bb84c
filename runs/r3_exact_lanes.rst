.. ======================================================================
.. r3_exact_lanes.rst    Exact lane areas in the RTL
.. ======================================================================

===================================
R3 fix: exact lane areas in the RTL
===================================

The lanes took crossing heights from the rounded inverse slope ``G`` and
missed the exact area of the fixed-point sides by one unit in 10 workload
pixels and in 33 bench pixels (run record R3 before). The RTL of commits
9f221f6, 6e87194 and 89ade4b makes every crossing height exact. This record gives the
method, what it cost and what it measured.

1 Method
========

The costed ways of the R3 study either did not fit the outline or divided at
every crossing. The method taken instead divides once a slice, and only for a
side that has a column boundary inside its span.

* The height at a column boundary is ``(X - lo) 2^20 / |S|``, carried as a
  quotient and a remainder below ``|S|``. Each side has a radix-4 divider in
  the clipper, which forms the walk start and, where the walk reaches a second
  boundary, the step ``2^44 / |S|``, while the slice waits in stage 4. A unit
  slope needs no division.
* The rasterizer walks the heights with one add and one compare against
  ``|S|`` per boundary. Each side's doubled area is a whole part, formed at
  full width as before, less ``w e / |S|``, which is below ``2^25``.
* The lane splits the difference of the whole parts at the unit ``2^37``. Only
  a result within ``2^25`` of a unit boundary, where a remainder could carry
  it across, goes to a serial resolver, which decides it exactly from the
  sign of a 127-bit sum in about 80 cycles while the rasterizer waits.
* ``G`` is no longer used, so the edge units stopped forming it, and the third
  queue SRAM, which held only ``G`` and ``VERT``, was removed. Synthesis had
  removed it on its own, which stopped the floorplan at the first attempt.

The experiment that chose the stall length held every slice with a divided
side in the clipper for a fixed number of cycles on the old RTL. The figure
was 0.8830 at 15 cycles with power-of-two slopes skipped, 0.8799 with only the
unit slope skipped, 0.8285 at 15 cycles with none skipped and 0.7982 at 28
cycles, so one radix-4 divider per side and the unit-slope shortcut were
taken.

2 Results
=========

The reference model's copy of the lanes' integers (check ``lane_method``)
matched the exact area in every one of 3,655,497 random pixels whose rounded
sides do not cross, and 12,253 of them went to the serial compare. The plant
``lane_unresolved``, which drops the compare, fails the check.

.. code-block:: text

   PASS lane_method      4137688 pixels of 501000 random slices compared (1995409 with a cut end,
        190222 with both sides crossing a column boundary, 12253 resolved exactly next to a unit
        boundary); where the rounded sides do not cross: 0 of 3655497 differ

Every case was generated again. No pixel of any case differs between the
lanes' integers and the exact model except pixel (14, 29) of review tile 56,
which holds a V bottom whose rounded sides cross (finding E2). The listed
misses of R3 before (29, 1 and 1 pixel beats) are gone, and tile 56 is the
one listed beat.

The table below compares the bench before and after, at ``LANES`` = 2.

==================================  ================  ================
Quantity                            Before (T6)       After (T7)
==================================  ================  ================
Bench runs passing                  8 of 11           11 of 11
Listed misses                       31 beats          1 beat (E2)
Workload cycles                     26,266            28,618
Pixels per lane per cycle           0.9357            0.8588
Synthesized cells                   140,977 (P6)      154,081 (P7)
Standard-cell area                  17,523.8 um2      18,824.9 um2
Starting utilization                51.99%            54.53%
SRAMs                               9                 8
==================================  ================  ================

The sign-off checks ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` passed on commit 1321e43 (run M5, into its own folder with
``--only``). Mutants caught 26 of 30 over all modules (bar 26) and 18 of 20
in control logic (bar 14), one fewer over all modules than run M4. The new
survivor lies in the height divider:

.. code-block:: text

   survivor 16 (all): rtl/frac_height_divider.sv:86: u_clip.g_divide[1].u_divider.digits[23]
     stuck at 1 in 'if (start) begin'

The digit register is written only while the divider runs, and thirteen
digits shift every bit of it out before the quotient is read, so a value
forced into it in the start cycle never reaches a port. This is an argument,
not a proof, and the mutant stays a survivor. The other five (7, 15, 25, 100
and 109) are the survivors of run M3, renumbered, with the arguments given
there.

3 Not done
==========

The method was written and checked against the model before a separate
review of it was run, so the review of section 4 of the design review came
after the RTL. Its findings changed the specification's text and added
review tiles 57 and 58, and no RTL. The placed and routed figures are in run
record P7.
