Partition placement at 1.0 GHz
==============================

What was run
------------

``make place-part``: Yosys synthesis of ``rop_part`` with LVT, RVT and SLVT
cells, the scan flop swap by odb, the floorplan of ``flow/rop_part``, timing
driven global placement with repair, and detailed placement. Run 1 used the
RTL before the blend datapath and the partition units were final. Run 2 used
the RTL of the blend and partition commits.

Run 1
-----

The first placement met setup but showed an unbuffered scan enable, since the
flow read ``scan_en`` under case analysis and so saw no timing on it::

    u_in/entry[1858]$_DFF_P_/SE           320.00 58206.99 -57886.99 (VIOLATED)

The flow now reads the functional constraints with the scan enable free and
its setup paths false (``read_constraints`` in ``flow/lib/stage.tcl``), so the
resizer builds a buffer tree for it and the shift paths get hold repair. The
sign-off modes still hold it by case analysis.

Run 2
-----

Synthesis gave 45,844 cells and 7,653 flops, against the plan's 27,000 cells.
The blend datapath is about 26,000 of them. The core came out at 108.2 x
140.9 um for 54% starting utilization and a height of 1.30 times the width,
with the banks at the east edge and an 18.05 um collar channel.

::

    == rop_part 3_place
    Design area 8184 um^2 54% utilization.
    standard cells 44846, flops 7653
    slow  setup WNS    18.4 ps  TNS        0.0 ps  hold WNS    19.6 ps
    fast  setup WNS   347.7 ps  TNS        0.0 ps  hold WNS   -12.0 ps

The worst path runs from the queue's read pointer through the 24-entry head
multiplexer into the 32 tag comparators (917 ps of arrival against 935 ps
required). It is the first place to pipeline if routing costs slack.

==============  ======  ======
Figure          Run 1   Run 2
==============  ======  ======
Cells           49,502  44,846
Flops           7,965   7,653
SLVT share      17.1%   14.8%
WNS at SS (ps)  +20.9   +18.4
==============  ======  ======

Not checked here: routing, clock tree effects on the macro paths, and the
50 ps margin on the functional macro paths, which needs a routed database.
