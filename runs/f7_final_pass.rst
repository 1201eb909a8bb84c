.. ======================================================================
.. f7_final_pass.rst    Run F7: the final pass of the exact lanes
.. ======================================================================

=================================
Run F7: final pass, exact lanes
=================================

F7 is the pass of the present RTL from an empty build folder through
``make signoff``. The build folder was emptied, and ``make signoff`` was
started on commit 399786d (2026-12-21, 08:56 UTC, the machine otherwise idle
but for short timing sessions of section 6).

Every stage up to the route ran at 6 threads: ``ROUTE_THREADS`` is set on the
route and ECO targets, and make passes a target's variables on to the
prerequisites it builds.

1 Commits during the pass
=========================

The pass ran in two invocations of ``make signoff`` on one build folder. Each
stage reruns when the content of its inputs changes, so the second
invocation kept the stages whose inputs were unchanged.

- 53fff8d changed only ``flow/eco.tcl`` and ``flow/eco_route.tcl`` (and
  documents), before the ECO stage began (section 6 of run record F6).
- The first invocation stopped in the global-route stage on EST-0104
  (section 3). 0632469 changed ``flow/grt.tcl`` alone, and the second
  invocation, started at 10:31 UTC, kept synthesis, floorplan, placement and
  the clock tree (their stamps were unchanged) and ran the global-route stage
  and the stages after it.

2 Synthesis to clock tree
=========================

==========================  ==========================================================
Stage                       Result
==========================  ==========================================================
Synthesis                   154,274 cells, 22,261.6 um2 (LVT 29.5%, RVT 70.5%)
Floorplan                   54.52% starting utilization in the frozen outline
Placement                   22,205 scan flops in 48 chains, longest 467; timing-driven
                            placement 2,226 s; setup -122.4 ps before repair, +0.12 ps
                            after it, -9.2 ps after legalization
Clock tree                  setup -159.4 ps and hold -120.4 ps on the built tree;
                            setup repair to -15.2 ps (152 endpoints, 884 cells resized);
                            hold repair of 5,914 endpoints with 10,699 buffers (+3.2%
                            area); -73.9 ps and hold +9.8 ps after legalization
==========================  ==========================================================

The clock-tree stage's worst path after hold repair starts at
``u_raster.g_bound[1].g_height[0].sum[7]``, whose output also feeds the scan
input of the next flop in its chain: the hold repair put three buffers (92 ps
at SS) in front of the placement buffer that drives both, and so on the
functional path. F6's clock-tree stage had repaired setup to +0.24 ps before
hold and ended at -21.8 ps.

3 Global route
==============

The first invocation's global-route stage split seven leaves of
``core_clk`` for port registers up to 39.3 ps late at SS, the first split at
this stage in any run, and then stopped:

.. code-block:: text

   Port registers of core_clk: 7 leaves split, mean slow 487.9 fast 301.9
   [ERROR EST-0104] inconsistent parasitics state
   Error: grt.tcl, 78 EST-0104

The split edits the netlist outside the resizer, and the parasitic estimator
keeps a record of the nets so changed, which makes the resizer refuse to
start. A trial on F7's clock-tree database (one clock leaf split by hand, as
the stage does) stopped the same way on ``repair_timing`` and
``repair_design``, and did not stop when a placement estimate was made after
the edit. The stage now makes a placement estimate and then the global-route
estimate again after the split (0632469).

The second invocation's stage:

.. code-block:: text

   Step global route                   562 s
   worst slack max -131.06
   worst slack min -4.57
   Port registers of core_clk: 7 leaves split, mean slow 487.9 fast 301.9
   [INFO RSZ-0094] Found 3013 endpoints with setup violations.
       final |      15 |    1140 |      294 |      9 |    63 |    +0.1% |    0.013 |        0.0 |        0.0 |      0 | u_clip.g_stage3\[1\].far\[49\]$_DFF_P_/D
   [INFO RSZ-0046] Found 594 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 589 hold buffers.
   Design area 24899 um^2 62% utilization.
   worst slack max -29.03
   worst slack min 9.62

