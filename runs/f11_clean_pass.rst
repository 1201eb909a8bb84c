.. ======================================================================
.. f11_clean_pass.rst    Run F11: clean pass of the crossing correction
.. ======================================================================

=================================================
Run F11: clean pass of the crossing correction
=================================================

F11 is ``make signoff`` from an empty build folder on commit c5df76c, the
RTL with the crossing correction of findings E2 and X3 (run record X3) and
the flow with slow clock leaves split at the global-route stage (run record
G1). It ran in a clone of its own at the default thread counts, from 22:16
UTC on 2026-12-22. The working session ended before the detailed route, so
this record gives the stages that finished. Every stage's database stays in
the build folder with its content stamps, and a later ``make signoff`` on a
commit with the same stage inputs keeps them.

1 Floorplan
===========

The floorplan of the new netlist starts at 57.22% utilization (19,905.3 um2
of standard cells) in the frozen outline, against 54.52% in release 1.2.

.. code-block:: text

   Standard cells     19905.3 um2
   Core             254.880 x  157.680 um, utilization 57.22%

The outline and the pins are meant to stay as released. The abstract LEF
that ``write_abstract_lef -bloat_occupied_layers`` (the command of the
views) writes from the floorplan database (``3_pdn.odb``) was compared with
the one written the same way from the floorplan database of a build of
commit 490d895 (release 1.2) on the same machine, by
``scripts/compare_lef_pins.py``:

.. code-block:: text

   Outline 259.2 x 162 um; 312 pins with 358 port shapes in the reference
   LEF COMPARE PASSED: outline and every pin shape equal

Pins are placed and fixed at the floorplan and no later stage moves them,
but this comparison is of the floorplan databases, not of the released
views. The comparison of F11's views with release 1.2's is still to be
made.

2 Placement
===========

The placement stage ran the same script as release 1.2. Its setup repair
did not close: the worst slack on ideal clocks was -268.2 ps before it and
-71.4 ps after it, with 931 endpoints still failing, where a build of
release 1.2 on the same machine read -122.4 ps and +0.12 ps. The placed
design fills 63% of the core against 59%, and the scan chains hold at most
480 flops.

.. code-block:: text

   worst slack max -268.18
          0* | ... | -268.179 |   -14641.4 |   -86955.0 |   1420 | u_raster.walk_height\[119\]$_DFFE_PP_/D
      final | ... |  -71.416 |    -4555.0 |   -17901.7 |    931 | u_raster.u_cross.numerator\[124\]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Design area 25145 um^2 63% utilization.

A timing session on the placed database grouped the failing endpoints by
unit. The worst of each group is given below (slack in ps, 2,000 paths at
most, one per endpoint).

=============================  =========  ================================================
Group                          Endpoints  Worst path
=============================  =========  ================================================
``u_raster.u_cross``           262        -75.2, from ``u_raster.lane_count`` through the
                                          choice of the job's lane, the lane's ``w`` and
                                          ``e``, the carry-save level and the 126-bit adder
                                          to ``numerator[124]``
``u_raster.walk_height``       (bits)     -68.6, from ``lane_count`` through the walk's
                                          stride choice and the height add and compare
``u_clip.u_spare_icg``         1          -56.8, the clock-gate enable of the clipper's
                                          spare entry, which now also waits for a second
                                          crossing slice
``u_sweep.u_order``            52         small, as in release 1.2 before its later repairs
``u_clip.g_divide``            66
``u_clip.g_stage3``            46
``u_raster.u_resolve``         17
=============================  =========  ================================================

The resolver reads the job's lane operands through the job choice in every
cycle of its run, although the job cannot change while it runs; holding the
job's index in a register of its own, set at the start, takes the lane
choice out of that path. The walk's path existed in release 1.2, where the
repair closed it; the larger, denser netlist leaves the repair short there.
These are the first fixes for the next pass, and each must be judged at
placement before the whole pass is run again.

3 Clock tree and global route
=============================

The clock-tree stage built the tree and read -203.8 ps of setup and
-86.0 ps of hold before its repairs, against -159.4 ps and -120.4 ps for the
build of release 1.2. Its setup repair was still running after more than 20
minutes, against 8 minutes for release 1.2, when the working session ended,
and the global-route stage with the new leaf split did not start.


5 Not run
=========

The detailed route, the routed ECO, the swap stage, the views and the
sign-off of F11 were not run: the session ended first, and the placement's
setup miss means that this netlist is not the one to sign off. The slow-leaf
split at the global-route stage has therefore still not been carried
through a detailed route. The comparison of the views' abstract LEF with
release 1.2's waits for the next pass.
