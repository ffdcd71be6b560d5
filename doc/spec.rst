Khunjerab-ROP specification
===========================

Khunjerab-ROP is the blend unit of one GPU render backend. It takes a stream
of fragment pairs, blends every covered pixel with the destination color held
in a small write-back cache, and writes lines back to the L2 over AXI. The GPU
carries 24 of these units. We build it in ASAP7 for 1.0 GHz as a top level
(``rop_top``) that holds four copies of one hardened partition (``rop_part``),
about 123,000 placed cells and 16 SRAM macros in all, with full scan and
memory BIST.

A fragment beat enters on the north edge, is paired with its kill beat from the
depth and stencil unit, and goes to the partition that owns its tile. Each
partition looks the tile up, reads the destination pixel, blends and writes the
result back to the same word. A miss evicts a victim line and fills the new
one over the AXI port in the foot. On hits the unit blends two pixels per
clock, which is also what the one-beat-per-clock north port delivers.

Data flow
---------

Fragment and kill beats
~~~~~~~~~~~~~~~~~~~~~~~

A fragment beat carries two horizontally adjacent pixels, ``(x, y)`` and
``(x + 1, y)`` with ``x`` even, in premultiplied RGBA8.

=============  ==========================================================
Bits           Field
=============  ==========================================================
``[31:0]``     Pixel 0 color, R ``[7:0]``, G ``[15:8]``, B ``[23:16]``,
               A ``[31:24]``
``[63:32]``    Pixel 1 color, same layout
``[71:64]``    Pixel 0 coverage, one bit per sample (8 samples)
``[79:72]``    Pixel 1 coverage
``[83:80]``    Blend mode (codes in the blend datapath document)
``[96:84]``    ``xp``, the pair column, ``x = 2 * xp``
``[110:97]``   ``y``
``[127:111]``  Reserved, sent as zero and ignored
=============  ==========================================================

For every fragment beat the depth unit sends one kill beat, in the same order,
on its own stream. A set bit clears the sample.

=============  ==========================================================
Bits           Field
=============  ==========================================================
``[7:0]``      Samples of pixel 0 to clear
``[15:8]``     Samples of pixel 1 to clear
=============  ==========================================================

The distributor pairs the heads of the two FIFOs, computes ``coverage & ~kill``
and counts the surviving samples (0 to 8) of each pixel. A pixel with no
sample left is dropped, and a beat with both pixels dropped goes to no
partition at all, although it still uses up its kill beat. Coverage scales the
premultiplied source color and alpha by ``count / 8``.

Tiles and partitions
~~~~~~~~~~~~~~~~~~~~

A line is a tile of 8 x 4 pixels, 32 pixels or 128 bytes. Its coordinates are
``tx = x >> 3`` (11 bits) and ``ty = y >> 2`` (12 bits), and ``{ty, tx}`` is
the 23-bit tile number that the tags hold. The tile belongs to partition ::

    p = ((tx >> XSHIFT) + 2 * (ty >> YSHIFT)) mod 4

where p0 to p3 are ``u_part_nw``, ``u_part_ne``, ``u_part_sw`` and
``u_part_se``, and the shifts come from the TILE_MAP register. With both shifts
at 0 (their reset value) a run of tiles along a row visits all four
partitions in turn, and the next tile row starts two partitions further on.
No pixel is ever held by two partitions, so order between partitions is free.

The shifts exist because the GPU shares tiles between its 24 backends. If
tiles are dealt out along a row, our unit sees only ``tx = r + 24k`` for its
own ``r``. With XSHIFT at 0, ``tx mod 4 = r mod 4`` for every ``k`` and a whole
row lands on one partition, so three of them sit idle. With XSHIFT at 3,
``tx >> 3 = 3k + (r >> 3)`` and ``p = (3k + c + 2ty) mod 4`` with ``c`` from 0
to 2, which steps through all four partitions as ``k`` counts up (3k mod 4 runs
0, 3, 2, 1). The setting is agreed with chip integration and stated in the
interface document, and the integration notes give the rule for other
interleaves.

Memory layout
~~~~~~~~~~~~~

The surface is tiled. A line lives at ::

    address = SURF_BASE + (ty * SURF_PITCH + tx) * 128

with the pitch counted in tiles, and pixel ``(x, y)`` sits at byte offset
``((y & 3) * 8 + (x & 7)) * 4`` inside it. One 256-bit AXI beat is therefore
one tile row, beat ``k`` holding the row with ``y & 3 = k`` and pixel ``x & 7``
in bits ``[32 * (x & 7) + 31 : 32 * (x & 7)]``.

The address wraps at 2\ :sup:`40`. Every tile drawn must have ``tx`` below
SURF_PITCH, or ``ty`` of 0 when SURF_PITCH is 0. Tiles that share a line
leave its contents undefined.

Bank mapping
~~~~~~~~~~~~

Each partition holds 32 lines in four 256 x 32 banks, one pixel per word.
Pixel ``(x, y)`` of the line held in tag slot ``s`` goes to bank ``x[1:0]``,
word ``{s[4:0], y[1:0], x[2]}``. For example, pixel (13, 6) in slot 3 is in
bank 1, word ``{00011, 10, 1}`` = 29, and its partner (12, 6) is in bank 0 at
the same word. The two pixels of a beat therefore never share a bank, and a
fill beat (one tile row of 8 pixels) writes two words into every bank.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Top unit
     - Role
   * - ``rop_frag_in``
     - North port register and 16-beat fragment FIFO, placed at the port
   * - ``rop_kill_in``
     - Kill port register and 16-beat kill FIFO, at the notch
   * - ``rop_distributor``
     - Pairs, applies the kill, counts samples, picks the partition and sends on four credit links, at mid-spine
   * - ``rop_core_ctrl``
     - Runs flush, invalidate, surface and BIST commands and drives the partitions' control ports, beside the distributor
   * - ``rop_axi_arbiter``
     - Fill and evict arbiter, hazard table and the 256-bit AXI4 master, in the foot
   * - ``rop_apb_regs``
     - APB slave and registers on ``pclk``, west end of the foot
   * - ``rop_mbist_ctrl``
     - March C- controller for all 16 banks, in the foot
   * - ``rop_port_fifo``, ``rop_sync``, ``rop_reset_sync``, ``rop_clock_gate``
     - Wrappers for the port FIFOs, synchronizers, reset synchronizers and the clock gate

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Partition unit
     - Role
   * - ``rop_part_in``
     - Link port register and 23-entry queue (24 beats with the port register), returns a credit per freed entry and hands out one pixel at a time
   * - ``rop_tag_store``
     - 32 fully associative tags, valid bits and 32-bit dirty masks in flops, victim choice
   * - ``rop_tracker``
     - 16 in-flight pixel entries, one-cycle address match, read slots
   * - ``rop_dest_cache``
     - Bank requests, read payload and bank mux
   * - ``rop_bank`` (x4)
     - Collar around one ``fakeram7_256x32`` (through ``rop_sram_256x32``): input flops, BIST mux, read register, compare and sticky fail flag
   * - ``rop_blend``
     - The blend datapath
   * - ``rop_fill_evict``
     - Misses, flush and invalidate, and the partition side of the fill and evict links

