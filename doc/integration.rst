Integration notes
=================

Khunjerab-ROP is delivered as one hardened L-shaped block, ``rop_top``, that
blends fragments for one render backend and talks to the L2 over a 256-bit
AXI4 master. It holds four copies of the hardened partition ``rop_part``
around a north-south spine, with a foot below them. The depth and stencil
unit sits in the notch cut out of the foot's east third. These notes give
chip integration what it must provide and what it gets. The ports and
registers are specified in the interface document, and the figures here
come from the runs listed in the run table.

The top level is not signed off yet. The open items are listed under Known
limitations below, and figures marked as estimates rest on the typical-only
SRAM view.

Outline and pins
----------------

The outline was fixed at RTL freeze and does not move with later builds. The
bounding box is 252.072 x 319.68 um with its origin at the south-west corner.
The notch spans x = 168.75 to 252.072 um and y = 0 to 22.176 um, so its inner
corner is at (168.75, 22.176). The partitions are 109.944 x 142.56 um each,
with a spine of 30.024 um between the columns and a plain channel of 9.96 um
between the stacked partitions.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Partition
     - Orientation
     - Lower-left corner (um)
   * - ``u_part_nw``
     - MY
     - (1.08, 175.776)
   * - ``u_part_ne``
     - R0
     - (141.048, 175.776)
   * - ``u_part_sw``
     - R180
     - (1.08, 23.256)
   * - ``u_part_se``
     - MX
     - (141.048, 23.256)

Every signal pin of the block is on one of four edges, on the layers below.
VDD and VSS are fed from bumps on M9.

.. list-table::
   :header-rows: 1
   :widths: 38 34 14 14

   * - Pins
     - Edge
     - Count
     - Layers
   * - ``frag_valid``, ``frag_ready``, ``frag_data[127:0]``
     - North, x = 113.2 to 138.9 um, over the spine
     - 130
     - M5, M7
   * - ``axi_ar*``, ``axi_r*``
     - South, x = 3.4 to 123.7 um
     - 320
     - M5, M7
   * - ``clk``, ``rst_n``
     - South, x = 126.0 to 126.4 um, at the spine
     - 2
     - M5, M7
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - South, x = 128.1 to 166.6 um
     - 354
     - M5, M7
   * - ``kill_valid``, ``kill_ready``, ``kill_mask[15:0]``
     - Notch, west edge (x = 168.75 um), y = 14.5 to 21.4 um
     - 18
     - M4, M6
   * - ``apb_*``, ``pclk``, ``presetn``, ``tst_*``
     - West, along the foot, y = 1.2 to 25.1 um
     - 127
     - M4, M6
   * - Total
     - 
     - 951
     - 

Kill-mask pin order
~~~~~~~~~~~~~~~~~~~

The kill port has the tightest budget of the block, so the depth
unit's team should place its outputs in the same order, and the 18 wires then
run straight across the boundary. The table lists the pins in order along the
outline, going north up the notch's west edge towards the inner corner. The
coordinates are pin centres in the top's coordinates.

The table below is the committed file ``doc/kill_pins.txt``, which
``scripts/kill_pins.tcl`` generates from the top's database (``make
kill-pins``, also part of ``make handoff``). Sign-off compares the committed
file with the one just built, so a moved pin shows up there.

.. include:: kill_pins.txt

Orientation
~~~~~~~~~~~

The block may be placed in R0, MX, MY or R180. These keep its rows
horizontal and every routing layer in its preferred direction, and a turn by
90 degrees is not allowed. A mirror moves the notch and the kill pins with
it, so the depth unit must be placed to match, and after MX or R180 the kill
pins come in the reverse order of the table. The bumps must be mirrored with
the block (see Power, IR drop and bumps).

Inside the block the partition is drawn in R0 with every pin on its west
edge, and the copies are placed so that that edge faces the spine. Its port
budgets are the same on every port, so one set of partition constraints and
one set of views hold in all four orientations.

Clocks
------

