First full sign-off run of the partition
========================================

What was run
------------

``signoff run signoff/rop_part.toml -j 7 --record`` on the routed partition
of run 10 (``build/rop_part/6_final.odb`` and ``6_final.gds``), before the
ECO stage existed. It took 38 minutes. The verdict was::

    SIGNOFF FAIL rop_part (not signed off): 21 passed; failed: gatesim,
    routing, drc, lvs, slack, clocks

Passed: lock, placement, grid, size, design, structure, crossings,
electrical, parasitics, corners, equiv, rtl, bench, macros, power, coverage,
exceptions, constrained, sdc, ir and mutants. ``runs/signoff.csv`` holds the
run's figures.

=========================  ======================================
Figure                     Value
=========================  ======================================
Setup, SS (func, mbist)    -0.9 ps, one endpoint
Setup, shift SS            +4,667 ps
Hold, SS / TT / FF         +26.8 / +20.7 / +9.7 ps
Clock latency, SS          327.7 ps (with the port's driver)
Clock skew                 40.3 ps
Clock slew                 70.6 ps at TT (limit 60)
Power                      30.3 mW, 17.3 of it the banks
IR drop                    0.43% (limit 0.5%)
Router markers             20,155
Coverage                   99.74% lines, 99.07% branches
Mutants                    93.3%, 85% in control
=========================  ======================================

What failed
-----------

The setup miss is the flow's own (-0.9 ps, same endpoint), so the flow timer
and sign-off agree here. The ECO stage added afterwards
(``flow/eco.tcl``) mends it with two flavour swaps in the flow; it has not
been through sign-off.

Clock slew breaks 60 ps on 28 pins under four held-entry gates of the blend
unit and four free leaves, each a BUFx8 or BUFx12 driving 9 to 12 sinks
spread too far apart.

The sign-off router check and the DRC deck both find corner spacing on M2
to M5 and V1 enclosures that the flow's detailed route did not report, and
that stock blocks do not break. The cause has not been found; the detailed
route's options and the cell padding are the first things to compare with
the stock flow.

LVS finds 6 M2 pieces of the database missing from the GDS. The GDS merge
log warns of 7 short-edged M2 path segments that KLayout's DEF reader joins.

Gate-level simulation fails every run, from the synthesized and the final
netlist and from all four starts, on the bench's victim-policy check
(partition 2 writes back a line that the model does not expect). The rtl and
equiv checks prove both netlists equal to the RTL, so the bench's model or
state that reset leaves undefined are the suspects. Not analysed yet.

Each miss stands in ``signoff/pending``.

Not checked here
----------------

The partition's own power comes to 30.3 mW, so four of them exceed the
100 mW the top's grid was sized for before the top's own logic is added.
The IR check passed with the partition's pins as ideal supplies, and the sum
with the top's drop waits for the top's run.

Gate-level simulation after the bench fix
-----------------------------------------

The gate-level failures came from the bench, not the netlists. Each run
began with both resets high for 10 ns, and from a random start the unit's
unreset state issued an AXI write in that time, which the memory model
accepted and the victim-policy model judged. With both resets asserted from
power-up, a second check fired on the first clock edge, where the reset
synchronizers have not yet taken the reset. The bench now asserts the resets
from time 0 and leaves that first edge unjudged. ``signoff run
signoff/rop_part.toml --only bench,gatesim`` then passed all 24 gate-level
items (synthesized and final netlist, every run, three random starts and all
ones) and the 15 bench items.
