Release build, flat timing's Liberty copy, where the top's hold buffers come from
=================================================================================

What was run
------------

- Commit ff286c1 fixed the race in ``scripts/flat_timing.tcl`` and made the
  flow's message ids unique. The release build then started from a clean
  clone of that commit, with an empty build folder: ``make -j2 signoff``.
  Its results, and both levels' release sign-offs on it (runs 50 and 51),
  are in the release section below.
- On the build of record 016 (partition run 39, top run 46): flat timing
  with two sessions of one corner started together in a new folder, and an
  analysis of the top's hold repair (``scripts/hold_causes.tcl``).
- Runs 47 to 49: the top's clock stage changed, then global routing as in
  the flow, from the placed top of record 015 on the early views
  (``LEVEL=rop_top THREADS=4 PART_VIEWS=build/rop_part/early``, then
  ``flow/rop_top/clock.tcl``, ``flow/route.tcl`` and
  ``scripts/hold_buffers.tcl``). The code of runs 48 and 49 is on the branch
  ``trial/top-clock-trunk``; run 47 is that of commit ff286c1 with the clock
  stage's ``repair_timing -hold`` left out. None of them went into the
  release build, which had started.

Flat timing's Liberty copy
--------------------------

``scripts/flat_timing.tcl`` writes a copy of each sequential Liberty file
without the clock gates' ``when`` condition. Two sessions of one corner that
started together in a new folder wrote the same temporary file, and one of
them stopped on it in record 016. Each session now writes its own temporary
file and renames it into place in one step. ``make flat-timing
FLAT_SOURCE=flow FLAT_MODES="func shift" FLAT_CORNERS=FF FLAT_JOBS=2`` into a
new folder, so that both FF sessions started together, gave::

    mode   corner  setup ps      TNS ps   ends   hold ps      TNS ps   ends   no RC time s result
    func   FF         142.8         0.0      0       5.4         0.0      0       0    543 PASS
    shift  FF         843.8         0.0      0       5.4         0.0      0       0    532 PASS

the same hold as record 016. One such run doesn't prove that the race is
gone, but the shared file name that caused it is.

Where the top's hold buffers come from
--------------------------------------

The placed top has no hold buffer. The clock stage's repair, with no margin
on placement parasitics, put in 2,725 (975 endpoints, worst -92.6 ps at SS
on ``u_arbiter/r_data_q[170]``, from ``axi_rdata``), and global routing's,
with a 15 ps margin after the branches were balanced again, brought the
count to 3,465. Repair's own summary line counted 65 and 760; the counts
here are of the cells named ``hold*`` in each stage's database.

``scripts/hold_causes.tcl`` takes every hold buffer out of the routed top's
global-route database, times it with propagated clocks at both corners on
placement parasitics, and classes each endpoint's worst hold path by its
start and end: a port by its prefix, a register by whether a clock gate
stands above it. With the repair's 15 ps margin (``HOLD_BELOW=15``):

==============================  =========  ========  ========
Start to end                    Endpoints  Sum ps    Worst ps
==============================  =========  ========  ========
``axi_rdata`` to gated          256        -16,682   -77.4
``frag_data`` to gated          111        -12,212   -112.6
``kill_mask`` to gated          16         -1,114    -75.3
other ports                     35         -651      -75.2
gated to gated                  877        -9,957    -74.2
gated to free                   121        -2,656    -97.8
free to gated                   42         -1,631    -82.2
free to free                    51         -176      -18.1
free to partition               1          -1        -0.5
total                           1,510      -45,079
==============================  =========  ========  ========

Two thirds of the delay that repair has to add is on the input ports'
paths. A first version of the script, with ideal clocks and the fast
corner alone, showed only 383 endpoints under zero; the table above is the
one that matches the flow.

The path from ``frag_data[109]`` (slack -96.7 ps at SS) shows the cause.
The port budget's minimum delay of 0 counts from the clock at a reference
register, ``u_arbiter/evict_data_q[385]``, whose early arrival is
754.6 ps; the capturing register ``u_frag_in.u_fifo/beat_data[109]`` has a
late arrival of 868.1 ps. Both clock paths leave the clock port through
different buffers: the tree builder made a string of 8 to 15 delay buffers
in each branch to meet the partitions' inner latency, and the free
registers' tree (``clk_regs``) hangs on a string of its own straight from
the port. The report credits 0.0 ps of clock reconvergence pessimism on
this path and on the worst register-to-register path at SS, whose clock
paths also share only the port; on ``pclk``, where branches share buffers,
it credited 10.0 ps. With about 700 to 870 ps of latency at SS, the 5%
early and late derates alone spread the two arrivals by 70 to 85 ps.

