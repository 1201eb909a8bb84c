.. ======================================================================
.. integration.rst    Integration notes of frac_slice
.. ======================================================================

==============================
frac_slice integration notes
==============================

``frac_slice`` is one flat hard macro of the ASAP7 kit with eight SRAMs. The
datapath chip stacks 32 of them in a column, one per band of the stripe. Each
slice takes polygons on its west edge from the polygon distributor, drains
pixel doses on its east edge to the beam-data formatter, and passes the
register ring from the slice below (south edge) to the slice above (north
edge).

Every figure in these notes comes from run F4, the signed-off run recorded in
commit 388adbe (the routed ECO of commit 8597af5 on the route of run F3).
Figures marked "F4 sign-off" are from its whole sign-off run. Figures marked
"F4 views" were measured by ``make views`` on F4's final database, which
writes them to ``build/frac_slice/views/timing.rpt`` and ``pins.rpt``.

Run F4 is of the RTL before the exact lanes of review case R3, and its figures
are superseded until a run of the present RTL is signed off. The present RTL
differs at the block's edge in three ways: the trapezoid queue has two SRAMs
(``u_queue_ram0`` and ``u_queue_ram1``, 8.36 x 33.6 um, facing each other on
the north edge from x = 93.906 um), so the block has eight, the scan ports
``scan_in`` and ``scan_out`` are 48 wide, and the throughput figure of the
workload is 0.8588 (run T7). Pin positions, clock insertion, timing arcs and
IR drop will change with the layout.

1 Views
=======

``make views`` builds the hand-off views from the final database and
``make help-views`` lists the command behind each. No view is committed. The
views are listed below.

=============================  ===============================================================
File                           Content
=============================  ===============================================================
``frac_slice.gds``             Layout with the kit's cell layouts. The SRAM macros have no
                               layout in the kit and are placed as empty cells.
``frac_slice.lef``             Abstract: size, pins, supply pins and obstructions (section 2.3)
``frac_slice_ss.lib``,         Timing models at SS (0.63 V, 100 C), TT and FF, mode ``func``,
``_tt.lib``, ``_ff.lib``       each written with its corner alone (section 3.3)
``frac_slice.v``               Scan-inserted netlist, without fill, decap and tap cells
``frac_slice.spef``            Extracted parasitics. The kit has one set of extraction rules,
                               so this one file serves SS, TT and FF.
``frac_slice_func.sdc``,       Constraints of modes ``func`` and ``shift``, with the port
``frac_slice_shift.sdc``       budgets tied to a reference register (section 4.3)
``timing.rpt``, ``pins.rpt``   Liberty against flat timing, clock insertion, ring hop, pins
=============================  ===============================================================

2 Outline and floorplan
=======================

2.1 Outline
-----------

The outline is a rectangle frozen with the RTL. Its figures are given below.

=============================  ==========================================
Quantity                       Value
=============================  ==========================================
Die                            259.200 x 162.000 um, origin at (0, 0)
Core                           254.880 x 157.680 um, 2.16 um margin
Placement at the top           R0, x on a multiple of 0.192 um
=============================  ==========================================

The x grid keeps the reserved M7 tracks (section 2.3) on the top's own
track grid, and any y is allowed. Mirroring about the y axis would move the
reserved tracks off that grid, and either mirror swaps the edges of an
interface pair, so the slice is placed in R0.

2.2 Macros
----------

The SRAMs are placed as below in F4's final database (lower-left corners).
MY faces the pins east and R0 faces them west.

============================  ======================  ======  =========  =========
Instance                      Macro                   Orient  x (um)     y (um)
============================  ======================  ======  =========  =========
``u_front.u_sort_ram0``       fakeram_256x64          MY      2.160      117.840
``u_front.u_sort_ram1``       fakeram_256x64          MY      2.160      2.160
``u_queue.u_queue_ram0``      fakeregfile_128x64      R0      93.906     126.240
``u_queue.u_queue_ram1``      fakeregfile_128x64      MY      102.266    126.240
``u_queue.u_queue_ram2``      fakeregfile_128x64      R0      132.626    126.240
``u_accum.u_tile0_even``      fakeregfile_128x64      MY      210.320    126.240
``u_accum.u_tile1_even``      fakeregfile_128x64      R0      248.680    126.240
``u_accum.u_tile0_odd``       fakeregfile_128x64      MY      210.320    2.160
``u_accum.u_tile1_odd``       fakeregfile_128x64      R0      248.680    2.160
============================  ======================  ======  =========  =========