``clk`` is the core clock at 1.0 GHz and ``pclk`` the APB clock at 100 MHz,
asynchronous to ``clk``. In scan shift the tester drives both at 100 MHz from
one source. The chip's clock tree sees each clock pin as one sink with the
insertion delay below, which is the mean clock arrival at the registers
behind the pin, measured from the pin without a driving cell. ``make
handoff`` writes the top's figures at every corner
(``rop_top_CORNER.latency``) and copies the partition's slow figure
(``rop_part_slow.latency``).

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 34

   * - Clock pin
     - Location
     - Frequency
     - Insertion delay at SS
   * - ``clk`` of ``rop_top``
     - South edge, (126.40, 0), M5
     - 1.0 GHz
     - 441.7 ps mean, 422.3 to 475.2 ps over its registers; 330.5 ps at TT,
       266.3 ps at FF
   * - ``pclk`` of ``rop_top``
     - West edge, (0, 9.52), M4
     - 100 MHz
     - 84.4 ps mean, 81.7 to 86.2 ps over its registers; 64.1 ps at TT,
       52.5 ps at FF
   * - ``clk`` of ``rop_part``
     - West edge in R0, (0.048, 2.076), M4, the south end
     - 1.0 GHz
     - 283.7 ps mean (its slow view); the partition's own sign-off reads
       321.3 ps with its late derate

