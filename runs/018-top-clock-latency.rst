The top's clock latency, and a fourth trial on its hold buffers
===============================================================

What was run
------------

- On the release build (record 017, commit ff286c1): the clock path from
  the clock port to each partition's clock pin and to chosen top
  registers, read at SS with the final SPEF in OpenROAD's timer, and the
  arrival of every top register with the delay of the balancing buffers on
  its path (``scripts/clock_paths.tcl``, ``CORNER=slow``).
- The top's clock stage up to the tree builder alone, from the release
  build's placed top, as in the flow and with ``-no_insertion_delay``, each
  followed by the flow's measure of branch arrivals at SS on placement
  parasitics (``branch_arrivals``), without balancing
  (``scripts/clock_tree_probe.tcl``). A third, with
  ``-delay_buffer_derate 0``, ran as the flow's whole clock stage and was
  stopped in global routing once its clock stage had shown the same
  figures as the flow's.
- Run 52: a fourth trial on the top's clock stage, then global routing as
  in the flow, from the placed top of runs 47 to 49 on the early views
  (``LEVEL=rop_top THREADS=8 PART_VIEWS=build/rop_part/early``, then
  ``flow/rop_top/clock.tcl``, ``flow/route.tcl``,
  ``scripts/hold_buffers.tcl`` and ``scripts/hold_causes.tcl`` with
  ``HOLD_BELOW=15``). Its code is on the branch ``trial/top-clock-center``
  (commit aa3de88, on top of ``trial/top-clock-trunk``). It is not in the
  release flow. ``scripts/hold_causes.tcl`` was also run again on run 49's
  database with ``HOLD_BELOW=15`` for the comparison below.
- Run 53: a fifth trial, the same way, from run 52's code with the
  partitions' pins taken off the tree builder (commit 48e6162 on the same
  branch). The three trial commits of runs 48, 49, 52 and 53 (c475c69 to
  48e6162) are also kept as ``runs/018-top-clock-center.patch``, written by
  ``git format-patch --stdout ff286c1..48e6162``; ``git am`` applies it to
  commit ff286c1.
- On runs 52 and 53 after global routing: the worst hold path from
  ``axi_rdata[10]`` at SS (``report_checks -path_delay min -format
  full_clock_expanded``), in a short session that takes the hold buffers out
  as ``scripts/hold_causes.tcl`` does; that session is not in the
  repository.

Where the release top's latency comes from
------------------------------------------

Sign-off gives the top's clock latency as 774.7 ps at SS (run 51); the
clock report, without derates, puts the top's registers at 690.6 ps and
the partitions' clock pins at 418.9 to 431.0 ps. Three parts make it up.

- The clock port's wire. The constraints drive ``clk`` from a BUFx2, which
  drives 145 um of wire to the tree's root buffer at the die's centre
  (``clkbuf_0_clk``, 167.9 ps at its output).
- The tree builder's own latency balancing (``CTS-0033 Balancing latency
  for clock clk``, in the release build's clock stage too). It builds one
  tree for the partitions' pins and the clock gates ("for macros", 60 sinks) and one for
  the free registers (``clk_regs``, 963), and balances them against each
  other with the partitions' insertion delay from their view:
  ``CTS-0036 inserted 95 delay buffers``. In the final top the free
  registers' tree hangs below a string of 15 of them (``delaybuf_80`` to
  ``94``) straight from the port, whose last one puts the clock out at
  475.7 ps at SS. Right after the tree, the clock gates' inputs stood
  below 8 to 17 of them, the partitions' pins below 3 or 4, and the
  branches at 633.9 to 823.0 ps at SS on placement parasitics, the kill
  FIFO's gates latest and the partitions' registers at 688.4 to 720.9 ps.
- The flow's branch balancing (``balance_top``) then raises every branch
  to the latest one, so the partitions' pins get 5 to 8 more balancing
  buffers (150 to 280 ps at SS in the final top) and the whole top runs at
  the kill FIFO's latency.

``-delay_buffer_derate 0`` changed nothing: the tree builder still
inserted 95 delay buffers, and the branches stood at 633.9 to 823.0 ps as
before. With ``-no_insertion_delay`` it inserted none, and the top's
branches came at 456.3 to 551.2 ps and the partitions' registers at 664.7
to 691.5 ps; but it then builds one tree over all 1,023 sinks, so the free
registers have no root of their own for the balancing to delay (60
branches were found, not 61), and it was not taken further.

Run 52
------