Global routing ended with no overflow on any layer (M2 57.1% used, M3
41.8%, M4 33.3%). The latest port register of ``core_clk`` stood 30.4 ps
after the mean at SS after the split, against 39.3 ps before it.

4 Detailed route
================

Detailed routing at 6 threads ended with no violations after 2 h 8 min and
peaked at 44.6 GB, the same as F6's 44.7 GB at 8 threads, so the memory of
the router is nearly all design data and 6 threads bought no headroom. Each
of its first iterations took longer than at 8 threads (iteration 0, 41 min
against 23; iteration 1, 44 min against 26; iteration 2, 26 min). The
antenna check found no violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37763.
   [INFO DRT-0267] cpu time = 03:56:50, elapsed time = 00:41:22, memory = 40720.48 (MB), peak = 41655.36 (MB)
   [INFO DRT-0199]   Number of violations = 4731.
   [INFO DRT-0267] cpu time = 04:14:18, elapsed time = 00:44:28, memory = 42680.41 (MB), peak = 44565.02 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:49:23, elapsed time = 02:08:28, memory = 41161.12 (MB), peak = 44565.02 (MB)
   [INFO ANT-0002] Found 0 net violations.

The routed ECO read the route's extraction at both corners and found setup
met by 3.0 ps and hold 2.7 ps short:

.. code-block:: text

   ECO before   setup     2.98 ps  hold    -2.71 ps  tns       0.00 ps

The route stage's own report after its extraction read +60.6 ps and
-49.7 ps, as F6's read +70.7 and -44.7 ps where its ECO read -18.7 and
+1.0 ps. That report follows ``extract_parasitics`` in the routing session,
while the ECO reads the written SPEF into each corner. Which corners the
in-session extraction annotates was not checked; the report is not used for
any decision, and the difference is not yet run down.

5 Routed ECO
============

The first ECO session stopped in the port-leaf split:

.. code-block:: text

   Error: eco.tcl, 87 invalid command name "NULL"

Ten port registers of ``core_clk`` stood 35.2 to 35.9 ps after the mean at SS
on the routed layout, over the ECO's 35 ps, and the split named its new
buffer ``clkport_core_clk_0``, the name of the global-route stage's first
split buffer, so no buffer was made. The split procedure counts its names
from 0 at each call. Fixing it there would change an input of the
global-route stage and route the block again, so the ECO now renames the
global-route stage's split buffers and their nets (``clkport_grt_...``) before
its own split (2592478). The procedure still fails with a bare "NULL"
message when a name is taken; that stays listed as a weakness.

The second ECO session split four leaves for ten port registers 35.1 to
35.9 ps late, two of them on the global-route stage's split nets. The split
took hold from -2.7 to -10.7 ps, as F4's ECO split had cost hold. Setup was
met by a VT swap, but the hold repair's 362 buffers then left setup at
-12.7 ps, and the stage had no setup repair after hold:

.. code-block:: text

   Port registers of core_clk: 4 leaves split, mean slow 426.4 fast 265.2
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   ECO setup    setup     2.98 ps  hold   -10.66 ps  tns       0.00 ps
   [INFO RSZ-0046] Found 348 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 362 hold buffers.
   ECO repaired setup   -12.72 ps  hold     8.00 ps  tns    -212.75 ps
   ECO nets to route: 731

That session was stopped before its route. The ECO now repairs setup again
after hold (VT swaps first), then hold once more without giving up setup
(75d0084), and the third session ran from there.

The third session ended its repair with setup and hold both met on its own
timing (the routed parasitics for untouched nets, estimates for the new
ones), two more VT swaps restoring setup:

