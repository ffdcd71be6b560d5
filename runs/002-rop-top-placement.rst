Top placement with the partition abstract
=========================================

What was run
------------

``make place-top``: synthesis of the top's own logic with the partitions as
black boxes, the L-shaped floorplan of ``flow/rop_top`` with the four
partitions placed from the placed partition's LEF and Liberty views (each
corner written in a session of its own), global and detailed placement.

Result
------

::

    == rop_top 3_place
    standard cells 19502, flops 6299
    slow  setup WNS    15.2 ps  TNS        0.0 ps  hold WNS    20.2 ps
    fast  setup WNS   155.6 ps  TNS        0.0 ps  hold WNS     4.4 ps

The four partitions stand in their orientations (nw MY, ne R0, sw R180, se
MX) with 9.96 um between the stacked pairs. The fragment FIFO sits under the
north port and the arbiter fills the lower spine and the foot, as in the
plan, but the kill FIFO was placed at mid-spine rather than at the notch,
next to the distributor that reads it.

The floorplan check (``make check-floorplan-top``) passes on this database:
pins by prefix on their edges (``frag_`` north, ``axi_`` with ``clk`` and
``rst_n`` south and west of the notch, ``kill_`` on the notch, ``apb_`` and
``tst_`` west), no signal pin above M7, taps in every row, no row in the
notch. An earlier floorplan had its pins centered on the die edge, half
outside the die, and the check failed on it until the pin script placed them
inside.

Not checked here: the spine's routing congestion near the foot, which needs
global routing, and timing with the routed partition's views.