2.3 Routing over the block
--------------------------

The block routes signals on M2 to M7 and keeps M1 to M6 for itself. On M7,
every third vertical track over the block belongs to the top's beam-data bus.
A reserved track lies at x = 0.016 + 0.192 k um (k = 0 to 1,349), that is
track 0 of every group of three at the 0.064 um M7 pitch, counted from the die
origin. The block's other M7 shapes keep the layer's spacing from every
reserved track, so a top wire of default width on a reserved track is clean
against the block. The layers are shared as below (F4 views).

=========  ====================================================  ========================================
Layer      In the abstract                                       Top
=========  ====================================================  ========================================
M1 to M6   One obstruction over the whole outline                Must not route over the block
M7         61 obstructions over the block's own signal wires,    May route on the 1,350 reserved tracks,
           48 supply pin shapes (section 6), the reserved        and nowhere else over the block
           tracks open
M8, M9     Nothing                                               Free. The top's M8 power lands on the
                                                                 block's M7 straps.
=========  ====================================================  ========================================

The project's abstract check (``make check-abstract``, also run by
``make views``) holds the LEF to these rules against the final database: the
size of the frozen outline, every port a pin on its planned edge and layer
with its direction, M1 to M6 obstructed over the whole outline, every M7
shape of the layout inside an obstruction or a pin shape, and no M7
obstruction or pin shape within spacing of a reserved track. On F4 it checked
294 signal pins and 1,673 M7 shapes and passed.

3 Pins and port timing
======================

3.1 Pins by edge
----------------

Each pin is 24 nm wide and reaches 84 nm into the outline from its edge. The
pins are listed below with the range of their centres along the edge (F4
views) and the budget that F4 was closed to. Port delays count from the mean
clock arrival at the block's registers. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 5 fF.

===================  ======  =====  =====  =====================  ==========  =============  =============
Ports                Edge    Layer  Pins   Range (um)             Clock       Input delay    Output delay
===================  ======  =====  =====  =====================  ==========  =============  =============
``s_axis_vtx_*``     west    M4     149    y 47.196 to 61.404     core_clk    425 ps         425 ps
``m_axis_pix_*``     east    M4     41     y 57.468 to 74.940     core_clk    375 ps         375 ps
``ring_in_*``        south   M5     9      x 74.844 to 88.956     cfg_clk     3.6 ns
``ring_out_*``       north   M5     9      x 144.060 to 148.668   cfg_clk                    3.6 ns
``core_clk``         south   M5     1      x 22.140
``cfg_clk``          south   M5     1      x 63.708
``core_rst_n``       south   M5     1      x 77.436               async       941 ps max
``cfg_rst_n``        south   M5     1      x 76.956               async       941 ps max
``scan_en``          south   M5     1      x 22.044               constant
``test_mode``        south   M5     1      x 206.844              constant
``scan_in``          south   M5     40     x 21.948 to 207.228    own chain   half period
``scan_out``         north   M5     40     x 144.828 to 148.572   own chain                  half period
===================  ======  =====  =====  =====================  ==========  =============  =============

The output delay of ``s_axis_vtx_*`` applies to ``s_axis_vtx_tready`` and
the input delay of ``m_axis_pix_*`` to ``m_axis_pix_tready``. Each reset is
bounded inside the block by ``set_max_delay`` of one core period from its
pin, and is released through the block's own two-stage synchronizer. The
half period is that of the chain's clock in the mode (470.5 ps for chains 0
to 38 and 4 ns for chain 39 in ``func``, 5 ns in ``shift``). F4's worst setup
path at SS starts at a port: ``m_axis_pix_tready`` to
``u_accum.u_drain.outstanding[2]`` with +7.6 ps (F4 sign-off).