.. code-block:: text

   ECO hold     setup   -12.72 ps  hold     8.00 ps  tns    -212.75 ps
   [INFO RSZ-0094] Found 43 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0033] No hold violations found.
   ECO repaired setup     1.69 ps  hold     8.00 ps  tns       0.00 ps
   ECO nets to route: 731
   Step repair                         244 s

The incremental route began at 14:01 UTC. Its pin access took 13 minutes at
6 threads, and at 50% of its first iteration it raised DRT-1231 on a
scan-enable pin that the repair had not touched, as F6's route had on another
flop's scan-enable pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_front.edge_yt\[10\]$_SDFFE_PN0P_/SE does not have access point

The session carries the iteration to its end and then removes the wires of
the named pin's net and routes again (section 3 of run record F6). This
record was committed while that iteration ran, and the session was ended
with it; the ECO stage reruns from its repair in the next invocation.

Of the three ECO cells nearest F6's failing flop, one (``hold22979``, two
rows below and 0.9 um to the west) was new in F6's ECO and two were there
before it, so the stops are not plainly tied to a new cell abutting the
failing flop.

6 The routed ECO's route
========================

The route's DRT-1231 was read on the ECO databases of F6 and F7 with an
OpenROAD Python session. F7's failing pin, the scan enable of
``u_front.edge_yt[10]`` (an SDFHx1 at x = 95.526 um), is an M2 bar from
x = 95.737 to 96.755 um. The kept M2 wire of its net, ``net10251``, comes in
from the west along the bar and ends on it at x = 95.760 um, which is gcell
line 168 of the 0.57 um grid, the west edge of a first-iteration worker
(seven gcells wide, lines 7k). The router cuts kept wires at its workers'
edges and makes a pin a terminal of the worker where a wire end lies on it;
the pin's access points then all lay outside that worker. F6's failing pin,
the scan enable of ``u_front.ram_wdata[0][31]``, held the same kind of end,
an M2 end of its own net at x = 31.920 um (line 56).

