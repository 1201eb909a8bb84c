.. ======================================================================
.. m3_mutants.rst    Mutant run after the dose-tie case
.. ======================================================================

===================================
M3: mutants after the dose-tie case
===================================

Run F3 drew the same survivors as M2. The review case now has two tiles
whose right side puts a q-column pixel at 129/4096, one area unit above a
tie that rounds to dose 0 (section 8.4). The area product of that side has
non-zero partial sums down to bit 7, so mutant 3 moves the pixel to the tie
and the dose to 0. The second tile shifts the shape one column, so the same
pixel falls in the other lane.

``signoff run --only bench,coverage,mutants -j 3`` on the tree of d0e0581
caught 27 of 30 mutants over all modules (bar 26) and 18 of 20 in control
logic (bar 14). Bench and coverage passed, and the eleven runs took 1.7 s
together.

=====  ====================================  =========================================================
No.    Mutant                                Result
=====  ====================================  =========================================================
3      area product ``stage2_reduced[7]``    caught by the review run, tile 0x28 beat 5: doses 1 0 0 0
                                             expected, 0 0 0 0 read
=====  ====================================  =========================================================

Each remaining survivor was applied by hand to a copy of the RTL and run
through all eleven bench runs, which passed every time. The reasons below
come from reading the RTL and, where stated, from a probe in simulation.
None is a proof, and the sign-off tool left all five undecided.

* 6, the reset value of the applied lane enables: the wrong value lasts from
  reset to the first edge after it, while the rasterizer is empty and loads
  the right enables, and the status snapshot answers nothing for 31 core
  cycles after a core reset.
* 14, the sweep clock gate's test enable stuck at 0: function mode holds
  ``test_mode`` and ``scan_en`` at 0. Five runs with ``test_mode`` at 1 gave
  identical pixel beats and ring bytes with and without the mutant. The gates'
  opening during shift is tested on the scan netlist by the scan shift
  simulation, not by the bench.
* 23, the record FIFO compare of slot 3: the mutant writes the last slot on
  every push with a pop, and that slot is read only after the count reaches
  4, which always writes it first.
* 98 (control), the clipper's entry load: the extra loads happen only while
  the entry goes invalid, and the entry is reloaded whenever it becomes valid.
* 109 (control), the key-merge compare of entry 9: the result differs only
  if an insertion meets ``lower[9]`` at 1 with ``lower[8]`` at 0. A probe in
  the review run saw 164 insertions with 10 to 15 heads listed, and
  ``lower`` was a prefix at every one.
