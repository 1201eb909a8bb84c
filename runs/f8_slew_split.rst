.. ======================================================================
.. f8_slew_split.rst    Run F8: clock leaves split for slew, and the release
.. ======================================================================

=====================================================
Run F8: clock leaves split for slew, and release 1.0
=====================================================

F8 reruns the routed ECO of run F7 and every stage after it, on F7's build
folder. Synthesis, floorplan, placement, clock tree, global route and
detailed route were kept: their input stamps were unchanged, so their
databases are F7's (commits 399786d to 2603856). The ECO's inputs changed
(``flow/eco.tcl`` and the new ``flow/eco_slew.tcl``, commit a18c52f), and
then those of the swap stage (``flow/eco_swap.tcl``). Every OpenROAD stage
ran at 8 threads (``make gds views ROUTE_THREADS=8``), on 2026-12-21 from
20:53 UTC.

1 What F7 left open
===================

F7's sign-off failed on three things (run record F7, section 9):

- clock slew at TT, 74.3 ps at 9 register clock pins against 60 ps, all
  below two BUFx8 leaves whose slew came from their wires;
- the faults check, because two of the project's own checks failed on the
  clean design: ``check-reset-x`` (Icarus Verilog cannot elaborate the
  resolver's port expressions) and ``check-outline`` (starting utilization
  54.52% against 52% +- 0.71);
- the record, which still held run F4's figures.

The two own checks were mended before F8 (commit 70d0d6b): the reset check
simulates the RTL after the Yosys front end, and the outline check holds an
off-plan starting utilization to its pending row. ``signoff run --only
faults`` then passed 8 of 8 faults, among them the new
``unlisted_utilization`` (693 s).

2 Routed ECO with the slow-leaf split
=====================================

A timing session on F7's final layout at TT listed the slowest sink of each
of the 1,054 leaves. The leaf of the clipper's stage-4 clock gate that read
74.3 ps drove 12 sinks spread from x = 86.7 to 227.8 um; the other over-bar
leaf drove 24 sinks in the north-west of the core. The same session at SS
gave 86.7 and 75.0 ps for the two, and over the 25 slowest leaves the slew
at TT was 0.82 to 0.86 of that at SS. ``flow/eco_slew.tcl`` splits every
leaf over 62 ps at SS (specification, section 15.8).

The first ECO stopped after its repair on DPL-0033: the five moved leaves
were locked through legalization as cells of an unchanged layout and stayed
off the site grid. The ECO now locks only cells whose layout and place are
both unchanged. The second ECO:

.. code-block:: text

   ECO before   setup     2.98 ps  hold    -2.71 ps  tns       0.00 ps
   Leaf clknet_leaf_12_u_clip.g_stage_icg\[4\].u_icg.gated_clk: 65.9 ps at the slow corner;
        20 sinks stay, 4 move to clkslew_core_clk_0 at (226.0, 80.3)
   Leaf clknet_leaf_15_u_clip.g_stage_icg\[4\].u_icg.gated_clk: 87.1 ps at the slow corner;
        8 sinks stay, 4 move to clkslew_core_clk_1 at (210.1, 71.6)
   Leaf clknet_leaf_196_core_clk_regs: 75.1 ps; 18 sinks stay, 6 move to clkslew_core_clk_2
   Leaf clknet_leaf_256_core_clk_regs: 68.6 ps; 14 sinks stay, 10 move to clkslew_core_clk_3
   Leaf clknet_leaf_25_u_raster.g_lane\[1\].u_lane.lane_clk: 63.8 ps; 12 sinks stay,
        12 move to clkslew_core_clk_4
   Port registers of core_clk: 4 leaves split, mean slow 426.3 fast 265.1
   ECO setup    setup     2.98 ps  hold   -20.36 ps  tns       0.00 ps
   [INFO RSZ-0032] Inserted 397 hold buffers.
   ECO repaired setup     1.69 ps  hold     8.00 ps  tns       0.00 ps
   ECO nets to route: 797
   # nets with wires 163616, wire ends on pins at gcell lines 174, nets 91
   Step detailed route                2741 s
   ECO after    setup    -1.01 ps  hold    -6.38 ps  tns      -1.01 ps

(Lines shortened.) The route ended with 0 violations and 0 antenna
violations; detailed routing peaked at 44.4 GB at 8 threads.

The swap stage as it stood in F7 then gave:

.. code-block:: text

   SWAP setup: 1 cells made faster
   SWAP hold: 97 launching registers below 8.0 ps, 96 swapped, 1 kept for setup
   SWAP after    setup     2.67 ps  hold     1.21 ps  tns       0.00 ps

3 First sign-off (F8a)
======================

``signoff run -j 8 signoff/frac_slice.toml --record`` on that layout:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 1277 s
   SIGNOFF FAIL frac_slice (not signed off): 28 passed; failed: clocks;
   not applicable: frozen, antenna, rebuilt, levels, record

The one failing item was the pending row for the clock slew, which sign-off
fails when nothing fails under it: clock slew at TT was 45.5 ps, 0 of
22,213 pins over 60 ps, in both modes. Port skew of ``core_clk`` at SS was
40.0 ps against 47.05 ps. Setup was +2.67 ps at SS and hold +1.21 ps at FF
(``u_clip.stage5_eot`` to ``u_clip.stage4_height[3]``, scan input), met
but 4.8 ps short of the 6 ps that the block must leave at FF. ``make
checks`` passed all six checks.

