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

The ECO read the route's extraction at both corners and found setup 18.7 ps
short and hold met by 1.0 ps, with no port register more than 35 ps from its
clock's mean, so no leaf was split. The setup repair resized two cells
(+5.2 ps on its own timing), and the hold repair, with its 12 ps margin, put a
buffer on each of 1,330 endpoints, most of them scan inputs.

.. code-block:: text

   ECO before   setup   -18.73 ps  hold     0.97 ps  tns     -77.71 ps
   Port registers of core_clk: 0 leaves split, mean slow 410.3 fast 256.1
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0046] Found 1330 endpoints with hold violations.

The incremental route, at 6 threads, stopped after 31 minutes on a pin that
the repair had not touched, beside new buffers, and had peaked at 41.7 GB:

.. code-block:: text

   [ERROR DRT-1231] Pin u_front.ram_wdata\[0\]\[31\]$_DFFE_PP_/SE does not have access point
   ECO incremental route stopped: DRT-1231

The routing session's fall-back then removed every signal wire to route the
whole block again, which F5 had not finished in an hour. It was stopped, and
``flow/eco_route.tcl`` now first removes only the wires of the nets whose pins
the router names in its log and routes again, keeping the full reroute for a
second stop. The first session with that script stopped on the same pin after
22 minutes and then on its own lookup, which had unescaped the router's pin
name (``eco_route: no instance for pin ...``), while the database keeps the
escaped one. With the lookup fixed, the pin's net (``net10016``, a
scan-enable branch) was found on the ECO's database, and the routing session
was started a third time. That session stopped on the same pin after 25
minutes, removed ``net10016``'s wires and began the second incremental
route, which was still running when this record was committed:

.. code-block:: text

   ECO incremental route stopped: DRT-1231
   Step incremental route, stopped    1515 s
   ECO net rerouted for a pin without access: net10016

4 Not done
==========

At this record's commit, F6 has no routed ECO, no final database and no
sign-off run, so it gives no sign-off figures. Its scan chains are 40 of 562
flops, over the bar of 500, which the present RTL fixes with 48 chains. The
final pass must run on the present commit from an empty build folder.

5 Hold on the routed layout, and a trial of the revised ECO
===========================================================

After the stop, two timing sessions were run on F6's databases (OpenROAD,
the flow's own corner setup, one session each):

- On the extracted route (``route/6_route.odb`` with its SPEF), the hold
  endpoints at or below each slack at either corner were counted from
  ``report_checks -path_delay min -format end``:

  ======== ===== ===== ===== ===== ===== ===== ===== ===== =====
  below    2 ps  4 ps  6 ps  8 ps  10 ps 12 ps 14 ps 16 ps 18 ps
  ======== ===== ===== ===== ===== ===== ===== ===== ===== =====
  count    5     14    65    187   530   1,326 2,853 7,023 10,763
  ======== ===== ===== ===== ===== ===== ===== ===== ===== =====

  Of the 187 below 8 ps, 133 are scan inputs; 113 lie in the rasterizer and
  52 in the clipper.
- The global-route stage's database (``grt/5_grt.odb``) was routed globally
  again with the stage's settings and timed on global-route parasitics. Its
  hold was 2.3 ps at worst, against the 10 ps that the stage had repaired
  to on its own incremental routes. Between that global route and the
  detailed route, the hold of the 29,975 endpoints found in both lists moved
  by -0.64 ps on average, but by -9.1 ps at the first percentile and by
  -19.7 ps at worst, the worst 25 nearly all in the clipper's second
  divider (``u_clip.g_divide[1]``). Applying each endpoint's difference to
  a wider margin at the global-route stage gives:

  ====================== ======================== =====================
  margin at global route buffers there (estimate) routed below 8 ps
  ====================== ======================== =====================
  10 ps                  67                       186
  12 ps                  969                      165
  14 ps                  2,466                    135
  16 ps                  6,106                    101
  18 ps                  9,355                    45
  ====================== ======================== =====================

  A wider margin there therefore does not spare the ECO its buffers, and
  the global-route margin stays at 10 ps.

``flow/eco.tcl`` was then changed: setup is repaired first by
threshold-voltage swaps alone, a swapped cell whose pins and obstructions on
the routing and cut layers equal its former master's keeps its wires and
place, and hold is repaired to 8 ps (sign-off asks for 6 ps at FF).
``flow/eco_route.tcl`` does not start the router when no net has lost its
wires. The changed repair session was run on F6's routed database at
3 threads (``BUILD_DIR`` set to a trial folder). Its VT swaps alone met setup,
and it placed 189 hold buffers, against 1,330 at the former 12 ps margin. The
count of nets to route below was taken while the layout check still
compared the implant layers too, so the two swapped cells counted as
changed; the check now compares routing and cut layers only, and finds the
kit's R, L and SL flavours of NAND2x1, AO21x1 and SDFHx1 equal and NAND2x1
and NAND2x2 different:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   ECO setup    setup     5.19 ps  hold     0.97 ps  tns       0.00 ps
   [INFO RSZ-0046] Found 187 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 189 hold buffers.
   ECO repaired setup     5.19 ps  hold     8.02 ps  tns       0.00 ps
   ECO nets to route: 380

The trial was not routed, since the final pass was running beside it and
the router needs most of the machine's memory.

The incremental route's stops were read against the router's public source:
DRT-1231 is raised when a routing worker takes in a pin of a net and none of
the pin's access points, computed again in the ECO's session, lies inside
the worker's box. The log of the stopped session also shows that the
router's first iteration went over the whole block (track assignment of
1.18 million wires, 17 minutes), so an incremental route costs at least
that, however few nets it routes.
