The clock latency plan of release 1.1, judged at global routing
===============================================================

What was run
------------

All runs below stop after global routing, in a build folder of their own
that started from the databases of release 1.0. The partition was rebuilt
from its floorplan, because its ``clk`` pin moved. The top was rebuilt from
its floorplan on each partition's early views
(``make build/rop_top/5_1_grt.odb TOP_VIEWS=build/rop_part/early``).
Hold buffers are counted by ``scripts/hold_buffers.tcl``, the top's hold
shortfall by class by ``scripts/hold_causes.tcl`` with ``HOLD_BELOW=15``,
and the top's clock figures by ``make clock-report`` on the global route
database (``CLOCK_STAGE=5_1_grt``, placement estimates, no driving cell).
The partition's tree was also read branch by branch on its placed database,
with the tree builder alone and with each option below, in sessions that
wrote no database. None of these runs was taken through detailed routing. Runs 57 and 58 ran
the flow of commit 0a17eb2, run 59 that of e716a59 and run 60 that of
01cd47a (the release flow's top). Runs 54 to 56 and 61 ran working states
that were changed before they were committed (the early capture branches of
run 56 and the trunk of run 61 are not on ``main``).

The release build of the chosen flow started from a clean clone of commit
e716a59 with an empty build folder (``make -j2 signoff
SIGNOFF_FLAGS=--release``). It did not end in this session (see the end of
this record).

Why the partition's insertion is about 300 ps
----------------------------------------------

With the release flow's tree on the partition's placement, at SS with the
port's ``BUFx2``, the branches came at 314.6 to 385.7 ps before balancing,
and balancing lifts every branch to the latest. The latest were the tag
store's clock gates, behind two of the tree builder's delay buffers::

    clkbuf_0_clk       BUFx12  ( 54.0,  74.6)  135.5 ps
    clkbuf_2_3_0_clk   BUFx12  ( 49.5,  99.7)  178.8 ps
    delaybuf_3_clk     BUFx12  ( 55.8, 110.2)  227.1 ps
    delaybuf_2_clk     BUFx12  ( 43.0, 101.9)  260.7 ps
    clkbuf_leaf_14_clk BUFx8   ( 36.6,  99.3)  295.4 ps

The tree builder's own latency balancing (17 to 22 delay buffers) overshoots
there. Without its delay buffers the latest branch is the fill gate's 256
registers at 401 ps: three buffer levels, the ``ICGx1`` and its subtree. The
other options changed the latest branch by 3 ps or less:

================================================  ==========  ==========
Partition tree alone, SS, placement, latest        Release     Pin at the
branch                                             pin         channel end
================================================  ==========  ==========
Flow's tree                                        385.7 ps    411.1 ps
``-balance_levels``                                385.7 ps
Clusters of 30 within 60 um                        385.8 ps
Tree builder's delay buffers taken out                         401.1 ps
and the gates placed among their registers                     403.2 ps
and BUFx16f in the list, BUFx24 root                           405.9 ps
================================================  ==========  ==========

The pin at the channel end costs 25 ps inside (the root is now about 120 um
from the pin, and the view's pin capacitance rose from 12.9 to 23.6 fF),
against about 100 um less trunk for the north partitions at the top. Taking
the tree builder's delay buffers out gives 10 ps back and is in the flow.
What remains is the gated branches' depth, which a stronger or cloned gate
would cut; the architecture fixes ``ICGx1`` and the gates were not cloned,
so the window stays at 300 +/- 50 ps.

Runs
----

====  ========  ==========================================================
Run   Level     Change
====  ========  ==========================================================
54    rop_part  ``clk`` at the channel end, tree builder's delay buffers
                out, balancing delay shared at the highest buffer, chains
                re-stitched in a loop of strips
55    rop_part  run 54 with each branch's delay at its own root, as in
                release 1.0
56    rop_top   run 53's trunk with the pins at the channel end, the inputs'
                capture branches aimed 15 ps early, on run 54's views
57    rop_part  run 54, buffer counts rounded down, no hold repair at the
                clock stage, HB delay cells for hold repair
58    rop_top   spine from the port to the partitions' pins, the top's two
                roots one stage lower, no early capture branches, HB delay
                cells, on run 57's views
59    rop_top   run 58 with the balancing step taken no lower than 25 ps
60    rop_top   run 59 with each of the top's roots (free registers, gates
                south and north of the pins) fed from the nearest spine
                stage
61    rop_top   run 60 with no root fed from the last repeater and a
                BUFx24 at the pins
====  ========  ==========================================================

==========================  =======  =======  =======  =======  =======
Partition, global route     Rel.     54       55       57       Release
                            1.0                                 build
==========================  =======  =======  =======  =======  =======
Setup, SS                   +10.8    +8.8     +12.9    +10.4    +10.4
Hold, FF                    +14.9    +15.0    +15.0    +14.9    +14.9
Standard cells              50,179   50,543   50,849   48,254   48,241
Hold buffers                2,608    2,897    3,023    1,082    1,082
Share of cells              5.2%     5.7%     5.9%     2.2%     2.2%
Functional                  1,529    1,719    1,769    406      403
Scan hop                    1,079    1,178    1,254    676      679
Balancing buffers           161      86       195      74       73
Early view latency          304.1    311.9    n/r      299.8    n/r
==========================  =======  =======  =======  =======  =======

(Rel. 1.0 is record 017's release build; its hold buffers are after global
routing too. The release build column is this flow's release build of
commit e716a59, below, which builds no early views; its hold buffers are
counted after detailed routing, which adds none.) By class, with ``scripts/hold_ports.tcl`` for the strings
that start at an input port and ``scripts/hold_buffers.tcl`` for scan hops
(the partition has no partition link of its own). Register to register is
the functional count less the port count; the few strings on ``scan_in``
(3 to 7) count both as port and as scan hop there.

==============================  =======  =======  =======
Partition hold buffers          Rel.     54       57
                                1.0
==============================  =======  =======  =======
Behind an input port            1,447    1,627    378
of which ``fill_data``          1,020    1,109    256
of which ``in_data``            379      464      103
Scan hop                        1,079    1,178    676
Register to register            82       92       28
Total                           2,608    2,897    1,082
==============================  =======  =======  =======

Run 54 had more hold buffers than release 1.0, and 1,627 of
them sat behind input ports (1,109 on ``fill_data``, 464 on ``in_data``):
each partition input has a minimum delay of 0 from the mean clock and needs
about 45 ps. Run 55 shows that sharing the balancing delay was not the
cause (more buffers with each branch's delay at its own root). Run 57's
change is the hold repair's cells: the platform's list of cells not to use
bars every ``*xp*`` cell, and with it the HB delay cells, so repair strung
``BUFx2`` cells of 13 ps at FF. With ``HB1xp67`` to ``HB4xp67`` allowed for
hold repair alone, it took 1,082 ``HB4xp67`` (34 ps at FF each). The clock
stage's own hold repair was left out as at the top (run 47).

==========================  ======  ======  ======  ======  ======
Top, global route           Run 53  Run 56  Run 58  Run 59  Run 60
==========================  ======  ======  ======  ======  ======
Setup, SS                   +12.3   +12.2   +13.2   +14.0   +11.6
Hold, FF (flow timer)       +4.2    +4.5    +3.7    -5.3    -4.2
Standard cells              23,342  23,455  22,003  21,949  21,908
Hold buffers                1,920   2,251   754     863     768
Share of cells              8.2%    9.6%    3.4%    3.9%    3.5%
Functional / scan hop       1,538   1,782   404     529     427
                            / 382   / 469   / 350   / 334   / 341
Free registers, SS          624.7   606.4   578.7   554.4   542.3
(FLW-0144, with driver)
Top mean, clock report      n/r     n/r     511.5   477.7   488.7
Partition pins, clock       n/r     n/r     230.6   206.4   211.5
report
==========================  ======  ======  ======  ======  ======

Run 56's trial of early capture branches did not help: the inputs' hold
shortfall (with hold buffers taken out, 15 ps margin) was 24.0 ns over 388
endpoints (``axi_rdata`` 15.5 ns, ``frag_data`` 7.4 ns), against 22.8 ns in
run 53. The input's need follows the whole latency (its reference register
early, its capturing register late), about 60 ps at 600 ps, and a 15 ps
aim got lost among the other branches' spread (the three branches came 3 to
12 ps ahead). The trial was taken out of the flow, and the design review's
row C1 reached the same point from the other side.

