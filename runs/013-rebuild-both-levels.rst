Both levels rebuilt from the sources
====================================

What was run
------------

The build folder was empty, so both levels were built again from the
sources with ``make final-part`` and ``make route-top`` side by side, the
partition at 8 threads and the top at 7. The top no longer waits for the
routed partition. It is floorplanned, placed, clocked and routed on views
written from the partition's clock tree (``build/rop_part/early``), and
reads the routed partition's views from its clock slew stage on, after a
byte comparison of the two abstracts. The top's clock tree has the
partitions' pins balanced (runs/011).

The partition repeated its earlier runs exactly up to global routing: the
clock tree of run 7 (55,519 cells, +11.0 ps setup at SS, +6.6 ps hold at
FF) and the global routing of run 8 (55,995 cells, +8.9 ps and +14.2 ps).
Its detailed routing was killed once by the kernel's out-of-memory killer,
when a third large job started beside the two routings, and was started
again 38 minutes later. Jobs other than the routings are now marked as the
first victims while two routings run.

Top, runs 22 and 23
-------------------

===========================  ============  ==============
Figure                       run 21        run 22
===========================  ============  ==============
placement, cells             n/r           19,447
clock tree, branches         61            61
delay buffers                143           149
cells after clock tree       28,047        28,802
global route, overflow       0             0
global route, wire           406,658 um    406,292 um
setup at SS (flow)           +9.9 ps       +8.8 ps
hold at FF (flow)            +4.0 ps       +2.5 ps
cells after global route     28,708        29,734
===========================  ============  ==============

Detailed routing of run 22 took 1 h 36 min at 7 threads and ended clean
(11,012, 1,694, 1,192, 42, 1, 1, 0 violations by iteration), with no
antenna violation. At the typical corner on extracted parasitics the
worst register clock pin has 47.3 ps of slew, so the clock slew stage has
no net to split.

On extracted parasitics (one extraction for both corners, early views) the
routed top had setup +26.7 ps at SS, and hold -4.7 ps at SS and -12.6 ps at
FF, 39 endpoints below zero at FF and 188 under 4 ps. Every miss is a scan
hop or a short hop into an arbiter register between two branches of the
top's tree::

    u_arbiter/s1_valid (clock 400.4 ps) -> 4 x BUFx2_ASAP7_75t_R
      -> u_distributor/in_data[396] SI (clock 490.7 ps)   hold -12.6 ps at FF

The hold buffers on these paths are already of the slow flavour, so the
flavour swaps of ``flow/eco_hold.tcl`` cannot mend them. Run 23 is the new
hold buffer stage (``flow/rop_top/hold_fix.tcl``), run once in the flow:
every endpoint under
6 ps at either corner, or under 16 ps where a partition launches the path
(the early views' register latency is 304.1 ps at SS against 291.4 ps for
the routed partition of run 19), gets BUFx2_ASAP7_75t_R buffers in front
of its pin, setup at SS permitting, and the touched nets were routed again
incrementally::

    [INFO FLW-0180] hold fix: 446 endpoints, 459 buffers, 0 limited by setup
    [INFO FLW-0182] hold fix: 459 buffers inserted at 446 pins
    max displacement            3.9 u
    Number of violations = 1004, 582 (by iteration)
    [ERROR DRT-1231] Pin u_frag_in.u_fifo/entries\[281\]$_DFF_P_/SI does not have access point

The router stopped in its third iteration, 63 minutes in. The stage was
taken out of the flow, so the top goes on from ``5_route`` with flavour
swaps alone, and the hold misses above are expected in sign-off. The
stage now removes every signal wire and routes the level again on its
guides; run 24 is that trial, outside the flow, on a copy of the build.

Partition, run 25
-----------------

Detailed routing took 1 h 52 min (0 violations), the clock slew ECO split
the same nine leaves as before in 1 h 15 min, and the setup and hold ECOs
made the same swaps as in run 19. The routed partition's abstract is
byte-identical to the early one, and its slow view's mean register latency
is 291.4 ps. Sign-off gave exactly the figures of run 19::

    setup_slack_ns=0.005267 hold_slack_ns=0.006298 power_mw=30.291
    SIGNOFF PASS rop_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, run 26
-----------

On the routed partition's views the clock slew stage found 40.7 ps at the
worst register clock pin and split nothing. The setup ECO made no swap, and
the hold ECO 188, which took the worst hold at FF from -12.6 ps to -2.3 ps
and left 13 endpoints under 4 ps with no cell to swap::

    [INFO FLW-0171] hold ECO round 1: 188 endpoints under 4.0 ps, 184 swaps, 0 without a cell to swap, hold WNS -2.6 ps
    [INFO FLW-0171] hold ECO round 3: 13 endpoints under 4.0 ps, 0 swaps, 13 without a cell to swap, hold WNS -2.6 ps

The first full sign-off run of the top failed these items::

    fail constant_output: 40 constant outputs not listed ...: axi_araddr[0] ...
    fail unread_input: 17 unread inputs not listed ...: frag_data[111] ...
    fail unlisted/func: 49 crossings with no [[crossing]] entry
    fail crossings/func: clk to pclk: no bound on the paths to u_apb/cycles_copy[6]$_SDFFE_PN0P_/SI
    fail slew/func/SS: 35 pins over; worst u_arbiter/_09649_/Y 0.3709 ns (at most 0.32)
    fail hold/func/FF: -0.002331 ns, u_arbiter/s1_valid$_SDFF_PN0_/QN to u_distributor/in_data[396]$_DFF_P_/SI
    fail hold/shift/SS: -0.10709 ns, tst_scan_in[17] to u_arbiter/fill_data[52]$_DFF_P_/SI

