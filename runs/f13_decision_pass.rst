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
