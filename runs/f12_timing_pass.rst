.. ======================================================================
.. f12_timing_pass.rst    Run F12: clean pass after the timing fixes of F11
.. ======================================================================

===================================================
Run F12: clean pass after the timing fixes of F11
===================================================

F12 is ``make signoff`` from an empty build folder on commit d037c99: the
crossing correction of run record X3 with three register moves for the
paths that run F11 missed at placement, and the flow of commit c5df76c
unchanged. It ran in a clone of its own at the default thread counts, from
00:26 UTC on 2026-12-23, and was stopped at 04:15 in the detailed route,
once the global-route stage had shown a path that its repairs could not
close (section 6). Run F13 followed on the RTL of section 6.

1 RTL change
============

Run F11's placement (run record F11, section 2) failed worst in three
paths. Each is now cut by a register whose value cannot differ from the
logic it replaces:

- **Crossing resolver operands.** The resolver read the pending lane's
  ``w``, ``e``, rest and window through the priority choice of the job in
  every cycle. The job cannot change while a pixel is resolved: the lanes
  and the pipeline hold while any lane is pending, and only the job's own
  resolved bit is set, at the end. The rasterizer now keeps the job's index
  in a register set at the start (``cross_job``), and the resolver reads
  ``upper``, ``rest``, ``weight`` and ``excess`` only from the cycle after
  its start (stated at its ports). The column and the slice record, read in
  the start cycle, still take the job directly.
- **Walk step choice.** The walk chose its first and next step by comparing
  the lag with ``lane_count - t``. For each ``t`` the rasterizer now keeps
  ``lane_count - t`` and ``t <= lane_count`` in registers that load with
  ``lane_count`` itself, from the same requested count.
- **Last group of a slice.** The clipper now gives the slice width,
  ``last - first``, from a register loaded with the two columns, and the
  rasterizer compares it with the lane count; the width's subtract left the
  path into the clipper's stall and its spare-entry clock gate.

The functional sign-off checks ran on the working tree committed as
d037c99 (``signoff run signoff/frac_slice.toml --only
design,bench,coverage`` and ``--only mutants``, 6 jobs each):

.. code-block:: text

   PASS  design       14 of 14 items passed, 22 s
   PASS  coverage     4 of 4 items passed, 53 s
   PASS  bench        16 of 16 items passed, 63 s
   figures: bench_pixels_per_lane_cycle=0.8404 bench_cycles=29242 bench_cycles_per_tile=609.2
   PASS  mutants      2 of 2 items passed, 452 s

The workload took the same 29,242 cycles as run T8 (run T9), and every
run's pixels matched the exact model with no listed miss. The mutants drew
the survivors of run M7, 7, 16, 17 and 26 over all modules and 96 and 103 in
control logic (run M8), with the arguments of run records M3, R3 exact lanes
and X3; survivor 96 now points at line 86 of the resolver, since its port
comment grew by three lines.

2 Floorplan
===========

The netlist is smaller by 40.8 um2 (the two subtracts outweigh the 24 new
flops): 159,994 cells in the flat synthesized netlist with the SRAMs, and
the floorplan starts at 57.12% utilization.

.. code-block:: text

   Standard cells     19864.5 um2
   Core             254.880 x  157.680 um, utilization 57.12%

3 Placement
===========

The placement stage ran the same script as release 1.2 and F11.

.. code-block:: text

   worst slack max -202.17
          0* | ... | -202.167 |   -22010.7 |  -199212.2 |   4107 | u_raster.u_cross.numerator\[102\]$_DFFE_PP_/D
      final | ... |  -36.175 |    -2017.8 |    -5651.4 |    774 | u_raster.u_cross.phase\[0\]$_SDFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Step setup repair                   483 s
   Design area 25198 um^2 63% utilization.
   wns max -49.27    (after legalization)

A timing session on the placed database (``4_place.odb``, estimated
parasitics, ideal clocks) gave the worst slack of each group, against F11's
in the same session:

