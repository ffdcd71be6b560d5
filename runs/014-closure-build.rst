Closure build of both levels
============================

What was run
------------

The build folder was empty again, so both levels were built from the
sources with ``make final-part`` (8 threads) and ``make route-top`` (7
threads) side by side, the top on the partition's early views. This build
carries the changes of this record: the outlines fixed at RTL freeze, the
RTL change for the top's rtl check, the partition's leaf split at its clock
stage, the top's clock gates placed by their registers, its branches
balanced again on global-route parasitics with a stop when a gated branch
leaves the plan, and the scan ports in the top's hold repair.

Outline
-------

Both floorplans now take fixed numbers (core 1,996 sites by 520 rows in the
partition, die 252.072 x 319.68 um at the top) and the top's floorplan stops
when its construction no longer gives them. They are the outlines of the
earlier builds, so nothing moved::

    [INFO FLW-0110] cells 6737 um2, banks 1404 um2, core 107.78 x 140.40 um, 53.8% utilization
    [INFO FLW-0120] die 252.07 x 319.68 um, spine 30.02, foot 22.18, channel 9.96, notch from x 167.67

=========  ======================  ==========  =========
Level      Die                     Area        Goal
=========  ======================  ==========  =========
Partition  109.944 x 142.56 um     15,674 um2  15,700 um2
Top        252.072 x 319.68 um     80,582 um2  80,600 um2
=========  ======================  ==========  =========

The rtl check
-------------

Run 26's rtl check failed where the RTL replicates registers. Listing the
RTL's flops (Yosys after elaboration, no optimization) against the
synthesized netlist's, module by module, showed what synthesis did: it
merged 83 register bits that have the same inputs.

==================  ======  ==================================================
Module              Bits    What was merged
==================  ======  ==================================================
``u_mbist``         46      the BIST broadcast registers, one per partition
``u_core_ctrl``     12      the partition command and reset registers, one per partition
``u_arbiter``       24      the copies of each pixel's strobe bit
``u_arbiter``       1       ``link_up[0]``, the same register as ``b_ready_q``
``u_arbiter``       2       ``line_last_part``, the same register as ``line_part``
==================  ======  ==================================================

The per-partition copies are there so that each drives one short link to
its own partition, so they now stay: the RTL writes them in a generate loop
and declares them ``keep``, and synthesis gives their cells the ``keep``
attribute after elaboration, so that no pass merges them. The other three
served nothing and were taken out of the RTL (the strobes fan out from one
registered mask bit per pixel, ``link_up`` counts from ``b_ready_q``, and the
turn starts at ``line_part``). After the change every module's RTL
registers without a namesake in the netlist match the netlist's registers
without one in number (renames after ports and flattened synchronizers, and
the recoded state of ``u_core_ctrl``). The top has 6,345 flops (6,291
before). The partition's netlist is byte for byte the same. The bench (16
runs), design and coverage checks pass on the new RTL. This is an RTL change
after freeze, and its reason is this check.

Partition clock stage
---------------------

Each bank's clock pin now gets a copy of its collar leaf's buffer at the
pin, and leaves whose registers straddle a bank or spread more than 20 um
are halved under a copy of their buffer before routing::

    [INFO FLW-0178] clock split pass 1: 62 leaves straddle a bank or reach more than 20 um
    [INFO FLW-0178] clock split pass 2: 27 leaves straddle a bank or reach more than 20 um
    [INFO FLW-0178] clock split pass 3: 11 leaves straddle a bank or reach more than 20 um
    [INFO FLW-0179] clock split: 204 buffers added or moved

The first try locked every other cell while it legalized the copies, and
the check failed on the tree builder's own buffers, which are legalized only
at the end of the stage (``DPL-0033``, 1,696 cells off their sites); the
copies are now legalized with them. Branch balancing reads the same mean
arrivals with and without the split (round one 314.6 to 385.7 ps, checked
with the earlier script on the same placement).

===========================  ==========  ==========
Figure                       run 7       run 28
===========================  ==========  ==========
setup at SS                  +11.0 ps    +11.0 ps
hold at FF                   +6.6 ps     +10.0 ps
cells after clock tree       55,519      55,515
setup at SS, global route    +8.9 ps     +10.1 ps
hold at FF, global route     +14.2 ps    +13.8 ps
cells after global route     55,995      55,805
===========================  ==========  ==========

