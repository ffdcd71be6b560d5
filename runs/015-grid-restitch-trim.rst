Top grid, chains re-stitched by leaf, clock trim after routing
==============================================================

What was run
------------

The partition was built again from its clock stage with the scan chains
re-stitched by clock leaf after the tree (commit 54673a0), with
``make abstract-part`` at 8 threads. The top was built from its floorplan
with a new power grid and bumps (commit 0e82c41), at 7 threads beside the
partition, and from its detailed routing on through a new stage that trims
the gated branches on extracted parasitics (commit 60c400c), the hold
buffer stage, the clock slew stage, the ECOs and the final stage.

IR drop at the top
------------------

Run 37's ir run put 1.85% on VDD and 1.66% on VSS at the partitions, all of
it at the four partition instances. The top's own cells dropped no more
than 0.74%. The sign-off tool's current file shows how a partition's
current enters the top's grid. It is placed on each of the partition's M6
supply straps at the partition's centre line, runs a few um along the strap
to the nearest M7 straps (up to 2.25 mA on the 2.1 um from x = 56.05 to
58.17 um on ``u_part_sw``), climbs, and runs along M8 to the bumps. The
partitions at x = 196 um, whose centre line lies 16 um from the nearest
VDD bump column, were the worst.

We compared grids on the top's floorplan database with OpenROAD's grid
analysis, with the partitions at 30.29 mW each, the top's 8.0 mW spread
over its 3,236 tap cells and the sign-off tool's layer resistances. The
first line repeats run 37 to the figure, so the comparison is sound for the
partitions, although the top's own cells are only stood in for. The
comparison scripts were scratch work and are not in the repository.

==============================================  ========  ========
Top grid (pitch per rail) and bumps             VDD       VSS
==============================================  ========  ========
M7 10.8 um, M8/M9 21.6 um, bumps 43.2 um        1.85%     1.66%
M7 10.8 um, M8/M9 10.8 um, bumps 43.2 um        1.47%     1.26%
M7 10.8 um, M8/M9 10.8 um, bumps 32.4 um        1.20%     0.99%
M7 5.4 um, M8/M9 10.8 um, bumps 32.4 um         0.96%     0.80%
==============================================  ========  ========

The last line went into the floorplan: M7 straps every 5.4 um per rail, M8
and M9 one strap per rail every 10.8 um, 78 VDD and 70 VSS bumps 32.4 um
apart. The top's M7 signal use at global route went from 21.9% to 22.4%
with no overflow.

Hold buffers
------------

With the chains re-stitched by leaf after the tree, both levels need far
fewer hold buffers (``scripts/hold_buffers.tcl`` after global routing):

=========  ===============  ===============  ==========================
Level      Run 29 / 31      This build       Split now
=========  ===============  ===============  ==========================
Partition  8,390 (15.0%)    2,608 (5.2%)     1,529 functional, 1,079 scan hop
Top        8,983 (29.4%)    3,465 (13.9%)    2,748 functional, 717 scan hop
=========  ===============  ===============  ==========================

The partition went from 55,805 to 50,179 cells and the top from 30,538 to
24,922. The top's remaining functional hold buffers sit mostly on the AXI
and link port flops, whose port budgets reach from the clock's mean arrival
at the port to registers on every branch.

Clock trim after routing
------------------------

On global-route parasitics the worst gated branch stood +17.6 ps from the
free registers (``u_arbiter/g_evict[3]``). On extracted parasitics after
detailed routing it was +36.7 ps (``u_arbiter/g_evict[2]``), and 27
branches stood more than 8.3 ps (a third of the plan) late. The free
registers' tree is mostly wire, which global-route parasitics overestimate,
while a gated branch's delay lies mostly in its string of balancing buffers,
so extraction speeds the free registers more. Each late branch lost one
balancing buffer from its string (two for the worst), 28 in all::

    [INFO FLW-0184] clock trim: free registers at 827.0 ps at SS, worst gated branch +36.7 ps (u_arbiter/g_evict\[2\].u_port_gate.u_icg/CLK), 27 branches to change
    [INFO FLW-0188] clock trim: 28 delay buffers taken out, 0 added, on 27 branches

A first try that routed the 27 nets again incrementally, on run 35's
routed top, stopped on DRT-1231 at an untouched pin. The nets are
therefore left to the hold buffer stage, which routes the whole level again
on its guides. The hold stage then found 189 endpoints and put in 221
buffers (run 35: 1,045 endpoints and 1,478 buffers).

Partition sign-off, run 39
--------------------------

``signoff run signoff/rop_part.toml --record`` on this build, at 5 cores
beside the top's hold stage, ended::

    SIGNOFF PASS rop_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ==============  ==============
