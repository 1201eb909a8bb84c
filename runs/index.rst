.. ======================================================================
.. index.rst    Table of implementation and bench runs
.. ======================================================================

====
Runs
====

1 Implementation runs
=====================

Each run below went through the project's Makefile at the SS corner, with
scan flops, clock gates, 5% derate (10% on the SRAMs) and the clock
uncertainty in. Slack of the placement runs is from the placed database with
estimated wire parasitics and ideal clocks. Slack of F1 to F4 is sign-off's, on the
extracted final layout with the built tree, and its hold figure is the worst
of the three corners. Overflow is that of global routing, and DRC counts the
kit deck's judged violations.

=====  ==========================  =====  ================  ========  =========  =========  ========  =====  ==========  =========
Run    Source                      LANES  Stage reached     WNS (ps)  TNS (ns)   Hold (ps)  Overflow  DRC    Area (um2)  Cells
=====  ==========================  =====  ================  ========  =========  =========  ========  =====  ==========  =========
P1     units as first written      4      global placement  -382      -422.0     -8.9       not run   --     14,458      116,291
P2     c51ef97 and sweep edits     2      global placement  -335      -320.3     -8.1       not run   --     not kept    not kept
P3     3a66ca7                     2      global placement  -455      -560.8     -8.4       not run   --     16,187      129,757
P4     df1ccaa                     2      global placement  -116      -40.4      -9.2       not run   --     15,820      122,448
C1     P4's placement              2      clock tree        -680      not kept   -152       not run   --     15,820      122,448
P5     543d806                     2      global placement  -96       -26.4      -9.1       not run   --     17,554      141,195
F1     P5, a264599                 2      sign-off          -8.9      -0.014     +1.2       0         0      17,554      140,629
F2     F1 and ECO, 42b9f1d         2      sign-off          +10.1     0          +7.5       0         0      17,554      140,629
P6     word-wise arrays, frozen    2      placement         -29.6     -6.72      -9.1       not run   --     17,524      140,977
       outline
F3     P6 and ECO, fa85521         2      sign-off          +7.6      0          -4.1       0         0      17,524      140,408
F4     F3's route, ECO of 8597af5  2      sign-off          +7.6      0          +3.2       0         0      17,524      140,408
F5     empty build, 449ad40        2      ECO route,        +7.8      0          +1.9       0         --     17,524      140,408
                                          stopped
P7     89ade4b, exact lanes        2      placement         -129.9    -41.36     -9.0       not run   --     18,825      154,081
F6     P7 and its route            2      ECO route,        -18.7     -0.078     +1.0       0         0      18,825      154,081
                                          stopped
F7     empty build, 399786d to     2      sign-off          +2.7      0          +7.1       0         0      18,820      154,274
       2603856 (flow scripts)
F8     F7's route, ECO and swap    2      sign-off,         +2.7      0          +5.29      0         0      18,820      154,274
       of a18c52f and 107ce38             release
F9     F8's routed ECO, swap of    2      sign-off          +2.7      0          +7.91      0         0      18,820      154,274
       3dcd5c3
F10    empty build, 3dcd5c3;       2      sign-off,         +2.7      0          +7.91      0         0      18,820      154,274
       sign-off on 6626077                release
F11    empty build, c5df76c,       2      clock tree        -71.4     -4.56      --         not run   --     19,905      --
       crossing correction
F12    empty build, d037c99,       2      global route,     -39.0     -0.46      +9.3       0         --     19,865      163,364
       timing fixes of F11                stopped
F13    empty build, 2b76c76,       2      placement         -10.9     -0.51      -9.3       not run   --     20,032      165,185
       decision table
F14    empty build, e53e16d;       2      sign-off          +1.1      0          +6.77      0         0      20,032      165,185
       port split of 9dac46d
=====  ==========================  =====  ================  ========  =========  =========  ========  =====  ==========  =========

