Runs
====

Each row is one run that decided something. Run 10's slack is the flow timer's with OpenRCX parasitics, run 11's the sign-off tool's on the same database. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, from the flow's own
timer with placement parasitics and ideal clocks unless the stage says
otherwise. Hold is the fast corner's. Figures that involve a bank rest on the
typical-only SRAM view and are estimates. Overflow is global routing's, or
n/a before it. DRC is the count of markers after detailed routing: the
flow's router for run 10, the sign-off router check for sign-off runs (its
deck counts are in the records). Area is the stage report's design area
(cells and macros; at the top, the partitions included); n/r where the run
did not keep it.

===  ========  ============  ======  ======  =======  ========  ======  ========  ======  =====  ======
Run  Level     Stage         WNS ps  TNS ps  Hold ps  Overflow  DRC     Area um2  Cells   Flops  Record
===  ========  ============  ======  ======  =======  ========  ======  ========  ======  =====  ======
1    rop_part  placement     +20.9   0       -11.8    n/a       n/a     8,184     49,502  7,965  `001`_
2    rop_part  placement     +18.4   0       -12.0    n/a       n/a     n/r       44,846  7,653  `001`_
3    rop_top   placement     +15.2   0       +4.4     n/a       n/a     n/r       19,502  6,299  `002`_
4    rop_part  clock tree    +12.3   0       +12.6    n/a       n/a     n/r       49,376  7,653  `003`_
5    rop_top   placement     +52.8   0       -4.3     n/a       n/a     n/r       19,419  6,299  `003`_
6    rop_top   clock tree    +1.9    0       +14.0    n/a       n/a     n/r       24,018  6,299  `003`_
7    rop_part  clock tree    +11.0   0       +6.6     n/a       n/a     9,147     55,519  7,653  `004`_
8    rop_part  global route  +8.9    0       +14.2    0         n/a     9,183     55,995  7,653  `004`_
9    rop_top   clock tree    +2.5    0       -3.3     n/a       n/a     n/r       27,552  6,300  `004`_
10   rop_part  routed        -0.9    -0.9    +7.8     0         0       9,183     55,995  7,653  `005`_
11   rop_part  sign-off      -0.9    -0.9    +9.7     0         20,155  9,183     55,995  7,653  `006`_
12   rop_top   clock tree    +1.8    0       -2.9     n/a       n/a     67,283    29,910  6,300  `007`_
13   rop_top   global route  +21.3   0       +0.4     0         n/a     67,401    31,476  6,300  `007`_
14   rop_part  sign-off      +14.4   0       +9.7     0         0       9,183     55,995  7,653  `008`_
15   rop_part  sign-off      +5.3    0       +0.1     0         0       9,185     56,004  7,653  `009`_
16   rop_part  sign-off      +5.3    0       +0.1     0         n/r     9,185     56,004  7,653  `009`_
17   rop_top   routed        n/r     n/r     n/r      0         0       67,401    31,476  6,300  `010`_
18   flat      flat timing   +5.3    0       -27.7    n/a       n/a     n/r       n/r     n/r    `011`_
19   rop_part  sign-off      +5.3    0       +6.3     0         0       9,185     56,004  7,653  `012`_
20   rop_top   clock tree    n/r     n/r     n/r      n/a       n/a     n/r       28,047  6,300  `011`_
21   rop_top   global route  +9.9    0       +4.0     0         n/a     n/r       28,708  6,300  `011`_
22   rop_top   routed        +26.7   0       -12.6    0         0       67,275    29,734  6,300  `013`_
23   rop_top   hold buffers  n/r     n/r     n/r      0         n/r     n/r       30,193  6,300  `013`_
24   rop_top   hold buffers  +26.2   0       +1.6     0         0       n/r       30,193  6,300  `013`_
25   rop_part  sign-off      +5.3    0       +6.3     0         0       9,185     56,004  7,653  `013`_
26   rop_top   sign-off      +34.7   0       -107.1   0         0       67,275    29,734  6,300  `013`_
27   flat      flat timing   +5.3    0       -107.1   n/a       n/a     n/r       n/r     n/r    `013`_
28   rop_part  clock tree    +11.0   0       +10.0    n/a       n/a     9,163     55,515  7,653  `014`_
29   rop_part  global route  +10.1   0       +13.8    0         n/a     9,185     55,805  7,653  `014`_
30   rop_top   clock tree    +2.6    0       -4.9     n/a       n/a     67,219    28,860  6,354  `014`_
31   rop_top   global route  +19.3   0       +4.4     0         n/a     67,347    30,538  6,354  `014`_
32   rop_top   clock tree    +13.3   0       -3.6     n/a       n/a     67,095    27,370  6,354  `014`_
33   rop_top   clock tree    +12.2   0       -8.0     n/a       n/a     67,199    28,714  6,354  `014`_
34   rop_part  sign-off      +9.1    0       +8.3     0         0       9,185     55,805  7,653  `014`_
35   rop_top   routed        +21.3   0       -19.7    0         0       67,347    30,538  6,354  `014`_
36   rop_top   clock tree    +2.1    0       -3.3     n/a       n/a     66,885    24,268  6,354  `014`_
37   rop_top   sign-off      +15.3   0       -9.1     0         0       67,347    30,538  6,354  `014`_
38   rop_part  clock tree    +9.2    0       +10.6    n/a       n/a     8,764     50,042  7,653  `014`_
39   rop_part  sign-off      +6.1    0       +9.5     0         0       8,776     50,179  7,653  `015`_
40   rop_part  clock tree    +9.2    0       +10.6    n/a       n/a     8,764     50,042  7,653  `015`_
41   rop_part  global route  +10.8   0       +14.9    0         n/a     8,776     50,179  7,653  `015`_
42   rop_top   clock tree    -1.8    -1.8    -14.1    n/a       n/a     66,873    24,088  6,354  `015`_
43   rop_top   global route  +13.8   0       +4.7     0         n/a     66,939    24,922  6,354  `015`_
44   rop_top   sign-off      +12.4   0       +4.3     0         n/r     66,952    25,115  6,354  `015`_
45   rop_top   sign-off      +12.4   0       +4.3     0         0       66,952    25,115  6,354  `015`_
46   rop_top   sign-off      +16.3   0       +5.4     0         0       66,953    25,129  6,354  `016`_
47   rop_top   global route  +13.8   0       +3.4     0         n/a     66,910    24,542  6,354  `017`_
48   rop_top   global route  +11.4   0       +4.1     0         n/a     66,899    24,508  6,354  `017`_
49   rop_top   global route  +13.6   0       +4.2     0         n/a     66,845    23,870  6,354  `017`_
50   rop_part  sign-off      +6.1    0       +9.5     0         0       8,776     50,179  7,653  `017`_
51   rop_top   sign-off      +16.3   0       +5.4     0         0       66,953    25,129  6,354  `017`_
52   rop_top   global route  +13.4   0       +2.8     0         n/a     66,838    23,820  6,354  `018`_
53   rop_top   global route  +12.3   0       +4.2     0         n/a     66,802    23,342  6,354  `018`_
54   rop_part  global route  +8.8    0       +15.0    0         n/a     8,804     50,543  7,653  `019`_
55   rop_part  global route  +12.9   0       +15.0    0         n/a     8,830     50,849  7,653  `019`_
56   rop_top   global route  +12.2   0       +4.5     0         n/a     66,806    23,455  6,354  `019`_
57   rop_part  global route  +10.4   0       +14.9    0         n/a     8,677     48,254  7,653  `019`_
58   rop_top   global route  +13.2   0       +3.7     0         n/a     66,727    22,003  6,354  `019`_
59   rop_top   global route  +14.0   0       -5.3     0         n/a     66,720    21,949  6,354  `019`_
60   rop_top   global route  +11.6   0       -4.2     0         n/a     66,716    21,908  6,354  `019`_
61   rop_top   global route  +20.0   0       +1.2     0         n/a     n/r       22,039  6,354  `019`_
62   rop_part  sign-off      +13.0   0       +8.7     0         0       8,676     48,242  7,653  `020`_
63   rop_part  IR, grid      n/r     n/r     n/r      n/a       n/a     8,676     48,242  7,653  `020`_
64   rop_part  clock tree    n/r     n/r     n/r      n/a       n/a     n/r       n/r     7,653  `020`_
65   rop_part  ECO           +13.0   0       +10.2    0         n/r     8,676     48,242  7,653  `020`_
66   rop_top   global route  +13.7   0       +4.9     0         n/a     66,698    21,704  6,354  `020`_
67   rop_part  sign-off      +12.1   0       +12.0    0         0       8,676     48,237  7,653  `020`_
68   rop_top   ECO trial     +1.2    n/r     n/r      0         n/r     n/r       21,817  6,354  `020`_
69   rop_top   global route  +15.6   0       +4.2     0         n/a     66,705    21,770  6,354  `020`_
70   rop_top   clocks only   n/r     n/r     n/r      n/r       n/r     n/r       21,818  6,354  `020`_
71   rop_top   ECO trial     +24.3   0       +5.1     n/a       n/r     n/r       n/r     6,354  `021`_
72   rop_part  record only   +12.1   0       +12.0    n/a       0       8,676     48,237  7,653  `021`_
73   rop_top   record only   +24.4   0       +6.1     n/a       0       66,741    22,156  6,354  `021`_
74   rop_part  sign-off      +12.1   0       +12.0    n/a       0       8,676     48,237  7,653  `021`_
75   rop_top   sign-off      +24.4   0       +6.1     n/a       0       66,741    22,156  6,354  `021`_
76   rop_top   global route  +12.8   0       +3.9     n/r       n/a     n/r       n/r     n/r    `022`_
77   rop_part  sign-off      +14.2   0       +10.5    n/a       0       8,572     48,028  7,654  `022`_
78   rop_top   sign-off      +35.7   0       +5.5     n/a       0       66,638    22,029  6,354  `022`_
79   rop_top   global route  +3.5    0       +4.3     0         n/a     67,355    25,286  7,391  `023`_
80   rop_top   global route  +16.2   0       +4.8     0         n/a     67,332    25,066  7,391  `023`_
81   rop_top   global route  -4.9    -4.9    +5.0     0         n/a     67,323    24,988  7,391  `023`_
82   rop_top   mutants only  n/a     n/a     n/a      n/a       n/a     n/a       n/a     n/a    `023`_
83   rop_part  sign-off      +14.2   0       +10.5    n/a       0       8,572     48,028  7,654  `023`_
84   rop_top   global route  +15.7   0       +4.7     0         n/a     67,312    24,975  7,391  `023`_
85   rop_part  sign-off      +14.2   0       +10.5    n/a       0       8,572     48,028  7,654  `023`_
86   rop_top   global route  +10.3   0       +0.9     0         n/a     67,316    25,018  7,391  `023`_
87   rop_top   mutants only  n/a     n/a     n/a      n/a       n/a     n/a       n/a     n/a    `023`_
88   rop_top   routed        n/r     n/r     n/r      0         0       67,316    25,018  7,391  `023`_
89   rop_top   record only   +38.4   0       +6.8     n/a       0       67,357    25,549  7,391  `023`_
90   rop_top   sign-off      +38.4   0       +6.8     n/a       0       67,357    25,549  7,391  `023`_
===  ========  ============  ======  ======  =======  ========  ======  ========  ======  =====  ======