3.2 Ring hop
------------

The ring leaves each slice at its north edge and enters the slice above at
its south edge, with one register stage in each slice. The pins do not line
up: ``ring_out_*`` lie at x = 144.1 to 148.7 um and ``ring_in_*`` at
x = 74.8 to 89.0 um, so the top routes about 55 to 74 um along x between
neighbouring slices. The timing of one hop from the delivered Liberty (F4
views) is given below, with equal ``cfg_clk`` arrival at both clock pins and
without the wire between the pins. The earliest output is the flat arrival
with the SDC's derates.

========  ===============  ===========  ============  ===============  ==========  ===========
Corner    Clock to output  Setup        Setup slack   Earliest output  Hold        Hold slack
========  ===============  ===========  ============  ===============  ==========  ===========
SS        577.2 ps         528.4 ps     6,866.4 ps    368.0 ps         48.7 ps     311.3 ps
TT        391.7 ps         343.9 ps     7,236.4 ps    259.8 ps         40.9 ps     210.9 ps
FF        293.8 ps         243.3 ps     7,434.8 ps    195.9 ps         35.3 ps     152.5 ps
========  ===============  ===========  ============  ===============  ==========  ===========

A hop therefore tolerates up to 152 ps of ``cfg_clk`` skew between
neighbouring slices at FF, later at the receiving slice, and several
nanoseconds of wire.

3.3 Liberty views
-----------------

Each Liberty view is written by ``write_timing_model`` in a session with its
corner's libraries alone, from the SDC of mode ``func`` without
``set_driving_cell`` and ``set_load``. Its arcs include the block's clock
insertion delay, so the top times them from the block's clock pin. The tool
sets the SDC's derates aside, so its arcs are nominal. ``make views`` times
the same layout flat in the same session, with the same SPEF and SDC, and
shifts each port arc to the flat figure with the SDC's 5% OCV (10% on the
SRAMs), which is what sign-off checks. Setup and hold arcs of the tool equal
the nominal flat figures within 0.5 ps at every port, and clock-to-output
arcs of the functional ports within 0.1 ps at the 5 fF port load. The
clock-to-output arcs of ``scan_out`` were up to 52.7 ps low at SS, because
the tool loads the driver without the long wire to the pin. The resets' arcs
have no flat counterpart and stay as written. The clock pins' insertion arcs
(``min_clock_tree_path``, ``max_clock_tree_path``) are the tool's, nominal.
VDD and VSS are supply pins, and the area is that of the outline.

The table below compares a sample of ports (F4 views). The tool's column is
the arc as ``write_timing_model`` wrote it, and the delivered column is the
derated flat figure that the delivered view holds. Each entry is the worse of
rise and fall, and clock-to-output is at 5 fF.

==========================  ===============  =========  =========  =========  =========  =========  =========
Port                        Arc              SS tool    SS         TT tool    TT         FF tool    FF
                                                        delivered             delivered             delivered
==========================  ===============  =========  =========  =========  =========  =========  =========
``s_axis_vtx_tvalid``       setup            23.2       58.3       -3.1       23.1       -12.7      8.8
``s_axis_vtx_tvalid``       hold             175.6      205.0      159.9      181.7      151.5      169.1
``s_axis_vtx_tdata[0]``     setup            -122.4     -93.4      -124.0     -102.9     -121.6     -104.8
``s_axis_vtx_tready``       clock to output  670.3      703.8      494.0      518.6      397.6      417.4
``m_axis_pix_tready``       setup            116.9      157.8      33.9       63.4       -10.0      13.0
``m_axis_pix_tready``       hold             148.7      178.6      142.7      165.0      142.0      160.5
``m_axis_pix_tvalid``       clock to output  790.9      830.4      592.4      622.0      479.0      503.0
``m_axis_pix_tdata[0]``     clock to output  511.1      536.6      387.9      407.3      317.3      333.2
``ring_in_valid``           setup            496.4      528.4      322.0      343.9      227.1      243.3
``ring_in_valid``           hold             8.6        17.7       18.7       25.2       22.7       27.7
``ring_out_valid``          clock to output  549.8      577.2      373.1      391.7      279.9      293.8
==========================  ===============  =========  =========  =========  =========  =========  =========

