.. ======================================================================
.. f5_clean_pass.rst    Whole flow from an empty build folder
.. ======================================================================

==============================================
F5: whole flow from an empty build folder
==============================================

Run F5 started ``make signoff`` on the frozen RTL from an empty build folder,
on commit 449ad40, with 8 threads for every stage and ``ROUTE_THREADS`` = 8.
Later commits changed no input of a flow stage, so the stages ran on the
content of every commit up to this record's. The run reached the routed ECO
and was stopped there, in its fallback full reroute, because it could not
finish before the end of the working session. It has no sign-off figures.

1 Stages
========

The stages up to detailed routing repeated run F3's figures exactly: after
the tree, worst setup -172.60 ps and hold -106.29 ps before repair and 9,518
hold buffers, and the same 34,348 and 4,572 violations in the first two
iterations of detailed routing. The build is therefore repeatable from
committed files, and at 8 routing threads as at 10. The time and peak memory
of each stage are given below.

=======================  ===========  =========================================
Stage                    Time (min)   Note
=======================  ===========  =========================================
Synthesis                10
Floorplan and grid       2
Placement                39           timing-driven global placement 37
Clock tree               13
Global routing           26
Detailed routing         96           84 routing, peak 42.1 GB (F3: 65 and
                                      43.9 GB at 10 threads)
ECO repair               12           9,193 hold buffers
ECO route                70, stopped  incremental route 55, peak 43.0 GB,
                                      then the full reroute
=======================  ===========  =========================================

2 ECO
=====

The ECO now repairs hold with an 18 ps margin in place of 12 ps, to leave at
least 6 ps at FF at sign-off (specification, section 15.9). On the routed
database of F5, which equals F3's, it split the same nine clock leaves for
29 port registers as F4 and then found 9,390 endpoints below the margin,
where F4 found 1,128 below 12 ps. It inserted 9,193 hold buffers (2.9% of the
cell area) and left 8,927 nets to route again, against 1,155 buffers and
1,126 nets in F4.

.. code-block:: text

   ECO before   setup     7.80 ps  hold     1.89 ps  tns       0.00 ps
   Port registers of core_clk: 9 leaves split, mean slow 359.2 fast 224.3
   [INFO RSZ-0046] Found 9390 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9193 hold buffers.
   ECO nets rerouted: 8927

The incremental route took 22 and 21 minutes for its first two iterations
(7,638 and 1,030 violations, against 1,511 and 310 in F4), then stopped on a
pin without an access point. The ECO's fallback then removed every signal
wire and began to route the whole layout again.

.. code-block:: text

   [ERROR DRT-1231] Pin u_clip.stage1_slope\[41\]$_DFF_P_/SI does not have access point
   ECO incremental route stopped: DRT-1231
   Step incremental route, stopped    3278 s

A session of the flow on F5's routed database before the ECO, with its
extracted parasitics at both corners, counted the register data pins by hold
slack. The tree and global-route repairs use a 10 ps margin, so most pins
sit just above it, and most of them are scan inputs.

===================  ===========  ======
Hold slack below     Scan inputs  Others
===================  ===========  ======
3 ps                 4            0
6 ps                 25           6
9 ps                 143          26
12 ps                979          136
15 ps                3,924        432
18 ps                8,500        893
24 ps                15,977       2,270
===================  ===========  ======

Raising the margin from 12 to 18 ps therefore buys about 8,000 buffers, mostly
on scan paths, to move one functional path.

That path's loss was then traced on F4's own databases, at FF, in flow
sessions that read each database with the parasitics it had. F4's worst hold
path at FF runs from ``u_raster.g_lane[0].u_lane.stage4_right[1]`` to
``u_raster.pix_area[1]``, which is clocked by ``clkbuf_leaf_275_core_clk_regs``
below ``clkbuf_5_21_0_core_clk_regs``. The ECO's port-leaf split hung four
new leaf buffers on the input net of that leaf, which took the tree buffer's
fanout from 11 to 15. The repair timed the new clock nets on estimates,
before they had wires, and saw no change. Once they were routed and
extracted, leaf 275 switched 7.6 ps later and the capture clock arrived
9.9 ps later.

.. code-block:: text

                                       leaf 275 delay  capture clock  hold slack
   routed, before the ECO (route SPEF)     56.19 ps       279.09 ps     12.69 ps
   after the ECO's repair (route SPEF)     56.19 ps       279.09 ps     12.69 ps
   after the ECO's route (F4 final)        63.77 ps       289.02 ps      3.23 ps

The 8.8 ps lost after the repair therefore come from the port-leaf split's
new clock wires and not from the margin. The next ECO should route and
extract the split's clock nets before it repairs hold, or hang the new leaves
where they do not load a slow tree net, and keep the 12 ps margin for the
rest.

3 Not run or open
=================

Nothing after the ECO route ran: no final database, GDS, views, sign-off or
project checks. The routed database before the ECO is kept in the build
folder, so the next ECO starts from it. The hold target of 6 ps at FF is not
met by any run yet (F4: 3.2 ps).
