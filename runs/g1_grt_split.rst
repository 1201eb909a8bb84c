.. ======================================================================
.. g1_grt_split.rst    Run G1: slow clock leaves split at global route
.. ======================================================================

====================================================
Run G1: slow clock leaves split at the global route
====================================================

G1 reruns the global-route stage of release 1.2 with the split of slow
clock leaves moved into it from the routed ECO. Its build folder is a copy
of a build of commit 490d895 (release 1.2) taken after the clock tree, which
had run at 8 threads. Only the global-route stage's inputs changed, and it
ran at 4 threads on 2026-12-22 from 20:54 UTC, beside other jobs on the
machine.

1 Cause
=======

Until release 1.2 the routed ECO split every clock leaf whose slowest
register clock pin read over 62 ps at SS on the routed extraction, and then
repaired timing before routing the new nets. Reading a SPEF removes the
estimates, so the repair timed the new leaf nets on no wire (EST-0027). In
run F8 this put one split leaf's four registers 59 ps later at FF once
routed than the repair had seen, and hold at FF came out at 1.21 ps after
the swap stage's launch swaps. The swap stage has made up for it since run
F9 by faster clock buffers above the capture leaf (run records F8 and F9).

2 Change
========

The global-route stage now splits slow leaves after its design repair and
before it balances the port registers, on the global-route parasitics. The
split nets are routed by an incremental global route and estimated again,
so the stage's own timing repair, the detailed route and the ECO's
extraction all see their wires. The routed ECO no longer splits slow
leaves. The layout comparison of the ECO and swap stages stands once, in
``flow/eco_layout.tcl``, which both source, and each stage's input list in
the Makefile names the files that its scripts source.

The threshold is 60 ps at SS. The limit is 60 ps at TT, and over run F7's
25 slowest routed leaves the slew at TT was 0.82 to 0.86 of the slew at
SS. At the highest ratio the limit is 69.8 ps at SS, and a leaf at 60 ps at
SS reads at most 51.6 ps at TT. The 8 ps left below the limit are for what
the detailed route adds to the global routes.

3 Stage log
===========

The stamps kept synthesis, floorplan, placement and the clock tree (only
``grt/inputs.sha changed`` is printed). Global routing gave the same slack
as in run F7, so the layout up to that point is F7's:

.. code-block:: text

   Step global route                  1638 s
   worst slack max -131.06
   worst slack min -4.57
   Leaf clknet_leaf_12_u_clip.g_stage_icg\[4\].u_icg.gated_clk: 67.9 ps at the slow corner;
        20 sinks stay ..., 4 move to clkslew_core_clk_0 at (226.0, 80.3)
   Leaf clknet_leaf_1_u_clip.g_stage_icg\[6\].u_icg.gated_clk: 61.0 ps; 21 stay, 3 move to clkslew_core_clk_1
   Leaf clknet_leaf_18_u_clip.g_stage_icg\[6\].u_icg.gated_clk: 64.1 ps; 18 stay, 6 move to clkslew_core_clk_2
   Leaf clknet_leaf_27_u_clip.g_stage_icg\[6\].u_icg.gated_clk: 63.3 ps; 19 stay, 1 moves to clkslew_core_clk_3
   Leaf clknet_leaf_15_u_clip.g_stage_icg\[4\].u_icg.gated_clk: 103.4 ps; 8 stay, 4 move to clkslew_core_clk_4
   Leaf clknet_leaf_196_core_clk_regs: 86.4 ps; 18 stay, 6 move to clkslew_core_clk_5
   Leaf clknet_leaf_256_core_clk_regs: 75.3 ps; 14 stay, 10 move to clkslew_core_clk_6
   Leaf clknet_leaf_25_u_raster.g_lane\[1\].u_lane.lane_clk: 68.4 ps; 12 stay, 12 move to clkslew_core_clk_7
   Clock leaves of core_clk over 60 ps at the slow corner: 8 split, slowest left 58.4 ps
   Clock leaves of cfg_clk over 60 ps at the slow corner: 0 split, slowest left 35.9 ps
   Step slow clock leaves               87 s
   Port registers of core_clk: 7 leaves split, mean slow 488.1 fast 302.0
   Port registers of cfg_clk: 0 leaves split, mean slow 121.7 fast 73.2

(Lines shortened.) The five leaves that F8's routed ECO split are among the
eight, and their sinks were divided as in F8. The
port-leaf split took seven leaves, as in F7 (mean 487.9 ps at SS there).

4 Clock slew
============

Four timing sessions outside the flow, each with one corner's Liberty
(SS or TT), read two of the stage's databases with the global routes that
they hold: the one written right after global routing, before the split,
and the stage's final database. The table below
gives the slowest register clock pin of each split leaf.

==========================================  =======  =======  ===========  ===========
Leaf                                        SS       TT       SS           TT
                                            before   before   after        after