All values are in ps. The derates add 25 to 41 ps to the ``core_clk`` port
arcs at SS and 7 to 32 ps to the ring's. The delivered views carry the
block's OCV, so the top applies its own OCV to its own paths and not again to
the block's arcs. Every arc is a figure of mode ``func``, and scan shift is
timed flat.

A clock-to-output arc has one table, built from the latest path, which the
top's hold analysis also reads. The earliest flat arrival at the outputs of
each interface lies below the smallest value of that table, as given below
(F4 views, derated, at 5 fF). Hold at the far end of a port must therefore be
checked flat or against the earliest figure.

========  ===================  ================  ================
Corner    Outputs              Earliest arrival  Liberty smallest
========  ===================  ================  ================
SS        ``s_axis_vtx_*``     488.8 ps          695.3 ps
SS        ``m_axis_pix_*``     458.5 ps          531.3 ps
SS        ``ring_*``           368.0 ps          418.4 ps
TT        ``s_axis_vtx_*``     365.0 ps          518.5 ps
TT        ``m_axis_pix_*``     348.4 ps          402.1 ps
TT        ``ring_*``           259.8 ps          295.2 ps
FF        ``s_axis_vtx_*``     294.6 ps          414.5 ps
FF        ``m_axis_pix_*``     285.2 ps          328.9 ps
FF        ``ring_*``           195.9 ps          222.4 ps
========  ===================  ================  ================

4 Clocks
========

4.1 Insertion delay
-------------------

The insertion delay of each clock from an ideal edge at its pin to the
registers is given below (F4 views). Each register's delay is taken midway
between its early and late arrival with the SDC's derates, as the port budgets
take it. The SRAM clock pins are left out. The last column is sign-off's mean,
with the BUFx4 driver of the SDC on the clock pin (F4 sign-off).

========  ==========  =========  ==========  ========  ========  ===================
Corner    Clock       Registers  Earliest    Mean      Latest    Mean, BUFx4 driver
========  ==========  =========  ==========  ========  ========  ===================
SS        core_clk    19,320     283.6 ps    336.8 ps  386.6 ps  360.3 ps
TT        core_clk    19,320     219.8 ps    260.6 ps  306.4 ps  273.4 ps
FF        core_clk    19,320     182.8 ps    217.2 ps  261.4 ps  225.3 ps
SS        cfg_clk     290        79.0 ps     88.9 ps   90.7 ps   107.8 ps
TT        cfg_clk     290        61.1 ps     68.3 ps   69.8 ps   79.5 ps
FF        cfg_clk     290        51.1 ps     56.8 ps   58.2 ps   64.2 ps
========  ==========  =========  ==========  ========  ========  ===================

4.2 Port registers
------------------

The registers that face a port must be clocked within 5% of the period of the
mean arrival (47.05 ps for ``core_clk``, 400 ps for ``cfg_clk``). Their
spread about the mean is given below for the functional interfaces (F4
views). With the 80 registers that face the scan ports, which lie within
-9.7 and +34.6 ps, they are the 429 ``core_clk`` and 156 ``cfg_clk`` port
registers that sign-off counts. Sign-off read a largest offset of 38.5 ps for
``core_clk`` and 10.0 ps for ``cfg_clk`` at SS (F4 sign-off).

========  ===================  =========  ===============  ===============
Corner    Ports                Registers  Earliest         Latest
========  ===================  =========  ===============  ===============
SS        ``s_axis_vtx_*``     297        +16.5 ps         +35.2 ps
SS        ``m_axis_pix_*``     54         +18.8 ps         +38.4 ps
SS        ``ring_*``           154        -10.0 ps         +1.8 ps
TT        ``s_axis_vtx_*``     297        +12.6 ps         +28.8 ps
TT        ``m_axis_pix_*``     54         +15.6 ps         +36.3 ps
TT        ``ring_*``           154        -7.2 ps          +1.5 ps
FF        ``s_axis_vtx_*``     297        +10.9 ps         +25.8 ps
FF        ``m_axis_pix_*``     54         +14.5 ps         +36.2 ps
FF        ``ring_*``           154        -5.7 ps          +1.4 ps
========  ===================  =========  ===============  ===============