The structure and crossing items were gaps in the configuration: the
reserved fragment bits and the fixed AXI burst fields are now listed, and
the crossing entries name the error echo, the BIST result and the scan data
that the partitions ignore outside shift. Each passes alone
(``--only structure``: 7 of 7, ``--only crossings``: 8 of 8). The slew,
hold and constraint items stay open in ``signoff/pending``.

Project checks on both final databases (``make -k check-final-part
check-final-top check-vt check-scan-chains check-macro-slack``) all pass:
SLVT 12.3% and 2.8%, chains of at most 1,914 and 1,573 flops, channels
9.96 um, macro paths at least 604.6 ps setup at SS and 11.7 ps hold at FF.

Flat timing, run 27
-------------------

``make flat-timing FLAT_SOURCE=flow`` on the final netlists and SPEFs
(``build/flat/final/summary.txt``)::

    func   FF  setup 169.3  hold   -4.7  (17 endpoints)
    func   SS  setup   5.3  hold   12.4
    shift  FF  setup 840.5  hold  -46.0  (18 endpoints)
    shift  SS  setup 700.5  hold -107.1  (1 endpoint)

The func misses at FF are links from ``u_part_sw``'s evict data into the
arbiter (-4.7 to -1.2 ps) and the scan hop that sign-off also reports. The
top's own sign-off, on the partition's Liberty views, passes the links: the
partitions' registers are clocked about 13 ps earlier at SS than the top's
tree was balanced for, because the early views' latency was 304.1 ps
against 291.4 ps routed.

Clock report and netlist simulations
------------------------------------

``make clock-report CLOCK_STAGE=6_final FLAT_SOURCE=flow``::

    clk   rop_top  6165 registers  insertion min 663.5  mean 709.9  max 781.5  skew 118.0
          gated    5256 registers behind 56 gates, worst branch +92.7 from ungated (u_arbiter/u_fill_gate.u_icg)
    unit  u_part_ne  registers  -8.6 from the top's own, 275.5 after the partition's clk input
    unit  u_part_sw  registers -13.2 from the top's own, 276.0 after the partition's clk input
    FAIL clk rop_top skew 118.0 ps, plan at most 80.0
    FAIL clk rop_top gated branch offset 92.7 ps, plan at most 25.0

The partitions now sit within 13 ps of the top's registers (115 to 130 ps
before the fix of runs/011). The top's own gated branches, balanced within
23 ps on placement parasitics at the clock stage, spread to 92.7 ps after
routing, and that is where the scan-hop hold misses come from.

``make scan-sim`` and ``make bist-gate`` on the final netlists of both
levels pass: 20 chains and 36,903 flops shift clean, and BIST ends in 2,618
cycles with the stuck bit reported on ``u_part_ne`` bank 2 alone.

The top's rtl check (final netlist against the RTL) failed with 24 outputs
(``axi_wstrb``), 1,624 register next states and 62 inputs of ``u_part_sw``
(``bist_addr``) that differ, while equiv (synthesis against the final
netlist) and gatesim passed. Both places where it starts are registers that
the RTL replicates (``bist_addr <= {4{addr_q}}``, and the four strobe bits
of a pixel, which come from one mask bit, so exactly the bits other than
every fourth differ), and which synthesis may merge. This was not analysed
further.

Hold buffer trial, run 24
-------------------------

The hold buffer stage with every signal wire removed, on a copy of run 22's
database and the same 459 buffers, routed the top again on its guides in
1 h 57 min at 6 threads (beside the other runs) and ended clean::

    Number of violations = 11098, 1728, 1108, 85, 3, 3, 0 (by iteration)
    [INFO ANT-0002] Found 0 net violations.

On extracted parasitics and the routed partition's views, before any ECO,
the flow's timer read setup +26.2 ps at SS and hold +10.7 ps at SS and
+1.6 ps at FF (run 22: -4.7 ps and -12.6 ps). The stage is back in the
flow after ``5_route`` with the full reroute, so the next build of the top
takes it. The shift miss at ``tst_scan_in[17]`` is a port budget in shift
mode and is not touched by it.

Slew at the top
---------------

The flow's own timer, on the final database and SPEF of run 26, counts the
same 35 slew violations at SS as sign-off (the final stage's report, taken
before its extraction, showed none). The drivers are 23 BUFx2 and 4 BUFx3
of the L flavour and 8 INVx3 of the R flavour. Swapping each one flavour
faster, in a session outside the flow on the same parasitics, left no
violation and changed neither the worst setup (+26.7 ps at SS) nor the
worst hold (-2.6 ps at FF), so a slew pass in the setup ECO can mend them
without new wiring.

The setup ECO now has that slew pass, and the hold ECO undoes a swap that
adds a slew violation. Run on a copy of run 26's clock stage database (a
trial outside the flow)::

    [INFO FLW-0163] ECO slew round 1: 35 drivers over the limit, 35 swaps, 0 slew violations left
    [INFO FLW-0171] hold ECO round 1: 188 endpoints under 4.0 ps, 184 swaps, 0 without a cell to swap, hold WNS -2.6 ps
    [INFO FLW-0164] ECO: 223 flavour swaps made on the routed database

The hold ECO made the same 188 swaps as in run 26. Neither level has been
built or signed off with it yet.
