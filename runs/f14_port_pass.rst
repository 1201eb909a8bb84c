.. ======================================================================
.. f14_port_pass.rst    Run F14: late port registers and their split
.. ======================================================================

=================================================
Run F14: late port registers and their split
=================================================

F14 is ``make signoff`` from an empty build folder on commit e53e16d, the
commit whose sign-off found 17 of the 445 ``core_clk`` port registers more
than 47.05 ps from the mean (section 1). It ran in a clone of its own at
the default thread counts from 12:22 UTC on 2026-12-25. The global-route
stage of e53e16d was stopped in its timing repair once its port split had
been read (section 3), and the global and detailed route were run again
on commit 9dac46d, which changes only that split (section 4). The whole
run from the global route on was made again by ``make signoff`` on commit
f764283 from 18:14 UTC, and its sign-off was renewed with ``--record`` on
commit a2a3dd5 (section 7).
Synthesis, floorplan, placement and the clock tree are e53e16d's, and
9dac46d keeps them by their content stamps.

1 The miss
==========

Sign-off of commit e53e16d from a clean checkout, on two machines, failed
the port skew of ``core_clk`` in mode ``func`` at every corner, and the
record of the bench's figures (renewed since from the same RTL, commit
3fe9cb6):

.. code-block:: text

   port_skew/func/SS/core_clk: 0.069424 ns (at most 0.04705), u_queue.stored[3]$_SDFF_PN0_/CLK at 0.4805, mean 0.4111; 17 of 445 port registers over
   port_skew/func/TT/core_clk: 0.068848 ns (at most 0.04705), u_queue.stored[3]$_SDFF_PN0_/CLK at 0.3804, mean 0.3115; 17 of 445 port registers over
   port_skew/func/FF/core_clk: 0.070686 ns (at most 0.04705), u_queue.stored[3]$_SDFF_PN0_/CLK at 0.327, mean 0.2563; 22 of 445 port registers over

The record's bench figures were release 1.2's. Run T11, ``signoff run
signoff/frac_slice.toml --only bench --record`` on the RTL of e53e16d, wrote
the crossing correction's figures to ``runs/signoff.csv`` (commit 3fe9cb6),
and ``--only bench,record`` then passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 28 s
   PASS  record       4 of 4 items passed, 0 s
   figures: bench_pixels_per_lane_cycle=0.8404 bench_cycles=29242 bench_cycles_per_tile=609.2

``u_queue.stored[3]`` is the last flop of scan chain 41, so it drives
``scan_out[41]``; the scan chains run from the south edge to the north edge
(``place/scan_chains.rpt``). The other late port registers of F14's tree
are the pixel output registers ``u_accum.m_axis_pix_*`` and the last flops
of chains 45 and 46, all in the north-east of the core.

2 Clock tree
============

The stages up to the clock tree took what F13 took (run record F13): the
floorplan starts at 57.53% utilization, and the placement read -10.92 ps
after legalization. The clock-tree stage, which measures the latest
arrival at the slow corner, left 15 port registers late (it only reports
those) with the worst at +45.6 ps:

.. code-block:: text

   core_clk: mean arrival 490.6 ps over 22551 registers, 445 port registers
     u_queue.stored[3]$_SDFF_PN0_                                   536.1 ps,   45.6 from the mean
     u_accum.m_axis_pix_tdata[5]$_DFFE_PP_                          535.2 ps,   44.7 from the mean
     u_accum.forward_word[15]$_DFFE_PP_                             535.2 ps,   44.6 from the mean

Traced on the tree stage's database with estimated wires, all of them hang
below one branch buffer, ``clkbuf_5_29_0_core_clk_regs`` (BUFx12f at 231.6,
83.2 um), which drives eleven leaves. The leaf of ``u_queue.stored[3]``
(``clkbuf_leaf_233``, at 232.9, 145.0 um, 24 sinks) takes its input 58 ps
after the branch buffer's output and adds 67 ps itself, at SS:

.. code-block:: text

   == u_queue.stored[3]$_SDFF_PN0_ at 234.036 157.14 clk arrival 626.4
      clkbuf_leaf_233_core_clk_regs   BUFx8_ASAP7_75t_L    at 232.90 144.99 fanout 24 out-arrival 623.6 in-arrival 556.2
      clkbuf_5_29_0_core_clk_regs     BUFx12f_ASAP7_75t_L  at 231.55  83.16 fanout 11 out-arrival 497.8 in-arrival 468.2

