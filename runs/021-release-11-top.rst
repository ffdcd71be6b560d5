Release 1.1 build: the top's clock trim, ECO margins and slew, and its sign-off
===============================================================================

What was run
------------

- The second release build (record 020; a clean clone of commit ddf806c
  with an empty build folder under ``/var/cache``) went on in its folder.
  Its make (``make -j2 signoff SIGNOFF_FLAGS="--release --record"``, commit
  31a6e98, then 9a23fb1 by ``git pull``) ran the partition's ECO stage again,
  since the stage's file list had changed, with the same result (same
  database, byte for byte, and so the same GDS and views), and stopped in
  the top's clock trim stage (below).
- The build then took, by ``git pull``, each before the first stage that
  it changes: 4765fcb (the clock trim's lookup of a buffer that it adds)
  before the trim stage ran again; a32011f (the top's ECO margins) and
  a43cc9d (the setup ECO's path choice) while the top's hold stage ran,
  after which ``make final-part`` ran the partition's ECO stage again for
  the changed scripts and got the same database, byte for byte; b1ab7ab
  (the signal slew ECO), after which the make was stopped, 30 minutes
  into the clock slew stage's reroute, and ``make final-top`` started on
  that commit; and 2c9bbe9 (the setup ECO at a clock gate) and e2dca48
  (the partition's record) while the clock slew stage ran again; 709c23f
  (a last slew pass in the top's final stage), after which the top's final
  stage ran again. Each stage that ran before a pull has the same inputs
  in the later commits.
- The sign-off tool refuses ``--record`` in a ``--release`` run
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write
  it in a run of your own``); the first build's make had met that error at
  its sign-off steps (record 020 did not say so), and the second build's
  would have. The figures that the record check compares were recorded
  instead in runs of their own (``--record --only`` the checks that give
  them, runs 72 and 73), and ``make -j2 signoff SIGNOFF_FLAGS=--release
  SIGNOFF_JOBS=8`` ran the release sign-offs (runs 74 and 75) with the
  rest. It started on commit 709c23f after the top's final stage, beside
  run 73; the top's record (commit 93a6635) was pulled while run 74 ran,
  before run 75 began, and changes ``runs/signoff.csv``'s top rows alone.
- Run 71: on a copy of the first build's top at its clock slew stage, the
  ECO stage with the new margins, with and without the corrected path
  choice, and the signal slew ECO's first form; and on a copy of the
  second build's top after its hold stage, the ECO stage with the setup
  ECO at a clock gate (flow timer figures, each on the stage's own
  extraction).
- ``scripts/hold_input_paths.tcl`` on the global-route databases of runs
  58 and 66 (below).

The top's clock trim stage
--------------------------

The trim stage's first session found 8 gated branches more than 10 ps from
the free registers (free registers at 499.4 ps at SS on the routed top's
extraction, with the port's driving cell), 3 late by 11.9 to 13.9 ps and 5
early by 12.6 to 16.2 ps. Its second session stopped at the first early
one (``invalid command name "NULL"``): it looked the delay buffer that it
had just put in up by the name that it had asked for, while
``insert_buffer`` puts the buffer in the load's hierarchy and makes its
name unique (``u_arbiter/clktrim_16338``, found by hand in a session of
its own). No earlier build had needed a buffer added there. The buffer is
now found by the name that ``insert_buffer`` returns, with an error if it
is not (commit 4765fcb), and the stage took 3 buffers out and put 5 in.

The top's ECO stage
-------------------

Two faults in the ECO stage came out on the first build's top (run 71, its
clock slew stage database copied to a folder of its own, the flow's timer
on the stage's extraction):

- The setup ECO took ``find_timing_paths -group_path_count 1`` and used the
  first path, which is the first path group's (the ``max_delay``
  exceptions between ``clk`` and ``pclk``, 445 ps of slack), not the
  worst; so its loop ended at once in every build, and the first build's
  top ended at +6.1 ps at SS on the core reset synchronizer to
  ``frag_ready``, where release 1.0 had signed off at +16.3 ps. With the
  paths sorted by slack it takes the worst (commit a43cc9d), and two swaps
  took that top from +6.1 to +24.3 ps.
- The ECO margins at the top were the ones that had given release 1.0's
  margins with a setup ECO that never acted: 5 ps of setup, 4 ps of hold.
  The top now swaps to 20 ps of setup and 7 ps of hold with a setup floor
  of 17 ps (commit a32011f; the partition keeps 5, 10 and 8 ps). On the
  first build's top the hold ECO ended at +5.1 ps at FF, 41 endpoints with
  no cell left to swap.

On the second build's top after its hold stage (a copy in a folder of its
own, ECO stage with its own extraction), the worst setup path was
``frag_valid`` into the frag FIFO's beat gate, -7.8 ps at SS: the port's
budget refers to a register about 45 ps later in this build's tree than in
the first build's, and the data path (``BUFx4``, ``AND3x1``, ``BUFx3``,
``BUFx4f``) is SLVT throughout, so the ECO had nothing to swap. The gate's
setup time at SS is 63.8 ps as RVT, 44.9 ps as LVT and 36.1 ps as SLVT, so
the ECO now moves the gate at a clock-gating endpoint a flavour faster when
the path has no other cell to swap (commit 2c9bbe9): two swaps, -7.8 to
+20.9 ps; the gate trim then found that branch 24.7 ps before the free
registers (within the plan's 25 ps), and its swap back was undone for
setup; the hold ECO ended at +7.0 ps at FF.

The build's own ECO stage, on its clock slew stage database, did the same:
the beat gate's path at -5.6 ps, the gate to LVT (+13.4 ps) and to SLVT;
4 slew swaps; the gate trim found that branch 24.7 ps early and undid its
swap back for setup (setup +22.6 ps); the hold ECO took 16 endpoints
under 7 ps with 15 swaps, to +7.1 ps at FF, with setup +20.1 ps at SS, in
the flow's timer on the stage's extraction.

Signal slew
-----------

The routed top's extraction has slew violations that the global-route
estimates did not show: 34 pins over 320 ps on the first build's routed
top (5_trim and 5_hold alike) and 26 on the second's, all but two on
``place*`` buffers of placement repair (mostly ``BUFx2``) driving long
wires to partition pins. The setup ECO's slew pass moves each driver one
or two flavours faster, and left 2 in the first build: ``place4501/Y`` at
325.0 ps and ``wire5275/A`` at 416.3 ps, a 37 fF wire from a ``BUFx16f`` SLVT at
(2, 21) um to its load at (50, 168) um. Release 1.0's worst slew had been
319.6 ps. ``flow/slew_fix.tcl`` (commit b1ab7ab) sizes each such buffer
or inverter up until its net leaves the violation list in the flow's timer,
and one size more for the new wires, or puts a ``BUFx6f`` midway on a net
whose driver has no larger size, and undoes a resize that costs setup or
hold. Tried after the ECO on the first build's top (run 71), the edit took
seconds but routing it did not: an incremental detailed route went over
the whole level (29 min for its first iteration on 4 threads, 695
violations, 490 after the second) and was stopped. So the top runs the
slew ECO on its hold stage's database, before the clock slew stage, with
the edited nets' wires taken off and new guides, and that stage's reroute
of the whole level routes them (``flow/rop_top/route_open.tcl`` routes any
net left without wires if the stage splits nothing); the slew ECO runs
once more after the hold ECO for what is left, routing itself. On the
second build it resized 26 buffers (23 ``BUFx2`` to ``BUFx4``, 3 ``BUFx3``
to ``BUFx4f``), the same 26 drivers that the routed top's own extraction
(5_trim) listed. But its first session reads the hold stage's extraction,
which that stage writes before it inserts its hold buffers, so it did not
see the nets that the hold stage changed (the timer warned of pins no
longer on their nets). After the clock slew stage's reroute and the ECO,
the second slew ECO found one more driver: ``place5050``, a ``BUFx10``
SLVT that drives 93 scan-enable pins of the frag FIFO (108 fF), 26 of them
at 322 to 342 ps at SS; it went to ``BUFx24``, and its reroute of the
whole level cost the build about an hour and a half more. The first
session should extract its database itself; that is not in the release
build's flow.

Why the inputs' hold shortfall rose on the final views
------------------------------------------------------

Record 020 left open why the delay that hold repair has to add on
``frag_data``, ``axi_rdata`` and ``kill_mask`` rose from run 58 (early
views) to run 66 (final views) while the top's latency fell.
``scripts/hold_input_paths.tcl`` (commit 4fa2f38) loads a top database,
takes the hold buffers out as ``scripts/hold_causes.tcl`` does, and reports
the worst hold path from a few input ports with both clock paths expanded.
It was run on the global-route databases of run 58 (754 hold buffers taken
out) and run 66 (718 taken out). Every one of these paths is worst at SS.
The port budgets refer to one register, the one that the sign-off tool's
SDC helper finds nearest the mean clock arrival, and that register differs:

============================  ====================================  ====================================
Figure                        Run 58 (early views)                  Run 66 (final views)
============================  ====================================  ====================================
Reference register            ``u_frag_in.u_fifo/beat_data[0]``     ``u_arbiter/evict_data_q[312]``
Its clock, early, SS          480.3 ps                              393.9 ps
``frag_data[5]`` capture      551.1 ps, slack -53.0 ps              478.2 ps, slack -67.3 ps
``axi_rdata[200]`` capture    553.6 ps, slack -54.3 ps              469.7 ps, slack -57.8 ps
``kill_mask[2]`` capture      544.8 ps, slack -27.4 ps              493.2 ps, slack -62.8 ps
============================  ====================================  ====================================

Captures are the late clock arrival at SS.

The launch clock of an input is the reference register's clock path at the
early derate, the capture is the capturing register's at the late derate,
and the timer gives no reconvergence credit between the two (0.0 ps on
every path, though in run 58 the two share everything down to the frag
FIFO's leaf buffers). So an input's hold need is the capture branch's
nominal lead over the reference register, plus 5% of each of the two
latencies, plus hold time and 8 ps of uncertainty, less the data path
(about 30 ps through the port's buffer). For ``frag_data[5]`` that is
19.3 + 51.5 ps in run 58 and 40.8 + 43.5 ps in run 66: the lower latency
took 8 ps off the derates' part, but the reference moved from inside the
frag FIFO's own branch to a register of the arbiter's in the south core,
which the input FIFOs' capture branches follow by 33 ps (``axi_rdata``),
41 ps (``frag_data``) and 55 ps (``kill_mask``) nominally at SS, against 13
to 22 ps in run 58. That, not the latency, is where the rise comes from.
Two consequences: an input's need falls by only 0.1 ps per ps of latency
taken off, but by 1 ps per ps that its capturing branch comes earlier
relative to the reference register; and which register is the reference
depends on the whole tree, so a capture branch aimed early can be undone
if the reference moves with it, as in run 58 where it stood in the frag
FIFO itself. The script reads the constraints before it sets the
parasitics, as the flow's stages do, so its reference register is chosen
on the clock tree's cells without wires. The sign-off tool's timing script
does the same (its ``sta.tcl`` in run 67's folder reads the SDC and then
the SPEF), so the choice is made the same way there, on the final
database's tree.

Hold buffers by level and class
-------------------------------

``scripts/hold_buffers.tcl`` on the final databases of the two release
builds (release 1.0: the build of record 017; release 1.1: this build),
and, for the top, after global routing and after the hold stage:

==========================  =====================  =====================
Database                    Release 1.0            Release 1.1
==========================  =====================  =====================
Partition, final            2,608 of 50,179        1,076 of 48,237
                            (5.2%): 1,529          (2.2%): 404
                            functional, 1,079      functional, 672
                            scan hop               scan hop
Top, global route           3,465 (13.9%)          771 of 21,998 (3.5%):
                                                   460 functional, 311
                                                   scan hop
Top, hold stage             3,700                  926 of 22,155 (4.2%):
                                                   528 functional, 398
                                                   scan hop
Top, final                  3,700 of 25,129        926 of 22,156 (4.2%):
                            (14.7%): 2,893         528 functional, 398
                            functional, 801 scan   scan hop
                            hop, 6 at a partition
                            pin
==========================  =====================  =====================

The later stages of the top add no hold buffer (the clock slew stage adds
one clock buffer, the ECO swaps flavours and sizes, the slew ECO sizes).

``scripts/hold_causes.tcl`` (``HOLD_BELOW=15``) on this build's top after
global routing, with its 771 hold buffers taken out, against release 1.0's
release build (record 017):

==============================  ====================  ====================
Start to end                    Release 1.0           Release 1.1
==============================  ====================  ====================
``axi_rdata`` to gated          256, -16,682 ps       256, -12,287.8 ps
``frag_data`` to gated          111, -12,212 ps       111, -7,329.9 ps
``kill_mask`` to gated          16, -1,114 ps         16, -997.3 ps
other ports                     35, -651 ps           27, -487.1 ps
gated to gated                  877, -9,957 ps        519, -5,085.7 ps
gated to free, free to gated    163, -4,287 ps        80, -1,800.8 ps
free to free                    51, -176 ps           44, -162.6 ps
to a partition pin              1, -1 ps              0
total                           1,510, -45,079 ps     1,053, -28,151.3 ps
==============================  ====================  ====================

The delay that repair has to add fell by 38%, the register classes' by
half and the inputs' by 31%; the inputs now make up 75% of it (68% in
release 1.0), for the reason below. The count fell further than the
delay because repair may use the kit's ``HB`` delay cells.

The top after its final stage
-----------------------------

The final stage's flow report reads setup +17.7 ps at SS and hold +6.8 ps
at FF on its extraction, with one slew pin over the limit:
``place4382/Y`` at 320.3 ps, which the second slew ECO's reroute had left
(it was not over after the ECO stage). The final stage now ends with a last
slew pass on its own extraction (``flow/rop_top/final_slew.tcl``, commit
709c23f): one flavour faster for each driver over its limit, undone if it
costs setup or hold. It moved ``place4382`` from LVT to SLVT, and the
stage ran again with it (0 slew pins over, setup and hold unchanged).

``scripts/hold_buffers.tcl`` counts 926 hold buffers of 22,156 standard
cells on the final top (4.2%: 528 functional, 398 scan hop), the same as
after the hold stage.

The clock report on the final top's extraction (``scripts/clock_report.tcl``,
``CLOCK_STAGE=6_final``, rop_top at SS)::

    clk   rop_top      6219 registers  insertion min  435.6  mean  461.3  max  509.8  skew  74.2
          ungated    963 registers, mean  461.6, skew  72.0
          gated     5256 registers behind 56 gates, worst branch -24.9 from ungated (u_frag_in.u_fifo/u_beat_gate.u_icg), widest branch 13.9
    block u_part_ne  clk pin  218.7,  242.6 ahead of the top's registers
    block u_part_nw  clk pin  216.7,  244.6 ahead of the top's registers
    block u_part_se  clk pin  217.9,  243.4 ahead of the top's registers
    block u_part_sw  clk pin  217.0,  244.3 ahead of the top's registers
    FAIL clocks rop_top SS: 4 of 13 checks outside the plan

The top's registers (461.3 ps, budget 490), the skew (74.2 ps, plan 80),
the gated branches (24.9 ps, plan 25) and the pins' lead (242.6 to 244.6
ps, window 225 to 375) are within the plan; the four partition pins are
not within the trunk's budget of 210 ps (216.7 to 218.7 ps). After global
routing they had read 191.8 to 193.7 ps. Stage by stage on the falling
edge at SS (flow timer, no driving cell), placement estimates against the
extraction after the ECO stage: the port's root 26.2 against 24.4 ps, the
first repeater 42.2 against 42.2, the second 44.0 against 55.0 (its load
13.9 against 20.5 fF), the balancing ``BUFx4`` that global routing's
balancing put on the trunk ahead of the pins' driver 48.7 against 79.2 ps
(2.3 against 9.5 fF: the clock slew stage's split gave it a second
``BUFx16f`` input, and the routed wire), and the pins' ``BUFx16f`` with its
wire 53.5 against 45.8 ps after the split. So the trunk's miss comes from
a weak balancing buffer on the trunk and the second repeater's routed
load (the first build's pins read about 202 ps after its split, record
020). Swapping those trunk buffers to SLVT might bring the pins under
210 ps, but it would move the partitions' registers earlier against the
top's after the hold stage's flat timing has closed the links between the
levels, so it was not tried in this build. The budget miss stands in ``signoff/pending`` (``clock_budget_trunk``)
and makes ``make clock-report``, and so ``make signoff``, end with exit 1.

Sign-off
--------

Run 73 recorded the top's figures at the sign-off tool's own timing:
setup +24.4 ps at SS and hold +6.1 ps at FF (release 1.0: +16.3 and
+5.4), the whole unit at 126.65 mW (release 1.0: 129.42 mW; the top's
own cells 6.72 mW against 8.46), standard cell area 3,952 um2 against
4,164. Run 74, the partition's release sign-off in ``make signoff
SIGNOFF_FLAGS=--release``, ended ``SIGNOFF PASS rop_part: 29 passed``
(setup +12.1 ps, hold +12.0 ps, IR 0.43% on VDD and 0.39% on VSS, 29.98
mW, clock latency 314.1 ps, skew 54.5 ps, clock slew 51.9 ps, mutants 29
of 30 and 19 of 20, final GDS ``92d222f8``, the same as run 67's).

Run 75, the top's release sign-off in the same make, ended
``SIGNOFF FAIL rop_top (not signed off): 30 passed; failed: electrical;
not applicable: frozen, antenna, faults``. Its one failed check is electrical: 16 of the frag FIFO's
scan-enable pins (``u_frag_in.u_fifo/entries[...]/SE``) at 321.2 to 331.6
ps of slew at FF, against 320 ps, in every mode; they hang on
``place5050``, the ``BUFx24`` SLVT that the second slew ECO had made of a
``BUFx10`` for the same pins at SS, and their far-end slew is set by the
wire (19 ps at the buffer's output). The flow's timer loads both corners in
one session, and there it found no slew violation at FF; a session of the
fast corner alone finds the same 16 pins at the same slews as sign-off.
So neither the ECO's slew pass, the slew ECOs nor the final slew pass saw
them. The fix is in ``main`` after the candidate (commits 6a6460c and 881caf7): the slew
ECO and the final slew pass judge each corner in a session of its own,
extract their own database, and split a buffer's net (a copy on its input
takes the far half of its loads) when no size mends it. On a copy of the
candidate's ECO database the new slew ECO found the 16 pins at FF and split
``place5050`` (46 and 47 loads), and resized ``place4382`` at SS; its reroute
was not run. Every other check of run 75 passed:

==============================  ==========================================
Figure                          Run 75 (release 1.0, run 51)
==============================  ==========================================
Setup, worst                    +24.4 ps at SS (+16.3)
Hold, worst                     +6.1 ps at FF, +10.4 ps at SS (+5.4, +14.2)
Slew at SS and TT               worst 319.8 ps at SS (``place4395/Y``),
                                313.2 ps at TT; limit 320
Clock latency at SS             0.470 ns (0.775), target 0.550
Clock skew, port skew, slew     74.2 ps, 49.4 ps (limit 50), 39.4 ps at TT
IR drop, top                    VDD 0.952%, VSS 0.793% (0.961%, 0.799%)
Power, whole unit               126.65 mW (129.42)
Mutants, all / control          28 of 30, 16 of 20 (the same)
Coverage, lines / branches      100% / 99.48% (the same)
DRC, LVS, routing, rtl, equiv   pass
Placed cells                    22,156 (25,129)
==============================  ==========================================

The rest of make signoff
------------------------

In the same ``make signoff``, after the sign-offs: ``make handoff`` built
every hand-off view (insertion of ``clk`` at the top 461.3 ps at SS,
348.0 ps at TT, 282.3 ps at FF; ``pclk`` 90.2, 69.3 and 57.5 ps; the
partition's slow view 275.7 ps), and the kill-mask pin order matched (the
top's sign-off compares it); ``make -k checks`` passed the floorplan, SLVT
share (partition 14.2%, top 3.9%), scan chain, macro slack and IR sum
checks (VDD 0.428% + 0.952% = 1.380%, VSS 0.390% + 0.793% = 1.183%, at
most 2%); flat timing passed in func, shift and mbist at SS and FF (setup
+12.1 ps at SS, hold +6.1 ps at FF); ``make scan-sim`` shifted 36,957
flops through 20 chains clean; ``make bist-gate`` passed (BIST done 2,645
core cycles after the start write, the controller's count 2,618, the stuck
bit reported on ``u_part_ne`` bank 2 alone); ``make reset-x`` passed. The
clock report passed at the partition (SS and FF), at the top at FF and in
the assembled unit at SS and FF (the partitions' registers +14.6 to +17.5
ps behind the top's at SS, +16.8 to +19.2 ps at FF, plan 25), and failed
at the top at SS on the four pins' trunk budget (above). ``make signoff``
therefore ended with exit 1, on the top's sign-off and the clock report.

State when this was written
---------------------------

Release 1.1 is not signed off: the candidate 93a6635 fails the top's
release sign-off on slew at FF alone, and the top's trunk misses its
budget by 7 to 9 ps. After this build had ended, the same folder took
commit 6a6460c by ``git pull`` and ``make final-top`` started on it: the
slew ECO before the clock slew stage, on its own extraction of the hold
stage's database, found 28 drivers over the limit at SS (the 26 of before
and two more) and none at FF, and resized all 28, and the clock slew
stage's reroute of the whole level began. Commit 881caf7 (a buffer with 16
loads or more is split rather than sized up, since at the candidate a
larger driver mended the scan-enable net at SS and left it over at FF)
was pulled while that reroute ran, before the ECO stage that reads it;
the slew ECO before the clock slew stage will run again for it in the next
make, which should give the same edits, as none of the 28 has more than 4
loads. Whether the rebuild ended is for the next record.