Run 3 used partition views written from the placed partition, runs 5, 6
and 9 views written from the partition with its clock tree of the previous
build (before scan stitching). The Makefile now builds the views from the
routed partition. Runs 7 to 9 have scan chains stitched, the clock gates'
branches balanced and hold repaired (15 ps margin in the partition, 5 ps at
the top); run 9 is a trial that was not carried further with those views. Hold before the clock tree is only indicative. Cell counts leave out taps,
fill and the partitions. Runs 14 to 16 give the sign-off tool's slack;
run 17's timing was not read after detailed routing (n/r). Run 18 is flat
timing across both levels on the routed top of run 17 and the partition of
run 16 (worst setup in func at SS, worst hold in shift at SS). Runs 20 and
21 are a trial of the top's clock tree with the partitions' pins balanced,
from run 13's placement, in a separate build folder. Runs 22 to 27 are a
new build of both levels from the sources: run 22's timing is the flow
timer's on extracted parasitics with the partition's early views, run 26's
slack the sign-off tool's (hold in shift at SS),
and run 27 reads the final netlists and SPEFs of both levels.
Run 45 is the full sign-off of that top, and run 46 the top's sign-off after it was built again from its clock trim stage on the partition's new final views (runs/016). Runs 39 to 44 are the build of runs/015 (run 44 a partial sign-off of the top, slack, ir, electrical and constrained only, with no DRC, n/r): the partition from its clock stage with the chains re-stitched by leaf, the top from its floorplan with the new grid, on the partition's early views. Runs 28 to 38 are the next build from the sources (runs/014). Runs 32,
33, 36 and 38 are clock-stage trials in a separate build folder from the
same placements; run 36 and 38 re-stitch the scan chains by clock leaf.
Run 35's timing is the flow timer's on extracted parasitics with the
partition's final views. Run 37 is the sign-off of a top taken from run 35
through the clock slew, ECO and final stages in a separate build folder,
with the hold buffer stage skipped, because that stage's reroute was killed
for memory. Runs 47 to 49, 52 and 53 are trials of the top's clock stage, each
followed by global routing, from the placed top of runs/015 on the early
views, in a separate build folder (runs/017, runs/018). Runs 50 and 51 are
the release sign-offs of version 1.0, on the release build of commit
ff286c1 (runs/017). Runs 54 to 61 are trials of the release 1.1 clock plan
at both levels after global routing, in a build folder of their own, the
top on each partition's early views (runs/019). Run 62 is the partition's release
sign-off on the first release build of the 1.1 flow, run 63 the sign-off
tool's IR script run again on run 62's layout with the grid rebuilt with
and without the channel straps, run 64 a clock stage trial with buffer
counts rounded to the nearest (clock report only), and run 65 the gate trim
and hold ECO on run 62's partition, with the flow's timer's slack.
Run 66 is the first release build's top, on run 62's final views,
run 67 the partition's release sign-off on the second release build,
run 68 the gate trim on run 66's hold stage database, with setup from
its own session, run 69 a trial of two drivers at the trunk's end, and run 70 the
sign-off tool's clocks check alone on the first build's final top
(runs/020). Run 71 is the top's ECO stage with the new margins and path choice
on a copy of the first build's clock slew stage database, with the flow
timer's slack after its hold ECO, and run 72 the partition's figures
recorded in a run of their own on the second release build
(``--record --only``, sign-off slack), which the release run compares;
run 73 the same for the top, and runs 74 and 75 the release sign-offs
in that build's ``make signoff SIGNOFF_FLAGS=--release`` (run 75 failed on
slew at FF alone; runs/021). Run 76 is a trial of the top's stages to
global routing on the repaired RTL with the partition's early views (flow
timer), and runs 77 and 78 the release sign-offs of release 1.2's partition and
top (runs/022; area is cells and macros).

