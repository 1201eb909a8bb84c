.. ======================================================================
.. f6_exact_lanes_pass.rst    First pass of the exact lanes
.. ======================================================================

=====================================
F6: first pass of the exact lanes
=====================================

Run F6 takes the RTL with the exact lanes of review case R3 (commit 89ade4b)
from an empty build folder through synthesis, placement, tree, global and
detailed route and the routed ECO, at 8 threads (6 for the ECO). It was a
burn-down pass, run to find what the final pass must change, and four
things were changed while it ran: the scan chains went from 40 to 48
(commit 9382098, after the floorplan), the floorplan check's utilization
target, and two unreachable RTL branches (commit 06db268). None of them
reaches a database of this run, which keeps 40 chains of 562 flops.

1 Synthesis to global route
===========================

Synthesis (run P7) gave 154,081 cells and 54.53% starting utilization in the
frozen outline. The stages took 49 minutes for placement, 15 for the tree and
35 for global route. The figures below are each stage's own, on estimated or
global-route parasitics.

===========================  ==============  =============  ==========================
Stage                        Worst setup     Worst hold     Repair
===========================  ==============  =============  ==========================
Placement, before repair     -129.9 ps       ideal clocks   987 endpoints
Placement, after repair      +0.03 ps                       149 cells resized
Tree, before repair          -164.4 ps       -109.4 ps      2,526 setup endpoints
Tree, after repair           -21.8 ps        +9.6 ps        6,674 hold buffers
Global route, before repair  -72.9 ps        -10.8 ps       3,042 setup endpoints
Global route, after repair   -26.5 ps        +9.7 ps        1,045 hold buffers
===========================  ==============  =============  ==========================

The worst endpoints before each repair were the rasterizer's new height sums
(``u_raster.bound_boundary`` and ``u_raster.walk_height``: a 74-bit add and a
compare against ``|S|`` in one cycle), and the repairs closed them with Vt
swaps and sizing. After the global route's repair the worst path was an input
port path through hold buffers (``s_axis_vtx_tvalid`` to
``u_front.u_ingress.back_data``). Global route had no overflow.

The global-route stage now splits a clock leaf for port registers more than
30 ps late, on global-route parasitics, so that the routed ECO no longer
times new clock wires on estimates (the cause of run F4's hold loss at FF,
run record F5). No port register was that late (the latest +27.1 ps), so no
leaf was split.

2 Detailed route
================

Detailed routing took 82 minutes and ended with no violations (39,305,
4,969, 2,987, 93, 11, 11 and 0 over its iterations). Its peak memory was
44.7 GB at 8 threads, against 42.1 GB for run F5, too close to the machine's
47 GiB, so the final pass routes at 6 threads. On the extracted route, setup
was met by +70.7 ps and hold missed by 44.7 ps before the ECO.

.. code-block:: text

   [INFO DRT-0267] cpu time = 03:14:39, elapsed time = 00:26:08, memory = 40726.36 (MB), peak = 44714.67 (MB)
   Step detailed route                4920 s
   worst slack max 70.68
   worst slack min -44.69

3 Routed ECO
============

ECO_RESULTS