The trunk of runs 48 and 49 leaves out the tree builder's latency
balancing already (runs 48 and 49 have no delay buffers of its own), but
its paths in run 49 show two further costs, at SS on placement parasitics
(read from run 49's clock stage database with an earlier form of
``scripts/clock_paths.tcl``, as were run 52's paths below):

- the root buffer at the port drove 160 um of wire to the gates' root and
  290 um to the partitions' root, unbuffered: 168 and 193 ps for those two
  stages;
- the free registers' tree hung below the clock gates' tree: 231 ps at the
  gates' root, 434 ps at the free registers' root, four levels lower, and
  673.5 ps at the latest free register.

Run 52 changes both (``flow/rop_top/trunk.tcl`` on the branch). The port's
root buffer drives a spine of three repeaters, one every 40 um or less, up
to a centre buffer at the middle of three roots, which stand side by side
below it: the partitions' pins (``clk_part``), the clock gates' inputs
(``clk_core``) and the free registers (``clk_regs``). Balancing puts shared
delay at the highest buffer below which every branch needs it, as in run
49, and the clock stage has no hold repair, as in runs 47 to 49.

==========================  ==============  =============  =============
Top, after global routing   Run 43          Run 49         Run 52
==========================  ==============  =============  =============
Clock stage                 release flow    trunk          spine, roots
                                                           side by side
Hold buffers                3,465 (13.9%)   2,659 (11.1%)  2,383 (10.0%)
Functional / scan hop       2,748 / 717     2,171 / 488    1,969 / 414
Setup, SS                   +13.8 ps        +13.6 ps       +13.4 ps
Hold, SS / FF               +6.7 / +4.7     +6.2 / +4.2    +7.3 / +2.8
Standard cells              24,922          23,870         23,820
Overflow                    0               0              0
Free registers at SS        n/r             725.3 ps       699.0 ps
==========================  ==============  =============  =============

The free registers' figure is the flow's clock plan message after the
global route stage's balancing (``FLW-0144``; record 017's 729.9 ps for
run 49 is the same message before that balancing). With the hold buffers taken
out and the repair's 15 ps margin, the delay that repair has to add fell
by 28%, mostly on ``axi_rdata`` and between the partitions and the gated
branches:

==============================  ==================  ==================
Class (15 ps margin)            Run 49              Run 52
==============================  ==================  ==================
``axi_rdata`` to gated          256, -21,185 ps     256, -12,654 ps
``frag_data`` to gated          111, -8,770 ps      111, -8,870 ps
``kill_mask`` to gated          16, -1,101 ps       16, -989 ps
other ports                     34, -767 ps         31, -437 ps
gated to gated                  750, -7,514 ps      802, -8,158 ps
gated to free                   43, -918 ps         46, -1,013 ps
partition to gated or free      313, -5,020 ps      0
free to gated or free           79, -642 ps         84, -974 ps
total                           1,602, -45,917 ps   1,346, -33,095 ps
==============================  ==================  ==================

(Endpoints and the sum of their slack below 15 ps. The run 49 column is a
new run of the script on run 49's database; record 017's 45.9 ns for run
49 is the same figure. The script's classes free to gated and free to free
are added here into one row, and so are partition to gated and partition to
free.)

The buffer count fell by only 10%. The endpoints between gated branches,
each short by little (10 ps on average), did not fall (802 against 750);
how many buffers repair spent on each class was not counted. The paths of
run 52's clock stage show what is left, at SS on placement parasitics: the
spine takes the clock from 32 ps at the port's buffer to 173 ps at the
centre, the gates' tree takes four levels (278 to 439 ps) to reach 56
gates, and a gate of the arbiter's FIFO and its three levels add another
130 ps. The partitions' root was found at (126.0, 291.3) after the stage,
120 um from where the trunk placed it (126.0, 170.9, at the middle of the
four pins); the north partitions' pins came at 351 ps and the south ones
at 344, through one and three balancing buffers. The tree builder moved it: each
of the three roots ended beside the root buffer that the tree builder made
for its net (``clk_part_root`` at (126.0, 291.3) by ``clkbuf_0_clk_part``
at (126.0, 291.6), ``clk_core_root`` at (121.1, 160.1) by
``clkbuf_0_clk_core`` at (121.1, 160.4), ``clk_free_root`` at
(113.2, 144.7) by ``clkbuf_0_clk_regs`` at (113.2, 145.3)), and for the
four partition pins it made a tree of two clusters ("Sinks 2") rooted at
the north pair.

What limits the input ports
---------------------------