4.3 Balancing at the top
------------------------

The port budgets assume that the register at the far end of each port is
clocked at the block's mean register arrival. The top therefore balances each
slice's clock pin as a sink whose insertion delay is the mean of section 4.1
at the top's own pin slew (the Liberty's clock-tree arcs give the tool's
earliest and latest), against the launching and capturing registers of the
polygon distributor and the beam-data formatter. All slices take ``cfg_clk``
at their pins within the hop's skew (section 3.2). The delivered SDC of each
mode names the register nearest the mean as the reference of its port delays
(``-reference_pin``). That register differs between the modes.

4.4 Hold margin at FF
---------------------

F4 holds at FF with +3.2 ps, at SS with +24.4 ps and at TT with +17.2 ps
(F4 sign-off, mode ``func``, the same in ``shift``). The worst hold path at
FF lies inside the block, from ``u_raster.g_lane[0].u_lane.stage4_right[1]``
to ``u_raster.pix_area[1]``. Hold inside a block has read 4 to 6 ps worse in
the chip's flat timing than in the block alone, so F4's margin may read -0.8
to -2.8 ps in the chip's flat timing. The next closure run targets at least
6 ps of hold slack at FF at sign-off for that reason. The path's capture leaf
lost about 10 ps of hold in the routed ECO, when new clock leaves for the
port registers were hung on its input net (run record F5).

5 Resets
========

Each reset asserts asynchronously and is released through a two-stage
synchronizer in its own domain. While either domain is in reset its ports
accept nothing, and each handshake output (``s_axis_vtx_tready``,
``m_axis_pix_tvalid``, ``ring_out_valid``) falls with the reset. A reset of
one domain alone does the following (specification, section 11.3).

===================  =====================================================  =================================================
Part                 Core reset alone                                       Ring reset alone
===================  =====================================================  =================================================
Polygon port         ``tready`` low through the reset and the clear pass    Runs on
Pipeline             Emptied. Stale table and SRAM contents are never used  Runs on
Tile buffers         Cleared by a 128-cycle clear pass                      Kept
Pixel port           Tile in flight dropped without ``tlast``               Runs on
Configuration        Core returns to band 0, field 0, all lanes, and may    Holding registers to defaults. The core keeps
                     take a pending commit                                  its set and a pending commit is dropped.
Counters             Cleared. No snapshot answered for 31 core cycles       Kept. Snapshot reads defaults for about 6
                                                                            ``cfg_clk`` cycles.
Ring node            Runs on                                                ``ring_out_valid`` falls at once
===================  =====================================================  =================================================

After a core reset, ``s_axis_vtx_tready`` first rises so that a beat can be
taken at the 132nd rising edge of ``core_clk`` after ``core_rst_n`` rises: two
synchronizer stages, the 128 cycles of the clear pass and the port flop
(interface specification, section 2.3). The testbench checks that exact edge
in every run, which passed in F4 sign-off on the RTL and on both netlists. A
beat held valid across the end of a reset is accepted once the clear pass
ends.

The ingress then discards beats until one has TILE set in slot 0, which
starts a tile. The pixel stream abandons the tile that was draining, and its
next beat is beat 0 of the first tile accepted after the reset, so the
formatter takes the first beat after a core reset as the start of a tile
(interface specification, section 3).

After a ring reset, a node takes the next byte as the start of a frame only if
``ring_in_valid`` was low in the cycle before. Otherwise it ignores its input,
and forwards nothing, until an idle cycle. A node in reset holds
``ring_out_valid`` low, so a frame cut by the reset reaches the slices above
as a short frame, which they never execute as a write (interface
specification, section 5.1).

6 Power
=======

6.1 Supply pins
---------------