Every macro input is driven directly by a collar flop and ``rd_out`` goes
directly into one. The BIST mux sits in front of the input flops and the
compare behind the read register, and the bank mux comes after the read
register. Neither test logic nor the mux is on a macro path, which is how we
keep 50 ps of setup slack on those paths in ``func`` without any exception.

Cache behaviour
---------------

The partition pipeline is in order. A beat waits at the head of the queue,
its tile is compared against all 32 tags, and on a hit its covered pixels go
one at a time to the tracker.

Hit
  The pixel's address ``{slot, y[1:0], x[2:0]}`` is matched against the 16
  tracker entries in one cycle. The read is issued only in a read slot, with a
  free entry and no older blend to the same pixel in flight. The read data and
  the source pixel pass through the blend and the result is written back to
  the same word, which frees the entry. A later blend to the same pixel waits
  for that write-back, which keeps API order per pixel.

Miss with drain
  On a miss the partition stops issuing and waits until no pixel is pending or
  in flight. Only then does it pick the victim, so no blend can still be
  heading for it. Later beats wait behind the miss, and hits under a miss are
  not supported because the hit throughput target does not need them.

Victim
  The lowest-numbered invalid slot, or else the slot under a round-robin
  pointer, which moves on when that slot is refilled.
  The pointer starts at slot 0 after core reset and keeps its place through
  invalidate. It steps to the next slot (31 wraps to 0) whenever the slot under
  it is refilled, also when that slot was taken as the lowest invalid one.

Evict
  If the victim has dirty pixels, the partition reads the line and sends it as
  8 transfers of 4 pixels with their dirty bits. The arbiter writes it as one
  INCR burst of 4 beats with WSTRB from the dirty bits. The line enters the
  arbiter's hazard table with its first transfer and leaves it at its B
  response, and no read address is issued for a line in the table.

Fill
  The partition requests the new line as soon as the miss is seen, so the
  L2's read runs beside the drain and the evict. The arbiter reads it as one
  INCR burst of 4 beats and hands the beats over one per partition grant.
  The partition grants beats once the victim has been read out, and each
  beat is written as two words into every bank. Beats that arrive before
  that wait in the arbiter's hold buffer of one line, which the read
  reserved when its address went out, so the R channel never waits on a
  write. After the fourth beat the tag is installed, the dirty mask cleared
  and the pipeline resumes with the beat that missed.

Flush
  The APB command closes the fragment port (``frag_ready`` low) and keeps the
  kill port open, because fragments already accepted still need their kill
  beats. It waits until the fragment FIFO, the distributor, the links, the
  queues and the trackers are empty and every credit has come back. Each
  partition then evicts every dirty line, and the lines stay valid and become
  clean. The command is done when the last B response has returned, so every
  fragment accepted before it is in memory by then. The fragment port reopens.

Invalidate
  Same drain, then every valid bit and dirty mask is cleared without any
  write-back. Dirty pixels are lost, including those of fragments accepted
  before the command.

Surface
  Same drain, then flush, then invalidate, and then the core takes SURF_BASE,
  SURF_PITCH and TILE_MAP into its working copies. Nothing else moves these
  values into the core, and the invalidate is needed because the tile
  ownership and the line addresses change together.

BIST start
  Closes the fragment port, drains, then closes the kill port, flushes, runs
  March C- on all 16 banks, invalidates and reopens both ports.

Throughput and latency
----------------------

Blend rate and read-to-write latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Red, green and blue pass through ``BLEND_SLICES`` channel slices and alpha has
its own path, so a partition can take a pixel every
``BLEND_II = ceil(3 / BLEND_SLICES)`` cycles. A single-port bank cannot take a
read and a write-back in the same cycle, so reads go out only in read slots,
one every ``max(2, BLEND_II)`` cycles, and the read-to-write latency L is
chosen so that no write-back falls in a slot. At 2 slices the slots are the
even cycles and L is odd. At the planned
``BLEND_SLICES = 2`` a partition completes one pixel every 2 cycles and the
four give 2 pixels per clock. At 1 slice the unit gives 4/3 pixels per clock,
and at 3 slices it stays at 2 because the read slots do.

L runs from the edge that loads a bank's input flops with the read to the edge
that loads them with the write-back.

=====  ===================================  ================================
Edge   Step                                 Unit
=====  ===================================  ================================
0      Read address in the collar flops     ``rop_bank``
1      Macro read, ``rd_out`` after 218 ps  ``fakeram7_256x32``
2      Collar read register and payload     ``rop_bank``, ``rop_dest_cache``
       register, bank mux into the blend
2-24   Blend, ``BLEND_LATENCY`` = 22        ``rop_blend``
25     Write-back in the collar flops       ``rop_bank``
=====  ===================================  ================================

The blend takes ``20 + BLEND_II`` cycles when ``BLEND_II`` is above 1 and 20
at 3 slices, so at 2 slices ``L = 3 + 22 = 25``, which is odd. In general a
write-back must not land in a read slot, so L must not be a multiple of the
slot period ``max(2, BLEND_II)``. When it is, the partition adds one register
after the bank mux. At 2 and 3 slices that means L must be odd, and at 1 slice
L = 26 needs no register because the slots are 3 cycles apart.

A tracker entry is held for L cycles, which bounds a partition to ``16 / L``
pixels per cycle. At 2 slices the partition needs 0.5, so L may be at most
32, and that allows ``BLEND_LATENCY`` up to 28. With L = 25 the bound is 0.64
and at most 13 entries are in use. The directed tracker test measures
L = 25 on the RTL (``tests/directed``, test tracker). At 3 slices a pixel
every cycle would need L of 16, which the datapath cannot reach, so a
partition then still runs at one pixel every 2 cycles while the unit holds 2
pixels per clock.

Hit latency
~~~~~~~~~~~

A fragment accepted at the north port must load its bank's input flops with
the read within 24 cycles on a hit, with empty queues, its kill beat present
and no tracker match. We give the top at most 8 cycles and the partition at
most 14, which leaves 2 for a register on the spine if the layout needs one.
Edge 0 is the edge at which ``frag_valid`` and ``frag_ready`` are both high.
The RTL authors confirm the counts in this table, and a bench run must
measure the total.

=====  ===============================================  ======================
Edge   Step                                             Unit
=====  ===============================================  ======================
0      Port register                                    ``rop_frag_in``
1      FIFO entry written, head valid                   ``rop_frag_in``
2      Paired with the kill head, killed samples        ``rop_distributor``
       cleared
