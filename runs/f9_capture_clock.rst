.. ======================================================================
.. f9_capture_clock.rst    Run F9: hold swaps up the capture clock path
.. ======================================================================

=================================================
Run F9: hold swaps up the capture clock path
=================================================

F9 reruns the swap stage of run F8 and every stage after it, on F8's build
folder. Synthesis to the routed ECO were kept: their input stamps were
unchanged, so their databases are F7's up to the detailed route and F8's
routed ECO (run record F8). Only ``flow/eco_swap.tcl`` changed (commit
3dcd5c3). Every OpenROAD stage ran at 8 threads (``make views
ROUTE_THREADS=8``), on 2026-12-22 from 00:56 UTC.

1 What F8 left open
===================

Sign-off of F8 read hold +5.29 ps at FF, 0.71 ps short of the 6 ps that
the block must leave for the chip's flat timing (specification, section
15.9). The path:

.. code-block:: text

   u_clip.stage5_eot$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)         0.2420
   u_clip.stage5_eot$_DFF_P_/QN                               0.2767
   hold14384/Y (BUFx2_ASAP7_75t_R)                            0.2899
   hold13761/Y (BUFx2_ASAP7_75t_R)                            0.3023
   u_clip.stage4_height[3]$_DFF_P_/SI                         0.3023  arrival

   clkbuf_1_0_0_u_clip.g_stage_icg[4].u_icg.gated_clk/Y (BUFx12f_ASAP7_75t_L)  0.2396
   clkslew_core_clk_1/Y (BUFx8_ASAP7_75t_SL)                  0.2927
   u_clip.stage4_height[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   0.2998
                                                              0.2970  required
                                                              0.0053  slack

(Excerpt of sign-off's hold report at FF, mode ``func``, times in ns.) Every
cell of the data path was already of the slowest flavour (RVT), and the
capture leaf ``clkslew_core_clk_1`` already SLVT. Of its 53 ps, most is the
wire of about 90 um from its parent, which the parent drives.

2 Timing trials
===============

Two timing sessions on F8's swapped database, with F8's routed ECO
extraction read at both corners (the swap stage's own view, which had read
what sign-off read, 5.29 ps), tried single swaps:

==================================================  =========  ==========
Swap                                                Hold, FF   Setup, SS
==================================================  =========  ==========
none                                                5.29 ps    2.67 ps
launch leaf of ``u_clip.stage5_eot`` to RVT         3.78 ps    2.67 ps
capture register to RVT                             2.67 ps    2.67 ps
capture leaf's parent (BUFx12f) to SLVT             6.38 ps    2.67 ps
capture leaf's grandparent (BUFx24) to SLVT         6.39 ps    2.67 ps
capture leaf's clock gate to LVT                    5.09 ps    2.67 ps
==================================================  =========  ==========

A slower launch leaf also delays the other registers that it clocks, and
the worst path moved to one of them. The capture register's SLVT flavour
has no Liberty view in the loaded set, so it was not tried. The trials
showed that the buffers above the leaf lift the endpoint without costing
setup.

3 Swap stage
============

The swap stage now tries, for the worst hold endpoint, each clock buffer
from its leaf up the tree to the first cell that is no buffer, one flavour
faster, and keeps the first swap that raises the design's worst hold with
setup at or above the lower of its value before and the setup goal. The
exclusion of buffers above port registers clocked at or before the mean
now covers every buffer above such a register, not only its leaf
(specification, section 15.9). On F8's routed ECO:

.. code-block:: text

   SWAP hold     setup     2.67 ps  hold     1.21 ps  tns       0.00 ps
   SWAP leaf clkslew_core_clk_1 ... -> BUFx8_ASAP7_75t_SL: hold 1.21 -> 3.16 ps
   SWAP leaf clkbuf_leaf_6_u_clip.g_stage_icg\[4\].u_icg.gated_clk ... -> SL: hold 3.16 -> 5.20 ps
   SWAP leaf clkport_grt_core_clk_0 ... -> BUFx8_ASAP7_75t_SL: hold 5.20 -> 5.29 ps
   SWAP leaf clkbuf_1_0_0_u_clip.g_stage_icg\[4\].u_icg.gated_clk ... -> BUFx12f_ASAP7_75t_SL: hold 5.29 -> 6.38 ps
   SWAP leaf clkbuf_leaf_26_u_clip.g_stage_icg\[5\].u_icg.gated_clk ... -> SL: hold 6.38 -> 7.13 ps
   SWAP leaf clkbuf_leaf_101_core_clk_regs ... -> SL: hold 7.13 -> 7.35 ps
   SWAP leaf clkbuf_leaf_29_core_clk_regs ... -> SL: hold 7.35 -> 7.43 ps
   SWAP leaf clkbuf_0_u_clip.g_stage_icg\[4\].u_icg.gated_clk ... -> BUFx24_ASAP7_75t_SL: hold 7.43 -> 7.68 ps
   SWAP leaf clkbuf_leaf_245_core_clk_regs kept: hold 7.68 -> 7.65 ps
   SWAP leaf clkbuf_5_28_0_core_clk_regs kept: hold 7.68 -> 7.66 ps
   SWAP leaf clkbuf_3_7_0_core_clk_regs ... -> BUFx12f_ASAP7_75t_SL: hold 7.68 -> 7.70 ps
   SWAP leaf clkbuf_leaf_25_core_clk_regs ... -> SL: hold 7.70 -> 7.91 ps
   SWAP leaf clkbuf_leaf_25_u_clip.g_stage_icg\[5\].u_icg.gated_clk kept: hold 7.91 -> 5.63 ps
   SWAP leaf clkbuf_1_0_0_u_clip.g_stage_icg\[5\].u_icg.gated_clk kept: hold 7.91 -> 6.50 ps
   SWAP leaf clkbuf_0_u_clip.g_stage_icg\[5\].u_icg.gated_clk kept: hold 7.91 -> 7.33 ps
   SWAP hold: 10 clock buffers made faster
   SWAP after    setup     2.67 ps  hold     7.91 ps  tns       0.00 ps

(Lines shortened; setup stayed at 2.67 ps on every line.) The stage made
107 cells of other flavours of one layout, against F8's 100, and stopped
where no buffer above the worst endpoint raised hold. The stage was run
once more after a comment in ``flow/eco_swap.tcl`` was changed for the
commit: it wrote a database of the same SHA-256, so the final database,
the GDS and the views were kept. ``make views`` then gave ``ABSTRACT CHECK
PASSED``, and the views' timing at FF gave worst hold 7.47 ps (setup
241.08 ps).

4 Sign-off
==========

``signoff run -j 6 signoff/frac_slice.toml --record`` on commit 3dcd5c3,
from 01:23 UTC, while run F10 ran its placement in another build folder:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 715 s
   PASS  clocks       16 of 16 items passed, 1396 s
   PASS  faults       8 of 8 items passed, 708 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS frac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures below compare it with F8's sign-off (run record F8, section 5).

==============================  ======================  ======================
Figure                          F8                      F9
==============================  ======================  ======================
Setup, SS                       +2.67 ps                +2.67 ps (same path)
Setup, TT and FF                +162.9, +235.0 ps       +162.2, +234.3 ps
Hold, FF                        +5.29 ps                +7.91 ps
Hold, SS and TT                 +20.3, +12.0 ps         +21.2, +13.2 ps
Clock slew at TT                45.5 ps                 45.5 ps
Port skew, ``core_clk``, SS     40.0 ps                 40.4 ps
Mean clock arrival, SS          426.9 ps                426.5 ps
Static IR drop, VDD and VSS     1.49%, 0.95%            1.49%, 0.95%
Power at TT, workload           77.58 mW                77.59 mW
DRC, LVS                        0, clean                0, clean
Mutants                         26 of 30, 18 of 20      26 of 30, 18 of 20
Coverage                        100%                    100%
==============================  ======================  ======================

Both modes give the same hold. F9's worst hold path at FF runs from
``u_clip.stage5_step2[42]`` to the scan input of ``u_clip.stage5_step[43]``;
the F8 endpoint ``u_clip.stage4_height[3]`` is no longer among the worst.
Hold at FF now leaves the 6 ps of section 15.9 of the specification with
1.91 ps to spare. ``runs/signoff.csv`` holds F9's figures.

5 Release sign-off
==================

``signoff run -j 6 signoff/frac_slice.toml --release --out
build/signoff/release`` on the same layout, with the tree at commit 372828c
(the record of section 4 committed), from 02:13 UTC:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 765 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frac_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report gives ``release: true`` and the figures of section 4. ``make
checks`` on the same layout passed all six checks: scan (48 chains, 600
shifts each), reset to known outputs (RTL and synthesized netlist), SLVT
share 0.70% of all standard-cell instances, outline, M7 tracks (1,650
shapes) and abstract (310 signal pins). This is release 1.1, tagged
``v1.1``.

6 What stays open
=================

- Hold at FF now leaves more than 6 ps. The ECO still times the nets that
  it makes on no wire (EST-0027), and the swap stage makes up for it by
  flavour swaps on the clock path; splitting slow leaves at the
  global-route stage would remove the cause, and was not run.
- F9 is not the clean pass that the closure asks for: it keeps F7's stages
  up to the detailed route and F8's routed ECO. That pass (run F10) started
  on commit 3dcd5c3 in a build folder of its own (run record F10).
- ``master_shapes`` is still written twice, in ``flow/eco.tcl`` and
  ``flow/eco_swap.tcl``; moving it would change the ECO's inputs and rerun
  the routed ECO.