The supply pins are the M7 straps of the block's grid, 32 nm wide, one VDD
and VSS pair on the two free tracks between two reserved tracks. The top's M8
straps must land on them with V7 cuts. They are given below (F4 views).

======  ======  ==============================  =========  ================  ======================
Net     Straps  x of the first strap (centre)   Pitch      Track of three    y (um)
======  ======  ==============================  =========  ================  ======================
VSS     24      3.344 um                        10.752 um  1                 2.151 to 159.849
VDD     24      3.408 um                        10.752 um  2                 2.151 to 159.849
======  ======  ==============================  =========  ================  ======================

6.2 Static IR drop
------------------

The static drop budget is 3% of the supply per rail, shared between the
block and the top's grid, whose drops add. The block's own drop, with the
supplies held ideal at its 24 M7 pins on each net, is given below with the
share that it leaves to the top (F4 sign-off, at 0.7 V). These are
estimates, because the SRAM load is the specification's assumed 3 mW per
128x64 and 2.5 mW per 256x64 SRAM.

======  =====================  ============================
Rail    Block drop             Left to the top's grid
======  =====================  ============================
VDD     10.8 mV (1.55%)        10.2 mV (1.45%)
VSS     9.4 mV (1.35%)         11.6 mV (1.65%)
======  =====================  ============================

6.3 Power at the workload
-------------------------

The slice draws 79.8 mW at TT with the activity of the sustained workload
(F4 sign-off): 49.4 mW in the SRAMs, 9.4 mW in the clock network, 17.7 mW in
the flops and 3.3 mW in the combinational logic, with 1.3 mW of leakage among
them. The SRAM share comes from their typical Liberty view and is an
estimate.

7 Test
======

The slice has full scan with 40 chains. Each chain runs from ``scan_in[i]``
on the south edge to ``scan_out[i]`` on the north edge on the rising edge of
its clock, and inverts data at each flop whose scan cell has only an
inverted output. The chains are given below (F4, the same counts as F3).

=========  ==========  ================  ========
Chains     Clock       Flops             Longest
=========  ==========  ================  ========
0 to 38    core_clk    19,316            496
39         cfg_clk     286               286
=========  ==========  ================  ========

In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` and
``test_mode`` are held high, which opens every clock gate. In mode ``func``
both are held low. Eight flops stay out of the chains: both stages of each
reset synchronizer (asynchronous reset, no scan twin) and the first stage of
each of the four crossing synchronizers. F4's scan check shifted a pattern
through all 40 chains with no mismatch.

8 Performance
=============

The sustained-workload run measures 0.9357 pixels per lane per cycle at
``LANES`` = 2, against the specification's bound of 0.8: 48 tiles in 26,266
cycles (run T6, commit 83105ce, and again by F4 sign-off's bench on the
signed-off RTL). Every pixel beat matched the reference model.

The figures below rest on the SRAMs' abstract, typical-only views and are
estimates.

* The timing of every path into or out of an SRAM, which takes a 10% derate
  in place of a corner view.
* The power at the workload (section 6.3) and the static IR drop
  (section 6.2).
* The SRAMs' place in the GDS, which holds empty cells of their size.

The port arcs of the Liberty views reach no SRAM, so they rest on the kit's
cell libraries alone.

9 Open items
============

The items below are open at hand-off.

==================================  =====================================================================
Item                                State
==================================  =====================================================================
Review case R3                      The lanes' area is not yet exact: against the exact area they are one
                                    unit off in 10 pixels of the sustained workload, with no dose change,
                                    and in 31 pixel beats of the testbench's cases, one dose each. Its
                                    fix changes the RTL, so every layout figure in these notes will be
                                    refreshed from the closure run.
Hold at FF                          +3.2 ps against the closure run's target of 6 ps (section 4.4)
Abstract at the top                 Checked against the layout, not yet read by a top-level router.
                                    The pins lie inside the full M1 to M6 obstructions, as OpenROAD's
                                    own abstracts have them.
GDS outline                         259.2 x 162.0 um (boundary layer 235), measured once with KLayout
                                    (F4 views). No script checks it.
==================================  =====================================================================