=============================  =========  =========  ======================================
Group (endpoints)              F11 (ps)   F12 (ps)   F12's worst path
=============================  =========  =========  ======================================
``u_raster.u_cross`` (435)     -75.2      -49.3      ``span_lambda_sign`` through the sigma
                                                     trial and the online sign test to
                                                     ``phase[0]``
``u_raster.walk*`` (318)       -68.6      -29.2      ``lane_back`` to ``walk_height[50]``
``u_raster.u_resolve`` (987)   -30.1      -26.8
``u_raster.g_lane`` (1,659)    -46.9      -25.1
``u_clip`` (5,408)             -53.3      -39.0      ``stage3_falling`` to ``stage4_cross``
``u_sweep`` (3,570)            -51.1      -28.2
``u_front`` (5,540)            -5.8       -30.4
=============================  =========  =========  ======================================

The three paths that F11 named are gone from the top; what is left is
spread over every unit at -25 to -40 ps and is the density of the larger
netlist (63% of the core placed, against 59% for release 1.2), where
release 1.2 read -9.2 ps after legalization. The placement check of the
specification (within 47 ps before the tree) is missed by 2.3 ps.

4 Clock tree
============

The clock-tree stage read -156.6 ps of setup and -94.4 ps of hold before
its repairs (release 1.2: -159.4 and -120.4; F11: -203.8 and -86.0). Its
setup repair ended at -15.1 ps with 3 endpoints failing (release 1.2:
-15.2 ps with 152), and its hold repair added 9,169 buffers (release 1.2:
10,699). After legalization the stage reads:

.. code-block:: text

   tns max -347.54
   wns max -36.15
   worst slack min 8.62
   Design area 26174 um^2 65% utilization.

Release 1.2's build read -73.86 ps with a TNS of -9.23 ns at the same
point. The port registers of ``core_clk`` lie within 45.3 ps of their mean
arrival (475.2 ps over 22,549 registers).

5 Global route
==============

Global routing ended with no overflow on any layer (M2 57.8% used, M3
42.9%, M4 35.4%) and read -77.1 ps of setup before the stage's repairs,
where F7's global route, the layout of release 1.2, read -131.1 ps. The
slow-leaf split took ten leaves of ``core_clk`` (slowest left 59.8 ps at SS)
and none of ``cfg_clk``, and the port-leaf split eight leaves:

.. code-block:: text

   Step global route                  1469 s
   worst slack max -77.12
   worst slack min -1.92
   Clock leaves of core_clk over 60 ps at the slow corner: 10 split, slowest left 59.8 ps
   Clock leaves of cfg_clk over 60 ps at the slow corner: 0 split, slowest left 53.4 ps
   Port registers of core_clk: 8 leaves split, mean slow 461.8 fast 295.3
   [INFO RSZ-0094] Found 3365 endpoints with setup violations.

The stage's setup repair took 59 minutes and ended at -34.7 ps with 17
endpoints failing, the worst in the resolver's phase register, and its
hold repair added 817 buffers. The stage's own report, on the global-route
parasitics, reads:

.. code-block:: text

       final | ... | -34.685 |      -78.9 |     -123.1 |     17 | u_raster.u_cross.phase\[0\]$_SDFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   tns max -462.14
   wns max -39.03
   worst slack min 9.34
   Endpoint: u_raster.u_cross.phase[0]$_SDFFE_PN0P_   -39.03   slack (VIOLATED)

F7's global-route stage, the layout of release 1.2, ended at +0.01 ps, and
release 1.2 signed off at +2.7 ps after its routed ECO. A repair that stops
at -34.7 ps on one logic path at the global route was not expected to close
in the routed ECO, so F12 was stopped in the detailed route.

6 Cause and fix
===============

A timing session on the placed database showed the phase path whole
(-49.3 ps there): the slope sign from the clipper (106 ps through its
buffer tree to the resolver), the sigma trial's carry-save level and 53-bit
add (to 729 ps), then the digit sum, the level add, the compare with +-4 and
the phase's next-state logic (933 ps). The level register, on the same path
without the compare and the phase logic, met with 24.9 ps. A timing session
on the global-route database (estimated wires) listed the other failing
endpoints: the walk's next step (``walk_step``, -6.1 ps) and a few SRAM
write-data pins of the tile buffers (-16.1 ps, which the routed repairs of
release 1.2 closed).