3      Sample count, partition from TILE_MAP, link      ``rop_distributor``
       beat
4      Link register drives ``in_valid`` (top, 4 of 8)  ``rop_distributor``
5      Partition port register                          ``rop_part_in``
6      Queue entry written, head valid                  ``rop_part_in``
7      32 tag compares, hit vector register             ``rop_tag_store``
8      First pixel in the tracker's pending register    ``rop_tracker``
9      Tracker match, read slot, bank input flops       ``rop_tracker``,
       loaded (partition, 5 of 14)                      ``rop_bank``
=====  ===============================================  ======================

A pixel that arrives in an odd cycle waits one more for its read slot, so the
plan has the first pixel at its bank 9 or 10 cycles after acceptance and the
second pixel of the beat 2 cycles later, well inside 24.

Measured on the RTL, the worst pixel of the directed latency test loads its
bank's input flops 11 cycles after acceptance, 5 in the top up to
``in_valid`` and 6 in the partition (``tests/directed``, test latency). That
is within both the 24-cycle limit and the split of 8 and 14.

Queue depth
~~~~~~~~~~~

The distributor sends one beat per cycle whenever the target partition holds a
credit, and a partition with no credit stops only the beats behind it in the
stream. A partition drains one beat every 4 cycles, so in tile order the
distributor spends 16 cycles on a tile, and the next tile for a partition can
arrive while that partition still holds part of its last one.

The hard case is a rectangle 4 tiles wide. Row 0 sends tiles to p0, p1, p2, p3
in cycles 0 to 63, and row 1 starts at p2 in cycle 64. By then p2 has worked
through 8 beats of the row 0 tile it received in cycles 32 to 47, so it still
holds 8. The new tile's 16 beats arrive over the next 16 cycles while p2
drains 4, so the queue must take ``8 + 16 - 4 = 20`` beats. A credit needs
about 6 cycles to travel back (register at the partition, at the top and the
counter update, plus the link), which hides another 1.5 beats. We therefore
use 24 beats and 24 credits, which leaves 2 beats spare. The 24 beats are 23
queue entries and the partition's port register, where a beat waits while the
other 23 are full. No beat can arrive then, because the distributor has no
credit left.