``flow/eco_pin_ends.py`` lists every wire end of a net that lies on a pin of
the same net, on the pin's layer, on any gcell line. On F7's ECO database it
found 176 such ends on 92 nets (58 scan enables, 50 scan inputs and 50 data
pins of SDFHx1 flops, 16 SRAM pins, 2 others), both failing pins among them
(F6's database: 182 ends on 98 nets, its failing pin among them). Most lie
on lines 7k + 2 and 7k + 5, where the main route's later iterations met; 5
lie on lines 7k. The ECO now removes the wires of these nets before its
route (7461d3a), which leaves 828 nets to route, and keeps the log-driven
retry and the full reroute behind it.

The fourth ECO session (7461d3a, 14:56 UTC, 6 threads) repaired exactly as
the third, and its route passed the point where the third had stopped and
raised no DRT-1231. It routed for 1 h 42 min (pin access and track
assignment included) and peaked at 43.3 GB, but ended with five M1
violations, which iterations 6 to 64 did not clear:

.. code-block:: text

   ECO wire ends on pins at gcell lines: 176 on 92 nets
   ECO nets rerouted for wire ends on pins at gcell lines: 92
   ECO nets without wires: 828
   iterations 0 to 5: 1450, 325, 288, 19, 5, 5 violations; iteration 64: 5
   violation type: Short
           srcs: inst:_202819_ net:clknet_5_18_0_core_clk_regs
   violation type: Short
           srcs: net:_069245_ inst:clkport_core_clk_2
   [WARNING DPL-0006] Site aligned check failed (4).
    clkport_core_clk_0
    clkport_core_clk_1
    clkport_core_clk_2
    clkport_core_clk_3
   [ERROR DPL-0033] detailed placement checks failed.

All five lay beside two of the ECO's four new split buffers, which
``check_placement`` after the route found off the site grid (the third at
y = 59.605 um, between rows). The ECO records each cell's master and place
by name before its repair, and locks every recorded cell whose layout is
unchanged through the legalization. It recorded them before renaming the
global-route stage's split buffers, so each new buffer found the record of
the old buffer of its name, was locked, and kept the position that the
split had computed. The rename now comes before the records, and
``check_placement`` runs right after the ECO's legalization, so that such a
cell stops the stage before its route (4a08986).

The fifth ECO session (4a08986, 16:48 UTC, started as
``make signoff ROUTE_THREADS=8``, so the ECO ran at 8 threads while every
stage before it kept its stamp) split the same four leaves, repaired to the
same figures and legalized 368 cells, and ``check_placement`` passed. It
left 723 nets to route, 820 with the 92 nets of the wire ends. The route
raised no DRT-1231 and ended clean in 61 minutes (pin access 11 minutes),
peaking at 43.7 GB; the antenna check found no violation. The extraction of
the whole layout that follows read setup 0.8 ps short and hold at +0.91 ps,
both in the flow's mode (the scan inputs free):

.. code-block:: text

   ECO repaired setup     1.69 ps  hold     8.00 ps  tns       0.00 ps
   ECO nets to route: 723
   ECO nets without wires: 820
   iterations 0 to 4: 1418, 320, 283, 14, 0 violations
   [INFO DRT-0267] cpu time = 05:37:33, elapsed time = 00:49:01, memory = 41221.59 (MB), peak = 43690.30 (MB)
   [INFO ANT-0002] Found 0 net violations.
   ECO after    setup    -0.80 ps  hold     0.91 ps  tns      -0.80 ps

A timing session on the routed ECO's database and SPEF (slow and fast
corners, the flow's SDC) found the four worst hold endpoints at FF on
``u_raster.walk_step[50]``, ``[57]``, ``[58]`` and ``[63]`` (D pins, 0.91 to
1.25 ps), then scan inputs from 2.6 ps. The worst path is captured through
``clkbuf_leaf_76_core_clk_regs`` (49.8 ps at FF), a leaf of
``clknet_5_18_0_core_clk_regs``, the net on which the ECO hung its split
buffers ``clkport_core_clk_2`` and ``clkport_core_clk_3``. The repair had
timed the split's new clock wires on estimates, so its 8 ps of hold did not
survive their route: this is the mechanism of F4's loss (run record F5),
met again. The one setup miss is ``u_raster.bound_boundary[419]`` at SS
(-0.80 ps; the next is +1.02 ps).

The final stage, GDS and views were then built from that routed ECO, and
``signoff run`` followed. It was stopped at 18:52 UTC, after 27 of
its checks, once the cause of its two failures was known and the swap stage
of section 7 was written; its output was kept outside the build folder. Its
failing and passing checks up to then:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 733 s
           fail setup/func/SS: -0.000797 ns (at least 0), u_raster.g_bound[1].g_height[0].sum[7]$_DFF_P_/QN to u_raster.bound_boundary[419]$_SDFF_PP0_/D; 1 of 45327 endpoints miss, by 0.000797 ns in all
   FAIL  clocks       14 of 16 items passed, 1584 s
           fail slew/func/TT: 74.265 ps (at most 60), u_clip.stage4_p[44]$_SDFF_PP0_/CLK; 9 of 22213 pins over
           fail slew/shift/TT: 74.265 ps (at most 60), u_clip.stage4_p[44]$_SDFF_PP0_/CLK; 9 of 22213 pins over
   PASS  lvs, drc (89 of 442 windows), ir, power, gatesim, equiv, crossings,
         parasitics, electrical, corners, macros, exceptions, constrained, sdc,
         bench, coverage, mutants, design, size, placement, structure, grid, lock

Its worst hold at FF was +0.9 ps in both modes, as the flow had read.

The clock slew was read again in a TT timing session on the routed ECO (the
flow's SDC in mode ``func``, the one SPEF): 9 register clock pins over
60 ps, three on ``clkbuf_leaf_15_u_clip.g_stage_icg[4].u_icg.gated_clk``
(13 sinks, up to 74.3 ps) and six on ``clkbuf_leaf_196_core_clk_regs``
(25 sinks, up to 66.4 ps), both BUFx8_ASAP7_75t_L. With both buffers made
SLVT in the same session the worst stayed at 71.8 ps, so the slew comes from
the leaves' wires, and a split or a larger buffer, which moves wires, is
needed. It is listed in ``signoff/pending`` with these figures (f9318ca).

7 Threshold-voltage swaps on the routed ECO
===========================================

``flow/eco_swap.tcl`` (4b52395, 2603856) reads the routed ECO and its
extraction and changes only cells between threshold-voltage flavours of one
layout, which it checks, so no wire moves. On the worst setup path it makes
cells one flavour faster while the path gains; for each hold endpoint below
8 ps at FF it makes the launching register RVT where the worst setup path
through it keeps 3 ps. The resizer's own swap move crashed in this session
(``grt::GlobalRouter::addDirtyNet`` under ``swapMaster``, the database being
read without a global route), so the stage swaps with ``replace_cell``. A
first trial that swapped every launching register without the setup guard
took setup to -17.0 ps. The stage, at 8 threads:

.. code-block:: text

   SWAP before   setup    -0.80 ps  hold     0.91 ps  tns      -0.80 ps
   SWAP setup hold22575 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, u_raster.bound_boundary[419]$_SDFF_PP0_/D -0.80 -> 5.85 ps
   SWAP hold: 45 launching registers below 8.0 ps, 44 swapped, 1 kept for setup
   SWAP cells swapped between flavours of one layout: 45
   SWAP after    setup     2.67 ps  hold     4.82 ps  tns       0.00 ps

The worst hold left, 4.82 ps at ``u_front.u_engine.pass_word[3]``'s scan
input, is below the 6 ps that the block must leave at FF; its launching
register was kept for setup. The final stage now starts from this
database, and ``make signoff`` was started again on 2603856 at 19:00 UTC.

8 Sign-off of the swapped layout
================================

``make signoff`` on 2603856 (19:00 UTC, ``ROUTE_THREADS=8`` on the command
line, every stage up to the routed ECO kept by its stamp) ran the swap
stage, the final stage, the GDS, the views and ``signoff run -j 8``. Its
checks, with the clock slew listed in ``signoff/pending``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 954 s
   OPEN  clocks       14 of 16 items passed, 1984 s
           fail slew/func/TT: 74.265 ps (at most 60), u_clip.stage4_p[44]$_SDFF_PP0_/CLK; 9 of 22213 pins over [open: ...]
   PASS  lvs, drc (89 of 442 windows), ir, power, gatesim, equiv, crossings,
         parasitics, electrical, corners, macros, exceptions, constrained, sdc,
         routing, rtl, goals, bench, coverage, mutants, design, size,
         placement, structure, grid, lock
   N/A   levels, antenna, frozen, rebuilt

The run ended with the verdict below, and ``make checks`` after it passed
four of its six checks:

.. code-block:: text

   FAIL  faults: unreset_tlast - the command fails without the fault: make[1]: *** [flow/checks.mk:104: check-reset-x] Error 1
                 stretched_die - the command fails without the fault: make[1]: *** [flow/checks.mk:113: check-outline] Error 1
   FAIL  record       10 of 18 items passed
           fail bench_cycles - 28618, recorded as 26266 (within 525)
           fail synth_cells - 1.5084e+05, recorded as 1.4041e+05 (within 2.81e+03)
           ... (power_mw 77.571 against 79.794, and five more of F4's figures)
   figures: synth_cells=1.5084e+05 cell_area_um2=21700 wire_length_um=7.8254e+05 power_mw=77.571 setup_slack_ns=0.002666 hold_slack_ns=0.00713
   SIGNOFF FAIL frac_slice (not signed off): 27 passed; failed: faults, record; open: clocks; not applicable: frozen, antenna, rebuilt, levels
   SCAN CHECK PASSED: 48 chains, 600 shifts each
   RESET X CHECK FAILED: simulation exit 12, see build/frac_slice/checks/reset_x_rtl.log
   VT CHECK PASSED
   OUTLINE CHECK FAILED: 1 misses
   M7 TRACK CHECK PASSED

The two faults failed because their commands, the project's reset and
outline checks, fail on the clean design too, as ``make checks`` shows:

- ``check-reset-x`` does not compile the RTL: Icarus Verilog cannot
  elaborate the port expressions of ``u_raster.u_resolve`` that index
  ``lane_weight`` and ``lane_excess`` by the variable ``job``
  (``rtl/frac_raster.sv``, lines 546 to 550, added with the exact lanes),
  so the check stops before its netlist half. The same RTL passes sign-off's
  bench and synthesis; the check needs another simulator for its RTL half,
  not a change of the design.
- ``check-outline`` reads a starting utilization of 54.52% against the
  planned 52% +- 0.71. The exact lanes raised it inside the frozen outline,
  which the closure allowed; the check still holds the plan of the RTL
  freeze, and neither the check nor ``signoff/pending`` says so yet.

The record compares the run's figures with ``runs/signoff.csv``, which
still holds run F4's; it is written by ``signoff run --record``, which was
not run.

Sign-off's worst slack by mode and corner (its reports under
``timing/MODE/CORNER``):

========  ======  ==========  ==========
Mode      Corner  Setup       Hold
========  ======  ==========  ==========
func      SS      +2.7 ps     +21.1 ps
func      TT      +163.1 ps   +13.0 ps
func      FF      +234.3 ps   +7.1 ps
shift     SS      +716.8 ps   +21.1 ps
shift     TT      +790.7 ps   +13.0 ps
shift     FF      +830.8 ps   +7.1 ps
========  ======  ==========  ==========

The worst setup path is ``u_sweep.range_left[3]`` to
``u_sweep.order_left[124]``; the worst hold path at FF is
``u_sweep.u_order.pair_second_multiplier[26]`` to
``u_front.u_records.slot[0][64]``. Sign-off's hold at FF, 7.1 ps in both
modes, is above the 6 ps that the block must leave. The flow's own reading
of the same layout, 4.82 ps on a scan input, is taken with ``scan_en`` and
``test_mode`` free, which no mode has. The static drop with ideal supplies
at the 24 M7 pins of each net is 10.4 mV (1.49%) on VDD and 6.7 mV (0.95%)
on VSS.

9 Not done
==========

- The clock slew at TT (section 6) needs a routed ECO that moves wires.
- The closing step, a second ``make signoff`` from an empty build folder
  on the final commit, has not been run. F7 spans commits 399786d to
  2603856; only flow scripts changed between its stages, and each was
  committed before the stage that reads it ran.
- Release 1.0 is not made: the verdict is not SIGNOFF PASS.
- ``check-reset-x`` and ``check-outline`` fail on the present design
  (section 8), which also fails sign-off's faults; the figure record needs
  a run with ``--record``.

Weaknesses found in this pass and not yet fixed:

- ``split_late_port_leaves`` (``flow/eco_ports.tcl``) names its buffers from
  0 at each call and stops with a bare "NULL" message on a name that is
  taken; the ECO works round it by renaming the earlier buffers first.
- The routed ECO times the new clock wires of its port-leaf split on
  estimates; in F7 their route took about 7 ps of hold from the paths
  captured below them, which the swap stage only partly made up.
- ``flow/eco_swap.tcl`` repeats the layout comparison of ``flow/eco.tcl``
  (``master_shapes``); one copy should serve both when the ECO next reruns.
- The route stage's own timing report disagrees with the ECO's reading of
  the same extraction (section 4).
