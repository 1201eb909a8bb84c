.. ======================================================================
.. p6_word_arrays.rst    Register arrays mapped word by word; placement P6
.. ======================================================================

===============================================================
P6: register arrays mapped word by word, outline frozen, placed
===============================================================

Source: the RTL of commit 83105ce, unchanged, with the synthesis, floorplan
and placement scripts of the commit that records this run. It is the
synthesis and placement of the full pass F3.

Cause
=====

Sign-off run F1 found 740 registers of the front end whose next states did
not match the RTL's. Yosys had collected each 16-entry register array into a
memory, merged its words into wider ones (``memory_share`` and
``opt_mem_widen``) and then mapped the memory to flops named by the wide
word's first address. The synthesis log of P5 showed, for instance::

   Mapping memory \u_engine.waiting in module \frac_front$frac_slice.u_front:
     created 2 $dff cells and 0 static cells of width 64.

where the RTL declares ``logic [15:0] waiting [8]``, so the flop named
``u_engine.waiting[0][17]`` held a bit of the RTL's ``waiting[1]``, and the
rtl check compared it with ``waiting[0][17]``'s next state.

Fix
===

``flow/synth.tcl`` now maps every register array to flops right after the
processes are read (``proc``, ``memory_collect``, ``memory_map``), before
any pass can merge words. The log of this run::

   Mapping memory \u_engine.waiting in module \frac_front$frac_slice.u_front:
     created 8 $dff cells and 0 static cells of width 16.
   Mapping memory \u_engine.u_run.entry in module \frac_front$frac_slice.u_front:
     created 16 $dff cells and 0 static cells of width 16.

Every array of the design is now mapped at its declared depth and width
(the one 4 x 126 array, ``u_records.slot``, is declared so).

In the same run the outline is the frozen one of the settings (259.200 x
162.000 um), and placement repairs setup once on ideal clocks after
``repair_design``.

Figures
=======

=========================================  ===========  ==========
Quantity                                   P5           P6
=========================================  ===========  ==========
Synthesized cells                          141,195      140,977
Synthesized standard-cell area (um2)       17,553.7     17,523.8
Starting utilization                       52.06%       51.99%
WNS before setup repair (ps)               -95.9        -29.6
TNS before setup repair (ns)               -26.4        -6.72
Failing endpoints before setup repair      not kept     461
WNS after setup repair (ps)                no repair    -2.3
TNS after setup repair (ps)                no repair    -7.8
Worst hold slack, ideal clocks (ps)        -9.1         -9.1
=========================================  ===========  ==========

The worst path before repair runs from the sweep's end-list valid bits to
the front end's edge register (``u_sweep.end_valid[1]`` to
``u_front.edge_s[44]``, 18 cells, 913.0 ps against 883.4 ps required).
After repair (23 s, 24 cells resized, one buffer) the worst path is a
``core_clk`` to ``cfg_clk`` crossing under its maximum delay.

Diagnosis: the placed slice now meets the 47 ps bar before any setup repair.
Why it gained 66 ps on P5 is not settled. P5's worst paths were in the sweep
(run S1), whose arrays were not merged in either run; the synthesis change
alters the netlist of the front end, and with it the whole placement, so
the gain may come from the placer's start as much as from the arrays.
