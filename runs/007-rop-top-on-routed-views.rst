Top on the routed partition's views
===================================

What was run
------------

``make final-top`` after ``make abstract-part``: the top from its floorplan
with the routed partition's LEF, its three Liberty views and its registers'
mean latency (290.2 ps at SS from the pin), through placement, the clock
trees with branch balancing, hold repair with 5 ps of margin, and global
routing. Detailed routing was still running when this record was written.

Result
------

The branches balanced to means of 806.3 to 831.4 ps at the slow corner, the
partitions' pins counting with their registers' latency. Hold repair added
8,978 buffers.

::

    == rop_top 4_cts
    standard cells 29910, flops 6300
    slow  setup WNS     1.8 ps  TNS        0.0 ps  hold WNS     1.8 ps
    fast  setup WNS   155.5 ps  TNS        0.0 ps  hold WNS    -2.9 ps

    == rop_top 5_1_grt
    standard cells 31476, flops 6300
    slow  setup WNS    21.3 ps  TNS        0.0 ps  hold WNS     3.9 ps
    fast  setup WNS   134.6 ps  TNS        0.0 ps  hold WNS     0.4 ps

Global routing met capacity on every layer (24.5% in all, M7 20.1%, no
overflow). The first detailed routing iteration ended with about 12,000
violations; the edge pins no longer stop it (run 9's trial stopped on 21 M7
pins under M7 straps before the pin placement was changed).

Not checked here: everything after detailed routing, the clock report and
flat timing against the routed partition, and the top's own sign-off run.