(These arrivals include the source latency of the SDC, 90 ps above the
stage report's.)

3 The split beside the leaf
===========================

The global-route stage of e53e16d moved the port registers more than
30 ps after the mean to a BUFx8 beside their leaf, on the leaf's input net.
On global-route parasitics, its nine buffers took the worst port register
from +48.6 to +46.8 ps, and left the pixel registers of leaf 236 at
+36.4 ps. The same split, tried on the stage's first database
(``grt/5_1_route.odb``) with wires estimated from placement, made the worst
port register later, from +64.0 to +72.5 ps: the branch net now had 19
loads, its far end switched later (576 ps at the new buffer's input, 556
before at the leaf's), and from that slow edge the lightly loaded BUFx8
took 61 ps. Sign-off of e53e16d read 69.4 ps at SS on the routed layout.

The same database, with the new buffer hung on the same net beside its
driver instead, put every port register within 33.5 ps of the mean after
one pass. The other leaves of the branch came out about 4 ps later, which
put seven ``m_axis_pix_tuser`` registers, below 30 ps before, at +33.5 ps;
a second pass took them, and the worst port register was then +24.0 ps
(``u_sweep.end_slot[36]``). The slew at ``u_queue.stored[3]``'s clock pin,
now 74 um from its buffer, was 56.4 ps at the slower of the two corners,
against the limit of 60 ps at TT, which runs at 0.82 to 0.86 of the slew at
SS (specification, section 15.8).

Commit 9dac46d makes that the flow's split (``flow/eco_ports.tcl``; the
routed ECO uses it too, from 35 ps), and the global-route stage splits in
up to two passes.

4 Global route with the new split
=================================

The global-route stage of 9dac46d split nine leaves in its first pass,
eight of them beside ``clkbuf_5_29_0_core_clk_regs``, and one in its
second (seven ``m_axis_pix_tuser`` registers up to +35.9 ps). On
global-route parasitics the port registers then lay within -31.5 and
+29.8 ps of the mean:

.. code-block:: text

   core_clk: 22551 registers, 445 port registers, mean slow 474.0 fast 293.5 ps
     u_sweep.end_slot[17]$_DFFE_PP_                                 -31.5 ps
     u_front.u_engine.waiting[6][2]$_DFFE_PP_                       +29.8 ps
     u_sweep.order_left[172]$_DFFE_PP_                              -28.6 ps

The stage's setup repair ended at -0.15 ps with one endpoint failing, where
the stopped stage of e53e16d had ended at -16.3 ps with 355. After the hold
repair and the incremental route the stage read -26.37 ps of setup and
+8.73 ps of hold, with no overflow.

===============  ============  ==========
Stage            Ended (UTC)   Time
===============  ============  ==========
Synthesis        12:26         4 min
Floorplan        12:27         1 min
Placement        13:03         36 min
Clock tree       13:16         13 min
Global route     14:46         48 min (on 9dac46d, from 13:58)
Detailed route   16:44         1 h 58 min
Routed ECO       stopped       repair 16:44 to 16:49, route 16:50 to 17:43
===============  ============  ==========

5 Detailed route
================

The detailed route ran from 14:46 to 16:44 with 0 violations after its
sixth iteration (42,881, 5,688, 3,901, 144, 4, then 0; F10: 37,763 and
4,731 after the first two). The router's log gave 1 h 42 min 44 s and a
peak of 46,296 MB, 2,075 MB above F10's, against the machine's 48,327 MB
(``free -m``), with nothing else running:

.. code-block:: text

   [INFO DRT-0267] cpu time = 09:41:23, elapsed time = 01:42:44, memory = 41514.98 (MB), peak = 46295.55 (MB)

The route stage's own report, on its one extraction for both corners,
read -86.50 ps of hold; the routed ECO, which reads the same SPEF for each
corner, read -5.05 ps before its repair (section 6). No later stage uses
the route stage's report, and the difference was not looked into.

6 Routed ECO
============

The routed ECO ran on commit b4c97bf, whose stage inputs differ from
9dac46d's only in the comment of section 7. On the route's extraction,
before its own split, the latest port register stood +36.6 ps after the
mean, against 69.4 ps in the sign-off of e53e16d. The ECO split two more
leaves from 35 ps, again beside their drivers, and then read every port
register within -35.1 and +34.7 ps, with the two new clock nets timed on
no wire (EST-0027):

.. code-block:: text

   core_clk: 22551 registers, 445 port registers, mean slow 410.5 fast 255.6 ps
     u_accum.m_axis_pix_tdata[19]$_DFFE_PP_                         +36.6 ps
     u_accum.u_drain.read_ptr[1]$_SDFF_PN0_                         +36.2 ps
   (after the split)
     u_sweep.end_slot[17]$_DFFE_PP_                                 -35.1 ps
     u_accum.m_axis_pix_tuser[14]$_DFFE_PP_                         +34.7 ps

Its repair left setup at +2.07 ps and hold at +8.02 ps on its own timing:

.. code-block:: text

   ECO before   setup    -8.84 ps  hold    -5.05 ps  tns     -34.97 ps
   ECO setup    setup     2.07 ps  hold   -10.62 ps  tns       0.00 ps
   ECO hold     setup     2.07 ps  hold     8.02 ps  tns       0.00 ps
   ECO repaired setup     2.07 ps  hold     8.02 ps  tns       0.00 ps
   ECO nets to route: 1042

7 Run again to sign-off
=======================

``make signoff`` on commit f764283, with the build folder of the stages
above, ran from 18:14 UTC. The global-route stage reran, since a comment
of ``flow/eco_ports.tcl`` had changed; it gave the same timing (-26.37 ps
setup, +8.73 ps hold) and the same port figures, but its database differed
from the earlier one in the order of one list (40 bytes shorter from byte
86,468,683), so the detailed route reran too. The detailed route came out
the same to the byte as in section 5 (0 violations, 1 h 33 min 50 s, peak
46,245 MB). The routed ECO's repair read what section 6 gives; its route
took 48 min with 0 violations after its fourth iteration (1,790, 364,
278, 0; peak 45,275 MB), and the ECO's own timing after the route read
+0.04 ps of setup and +6.63 ps of hold.

===============  ============  ==========
Stage            Ended (UTC)   Time
===============  ============  ==========
Global route     18:47         33 min
Detailed route   20:32         1 h 45 min
Routed ECO       21:41         1 h 9 min (route 48 min)
Sign-off         22:40         swap, final, views, sign-off, checks
Recorded         23:27         46 min (``--record``, a2a3dd5)
===============  ============  ==========

The sign-off of ``make signoff`` failed two items: ``clocks``, since
nothing failed any more under the pending row of the port skew, and
``record``, whose layout figures were still release 1.2's (cell area
23,139 against 21,704 um2, wire length 834,630 against 782,590 um, timed
endpoints 93,374 against 90,858, synthesized cells 161,810 against
150,840). ``make checks`` passed all six checks (scan: 48 chains, 600
shifts each; SLVT 1.67% of the instances). Commit a2a3dd5 removes the row,
and ``signoff run signoff/frac_slice.toml --record`` on that commit wrote
the record and ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1464 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN frac_slice (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, record

The port skew of ``core_clk`` in mode ``func``:

.. code-block:: text

   port_skew/func/SS/core_clk: 0.036619 ns (at most 0.04705), u_accum.m_axis_pix_tuser[14]$_DFFE_PP_/CLK at 0.4477, mean 0.411; 0 of 445 port registers over
   port_skew/func/TT/core_clk: 0.031256 ns (at most 0.04705), u_accum.m_axis_pix_tuser[14]$_DFFE_PP_/CLK at 0.3426, mean 0.3114; 0 of 445 port registers over
   port_skew/func/FF/core_clk: 0.029025 ns (at most 0.04705), u_accum.m_axis_pix_tuser[14]$_DFFE_PP_/CLK at 0.285, mean 0.256; 0 of 445 port registers over

Other figures of the same run: setup +1.15 ps at SS
(``u_raster.u_cross.phase[2]`` to ``u_raster.u_cross.remainder[17]``),
+180.2 ps at TT, +256.0 ps at FF; hold +6.77 ps at FF (``scan_in[45]`` to
the scan input of ``u_accum.read_select[3]``), +15.1 ps at SS, +11.9 ps at
TT; clock slew 47.4 ps at TT (at ``u_queue.stored[3]``, 0 of 22,841 pins
over 60 ps); IR drop 1.48% on VDD and 0.94% on VSS; 77.16 mW on the
workload at TT; 150,880 cells in sign-off's count (buffers and ties
aside). The only open check is ``mutants``, under its pending row
(survivor 7 of run M9). The lock check ran in the project's own checkout
(``--only lock``: 2 of 2 passed); the clone of this run has no lock to
compare.
