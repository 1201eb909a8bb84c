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

Every figure in these notes comes from run F10 (run record F10). F10 is the
clean pass of the final flow: ``make signoff`` from an empty build folder
built every stage, from synthesis to the views, on commit 3dcd5c3, and a
second ``make signoff`` in the same build folder, on commit 6626077 with
every stage kept by its content stamps, ran the sign-off and ``make
checks``. Figures marked "F10 sign-off" are from that
``signoff run -j 8 signoff/frac_slice.toml``, whose verdict is SIGNOFF
PASS in modes ``func`` and ``shift`` (30 checks). A release run on the
same build folder (``--release``, commit 1e3b8df) also passed with every
release bar, and this layout is release 1.2. Figures marked "F10
views" were measured by ``make views`` on F10's final database, which
writes them to ``build/frac_slice/views/timing.rpt`` and ``pins.rpt``.
Figures marked "F10 placement" come from F10's placement stage.

F10's layout is the same to the byte as that of run F9 (run record F9),
which was built step by step from run F7's database up to the detailed
route, run F8's routed ECO and F9's swap stage, and which was released as
release 1.1 (``signoff run signoff/frac_slice.toml --release`` on commit
372828c). Every view and report of F10 equals F9's but for the dates in the
GDS, SPEF and SDC files, and F10's sign-off gave F9's figures (run record
F10, section 3).

After release 1.2 the RTL took the crossing correction of design review
findings E2 and X3 (specification, sections 7.4, 8.5 and 8.6), and the flow
splits slow clock leaves at the global-route stage. For the chip's top level
the outline, the pins and the macro places are meant to stay as released:
the floorplan script, the pin placement and the outline settings did not
change. The port timing, the Liberty figures, power and IR drop of the new
RTL come from its implementation. Run F11 missed setup at placement and was
not carried further (run record F11), run F12 was stopped after its global
route (run record F12), and run F13 did not reach its views
(run record F13). Run F14 reached sign-off, which passed every check but
the mutant draw (SIGNOFF OPEN, run record F14, section 7); its layout is
not released, and the figures below are still release 1.2's. The comparison of the new abstract
LEF's outline and pin shapes with release 1.2's
(``scripts/compare_lef_pins.py``) is to be made on the views of the pass
that signs off.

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

The SRAMs are placed as below in F10's final database (lower-left corners), as
in its placement.
MY faces the pins east and R0 faces them west. The instance names end in
``.u_macro``, the macro inside each wrapper.

============================  ======================  ======  =========  =========
Instance                      Macro                   Orient  x (um)     y (um)
============================  ======================  ======  =========  =========
``u_front.u_sort_ram0``       fakeram_256x64          MY      2.160      117.840
``u_front.u_sort_ram1``       fakeram_256x64          MY      2.160      2.160
``u_queue.u_queue_ram0``      fakeregfile_128x64      MY      93.906     126.240
``u_queue.u_queue_ram1``      fakeregfile_128x64      R0      124.266    126.240
``u_accum.u_tile0_even``      fakeregfile_128x64      MY      210.320    126.240
``u_accum.u_tile1_even``      fakeregfile_128x64      R0      248.680    126.240
``u_accum.u_tile0_odd``       fakeregfile_128x64      MY      210.320    2.160
``u_accum.u_tile1_odd``       fakeregfile_128x64      R0      248.680    2.160
============================  ======================  ======  =========  =========

The requirements name nine SRAMs. The trapezoid queue needs 128 bits an
entry once the inverse slope is no longer stored (review case R3), so it
has two 128x64 SRAMs where the plan had three (specification, sections 1
and 7).

2.3 Routing over the block
--------------------------

The block routes signals on M2 to M7 and keeps M1 to M6 for itself. On M7,
every third vertical track over the block belongs to the top's beam-data bus.
A reserved track lies at x = 0.016 + 0.192 k um (k = 0 to 1,349), that is
track 0 of every group of three at the 0.064 um M7 pitch, counted from the die
origin. The block's other M7 shapes keep the layer's spacing from every
reserved track, so a top wire of default width on a reserved track is clean
against the block. The layers are shared as below (F10 views).

=========  ====================================================  ========================================
Layer      In the abstract                                       Top
=========  ====================================================  ========================================
M1 to M6   One obstruction over the whole outline                Must not route over the block
M7         53 obstructions over the block's own signal wires,    May route on the 1,350 reserved tracks,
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
obstruction or pin shape within spacing of a reserved track. On F10 it checked
310 signal pins and the layout's 1,650 M7 shapes and passed.

3 Pins and port timing
======================

3.1 Pins by edge
----------------

