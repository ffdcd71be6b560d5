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
partition's clock pin at SS in the early views. With about 200 ps to reach
the partitions' pins from a port at the die's edge (run 52's spine alone
takes 173 ps to the centre), L cannot fall much below about 500 ps at SS,
where each input path would still need about 73 ps less its own delay.
The 383 input endpoints of ``axi_rdata``,
``frag_data`` and ``kill_mask`` therefore need hold buffers with any tree
of this top; a lower latency only shortens them. Reaching a few percent of
the top's cells would need the input budgets, the derates or the
partitions' inner latency to change, and none of those is the flow's to
change.

Outcome
-------

This was the fourth trial on the top's hold buffers, and the best figure,
10.0% after global routing, is a trial's, not the release flow's (13.9%).
The miss stays listed. Taking run 52's clock stage into the flow needs the
top rebuilt from its clock stage and signed off again, which did not fit in
this session. The four partition pins would then need a tree of the flow's
own rather than the tree builder's, which moves the net's driver to the
root it chooses. How much that could still take off is bounded by the top's
own branches: in run 52's clock stage the arbiter's gated branches, the
latest, came at 497 to 511 ps at SS with the delay of their balancing
buffers taken out (``scripts/clock_paths.tcl`` with ``STAGE`` set to that
database), against 641 to 666 ps with it. Those figures leave the wire in
front of each balancing buffer out as well, so they are a lower bound.
