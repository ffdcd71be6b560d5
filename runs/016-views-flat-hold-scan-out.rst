Partition views, flat hold at the top, chain 19's scan-out path
===============================================================

What was run
------------

Run 45 is the full top sign-off of record 015's build
(``signoff run signoff/rop_top.toml -j 8 --record``). It ended
``SIGNOFF OPEN rop_top: 29 passed; open: electrical``, with rtl, bench,
coverage, mutants, DRC and LVS passing, and the one slew pin of run 44 as
the only open item.

The partition's final views were then written again with the inputs'
drivers taken out (commit 814a436), and the top was built again from its
clock trim stage, with a hold stage that also reads flat timing and moves
chain 19's scan-out repeaters. The partition's databases did not change.

Why flat timing and the top disagreed
-------------------------------------

Record 015 left flat timing at -5.8 ps hold at FF on
``u_mbist/bist_addr[1]`` to ``u_part_nw/bist_addr_q[1]``, where the top's
sign-off on the partition's FF view gave +20.1 ps for the same link. We
timed the partition alone at FF on its routed database and compared the
path with the view's hold arc at ``bist_addr[1]`` (fall).

==========================================  =========
Hold constraint at ``bist_addr[1]``, FF      ps
==========================================  =========
View of record 015                          121.9
View without the input's driver             131.4
Same path in sta, with the 5% derates       141.6
==========================================  =========

Two things are missing from the old view. First, ``write_timing_model``
counts the input's driving cell (a BUFx2 in the partition's constraints,
21.2 ps on this port) into the arc, and the top's own driver then comes on
top. Second, the view carries no derate. The new view's 131.4 ps is exactly
the clock arrival at the flop without derates (165.1 ps), plus the library
hold time (4.5 ps), minus the data delay from the port without derates
(38.1 ps).
With the late derate on the partition's tree and the early one on the
input path, sta gives 141.6 ps. Flat timing sees both.

The first is fixed in the views. A session per corner measures the slew
that each input's driver gives at its port (``flow/view_slews.tcl``), and
the view session reads the same constraints without the inputs' driving
cells and with those slews (``flow/lib/view_inputs.tcl``). At FF the
partition's hold arcs grow by 0.9 to 12.1 ps (median 2.5 ps) and its setup
arcs shrink by 1.1 to 12.2 ps. The early views are unchanged, byte for byte.

The second cannot be written into a view, so the top's hold stage now reads
flat timing as well. After extraction it writes the top's netlist and
SPEF, and four sta sessions (func, shift and mbist at FF, func at SS) read
them with the partition's final netlist and SPEF at every copy
(``flow/rop_top/hold_flat.tcl``). Each path under the 6 ps target that
enters a partition from the top gets its buffers at the partition's pin.

::

    hold flat: func FF, 143 paths under 6.0 ps that the top can mend, 0 inside a partition
    hold flat: shift FF, 144 paths under 6.0 ps that the top can mend, 0 inside a partition
    hold flat: mbist FF, 143 paths under 6.0 ps that the top can mend, 0 inside a partition
    hold flat: func SS, 4 paths under 6.0 ps that the top can mend, 0 inside a partition
    [INFO FLW-0180] hold fix: 203 endpoints, 235 buffers, 0 limited by setup

Record 015's hold stage put in 221 buffers at 189 endpoints.

Chain 19's scan-out path
------------------------

The one slew pin of runs 44 and 45 is on chain 19's scan output. The chain
ends at ``u_frag_in.u_fifo/beat_data[93]`` at the north end of the spine
(x = 129.7, y = 314.3 um) and leaves at ``tst_scan_out[19]`` at the west end
of the foot. Design repair buffered the 440 um along its Steiner tree, down
the spine, west along the channel and then 147 um straight down over
``u_part_sw`` to the foot, where no row can take a repeater. The flow's own
extraction gives the same 361.5 ps at ``wire5449/A`` at SS as sign-off
(354.6 ps).

The hold stage now lists every scan output whose repeater chain has an
input over 300 ps at SS, and places that chain's repeaters evenly along the
rows' path, down the spine to the foot's centre line and west along the
foot, before the level is routed again (``flow/rop_top/scan_out_path.tcl``).
Only chain 19 was listed::

    [WARNING FLW-0206] scan-out path: tst_scan_out[19] has 361.5 ps of slew at wire5449
    [INFO FLW-0202] scan-out path: tst_scan_out[19], 11 repeaters placed along 433.6 um by the spine (the longest hop had run 142.6 um over a partition)

Chains 16 to 18 also hop over a partition, for 41 to 81 um, and stay well
under the limit. The cause upstream is that the re-stitch ends chain 19 far
from its port. That is left as it is, since a change there rebuilds the top
from its clock tree.

