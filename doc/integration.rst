Integration notes
=================

Khunjerab-ROP is delivered as one hardened L-shaped block, ``rop_top``, with
the depth and stencil unit's notch in its south-east corner. The plan gave
about 212 x 266 um with a notch of about 71 x 22 um. The current top
floorplan, built around the measured partition, is 252.07 x 319.68 um with a
22.18 um foot and the notch starting at x = 167.67 um, and these figures will
move until the block is routed. It holds four copies of the hardened partition
``rop_part``. These notes list what chip integration must provide and what it
gets. The ports and registers are specified in the interface document and the
budgets in the specification.

Clocks
------

``clk`` is the core clock at 1.0 GHz and enters on the south edge, west of
the notch. ``pclk`` is the APB clock at 100 MHz, asynchronous to ``clk``, and
enters on the west edge. In scan shift the tester drives both at 100 MHz.
``tst_mode`` and ``tst_scan_en`` are static in functional use and go straight
to buffers inside the block, so they must be driven from the chip's test
controller without a register stage in between.

Resets
------

``rst_n`` must be the same net as the reset of the fragment source, the reset
of the depth unit's kill output and the L2 port's ARESETn. The block pairs
fragment and kill beats by order and gives each partition one AXI ID, which is
only safe if these three forget their traffic whenever the block does. A
reset of the block alone would leave the kill stream out of step and let late
read data land in the wrong line.

Each reset must be asserted for at least 8 ``pclk`` cycles (80 ns) with both
clocks running. Assertion may be asynchronous, and the block synchronizes the
release in each clock domain. Integration must check that 80 ns also covers
the units that share ``rst_n``. ``presetn`` is the APB bus reset and may be
asserted on its own. A command running in the core then finishes without
being reported, and a surface command interrupted this way does not load its
values, so software must issue it again after ``presetn``.

After ``rst_n`` the core works on a surface at address 0 with pitch 0, so
software must issue a surface command before rendering. It writes
SURF_BASE_LO, SURF_BASE_HI, SURF_PITCH and TILE_MAP, then CMD bit 2, and waits
until STATUS.busy reads 0.

Backend interleave
------------------

The partition of a tile is taken after the tile number is shifted by TILE_MAP,
and the shift must match how the chip deals tiles to its render backends. If a
unit sees every N-th tile along a row, XSHIFT must equal the number of trailing
zero bits of N. The shifted tile number then steps by an odd amount, so the
tiles the unit sees step through all four partitions.
The same rule sets YSHIFT when tile rows are dealt out. For the 24-way share
along rows, the agreed setting is XSHIFT 3 and YSHIFT 0, as stated in the
interface document. A unit that sees every tile keeps the reset value 0. A
wrong setting is never incorrect, but can cost up to three quarters of the
throughput.

Kill-mask pin order
-------------------

The kill port (``kill_mask[15:0]``, ``kill_valid`` and ``kill_ready``) sits on
the notch edges near the inner corner and has the tightest budget of the
block. The depth unit's team should place its outputs in the same
order, so that the 18 wires run straight across the boundary. ``make
kill-pins`` writes the order to ``build/handoff/kill_pins.txt``, one line per
pin with its name, edge, layer and offset from the notch's inner corner, in
order along the edge. It reads the top's placed database until a routed one
exists. In the current floorplan all 18 pins are on the notch's west edge,
``kill_mask[15]`` nearest the corner (0.71 um) and ``kill_valid`` farthest
(7.79 um), alternating between M6 and M4.

AXI port
--------

The port carries only the AXI4 signals the block uses. Lock, cache, protection
and QoS are tied on the L2 side. The L2 must complete writes with one ID in
order, accept W beats before their AW, and tolerate RREADY high at most every
other cycle. The block itself never reads a line before the B response of its
last write to that line.

Power and test
--------------

The block is fed on M9 from bumps 40 um apart for each rail, VDD and VSS offset
by half a pitch, each bump a 16 um pad. The specification derives this pitch
from the block's power estimate, and the block holds its static drop within 2%
per rail with that feed.

The 20 scan chains are on ``tst_scan_in[19:0]`` and ``tst_scan_out[19:0]``,
chain ``4p + k`` in partition ``p`` and chains 16 to 19 in the top. Memory BIST is started over APB (CMD bit 3), and its
result is read from STATUS and BIST_RESULT or from ``tst_bist_done`` and
``tst_bist_fail``.

Port budgets
------------

The block is signed off against the input and output delays of the
specification's top port table, with a ``BUFx2_ASAP7_75t_R`` driver on every
input and 5 fF on every output. The chip side must fit its own logic and wire
into those budgets. Every block port has a flop directly behind it.

Hand-off views
--------------

``make`` builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - ``rop_top`` with the partitions merged, and ``rop_part`` alone
   * - LEF
     - Abstracts of ``rop_top`` and ``rop_part``
   * - Liberty
     - Timing views of both levels at the slow and the fast corner, each
       written in a session of its own and from constraints without a driving
       cell on the clock port, so the fast view keeps its own clock-to-output
   * - Netlist
     - Final Verilog netlists of both levels
   * - SPEF
     - Extracted parasitics of both levels at each corner
   * - SDC
     - Constraints of both levels for the ``func``, ``shift`` and ``mbist``
       modes, the partition's being its port budgets
   * - Kill-mask pin order
     - From ``make kill-pins``, as above
