.. ======================================================================
.. f3_frozen_pass.rst    Full pass of the frozen RTL, synthesis to sign-off
.. ======================================================================

======================================================
F3: full pass of the frozen RTL, synthesis to sign-off
======================================================

Run F3 takes the frozen RTL (commit 83105ce's ``rtl/``) from synthesis to GDS
and a whole sign-off run in modes ``func`` and ``shift``, on a machine whose
build folder had been lost, so every stage ran anew from the committed files:
the flow of commit 107a833 up to global routing, and the ECO stage of the
commit that records this run. Threads: 8, and 10 for detailed routing and
the ECO.

1 Synthesis and placement
=========================

Recorded as run P6 (``p6_word_arrays``): register arrays mapped word by word,
140,977 cells, the frozen outline at 51.99% starting utilization, placed
worst slack -29.6 ps before the placement's setup repair and -2.3 ps after
it.

2 Clock tree
============

Before the tree, the two sorter SRAM gates (F2: 401 and 387 ps of slew)
were sized up and moved beside their SRAMs' clock pins::

   Clock gate u_front.u_sort_gate0.u_cell: ICGx1_ASAP7_75t_R -> ICGx4_ASAP7_75t_L, moved beside u_front.u_sort_ram0.u_macro/clk
   Clock gate u_front.u_sort_gate1.u_cell: ICGx1_ASAP7_75t_R -> ICGx4_ASAP7_75t_L, moved beside u_front.u_sort_ram1.u_macro/clk

The tree took 45 s and 22 delay buffers. Against the estimated clock, the
mean arrival of the 19,320 ``core_clk`` registers was 435.9 ps at SS; three
port registers of the sweep's queue write data, behind the sweep's clock
gate, came 47 to 52 ps early and got two or three delay buffers each; the
latest port registers, at the accumulator's pixel outputs, stood 45.1 ps
late and were left::

   Port register u_sweep.q_wr_data[126]$_SDFFCE_PP0P_: 384.2 ps, mean 435.9 ps, early; 3 delay buffers before its clock pin
   Port registers of core_clk: 429, 3 early delayed, 59 late left, mean arrival 435.9 ps over 19320 registers
   u_accum.tile_drained$_SDFF_PN0_                                481.0 ps,   45.1 from the mean

A first version of the same step also moved late port registers onto
earlier tree nets within reach. On this tree every net that took a register
passed about 20 ps more delay to its own leaves, and the worst port register
went from 45.1 to 67.4 ps off the mean, so the step now leaves late
registers to the routed ECO, which sizes their leaf buffers up on extracted
arrivals.

Repair: setup at SS on estimated wires (1,133 endpoints, 119 cells resized,
105 of them to another Vt, 18 buffers), then hold at SS and FF with 9,518
buffers (F1: 8,902).

.. code-block:: text

   worst slack max -172.60
   worst slack min -106.29
   [INFO RSZ-0046] Found 5646 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9518 hold buffers.
   wns max -22.49
   worst slack min 9.90

3 Global route
==============

Global routing took 509 s, with no overflow and 24.4% of the resource used.
Routed parasitics took the worst slack to -56.4 ps; repair on them
(1,734 endpoints, 389 cells resized, 131 buffers, 555 hold buffers) left
-18.2 ps, TNS -0.75 ns, hold +7.3 ps, once the incremental global route and
legalization were done. The worst path is in the sweep's order list
(``u_sweep.range_right[3]`` to ``u_sweep.pending_slot[1]``).

.. code-block:: text

   Total          5122633       1252114           24.44%             0 /  0 /  0
   worst slack max -56.36
   [INFO RSZ-0032] Inserted 555 hold buffers.
   wns max -18.20
   worst slack min 7.32

Detailed routing was started at -18.2 ps, 1.9% of the period, with the
ECO stage to repair on the extracted wires.

4 Detailed route
================

Detailed routing took 4,347 s at 10 threads (F1: 2,962 s), with a peak of
43.9 GB, and ended with no violation. With the routed parasitics extracted,
setup was met with margin and hold was not:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34348.
   [INFO DRT-0199]   Number of violations = 4572.
   [INFO DRT-0199]   Number of violations = 2745.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:46:50, elapsed time = 01:05:11, memory = 39143.74 (MB), peak = 43866.06 (MB)
   worst slack max 61.01
   worst slack min -30.33

The route stage's own closing report loads both corners' libraries with
one SPEF and is not sign-off's way of timing; the ECO stage, which reads
the extracted SPEF for each corner, read setup +7.8 ps and hold +1.9 ps on
the same database.

5 Routed ECO
============

The ECO read the routed SPEF at both corners, then mended the port
registers on extracted clock arrivals, repaired, and routed again.

- Port registers: the latest ``core_clk`` port registers stood up to 51 ps
  after the mean arrival (386.2 ps at SS), over the 47 ps bar, at the
  accumulator's pixel outputs and the ingress's back buffer. Their 26 leaf
  buffers went from BUFx8 to BUFx12f, which left the latest at 42.1 ps on
  the ECO's own extraction.
- Repair: one slew repair (two buffers), no setup violation, and 408 hold
  buffers for 401 endpoints.
- Routing: only the wires of the 434 nets whose pins, cells or places
  changed were removed, and the router kept the rest. This incremental
  route passed pin access this time (F1's stopped there on DRT-1231, so
  F2 removed every wire; the stage still falls back to that on an error).
  It took 2,584 s (F2's full reroute: 56 minutes), peak 47.3 GB, ending
  with no violation.

.. code-block:: text

   ECO before   setup     7.80 ps  hold     1.89 ps  tns       0.00 ps
   Port registers of core_clk: 26 leaf buffers resized, mean arrival 386.2 ps
   [INFO RSZ-0032] Inserted 408 hold buffers.
   ECO nets rerouted: 434
   [INFO DRT-0199]   Number of violations = 1012.
   [INFO DRT-0199]   Number of violations = 247.
   [INFO DRT-0199]   Number of violations = 221.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   ECO after    setup     7.80 ps  hold    10.00 ps  tns       0.00 ps
   u_accum.tile_drained$_SDFF_PN0_                                428.5 ps,   42.1 from the mean

The peak left under 1 GB free on the 47 GB machine: nothing else may run
beside the routed ECO.

6 Sign-off (F3)
===============

The whole sign-off run on the final database, with ``--record``, took 60
minutes at ``-j 8``, with ``make checks`` and ``make views`` run beside it.
25 checks pass. The rtl check, which failed in F1 and F2 on the merged
register arrays, now matches every register and SRAM input, with 24 of
60,100 points of the rasterizer's group increment resting on random cycles;
it and the electrical check were marked failed only because their pending
rows, written after F2, had nothing under them any more, and those rows are
removed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 514 s
   FAIL  electrical   13 of 14 items passed, 778 s
           fail pending/*: nothing fails under the pending row frac_slice:electrical: remove the row
   FAIL  slack        40 of 42 items passed, 782 s
           fail hold/func/FF: -0.004144 ns (at least 0), u_clip.stage4_divisor[93]$_DFF_P_/QN to u_clip.remainder[44]$_DFFE_PP_/D; 15 of 40170 endpoints miss, by 0.02643 ns in all
   OPEN  clocks       13 of 16 items passed, 1492 s
           fail port_skew/func/SS/core_clk: 0.049805 ns (at most 0.04705), u_accum.tile_drained$_SDFF_PN0_/CLK at 0.4103, mean 0.3605; 2 of 429 port registers over
   PASS  drc          3 of 3 items passed, 1565 s
   FAIL  rtl          7 of 8 items passed, 2626 s
           fail pending/*: nothing fails under the pending row frac_slice:rtl: remove the row
           note: not a full proof: 24 of 60100 compare points rest on 20000 random cycles
   PASS  faults       6 of 6 items passed, 872 s
   SIGNOFF FAIL frac_slice (not signed off): 25 passed; failed: rtl, slack, electrical; open: clocks

=================================  ====================  ====================
Figure                             F2                    F3
=================================  ====================  ====================
Setup slack, func, SS              +10.1 ps              +7.6 ps
Setup slack, func, TT and FF       +203.3, +274.1 ps     +177.4, +242.7 ps
Hold slack, FF                     +7.5 ps               -4.1 ps, 15 endpoints
Port skew, core_clk, SS            49.9 ps               49.8 ps
Pins over the slew limit, SS       2                     0
rtl check                          740 registers apart   all matched
IR drop, VDD                       1.55%                 1.55% (10.8 mV)
Power, TT, workload                79.6 mW               79.8 mW
Synthesized cells (sign-off)       140,629               140,408
Signal wire                        725,486 um            727,509 um
Mutants caught                     26 of 30, 18 of 20    26 of 30, 18 of 20
=================================  ====================  ====================

Own checks (``make checks``) on the final database: scan flush of all 40
chains (longest 496 flops), known outputs after reset on the RTL and the
synthesized netlist, SLVT 0.13% of all instances (194 logic cells), outline
259.200 x 162.000 um at 51.99% starting and 58.01% final utilization, and
0 of 1,667 M7 shapes on or beside a reserved track: all pass.

Diagnosis of the two misses:

- Hold: the 15 endpoints are flops in the clipper, the rasterizer and the
  drain, several of them on scan shift paths, and none is an SRAM input. The
  worst one is captured through ``clkbuf_leaf_252_core_clk_regs``, one of
  the 26 leaves that the ECO sized up for port skew, whose stage takes
  69 ps at FF on sign-off's extraction. The ECO repaired hold before its
  reroute and read +10.0 ps on its own extraction after it, where sign-off
  reads -4.1 ps; why the two differ by 14 ps there is not yet known.
- Port skew: the ECO measured 42.1 ps on its own terms (latest arrival at
  SS against the mean of latest arrivals) where sign-off, which takes the
  midpoint of early and late arrival, reads 49.8 ps. The ECO's measure is
  therefore not sign-off's, and the leaf sizing stopped short.

Next: measure port registers by the midpoint of early and late arrival, as
sign-off does; and a scripted hold ECO on the final database, from
sign-off's own hold report, with hold repaired after the clock changes and
checked on a fresh extraction before routing ends.
