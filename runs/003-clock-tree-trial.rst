Clock tree trial at both levels
===============================

What was run
------------

``make cts-part``, ``make abstract-part`` and ``make cts-top``. The partition's
bank clock pins are taken off before the tree and each is hung on its collar
flop's leaf net afterwards, so the banks are clocked with the registers that
feed them. Clock wires are estimated on M5. The top was then placed again with
views written from the partition with its tree (each corner in a session of
its own), so the top's tree sees the partition's insertion delay.

Result
------

::

    == rop_part 4_cts
    standard cells 49376, flops 7653
    slow  setup WNS    12.3 ps  TNS        0.0 ps  hold WNS    37.5 ps
    fast  setup WNS   314.6 ps  TNS        0.0 ps  hold WNS    12.6 ps

    == rop_top 4_cts
    standard cells 24018, flops 6299
    slow  setup WNS     1.9 ps  TNS        0.0 ps  hold WNS    24.9 ps
    fast  setup WNS   175.8 ps  TNS        0.0 ps  hold WNS    14.0 ps

Both levels meet setup and hold after the tree with the flow's own timer, but
hold repair inserted about 2,900 buffers in the partition and about 3,300 at
the top. Those endpoints have not been read yet, and they are the next thing
to look at before routing, because so many buffers point at a skew problem
rather than at short paths.

With views from the placed partition (no tree), the top's hold repair stopped
at its buffer limit (RSZ-0060) after 5,010 buffers, so the Makefile now builds
the partition's views from its clock tree stage.

Not run: global and detailed routing, extraction, and the sign-off timing of
either level. Skew and insertion delay against the clock plan were not
measured by a project script yet.
