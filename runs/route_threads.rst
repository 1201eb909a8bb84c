.. ======================================================================
.. route_threads.rst    Thread count and memory of detailed routing
.. ======================================================================

============================================
Thread count and memory of detailed routing
============================================

``THREADS`` sets the thread count of the flow (8 by default) and
``ROUTE_THREADS`` that of detailed routing and the routed ECO (6). Make
passes a target's variables on to the prerequisites that it builds, so under
``make signoff``, or any target that builds the route, every stage up to the
route runs at ``ROUTE_THREADS`` too. A stage built on its own (``make
place``) runs at ``THREADS``.

1 Peaks by run
==============

The router's peak memory is given below for the runs that set the count.
The machine has 47 GiB.

=====  ==============  =======  =========  ==============================
Run    Step            Threads  Peak (GB)  Time
=====  ==============  =======  =========  ==============================
F3     Routed ECO      10       47.3       2,584 s
F4     Routed ECO      10       43.3       2,786 s
F5     Detailed route  8        42.1       84 min of routing
F5     ECO route       8        43.0       55 min, then stopped
F6     Detailed route  8        44.7       1 h 22 min
F7     Detailed route  6        44.6       2 h 8 min
F8     Routed ECO      8        44.4       38 min
F10    Detailed route  6        44.2       1 h 42 min by the router's log
F10    Routed ECO      6        43.8       51 min 33 s of routing
=====  ==============  =======  =========  ==============================

F3's peak at 10 threads and F6's at 8, with the exact lanes, were too close
to the machine's memory, so ``ROUTE_THREADS`` was set to 6. F4 ran its
routed ECO at 10 threads (run record F4) and F5 every stage at 8 (run
record F5). F7 then peaked at 44.6 GB and routed for 2 h 8 min, against
F6's 1 h 22 min at 8 threads. The peak is design data, and fewer threads do
not lower it. The count stays at 6 so that F7's stages repeat. F8's routed
ECO (commit a18c52f) ran at 8 threads.

2 Repeatability across thread counts
====================================

Runs are held to repeat only at a fixed thread count. Run F10 showed that
plain ``make signoff`` at the default counts rebuilds the released layout
from an empty build folder: its routed ECO at 6 threads came out the same to
the byte as F8's at 8 (run record F10). No other pair of counts was
compared to the byte. F5 repeated F3's figures up to the detailed route, and
its first violation counts, at 8 routing threads against 10 (run record
F5).

3 Open
======

Detailed routing still peaks close to the machine's memory, so no other
large run can go beside it. In F10 the route was held for 14 minutes while
another sign-off ran (run record F10, section 1).
