Partition routing, fill and GDS
===============================

What was run
------------

``make final-part`` from the clock tree of run 7: global routing with repair
(``flow/route.tcl``), detailed routing (``flow/detail_route.tcl``), decap and
fill in every flavour, OpenRCX extraction, the netlist and DEF, and the GDS
merged by KLayout (``flow/gds.sh``). Then ``make abstract-part`` wrote the
LEF and one Liberty view per corner, each corner in a session of its own,
from the extracted database and an SDC without a driver on ``clk``.

Result
------

Global routing met every layer's capacity (M2 42.8%, M3 44.5%, no
overflow). Detailed routing took 2 h 23 min on 8 threads and 19 GB, and
converged to no violation in seven iterations::

    Number of violations = 15967   (iteration 0)
    Number of violations = 2338
    Number of violations = 1391
    Number of violations = 40
    Number of violations = 3
    Number of violations = 3
    Number of violations = 0

Most of the first iteration's violations were M2 end-of-line keep-outs
(5,358) and M2 and M3 spacing, where the cells and the hold buffers are
densest.

::

    == rop_part 6_final
    Design area 9183 um^2 61% utilization.
    standard cells 55995, flops 7653
    slow  setup WNS    -0.9 ps  TNS       -0.9 ps  hold WNS    27.7 ps
    fast  setup WNS   314.9 ps  TNS        0.0 ps  hold WNS     7.8 ps

The one setup miss is the path that has been worst since the first
placement: the queue's read pointer through the 24-to-1 head multiplexer into
the 32 tag compares. The slow view gives the registers a mean clock latency
of 290.2 ps from the pin. Wire length is 278.6 mm with 567,070 vias, and
58,947 fill and decap cells were placed.

Not checked here: the sign-off tool's own extraction and timing, DRC and LVS
on the GDS, which the full ``signoff`` run judges, and the flow timer's
single OpenRCX corner, which is used for both the slow and the fast corner.