Each pin is 24 nm wide and reaches 84 nm into the outline from its edge. The
pins are listed below with the range of their centres along the edge (F10
views) and the budget that the layout was closed to. Port delays count from the mean
clock arrival at the block's registers. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 5 fF.

===================  ======  =====  =====  =====================  ==========  =============  =============
Ports                Edge    Layer  Pins   Range (um)             Clock       Input delay    Output delay
===================  ======  =====  =====  =====================  ==========  =============  =============
``s_axis_vtx_*``     west    M4     149    y 51.132 to 67.356     core_clk    425 ps         425 ps
``m_axis_pix_*``     east    M4     41     y 89.628 to 109.596    core_clk    375 ps         375 ps
``ring_in_*``        south   M5     9      x 71.292 to 83.676     cfg_clk     3.6 ns
``ring_out_*``       north   M5     9      x 135.708 to 141.084   cfg_clk                    3.6 ns
``core_clk``         south   M5     1      x 22.140
``cfg_clk``          south   M5     1      x 79.548
``core_rst_n``       south   M5     1      x 98.844               async       941 ps max
``cfg_rst_n``        south   M5     1      x 99.708               async       941 ps max
``scan_en``          south   M5     1      x 22.044               constant
``test_mode``        south   M5     1      x 206.748              constant
``scan_in``          south   M5     48     x 21.948 to 207.228    own chain   half period
``scan_out``         north   M5     48     x 136.476 to 140.988   own chain                  half period
===================  ======  =====  =====  =====================  ==========  =============  =============

The output delay of ``s_axis_vtx_*`` applies to ``s_axis_vtx_tready`` and
the input delay of ``m_axis_pix_*`` to ``m_axis_pix_tready``. Each reset is
bounded inside the block by ``set_max_delay`` of one core period from its
pin, and is released through the block's own two-stage synchronizer. The
half period is that of the chain's clock in the mode (470.5 ps for chains 0
to 46 and 4 ns for chain 47 in ``func``, 5 ns in ``shift``). F10's worst setup path at SS lies inside the block,
``u_sweep.range_left[3]`` to ``u_sweep.order_left[124]``, with +2.7 ps
(F10 sign-off).

3.2 Ring hop
------------

The ring leaves each slice at its north edge and enters the slice above at
its south edge, with one register stage in each slice. The pins do not line
up: ``ring_out_*`` lie at x = 135.7 to 141.1 um and ``ring_in_*`` at
x = 71.3 to 83.7 um, so the top routes about 52 to 70 um along x between
neighbouring slices. The timing of one hop from the delivered Liberty (F10
views) is given below, with equal ``cfg_clk`` arrival at both clock pins and
without the wire between the pins. The earliest output is the flat arrival
with the SDC's derates.

========  ===============  ===========  ============  ===============  ==========  ===========
Corner    Clock to output  Setup        Setup slack   Earliest output  Hold        Hold slack
========  ===============  ===========  ============  ===============  ==========  ===========
SS        587.9 ps         481.0 ps     6,903.2 ps    308.5 ps         55.5 ps     245.0 ps
TT        415.3 ps         329.3 ps     7,227.3 ps    221.5 ps         47.1 ps     166.5 ps
FF        315.0 ps         240.9 ps     7,416.1 ps    168.3 ps         40.7 ps     119.6 ps
========  ===============  ===========  ============  ===============  ==========  ===========

A hop therefore tolerates up to 119 ps of ``cfg_clk`` skew between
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
arcs of the functional ports within 0.8 ps at the 5 fF port load (F10 views:
0.28 ps on ``m_axis_pix_*``, 0.74 ps on ``ring_*``). The tool's
clock-to-output arcs of ``scan_out`` are up to 58.5 ps low at SS, because it
loads the driver without the long wire to the pin; the delivered view holds
the flat figure. The resets' arcs
have no flat counterpart and stay as written. The clock pins' insertion arcs
(``min_clock_tree_path``, ``max_clock_tree_path``) are the tool's, nominal.
VDD and VSS are supply pins, and the area is that of the outline.

The table below compares a sample of ports (F10 views). The tool's column is
the arc as ``write_timing_model`` wrote it, and the delivered column is the
derated flat figure that the delivered view holds. Each entry is the worse of
rise and fall, and clock-to-output is at 5 fF.

==========================  ===============  =========  =========  =========  =========  =========  =========
Port                        Arc              SS tool    SS         TT tool    TT         FF tool    FF
                                                        delivered             delivered             delivered
