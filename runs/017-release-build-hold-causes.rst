Release build, flat timing's Liberty copy, where the top's hold buffers come from
===============================================================================

What was run
------------

- Commit ff286c1 fixed the race in ``scripts/flat_timing.tcl`` and made the
  flow's message ids unique. The release build then started from a clean
  clone of that commit, with an empty build folder: ``make -j2 signoff``.
  Its results follow in the release section below as they come.
- On the build of record 016 (partition run 39, top run 46): flat timing
  with two sessions of one corner started together in a new folder, and an
  analysis of the top's hold repair (``scripts/hold_causes.tcl``).
- Run 47: the top's clock stage without its hold repair, then global
  routing as in the flow, from the placed top of record 015, in a scratch
  checkout. It did not go into the release build, which had started.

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
``axi_rdata`` to gated           256       -16,682   -77.4
``frag_data`` to gated           111       -12,212   -112.6
``kill_mask`` to gated            16        -1,114   -75.3
other ports                       35          -651   -75.2
gated to gated                   877        -9,957   -74.2
gated to free                    121        -2,656   -97.8
free to gated                     42        -1,631   -82.2
free to free                      51          -176   -18.1
free to partition                  1            -1   -0.5
total                          1,510       -45,079
==============================  =========  ========  ========

Two thirds of the delay that repair has to add is on the input ports'
paths. A first version of the
script, with ideal clocks and the fast corner alone, showed only 383
endpoints under zero; the table above is the one that matches the flow.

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

==========================  ============  ============
Top, after global routing   Run 43        Run 47
==========================  ============  ============
Clock stage hold repair     yes           no
Hold buffers                3,465 (13.9%) 2,954 (12.0%)
Functional / scan hop       2,748 / 717   2,314 / 640
Setup, SS                   +13.8 ps      +13.8 ps
Hold, SS / FF               +6.7 / +4.7   +9.9 / +3.4
Standard cells              24,922        24,542
Overflow                    0             0
==========================  ============  ============

It saves 511 buffers and leaves the shape of the tree, and so most of the
buffers, as they were. The shared trunk was not tried in this session.
