Both levels rebuilt from the sources
====================================

What was run
------------

The build folder was empty, so both levels were built again from the
sources with ``make final-part`` and ``make route-top`` side by side, the
partition at 8 threads and the top at 7. The top no longer waits for the
routed partition. It is floorplanned, placed, clocked and routed on views
written from the partition's clock tree (``build/rop_part/early``), and
reads the routed partition's views from its clock slew stage on, after a
byte comparison of the two abstracts. The top's clock tree has the
partitions' pins balanced (runs/011).

The partition repeated its earlier runs exactly up to global routing: the
clock tree of run 7 (55,519 cells, +11.0 ps setup at SS, +6.6 ps hold at
FF) and the global routing of run 8 (55,995 cells, +8.9 ps and +14.2 ps).
Its detailed routing was killed once by the kernel's out-of-memory killer,
when a third large job started beside the two routings, and was started
again 38 minutes later. Jobs other than the routings are now marked as the
first victims while two routings run.

Top, runs 22 and 23
-------------------

===========================  ============  ==============
Figure                       run 21        run 22
===========================  ============  ==============
placement, cells             n/r           19,447
clock tree, branches         61            61
delay buffers                143           149
cells after clock tree       28,047        28,802
global route, overflow       0             0
global route, wire           406,658 um    406,292 um
setup at SS (flow)           +9.9 ps       +8.8 ps
hold at FF (flow)            +4.0 ps       +2.5 ps
cells after global route     28,708        29,734
===========================  ============  ==============

Detailed routing of run 22 took 1 h 36 min at 7 threads and ended clean
(11,012, 1,694, 1,192, 42, 1, 1, 0 violations by iteration), with no
antenna violation. At the typical corner on extracted parasitics the
worst register clock pin has 47.3 ps of slew, so the clock slew stage has
no net to split.

On extracted parasitics (one extraction for both corners, early views) the
routed top had setup +26.7 ps at SS, and hold -4.7 ps at SS and -12.6 ps at
FF, 39 endpoints below zero at FF and 188 under 4 ps. Every miss is a scan
hop or a short hop into an arbiter register between two branches of the
top's tree::

    u_arbiter/s1_valid (clock 400.4 ps) -> 4 x BUFx2_ASAP7_75t_R
      -> u_distributor/in_data[396] SI (clock 490.7 ps)   hold -12.6 ps at FF

The hold buffers on these paths are already of the slow flavour, so the
flavour swaps of ``flow/eco_hold.tcl`` cannot mend them. Run 23 is the new
hold buffer stage (``flow/rop_top/hold_fix.tcl``), run once in the flow:
every endpoint under
6 ps at either corner, or under 16 ps where a partition launches the path
(the early views' register latency is 304.1 ps at SS against 291.4 ps for
the routed partition of run 19), gets BUFx2_ASAP7_75t_R buffers in front
of its pin, setup at SS permitting, and the touched nets were routed again
incrementally::

    [INFO FLW-0180] hold fix: 446 endpoints, 459 buffers, 0 limited by setup
    [INFO FLW-0182] hold fix: 459 buffers inserted at 446 pins
    max displacement            3.9 u
    Number of violations = 1004, 582 (by iteration)
    [ERROR DRT-1231] Pin u_frag_in.u_fifo/entries\[281\]$_DFF_P_/SI does not have access point

The router stopped in its third iteration, 63 minutes in. The stage was
taken out of the flow, so the top goes on from ``5_route`` with flavour
swaps alone, and the hold misses above are expected in sign-off. The
stage now removes every signal wire and routes the level again on its
guides; run 24 is that trial, outside the flow, on a copy of the build.
