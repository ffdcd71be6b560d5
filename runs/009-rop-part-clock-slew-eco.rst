Partition clock slew ECO and sign-off
=====================================

What was run
------------

``make final-part`` with the new stage ``5_2_clock`` (``flow/clock_fix.tcl``
and ``flow/clock_fix_apply.tcl``) between detailed routing and the ECO, on
run 10's detailed routing (run 15). Then ``signoff run
signoff/rop_part.toml --record`` twice: once with the pending row for clock
slew still in place (run 15's first sign-off), and once after the row was
removed (run 16).

Diagnosis
---------

Runs 11 and 14 had 28 register clock pins over the 60 ps slew limit at TT,
up to 70.6 ps. The flow's timer with the flow's extraction gives the same
70.578 ps at the same pin, so the limit can be checked inside the flow. The
worst pins hang on level-3 buffers (BUFx12) of the trees under the
held-entry clock gates of the blend unit and on two free leaves (BUFx8).
Swapping those drivers to SLVT made the worst pin slower (75.0 ps), so the
cause is the wire, not the drive. A trial of the tree builder's options,
kept outside the flow, showed why: the registers of each held entry lie on
both sides of bank 1, so a level-3 buffer east of the macro drives registers
west of it, and those leaf nets were routed on M2 and M3 (for instance
``clknet_3_1_0`` of entry 4: 94.6 um of wire against 31.5 um of half
perimeter, 86 ps by the global route's estimate). Sink clustering is applied
only to the free registers and the fill clock; the gated nets of up to 128
sinks get a plain H-tree (``CTS-0032 Stop criterion found. Max number of
sinks is 15``), so ``-sink_clustering_max_diameter`` does not reach them.

Fix
---

The clock slew ECO reads register clock slew at TT on extracted parasitics,
lists each net with a pin over 55 ps, gives each such net a copy of its
driving buffer on the same input net, halves the sinks across their box,
legalizes only those buffers and routes the touched nets again::

    [INFO FLW-0170] clock fix: worst register clock slew 77.1 ps at TT, 45 pins over 55 ps on 9 nets

(the 77.1 ps counts the banks' clock pins, which the sign-off check does not
count). The incremental detailed routing took 1 h 35 min on 8 threads and
ended with no violation (965, 748, 740, 12, 2, 2, 0 by iteration). The ECO
then made one flavour swap. The flow's figures after it: setup +5.3 ps at SS,
hold +0.2 ps at FF (a scan hop between the held-entry branches of entries 3
and 8, whose arrivals now lie 38 ps apart), 56,004 cells, 9,185 um2.

The root fix belongs in the clock stage (split leaves that straddle a macro
or reach more than 20 um, and a buffer of its own at each bank's clock pin);
in the trial it brought the worst pin to 32.9 ps at global route, but it
needs a full detailed routing of the partition and was not run in the flow.

Result
------

First sign-off run: every check passed but clocks, which failed only on its
pending row (``nothing fails under the pending row rop_part:clocks: remove
the row``). Setup +5.3 ps, hold +0.1 ps::

    SIGNOFF FAIL rop_part (not signed off): 26 passed; failed: clocks

Run 16, the same database with no pending row for the partition, took 49
minutes::

    PASS  clocks       15 of 15 items passed, 2082 s
    PASS  drc          3 of 3 items passed, 1968 s
    PASS  routing      6 of 6 items passed, 2017 s
    PASS  mutants      2 of 2 items passed, 2335 s
    SIGNOFF PASS rop_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Clock slew 47.4 ps at TT, skew 37.7 ps, latency 328.8 ps at SS; setup
+5.3 ps, hold +0.1 ps; power 30.3 mW; IR drop 0.43%; mutants 29 of 30 and 19
of 20 (the two survivors are argued equivalent in the design review).
