.. ======================================================================
.. x3_crossing_rtl.rst    Crossing correction in the RTL
.. ======================================================================

==================================
X3: crossing correction in the RTL
==================================

The crossing correction of findings E2 and X3 (specification, sections 7.4,
8.5 and 8.6) went into the RTL after its review (design review, section 5)
and its bit-level model (run record X2). This record gives what the RTL
change cost and what the functional checks of sign-off measured on it. The
implementation flow was not run on it in this record.

1 Change
========

The clipper (``frac_clip``) compares the two sides at both ends of a slice,
keeps one crossing record for its last two stages and hands the rasterizer
the flag, ``r0``, ``delta``, the two slope signs and the columns that the
inverted triangle can touch. A second crossing slice waits in stage 4 until
the first has left, and a crossing slice stays in the last stage until its
groups have left the rasterizer's pipeline, since the resolver reads the
record there. Each lane (``frac_lane``) flags the crossing upper window and
hands over ``k[32:0]``. The rasterizer (``frac_raster``) sends a flagged
pixel of a column in the range to the new unit ``frac_cross_resolve``
(``u_raster.u_cross``), and every other flagged pixel to the serial compare
of section 8.3 as before. The unit has a clock gate of its own.

The first version ran the compare to ``2^-148`` every time, had a Horner
datapath for each numerator, carried ``sigma`` from the clipper and flagged
every column of a crossing slice. After the review (findings X5 and X7) the
range and the early end of the compare went in, the two Horner passes came
to share one carry-save level and one 126-bit adder, the clipper's two
records became one, and the unit forms ``sigma`` itself.

2 Size and cycles
=================

The table gives the synthesized netlist of the flow (``make synth``, the
same command each time) before the change, for the first version and for
the committed RTL.

======================================  ==============  ========  ========  ==============
Netlist                                 Cell area um2   Cells     Flops     ``u_cross`` um2
======================================  ==============  ========  ========  ==============
Before the correction (release 1.2)     21,847.0        150,843   22,213    --
First version                           23,369.0        165,241   22,929    1,149.9
Committed                               22,932.4        160,085   22,832    945.5
======================================  ==============  ========  ========  ==============

The cell areas above include the eight SRAMs. The floorplan of the committed
netlist (``make floorplan``, build folder of its own) gave 19,905.3 um2 of
standard cells and a starting utilization of 57.22%, against 18,824.9 um2
and 54.53% for run P7. Units whose RTL did not change moved by up to about
40 um2 between syntheses, so small differences are noise.

A resolver job takes 177 cycles before the compare. On the unit testbench
of 4 x 50,000 vectors a decided job took 273 to 379 cycles, 291 on average,
and a tie 452 (398 for every job in the first version). The unit testbench
drove the unit from an exact reference written with ``fractions.Fraction``
from the specification, outside the repository, and found no mismatch; it
failed on corrupted expectations and on copies of the unit with the tie rule,
a ``T_K`` digit or a span test broken. A second unit testbench checked the
clipper's flag and range against the model's ``crossing_record`` on 50,000
slices, among them about 8,400 with ``delta`` of 384 or more and 8,400
whose range misses the field, and with the pipeline forced to stall.

Unit-level timing (OpenSTA at SS with ideal clocks) gave ``u_cross`` +98 ps
and the clipper alone +128 ps. Neither figure is the block's: the block's
timing is to come from the implementation flow.

3 Functional sign-off checks
============================

``signoff run signoff/frac_slice.toml --only design,bench,coverage,mutants``
ran on the working tree that was committed as 0f2f6cf (run T8 is its
workload run). CI repeated the same four checks through ``.ci/run`` on a
fresh clone of commit c5df76c, which changes only the flow after 0f2f6cf,
and gave the same verdicts, figures and survivors.

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  coverage     4 of 4 items passed, 42 s
   PASS  bench        16 of 16 items passed, 70 s
   FIGURE pixels_per_lane_cycle 0.8404
   FIGURE cycles 29242

Mutants caught 26 of 30 over all modules (bar 26) and 18 of 20 in control
logic (bar 14), the counts of run M6 (run M7). Five survivors are those of
run M6 under new numbers (7, 16, 17, 26 and 103), with the arguments of run
records M3 and R3 exact lanes. The new one is the resolver's clock gate:

.. code-block:: text

   survivor 96 (control): rtl/frac_cross_resolve.sv:83: 'phase != IDLE' stuck at 1,
     in the logic of u_raster.u_cross.u_icg.enable

With the gate always open the unit's registers are clocked while it is
idle. In the idle phase the only register that takes a value is the first
multiplier bit, which takes ``delta[8]`` in every idle cycle and also in the
cycle of ``start``, when the gate opens anyway, so the first working cycle
sees the same state with and without the mutant. This is an argument, not a
proof, and the mutant stays a survivor; it changes power alone.

Every one of the twelve runs passed with no listed beat. Review tiles 56 and
58 give 129 units where the lanes gave 128, and the twelve directed tiles of
``+test=crossing`` each give the exact area in the pixel that the lanes
without the correction gave one unit low. A build of the bench with every
mismatch logged, run on the RTL before the correction, failed on those
fourteen beats and on no other.

4 Not run
=========

The implementation flow, gate-level simulation and equivalence were not run
on this RTL in this record; the whole ``make signoff`` from an empty build
folder is the closing run of the change.
