Top clock balance against the partitions
========================================

What was run
------------

Run 18: ``make flat-timing`` and ``make clock-report CLOCK_LEVELS=flat`` on
the routed top of run 17 (netlist written from ``5_route.odb``, the typical
SPEF that the clock slew stage extracted, used at both corners) with the
partition's sign-off netlist and SS and FF parasitics from run 16. This was
a preview while the top's clock slew ECO ran; that ECO then stopped a second
time on the same pin without access point (``DRT-1231`` on
``u_arbiter/fifo_entries[943]``), although the nets within 3 um of the split
buffers had been routed again.

Run 20 and 21: the top's clock tree and global routing again from run 13's
placement, with the partitions' clock pins in the branch balancing
(``flow/rop_top/clock.tcl``).

Findings of run 18
------------------

Flat timing (``build/flat/pre/summary.txt``)::

    mode   corner  setup ps      TNS ps   ends   hold ps      TNS ps   ends
    func   SS           5.3         0.0      0       1.9         0.0      0
    func   FF         147.5         0.0      0      -3.1        -6.3      5
    shift  SS         721.7         0.0      0     -27.7       -27.7      1
    shift  FF         859.9         0.0      0      -3.1        -6.3      5
    mbist  SS           5.3         0.0      0       1.9         0.0      0
    mbist  FF         147.5         0.0      0      -3.1        -6.3      5

The five FF misses lie in the top (scan hops and one partition-to-top
link, -3.1 to -0.1 ps), on a typical SPEF; the shift miss at SS is the
scan input ``tst_scan_in[17]`` into a flop whose clock arrives 105 ps after
the flat mean. Inside the partitions the worst hold is the +0.1 ps of run
16, no worse than the partition alone.

The clock report showed the cause of most of the top's hold buffers::

    flat SS  unit  u_part_ne  registers -120.1 from the top's own, 289.2 after the partition's clk input
    flat SS  unit  u_part_sw  registers -129.6 from the top's own, 279.2 after the partition's clk input
    rop_top SS  block u_part_ne  clk pin  251.3,  412.1 ahead of the top's registers   (4_cts)

The partitions' registers are clocked 115 to 130 ps before the top's at SS
(50 ps at FF), against a plan of 25 ps, so every partition-to-top link
needs that much hold delay. The tree builder hangs the four partition clock
pins on a macro tree of their own, and the branch balancer
(``flow/lib/balance.tcl``) only found branches under the register tree:
its log counted 57 branches (56 clock gates and the free registers), none
of them a partition. Had a partition been counted, its delay buffers would
have gone to the block's lower left corner rather than to its pin.

The fix
-------

``flow/rop_top/clock.tcl`` now makes each partition's ``clk`` pin a branch
of its own wherever it hangs, with its delay buffers at the pin. The shared
``balance.tcl`` is unchanged, so the partition's tree is not rebuilt.

Run 20 (clock tree) counted 61 branches and inserted 143 delay buffers in
three rounds (mean arrivals 671 to 820 ps, then 808 to 833 ps). The clock
report of the tree (``make clock-report CLOCK_LEVELS=rop_top``, SS)::

    rop_top SS  block u_part_ne  clk pin  398.4,  265.7 ahead of the top's registers
    rop_top SS  block u_part_nw  clk pin  404.1,  259.9 ahead of the top's registers
    rop_top SS  block u_part_se  clk pin  389.6,  274.5 ahead of the top's registers
    rop_top SS  block u_part_sw  clk pin  403.4,  260.6 ahead of the top's registers
    rop_top SS  FAIL clk rop_top gated branch offset 34.1 ps, plan at most 25.0

so the partitions' registers (about 290 ps behind their pins) now sit
within about 30 ps of the top's, and only the gated-branch offset of the
top's own tree stays outside the plan.

Run 21 (global routing, no overflow, 406,658 um) compared with run 13:

===========================  ===========  ==========
Figure                       run 13       run 21
===========================  ===========  ==========
standard cells               31,476       28,708
setup WNS at SS (flow)       +21.3 ps     +9.9 ps
hold WNS at FF (flow)        +0.4 ps      +4.0 ps
partition clock pin slew TT  271.9 ps     33.7 to 35.8 ps
worst register clock slew    n/r          45.8 ps
===========================  ===========  ==========

The slews are the global route's estimate at TT. The 2,768 fewer cells are
hold buffers that the links no longer need. A one-corner preview at FF on
the global route's parasitics (as sign-off times, one mode and corner a
session) gave func +3.0 ps and shift -8.7 ps of hold; the shift miss is on
functional D pins behind ``axi_rvalid``, whose budget there counts from a
reference register about 29 ps earlier than in func (in shift the clock
gates are held open by case analysis, which OpenSTA treats as passing no
edge, so the mean is over the free registers only). Sign-off decides.