Top after the hold stage
------------------------

The clock trim stage took out the same 28 buffers on the same 27 branches as
in record 015. The hold stage routed the level again on its guides at 10
threads in 1 h 43 min. Its router went through 11,311, 1,945, 1,541, 91, 13,
10, 10 and 0 violations. The clock slew stage found no leaf over 55 ps
(worst 42.6 ps at TT), the slew pass of the ECO made 34 flavour swaps and
left no pin over the limit, and the hold ECO made 4. The flow's timer ended
at setup +2.0 ps at SS, on ``frag_ready``'s port budget, and hold +4.2 ps at
FF, with 25,129 cells and 66,953 um2 of design area.

Top sign-off, run 46
--------------------

``signoff run signoff/rop_top.toml -j 9 --record``, after the pending slew
row was removed (a first run stopped at its electrical check on that row,
since nothing failed under it any more)::

    PASS  electrical   19 of 19 items passed, 675 s
    PASS  slack        51 of 51 items passed, 685 s
    PASS  ir           2 of 2 items passed, 1122 s
    PASS  rtl          7 of 7 items passed, 1705 s
    PASS  mutants      2 of 2 items passed, 2857 s
    PASS  drc          3 of 3 items passed, 3294 s
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, faults, record

=========================  ===================  ===================
Figure                     Run 45               Run 46
=========================  ===================  ===================
Setup, SS                  +12.4 ps             +16.3 ps
Hold, FF                   +4.3 ps              +5.4 ps
Hold, SS                   +14.8 ps             +14.2 ps
Worst slew, SS             354.6 ps             319.6 ps
IR drop VDD / VSS          0.961% / 0.799%      0.961% / 0.799%
Mutants, all / control     28/30, 16/20         28/30, 16/20
Verdict                    OPEN (slew)          PASS
=========================  ===================  ===================

The worst slew is now ``place4467/Y`` at 319.6 ps, 0.4 ps inside the limit.
``make check-ir`` passes both levels added (VDD 1.388%, VSS 1.190%).

Clock report and netlist checks
-------------------------------

``make clock-report CLOCK_STAGE=6_final FLAT_SOURCE=flow`` passed every
level and the assembled unit. The top's skew is 43.2 ps at SS (35.4 ps at
FF), its worst gated branch +16.9 ps at SS (+13.5 ps at FF), and the
partitions' registers stand +2.0 to +15.1 ps from the top's at SS (+3.1 to
+16.6 ps at FF). ``make handoff``, ``make scan-sim bist-gate reset-x`` and
``make -k checks`` ran on the final databases. The hand-off, the netlist
simulations (20 chains and 36,957 flops shift clean, BIST done 2,645 core
cycles after its start write with the stuck bit found on its macro alone,
every output known after reset), the floorplan, SLVT share, scan chain and
macro slack checks passed. ``check-ir`` failed inside ``make -k checks``
because the top's sign-off report did not exist yet, and passed once run 46
had written it.

Flat timing
-----------

``make flat-timing FLAT_SOURCE=flow FLAT_JOBS=3`` on the final netlists and
SPEFs of both levels::

    mode   corner  setup ps      TNS ps   ends   hold ps      TNS ps   ends   no RC time s result
    func   SS           6.1         0.0      0      14.2         0.0      0       0    362 PASS
    func   FF         142.8         0.0      0       5.4         0.0      0       0    378 PASS
    shift  SS         683.1         0.0      0      14.2         0.0      0       0    381 PASS
    shift  FF         843.8         0.0      0       5.4         0.0      0       0    445 PASS
    mbist  SS           6.1         0.0      0      14.2         0.0      0       0    398 PASS
    mbist  FF         142.8         0.0      0       5.4         0.0      0       0    432 PASS

The two BIST address links of record 015 now pass. The worst hold paths at
FF are scan hops and functional paths at the top (+5.4 ps), and the worst
link into a partition is ``u_mbist/g_part[3].we_p`` to
``u_part_se/bist_we_q`` at +6.2 ps. Flat timing and the top's sign-off now
give the same worst hold at FF (+5.4 ps). A first try ran beside the top's
sign-off, and its shift sessions were stopped by the kernel for memory while
the mutant proofs ran, so the whole table was run again afterwards.

Flat timing on the sign-off tool's own layouts and extraction
(``make flat-timing``, with runs 39 and 46 in ``build/signoff``) gave the
same figures in every mode and corner. Its func session at SS stopped at
first, because two SS sessions started together in a new output folder and
raced on the script's corrected Liberty copy, and passed when run alone
(setup +6.1 ps, hold +14.2 ps).

Not run
-------

The release run from a clean checkout, and the top's mutants in CI (about
48 minutes in runs 45 and 46).
