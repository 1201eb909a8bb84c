.. ======================================================================
.. f10_clean_pass.rst    Run F10: the clean pass of the final flow
.. ======================================================================

======================================
Run F10: clean pass of the final flow
======================================

F10 is the pass of ``make signoff`` from an empty build folder on commit
3dcd5c3, the flow of run F9. It runs in a clone of the repository at that
commit, with a build folder of its own, so that F9's build folder stayed
whole for F9's sign-off. ``make signoff`` was started at 01:09 UTC on
2026-12-22 with the default thread counts (``THREADS`` 8 and
``ROUTE_THREADS`` 6), so every stage up to the route and the routed ECO ran
at 6 threads, as in run F7. The commits after 3dcd5c3 change only documents
and the record of figures, so every stage's inputs are those of the latest
commit too.

1 Stages
========

Each stage's database was compared with the database of the same stage in
F7's build folder, built from the same inputs at the same thread count (run
record F7). F9's record and release sign-offs and ``make checks`` ran beside
the first stages.

===============  ============  ==========  ==========================================
Stage            Ended (UTC)   Time        Against F7's build folder
===============  ============  ==========  ==========================================
Synthesis        01:13         4 min       netlist of the same SHA-256
Floorplan        01:14         1 min       databases of the same SHA-256
Placement        01:49         35 min      database and scan chains of the same SHA-256
Clock tree       02:02         13 min      database of the same SHA-256
Global route     02:37         35 min      database of the same SHA-256
Detailed route   04:43         2 h 6 min   database of the same SHA-256; the SPEF
                                           differs only in its date line
ECO repair       04:49         6 min       the same repair log (below)
Routed ECO       05:56         67 min      database of the same SHA-256 as F8's
Swap stage       05:59         3 min       database of the same SHA-256 as F9's
Final, GDS       06:02         3 min       final database of the same SHA-256 as F9's
Views            06:12         10 min      Liberty, LEF, netlist and timing report of
                                           the same SHA-256 as F9's; SDC and GDS
                                           differ only in their dates
===============  ============  ==========  ==========================================

Synthesis to the detailed route repeat F7 to the byte, so the flow gives one
layout for one set of inputs at one thread count, and F9's layout up to the
detailed route is the layout that this commit builds.

The detailed route was held twice, for 14 minutes in all (02:37 to 02:49
and 03:05 to 03:08), while F9's release sign-off ran, since the two together
would have passed the machine's memory: at 03:05 the route held 31 GB and
sign-off 10 GB, with 5.9 GB left. Its own log gives 1 h 42 min of
elapsed time with the holds, and the same violation count as F7 after each
iteration (37,763, 4,731, then 0 after the seventh):

.. code-block:: text

   [INFO DRT-0267] cpu time = 09:10:32, elapsed time = 01:41:52, memory = 40628.71 (MB), peak = 44220.32 (MB)

The peak, 44.2 GB, is F7's within 0.4 GB. The ECO's repair on that route
gave what it gave in F7 and F8:

.. code-block:: text

   ECO before   setup     2.98 ps  hold    -2.71 ps  tns       0.00 ps
   ECO setup    setup     2.98 ps  hold   -20.36 ps  tns       0.00 ps
   ECO hold     setup   -12.72 ps  hold     8.00 ps  tns    -212.75 ps
   ECO repaired setup     1.69 ps  hold     8.00 ps  tns       0.00 ps
   ECO nets to route: 797

F8's routed ECO ran at 8 threads and F10's at 6, and its route came out the
same to the byte all the same (the router's iterations gave the same
violation counts, 1,679 after the first). Its route took 51 min 33 s and
peaked at 43.8 GB, against F8's 38 min and 44.4 GB at 8 threads. The swap
stage then made the same 107 swaps as in F9 and read the same slack (setup
+2.67 ps, hold +7.91 ps at FF), and the final database is F9's. F10's
layout is therefore F9's layout, built from an empty build folder.

2 State
=======

The views' abstract check passed (``ABSTRACT CHECK PASSED``). The GDS was
compared record by record with F9's: the two hold the same 21,955,206
records, and differ only in the dates of the library and cell records.

``make signoff`` was stopped at 06:12 UTC, as its sign-off run began, since
the run and ``make checks`` (about an hour) would not have ended in the
working session. Every stage is built in F10's build folder, and a second
``make signoff`` there keeps them all by their stamps and runs only the
sign-off and ``make checks``. That step is open. F9's sign-off and ``make
checks`` (run record F9) read a layout of the same SHA-256.