Commit 2b76c76 changes three things, each with the same function:

- The stop test and the decision are formed for each of the eight values of
  the three late quotient bits, from the level and the other digit terms,
  which are registers, and the quotient bits choose one entry. The compare
  and the level add leave the path after the dividers' adds.
- The resolver keeps its own copy of the two slope signs, loaded at the
  start. They are first read in the apex phase, nine cycles later, and the
  rasterizer holds them until the unit is done.
- The walk selects its next step by comparing the lag with registered
  ``2 lane_count - t`` and the registered flags ``t < lane_count`` and
  ``t = lane_count``, in place of the subtract ``lag - lane_count``. An
  exhaustive check over every lag from 0 to 127, lane count from 1 to 4 and
  step count from 1 to 4 found the two selections equal.

The bench passed on it with the same 29,242 workload cycles (figure 0.8404,
run T10)
and every run matching the exact model. The mutant run drew a new survivor
in the decision table (section 7).

7 Mutants on the decision table
===============================

With 2b76c76 the draw changed, and the mutant run failed its bar for the
first time since run M1 (run M9):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 574 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         note: survivor 7 (all): rtl/frac_cross_resolve.sv:350: bit 0 of the value after
               'sum = sum + 4'sd1;' inverted, in the logic of u_raster.u_cross.positive_choice

The mutant changes by one the level of one table entry, in the rest bit's
add. The decision is wrong only where the test stops at exactly -4 with an
even digit, or ends undecided at -3, through that entry, and no crossing
pixel of the bench decides there.

A digit-level replay of the resolver's compare (``resolver_compare`` in
``model/frac_model.py``, with the constant taken as the RTL takes it, rest
bits and one -1 digit at ``2^33`` in the upper window) agreed with
``online_sign`` on every one of 87,311 crossing pixels that reach the
resolver (aimed and random draws of ``model/gen_crossing.py``). It records
the step that ends each compare. The steps that end at exactly -4 with an
even digit, or at +4, by the entry that the late bits choose, were:

==========  ===========================  ==============  ==================
Late bits   Stop at -4, even digit       Stop at +4      Tile of the bench
            (aimed + random)             (aimed + random)
==========  ===========================  ==============  ==================
0           13,685 + 10,574              4,809 + 13      both
1           4 + 30                       34 + 2          +4
2           3 + 16                       449 + 1         +4
3           0 + 11                       0 + 2           none
4           0 + 121                      1,174 + 0       +4
5           0 + 65                       359 + 0         +4
6           0 + 61                       49 + 0          +4
7           0                            0               none
==========  ===========================  ==============  ==================

Seven new tiles of the ``crossing`` run (tiles 15, 16, 18, 20, 24, 26 and
28) hold one pixel of each covered case; a tile needs an aimed draw, and
the rarer cases found only by the random draw have none. A model with one
entry's decision flipped at its boundary changes a pixel beat in that
entry's tile for every covered entry. The bench passed with them (every run,
no listed miss, workload 0.8404), ``gen_cases.py --check`` and
``check_model.py`` passed.

The mutant still survives, because Yosys shares one trial level between the
stop test and the decision of entry 2 (the netlist of the mutant run). At a
level of exactly -4 the mutant reads -3 and does not stop; the level
register still takes -4, and the next cycle stops with the right decision,
one cycle late, which the bench does not time. Ending undecided at -3 cannot
happen, since a tie leaves the three remainders summing to less than 3. A
wrong decision needs a step through entry 2 to -3 in a compare that then
ends positive, and none of the 2.1 million pixels passed -3 and ended
positive. The mutant stays a listed survivor (pending row
``frac_slice:mutants``). Catching it needs a bench check of each crossing
pixel's resolver cycles against section 8.6, which says that the compare
ends in the cycle that decides, and a tile of entry 2 that stops at -4.