Figure                   Run 34          Run 39
=======================  ==============  ==============
Setup, SS                +9.1 ps         +6.1 ps
Hold, FF                 +8.3 ps         +9.5 ps
Clock slew, TT           41.0 ps         43.1 ps
Clock skew               49.0 ps         46.1 ps
Clock latency, SS        325.8 ps        324.6 ps
IR drop                  0.456%          0.427%
Power                    30.29 mW        30.24 mW
Placed cells             55,805          50,179
Mutants, all / control   29/30, 19/20    29/30, 19/20
=======================  ==============  ==============

Setup lost 3 ps. The flow's own timer gave +6.1 ps as well after its ECO
stage, which found nothing to swap, so the loss comes from the build and
not from a difference between the timers.

Top hold stage
--------------

The hold stage routed the whole top again on its guides at 10 threads
beside the partition's sign-off, with the 221 hold buffers and the 27
trimmed nets. Its router took 11,374, 1,815, 1,517, 59, 12, 10 and 10
violations through its first seven iterations (22, 28, 21, 11, 27, 3 and
2 minutes); the fifth, on guide tiles, ran on one thread for most of its
27 minutes.

Top after the hold stage, run 44
--------------------------------

The router reached 0 violations in its eighth iteration, and the later
stages ran in 12 minutes: the clock slew stage found no leaf over 55 ps
(worst 42.6 ps at TT), the setup ECO made 38 flavour swaps and the hold ECO
42. The flow's timer ended at setup +7.6 ps (SS) and hold +4.4 ps (FF), with
25,115 cells.

Time was short, so the top got a partial sign-off run
(``--only slack,ir,electrical,constrained``, in its own output folder)
rather than a full one::

    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 1 pins over; worst wire5449/A 0.3546 ns (at most 0.32)
    FAIL  slack        51 of 52 items passed
            fail pending/hold/*: nothing fails under the pending row rop_top:slack:hold/*: remove the row
    PASS  constrained  26 of 26 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row rop_top:ir:drop/*: remove the row

Both pending rows have been removed, since what they listed now passes.

=========================  ===================  ===================
Figure                     Run 37               Run 44
=========================  ===================  ===================
Setup, SS                  +15.3 ps             +12.4 ps
Hold, FF                   -9.1 ps              +4.3 ps
Hold, SS                   +13.8 ps (shift)     +14.8 ps
IR drop VDD / VSS          1.85% / 1.67%        0.961% / 0.799%
Both levels added          2.303% / 2.101%      1.388% / 1.190%
Slew misses                0                    1 (354.6 ps)
Top skew, SS               72.4 ps              43.4 ps
Worst gated branch SS/FF   +39.3 / +26.5 ps     +16.5 / +13.4 ps
=========================  ===================  ===================

The IR figures equal the floorplan comparison's to 0.01%. The clock figures
are ``make clock-report`` on the flow's final databases (its top part; the
flat part read the sign-off folder, which this partial run did not fill).

The slew miss is ``net8374``. Design repair's wire buffers lead a net from
the channel between the partitions west to ``wire8398`` (BUFx16f at x =
1.4, y = 168 um) and from there straight down over ``u_part_sw`` on M7 to
``wire5449`` in the foot (x = 26.6, y = 20.9 um). Over the partition there
are no rows, so nothing can repeat the 147 um between them. The net should
reach the foot by the spine instead. That fix was not made.

The rest of the top's sign-off (rtl, bench, coverage, mutants, DRC, LVS and
others), flat timing on the sign-off folders, ``make handoff``, the netlist
simulations and the project's other checks were not run on this build. The
partition's run 39 is a full sign-off.

Flat timing
-----------

``make flat-timing FLAT_SOURCE=flow`` read the flow's final netlists and
SPEFs of both levels, since the top's sign-off folder of run 44 has no
parasitics. In func it passes setup at SS (+6.1 ps, inside a partition) and
misses hold at FF on two endpoints::

       -5.8  top        u_part_nw  u_mbist/bist_addr[1]$_DFF_P_/QN -> u_part_nw/bist_addr_q[1]$_DFF_P_/D
       -0.3  top        u_part_nw  u_mbist/bist_addr[3]$_DFF_P_/QN -> u_part_nw/bist_addr_q[3]$_DFF_P_/D
    FAIL flat func FF: hold -5.8 ps, TNS -6.1 ps, 2 endpoints

The top's sign-off, which reads the partition's FF timing view, gives these
links at least +4.3 ps, so flat timing and the top's sign-off disagree by
about 10 ps on links into a partition in this build. Shift and mbist give
the same two endpoints at FF and pass at SS. The cause was not found before
the session ended.

Clock report, flat part
-----------------------

``make clock-report CLOCK_STAGE=6_final FLAT_SOURCE=flow`` (the flow's
netlists and SPEFs) passed every level and the assembled unit::

    PASS clocks flat SS: 0 of 28 checks outside the plan
    PASS clocks flat FF: 0 of 28 checks outside the plan

The partitions' registers sit +1.9 to +14.6 ps from the top's at SS (mean
693.0 to 705.7 ps against 691.1 ps), so the clock plan row is removed from
the pending list.
