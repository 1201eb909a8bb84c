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

From the empty build folder to the views, F10 took 5 h 3 min, the holds of
the detailed route included.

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

2 Sign-off
==========

The views' abstract check passed (``ABSTRACT CHECK PASSED``). The GDS was
compared record by record with F9's: the two hold the same 21,955,206
records, and differ only in the dates of the library and cell records.

The first ``make signoff`` was stopped at 06:12 UTC, as its sign-off run
began, since the run and ``make checks`` would not have ended in the working
session. A second ``make signoff`` in the same clone and build folder, with
the clone brought to commit 6626077 (which changes only documents and the
record of figures after 3dcd5c3), ran from 06:35 to 07:26 UTC on an
otherwise idle machine, at the default thread counts. Every stage was kept
by its stamps: no stage reported changed inputs and no Yosys or OpenROAD
stage ran, so the target ran the views' checks, ``signoff run -j 8
signoff/frac_slice.toml`` and ``make checks``, and exited 0 after
50 min 45 s, with a peak of 13.5 GB for any one process. Its lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 561 s
   PASS  rtl          6 of 6 items passed, 1716 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 764 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frac_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The run read the locked limits (``lock``) and compared its figures with
the record in ``runs/signoff.csv`` (``record``, 18 of 18 within the
record's tolerance). ``make checks`` then passed all six of the project's
own checks:

.. code-block:: text

   SCAN CHECK PASSED: 48 chains, 600 shifts each
   RESET X CHECK PASSED (RTL): 6 outputs known for 320 cfg_clk cycles after reset
   RESET X CHECK PASSED (build/frac_slice/synth/frac_slice.v): 6 outputs known for 320 cfg_clk cycles after reset
   VT CHECK PASSED
   OUTLINE CHECK PASSED
   M7 TRACK CHECK PASSED
   ABSTRACT CHECK PASSED

The outline check passes with the pending row ``starting_utilization``
(54.52% against 52%), as in F8 and F9.

3 F10 against F9
================

Sign-off's report of F10 was compared figure by figure with that of F9's
record run (run record F9, section 4): all 97 figures are equal, except
the RTL simulation time (1.19 s against 1.04 s). Its 44 input digests are
equal except the GDS's, whose bytes differ in the dates alone (section 2).
The timing reports of each mode and corner differ only in the path of the
SDC file that their command lines name. The build folders of F10 and F9
each hold 162 files outside the logs; they are equal to the byte except
the dates in the GDS, the three SPEF files and the two view SDCs, and the
compiled simulations of ``make checks``, which hold their own addresses.
The layout picture that the final stage draws, the one in the README, is
the same to the byte as F9's.

The figures of F10, therefore the same as F9's, are given below. Sign-off
counts the standard cells of the flat synthesized netlist, the SRAMs aside,
and its logic cells leave out buffers and tie cells. The flow's synthesis
report gives 154,274 cells for the same synthesis, counted unit by unit
before the netlist is flattened and with the eight SRAMs (run record F7,
section 2). Once the units are flattened, the cleanup that follows removes
the cells that drive nothing read in the whole slice, so the written
netlist holds 3,431 standard cells fewer.

==============================  ==============================================
Figure                          F10 sign-off
==============================  ==============================================
Setup, SS                       +2.67 ps (``u_sweep.range_left[3]`` to
                                ``u_sweep.order_left[124]``), mode ``func``
Setup, TT and FF                +162.2, +234.3 ps
Hold, FF                        +7.91 ps, both modes
Hold, SS and TT                 +21.2, +13.2 ps, both modes
Clock slew at TT                45.5 ps, 0 of 22,213 register clock pins over
Port skew, ``core_clk``, SS     40.4 ps
Mean clock arrival, SS, TT, FF  426.5, 322.9, 265.4 ps
Static IR drop, VDD and VSS     1.49% (10.4 mV), 0.95%
Power at TT, workload           77.59 mW
DRC, LVS                        0, clean
Mutants                         26 of 30, 18 of 20
Coverage                        100% of lines and branches
Throughput, workload            0.8588 pixels per lane per cycle
Cells                           150,835 in the flat synthesized netlist,
                                140,604 of them logic cells
Wire                            782,594 um, 1,573,336 vias
==============================  ==============================================

4 Release sign-off
==================

``signoff run -j 8 signoff/frac_slice.toml --release --out
build/signoff/release`` in the same clone and build folder, with the tree at
commit 1e3b8df (the documents of sections 2 and 3 committed), from 07:33
to 08:12 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 544 s
   PASS  faults       8 of 8 items passed, 614 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS frac_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report gives ``release: true``, nothing left unrun, and the figures of
section 3. This is release 1.2, tagged ``v1.2``.

5 State
=======

F10 is the clean pass of the final flow: one ``make signoff`` invocation
built every stage from an empty build folder on commit 3dcd5c3, and a
second one on commit 6626077, with every stage kept by its content stamps,
gave SIGNOFF PASS in modes ``func`` and ``shift`` and passed ``make
checks``. The flow files, the RTL, the constraints and the sign-off
configuration are the same in both commits and in every later one up to
the commit that records this section. The README's figures are F10's.