These figures are release 1.3's (partition run 85, top run 90,
runs/023): the means at each corner are the hand-off's
``rop_top_CORNER.latency`` and ``rop_part_slow.latency``, and the spread
over the top's registers is the clock report's on the final top at SS.
Release 1.0's were 711.9 ps (``clk``) and 88.2 ps (``pclk``) at the top and
289.2 ps in the partition. Release 1.1 moves the partition's ``clk`` pin to
the south end of its edge, which faces the channel between the stacked
partitions in every orientation, and feeds the four pins from a trunk of
its own (doc/spec.rst, clock latency budget). In release 1.3 the pins
arrive at 182.3 to 183.4 ps at SS, 258.3 to 259.4 ps ahead of the top's
registers (release 1.1's candidate: 216.7 to 218.7 ps). The
partitions' ``clk`` pins are inside the block and are balanced by the top's
tree against the partition's insertion, so that the partitions' registers
see the same edge as the top's own.

``tst_mode`` and ``tst_scan_en`` are static in functional use and go
straight to buffers inside the block, so they must be driven from the chip's
test controller without a register stage in between.

Resets
------

``rst_n`` must be the same net as the reset of the fragment source, the reset
of the depth unit's kill output and the L2 port's ARESETn. The block pairs
fragment and kill beats by order and gives each partition one AXI ID, which is
only safe if these three forget their traffic whenever the block does. A
reset of the block alone would leave the kill stream out of step and let late
read data land in the wrong line.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Reset
     - Location
     - Minimum assertion
     - Domain and use
   * - ``rst_n``
     - South edge, (126.03, 0), M7
     - 8 ``pclk`` cycles (80 ns), both clocks running
     - Core, shared with the fragment source, the depth unit and the L2
       port
   * - ``presetn``
     - West edge, (0, 9.94), M6
     - 8 ``pclk`` cycles (80 ns), both clocks running
     - APB registers, may be asserted on its own

Assertion may be asynchronous, and the block synchronizes the release in each
clock domain. Integration must check that 80 ns also covers the units that
share ``rst_n``. When ``presetn`` is asserted alone, a command running in the
core finishes without being reported, and a surface command interrupted this
way does not load its values, so software must issue it again.

After ``rst_n`` the core works on a surface at address 0 with pitch 0, so
software must issue a surface command before rendering. It writes
SURF_BASE_LO, SURF_BASE_HI, SURF_PITCH and TILE_MAP, then CMD bit 2, and waits
until STATUS.busy reads 0.

Backend interleave
------------------

The GPU deals tiles to its 24 render backends along each tile row, so one
unit sees every 24th tile of a row. For this share software writes TILE_MAP
(offset 0x018) with 0x0000_0003, which is XSHIFT 3 and YSHIFT 0, as agreed in
the interface document, and then issues a surface command. The consecutive
tiles of a row that one unit sees then step through all four partitions.

The rule for other interleaves is this one. If a unit sees every N-th tile
along a row, XSHIFT must equal the number of trailing zero bits of N, and
YSHIFT follows the same rule when tile rows are dealt out. A unit that sees
every tile keeps the reset value 0. A wrong setting is never incorrect, but
can cost up to three quarters of the throughput.

Port budgets
------------

Sign-off times the block against the input and output delays below. The chip
side must fit its own logic and wire into them. Every signal port of the
block has a flop directly behind it, except the clocks, the resets,
``tst_mode`` and ``tst_scan_en``. Each delay counts from the mean clock
arrival at the block's registers, which the hand-off SDCs name as a register
clock pin (``-reference_pin``) chosen nearest that mean at every corner.
Every input, the clocks included, is driven by a ``BUFx2_ASAP7_75t_R`` and
every output carries 5 fF. The minimum delays are 0 ps.

Uncertainty is 30 ps for setup and 8 ps for hold in every mode, with derates
of 0.95 and 1.05 on every cell and net and 0.90 and 1.10 on the SRAM.

.. list-table:: Top, func and mbist (the mbist SDC is the func SDC)
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``frag_valid``, ``frag_data``, ``frag_ready``
     - ``clk``
     - 550 ps
     - 550 ps
   * - ``kill_valid``, ``kill_mask``, ``kill_ready``
     - ``clk``
     - 350 ps
     - 350 ps
   * - ``axi_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``apb_*``
     - ``pclk``
     - 4,000 ps
     - 4,000 ps
   * - ``tst_bist_done``, ``tst_bist_fail``
     - ``pclk``
     -
     - 5,000 ps
   * - ``tst_mode``, ``tst_scan_en`` (held at 0)
     - ``clk``
     - 500 ps
     -
   * - ``tst_scan_in``, ``tst_scan_out`` (false paths)
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``rst_n``, ``presetn``
     - none, asynchronous
     - 1,000 ps to any register, no hold check
     -

In func and mbist the paths between ``clk`` and ``pclk`` are bounded to
1,000 ps without clock latency and have no hold check, because commands and
status cross by toggles through two-flop synchronizers.

.. list-table:: Top, shift (both clocks 10 ns, ``tst_mode``, ``tst_scan_en``, ``rst_n`` and ``presetn`` held at 1)
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``apb_*``, ``presetn``
     - ``pclk``
     - 4,000 ps
     - 4,000 ps
   * - ``tst_bist_done``, ``tst_bist_fail``
     - ``pclk``
     -
     - 5,000 ps
   * - ``frag_*``, ``kill_*``, ``axi_*``, ``tst_*`` inputs and ``rst_n``
     - ``clk``
     - 5,000 ps
     -
   * - ``frag_*``, ``kill_*``, ``axi_*`` outputs and ``tst_scan_out``
     - ``clk``
     -
     - 5,000 ps

In shift the paths from ``pclk`` registers to the D pins of ``clk`` registers
keep the 1,000 ps bound without latency and lose their hold check, since
every flop takes its scan input. The one real crossing, the hop of chain 16
through its lockup latch, is timed in full.

The partition's budgets are set by us and are the same on every port, so
they hold whichever edge faces the spine. They count from the mean clock
arrival at the partition's registers, whose insertion is given under Clocks.

.. list-table:: Partition, every port but ``clk``
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - Mode
     - ``clk`` period
     - Held inputs
     - Input delay, max
     - Output delay, max
   * - func
     - 1,000 ps
     - ``scan_en`` 0
     - 500 ps
     - 500 ps
   * - mbist
     - 1,000 ps
     - ``scan_en`` 0, ``bist_en`` 1
     - 500 ps
     - 500 ps
   * - shift
     - 10,000 ps
     - ``scan_en`` 1
     - 5,000 ps
     - 5,000 ps

AXI port
--------

The port carries only the AXI4 signals the block uses. Lock, cache, protection
and QoS are tied on the L2 side. The L2 must complete writes with one ID in
order, accept W beats before their AW, and tolerate RREADY high at most every
other cycle. It may hold AWREADY and WREADY low while a read is open, since
the block takes every read's data without waiting on its writes. The block
itself never reads a line before the B response of its last write to that
line.

Power, IR drop and bumps
------------------------

The figures below come from release 1.3
(``runs/023-fill-path-repair.rst``): the partition's release sign-off run
85 and the top's run 90, both passed. Power is the
sign-off figure on the bench's sustained workload at 1.0 GHz, with each
SRAM macro taken at 1.5 mW. The static drop limit of 2% per rail is shared
as 0.5% inside each partition and 1.5% at the top, because the drops of the
two levels add. The top's ir run draws each partition's own measured power,
30.17 mW, on its instance.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 12 12

   * - Level
     - Power
     - VDD drop
     - VSS drop
     - Share
     - Run
   * - ``rop_part``, each of 4
     - 30.17 mW
     - 0.427%
     - 0.390%
     - 0.5%
     - 85
   * - ``rop_top``, with the partitions
     - 127.46 mW
     - 0.959%
     - 0.798%
     - 1.5%
     - 90
   * - Both levels added
     -
     - 1.386%
     - 1.188%
     - 2%
     - ``make check-ir``

The top's own cells draw 6.77 mW of the 127.46 mW. Release 1.0 read
30.2 mW and 0.43% in the partition, and 129.4 mW, 0.961% and 0.799% at the
top (runs 50 and 51). The worst points are at the supply pins of
``u_part_sw`` (VDD) and ``u_part_se`` (VSS), where each partition's current
enters the top's grid through its M6 straps.

The block is fed on M9 from one bump grid per rail with a pitch of 32.4 um,
three pitches of the top's M9 straps, so that every bump sits on a strap
crossing of its own rail. For whole numbers i and j, VDD bumps are centred
at x = 10.48 + 32.4 i and y = 10.48 + 32.4 j um, and VSS bumps at
x = 26.68 + 32.4 i and y = 26.68 + 32.4 j um, in the top's coordinates.
Inside the outline that gives 78 VDD and 70 VSS bumps, each a 16 um pad that
feeds every M8 and M9 strap of its rail under it, about 2.3 mA per VDD bump
and 2.6 mA per VSS bump. The drop figures hold only with this pattern.
``signoff/rop_top.bumps.toml`` lists the feed points, generated by
``scripts/bump_sources.tcl`` from the top's grid.

Scan and BIST from the tester
-----------------------------

For scan shift the tester sets ``tst_mode`` and ``tst_scan_en`` to 1, holds
``rst_n`` and ``presetn`` at 1, and drives ``clk`` and ``pclk`` at 100 MHz from
one source. Test mode passes the reset pins straight to the logic. The 20
chains are on ``tst_scan_in[19:0]`` and ``tst_scan_out[19:0]``, chain
``4p + k`` being chain ``k`` of partition ``p`` (p0 to p3 are ``u_part_nw``,
``u_part_ne``, ``u_part_sw`` and ``u_part_se``) and chains 16 to 19 the top's.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Chains
     - Content
     - Length in flops (partition run 85, top run 89)
   * - 0 to 15
     - Partition flops, from and to the partition's own ports
     - 1,913 to 1,914
   * - 16
     - About 130 ``pclk`` flops, a lockup latch, then ``clk`` flops
     - 1,845
   * - 17 to 19
     - Top ``clk`` flops
     - 1,845 to 1,846

Memory BIST runs March C- on all 16 banks at once, at speed on ``clk``, in
the mbist mode. It is started over APB by a write of 0x8 to CMD (offset
0x004). The run is done when STATUS.busy reads 0, and then STATUS.bist_done
is 1, STATUS.bist_fail is the OR of the bank flags and BIST_RESULT (offset
0x020) holds the fail flag of bank ``b`` of partition ``p`` in bit ``4p +
b``. A tester without APB reads ``tst_bist_done`` and ``tst_bist_fail``, the
copies of those two status bits on ``pclk``. If ``rst_n`` is asserted during
the run, busy can read 0 with bist_done 0. The run then reported nothing,
and the tester starts it again once STATUS bit 1 is clear. A run must end
within 12,000 core cycles, which holds under the L2 conditions of the
specification, section Memory BIST. Straight after ``rst_n`` no line is
valid, so such a run needs no AXI transfer.

Estimates on the typical-only SRAM view
---------------------------------------

The ``fakeram7_256x32`` macro has a typical Liberty view only. It is read at
every corner with a 10% derate either way. Every timing figure that involves
a bank is therefore an estimate: the macro paths and their 50 ps setup
margin, the partition's and the top's slack in func and mbist, flat timing,
and the partition's and the whole unit's Liberty views at SS and FF. The
power figures take each macro at a fixed 1.5 mW rather than from the view.

Hand-off files
--------------

``make handoff`` writes the files below to ``build/handoff``, from the final
databases of both levels and the partition's views. It fails when an input
is missing, and it fails when a hand-off SDC sources a script or names a path
of the build machine (``make handoff-sdc-fault`` shows that check failing on
``tests/cases/handoff/sourced.sdc``). Each SDC, view and parasitic file is
written in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``rop_top.gds``, ``rop_part.gds``
     - Copies of the final GDS of both levels, the top with the partitions
       merged
   * - ``rop_part.lef``
     - Partition abstract, as the flow wrote it from the routed partition
   * - ``rop_part_slow.lib``, ``rop_part_typical.lib``, ``rop_part_fast.lib``
     - Partition timing views at SS, TT and FF, as the flow wrote them, one
       corner a session, each input at its driver's slew without the
       driver's delay
   * - ``rop_part_slow.latency``
     - Partition insertion delay at SS in ps, the mean clock arrival at its
       registers
   * - ``rop_part_func.sdc``, ``rop_part_shift.sdc``, ``rop_part_mbist.sdc``
     - Partition port budgets per mode, stand-alone
   * - ``rop_part.v``, ``rop_part_nominal.spef``
     - Partition netlist and the flow's extracted parasitics, for flat timing
   * - ``rop_top.v``
     - Top netlist from the final database, without fill and taps
   * - ``rop_top_nominal.spef``
     - Top parasitics, extracted with the platform's rules, which hold one
       model that every timing corner shares
   * - ``rop_top.lef``
     - Abstract of the whole block. Its obstructions cover the L only, so
       the notch stays free for the depth unit
   * - ``rop_top_slow.lib``, ``rop_top_typical.lib``, ``rop_top_fast.lib``
     - Timing views of the whole unit at SS, TT and FF, written in func
       mode without a driving cell on the clock ports, and each data input
       at its driver's slew without the driver's delay
   * - ``rop_top_slow.latency``, ``rop_top_typical.latency``,
       ``rop_top_fast.latency``
     - Insertion delay of ``clk`` and ``pclk`` at each corner in ps
   * - ``rop_top_func.sdc``, ``rop_top_shift.sdc``, ``rop_top_mbist.sdc``
     - Top constraints per mode, stand-alone
   * - ``kill_pins.txt``
     - Kill-mask pin order, as in the table above

Every hand-off SDC is written by OpenROAD's ``write_sdc`` after the project's
constraints have been read on the final database with propagated clocks and
extracted parasitics, so every figure is written out and no script of the sign-off tool is
needed. The port budgets keep their reference register pin, which exists in
the netlist. A tool that times the block by its Liberty view instead adds the
insertion delay of the clock pin.

Known limitations
-----------------

- Release 1.3's release sign-offs pass at both levels (runs 85 and 90),
  and its clock report passes every check of the plan, but its build was
  not one ``make signoff`` run (runs/023). This note's clock and power
  figures come from that build. Release 1.2's clock report missed the
  trunk's budget (the partitions' ``clk`` pins at 211.9 to 215.1 ps at SS
  against 210 ps).
