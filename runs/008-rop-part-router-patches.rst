Partition with the router's patches kept
========================================

What was run
------------

``make final-part`` after commit fb8357d, which changed the ECO and final
stages, and then ``signoff run signoff/rop_part.toml --record -j 4`` on the
result (run 14). The detailed routing of run 10 was reused: only the ECO,
fill, extraction and GDS stages ran again. The sign-off run took 49 minutes.

Diagnosis
---------

Runs 10 and 11 failed the sign-off router check (20,155 markers, corner
spacing on M2 to M5), the deck (11,523 V1 enclosures by M2 and 936 corner
spacings in 36 windows) and LVS (six M2 pieces of the database missing from
the GDS), although the flow's router had finished with no violation. The
sign-off tool's help on routing says that extract_parasitics drops the
router's patches. Both the ECO stage and the final stage extracted before
they wrote the database. A DEF written from ``5_route.odb`` holds 90,684
patch rectangles in its NETS section, such as::

    NEW M2 ( 70677 64305 ) RECT ( -23 -9 0 9 )

and the DEF that run 10's final stage wrote held none. The patches are the
short M2 extensions that give a V1 its 5 nm end cap (``VIA12`` has exactly
5 nm of M2 on each side, which the deck's V1.M2.EN.2 does not count) and
that keep corners apart.

Fix
---

``flow/eco.tcl`` decides its flavour swaps on an extracted copy and writes
only the list; ``flow/eco_apply.tcl`` makes them on the routed database and
writes ``5_eco``. ``flow/final.tcl`` writes the netlist, the DEF and the
database before it extracts. The same two swaps came out as in run 10, and
the new ``6_final.def`` holds 90,687 patch rectangles.

Result
------

::

    FAIL  lvs          7 of 8 items passed, 277 s
            fail pending/*: nothing fails under the pending row rop_part:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 1279 s
            fail pending/*: nothing fails under the pending row rop_part:routing: remove the row
    PASS  slack        54 of 54 items passed, 1655 s
    OPEN  clocks       12 of 15 items passed, 2726 s
            fail slew/func/TT: 70.578 ps (at most 60), u_blend/u_held/g_entry[3].entry[4]$_DFF_P_/CLK; 28 of 7653 pins over
    FAIL  drc          3 of 4 items passed, 2910 s
            fail pending/*: nothing fails under the pending row rop_part:drc: remove the row
            note: 13226 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL rop_part (not signed off): 23 passed; failed: routing, drc, lvs; open: clocks

Routing, DRC and LVS failed only on their pending rows, which nothing was
left under; the rows were removed. Router markers 0, judged DRC markers 0
(in the 36 windows drawn), setup +14.4 ps at SS, hold +9.7 ps at FF, power
30.3 mW, IR drop 0.43%. The one miss is the clock slew, which the next
run's clock stage addresses.

Mutants passed their bars (28 of 30, 17 of 20) with five survivors, listed
in the run's log (``rop_blend_nonsep`` line 123, ``rop_blend_recip`` line
29, ``rop_part`` line 155, ``rop_dest_cache`` line 150, ``rop_fill_evict``
line 318); each needs a better bench test.
