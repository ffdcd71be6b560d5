Release 1.1 builds: the partition's drop at the channel ends, its gated branches, and the top on the final views
================================================================================================================

What was run
------------

- The first release build of the 1.1 flow, started in the previous pass
  (record 019) from a clean clone of commit e716a59 with an empty build
  folder under ``/var/cache``, went on in the same folder: ``make -j2
  signoff SIGNOFF_FLAGS="--release --record"`` on commit 59604b2, then on
  48be038. It finished the partition and went on to the top, on the
  partition's final views.
- Run 62: the partition's release sign-off on that build
  (``signoff run signoff/rop_part.toml --release -j 6`` into a folder of
  its own, started as soon as the partition's views were written, beside
  the build's top stages).
- Run 63: the sign-off tool's own IR script for run 62, run again by hand
  twice on run 62's layout with its signal wires taken out and the grid
  built again by the flow's commands, once as it was and once with the
  extra straps below.
- Run 64: the partition's clock stage on the second build's placed
  database, with each branch's delay buffer count rounded to the nearest
  (a working state, not committed), and ``scripts/clock_report.tcl`` on it
  with placement estimates.
- Run 65: on the first build's partition (clock slew stage database and
  the ECO stage's extraction), ``flow/gate_trim.tcl`` and then
  ``flow/eco_hold.tcl`` of commit 1d1e089, and ``make clock-report
  CLOCK_LEVELS=rop_part CLOCK_STAGE=5_eco`` on the result.
- A second release build from a clean clone of commit ddf806c with an empty
  build folder (``make -j2 signoff SIGNOFF_FLAGS="--release --record"``),
  which took commit 1d1e089 (``git pull``) while its partition was in
  global routing, so that its ECO stage runs the gate trim, and commit
  1c55ddd (the top's stages pinned at 12 threads, since they no longer run
  beside the partition's routing) while the partition was in detailed
  routing, as was commit ff6cb93 (the clock report's lead check). Each
  stage that ran before a pull has the same inputs in the later commits,
  since stages are redone by the content of their inputs.

The partition's clock slew stage
--------------------------------

The first build's clock slew stage found two register clock pins at
55.3 ps at TT, over its 55 ps aim, on one leaf
(``clknet_3_7_0_u_in/g_entry[18].entry_clk``), and split it. Its
incremental reroute stopped on a pin without access point (DRT-1231)
twice: 70 minutes in with only the touched nets ripped up (record 019), and
again 25 minutes in, in its third round, on a register's D pin
(``u_blend/u_held/g_entry[7].entry[11]``) with every net within 3 um of the
split buffers ripped up as well. Once a split buffer stands, every signal
wire now goes and the router starts again on the guides, as the top's hold
stage does after its edits (``flow/lib/split_reroute.tcl``, commit
48be038). That reroute of 48,037 nets ended with 0 violations after
1 h 16 min on 8 threads. The partition's ECO found nothing to swap (setup
+13.0 ps at SS, hold +7.0 ps at FF in the flow's timer), its final stage
counted 1,082 hold buffers of 48,242 standard cells (2.2%: 679 scan hop,
403 functional, ``scripts/hold_buffers.tcl``), and its slow view put the
registers' mean latency at 276.2 ps (the early view of record 019:
299.8 ps).

The partition's release sign-off (run 62)
-----------------------------------------

``SIGNOFF FAIL rop_part (not signed off): 28 passed; failed: ir``. Every
other check passed, lock and record among them:

===========================  ==================  ==================
Figure                       Release 1.0 (50)    Run 62
===========================  ==================  ==================
Setup, SS                    +6.1 ps             +13.0 ps
Hold, FF                     +9.5 ps             +8.7 ps
Clock latency, SS            324.6 ps            313.8 ps
Clock skew                   46.1 ps             55.5 ps
Clock slew, TT               43.1 ps             45.6 ps
Power                        30.2 mW             30.0 mW
IR drop, VDD                 0.43%               0.59% (share 0.5%)
Placed cells                 50,179              48,242
===========================  ==================  ==================

Hold was 0.8 ps short of release 1.0's margin and the drop over its share.

Drop at the ends of the collars' channel
----------------------------------------

The worst drop sat at ``clkbuf_leaf_199_clk_regs_bank`` (98.0, 67.2), with
``clkbuf_leaf_202_clk_regs`` and ``clkload434`` beside it, at the east end
of the rows in the collars' channel between the two columns of banks. The
grid's M5 straps stand every 5.4 um; those rows end 2 um from the banks, at
84.45 and 98.39 um, while the nearest straps inside the channel stand at
87.72 and 93.12 um, so 3.3 um of rail at the west end and 5.1 um at the
east end were fed from one side only. Release 1.0's worst cell other than
the banks was also a clock buffer at the west end (``clkbuf_4_5__f_clk_regs``
at 85.0 um). The grid now gets one more pair of M5 straps just inside each
end of the channel (``flow/rop_part/floorplan.tcl``, commit ddf806c; VSS at
84.69 and 97.82 um, VDD at 84.88 and 98.01 um). Run 63 gives the drop on
run 62's placement with the same cell powers and sources:

==========================================  ==========
Grid, rebuilt on run 62's layout            VDD drop
==========================================  ==========
As in the flow                              4.15 mV, 0.59%
With the two pairs at the channel's ends    2.99 mV, 0.43%
==========================================  ==========

The first row repeats run 62's figure, so rebuilding the grid on a layout
without its signal wires does not change the measure.

Hold margin
-----------

The partition's hold ECO swapped only paths under 4 ps. It now swaps every
path under 10 ps at FF in the flow's timer and keeps setup at 8 ps or more
(commit ddf806c), to keep release 1.0's sign-off margins of +9.5 and
+6.1 ps; the flow's timer read hold 1.7 ps below the sign-off tool on run
62. The top keeps its aims.

Gated branches after routing
----------------------------

``make clock-report`` on the first build's final partition read::

    clk   rop_part     7653 registers  insertion min  225.1  mean  256.9  max  280.9  skew  55.8
          ungated   1810 registers, mean  250.2, skew  37.4
          gated     5843 registers behind 121 gates, worst branch +28.3 from ungated
    FAIL clk rop_part gated branch offset 28.3 ps, plan at most 25.0

With the clock slew stage's extraction of the detailed route (before the
full reroute) it read +28.5 ps, so the reroute did not cause it; with
placement estimates on the same tree it had read +23.4 ps. The gated
branches stood from -6.4 to +28.3 ps from the free registers: the balancing
lifts every branch towards the latest and rounds each count of 25 ps
buffers down unless the branch is three quarters of a step short, which
left the free registers about 20 ps early, and routing added about 5 ps to
two small branches (8 and 10 registers, ``u_blend/g_output[2]`` and
``u_blend/g_slice[0].u_slice/g_gate[2]``).

Run 64 rounded to the nearest instead. The latest branch of the clock stage
rose from 413.0 to 419.8 ps, the clock report's mean from 277.3 to 290.0 ps,
and the worst branch turned to -24.0 ps with placement estimates, as far
out on the other side. It is not in the flow.

Every clock gate is an RVT ``ICGx1``, and one of another flavour has the
same footprint and pins. ``flow/gate_trim.tcl`` (commit 1d1e089) runs in
the partition's ECO stage before the hold ECO, at SS alone on the ECO's
extraction, measures the branches as the clock report does, and moves the
gate of each branch more than 20 ps from the free registers one flavour
toward them, keeping setup at its floor. Run 65, on the first build's
partition:

==================================  ==============  ==============
Figure                              Before          After
==================================  ==============  ==============
Gate swaps                                          15 (13, then 2)
Worst gated branch, SS              +28.3 ps        +19.7 ps
Setup, SS (flow's timer)            +13.0 ps        +13.0 ps
Hold, FF (flow's timer)             +7.0 ps         +10.2 ps (8 swaps)
Clock report, SS and FF             FAIL (1 of 7)   PASS, PASS
Skew in the clock report, SS        55.8 ps         52.6 ps
==================================  ==============  ==============

The hold row is the hold ECO's, after the trim, with its new margin.

The second build's partition
----------------------------

The second build (grid with the channel straps, gate trim, hold ECO margin)
routed its partition with 0 violations after 1 h 38 min on 8 threads
(beside the first build's top); global routing had read setup +9.6 ps and
hold +14.9 ps in the flow's timer (48,237 cells, against +10.4 ps and
+14.9 ps in the first build). Its worst register clock slew was 51.9 ps at
TT, so the clock slew stage split no leaf. The ECO stage swapped nothing
for setup, the gate trim made 13 gate swaps (worst branch +27.0 ps before,
+19.9 ps after, setup +12.1 ps), and the hold ECO 6 swaps (hold +7.5 ps
before, +10.7 ps after, in the flow's timer). The final stage counted 1,076
hold buffers of 48,237 standard cells (2.2%: 672 scan hop, 404
functional), and the slow view puts the registers' mean latency at
275.7 ps. ``make clock-report CLOCK_LEVELS=rop_part CLOCK_STAGE=6_final``::

    clk   rop_part     7653 registers  insertion min  225.6  mean  256.5  max  280.5  skew  54.9
          ungated   1810 registers, mean  250.7, skew  39.6
          gated     5843 registers behind 121 gates, worst branch +19.9 from ungated
    PASS clocks rop_part SS: 0 of 7 checks outside the plan
    PASS clocks rop_part FF: 0 of 6 checks outside the plan

Run 67 is that partition's release sign-off, started as soon as its views
were written (``signoff run signoff/rop_part.toml --release -j 4`` into a
folder of its own, beside the build's top): ``SIGNOFF PASS rop_part: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, lock
and record among the passed checks (its final GDS begins ``92d222f8`` in
SHA-256). The build's own ``make signoff`` runs the partition's release
sign-off again with ``--record`` once its top is done.

===========================  ==================  ==========  ==========
Figure                       Release 1.0 (50)    Run 62      Run 67
===========================  ==================  ==========  ==========
Setup, SS                    +6.1 ps             +13.0 ps    +12.1 ps
Hold, FF                     +9.5 ps             +8.7 ps     +12.0 ps
Clock latency, SS            324.6 ps            313.8 ps    314.1 ps
Clock skew                   46.1 ps             55.5 ps     54.5 ps
Clock slew, TT               43.1 ps             45.6 ps     51.9 ps
Power                        30.2 mW             30.0 mW     30.0 mW
IR drop, VDD / VSS           0.43%               0.59%       0.43% / 0.39%
Placed cells                 50,179              48,242      48,237
Mutants, all / control       29/30, 19/20        29/30,      29/30,
                                                 19/20       19/20
Verdict                      PASS                FAIL (ir)   PASS
===========================  ==================  ==========  ==========

The top on the first build's partition
--------------------------------------

The first build's top was built from its floorplan on that partition's
final views (run 66), with the flow of commit 48be038. Its tree: the trunk
from the port's root through two repeaters to the ``BUFx16f`` at the pins'
middle, the free registers' and the south gates' roots on the second
repeater, and the north gates' root through one repeater of its own. After
global routing, ``make clock-report`` (``CLOCK_STAGE=5_1_grt``, placement
estimates, no driving cell) read::

    clk   rop_top      6219 registers  insertion min  407.4  mean  439.7  max  461.4  skew  54.0
          ungated    963 registers, mean  438.7, skew  54.0
          gated     5256 registers behind 56 gates, worst branch -21.6 from ungated
    block u_part_ne  clk pin  196.6,  243.1 ahead of the top's registers
    block u_part_nw  clk pin  198.2,  241.4 ahead of the top's registers
    block u_part_se  clk pin  196.8,  242.9 ahead of the top's registers
    block u_part_sw  clk pin  198.4,  241.2 ahead of the top's registers
    FAIL clocks rop_top SS: 4 of 13 checks outside the plan

The top's registers come at 439.7 ps against the budget's 490 ps and the
pins at 196.6 to 198.4 ps against 210 ps; on the early views (run 60) they
read 488.7 and 211.5 ps. The final view's latency is 23.6 ps below the
early view's, and the top is balanced to it. The four failed checks are
each pin's lead over the top's registers, 241.2 to 243.1 ps against the
partition's window of 250 to 350 ps: the check asks the lead to fall in
the window of the partition's insertion, while the partition's own clock
report puts that insertion at 256.9 ps, so a lead of 242 ps leaves its
registers about 15 ps after the top's, inside the plan's 25 ps between the
levels. The check asked for more than the plan: the plan allows an
insertion anywhere in the window and an offset of up to 25 ps either way
between the levels, so the lead may lie anywhere from 225 to 375 ps, and
the assembled unit's report checks the offset itself. The check now asks
for that (``scripts/clock_report.tcl``), and run 66's top passes it (0 of
13 checks outside the plan on the same database). A new case of ``make
clock-report-fault``, with a plan of 100 +/- 10 ps for the partition's
insertion, fails it on the same database (``FAIL u_part_ne clk pin lead
243.1 ps, plan 65.0 to 135.0``).

``scripts/hold_buffers.tcl`` counted 718 hold buffers of 21,704 standard
cells after global routing (3.3%: 395 functional, 323 scan hop), with setup
+13.7 ps at SS and hold +4.9 ps at FF in the flow's timer. Detailed routing
ended with 0 violations after 1 h 41 min on 7 threads, beside the second
build's partition. The clock trim stage took 6 delay buffers out of 9
branches (worst gated branch +22.0 ps before it), and the hold stage's flat
timing found 140 paths under 6 ps (46 in each mode at FF, 2 at SS) and put
119 buffers on 112 endpoints.

With the hold buffers taken out of the global route database,
``scripts/hold_causes.tcl`` (``HOLD_BELOW=15``) gives the delay that
repair has to add, beside the early-view runs of record 019:

==============================  ==================  ==================
Class                           Run 58 (early       Run 66 (final
                                views)              views)
==============================  ==================  ==================
``axi_rdata`` to gated          256, -15,134.1 ps   256, -16,216.7 ps
``frag_data`` to gated          111, -7,465.5 ps    111, -8,914.0 ps
``kill_mask`` to gated          16, -704.1 ps       16, -1,269.6 ps
other ports                     28, -630.3 ps       34, -841.9 ps
gated to gated                  650, -7,058.7 ps    701, -5,619.7 ps
gated to free, free to gated    82, -1,667.2 ps     113, -1,765.0 ps
free to free                    47, -180.1 ps       39, -80.8 ps
to a partition pin              42, -120.0 ps       0
total                           1,232, -32,960.0    1,270, -34,707.6
==============================  ==================  ==================

The top's latency fell by about 50 ps, yet the inputs' shortfall rose by
1.1 ns on ``axi_rdata`` and 1.4 ns on ``frag_data``, about 4 and 13 ps per
endpoint, while the registers' own classes fell by 1.6 ns. The hold paths'
clock arrivals were not read, so where the inputs' rise comes from is not
known yet; the count after global routing fell nonetheless (718 against
754 in run 58).

After the hold stage, ``scripts/hold_buffers.tcl`` counts 837 hold buffers
of 21,817 standard cells on the top's hold stage database (3.8%: 456
functional, 381 scan hop), under the 5% target; the later stages only swap
flavours and split clock leaves. The hold stage's flat timing had found
its worst miss at FF on a scan input of the kill FIFO
(``u_kill_in.u_fifo/entries[156]/SI``, -18.7 ps) before its buffers. The
clock report on that database, with its extraction (``CLOCK_STAGE=5_hold``,
the lead check of commit ff6cb93)::

    clk   rop_top      6219 registers  insertion min  407.3  mean  438.4  max  466.1  skew  58.7
          ungated    963 registers, mean  440.7, skew  53.9
          gated     5256 registers behind 56 gates, worst branch -32.6 from ungated
    block u_part_ne  clk pin  199.5,  238.9 ahead of the top's registers
    block u_part_nw  clk pin  208.0,  230.4 ahead of the top's registers
    block u_part_se  clk pin  201.1,  237.3 ahead of the top's registers
    block u_part_sw  clk pin  207.8,  230.6 ahead of the top's registers
    FAIL clk rop_top gated branch offset 32.6 ps, plan at most 25.0
    FAIL clocks rop_top SS: 1 of 13 checks outside the plan
    PASS clocks rop_top FF: 0 of 4 checks outside the plan

The top's registers stay at 438.4 ps and the pins within 210 ps, but two
things stand out, and both will meet the second build's top too:

- The kill FIFO's entry branch (``u_kill_in.u_fifo/g_entry[4]``) stood
  +15.2 ps after the free registers on the routed top's extraction, and the
  clock trim stage took one delay buffer (23.5 ps at SS) out of it, which
  should have left it about 8 ps early; after the hold stage it stands
  32.6 ps early. The hold stage routes every signal wire again, the clock
  nets included, on guides that the trim's edits changed, so the branches
  move after the trim has judged them. Read branch by branch with placement
  estimates on the routed and trimmed databases and with the extraction
  after the hold stage (measures that differ, so only a first look), other
  gated branches moved by -19 to +8 ps between the trim and the hold stage
  as well (``u_distributor/u_a_gate`` -19.4 ps, ``u_kill_in.u_fifo/g_entry[3]``
  -17.5 ps). A trim judged after the last reroute, as the partition's gate
  trim is, would not be undone so. The gate trim now runs in the top's ECO
  stage too (commit 31a6e98), and moves a branch whose gate has no flavour
  that way (every top gate is RVT) by the flavour of the clock buffers below
  the gate. Run 68 ran it on the hold stage's database and extraction, in
  place of the ECO stage's: one branch beyond 20 ps, 3 buffer swaps, the
  kill FIFO entry branch from -32.6 to -18.2 ps, setup unchanged (+1.2 ps
  in its own session without the clock port's driving cell, before and
  after), and ``scripts/clock_report.tcl`` on the result passes at SS (0 of
  13 checks outside the plan, worst branch -18.2 ps) and FF. On the second
  build's partition the new script makes the same 13 gate swaps as the one
  that build ran.
- The clock slew stage then found the partitions' four ``clk`` pins at
  74.0 ps at TT (limit 60), all on the trunk's last net
  (``clk_part_net``, one ``BUFx16f`` for four pins of 23.6 fF), split it,
  and began routing the whole top again, which could not end in this pass.
  The trunk's last stage needs two drivers, one for each pair of pins, at
  its own build, rather than a split and a full reroute at the end.

The first build's clock slew stage then split ``clk_part_net`` (two pins on
each ``BUFx16f``) and routed the whole top again, and its ECO and final
stages ran (the flow of commit 48be038, without the top's gate trim). On
its final database, with its extraction, the clock report passes at SS::

    clk   rop_top      6219 registers  insertion min  413.6  mean  442.4  max  467.2  skew  53.7
          ungated    963 registers, mean  441.6, skew  53.7
          gated     5256 registers behind 56 gates, worst branch +17.2 from ungated
    block u_part_ne  clk pin  202.8,  239.7 ahead of the top's registers
    PASS clocks rop_top SS: 0 of 13 checks outside the plan

(the other three pins at 202.1 to 202.2 ps). The second full reroute moved
the gated branches once more: the kill FIFO's worst branch went from
-32.6 ps to within 17.2 ps. ``scripts/hold_buffers.tcl`` counts 837 hold
buffers of 21,818 standard cells (3.8%) on the final database, and the
flow's timer reads setup +6.1 ps at SS and hold +4.0 ps at FF there, with
2 slew violations in its own check. That top was not signed off, but run
70, ``signoff run signoff/rop_top.toml --only clocks`` on it (a partial
run, so no sign-off), passed its 24 items and gave ``clock_latency_ns``
0.451 at SS (release 1.0: 0.775; target 0.550), clock skew 53.7 ps, clock
slew 49.2 ps at TT after the split, and port skew 22.9 ps.

Two drivers at the trunk's end (run 69)
---------------------------------------

Run 69 is a trial of the top's clock stage and global routing on the first
build's placed top and final views, with the trunk's last stage split into
two ``BUFx16f``, one at the middle of each pair of pins (west and east),
both on the last repeater's net (``runs/020-trunk-pairs.patch``, ``git diff``
against commit 878797a, not in the
flow). Against run 66, on global-route estimates:

======================================  ===============  ===============
Figure                                  Run 66           Run 69
======================================  ===============  ===============
Partition pins' slew, TT                68.8 to 72.5 ps  26.8 to 28.0 ps
Partition pins' arrival, SS             196.6 to 198.4   193.3 to 196.0
Top registers, mean, SS                 439.7 ps         458.1 ps
Worst gated branch, SS                  -21.6 ps         +27.7 ps
Balancing passes at the clock stage     1                2
Hold buffers after global routing       718 (3.3%)       739 (3.4%)
======================================  ===============  ===============

The pins' slew falls under the limit with room, but the clock stage's first
pass left a gated branch 26 ps early, a second pass added 22 delay buffers,
and the top's registers came 18 ps later. The split is not in the flow; the
balancing's second pass, not the split, is what raised the latency, and
that wants a look of its own before the trunk is changed.

What was not run
----------------

The first build's partition does not carry the grid change, the gate trim
or the new hold margin, so it is not the release partition, and its top
was not signed off. The second build's top finished detailed routing with
0 violations after 1 h 27 min on 12 threads (beside the first build's
stages); after global routing the clock report had read its registers at
442.4 ps and the pins at 191.8 to 193.7 ps, a gated branch at +31.3 ps
(which the clock trim stage and the gate trim follow), and
``scripts/hold_buffers.tcl`` 771 hold buffers of 21,998 cells (3.5%). Its
clock trim, hold, clock slew, ECO and final stages and both sign-offs were
not run in this pass.
