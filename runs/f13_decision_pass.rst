.. ======================================================================
.. f13_decision_pass.rst    Run F13: pass with the resolver's decision table
.. ======================================================================

==================================================
Run F13: pass with the resolver's decision table
==================================================

F13 is ``make signoff`` from an empty build folder on commit 2b76c76, the
RTL of run record F12, section 6, with the flow of commit c5df76c
unchanged. It ran in a clone of its own at the default thread counts, from
04:17 UTC on 2026-12-23. This record gives the stages that have finished;
every stage's database stays in the build folder with its content stamps,
and a later ``make signoff`` on a commit with the same stage inputs keeps
them.

1 Floorplan
===========

The netlist holds 161,815 cells flat with the SRAMs (165,185 counted unit
by unit), and the floorplan starts at 57.53% utilization, 167.3 um2 of
standard cells more than F12's:

.. code-block:: text

   Standard cells     20031.8 um2
   Core             254.880 x  157.680 um, utilization 57.53%

2 Placement
===========

The placement stage ran the same script as F12. Before its setup repair the
worst slack was -127.0 ps, against -202.2 ps in F12 and -122.4 ps in the
build of release 1.2, and the repair left one endpoint at -0.1 ps:

.. code-block:: text

   worst slack max -126.98
          0* | ... | -126.977 |    -4100.9 |   -76083.5 |   2242 | u_raster.u_cross.numerator\[86\]$_DFFE_PP_/D
       2500* | ... |  -21.866 |     -462.9 |    -1508.5 |   2242 | u_raster.u_cross.level\[3\]$_SDFFCE_PN0P_/D
      final | ... |   -0.135 |       -0.1 |       -0.1 |      1 | u_sweep.u_order.term\[31\]$_DFF_P_/D
   Step setup repair                   301 s
   Design area 25244 um^2 63% utilization.
   tns max -507.25
   wns max -10.92    (after legalization)

===========================  =========  =========  =================
Figure                       F12        F13        Release 1.2 build
===========================  =========  =========  =================
Before setup repair (ps)     -202.2     -127.0     -122.4
After setup repair (ps)      -36.2      -0.1       +0.1
After legalization (ps)      -49.3      -10.9      -9.2
Setup repair (s)             483        301        84
===========================  =========  =========  =================

Before the repair the worst endpoint was a bit of the resolver's numerator
adder, and the repair closed the resolver (its level register was the
worst at iteration 2,500); the one endpoint left is in the sweep's order
unit, and the phase register is no longer the last to fail. The placement meets the 47 ps bar of placed timing with
36 ps to spare.

3 Clock tree
============

The clock-tree stage built the tree and read -137.4 ps of setup and
-98.7 ps of hold before its repairs (F12: -156.6 and -94.4; release 1.2's
build: -159.4 and -120.4). Its setup repair ended at -17.7 ps with 244
endpoints failing, the worst at the resolver's ``rest_bit`` register
(F12: -15.1 ps with 3; release 1.2's build: -15.2 ps with 152, which went
on to sign off at +2.7 ps):

.. code-block:: text

          0* | ... | -137.392 |   -10233.1 |  -166174.2 |   3652 | u_clip.u_entry_icg.u_cell/ENA
      final | ... |  -17.707 |     -971.6 |    -1238.9 |    244 | u_raster.u_cross.rest_bit$_SDFF_PN0_/D

4 Not yet run
=============

The clock tree, global and detailed route, the routed ECO, the views and
the sign-off of F13 had not finished when the working session ended at
06:00 UTC; the clock tree's hold repair was running. The next ``make signoff`` on a
commit with the same stage inputs keeps the synthesis, floorplan and
placement databases by their content stamps.
