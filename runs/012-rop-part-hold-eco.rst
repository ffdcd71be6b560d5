Partition hold ECO and sign-off
===============================

What was run
------------

Run 19: the partition again from its ECO stage (``make abstract-part``),
with the new hold ECO (``flow/eco_hold.tcl``) after the setup ECO, then
``signoff run signoff/rop_part.toml --record -j 3`` (69 minutes, beside
other runs) and the partition's project checks (``make -k
check-final-part check-vt-part check-scan-chains-part
check-macro-slack``).

Why
---

Run 16 passed with +0.1 ps of hold at FF, on a scan hop between two
held-entry branches of the blend unit. A margin that thin is lost to any
difference between the partition's own timing and the assembled unit's
(parasitics, views), so the partition is given a few picoseconds more.

The hold ECO takes every endpoint under 4 ps at the fast corner, on the
setup ECO's extracted parasitics, and moves one cell of its worst path a
flavour slower (SLVT to LVT, LVT to RVT): the data-path cell whose output
has the most setup slack at the slow corner, the launching register
included. A swap that takes the worst setup below 5 ps is undone. Swaps keep
footprints and pins, so no wire changes.

Result
------

Flow log (``build/rop_part/logs/5_eco_hold.log``)::

    [INFO FLW-0170] hold ECO: setup floor 5.0 ps, hold WNS 0.2 ps
    [INFO FLW-0171] hold ECO round 1: 2 endpoints under 4.0 ps, 2 swaps, 0 without a cell to swap, hold WNS 6.1 ps
    [INFO FLW-0164] ECO: 3 flavour swaps made on the routed database

Sign-off::

    setup_slack_ns=0.005267 hold_slack_ns=0.006298 power_mw=30.291
    SIGNOFF PASS rop_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Project checks on the new database: floorplan (60.2% utilization, 107.78
x 140.40 um core, banks, straps, pins), SLVT 12.3% of 56,004 cells, four
chains of at most 1,914 flops with no synchronizer at a chain's end, and
macro paths (setup at least 604.6 ps at SS, hold at least 11.7 ps at FF) all pass. The
views for the top were written again, one corner a session; the LEF is
byte-identical and the slow view's mean register latency is still
291.4 ps.