Run 58 reads the trunk's own stages at SS, with the port's ``BUFx2``,
on global route parasitics::

    clk_root          BUFx10   (126.4,   2.4)   34.9 ps
    clk_part_rep_1    BUFx10   (126.3,  58.3)   73.6 ps
    clk_part_rep_2    BUFx10   (126.5, 113.7)  112.8 ps
    clkbal_grt_595439 BUFx4    (126.0, 170.4)  151.7 ps
    clkbal_285304     BUFx4    (126.0, 170.6)  180.4 ps
    clk_part          BUFx16f  (126.0, 170.9)  205.5 ps
    clkbal_grt_375417 BUFx4    (113.2, 177.9)  268.5 ps   u_part_nw/clk 271.3 ps

A spine stage of 55 um takes 39 ps, and the pins' stage is the heavy one
(four pins of 23.6 fF). The partitions also got three balancing buffers:
they were not the latest branch any more. The arbiter's gated branches were
(525.9 ps in the first round), because their gates' root stood at the
middle of all 56 gates, 167 um up the spine, and their clock came back down
to the foot. Run 60 gives the gates south and north of the pins roots of
their own, and each root hangs from the spine stage nearest to it. At the
clock stage the top's latest own branch then came at 441 ps and the
partitions' at 512 ps, and the free registers ended at 508.0 ps against
529.5 ps in run 59 (the same stage rerun from run 58's placement, in a
session that wrote no build database). After global routing the two
measures part: the flow's own (global route parasitics, with the port's
driver) puts run 60's free registers 12 ps earlier than run 59's, and the
clock report (placement estimates, no driver) puts its top registers 11 ps
later, since the spine stage that now also feeds two roots slows the
partitions' pins by 5 ps. The clock report also puts the partitions'
registers (pins plus the early view's 299.8 ps) 22.6 ps behind the top's in
run 60 and 28.5 ps in run 59, against the plan's 25 ps. Run 60's trunk is
in the flow, for its balance between the levels and its fewer hold
buffers; run 59's would have given about 11 ps less latency.

Run 61 tried to take the load off the partitions' path: no root on the last
repeater before the pins, and a ``BUFx24`` for the pins' stage. The pins
came 11.5 ps earlier (200 ps in the clock report), but the first repeater
now fed all three roots and the latest branch at the clock stage rose from
509.9 to 520.3 ps, the top's registers read 480.6 ps, the free registers
555.2 ps in the flow's measure, and repair took 912 hold buffers (4.1%). It
is not in the flow.

The balancing also let the latency creep up. In run 58's clock stage the
latest branch rose from 525.9 to 542.8 ps over four rounds, because the
third round measured 18.5 ps per buffer (buffers of one round load each
other's drivers) and put two buffers of about 26 ps on a branch. The step
is now taken no lower than 25 ps (run 59: 533.1 ps at the clock stage,
free registers 554.4 ps after global routing against 578.7).

Latency against the budget
--------------------------

On release 1.0's global route database the clock report read 691.8 ps for
the top's registers and 409 to 421 ps at the partitions' pins, against
690.6 ps and 419 to 431 ps on its final database, so the placement
estimate at global routing is within 1% of the final extraction there. On
that basis run 59's top registers stand at 477.7 ps and run 60's at
488.7 ps, and the pins at 206 and 212 ps, on the early views. The first
budget (170 ps for the trunk, 480 ps for the top's registers) assumed a
light pins' stage and 15 ps for the port's ``BUFx2``. The pins' stage drives
four pins of 23.6 fF and takes about 60 ps, and the ``BUFx2`` about 29 ps
(row C8), so the budget was derived again from these stages: 210 ps for the
trunk, 490 ps for the top's registers, 60 ps for sign-off's line, the same
550 ps in all. Run 60 meets it but for 1.5 ps on the trunk, with almost
nothing to spare. Sign-off's figure
was not measured, since no top of this flow was routed.

Hold buffers by class
---------------------

With the hold buffers taken out, the delay that repair has to add (15 ps
margin, endpoints and sum of slack):

==============================  ==================  ==================
Class                           Run 56              Run 58
==============================  ==================  ==================
``axi_rdata`` to gated          256, -15,527.7 ps   256, -15,134.1 ps
``frag_data`` to gated          111, -7,359.3 ps    111, -7,465.5 ps
``kill_mask`` to gated          16, -764.7 ps       16, -704.1 ps
other ports                     28, -565.3 ps       28, -630.3 ps
gated to gated                  743, -7,409.4 ps    650, -7,058.7 ps
gated to free, free to gated    85, -1,904.0 ps     82, -1,667.2 ps
free to free                    48, -183.7 ps       47, -180.1 ps
to a partition pin              0                   42, -120.0 ps
total                           1,287, -33,714.3    1,232, -32,960.0
==============================  ==================  ==================

The input classes did not shrink with the latency (the need follows the
latency by a tenth, and run 58 stands only 28 ps below run 56 after global
routing), and the count of hold buffers fell from 2,251 to 754 mostly
because each ``HB4xp67`` gives about 2.6 times a ``BUFx2``'s delay. The
shortfall itself is still about 33 ns, two thirds of it on the inputs.

Scan chains
-----------

The re-stitch now lays the leaves out and back in a loop of strips, so the
last chain ends in the strips where the first one starts. Read with
``scripts/chain_ends.tcl`` after global routing, the distance from each top
chain's last cell to its scan-out port:

==========  ===================  ===========
Chain       Release 1.0          Run 60
            (release build)
==========  ===================  ===========
16          170.6 um             211.3 um
17          239.8 um             351.8 um
18          347.8 um             303.5 um
19          435.1 um             55.1 um
==========  ===================  ===========

In the partition (run 57 against release 1.0's build) chains 0 to 3 end
96.6, 198.8, 90.5 and 11.1 um from their ports, against 112.7, 127.9, 148.2
and 232.4 um. Chain 19 now ends 55 um from its port instead of at the north
end of the spine. The middle chains still end mid-way along the loop, as they did,
and their scan-out nets were not read after routing.

Views the top is built on
-------------------------

The top of release 1.0 was clocked and routed on the early views, whose
latency (304.1 ps) stood 16.2 ps above the final views' (287.9 ps). From
release 1.1 on the top is built on the final views from its floorplan on.
Runs 56 to 61 still used early views (311.9 and 299.8 ps), so their top
latency carries that difference; the final views of run 57's flow come
from the release build.

Release build, as far as it got
-------------------------------

The release build (a clean clone of commit e716a59, an empty build folder,
``make -j2 signoff SIGNOFF_FLAGS=--release``) synthesized both levels and
took the partition through detailed routing, which ended with 0 violations
after 1 h 32 min on 8 threads beside the trials. On that routed database
``scripts/hold_buffers.tcl`` counts 1,082 hold buffers of 48,241 cells
(2.2%: 403 functional, 679 scan hop), and ``make clock-report
CLOCK_LEVEL=rop_part CLOCK_STAGE=5_route`` (placement estimates) reads::

    clk   rop_part  7653 registers  insertion min 245.7  mean 277.4  max 297.3  skew 51.7
    PASS clocks rop_part SS: 0 of 7 checks outside the plan

The clock slew stage then found two register clock pins at 55.3 ps at TT,
over its 55 ps aim, on one leaf, split it, and routed again incrementally.
That reroute stopped in its third round, 70 minutes in::

    Error: clock_fix_apply.tcl, 65 DRT-1231
    Error: clock_fix.tcl, 49 child process exited abnormally

the trap that the top met in records 010 and 013 (a split buffer takes a pin's
access point beside it). The top's setup already ripped up the nets within
3 um of each split buffer before that reroute; the partition did not, since
release 1.0's partition split no leaf. The rip-up moved to
``flow/lib/split_reroute.tcl``, which both levels' clock slew stage now
sources (commit 757b029), and the release build went on from its clock slew
stage on that commit. Its earlier stages' inputs are the same in both
commits, so make kept them. The partition had no final database or views
yet when this record was written, and no top stage had run. The build
folder is kept for the next pass.

What was not run
----------------

No trial run here went through detailed routing, extraction or sign-off,
and the release build had not reached the partition's final stage, so no
figure above is a sign-off figure. Run 59 left hold at -5.3 ps at FF in the
flow's own timer after global routing, where repair ran out of its margin
on a few paths; the top's later hold stages were not run on it. The
release build is to be taken on in its build folder.