==========================  ===============  =========  =========  =========  =========  =========  =========
``s_axis_vtx_tvalid``       setup            -19.3      20.9       -44.2      -14.5      -52.7      -28.6
``s_axis_vtx_tvalid``       hold             252.4      284.2      214.6      238.1      192.8      211.7
``s_axis_vtx_tdata[0]``     setup            -163.6     -130.2     -156.5     -132.2     -149.0     -129.7
``s_axis_vtx_tready``       clock to output  835.5      877.1      622.9      653.9      501.9      526.8
``m_axis_pix_tready``       setup            37.0       79.3       -2.8       28.5       -22.0      3.4
``m_axis_pix_tready``       hold             235.7      266.2      200.7      223.3      185.0      203.5
``m_axis_pix_tvalid``       clock to output  816.4      857.2      614.2      644.9      499.5      524.4
``m_axis_pix_tdata[0]``     clock to output  577.8      606.7      434.4      456.1      353.1      370.8
``ring_in_valid``           setup            450.3      481.0      307.5      329.3      224.3      240.9
``ring_in_valid``           hold             27.4       36.1       27.0       33.3       31.6       36.6
``ring_out_valid``          clock to output  559.1      587.9      395.1      415.3      299.7      315.0
==========================  ===============  =========  =========  =========  =========  =========  =========

All values are in ps. The derates add 28 to 42 ps to the ``core_clk`` port
arcs at SS and 7 to 31 ps to the ring's. The delivered views carry the
block's OCV, so the top applies its own OCV to its own paths and not again to
the block's arcs. Every arc is a figure of mode ``func``, and scan shift is
timed flat.

A clock-to-output arc has one table, built from the latest path, which the
top's hold analysis also reads. The earliest flat arrival at the outputs of
each interface lies below the smallest value of that table, as given below
(F10 views, derated, at 5 fF). Hold at the far end of a port must therefore be
checked flat or against the earliest figure.

========  ===================  ================  ================
Corner    Outputs              Earliest arrival  Liberty smallest
========  ===================  ================  ================
SS        ``s_axis_vtx_*``     544.5 ps          860.7 ps
SS        ``m_axis_pix_*``     505.5 ps          581.6 ps
SS        ``ring_*``           308.5 ps          356.4 ps
TT        ``s_axis_vtx_*``     407.8 ps          649.5 ps
TT        ``m_axis_pix_*``     383.3 ps          440.2 ps
TT        ``ring_*``           221.5 ps          255.2 ps
FF        ``s_axis_vtx_*``     329.3 ps          526.6 ps
FF        ``m_axis_pix_*``     313.1 ps          360.1 ps
FF        ``ring_*``           168.3 ps          194.5 ps
========  ===================  ================  ================

4 Clocks
========

4.1 Insertion delay
-------------------

The insertion delay of each clock from an ideal edge at its pin to the
registers is given below (F10 views). Each register's delay is taken midway
between its early and late arrival with the SDC's derates, as the port budgets
take it. The SRAM clock pins are left out. Sign-off's mean arrival, with the
BUFx4 driver of the SDC on the clock pin, is 426.5, 322.9 and 265.4 ps for
``core_clk`` and 111.3, 83.3 and 67.9 ps for ``cfg_clk`` at SS, TT and FF
(F10 sign-off).

========  ==========  =========  ==========  ========  ========
Corner    Clock       Registers  Earliest    Mean      Latest  
========  ==========  =========  ==========  ========  ========
SS        core_clk    21,923     358.7 ps    402.8 ps  456.8 ps
TT        core_clk    21,923     276.8 ps    310.0 ps  357.6 ps
FF        core_clk    21,923     229.0 ps    257.3 ps  302.4 ps
SS        cfg_clk     290        83.0 ps     93.3 ps   97.0 ps 
TT        cfg_clk     290        64.8 ps     72.4 ps   76.1 ps 
FF        cfg_clk     290        54.5 ps     60.6 ps   64.3 ps 
========  ==========  =========  ==========  ========  ========

4.2 Port registers
------------------

The registers that face a port must be clocked within 5% of the period of the
mean arrival (47.05 ps for ``core_clk``, 400 ps for ``cfg_clk``). Their
spread about the mean is given below for the functional interfaces (F10
views). With the 96 registers that face the scan ports, which lie within
-33.3 and +32.4 ps at SS, they are the 445 ``core_clk`` and 155 ``cfg_clk``
port registers. Sign-off read a largest offset of 40.4 ps for ``core_clk``
(``u_front.u_ingress.back_data[24]``) and 10.3 ps for ``cfg_clk`` at SS,
against 47.05 and 400 ps (F10 sign-off).

