Top detailed routing and its clock slew ECO
===========================================

What was run
------------

``make final-top`` on the top of runs 12 and 13 (global routing on the
routed partition's views), after the top's constraints changed in commit
64a9a58; the floorplan came out identical, so placement, the tree and global
routing were reused. Detailed routing (run 17) ran on 8 threads, then the
clock slew stage of ``flow/clock_fix.tcl``.

Result
------

Detailed routing took 2 h 06 min and ended clean::

    Number of violations = 12145, 2365, 1866, 77, 7, 7, 0 (by iteration)

361,270 um of signal wire (M2 49,020, M3 124,880, M4 63,914, M5 76,134, M6
13,387 and M7 33,932 um) and 325,840 vias; no antenna violation.

The clock slew stage then read the top's clock pins at TT on extracted
parasitics::

    [INFO FLW-0170] clock fix: worst register clock slew 271.9 ps at TT, 3 pins over 55 ps on 3 nets

The three nets are leaves that each drive one delay buffer of the top's own
tree and one partition's clock pin (``u_part_ne``, ``u_part_nw`` and
``u_part_se``). Each was split, and the incremental routing that followed
stopped in its fourth iteration, after 2 h 15 min, with 500 violations left
and::

    [ERROR DRT-1231] Pin u_arbiter/fifo_entries\[943\]$_DFF_P_/D does not have access point

on a net that the ECO had not touched, beside a split leaf. The top's setup
now wraps ``detailed_route`` so that, where split buffers exist, the nets of
every cell within 3 um of them or their originals are routed again as well,
and the stage was started again. It had not finished when this was written,
so the top has no GDS and no sign-off run yet.
