.. ======================================================================
.. f4_views.rst    Hand-off views of run F4
.. ======================================================================

===========================
F4 views: hand-off views
===========================

The hand-off views were built again by ``make views`` from the final database
of run F4, with no stage before ``final`` run again, at 3 threads. The first
views of F4, made beside its first sign-off run, were checked against the
layout and the flat timing, and six faults were found in them.

1 Causes
========

The abstract LEF obstructed M1 to M6 shape by shape, so 66% of M5 and 72% of
M6 over the block were open to the top's router, which may use only the
reserved M7 tracks. The clock pins were written as ``USE SIGNAL``.

The views step wrote one SPEF and copied it under the FF name, although the
kit has one set of extraction rules.

``write_timing_model`` sets the SDC's derates aside, so every Liberty arc was
nominal and short of the 5% OCV that sign-off applies. It also kept the 5 fF
output load of the SDC in its arrivals and then added the load again through
the driver's table, so each clock-to-output arc was about 16 ps high at SS.
For ``m_axis_pix_tdata[19]`` at 5 fF::

   Liberty (first views)       552.85 ps
   flat, without derates       536.53 ps

Its load axis also leaves out the wire inside the block, which puts the
tool's ``scan_out`` arcs up to 52.7 ps low once the load is counted once. VDD and VSS were written as signal
inputs, and the area was the cell area (23,304 um2) without its semicolon.

2 Fix
=====

``flow/views.tcl`` writes the abstract with ``-bloat_occupied_layers``, keeps
M1 to M6 as one obstruction over the outline, replaces M7 by the block's own
wires merged along each track, and marks the clock pins. The views step
writes one SPEF. The model SDC drops ``set_load`` as well as
``set_driving_cell``. Each Liberty session times the same layout flat with
and without the derates and shifts every port arc to the derated flat figure,
after checking that the tool's setup and hold arcs equal the nominal flat
figures within 0.5 ps. ``flow/views_report.py`` writes the comparison,
the clock insertion delays and the ring hop to ``timing.rpt``.
``scripts/check_abstract.tcl`` (``make check-abstract``) holds the LEF to the
layout, and shares the reserved-track test with the M7 check in
``flow/m7_tracks.tcl``.

3 Results
=========

The table compares the first views of F4 with the ones built here.

==================================  =======================  =======================
Figure                              First views              F4 views
==================================  =======================  =======================
M5 and M6 obstructed                33.7% and 27.6%          100% and 100%
SPEF files                          2, equal                 1
``s_axis_vtx_tvalid`` setup, SS     23.2 ps                  58.3 ps
``m_axis_pix_tdata[19]``, SS, 5 fF  552.9 ps                 561.6 ps
Same, tool less flat nominal        +16.3 ps                 +0.04 ps
VDD and VSS in the Liberty          signal inputs            supply pins
==================================  =======================  =======================

The abstract check passed on the new LEF (294 pins, 1,673 M7 shapes, none
near a reserved track) and failed on a copy with a shorter outline, a pin
turned to an output, a VSS strap missing, M5 open at the margin and an M7
obstruction on a reserved track. The sign-off configuration plants the last
of these as fault ``obstructed_reserved_track``.

Not checked: the abstract has not been read by a top-level router, and the
GDS outline (259.2 x 162.0 um) was measured once with KLayout.