So the top's hold buffers come from its tree's shape: long, separate
branches from the port, which the derates count against each other on
every path between branches and from every input. The fixes that follow
from this are a shared trunk, with the delay that matches the partitions
in one string ahead of every top branch, so that the reconvergence credit
covers it; a shorter way from the clock port to the partitions' pins
(about 425 ps at SS on the final top); and no hold repair at the clock
stage, whose balance global routing changes again.

Run 47 tried the last of these alone:

==========================  ==============  ==============
Top, after global routing   Run 43          Run 47
==========================  ==============  ==============
Clock stage hold repair     yes             no
Hold buffers                3,465 (13.9%)   2,954 (12.0%)
Functional / scan hop       2,748 / 717     2,314 / 640
Setup, SS                   +13.8 ps        +13.8 ps
Hold, SS / FF               +6.7 / +4.7     +9.9 / +3.4
Standard cells              24,922          24,542
Overflow                    0               0
==========================  ==============  ==============

It saves 511 buffers and leaves the shape of the tree, and so most of the
buffers, as they were.

Runs 48 and 49 then tried the trunk, both without the clock stage's hold
repair. In run 48 the clock port drives one root buffer, which drives the
partitions' pins through one net and every top register through another
(the clock gates' inputs and the root of the free registers), and the tree
builder buffers each of those nets and each gate's output
(``clock_tree_synthesis -clk_nets``). The branches under the trunk still got
their balancing strings of their own (330 and 83 delay buffers in the first
two rounds). Run 49 also puts the balancing delay in front of the highest
clock buffer below which every branch needs it, so that branches share it
(59 and 9 delay buffers in the same rounds).

==========================  =============  =============  =============
Top, after global routing   Run 47         Run 48         Run 49
==========================  =============  =============  =============
Trunk, shared balancing     no, no         yes, no        yes, yes
Hold buffers                2,954 (12.0%)  2,723 (11.1%)  2,659 (11.1%)
Functional / scan hop       2,314 / 640    2,165 / 558    2,171 / 488
Setup, SS                   +13.8 ps       +11.4 ps       +13.6 ps
Hold, SS / FF               +9.9 / +3.4    +5.8 / +4.1    +6.2 / +4.2
Standard cells              24,542         24,508         23,870
Free registers at SS        n/r            669.7 ps       729.9 ps
==========================  =============  =============  =============

Reconvergence credit now comes where branches share the trunk: the worst
register-to-register hold path of run 48, between two gates of the kill
FIFO, got 26.2 ps. But the delay that repair has to add, with its 15 ps
margin and the hold buffers taken out, stayed at 46.1 ns (run 48) and
45.9 ns (run 49), against 45.1 ns on run 43. In run 49 the paths between
gated branches fell from 10.0 to 7.5 ns, while those from the partitions
to gated branches rose from none to 4.9 ns and the ``axi_rdata`` inputs
from 16.7 to 21.2 ns, since the top's latency at SS rose by about 50 ps on
global-route parasitics.

The input ports set the count: their budgets count from the clock at one
reference register, and their paths get no reconvergence credit (0.0 ps on
``frag_data[109]`` and ``axi_rdata[10]`` in run 49 too, although there the
reference register's clock path and the capturing one share the root and
the trunk, about 200 ps at SS). Their hold then follows the top's whole
latency (about 650 to 750 ps at SS), which the partitions' inner latency (268 ps at SS) and the
way to their pins (about 385 to 425 ps) set. The trunk therefore moves few
buffers. What would move them is a shorter way from the clock port to the
partitions' pins and to the top's gates, which lowers every branch's
latency and with it the derates' spread; that was not tried. The miss stays
listed, at 13.9% in the release flow and 11.1% at best in these trials.

Release build
-------------

A clean clone of commit ff286c1 with an empty build folder ran
``make -j2 signoff`` from 00:25. Both levels' stages reproduced the
databases of records 015 and 016: the partition's final netlist and slow
view, the top's synthesis netlist, and the lists that the top's trim and
hold stages wrote (branches to trim, 201 hold pins, the scan output to
move) are byte for byte those of the build of runs 39 and 46. The
partition's first detailed-route iterations left the same violation counts
(16,891, 2,394, 1,717).

Once the partition's views were written, its release sign-off ran beside
the top's hold stage, in a folder of its own (run 50)::

    signoff run signoff/rop_part.toml --release -j 5 --out build/signoff-release/rop_part
    SIGNOFF PASS rop_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=15674 ... power_mw=30.235 period_ns=1 setup_slack_ns=0.006103
      hold_slack_ns=0.009521 timed_endpoints=47364 exceptions=3 excepted_endpoints=0

Every check passed, with lock and record among them (the figures equal
run 39's). Its report lists the inputs it read by hash; the final GDS is
``bd7339b6...``, the final database ``0e889787...``. A first start of this
run, from a checkout that could not reach the specification's lock folder,
showed the lock check as not applicable and was stopped after eight minutes;
the run above is the second start.

The top's part of the build ended at 05:46, also the same as before: its
final netlist and DEF are byte for byte those of run 46, its SPEF differs
only in the date line, and both levels' GDS files differ only in the
timestamps of their library and structure records (203 records in the
partition's, 221 in the top's, and no other record). The flow's timer gave
the top setup +2.0 ps at SS and hold +4.2 ps at FF with 25,129 cells, as
in record 016. ``make signoff`` then ran its sign-off runs at 8 jobs and
the hand-off::

    SIGNOFF PASS rop_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, antenna, faults

The top's run passed lock, rebuilt (the kill-mask pin order just built
equals the committed one), levels and record (22 figures, equal to run
46's: setup +16.3 ps, hold +5.4 ps, 129.42 mW). The project checks
(floorplan, SLVT share, scan chains, macro slack, IR sum) passed, and so did
the rest, and ``make signoff`` ended with exit 0 at 07:40:

- flat timing, on the sign-off runs' layouts and extraction::

      mode   corner  setup ps      TNS ps   ends   hold ps      TNS ps   ends   no RC time s result
      func   SS           6.1         0.0      0      14.2         0.0      0       0    364 PASS
      func   FF         142.8         0.0      0       5.4         0.0      0       0    375 PASS
      shift  SS         683.1         0.0      0      14.2         0.0      0       0    409 PASS
      shift  FF         843.8         0.0      0       5.4         0.0      0       0    404 PASS
      mbist  SS           6.1         0.0      0      14.2         0.0      0       0    400 PASS
      mbist  FF         142.8         0.0      0       5.4         0.0      0       0    387 PASS

- ``scan-sim: PASS, 20 chains, 36957 flops``
- ``bist-gate: PASS, every macro passes the clean run, and the stuck bit
  fails u_part_ne bank 2 alone``. Each run's log gives both counts:
  ``BIST_CYCLES 2618`` is the controller's own cycle count, read over APB,
  and ``tst_bist_done`` rises 2,645 core cycles after the APB start write,
  as the bench counts them. The 27 cycles between the two lie outside the
  controller's count (the start command crosses from pclk first); they
  were not broken down further. The README's 2,645 is the second count
- ``reset-x: PASS, 20 outputs known, 6 listed data outputs known or
  qualified``
- the clock report: every level and the flat unit at SS and FF, 0 checks
  outside the plan.

The top's release sign-off then ran in the same checkout and build folder,
in a folder of its own, alone on the machine (run 51)::

    signoff run signoff/rop_top.toml --release -j 8 --out build/signoff-release/rop_top
    SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, antenna, faults
    figures: ... die_area_um2=80582 ... power_mw=129.42 period_ns=1
      setup_slack_ns=0.016322 hold_slack_ns=0.005414 timed_endpoints=44086
      exceptions=15 excepted_endpoints=600

It took 49 minutes, 44 of them in the mutants check, whose proof
preparation took 18 (record 016's run 46: 47 and 23). Every check passed,
with lock, rebuilt (the kill-mask pin order), levels and record among them;
the figures equal run 46's (setup +16.3 ps at SS, hold +5.4 ps at FF,
clock latency 774.7 ps at SS, skew 43.7 ps, IR drop 0.961%, 28 of 30
mutants and 16 of 20 control mutants). The final GDS is ``3c3e5b9d...``,
the final database ``599b3718...``.

With both release sign-offs passed on commit ff286c1, that commit is tagged
``v1.0`` and ``doc/release.rst`` is its release note.

The partition's views, one corner a session
-------------------------------------------

One corner's view written in a session that holds several corners gets the
slow corner's clock-to-output, which would hide hold misses at the top.
``flow/abstract.tcl`` writes each corner in a session of its own
(``CORNER=slow``, ``typical``, ``fast``; ``flow/rop_part/setup.tcl`` then
loads that corner alone), and from an SDC without the clock port's driving
cell. In the release build's views, the outputs' first clock-to-output
value (smallest load and slew) spans 378.8 to 573.3 ps in the slow view,
279.4 to 422.6 ps in the typical and 221.8 to 335.4 ps in the fast, so the
fast view does not carry the slow delays.