.. _001: 001-rop-part-placement.rst
.. _002: 002-rop-top-placement.rst
.. _003: 003-clock-tree-trial.rst
.. _004: 004-scan-and-clock-branches.rst
.. _005: 005-rop-part-route.rst
.. _006: 006-rop-part-signoff.rst
.. _007: 007-rop-top-on-routed-views.rst
.. _008: 008-rop-part-router-patches.rst
.. _009: 009-rop-part-clock-slew-eco.rst
.. _010: 010-rop-top-route.rst
.. _011: 011-rop-top-clock-balance.rst
.. _012: 012-rop-part-hold-eco.rst
.. _013: 013-rebuild-both-levels.rst
.. _014: 014-closure-build.rst
.. _015: 015-grid-restitch-trim.rst
.. _016: 016-views-flat-hold-scan-out.rst
.. _017: 017-release-build-hold-causes.rst
.. _018: 018-top-clock-latency.rst
.. _019: 019-clock-latency-plan.rst
.. _020: 020-release-11-builds.rst
.. _021: 021-release-11-top.rst
.. _022: 022-bist-repair-build.rst
.. _023: 023-fill-path-repair.rst

``layout.png`` shows the partition of runs 77 and 85 and the top of runs
89 and 90 (the layout of the repaired fill path; earlier pictures are in the
file's history). It is drawn by
``scripts/layout_picture.py`` at 2 pixels per um from
``build/rop_part/6_final.odb`` and ``build/rop_top/6_final.odb``.