==========================================  =======  =======  ===========  ===========
leaf 12 of ``u_clip`` stage-4 gate          67.9     55.0     42.3 / 15.6  31.6 / 11.2
leaf 1 of ``u_clip`` stage-6 gate           61.0     48.7     36.9 / 18.5  27.2 / 13.1
leaf 18 of ``u_clip`` stage-6 gate          64.1     49.8     35.8 / 17.5  26.5 / 12.5
leaf 27 of ``u_clip`` stage-6 gate          63.3     48.4     42.8 / 13.8  32.3 / 9.6
leaf 15 of ``u_clip`` stage-4 gate          103.4    89.1     40.2 / 41.9  30.5 / 32.4
``clknet_leaf_196_core_clk_regs``           86.4     77.9     27.6 / 19.0  19.7 / 13.7
``clknet_leaf_256_core_clk_regs``           75.3     62.0     36.3 / 22.4  27.1 / 16.1
leaf 25 of ``u_raster`` lane 1              68.4     55.9     26.8 / 32.8  19.1 / 23.8
==========================================  =======  =======  ===========  ===========

Slew is in ps. An "after" entry gives the kept leaf, then its new buffer
``clkslew_core_clk_0`` to ``_7`` in the order of the rows. Over the whole
of ``core_clk`` the slowest register clock pin went from 89.1 to 46.4 ps at
TT (14 pins over 60 ps before, none after) and from 103.4 to 58.6 ps at SS.
``cfg_clk`` stayed at 26.7 ps at TT. On global-route parasitics the
TT to SS ratio of the 15 slowest leaves ran from 0.76 to 0.90, higher for
the slower leaves; the leaves near 60 ps at SS read 0.76 to 0.80. The
global routes read the five leaves that F8 split 2 to 16 ps slower at SS
than F7's routed extraction did (67.9 against 65.9 ps up to 103.4 against
87.1 ps), so the threshold at this stage errs to the side of splitting.
The three leaves of the stage-6 gate (61.0 to 64.1 ps here) were not split
by F8's ECO, which read them below 62 ps on the routed layout.

5 Timing at the end of the stage
================================

The table below compares the stage's own timing report with that of the
unchanged stage.

================================  ==================  ==================
Figure                            Unchanged (F7)      G1
================================  ==================  ==================
Setup, SS                         -29.03 ps           -29.03 ps
Hold, SS and FF                   +9.62 ps            +9.77 ps
Setup endpoints before repair     3,013               2,716
Hold buffers inserted             589                 684
Leaves split for slew             none                8
Leaves split for port registers   7                   7
Latest port register, SS          +30.4 ps            +30.3 ps
================================  ==================  ==================

The setup repair reached +0.01 ps, as F7's did, and the hold repair and
the incremental route after it left -29.03 ps (``u_sweep.range_left[3]``
to ``u_sweep.order_left[49]``), F7's figure. The stage took 71 minutes at
4 threads, 27 of them in global routing.

The unchanged stage was not rerun on this copy: its figures are F7's, from
the same layout up to global routing (run record F7, section 3), at 6
threads.

6 Port leaves in the routed ECO
===============================

The routed ECO's own port-leaf split (35 ps) has the same weakness: its new
nets are timed on no wire, and in run F7 their route took about 7 ps of
hold from the paths captured below them. It was left as it is. The split
catches port registers that the detailed route made later than this stage
saw, so it can only be made once the route exists, and dropping it would
leave the port skew, 40.4 ps against 47.05 ps at SS in run F10, without a
guard. Timing it on its wires would need a route and an extraction between
the split and the repair, a second detailed route of about an hour in every
ECO. The global-route stage's split from 30 ps keeps the ECO's share small.

7 Stamps of a copied build folder
=================================

A stage's stamp hashes the output of ``sha256sum`` over its inputs, and
that output holds each file's path, the previous stage's database under the
build folder among them. The first ``make grt`` on the copied folder
therefore found the floorplan's inputs changed and began the floorplan
again; it was stopped, the folder copied afresh, and the floorplan,
placement and clock-tree stamps rewritten for the new path (the hashes of
the files themselves unchanged), with their file dates kept.

8 Not run
=========

- The detailed route (about 2 hours, 44 GB), the routed ECO, the swap
  stage, the final stage and sign-off were not run on G1's global route, so
  the clock slew at TT, hold at FF and the port skew after routing are not
  known.
- The unchanged global-route stage was not rerun at 4 threads (section 5).
- The ECO and swap scripts were run only on a placed database without
  wires, with the SPEF reader, the router and the repairs stubbed out:
  ``flow/eco.tcl`` ran to its end, and ``flow/eco_swap.tcl``'s layout check
  passed one flavour swap and stopped on a swap to another size.