- Both levels are signed off in release 1.0 (commit
  ff286c126aba6b1d1b7d02badff387660cdbcfbf): from a clean checkout of that commit, ``make signoff`` rebuilt
  the final databases of partition run 39 and top run 46, and both release
  sign-offs passed (runs 50 and 51, doc/release.rst). The margins are thin: hold +5.4 ps
  at FF at the top and in flat timing, and the top's worst slew 0.4 ps
  inside its limit.
- The input ports' hold budgets (minimum delay 0 from the clock at one
  reference register) cost the top most of its hold buffers, since the
  top's clock latency is 650 to 750 ps at SS and the derates count all of
  it on those paths. Since the top's registers are balanced to the
  partitions' registers, the latency cannot fall much below about 550 ps
  at SS with any tree of this top (runs/018). A source that holds its data
  longer than the budget would need none of them, but the block does not
  rely on that.
- The top's Liberty views time the partitions by their own views, so paths
  inside a partition appear only as its arcs.
- OpenROAD's ``write_timing_model`` leaves the derates out of a view, so the
  setup and hold arcs at a view's inputs lack the block's own on-chip
  variation. At FF that is about 10 ps of hold at the partition's inputs,
  where the 165 ps tree inside gets no late derate. The top's hold stage
  therefore closes against flat timing with the partition's netlist and
  SPEF, and an integrator who times the unit by its Liberty view should
  keep a similar margin at its inputs, or time it flat.
- The platform's extraction rules have one model, so every timing corner uses
  the same parasitics.
- The partition's insertion is recorded at SS only.