Top clock stage and global route
--------------------------------

The 56 clock gates move to the middle of their registers before the tree is
built, the tree builder balances levels across them, and the branch
balancing starts again while a gated branch stands more than the plan's
25 ps from the free registers::

    [INFO FLW-0143] clock gates: 56 placed at the middle of their registers
    [INFO FLW-0144] clock plan: free registers at 812.2 ps, worst gated branch +26.9 ps (u_arbiter/g_evict\[1\].u_port_gate.u_icg/CLK)
    [INFO FLW-0144] clock plan: free registers at 837.7 ps, worst gated branch +14.0 ps (u_frag_in.u_fifo/g_entry\[0\].u_entry_gate.u_icg/CLK)

On global-route parasitics the branches had spread again, from 833.5 to
886.3 ps, and the balancing of the route stage brought them to 874.3 to
899.8 ps::

    [INFO FLW-0144] clock plan: free registers at 880.7 ps, worst gated branch +19.1 ps (u_arbiter/g_fifo\[6\].u_entry_gate.u_icg/CLK)

Its first run crashed in the legalizer (``SIGFPE`` in
``Opendp::pointOffMacro`` under ``insert_buffer``) in a session that had
run no detailed placement; one detailed placement on the legal database now
comes first. The flow also reads a copy of the functional constraints
without their two scan-port false paths, so that the ports' hold, which
counts in shift with the same budget, is repaired with the rest.

===========================  ==========  ==========
Figure                       run 22      run 31
===========================  ==========  ==========
setup at SS, clock tree      n/r         +2.6 ps
hold at FF, clock tree       n/r         -4.9 ps
cells after clock tree       28,802      28,860
setup at SS, global route    +8.8 ps     +19.3 ps
hold at FF, global route     +2.5 ps     +4.4 ps
cells after global route     29,734      30,538
===========================  ==========  ==========

Hold buffers
------------

``scripts/hold_buffers.tcl`` counts the buffers that hold repair added, by
where their string ends:

=====================  ============  ============  ==========
Database               Scan hop      Functional    Share
=====================  ============  ============  ==========
partition, clock tree  6,453         1,680         14.7%
partition, global      6,663         1,727         15.0%
top, clock tree        5,193         2,249         25.8%
top, global            6,558         2,425         29.4%
=====================  ============  ============  ==========

A scan hop with six hold buffers at the top shows the cause. Its launch and
capture clock paths part at the clock port: the launch runs through the
clock gates' tree and a string of the tree builder's delay buffers to
757 ps, the capture through the free registers' tree to 865 ps, and the
clock reconvergence pessimism removed is 0.0 ps. With 5% derates on both,
about 80 ps of the hold check is pessimism. The tree builder puts those
delay strings into every branch to match the partitions' 300 ps of inner
latency, so no two of our branches share more than the port.