With 16 beats the row change stalls the whole stream. p2 can take only 8 new
beats at once and frees an entry every 4 cycles, so the tile's last beat
enters 13 cycles late at the earliest. A row of 128 pixels then takes at least
77 cycles instead of 64, which is at most 1,662 pixels per 1,000 cycles. A
tile column one tile wide is served by two partitions only (p and p + 2), so
it runs at one pixel per clock whatever the queue depth.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` (1.0 GHz) drives everything but the APB register block, which runs on
``pclk`` (100 MHz, asynchronous to ``clk``). Commands cross from ``pclk`` to
``clk`` as a toggle with the command code beside it, and the core answers with
a toggle of its own. Each toggle passes a two-flop ``rop_sync``. The code, the
surface values and the BIST results are held still while they are read across,
because configuration writes get PSLVERR while a command is busy and the
results only change during a BIST run (``rst_n`` does not clear them in the
core). The APB side copies the results one ``pclk`` cycle after the
acknowledge shows, and only if it showed while both resets were high. Every
path between the clocks, and from the two reset pins, is bounded to 1 ns.

Resets
~~~~~~

``rst_n`` resets the core and ``presetn`` the APB side. Each is asserted
asynchronously and released through its own ``rop_reset_sync`` in each clock
domain, four synchronizers in all. Every flop in the core that has a reset
uses a synchronous one, because the ASAP7 scan flop has no asynchronous one.
The BIST result and length registers have none, so that ``rst_n`` cannot
change them while the APB side copies them. The partitions get
a registered copy of the synchronized core reset (``ctl_rst_n``), which they
register again at their port, so they leave reset 2 cycles after the top.

The toggle handshake is reset-safe because either reset, synchronized into each
domain, clears the toggles, their copies and the synchronizers on both sides.
A reset that falls close to a clock edge can reach the two flops of a pair at
different edges and make a false edge, so each side ignores the other's edges
while either reset is asserted. A command write is refused with PSLVERR until
both sides are out of reset.

=================  ============================================================
Reset              Effect
=================  ============================================================
``rst_n`` alone    The core returns to its reset state. The FIFOs, the
                   distributor, the queues, the trackers and the arbiter are
                   emptied, every line becomes invalid and dirty pixels are
                   lost, outstanding AXI transactions are abandoned and a
                   running command stops, which clears STATUS.busy. The
                   core's working base, pitch and tile map return to 0 and
                   stay there until the next surface command. The APB
                   registers keep their values, reads keep working, and
                   STATUS shows the core in reset. A BIST run that the reset
                   stops is not reported: bist_done stays 0 and BIST_RESULT
                   and BIST_CYCLES keep their values. A run whose
                   acknowledge reached the APB side before the reset is
                   reported with its own results.
``presetn`` alone  The APB registers return to their reset values, including
                   STATUS, BIST_RESULT and BIST_CYCLES. The core keeps running
                   with its working copies. A command that was running in the
                   core finishes but is not reported, and a command still
                   waiting in the core behind it is dropped. A new command
                   waits in the core until the running one has finished. A
                   surface command interrupted this way loads nothing. The
                   working base, pitch and tile map keep the values of the
                   last surface command that completed (0 if none has since
                   ``rst_n``), and the APB reset values are never taken.
Both               Everything returns to its reset state.
=================  ============================================================

The core takes the surface values at the end of a surface command only if
the command is still owned by the handshake. The ownership flag is cleared by
either reset, so ``presetn`` during the command leaves it clear, and the
command's last steps (flush and invalidate) still run.

No port accepts a transfer while the logic behind it is in reset. The
fragment and kill ready outputs and the AXI ready outputs are ANDed with the
synchronized reset, so they fall the moment the reset is asserted and no
transfer is taken on the reset edge. The AXI valid outputs are gated the same
way.

Pairing by order and one AXI ID per partition are only safe if the units on the
other side forget what our core forgets. We therefore require that ``rst_n``
is shared with the fragment source, the depth unit's kill output and the L2
port, where it is ARESETn. The integration notes repeat this rule.

Each reset must be asserted for at least 8 ``pclk`` cycles (80 ns, 80 ``clk``
cycles) with both clocks running. Our own logic needs 2 ``pclk`` cycles. A
reset asserted asynchronously can miss the first edge of each domain, so we
count two edges per domain. In ``pclk`` that is 20 ns for the APB side and its
half of the handshake. In ``clk`` it is 2 edges plus the 2 registers of the
partition copy, 4 ns. The handshake is safe once both sides have been cleared
while both are still held, which is the longer of the two, 20 ns. We ask for 8
cycles to keep a margin of four, and the integration notes ask for a check that
80 ns also covers the units that share ``rst_n``.

Modes
~~~~~

========  ===========  ===========  ============  ===============  =========
Mode      ``clk``      ``pclk``     ``tst_mode``  ``tst_scan_en``  BIST
========  ===========  ===========  ============  ===============  =========
func      1.0 ns       10 ns        0             0                idle
shift     10 ns        10 ns        1             1                off
mbist     1.0 ns       10 ns        0             0                running
========  ===========  ===========  ============  ===============  =========

In test mode the reset synchronizers pass the reset pins straight through, so
the tester controls the resets.

Scan
~~~~

Every flop is a scan flop (``SDFH``) except the 8 reset synchronizer stages.
Each partition has four chains that begin and end at its own ports
(``scan_in[3:0]``, ``scan_out[3:0]``), and the top has four of its own. All 20
reach the top pins ``tst_scan_in[19:0]`` and ``tst_scan_out[19:0]``. Chain
``4p + k`` is chain ``k`` of partition ``p``, and chains 16 to 19 are the
top's. No chain may exceed 2,000 flops, and the chains of each level are
balanced.

The top has about 130 ``pclk`` flops. They go at the head of chain 16,
followed by one lockup latch (``DLLx1``, transparent while ``pclk`` is low)
and then ``clk`` flops, so the shift path from ``pclk`` to ``clk`` holds for
half a cycle whatever the skew between the two trees.

Scan enable and test mode are never registered, at any port of either level.
A partition's ``scan_en`` registered like its other ports would become a scan
flop that loads chain data on the first shift cycle, and every chain would
capture instead of shift. They drive the SE pins and the clock gates' SE
through buffers only.

Clock gating
~~~~~~~~~~~~

Register groups that hold still most of the time (FIFO and queue entries,
tags, link and port registers, payloads and read registers) are clocked
through ``rop_clock_gate``, the wrapper of ``ICGx1_ASAP7_75t_R``. Its SE pin is
driven by scan enable, so in shift every gate is open.

Memory BIST
-----------

March C- runs on all 16 banks at once, one operation per cycle, from one
controller in the foot. The operations go through a central register and a
register per partition, then the partition's port register, and the collars
compare the read data and keep a sticky fail flag per bank. The six elements
are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, which is 10
operations per address, so one pass over 256 words takes 2,560 cycles.

BIST_CYCLES counts from the cycle the core starts the command to its end,
and must stay under 12,000. The run first drains the beats that the unit has
accepted, then flushes every dirty line, runs the March and invalidates.

The worst case is a cache whose 128 lines are all dirty, with 42 waiting
beats in one partition (the most that the fragment FIFO, the distributor
and one partition's queue take) and 24 in each of the others, every one to
a new tile, so that each misses onto a dirty victim. Its longest chain is
the 42 misses of the one partition, which follow one another. A miss sends
its fill request as soon as it is seen, so the L2's read runs beside the
drain and the evict of the victim, and it costs the read latency ``L`` plus
about 32 cycles: four R beats over 13 to 18 cycles, the refill, and the
next beat's lookup and fill request. The flush then writes a line every 14
cycles, eight transfers plus the credit round trip at each change of line.
The table derives that chain alone, with the figures measured in
``tests/directed`` test bist_time (the 42 beats in one partition only) with
the L2 answering each read after ``L`` = 140 cycles and each write 10 cycles
after its last W beat. The other partitions' misses add to it, as the
paragraph after the table gives.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Step
     - Cycles
     - Basis
   * - Drain, 42 misses onto dirty victims
     - 7,224
     - 42 x (L + 32)
   * - Flush of 128 dirty lines
     - 1,792
     - 128 x 14
   * - March C-
     - 2,560
     - 10 operations x 256 words
   * - Total measured
     - 11,568
     - Sum of the steps 11,576, which overlap by a few cycles

Each cycle of read latency adds 42 cycles to the chain. Alone it measured
9,888 cycles at ``L`` = 100, 11,988 at 150 and 12,072 at 151, and 11,763
at 140 with writes answered after 100 cycles.

The other partitions' misses add to the L2's traffic and to the flush, not
to the longest chain. The worst case, with 24 beats in each of partitions
1 to 3 as well as 42 in partition 0 (test bist_spread), takes 11,718 cycles
at ``L`` = 140, 11,913 with writes answered after 100 cycles, 87 under the
budget, and 11,926 at ``L`` = 150. This relies on the hold buffer's
reservation ending once its partition takes fill beats, so that another
partition's read can go out during the first one's latency.

The budget therefore holds at ``BLEND_SLICES`` = 2 and 3 while the L2 gives the
first R beat within 140 cycles of AR, B within 100 cycles of the last W
beat, and takes W beats without waiting for its reads to finish. An L2 that
holds its write channels while any read is open is served correctly but
slowly, since each partition's victim then waits for the reads in flight:
with beats waiting in all four partitions such an L2 gave 12,629 to 14,465
cycles.

The other sizes were measured on copies of the RTL with the package
parameter changed. At 3 slices the worst case takes 11,682 cycles (11,877
with writes answered after 100), and the chain alone 11,564 (11,759). At 1
slice the chain alone takes 11,657 (11,852), and the worst case 11,820 with
writes answered after 10 cycles but 12,015 with writes answered after 100,
so at 1 slice the budget is missed under the L2 conditions above.

Measured BIST_CYCLES were 3,904 in the bench's BIST run (``+test=bist``) and
4,583 in ``tests/top`` test bist, where every partition model holds all 32
lines dirty and fragments keep arriving.

Floorplan
---------

Partition
~~~~~~~~~

The partition is drawn in R0 with every pin on its west edge, which faces the
spine in the east column. The copies are placed as ``u_part_nw`` MY,
``u_part_ne`` R0, ``u_part_sw`` R180 and ``u_part_se`` MX, so every copy turns
the same edge to the spine.

Flop budget. A level holds at most 8,000 scan flops (4 chains of 2,000), and we
plan for 7,600, 1,900 a chain. The figures below are counted from the widths of
the RTL's registers and are the plan until synthesis.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Partition registers
     - Flops
   * - Queue 23 x 103, port register and pointers
     - 2,488
   * - Tags 32 x 23, valid bits, dirty masks 32 x 32, hit vector
     - 1,841
   * - Tracker 16 x 11 and the pending pixel
     - 228
   * - Collars 4 x 82, payloads and read pipeline
     - 426
   * - Fill and evict: 256-bit fill register, 128-bit evict register, tiles, control
     - 480
   * - BIST and reset port registers
     - 16
   * - Blend datapath, its share
     - 2,000
   * - Total
     - 7,479

The blend therefore has about 2,100 flops to keep 7,600, and at most 2,500
before the hard limit. Synthesis gave 7,653 scan flops for the partition and
7,382 for the top's own logic (measured, partition and top floorplan runs).
The partition is 53 flops over the plan and 347 under the hard limit. The
top's own registers are ``clk`` and ``pclk`` flops, the largest groups being
the arbiter's read hold buffer (4 x 256), the fragment FIFO (16 x 111), the
arbiter's evict FIFO (8 x 133), its four evict port registers (4 x 156) and
its two 256-bit data registers, so its chains hold about 1,850 each.

Outline. The partition is about 27,000 cells. Its 7,600 scan flops at
0.36 um2 make 2,770 um2 and the other 19,400 cells about 1,530 um2, about
4,300 um2 in all. The four macros are 4 x 8.36 x 42.0 = 1,404 um2. At 54%
starting utilization the core is ::

    (4,300 + 1,404) / 0.54 = 10,560 um2
    width = sqrt(10,560 / 1.3) = 90 um,  height = 1.3 x 90 = 117 um

The floorplan script recomputes this from the synthesized netlist, and the
measured figures stand beside the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition
     - Plan
     - Measured
   * - Cells
     - 27,000
     - 45,844 (synthesis)
   * - Scan flops
     - 7,600
     - 7,653 (synthesis)
   * - Core at 54% starting utilization
     - 90 x 117 um
     - 108.2 x 140.9 um (floorplan)

The partition grew because synthesis gave 1.7 times the estimated cells,
mostly in the blend datapath, which alone is about 26,000 cells. The
measured figures come from the partition placement run (run 2 in the run
table).

Banks and collars. We place them by the terminal propagation idea of
"PPTP: Pre-Post Terminal Propagation in Modern Fixed-Outline Soft Module VLSI
Floorplanning Design" (sections II.A.3 and II.C). Propagating the pins to the
first cut pulls the link, queue and line logic to the west edge, where all the
pins are. The banks have no pin outside the partition, so they go to the far
side. They stand in two columns near the east edge, the outer one against the
core edge. Then, as in that paper's rotation and flipping step, we flip each
column so that its pins face the collars. The macros' pins are on their left
edge, so the inner column is in MY and the outer in R0, and the pins of both
face one shared channel that holds the four collars. The channel is at least
18 um wide, because placement keeps 2 um from each macro and a row shorter
than 14 um gets no tap. The columns are centered vertically with a gap between
the two banks of a column for east-west routing on M2 to M4. The rest of the
core is filled west to east the way the data flows: link registers and queue,
tag store and tracker, blend, collars. Signals use M1 to M6.

Pins. All 581 partition pins are on the west edge, on M4 and M6 between the M6
supply straps. That edge is 117 um long and offers about 2,400 M4 tracks, so
pin density is no concern. From north to south the groups follow the data:
link, commands, fill request, fill, evict, BIST, scan. The fill and evict
pins then sit level with the collars. ``clk`` stands alone at the south end
of the edge, below the scan pins. In every orientation that end faces the
channel between the two partitions of a column, so the four ``clk`` pins lie
within about 20 um of each other at the spine's crossing with the channels,
near the die's centre (see "Clock latency budget").

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Partition pins (west edge in R0)
     - Count
   * - ``clk``, ``ctl_rst_n``
     - 2
   * - ``in_valid``, ``in_data[102:0]``, ``in_credit``
     - 105
   * - ``fill_req_*`` (valid, ready, tile 23)
     - 25
   * - ``fill_valid``, ``fill_ready``, ``fill_data[255:0]``
     - 258
   * - ``evict_*`` (valid, ready, tile 23, data 128, mask 4, last)
     - 158
   * - ``ctl_cmd_valid``, ``ctl_cmd[1:0]``, ``ctl_cmd_done``, ``ctl_idle``
     - 5
   * - ``bist_*`` (en, ce, we, addr 8, wdata, cmp, exp, clr, fail 4)
     - 19
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 9
   * - Total
     - 581

Top
~~~

The top is an L. Two partition columns stand west and east of a north-south
spine, each column two partitions tall with a plain channel of 10 um (the
most allowed) between them. A foot below holds the AXI arbiter, the BIST
controller and the APB block, and the depth and stencil unit takes the east
third of the foot, which is the notch. The top routes signals on M1 to M7,
with M7 over the partitions, and keeps M8 and M9 for power.

Spine width. Near the foot the spine carries every wire between the foot and
the partitions, besides its own registers and repeaters.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Vertical signals where the spine meets the foot
     - Count
   * - Fill data bus, 256 bits, with a valid and a ready per partition
     - 264
   * - Fill requests, 4 x 25
     - 100
   * - Evict links merged pairwise in the spine, 2 x 156, and 8 valid and ready lines
     - 320
   * - BIST broadcast (15, registered per partition in the spine) and fail flags (16)
     - 31
   * - Scan, 16 partition chains and 4 top chains, in and out
     - 40
   * - Partition control and reset copies, 4 x 6
     - 24
   * - Kill FIFO head to the distributor
     - 18
   * - Scan enable, test mode, clock
     - 3
   * - Total
     - 800

We plan for 850 to leave room for repeater lanes and the top's own chains.
The vertical layers offer 27.8 tracks per um on M3 (0.036 um pitch),
20.8 on M5 (0.048) and 15.6 on M7 (0.064). Counting half of M3, because the
spine's own cells need the rest, and 90% of M5 and M7 after the straps, a
spine gives about 46 usable tracks per um. At 20 um that is 930 tracks for 850
signals, 91% before the spine's own cells, which will not route. At 30 um it
is 1,400 tracks, 61%, and that is the width we use.

Foot height. The foot west of the notch holds about 1,500 um2 of cells (the
arbiter, BIST controller, APB block and command logic). At 50% that needs
3,000 um2 over the 141 um west of the notch, 21 um. About 540 signals cross
the foot horizontally west of the spine (AXI pins spread along the south edge,
the APB block's crossing and the scan chains to the west pins), against about
1,030 usable horizontal tracks (M2, M4, M6 counted as above) at 22 um. We take
22 um.

Outline. Width is 90 + 30 + 90 plus two 1 um margins, 212 um. Height is
117 + 10 + 117 + 22, 266 um. The notch is the east third of the foot,
about 71 x 22 um, with its inner corner at (141, 22). The partitions stand at
x = 1 to 91 and 121 to 211, the lower ones from y = 22 and the upper ones from
y = 149. These figures are the plan. With the measured partition the top
floorplan came out at 252.07 x 319.68 um, with a 30.02 um spine, a 22.18 um
foot and 9.96 um between the stacked partitions (measured, top placement
run). The top's own logic synthesized to 18,198 cells against the estimate of
15,000. Like the partition, the outline grew because the blend datapath
is larger than estimated.

Placement follows the data: the fragment FIFO at the north port, the kill FIFO
beside the notch in the 20 um of foot east of the spine, the distributor and
command logic at mid-spine, where they are equally far from all four
partitions, the arbiter at the foot of the spine and the APB block at the west
end of the foot. Every link is registered at both ends.

.. list-table::
   :header-rows: 1
   :widths: 55 30 15

   * - Top pins
     - Edge
     - Count
   * - ``frag_valid``, ``frag_ready``, ``frag_data[127:0]``
     - North, on the spine
     - 130
   * - ``axi_*`` (AW 57, W 291, B 6, AR 57, R 263), ``clk``, ``rst_n``
     - South, west of the notch
     - 676
   * - ``kill_valid``, ``kill_ready``, ``kill_mask[15:0]``
     - Notch, near the inner corner
     - 18
   * - ``apb_*`` (81), ``pclk``, ``presetn``, ``tst_*`` (44)
     - West, along the foot
     - 127
   * - Total
     - 
     - 951

The south edge west of the notch is 141 um, about 2,900 M5 tracks for 676
pins. The west edge of the foot is only 22 um long, so its 127 pins use M4 and
M6 at every fourth track, about 200 sites.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outlines were taken from the netlists at RTL freeze and are fixed
numbers in the floorplan scripts from then on, so that a later netlist
change cannot move them and the partition's abstract stays the one the top
was planned around.

The partition's core came from its cells and banks at 54% starting
utilization and a height of 1.3 times the width, rounded to four sites
across and two rows up. That gives 1,996 sites (107.784 um) by 520 rows
(140.40 um). With a margin of four rows on every side the die is
109.944 x 142.56 um, 15,674 um2, against the goal of 15,700 um2. The floorplan
reports the utilization that the present netlist gives in that core.

The top is built around that die. Its width is two partition dies, the
30.024 um spine and two margins of 1.08 um, 252.072 um. Its height is the
foot, two partition dies, the channel of about 10 um between them and the
margins, rounded to rows, 319.68 um. The bounding box of the L is therefore
80,582 um2, against the goal of 80,600 um2. The notch, the east third of the
foot, is cut out of that box. The top's floorplan stops if the partition's
abstract or its own construction no longer gives these figures.

=========  ======================  ==========  =========
Level      Die                     Area        Goal
=========  ======================  ==========  =========
Partition  109.944 x 142.56 um     15,674 um2  15,700 um2
Top        252.072 x 319.68 um     80,582 um2  80,600 um2
=========  ======================  ==========  =========

Power
-----

Estimate
~~~~~~~~

The estimate uses the typical Liberty energies at 0.7 V and the target's
1.5 mW per macro, with no credit for clock gating.

=====================================  =============================  ======
Part                                   Basis                          mW
=====================================  =============================  ======
Clock pins and tree                    36,750 flops x about 1.2 fJ a  44
                                       cycle
Flop data                              15% activity x 1.5 fJ          8
Logic                                  86,000 cells x 15% x 1.0 fJ    13
SRAM                                   16 x 1.5 mW                    24
Leakage                                typical corner                 under 1
Total                                                                 89
=====================================  =============================  ======

We size the grid for 100 mW, which is an estimate because both the SRAM figure
and the activity rest on typical views. Over the L outline of 54,840 um2 that
is 1.82 W/mm2, 143 mA per rail.

Bump pitch
~~~~~~~~~~

The 2% static drop per rail is shared as 0.5% inside the partition and 1.5%
at the top, because the drops add. The block is fed on M9 from a bump grid.
For one bump's share of the grid, taken as a disc of radius ``b = p / sqrt(pi)``
fed over a pad of radius ``a``, a uniform load gives ::

    dV = (R / 2) (J / V) (b^2 ln(b / a) - (b^2 - a^2) / 2)

with ``J`` the power density, ``V`` the supply and ``R`` the effective sheet
resistance of the rail's grid seen from the bump. M9 is thin, about 0.4 ohm per
square in sign-off, and R is that divided by the share of area the rail's
straps cover, plus what M8 and the vias add. The sign-off tool's notes for
ASAP7 give 1.3% at 1.6 W/mm2 with bumps 50 um apart and the source spread over
the straps under a 16 um pad (``a`` = 9.0 um for the same area). That puts R
near 14.5 ohm per square for a grid of 1.6 um M8 and M9 straps, and our top
grid uses the same straps. With our 1.82 W/mm2:

=========  ========
Pitch      Drop
=========  ========
35 um      0.41%
40 um      0.68%
45 um      1.04%
50 um      1.48%
=========  ========

The plan took a pitch of 43.2 um per rail, two pitches of the top's first M9
straps, so that every bump sat on a strap crossing of its own rail, with 0.90%
from the formula. The measured power and the partitions' pin currents changed
that to 32.4 um (next section). ``scripts/bump_sources.tcl`` places the bumps
on the top's grid and writes their feed points to
``signoff/rop_top.bumps.toml``. The same formula with a single feed point per
bump (``a`` of 0.8 um) gives 4.7%, which is why the feed points are spread
at 2 um steps along every M8 and M9 strap of the rail inside each 16 um pad
footprint.

Measured power and the bumps again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sustained workload measured 30.3 mW in each partition (run 25) and
8.0 mW in the top's own logic (run 26), 129.2 mW in all, against the 100 mW
that the grid was sized for. That is 185 mA per rail at 0.7 V. The outline
grew more than the power, though. The L, the 80,582 um2 box less the notch of
about 1,850 um2, covers about 78,700 um2, so the mean density is 1.64 W/mm2,
below the plan's 1.82 W/mm2. The bumps see the partitions' own density,
which is higher: 30.3 mW over 15,674 um2 is 1.93 W/mm2, while the spine, foot
and channel carry 8.0 mW over about 16,000 um2.

The drop in the bump formula is proportional to the density, so at the
43.2 um pitch the partitions' 1.93 W/mm2 would give 0.90% x 1.93 / 1.82 =
0.95%, within the top's 1.5%, and the mean density 0.81%. The sign-off ir
run says otherwise. It draws each partition's own measured power
(30.29 mW, from the partition's sign-off run) on its instance, and the top's
drop reaches 1.85% on VDD and 1.67% on VSS at the supply pins of the lower
partitions (run 37). The formula takes the load as spread under the bumps,
while each partition's current enters the top's grid through its M6 supply
straps along its width, so the straps and bumps near those pins carry far
more than their share. Run 26's top passed at 0.57% only because its run had
no partition power to draw.

The ir run places each partition's current on its M6 supply straps at the
partition's centre line, so that current reaches the top's grid through the
nearest M7 straps and runs along M8 and M9 to the bumps. We compared grids on
the top's floorplan with OpenROAD's grid analysis, with 30.29 mW on each
partition and the top's 8.0 mW spread over its tap cells, and with the
sign-off tool's layer resistances. The first row repeats run 37's figures
exactly, which is why we trust the others.

==============================================  ========  ========
Top grid and bumps                              VDD       VSS
==============================================  ========  ========
M7 10.8 um, M8/M9 21.6 um, bumps 43.2 um        1.85%     1.66%
M7 10.8 um, M8/M9 10.8 um, bumps 43.2 um        1.47%     1.26%
M7 10.8 um, M8/M9 10.8 um, bumps 32.4 um        1.20%     0.99%
M7 5.4 um, M8/M9 10.8 um, bumps 32.4 um         0.96%     0.80%
==============================================  ========  ========

Pitches are per rail. The step from the third row to the last shows that
much of the drop at the partitions lies in the partition M6 strap between
the point where the current enters and the next M7 strap, so M7 over the
partitions matters as much as the bumps. We take the last row. M7 straps stand every 5.4 um per rail (20% of
M7, whose signal use was 22% at the last global route), and M8 and M9 have
one 1.6 um strap per rail every 10.8 um, VDD and VSS 5.4 um apart. Neither
M8 nor M9 carries signals. Each rail has a bump on every third M9 strap of
its own, 32.4 um apart both ways, and the other rail's bumps sit half a
pitch away, so neighbouring bumps of opposite rails are 22.9 um apart and
16 um pads leave 6.9 um between them. That gives 78 VDD and 70 VSS bumps
inside the L, about 2.4 mA and 2.6 mA each. The top's 0.96% leaves 0.54% of
its share for the estimate and for the top's own cells, which the tap cells
only stand in for.

The partition grid has M1 and M2 rails, vertical M5 straps over the whole core
and over the banks, where they meet the banks' M4 supply pins, and horizontal
M6 straps that are the partition's supply pins. M2 and M6 run the same way, so
the M5 straps are what joins the rails to the pins. The top adds M7, M8 and M9.
The M5 straps stand every 5.4 um, and one more pair stands just inside each
end of the collars' channel between the two columns of banks, whose rows
end 2 um from the banks: without them the channel's row ends ran 3.3 and
5.1 um past the last strap, fed from one side only, and the first release
1.1 build drew the partition's worst drop (0.59% on VDD, over its 0.5%
share) from three clock leaf buffers at the east end. The same placement
with the two pairs added read 0.43% (runs/020).

Clock plan
----------

Each partition builds its own tree from its ``clk`` pin, with a ``BUFx12``
root and ``BUFx4`` to ``BUFx12`` buffers in the flops' LVT. Clock nets are
routed on M4 to M6 and estimated on M5 (19 ohm per um, where the platform
assumes 51 for clock wires). The SRAM clock pins are left off the tree while
it is built and then hung on the leaf net of the collar flop that drives the
bank's chip enable, so each macro is clocked with its own collar and not
earlier.

The tree builder clocks each clock gate from a tree of its own and balances
those coarsely against the free registers. The registers under one gate lie
within about 10 ps of each other, but the gates' inputs came out up to 90 ps
apart at the slow corner. After the tree we therefore measure the mean
arrival of every branch (the registers under one gate, or the free registers)
and delay each early branch at its root with ``BUFx4`` buffers, about 24 ps
each, until it is within 10 ps of the latest. At the top a partition's
``clk`` pin is a branch of its own and counts with the mean latency of the
partition's registers, which the routed partition's slow view session
measures, so the top's registers and the partitions' registers see the same
edge. The ``pclk`` tree is small, stays in the foot and is not balanced with
``clk``.

The balancing works on placement estimates and in whole buffers, and it
rounds each count down unless a branch is three quarters of a buffer short,
so that repeated rounds do not lift the latest branch. After routing a
gated branch can then stand more than the plan's 25 ps from the free
registers (+28.3 ps on the first release 1.1 partition, runs/020), and at
the top the hold stage routes every wire again after the clock trim stage
has judged the branches (one ended 32.6 ps early there). Every clock gate
is an ``ICGx1``, and a cell of another threshold voltage has the same
footprint and pins, so each level's ECO stage moves the gate of each branch
more than 20 ps from the free registers one flavour toward them (RVT, LVT,
SLVT faster, the other way slower), or every clock buffer below the gate
where the gate has no such flavour, measured at SS on the extracted routing
as the clock report measures it, before its hold ECO.

The figures below are taken from the ``clk`` pin without a driving cell,
at the slow corner unless noted, and ``make clock-report`` measures them
against ``scripts/clock_plan.tcl``.

=================================  ===============
Figure                             Target
=================================  ===============
Partition insertion, pin to the    300 +/- 50 ps
mean of its registers
Register spread in the partition   at most 60 ps
Register spread at the top         at most 80 ps
A gated branch's mean against the  at most 25 ps
free registers
An SRAM clock pin against the      at most 60 ps
level's register mean
Partition registers against the    at most 25 ps
top's, in the assembled unit
Trunk, ``clk`` port to each        at most 210 ps
partition ``clk`` pin, SS
Top registers' mean, SS            at most 490 ps
=================================  ===============

The top's own report cannot see inside a partition, so it checks each
partition pin's lead over the top's registers against what the plan
implies: an insertion anywhere in the window and the partitions' registers
within 25 ps of the top's, so a lead of 225 to 375 ps. The assembled unit's
report checks the 25 ps itself.

At the top the tree hangs below a trunk of the flow's own. A root buffer at
the ``clk`` port drives a spine of repeaters, one every 80 um or less, to one
``BUFx16f`` at the middle of the partitions' four pins, which drives nothing
else. The top's own roots hang from the spine stage nearest to each of them,
through repeaters of their own where that stage is far: the free registers,
the clock gates south of the pins (the arbiter, the kill FIFO and most of the
distributor) and the gates north of them (the fragment FIFO). The tree
builder buffers only those three roots' nets and each gate's output, so
every branch shares the port's root and part of the spine, and balancing
puts delay that all branches below a buffer need in front of that buffer,
where they share it.

The first plan aimed at 250 ps of partition insertion. The tree with its
gates balanced measures about 285 ps, because every gate adds a level and the
early branches are brought up to the latest rather than the reverse. The
insertion itself costs no slack, since the port budgets count from the mean
arrival, but it adds to the on-chip variation that the 5% derates cover.
Release 1.1 keeps the window. The pin at the channel end adds about 25 ps
inside (the tree's root is 120 um from the pin), taking the tree builder's
own delay buffers out gives 10 ps back, and what remains is the depth of
the gated branches (three buffer levels, the ``ICGx1`` and its subtree),
which the options of the tree builder did not change (runs/019).

Clock latency budget
--------------------

The port budgets count from the mean clock arrival, so latency costs no slack
by itself. It costs hold instead. The 5% derates act on the whole clock path
of two registers that share only the port, and an input port's minimum delay
of 0 is counted from the mean arrival with no reconvergence credit, so every
input path needs about a tenth of the latency plus 23 ps of its own delay
(runs/018). In release 1.0 the top's registers sat at 774.7 ps at SS in the
sign-off report, and 13.9% of the top's cells were hold buffers.

We budget the latency in one measure, the clock report's: from the ``clk``
pin without a driving cell, at SS, with no derate, and with each partition
counted at its slow view's insertion. Sign-off adds two things to that
figure, the port's ``BUFx2`` driving cell with the net it drives, and the 5%
late derate. We take their sum as one line, measured as the sign-off figure
less the clock report's on the same database (774.7 against 690.6 ps on
release 1.0, 84.1 ps, of which the ``BUFx2`` driving 145 um of wire to the
root took about 50).

=====================================  =============  ==========
Part                                   Release 1.0    Budget
=====================================  =============  ==========
Trunk, ``clk`` port to the partitions  419 to 431 ps  210 ps
``clk`` pins
Partition insertion (slow view)        287.9 ps       300 ps
Partitions' registers                  707 to 719 ps  510 ps
Top registers, mean                    690.6 ps       490 ps
Sign-off's driving cell and derate     84.1 ps        60 ps
Sign-off ``clock_latency_ns`` at SS    774.7 ps       550 ps
=====================================  =============  ==========

The trunk runs from the port at the foot of the spine (126.0 um, the
spine's centre line in the frozen outline, at y = 0) straight up the spine to
the four partition ``clk`` pins, which lie at x = 111.0 and 141.05 um and
y = 164 and 176 um, within 22 um of their middle at (126.0, 170.8). With a
stage every 80 um or less that is a root at the port, two repeaters of
about 40 ps each at SS, and the ``BUFx16f`` at the pins' middle, which
drives four pins of 23.6 fF (the wire inside each partition from the pin to
its tree's root) and takes about 60 ps. With the root's own stage that
comes to about 210 ps. The partitions' registers are the latest branch of
the unit, so they get this shortest way and their last stage carries no
other load. The top's own registers are balanced up to them and come
15 to 25 ps ahead (runs/019), which the plan's 25 ps between the levels
allows, so their budget is 490 ps. Sign-off adds the port's ``BUFx2``,
which drives the root buffer a few micrometres away and takes about 29 ps
at SS (its smallest table entry is 24.4 ps), and the 5% late derate, about
25 ps at 490 ps, so 60 ps covers that line and the sum is 550 ps.

A first derivation of this budget left out the pins' load and took the
``BUFx2`` at 15 ps. It gave 170 ps for the trunk and 480 ps for the top's
registers, which the review (row C8 of the design review) and the first
trials after global routing showed to be short. The sign-off target of
550 ps is the same in both.

The latency does not take the inputs' hold buffers away. A ``frag_*``,
``axi_*`` or ``kill_*`` input is timed from the register at the mean arrival,
early, to a capturing register, late, so it needs about a tenth of the
latency plus the hold uncertainty and the flop's hold time, some 60 ps at
500 ps, of which its input buffer and wire give about 20. A capturing branch
balanced early by that much would break the plan's 25 ps for a gated branch
and move the same shortfall onto the paths out of those registers, and
15 ps early did not lower the inputs' total shortfall (runs/019). The
delay is therefore added by hold repair, which may use the kit's ``HB``
delay cells for it (an ``HB4xp67`` gives 34 ps at FF, a ``BUFx2`` 13 ps).

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty,
hold at SS and FF with 8 ps. The SRAM has a typical view only, so it carries a
10% derate either way and every figure that depends on it is an estimate.
Hold inside a block can read 4 to 6 ps worse in flat timing than in the block
alone, so the partition's flow repairs hold with 15 ps of margin. The top
keeps 5 ps, because its tree spans the whole L and with a larger margin
nearly every scan hop and port flop there would take buffers.

Every top data input has a flop directly behind it and every output a flop
in front of it. The AXI ready inputs (``axi_awready``, ``axi_wready``,
``axi_arready``) are the exception. They reach the load enables of the
valid and payload registers through logic, so that a beat is taken exactly
once, and the response channels' ``axi_bvalid`` and ``axi_rvalid`` pass one
gate with our ready before their flop. The budgets outside the unit
are the requirements'.

=====================  ==================  ===========  =====================
Top ports              Input and output    Modes        Clock
                       delay
=====================  ==================  ===========  =====================
``frag_*``             550 ps              func, mbist  ``clk``
``axi_*``              450 ps              func, mbist  ``clk``
``kill_*``             350 ps              func, mbist  ``clk``
``apb_*``              4 ns                all          ``pclk``
``tst_bist_*``         5 ns                all          ``pclk``
``tst_scan_*``         5 ns                shift        ``clk``, ``pclk``
=====================  ==================  ===========  =====================

The minimum delays are 0, the driver is ``BUFx2_ASAP7_75t_R`` and the load
5 fF.

Partition ports. Every partition port except ``clk`` and the scan ports has a
flop directly behind it (an input) or in front of it (an output). Each port
gets an input or output delay of 500 ps, half the period, taken from the mean
clock arrival at the partition's registers, with a minimum of 0. The
partition's side of a link is one flop beside the pin, its clock-to-q or setup
and about 20 um of wire, which fits easily in its 500 ps. The top's side is
the long one, up to about 300 um from the foot to the far end of an upper
partition, and also gets 500 ps. In shift every port gets half of the 10 ns
period, 5 ns. One figure for every port means one set of constraints holds in
all four orientations, whichever edge faces the spine.

Known risks
-----------

Macro paths in two modes
  Every bank's address, write data and read data carry the BIST mux and
  compare, next to 218 ps of macro access and the bank mux. The collar keeps
  all of them off the macro paths in both ``func`` and ``mbist``, but the
  50 ps margin rests on a typical-only SRAM view and is an estimate.

The west foot
  The notch squeezes the fill and evict buses, scan and BIST routing into the
  141 um west of it, and the spine near the foot is the most crowded region of
  the top. The spine width and foot height above are the first things to
  revisit if global routing overflows there.

Flop budget
  Synthesis gave 7,653 partition flops, 53 over the plan of 7,600 and 347
  under the hard limit of 8,000. A larger blend makes the chains longer and
  the partition larger still.

Power grid
  The bump pitch rests on a power estimate and on one calibration point for
  the grid's sheet resistance. The ir check with the real sources decides.

Partition insertion
  The top balances against the routed partition's clock latency. A view taken
  before routing would leave the top's tree off by tens of picoseconds and
  miss hold on the links.

Memory latency and BIST
  BIST_CYCLES includes the drain before the March, which depends on the L2's
  read latency when the accepted fragments miss.

Tile interleave
  A TILE_MAP that does not match the chip's backend interleave costs up to
  three quarters of the throughput without any error. It is set by chip
  integration.

RTL freeze
----------

The RTL is frozen at commit 59991c6, the last commit that changed ``rtl/``.
The first full pass through layout and sign-off at both levels ran on that
RTL; none of its reports, the design review or the tests called for an RTL
change. From here on an RTL change needs a reason from a report, a review or
a failing test, and is listed in this section with that reason and its
commit.

=======  ======  ======
Commit   Change  Reason
=======  ======  ======
(none)
=======  ======  ======
