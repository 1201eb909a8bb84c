.. ======================================================================
.. f4_port_leaves.rst    Routed ECO with own leaves for late port registers
.. ======================================================================

=======================================================
F4: routed ECO with own leaves for late port registers
=======================================================

Run F4 reruns the routed ECO of commit 8597af5 on the routed database of
run F3, whose stages up to detailed routing were unchanged, then fill, GDS,
the hand-off views, the project's own checks and whole sign-off runs in
modes ``func`` and ``shift``. Threads: 10 for the ECO, 8 for the rest.

1 Causes
========

Sign-off found two misses in F3: the port registers ``u_accum.tile_drained``
and ``u_accum.err_overflow_count[0]`` 49.8 ps after the mean clock arrival
at SS (bar 47.05 ps), and hold at FF at -4.1 ps on 15 endpoints.

Sign-off takes a register's latency midway between early and late arrival at
each corner, as the SDC's port budgets do. F3's ECO took the late arrival at
SS, which put the mean at 386.2 ps against sign-off's 360.5 ps, and sized 26
leaf buffers up from BUFx8 to BUFx12f on that measure. The late port
registers sit below ``clkbuf_5_21_0_core_clk_regs``, which drives 11 leaves
from one corner of their area. The wire to one leaf's input took 46 ps at SS
with 141 ps of slew::

   clkbuf_5_21_0_core_clk_regs/Y  (BUFx12f)    24.75   350.24
   clkbuf_leaf_275_core_clk_regs/A  slew 141.49  46.07   396.31
   clkbuf_leaf_275_core_clk_regs/Y  (BUFx12f)   41.83   438.14

On F3's final layout, no leaf within 10 um of a late port register was
within 17.5 ps of the mean, so moving registers to another leaf would not
have helped.

A flow session on F3's final layout, with its extracted SPEF read at both
corners, read setup +7.78 ps and hold -4.14 ps at FF, as sign-off did. F3's
ECO had reported hold at +10.0 ps because it did not read its new extraction
back. Its worst hold path was captured through one of the resized leaves.

2 Fix
=====

The ECO (``flow/eco.tcl``, ``flow/eco_ports.tcl``) now measures port
registers as sign-off does, and the leaf resizing is gone. A leaf that
clocks a port register over 35 ps late at some corner gets a second BUFx8 on
its own input net, placed between the leaf and those registers, which
clocks them alone. Hold is repaired with a 12 ps margin. Detailed routing
runs in a session of its own (``flow/eco_route.tcl``), which extracts the
layout again and times it at both corners.

.. code-block:: text

   Leaf clknet_leaf_279_core_clk_regs: 2 port registers up to +46.1 ps from the mean moved to clkport_core_clk_2
   Port registers of core_clk: 9 leaves split, mean slow 359.2 fast 224.3
   [INFO RSZ-0046] Found 1128 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1155 hold buffers.
   ECO nets rerouted: 1126
   [INFO DRT-0267] cpu time = 05:33:44, elapsed time = 00:38:41, memory = 40346.89 (MB), peak = 43300.11 (MB)
   ECO after    setup     7.78 ps  hold     3.23 ps  tns       0.00 ps

The nine new leaves took 29 port registers. Worst hold was +1.89 ps when
the ECO began and -24.9 ps when its hold repair began, after the split
(at the scan input of ``u_accum.forward_word[72]``, with the new clock nets
not yet routed). The repair brought it to its 12 ps margin. Which of the
1,128 endpoints came from the split was not counted.

3 Results
=========

The table compares sign-off's figures for both runs, mode ``func``. Mode
``shift`` gave the same slack.

=================================  ====================  ====================
Figure                             F3                    F4
=================================  ====================  ====================
Setup SS / TT / FF (ps)            +7.6 / +177.4 /       +7.6 / +178.0 /
                                   +242.7                +241.8
Hold SS / TT / FF (ps)             +18.8 / +8.7 / -4.1   +24.4 / +17.2 / +3.2
Port skew, ``core_clk``, SS / TT   49.8 / 48.6 / 49.4    38.5 / 36.4 / 36.2
/ FF (ps)
ECO clock changes                  26 leaves resized     9 leaves added
ECO hold buffers                   408                   1,155
Nets routed again                  434                   1,126
ECO detailed route                 2,584 s, 47.3 GB      2,786 s, 43.3 GB
=================================  ====================  ====================

The ECO's own report agreed with sign-off at FF (+3.23 ps against
+3.2 ps). The worst hold path at FF is
``u_raster.g_lane[0].u_lane.stage4_right[1]`` to ``u_raster.pix_area[1]``,
the second worst endpoint of F3.

The first sign-off run, with the slack and clocks rows still in
``signoff/pending``, ended with 27 checks passed and slack and clocks failed
only because nothing failed under those rows. The rows were removed, and a
second whole sign-off run on the same layout ended in SIGNOFF PASS: 29 checks
passed, and frozen, antenna, rebuilt, levels and record did not apply. It
took 67 minutes at 8 cores. The project's own checks (``make checks``) and
the hand-off views (``make views``) ran beside the first sign-off run and
passed: 40 chains flushed, outputs known after reset, SLVT at 0.13%, the
frozen outline at 58.14% utilization, and none of 1,673 M7 shapes on a
reserved track.