F5's slack is that of its ECO before repair, on the routed layout, which
equals F3's, and F6's likewise; its DRC count is the detailed router's. F7's figures are
its sign-off's, after the routed ECO and the swap stage, and its hold is at FF after
repair; its source commits changed only flow scripts between stages (run record F7).
F8's figures are its sign-off's likewise, on F7's route with a new routed ECO
and swap stage (run record F8), and F9's on F8's routed ECO with a new swap
stage (run record F9). F10 is the pass of ``make signoff`` from an empty build
folder on F9's flow; its layout is F9's to the byte, and its own sign-off,
on commit 6626077 with every stage kept by its stamps, gave F9's figures
(run record F10). F11's slack and TNS are its placement's after repair; it
was stopped in the clock-tree stage (run record F11), and its area is the
floorplan's standard-cell area. F12's slack, TNS and hold are those of its
global-route stage after its repairs (propagated clocks, global-route
parasitics); it was stopped in the detailed route (run record F12). F13's
slack and TNS are its placement's after legalization, its hold the
placement's before any hold repair, and its area and cells are counted as
F12's. F14's slack, TNS and hold are its sign-off's at SS and FF on commit
a2a3dd5, and its DRC count is the detailed router's; its stages up to the clock tree are
those of e53e16d, its global and detailed route those of 9dac46d, whose
port split is new (run record F14). F12's area is the floorplan's like F11's, and its cells the flow's unit-by-unit count like those of
F6 to F10 (159,994 in the flat netlist, run record F12). Area is the synthesized standard-cell area. Cells of the
P runs and of F6 to F10 are the flow's synthesis report, counted unit by
unit before the netlist is flattened and with the SRAMs. Cells of F1 to F4
are sign-off's count of the flat netlist's standard cells (run records F1
and F3), which is lower, and F5 repeats F3's. F10's sign-off counts
150,835 where the flow reports 154,274 (run record F10, section 3). Hold
is the worst hold slack
before any hold repair. P6's slack is before its setup repair at placement
(-2.3 ps after it); P6 is the placement of the full pass F3. P1 and P2 were run on the working tree before the
units were committed, so their source is given as the nearest commit.

2 Bench runs
============

The sustained-workload run of the testbench (``+test=workload``) gives the
throughput figure below. The specification's bound is 0.8.

=====  ==========================  =====  =========  =================
Run    Source                      LANES  Cycles     Pixels/lane/cycle
=====  ==========================  =====  =========  =================
T1     units as first written      4      54,730     0.2245
T2     5be75b4                     2      34,734     0.7075
T3     8c66c90                     2      32,839     0.7484
T4     3a66ca7                     2      26,417     0.9303
T5     df1ccaa                     2      26,266     0.9357
T6     83105ce                     2      26,266     0.9357
T7     6e87194, exact lanes        2      28,618     0.8588
T8     crossing correction         2      29,242     0.8404
T9     d037c99                     2      29,242     0.8404
T10    2b76c76                     2      29,242     0.8404
T11    e53e16d, record renewed     2      29,242     0.8404
=====  ==========================  =====  =========  =================

3 Mutant runs
=============

``signoff run --only lock,design,bench,mutants`` drew 30 mutants over all
modules and 20 in control logic.

=====  ==========  ==============  ==============
Run    Source      All (bar 26)    Control (bar 14)
=====  ==========  ==============  ==============
M1     3a66ca7     23 of 30        15 of 20
M2     3818ac8     26 of 30        18 of 20
M3     d0e0581     27 of 30        18 of 20
M4     5e85a98     27 of 30        18 of 20
M5     1321e43     26 of 30        18 of 20
M6     06db268     26 of 30        18 of 20
M7     crossing        26 of 30        18 of 20
       correction
M8     d037c99     26 of 30        18 of 20
M9     2b76c76     25 of 30        18 of 20
=====  ==========  ==============  ==============

M2 ran with the cases and bench checks added after M1, on a draw that
differs from M1's in a few places because the RTL changed in between.
M4 ran the same RTL against the exact-area cases with R3's pixels listed as
misses (run record R3 before), and the same five mutants survived. M5 ran
the exact lanes, and one more mutant survived, in the height divider (run
record R3 fix). M6 drew the same survivors after two unreachable branches
were removed, with 100% of lines and branches covered. T8 and M7 ran on the
RTL of the crossing correction, committed with run record X3, which gives
their commit. T9 and M8 ran on the timing fixes of run record F12 and drew
T8's cycles and M7's survivors. T10 and M9 ran on the decision table of run record
F12, section 6; T10 kept T8's cycles, and M9 drew a new survivor in the
table and missed the bar of 26.

4 Records
=========

.. toctree::

   p1_first_synthesis
   p2_first_placement
   t_throughput
   p3_edge_ready
   p4_retimed
   c1_clock_gates
   f1_first_route
   s1_sweep_rtl
   p6_word_arrays
   f3_frozen_pass
   f4_port_leaves
   f4_views
   m1_mutants
   m2_mutants
   m3_mutants
   r3_before
   r3_study
   f5_clean_pass
   r3_exact_lanes
   f6_exact_lanes_pass
   f7_final_pass
   f8_slew_split
   f9_capture_clock
   f10_clean_pass
   route_threads
   ci_times
   x1_crossing_window
   x2_crossing_model
   x3_crossing_rtl
   g1_grt_split
   f11_clean_pass
   f12_timing_pass
   f13_decision_pass
   f14_port_pass