A trial outside the flow (run 32, in a separate build folder, from this
build's placement) took the partitions' pins off the net while the tree was
built, fed them from the port by buffer chains of their own, and put the
difference in front of the gates' tree. It brought the hold buffers at the
clock stage from 7,442 to 6,185 (scan hops 5,193 to 4,308) and the latency
of the free registers from 838 to 698 ps, with setup +13.3 ps at SS and hold
-3.6 ps at FF. A second trial (run 33) that put the common delay at the
port itself, ahead of both trees, gave 7,301, because the tree builder's
split between the free registers and the gates still sits at the port and
the balancing then delayed each branch again. Neither is in the flow. The
larger step is to stitch the chains after the tree by leaf, so that a hop
shares all but its last net.

Partition routing and sign-off, run 34
--------------------------------------

Detailed routing took 1 h 56 min at 8 threads (16,369, 2,459, 1,590, 49,
4, 4, 0 violations by iteration). With the leaves split at the clock stage
the clock slew ECO found nothing to do, so the 1 h 15 min reroute of the
earlier builds is gone::

    [INFO FLW-0170] clock fix: worst register clock slew 41.0 ps at TT, 0 pins over 55 ps on 0 nets
    [INFO FLW-0171] clock fix: no clock net to split

The setup and hold ECOs found nothing either (setup +9.1 ps at SS, hold
+5.8 ps at FF on the flow's timer, 0 swaps). ``signoff run
signoff/rop_part.toml --record`` ended::

    SIGNOFF PASS rop_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ==========  ==========
Figure                       run 25      run 34
===========================  ==========  ==========
setup at SS                  +5.3 ps     +9.1 ps
hold at FF                   +6.3 ps     +8.3 ps
clock slew at TT             47.4 ps     41.0 ps
clock skew at SS             37.7 ps     49.0 ps
register latency at SS       328.8 ps    325.8 ps
power                        30.3 mW     30.3 mW
IR drop, VDD                 0.43%       0.46%
cells                        56,004      55,805
clock slew ECO               1 h 15 min  none
===========================  ==========  ==========

The partition's final views give a mean register latency of 289.2 ps at SS
(flow's timer, extracted), against 304.1 ps in the early views that the top
was clocked on. Their abstracts are the same byte for byte.

Top routing and hold stage, run 35
----------------------------------

Detailed routing took 1 h 47 min at 7 threads beside the partition's
(11,324, 1,647, 1,234, 19, 2, 2, 0 violations). On extracted parasitics and
the partition's final views the routed top stood at hold -19.7 ps at FF
(``u_arbiter/r_data_q[11]`` D, AXI read data from its port) and -12.7 ps at
SS (chain 17's first SI), with 1,045 endpoints under the hold stage's 6 ps.
Although the branches were balanced within 19 ps on global-route parasitics,
the port flops of the read data and the distributor's input registers came
out of routing late against the clock's mean arrival again. The hold stage
put 1,478 buffers at those pins and began the full reroute at 14 threads.
That reroute was killed by the kernel's out-of-memory killer 14 minutes
into its second iteration, while the sign-off of run 37 ran beside it
(proof jobs of the mutant analysis reach about 14 GB each). It was not
started again in this session, so the top of this build stops at
``5_route``.

Top sign-off trial, run 37
--------------------------

To sign off everything but hold on this build, run 35's routed top was
copied to a separate build folder and taken through the clock slew stage,
the ECOs and the final stage with the hold buffer stage skipped (the
database went on as ``5_hold`` unchanged). The clock slew stage found no
leaf to split (worst register clock pin 39.2 ps at TT), the setup ECO's
slew pass swapped 52 drivers and left none over the limit, and the hold ECO
made 643 swaps, which took the flow's worst hold at FF from -19.7 to
-16.6 ps and left 370 endpoints under 4 ps with no cell to swap.
``signoff run signoff/rop_top.toml`` ended::

    SIGNOFF FAIL rop_top (not signed off): 25 passed; failed: rtl, ir, electrical, constrained, record; open: slack; not applicable: frozen, antenna, faults

=====================  ==============================  ==============================
Check                  Run 26                          Run 37
=====================  ==============================  ==============================
rtl                    1,624 next states differ        every point matches; fails only on its pending row
electrical             35 pins over slew at SS         none; fails only on its pending row
constrained            clk-to-pclk hop unbounded       passes; fails only on its pending row
structure, crossings   configuration gaps              pass
levels                 partition run unfinished        pass
slack, setup           +34.7 ps                        +15.3 ps at SS
slack, hold            -2.3 ps FF, -107.1 ps SS shift  -9.1 ps at FF (171 endpoints), +13.8 ps at SS in shift
clocks                 pass                            pass, skew 63.8 ps, latency 788 ps at SS
ir                     pass (0.57%)                    VDD 1.85%, VSS 1.67% (limit 1.5%)
power                  8.0 mW                          129.7 mW with the four partitions
mutants                28 of 30, 16 of 20              28 of 30, 16 of 20
drc, lvs               clean                           clean
=====================  ==============================  ==============================

The rtl check now matches every compare point (16 of 21,040 rest on random
cycles, the arbiter's multiplier products), so the RTL change did what it
was for. The slew pass and the pclk reference of ``tst_scan_in[16]`` did the
same for their checks. The three pending rows were removed after this run.
``record`` failed only because the figures of this unrecorded run differ
from those recorded for run 26.

The remaining hold misses are functional hops between the top's own
registers (``u_distributor/b_beat`` to ``in_data``) and the AXI read data
flops, both of which the hold buffer stage would have taken (1,478
buffers); they are what run 35's preview listed.

The ir check is new as a failure. Run 26's top had no partition power in
its ir run (its partition run had not finished), so its 0.57% left out
121 mW. Run 37 draws each partition's own measured 30.29 mW on its
instance, and the drop reaches 1.85% at the supply pins of ``u_part_se``.
The bump formula in the specification assumes a uniform load, and each
partition's current enters the top's grid through its M6 supply straps
instead, so the 43.2 um pitch does not hold. The grid and bumps over the
partitions must be derived again and the top rebuilt from its floorplan.

Flat timing, clock report and hand-off on runs 34 and 37
--------------------------------------------------------

``make flat-timing``, ``make clock-report CLOCK_STAGE=6_final`` and
``make handoff`` ran in the build folder of run 37, with the partition's
final database, views and sign-off folder of run 34 copied in.

Flat timing (sign-off layouts and extraction of both levels) passes at SS in
func and shift (setup +9.1 ps, hold +13.8 ps) and misses hold at FF by
9.1 ps on 175 endpoints, the same paths as the top's own sign-off::

       -9.1  top        top        u_distributor/b_beat[51]$_DFF_P_/QN -> u_distributor/in_data[51]$_DFF_P_/D
       -7.0  port       top        axi_rdata[11] -> u_arbiter/r_data_q[11]$_DFF_P_/D

Run 27 found 4.7 ps more at FF in flat timing than the top's sign-off, on
partition-to-top links built on the early views. This time the worst hold
of the two agrees to 0.1 ps (the top's ECOs ran on the routed partition's
views), and the ten worst flat paths start at the top's registers or ports,
none in a partition (the other 165 were not listed). The partitions' registers sit
-14.8 to +12.4 ps from the top's own (plan 25 ps).

The clock report passes every partition figure and the top's skew (72.4 ps
at SS, run 26: 118.0 ps), and fails one figure::

    FAIL clk rop_top gated branch offset 39.3 ps, plan at most 25.0   (SS, u_arbiter/u_r_gate.u_icg)
    FAIL clk rop_top gated branch offset 26.5 ps, plan at most 25.0   (FF)

That is the read data gate, whose flops are among the hold misses. It was
within 19.1 ps on global-route parasitics.

``make handoff`` wrote both GDS, the partition's LEF, Liberty at three
corners and insertion, both netlists, the SPEFs, the top's LEF and Liberty
of the whole unit per corner, and an SDC per mode and level, and its check
passed (``PASS handoff SDC: 6 files stand alone``). The kill-mask pin order
built from run 37 equals the committed ``doc/kill_pins.txt``, and the top's
sign-off compared them (``rebuilt`` passed).

On the same databases ``make scan-sim bist-gate reset-x`` passed (20 chains,
36,957 flops; BIST done 2,645 core cycles after the start write, with the
stuck bit reported on ``u_part_ne`` bank 2 alone), and ``make -k checks``
passed the floorplan, Vt, scan chain and macro slack checks and failed the
IR sum::

    FAIL sum VDD: 0.456% + 1.848% = 2.303% (at most 2.0%)
    FAIL sum VSS: 0.436% + 1.665% = 2.101% (at most 2.0%)

Re-stitching by clock leaf, runs 36 and 38
------------------------------------------

A trial in a separate build folder, from this build's placements, stitched
the chains again after branch balancing with the flops of one leaf net
consecutive (``flow/lib/restitch.tcl``), then ran repair as in the flow:

=====================  ============  ============  ============  ============
Figure                 top run 30    top run 36    part run 28   part run 38
=====================  ============  ============  ============  ============
hold buffers           7,442         2,800         8,133         2,494
on scan hops           5,193         683           6,453         1,001
functional             2,249         2,117         1,680         1,493
cells                  28,860        24,268        55,515        50,042
setup at SS            +2.6 ps       +2.1 ps       +11.0 ps      +9.2 ps
hold at FF             -4.9 ps       -3.3 ps       +10.0 ps      +10.6 ps
hops within one leaf   1,577         5,657         2,277         6,750
=====================  ============  ============  ============  ============

The project's chain check passes on both re-stitched databases and was seen
to fail on a chain with one flop skipped and on a clk flop moved ahead of
the lockup latch. The step is in the flow from commit 54673a0, and no build
has used it yet; it has not been routed, simulated in shift or signed off.

Not run
-------

The top's hold buffer stage (killed), and with it a top that the Makefile
builds to GDS in this session; the top's mutants in CI (the mutant analysis
needs about 14 GB a proof job, and the measurement was stopped to protect
the routings). CI from a fresh clone of commit 54673a0 passed in 20 min
58 s.
