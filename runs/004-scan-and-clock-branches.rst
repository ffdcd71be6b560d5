Scan stitching and clock branch balancing
=========================================

What was run
------------

``make final-part`` from the placement stage, with the chains now stitched
after global placement (``flow/stitch.tcl``), and a series of clock tree
trials on the stitched partition and top in scratch sessions, each reading
the arrival of every register's clock pin at both corners.

Scan
----

Each level's scan flops are cut into four chains along a serpentine of
2.16 um strips. The partition's chains hold 1,913, 1,913, 1,913 and 1,914
flops, and the top's 1,572 to 1,573 cells, with the 130 ``pclk`` flops and
the ``DLLx1`` lockup latch at the head of chain 16. Chain wiring measured by
Manhattan distance from each flop to the next is 11.2 mm in the partition and
9.1 mm at the top.

Clock branches
--------------

The first tree on the stitched partition put 1,180 scan inputs in hold
violation before repair, and hold repair then added 8,283 buffers (7% of the
area). Reading the arrivals by branch showed why. The registers under one
clock gate lie within 1 to 10 ps of each other, but the tree builder clocks
the 121 gates from a tree of their own, and their inputs arrived between
204 and 297 ps at the slow corner::

    ICG u_line/u_evict_gate.u_icg           n= 128 gclk 204.2 mean 314.6
    ICG u_tags/g_tag[31].u_gate.u_icg       n=  23 gclk 297.5 mean 385.7

=====================================  ==============  ==============  ========
Partition tree                         Slow corner     Fast corner     Scan
                                       arrivals (ps)   arrivals (ps)   inputs
                                                                       in hold
                                                                       violation
=====================================  ==============  ==============  ========
Stock tree                             312.7 to 386.1  146.9 to 185.5  1,180
Gates upsized to ICGx4 LVT             303.6 to 377.1  145.5 to 184.5  1,015
Branches balanced (first step guess)   374.7 to 419.7  179.8 to 204.4  1,581
=====================================  ==============  ==============  ========

Larger gates did not help, because the spread is in the gates' own inputs.
``flow/lib/balance.tcl`` now delays each early branch at its root with BUFx4
buffers (about 24 ps each at the slow corner) towards the latest branch. In
the flow run it added 169 buffers and left the branch means within 374.9 to
399.6 ps.

Balancing did not reduce the hold repair: the flow run still found 5,256
endpoints and added 8,858 buffers. The reason is the margin rather than the
skew. A scan input is driven straight from the previous flop's QN, which
gives about 16 ps of hold slack at the fast corner with no skew at all
(28.8 ps clock-to-QN, 4.7 ps hold time, 8 ps uncertainty), so with the flow's
15 ps hold margin nearly every one of the 7,653 hops takes a buffer. Two
changes would remove most of them, and neither was made in this pass: a
chain order that keeps each clock gate's registers together, and a hold
margin that follows the specification's 10 ps.

At the top the tree spans the whole L. Its gated branches balanced to 612.8
to 643.2 ps at the slow corner, but the free registers near the AXI ports sat
up to 54 ps after the mean arrival at the fast corner, so their inputs
missed hold by up to 52 ps against the specification's zero minimum input
delay. With the 15 ps margin, hold repair stopped at its buffer cap (4,827,
and 12,067 with a larger cap) with misses left. The top now keeps 5 ps of
hold margin and no cap.

Not checked here: the partition's own clock report against the plan, which
needs the routed database, and whether the top's free registers can be
balanced by the tree builder with other settings beyond the one sink
clustering trial (diameter 20 um, 16 sinks), which changed nothing.
