.. ======================================================================
.. ci_times.rst    Time of the CI run and its steps
.. ======================================================================

==============
CI run times
==============

CI runs ``make ci`` from ``.ci/run``. The target runs ``signoff lock`` and
then four parts side by side, each on a fixed share of the machine so that
runs repeat:

* ``signoff run signoff/frac_slice.toml --only
  lock,design,bench,mutants,coverage`` on 4 cores, with its own output
  folder
* the model's checks
* the case-staleness check
* synthesis and floorplan at 4 threads, a quick placement (``make
  ci-place``), then ``signoff run --early`` on that placement (4 cores) and
  the floorplan check on it

Every part runs to its end even when another fails. The log gives each
step's time, and its last lines repeat them and name every part that
failed.

1 Quick placement
=================

The CI placement is a quick legal placement for the early checks. It
repeats the full flow's first global placement, stitches the scan chains,
places the pins, fails on an unconstrained endpoint and then legalizes the
cells, writing ``build/frac_slice/ci/place/4_place.odb``. The timing-driven
placement, its repair and the placed timing run only in the full flow
(``make place``, ``make signoff``). ``make early`` and ``make
check-floorplan`` stay on the full flow's placement, and ``make
check-floorplan PLACED_DB=file`` checks another database.

With the timing-driven placement in its flow part, CI took 3,001 s, of
which that placement alone took 2,240 s. The quick placement replaced it
in commit 488a045.

2 Run on commit 22b1a8b
=======================

Through ``.ci/run``, in a fresh clone of commit 22b1a8b with an empty HOME
and an empty build folder, CI passed in 698 s, within the 20-minute aim,
with the machine otherwise idle. The flow part set that time, and the
function group ended 132 s before it. The time of each step is given below.

=====================================  ========
Step                                   Time (s)
=====================================  ========
``signoff lock``                       2
Design, bench, mutants and coverage    564
Model checks                           71
Case-staleness check                   1
Synthesis                              278
Floorplan, scan flops and power grid   151
Quick placement                        85
Early sign-off                         175
Floorplan check                        7
All of ``.ci/run``                     698
=====================================  ========

Commit 22b1a8b comes before the exact lanes of review case R3 (commits
9f221f6 to 06db268), which grew the synthesized netlist (run record R3
fix).

3 Run on commit c5df76c
=======================

Through ``.ci/run``, in a fresh clone of commit c5df76c (the crossing
correction and the global-route leaf split) with an empty HOME and an empty
build folder, CI passed in 935 s, within the 20-minute aim. The run went on
beside the full build of run F11 at 6 to 8 threads, so its times are longer
than on an idle machine. The model checks now take the aimed and random
crossing pixels of ``lane_crossing`` (run record X2), and the bench has a
twelfth run.

=====================================  ========
Step                                   Time (s)
=====================================  ========
``signoff lock``                       2
Design, bench, mutants and coverage    570
Model checks                           229
Case-staleness check                   2
Synthesis                              398
Floorplan, scan flops and power grid   176
Quick placement                        124
Early sign-off                         226
Floorplan check                        9
All of ``.ci/run``                     935
=====================================  ========