The worst hold endpoint was one of the four registers moved to
``clkslew_core_clk_1``, about 90 um from its parent buffer. A timing
session on F7's routed database with F7's extraction (the ECO's own view)
gave its clock at FF as 244.5 ps before the split and 224.0 ps after it,
since the new nets had no parasitics; the routed layout clocked it at
303.9 ps. In the same session ``estimate_parasitics -placement`` followed
by reading the routed SPEF again left the new nets with no wire
capacitance: reading a SPEF removes the estimates. Only five endpoints were
below 6 ps at FF on the stage's timing: two captured by
``clkslew_core_clk_1``, two by leaf 6 of the same clock gate and one by the
port leaf ``clkport_grt_core_clk_0`` (from ``scan_in[0]``).

4 Swap stage with capture-side leaves (F8b)
===========================================

The swap stage now also makes the capture leaf of the worst hold endpoint
one flavour faster, where the design's worst hold rises and setup holds
(specification, section 15.9). Rerun on the same routed ECO:

.. code-block:: text

   SWAP hold     setup     2.67 ps  hold     1.21 ps  tns       0.00 ps
   SWAP leaf clkslew_core_clk_1 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
        for u_clip.stage4_height[3]$_DFF_P_/SI: hold 1.21 -> 3.16 ps, setup 2.67 -> 2.67 ps
   SWAP leaf clkbuf_leaf_6_u_clip.g_stage_icg\[4\].u_icg.gated_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
        for u_clip.stage4_q[59]$_DFF_P_/SI: hold 3.16 -> 5.20 ps, setup 2.67 -> 2.67 ps
   SWAP leaf clkport_grt_core_clk_0 BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
        for u_front.u_engine.pass_word[3]$_SDFFE_PP0P_/SI: hold 5.20 -> 5.29 ps, setup 2.67 -> 2.67 ps
   SWAP hold: 3 clock leaves made faster
   SWAP after    setup     2.67 ps  hold     5.29 ps  tns       0.00 ps

(Lines shortened.) The last swap gained 0.09 ps, and the same endpoint
stayed worst, so the stage stopped there.

``make gds views ROUTE_THREADS=8`` then rebuilt the final database, the
GDS and every view from it, and ``make checks`` passed all six checks:
scan (48 chains, 600 shifts each), reset to known outputs (RTL after the
Yosys front end, and the synthesized netlist), SLVT share 0.70% of all
standard-cell instances, outline (starting utilization held to its pending
row), M7 tracks (1,650 M7 shapes, none on or within spacing of a reserved
track) and abstract (310 signal pins).

5 Sign-off (F8b)
================

``signoff run -j 8 signoff/frac_slice.toml --record`` on commit 107ce38,
from 23:12 UTC:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 710 s
   SIGNOFF PASS frac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable in a run that writes the record:
``runs/signoff.csv`` now holds F8b's figures (commit 6fa85f9). The main
figures are given below.

==============================  ====================================================
Figure                          F8 sign-off
==============================  ====================================================
Setup                           +2.7 ps at SS (``u_sweep.range_left[3]`` to
                                ``u_sweep.order_left[124]``), +162.9 at TT,
                                +235.0 at FF, mode ``func``
Hold                            +5.29 ps at FF (``u_clip.stage5_eot`` to
                                ``u_clip.stage4_height[3]``, scan input), +20.3 at
                                SS, +12.0 at TT, both modes
Clock slew at TT                45.5 ps, 0 of 22,213 register clock pins over 60 ps
Port skew, ``core_clk``         40.0 ps at SS against 47.05 ps
Mean clock arrival              ``core_clk`` 426.9, 323.1, 265.6 ps; ``cfg_clk``
                                111.3, 83.3, 67.9 ps at SS, TT, FF
Static IR drop                  VDD 10.4 mV (1.49%), VSS 6.66 mV (0.95%)
Power at TT, workload           77.58 mW
DRC                             0 judged markers on 89 of 442 windows
Wire length                     782,594 um, 0 router violations
Mutants                         26 of 30, 18 of 20 in control
Coverage                        100% of lines and branches
==============================  ====================================================

Hold at FF meets sign-off but is 0.71 ps short of the 6 ps that the block
must leave for flat chip timing (specification, section 15.9); it stays
open. The endpoint is the one that F8a's worst path ended at, now with its
leaf SLVT. Its cause is the ECO's timing of the split leaves on no wire
(section 3); the fix that the flow lacks is to split slow leaves at the
global-route stage, as the port-leaf split was moved there (specification,
section 15.9), so
that the ECO times their wires on its extraction. That reruns the global
route, the detailed route and the ECO, about four hours, and was not run.

6 Release sign-off
==================

``signoff run -j 8 signoff/frac_slice.toml --release --out
build/signoff/release`` on the same layout, with the tree at commit 6fa85f9
(the record of section 5 committed), from 23:58 UTC:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 729 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frac_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report gives ``release: true`` and the same figures as section 5. A
first attempt to write the record in the release run itself was refused
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so the record was written by the run of section 5.
This is release 1.0, tagged ``v1.0``.

7 What stays open
=================

- Hold at FF is 0.71 ps short of the 6 ps margin (section 5).
- The closing step, a ``make signoff`` from an empty build folder
  on the final commit, was not run: F8 kept F7's stages up to the route,
  and a whole pass takes about nine hours, more than one working session.
- ``signoff run`` was not run a second time on the same commit to show that
  its figures repeat; the release run's record check compared F8b's
  figures with the record that the run of section 5 wrote, from the same
  layout.
- Weaknesses known in the flow: the routed ECO times every net that it
  makes on no wire (EST-0027), which moved F8's split leaves by 59 ps at
  FF; the port-leaf split of the ECO names its buffers after those of the
  global-route stage only by renaming them first; ``master_shapes`` is
  written twice, in ``flow/eco.tcl`` and ``flow/eco_swap.tcl``; the route
  stage's own timing report and sign-off differ on single hold endpoints
  by a few ps.