An input's hold budget is a minimum delay of 0 from the clock at its
reference register, and the timer gives those paths no reconvergence
credit (record 017). With the 5% derates each way, 8 ps of hold
uncertainty and the repair's 15 ps margin, a path from an input to a
register at latency L needs about 0.10 L + 23 ps minus its own shortest
delay. The top's registers are balanced to the partitions' registers (the
clock plan allows 25 ps between them), and those sit 304 ps behind the
partition's clock pin at SS in the early views. The partitions' pins lie
up to 290 um from the clock port, and in run 53 (below) they came at 254
to 269 ps, so L cannot fall much below about 550 ps at SS, where each
input path would still need about 78 ps less its own delay. The 383 input
endpoints of ``axi_rdata``, ``frag_data`` and ``kill_mask`` therefore
need hold buffers with any tree of this top; a lower latency only shortens them (though in run 53 their
sum did not fall with the latency). Reaching a few percent of the top's
cells would need the input budgets (a minimum of 0 ns, in the locked
limits), the 5% derates (the architecture's) or the partitions' inner
latency (the released partition's) to change.

Run 53
------

Run 53 takes the partitions' four pins away from the tree builder: the
centre drives a chain of the flow's own to a buffer between the two north
pins and one to a buffer between the two south pins, and the tree builder
gets only the gates' and the free registers' roots. The spine and the
chains are repeated every 80 um or less rather than every 40, since the
spine of run 52 took 31.5 ps per 36 um stage and fewer, longer stages were
expected to be faster: the port's root buffer, one repeater at
(125.2, 71.3) and the centre at (123.8, 149.8); one repeater and an end
buffer on each chain.

==========================  =============  =============
Top, after global routing   Run 52         Run 53
==========================  =============  =============
Hold buffers                2,383 (10.0%)  1,920 (8.2%)
Functional / scan hop       1,969 / 414    1,538 / 382
Setup, SS                   +13.4 ps       +12.3 ps
Hold, SS / FF               +7.3 / +2.8    +13.1 / +4.2
Standard cells              23,820         23,342
Overflow                    0              0
Free registers at SS        699.0 ps       624.7 ps
Branches after the tree     443 to 632 ps  399 to 564 ps
Partitions' pins            344 to 352 ps  254 to 269 ps
==========================  =============  =============

(The last two rows at SS on placement parasitics in the clock stage:
branch means before balancing, ``FLW-0140`` round 1, and the pins' arrival
after balancing, from ``scripts/clock_paths.tcl``.) The partitions' pins now
come 80 to 100 ps earlier, and after balancing the branches stood at 550 to
581 ps in the clock stage, against 611 to 665 ps in run 52. The hold
buffers fell by 19%. The delay that repair has to add, with the buffers
taken out and the 15 ps margin, did not fall with them: 34.2 ns over 1,348
endpoints, against 33.1 ns over 1,346 in run 52, with ``axi_rdata`` at
13.8 ns and ``frag_data`` at 9.0 ns. One input path shows why (read at SS
on placement parasitics with the hold buffers taken out, from
``axi_rdata[10]`` to ``u_arbiter/r_data_q[10]``):

==============================  ============================  ============================
                                Run 52                        Run 53
==============================  ============================  ============================
Reference register (budget)     ``u_kill_in.u_fifo/``         ``u_arbiter/``
                                ``beat_data[10]``             ``evict_data_q[308]``
Its clock, early                593.0 ps                      512.6 ps
Capturing register's, late      655.4 ps                      578.8 ps
Apart                           62.4 ps                       66.2 ps
Shared clock path, early/late   360.6 / 406.7 ps              288.3 / 325.4 ps
Reconvergence credit            0.0 ps                        0.0 ps
Data path (port, input buffer)  52.9 ps                       52.9 ps
Slack                           -20.2 ps                      -24.0 ps
==============================  ============================  ============================

The budgets' reference is the register whose clock comes at the tree's
mean arrival, so it changes with the tree. The latency fell by 77 ps, which
took about 8 ps off the derates' spread, but the new reference register
sits earlier among the balanced branches than the old one did, and the
capturing branch (``u_arbiter/u_r_gate``) is among the latest in both, so
the two clocks ended 4 ps further apart. On these paths the branches'
spread within the clock plan (25 ps) counts as much as the latency. An
input's capturing branch balanced to the early side of the plan would take
that back, at the cost of the same amount of the input's setup; that was
not tried.

Outcome
-------

These were the fourth and fifth trials on the top's hold buffers, and the
best figure, 8.2% after global routing (run 53), is a trial's, not the
release flow's (13.9%). The miss stays listed. Taking run 53's clock stage
into the flow needs the top rebuilt from its clock stage and signed off
again: in the release build the top's stages from the clock tree to the
final database took about 4 h 45 min (beside the partition's stages for
part of it) and its sign-off 49 minutes, which did not fit in this
session. In run 53's clock stage the arbiter's gated
branches, the latest, came at 454 to 472 ps at SS with the delay of their
balancing buffers taken out (``scripts/clock_paths.tcl``), a lower bound
since that leaves out the wire in front of each balancing buffer too, and
the partitions' registers at about 560 ps (pins at 254 to 269 ps plus 304 ps
inside). The partitions' inner latency now sets the top's.