========  ===================  =========  ===============  ===============
Corner    Ports                Registers  Earliest         Latest
========  ===================  =========  ===============  ===============
SS        ``s_axis_vtx_*``     297        +22.2 ps         +40.3 ps
SS        ``m_axis_pix_*``     54         +17.9 ps         +29.7 ps
SS        ``ring_*``           153        -10.3 ps         +3.7 ps
TT        ``s_axis_vtx_*``     297        +17.4 ps         +37.0 ps
TT        ``m_axis_pix_*``     54         +14.4 ps         +27.0 ps
TT        ``ring_*``           153        -7.5 ps          +3.7 ps
FF        ``s_axis_vtx_*``     297        +15.7 ps         +36.1 ps
FF        ``m_axis_pix_*``     54         +13.3 ps         +26.1 ps
FF        ``ring_*``           153        -6.1 ps          +3.7 ps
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

F10 holds at FF with +7.91 ps, at SS with +21.2 ps and at TT with +13.2 ps
(F10 sign-off, mode ``func``, the same in ``shift``). The worst hold path at
FF lies inside the block, from ``u_clip.stage5_step2[42]`` to the scan input
of ``u_clip.stage5_step[43]``. Hold inside a block has read 4 to 6 ps worse
in the chip's flat timing than in the block alone, so the specification asks
the slice to leave at least 6 ps at FF (section 15.9). F10 leaves 7.91 ps,
which meets that margin. In F10 the routed ECO timed the split leaves'
nets on no wire and the swap stage made up for it by flavour swaps on the
clock path (run record F9). After release 1.2 the slow leaves are split at
the global-route stage instead (specification, section 15.8, run record G1),
and the next release's figures come from that flow.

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
straps must land on them with V7 cuts. They are given below (F10 views).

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
share that it leaves to the top (F10 sign-off, at 0.7 V). These are
estimates, because the SRAM load is the specification's assumed 3 mW per
128x64 and 2.5 mW per 256x64 SRAM.

======  =====================  ============================
Rail    Block drop             Left to the top's grid
======  =====================  ============================
VDD     10.4 mV (1.49%)        10.6 mV (1.51%)
VSS     6.7 mV (0.95%)         14.3 mV (2.05%)
======  =====================  ============================

6.3 Power at the workload
-------------------------

The slice draws 77.6 mW at TT with the activity of the sustained workload
(F10 sign-off). The SRAMs' share comes from their typical Liberty view and
the specification's assumed figures, so the figure is an estimate.

7 Test
======

The slice has full scan with 48 chains. Each chain runs from ``scan_in[i]``
on the south edge to ``scan_out[i]`` on the north edge on the rising edge of
its clock, and inverts data at each flop whose scan cell has only an
inverted output. The chains are given below (F10 placement; the chain report
of the placement stage).

=========  ==========  ================  ========
Chains     Clock       Flops             Longest
=========  ==========  ================  ========
0 to 46    core_clk    21,919            467
47         cfg_clk     286               286
=========  ==========  ================  ========

In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` and
``test_mode`` are held high, which opens every clock gate. In mode ``func``
both are held low. Eight flops stay out of the chains: both stages of each
reset synchronizer (asynchronous reset, no scan twin) and the first stage of
each of the four crossing synchronizers. F10's scan check (``make checks``)
shifted through all 48 chains of the final netlist, 600 shifts each, with
no mismatch.

8 Performance
=============

The sustained-workload run measures 0.8588 pixels per lane per cycle at
``LANES`` = 2, against the specification's bound of 0.8: 48 tiles in 28,618
cycles (run T7, commit 6e87194, and again by F10 sign-off's bench on the same RTL). Every pixel
beat matched the exact-area reference model but the two listed misses of
section 9, which lie in the bench's review cases and not in the workload.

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
Rounded sides crossing in a slice   Where the rounded sides of a span cross inside a slice (review
                                    findings E2 and X3) a lane clamps the pixel's signed area once, one
                                    unit below the specification's rule in 7 of 7 directed pixels and 0
                                    of 482,191 random crossing pixels; two bench beats are listed misses.
                                    The sustained workload has none.
SRAM count                          Eight SRAMs where the requirements name nine (section 2.2)
Starting utilization                54.52% in the frozen outline against the requirements' 52%, raised
                                    by the exact lanes of review case R3 after the freeze; listed in
                                    ``signoff/pending`` (``starting_utilization``)
Abstract at the top                 Checked against the layout, not yet read by a top-level router.
                                    The pins lie inside the full M1 to M6 obstructions, as OpenROAD's
                                    own abstracts have them.
GDS outline                         The final database's outline is checked by ``make check-outline``;
                                    the GDS boundary was measured with KLayout on run F4 only.
==================================  =====================================================================
