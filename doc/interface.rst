Khunjerab-ROP interface
=======================

This page specifies what is seen at the ports of ``rop_top`` and ``rop_part``
and in the registers, fully enough to verify from. The beat layouts, the tile
to partition rule, the memory layout and the bank mapping are in the
specification (sections Data flow and Bank mapping), and the result of every
blend is defined bit for bit in the blend datapath document.

Top ports
---------

Every port of ``rop_top`` has a flop directly behind it, except the clocks,
the resets, ``tst_mode`` and ``tst_scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 42

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz (100 MHz in shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, shared with the fragment source, the depth unit
       and the L2 port (ARESETn)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``frag_valid``, ``frag_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Fragment stream handshake
   * - ``frag_data``
     - in
     - 128
     - ``clk``
     - Fragment beat
   * - ``kill_valid``, ``kill_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Kill stream handshake
   * - ``kill_mask``
     - in
     - 16
     - ``clk``
     - Kill beat, ``[7:0]`` pixel 0 and ``[15:8]`` pixel 1
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awid[1:0]``,
       ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``,
       ``axi_awburst[1:0]``
     - out, in, out
     - 57
     - ``clk``
     - AXI4 write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``,
       ``axi_wstrb[31:0]``, ``axi_wlast``
     - out, in, out
     - 291
     - ``clk``
     - AXI4 write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bid[1:0]``,
       ``axi_bresp[1:0]``
     - in, out, in
     - 6
     - ``clk``
     - AXI4 write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_arid[1:0]``,
       ``axi_araddr[39:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``,
       ``axi_arburst[1:0]``
     - out, in, out
     - 57
     - ``clk``
     - AXI4 read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rid[1:0]``,
       ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - in, out, in
     - 263
     - ``clk``
     - AXI4 read data
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 slave control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, word aligned
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - ``pclk``
     - Write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - Transfer end and error
   * - ``tst_mode``
     - in
     - 1
     - static
     - Test mode, the reset pins then drive the resets directly
   * - ``tst_scan_en``
     - in
     - 1
     - static
     - Scan enable, never registered
   * - ``tst_scan_in``, ``tst_scan_out``
     - in, out
     - 20 each
     - shift
     - Chains ``4p + k`` of partition ``p``, and 16 to 19 of the top
   * - ``tst_bist_done``, ``tst_bist_fail``
     - out
     - 1 each
     - ``pclk``
     - Copies of STATUS.bist_done and STATUS.bist_fail for a tester

The AXI port has no lock, cache, protection or QoS signals. Chip integration
ties them on the L2 side as that side needs.

Fragment and kill streams
-------------------------

A beat is transferred at a rising ``clk`` edge where valid and ready are both
high. The source must hold valid and the data until the beat is taken, and
ready may fall at any time without a transfer. The two streams are separate
handshakes. Beats are paired by order, the n-th kill beat with the n-th
fragment beat, and either stream may run ahead of the other by up to 16
beats, after which its ready stays low until the other catches up. Neither
source may wait for the other's handshake.

Reserved fragment bits are ignored. A pixel whose coverage is cleared by the
kill beat, or was empty, causes no memory access. The results of every blend
reach memory only by eviction, flush, surface command or BIST start. After a
flush the surface in memory holds, for each pixel, the result of applying
every fragment accepted since the last invalidate or core reset to it, in the
order of acceptance, starting from the value read from memory when the line
was filled.

AXI master
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Value
   * - IDs
     - ``axi_arid`` and ``axi_awid`` carry the partition number, 0 to 3
   * - Bursts
     - INCR (``burst`` = 1), 4 beats (``len`` = 3) of 32 bytes (``size`` = 5),
       address aligned to 128 bytes, one line per burst
   * - Line address
     - ``SURF_BASE + (ty * SURF_PITCH + tx) * 128`` from the core's working
       copies, beat ``k`` being tile row ``k``
   * - Write strobes
     - 4 bits per pixel from the line's dirty mask. All 4 beats are sent even
       when a row has no dirty pixel
   * - Outstanding reads
     - At most one per partition
   * - Outstanding writes
     - At most two lines per partition, and the W data of one line at a time
   * - W before AW
     - The W beats of a line may be presented before its AW is accepted
   * - ``axi_rready``
     - High at most every other cycle
   * - ``axi_bready``
     - High whenever the core is out of reset
   * - Read interleaving
     - R beats of different IDs may interleave. Beats of one ID must come in
       order
   * - Reads against writes
     - Every read's R beats are taken whatever the write channels do, so the
       L2 may hold AWREADY and WREADY low while a read is open
   * - Errors
     - BRESP or RRESP other than OKAY, and RLAST on the wrong beat (on any
       beat but the fourth of an ID's burst, or missing from the fourth), set
       STATUS.axi_error. The data is used as returned and
       the line counts as written or filled

The L2 must complete writes with the same ID in order, which AXI requires
anyway. Read-after-write order for one line is kept by the unit itself. No
read address is issued for a line from the time its first evict transfer is
accepted by the arbiter until its B response has arrived.

APB registers
-------------

The slave decodes each transfer in its setup phase and answers without wait
states. PREADY is high for one cycle, the first cycle of the access phase,
with PRDATA and PSLVERR, except for a transfer whose setup phase fell inside
the APB reset (see Ports in and after reset). A write takes effect at the edge
that ends its access phase. PRDATA holds the register's value at the edge
that ends the setup phase, and reads 0 on writes. Unused bits read 0 and
ignore writes, and a write answered with PSLVERR changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B52_0001
     - Block identifier
   * - 0x004
     - CMD
     - WO
     - 0
     - Write exactly one bit to start a command: ``[0]`` flush, ``[1]``
       invalidate, ``[2]`` surface, ``[3]`` BIST start. A write of 0 does
       nothing. Reads return 0
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - ``[0]`` busy, ``[1]`` core in reset, ``[2]`` bist_done,
       ``[3]`` bist_fail, ``[4]`` axi_error (sticky, a write of 1 to bit 4
       clears it, other bits ignore writes). A write to STATUS never gets
       PSLVERR
   * - 0x00C
     - SURF_BASE_LO
     - RW
     - 0
     - ``[31:7]`` base address bits 31 to 7, ``[6:0]`` read 0
   * - 0x010
     - SURF_BASE_HI
     - RW
     - 0
     - ``[7:0]`` base address bits 39 to 32
   * - 0x014
     - SURF_PITCH
     - RW
     - 0
     - ``[11:0]`` pitch in tiles
   * - 0x018
     - TILE_MAP
     - RW
     - 0
     - ``[2:0]`` XSHIFT, ``[6:4]`` YSHIFT
   * - 0x020
     - BIST_RESULT
     - RO
     - 0
     - ``[15:0]`` fail flag of bank ``b`` of partition ``p`` in bit
       ``4p + b``
   * - 0x024
     - BIST_CYCLES
     - RO
     - 0
     - ``[15:0]`` core cycles of the last BIST run, from the cycle the core
       starts it, after any command still running from before ``presetn``,
       to its end, saturating at 0xFFFF

A transfer gets PSLVERR in these cases:

* any access, read or write, to an address that is not one of the offsets in
  the table (0x01C, for example), which includes every address that is not
  word aligned (0x00D, for example)
* a write to ID, BIST_RESULT or BIST_CYCLES
* a write to SURF_BASE_LO, SURF_BASE_HI, SURF_PITCH or TILE_MAP while
  STATUS.busy is 1, so that the core never reads a value that is changing
* a write to CMD with more than one of bits ``[3:0]`` set, whatever the state
* a write to CMD with exactly one of bits ``[3:0]`` set while STATUS.busy is
  1 or while the core is in reset (STATUS bit 1)

A write to CMD with bits ``[3:0]`` all 0 does nothing and gets no PSLVERR,
even while busy or in reset. Bits ``[31:4]`` of a CMD write are ignored.

STATUS.busy is set by an accepted command and cleared when the core reports
it done, for a BIST command at the edge that loads BIST_RESULT and
BIST_CYCLES and sets bist_done. STATUS bit 1 is ``rst_n`` synchronized into ``pclk`` by two flops:
it is 1 while ``rst_n`` is low and until its release has passed the
synchronizer, 2 ``pclk`` edges after ``rst_n`` rises (in test mode it follows
``rst_n`` directly). STATUS.axi_error is set by an error response on B or R
and by RLAST arriving on any beat but the fourth of a burst (or missing from
the fourth). An error response, or a misplaced RLAST, sets STATUS.axi_error within 8
``pclk`` cycles. When
an error arrives in the same cycle as a write of 1 to bit 4, the bit stays
set. One in the 8 ``pclk`` cycles before ``rst_n`` falls may be lost, and one
in the 8 ``pclk`` cycles before a write of 1 to bit 4 may leave the bit set.
An accepted BIST start clears bist_done and bist_fail. When the BIST command
completes, BIST_RESULT and BIST_CYCLES are loaded, bist_done is set and
bist_fail becomes the OR of BIST_RESULT. A BIST command that ``rst_n``
stops loads nothing. The working values of the surface
and the tile map change only at the end of a surface command.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Command
     - Sequence and completion
   * - Flush
     - ``frag_ready`` falls and ``kill_ready`` stays open. When the fragment
       FIFO, the pairing, the distributor, the links, the queues and the
       trackers are empty and every credit is back, every dirty line is
       written back and stays valid and clean. Done after the last B
       response. ``frag_ready`` then reopens
   * - Invalidate
     - Same drain, then every line becomes invalid and dirty pixels are
       discarded, including those of fragments accepted before the command.
       Nothing is written
   * - Surface
     - Same drain, flush through its last B response, invalidate, then
       SURF_BASE, SURF_PITCH and TILE_MAP become the working values. Done
       when they have
   * - BIST start
     - Same drain, then ``kill_ready`` falls too, flush through its last B
       response, March C- on all 16 banks, invalidate, and both ports reopen.
       Done at the end

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two fragments to the same pixel
     - Blended in the order of acceptance. The second read waits in the
       tracker until the first result is written back
   * - The two pixels of one beat
     - Different pixels in different banks, no interaction
   * - Fragments to different partitions
     - No pixel is shared, and the order of their memory traffic is free
   * - A hit behind a miss in the same partition
     - Waits until the missing line is filled, then runs in order
   * - A hit under a pending drain (a miss or command waiting for the
       tracker to empty)
     - Only pixels already past the tracker complete. Every later pixel
       waits, so none can reach the victim line
   * - Fill against blend in a bank
     - Cannot meet. Fill writes run only with nothing pending or in flight
   * - Evict read against blend write-back
     - Cannot meet, for the same reason
   * - Blend read against blend write-back
     - Cannot meet. Reads use even cycles and write-backs odd ones
   * - Evict of line X against a refill of X
     - The read of X is not issued until the B response of the evict of X
       has arrived, so memory sees the write first
   * - Two evicts of line X
     - Same AXI ID, completed in order by the L2
   * - Reads and writes of different lines
     - Order free
   * - Evicts from several partitions at once
     - One line at a time, in round-robin order among the partitions whose
       first transfer is waiting. The 8 transfers of a line are never mixed
       with another line's
   * - Fill requests from several partitions at once
     - Read addresses go out in round-robin order among the requests that
       may go (the partition holds a fill grant, or the hold buffer is free),
       taking turns with write addresses when both are ready. A request for
       a line in the hazard table waits for its B response
   * - Flush, invalidate or surface under traffic
     - As in the command table. Fragments offered after ``frag_ready`` falls
       wait. Kill beats are still taken, so accepted fragments get theirs
   * - BIST start under traffic
     - As flush until the drain ends, then both ports are closed until the
       end of the March and the invalidate
   * - A command while another is busy
     - PSLVERR, the running command is not affected
   * - A command while the core is in reset
     - PSLVERR, nothing is started
   * - A register write while a command is busy
     - PSLVERR for the surface and tile map registers
   * - Kill beats ahead of fragments, or fragments ahead
     - Up to 16 beats are taken ahead, then that stream's ready stays low
   * - A fragment whose pixels are all killed
     - Takes its kill beat and causes no memory access

Ports in and after reset
------------------------

The effect of each reset on the state is given in the specification (section
Resets). The ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Behaviour
   * - ``frag_ready``, ``kill_ready``
     - Low from the moment ``rst_n`` falls, so no beat is taken on the reset
       edge. High again by the fifth rising ``clk`` edge after ``rst_n``
       rises, and a beat offered then is accepted
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_rready``,
       ``axi_bready``
     - Low from the moment ``rst_n`` falls. Transactions that were outstanding
       are forgotten, and the L2 port forgets them too because it shares
       ``rst_n``. ``axi_bready`` is high again by the fifth rising ``clk``
       edge after ``rst_n`` rises
   * - APB
     - The APB side is in reset while ``presetn`` is low and until its
       release has passed a two-flop synchronizer, 2 ``pclk`` edges after
       ``presetn`` rises. PREADY is low from the first ``pclk`` edge after
       ``presetn`` falls, and no transfer completes in that time. A transfer
       whose setup phase fell inside it is answered from its access phase
       instead. PREADY is high from the third ``pclk`` edge after ``presetn``
       rises, so the transfer ends at the fourth, which is one wait state
       when only the setup phase was in reset. While only ``rst_n`` is in
       reset, reads and register writes are served and commands get PSLVERR
   * - ``tst_bist_done``, ``tst_bist_fail``
     - Low after ``presetn``, unchanged by ``rst_n`` alone

Backend interleave agreement
----------------------------

The GPU deals tiles out to its 24 render backends along each tile row, so one
unit sees every 24th tile of a row. Chip integration and the block agree that
software programs TILE_MAP with XSHIFT 3 and YSHIFT 0 for this interleave,
through a surface command, before rendering. With that setting consecutive
tiles of a row seen by one unit go to partitions 0, 3, 2 and 1 in turn (for
an even tile row and a unit whose first tile is below 8), so all four
partitions work. The reset value 0 is
right for a unit that sees every tile. A wrong setting costs throughput but
never correctness.

Partition ports
---------------

Every partition port except ``clk``, ``scan_en``, ``scan_in`` and
``scan_out`` has a flop directly behind it (inputs) or in front of it
(outputs). All ports are on the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``ctl_rst_n``
     - in
     - 1
     - Registered copy of the synchronized core reset, synchronous, active low
   * - ``in_valid``
     - in
     - 1
     - One link beat per cycle high
   * - ``in_data``
     - in
     - 103
     - Link beat, layout below
   * - ``in_credit``
     - out
     - 1
     - One pulse per freed queue entry
   * - ``fill_req_valid``
     - out
     - 1
     - One pulse per fill request
   * - ``fill_req_ready``
     - in
     - 1
     - One pulse grants one request
   * - ``fill_req_tile``
     - out
     - 23
     - Tile ``{ty, tx}`` to fill, with ``fill_req_valid``
   * - ``fill_valid``
     - in
     - 1
     - One pulse per fill beat
   * - ``fill_ready``
     - out
     - 1
     - One pulse grants one fill beat
   * - ``fill_data``
     - in
     - 256
     - Fill beat, one tile row, shared by the four partitions
   * - ``evict_valid``
     - out
     - 1
     - One pulse per evict transfer
   * - ``evict_ready``
     - in
     - 1
     - One pulse grants one evict transfer
   * - ``evict_tile``
     - out
     - 23
     - Tile of the evicted line, with every transfer
   * - ``evict_data``
     - out
     - 128
     - Four pixels of the line
   * - ``evict_mask``
     - out
     - 4
     - Dirty bits of those pixels
   * - ``evict_last``
     - out
     - 1
     - High on the eighth transfer of a line
   * - ``ctl_cmd_valid``, ``ctl_cmd``
     - in
     - 1, 2
     - One-cycle command, 1 flush, 2 invalidate
   * - ``ctl_cmd_done``
     - out
     - 1
     - One pulse when the command is complete
   * - ``ctl_idle``
     - out
     - 1
     - Queue empty, nothing pending or in flight, no line work and no command
   * - ``bist_en``
     - in
     - 1
     - BIST owns the banks, only while the partition is idle
   * - ``bist_ce``, ``bist_we``, ``bist_addr``
     - in
     - 1, 1, 8
     - One March operation, broadcast to the four banks
   * - ``bist_wdata``, ``bist_exp``
     - in
     - 1 each
     - Write data and expected read data, each replicated to 32 bits
   * - ``bist_cmp``
     - in
     - 1
     - Compare this read, delayed in the collar to meet its data
   * - ``bist_clr``
     - in
     - 1
     - Clears the fail flags
   * - ``bist_fail``
     - out
     - 4
     - Sticky fail flag per bank, registered
   * - ``scan_en``
     - in
     - 1
     - Scan enable, never registered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Scan chains

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``in_data`` bits
     - Field
   * - ``[31:0]``
     - Pixel 0 color, as in the fragment beat
   * - ``[63:32]``
     - Pixel 1 color
   * - ``[67:64]``
     - Pixel 0 sample count, 0 to 8, 0 when the pixel is absent
   * - ``[71:68]``
     - Pixel 1 sample count
   * - ``[75:72]``
     - Blend mode
   * - ``[77:76]``
     - ``x[2:1]``, the pair's place in the tile row
   * - ``[79:78]``
     - ``y[1:0]``, the row in the tile
   * - ``[90:80]``
     - ``tx``
   * - ``[102:91]``
     - ``ty``

Partition links
---------------

Each link is registered at both ends, so every link runs on credits. At the
receiving port, each cycle with ready (or ``in_credit``) high grants exactly
one transfer, and at the sending port each cycle with valid high is exactly
one transfer. A sender never sends more transfers than it has been granted,
and no transfer waits on a combinational ready. The data of a transfer is
valid in the cycle of its valid. Tiles (``fill_req_tile``, ``evict_tile``)
stay stable from that cycle until the partition's next line job.

After the top leaves reset, the partitions leave it 2 cycles later (behind the
``ctl_rst_n`` register and their own port register). The arbiter therefore
sends no grant on ``fill_req_ready`` or ``evict_ready`` in its first 2 cycles
out of reset, and its first grants appear in the third. A grant sent earlier
would be lost in the partition's reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Link
     - Grants (ready)
     - Transfers (valid)
   * - Link beats
     - The distributor holds 24 credits per partition after reset. The
       partition pulses ``in_credit`` once for every beat that leaves its
       queue, which is when the beat's last covered pixel has been taken
     - ``in_valid`` for one cycle per beat, only with a credit. The 24 beats
       are 23 queue entries and the partition's port register
   * - Fill requests
     - The arbiter keeps one grant out per partition at a time. It pulses
       ``fill_req_ready`` for one cycle while the partition holds no grant
       and has no request waiting, and grants again only after the previous
       request has been taken for a read address. The partition keeps at
       most one grant
     - One ``fill_req_valid`` cycle per miss, with the tile, sent only with a
       grant held, as soon as the miss is seen and before the victim's evict
       transfers. Each request is one line of 4 fill beats
   * - Fill beats
     - The partition asks for beats one at a time. It pulses ``fill_ready``
       once and pulses it again only after that beat's ``fill_valid`` has
       reached its port register, 4 grants per request
     - ``fill_valid`` for one cycle per beat, tile rows 0 to 3 in order.
       ``fill_data`` is shared by the four partitions and is valid in that
       cycle. Pixel ``x`` of the row is in bits ``[32x + 31 : 32x]``
   * - Evict transfers
     - ``evict_ready`` grants one transfer per cycle high. The partition
       counts grants and accepts at most 8 outstanding, and the arbiter
       never has more than 8 given and not yet answered. Grants that a line
       does not use stay with the partition for the next line
     - ``evict_valid`` for one cycle per transfer, 8 transfers per line in
       order, ``evict_last`` on the eighth. The partition reads one bank
       word per grant and sends it when the read returns

Each fill beat writes two words into every bank, so the partition takes at
most one beat every 2 cycles, and the grant round trip makes the real rate
lower. The partition grants fill beats only once its victim has been read
out, and that waits on room in the evict FIFO, so on the L2 taking W beats.
An L2 may hold its write channels while one of its reads is open (AMBA AXI
protocol specification, Relationships between the channels), so the arbiter
takes every read's data without waiting on a write. A read address goes out
only for a partition that already holds a fill grant, or while the
arbiter's hold buffer of one line is free, which that read then reserves.
Beats of the reserved read wait in the buffer until their partition grants
them. The reservation ends once the buffer is empty and the reserved
partition holds a fill grant, or when the read's fourth beat leaves the
buffer. ``axi_rready`` is high at most every other cycle. It stays low while
a beat of a partition that is already taking fill beats waits for that
partition's next grant, or for the fill bus, which the buffer's head takes
first.

Evict transfer ``k`` holds tile row ``k / 2``, pixels ``4 (k mod 2)`` to
``4 (k mod 2) + 3``, pixel ``i`` of the four in bits ``[32i + 31 : 32i]``
with its dirty bit in ``evict_mask[i]``. The arbiter serves one line at a
time. A partition outside the line in service, with no grant or transfer
outstanding, gets a single grant in advance, so its first transfer waits in
the arbiter's port register and asks for the line. The arbiter takes the
next line in round-robin order among the partitions whose first transfer is
waiting and whose hazard table has room, and gives that partition the other
seven grants as its 8-entry evict FIFO has room. It builds every W beat from
transfers ``2r`` (low half) and ``2r + 1`` (high half). For example, a
partition whose victim has only pixel 5 of row 1 dirty sends 8 transfers,
and transfer 3 carries ``evict_mask`` 0b0010. The W beat of row 1 then has
WSTRB bits 20 to 23 set and no other.

Commands
  ``ctl_cmd_valid`` is sent only while every partition is idle and the
  distributor holds all its credits. Flush evicts every dirty line and
  ``ctl_cmd_done`` follows the last transfer. Invalidate clears every valid
  bit and dirty mask, and ``ctl_cmd_done`` follows within a few cycles.

BIST
  The controller raises ``bist_en`` only while the partitions are idle. Each
  cycle then carries one operation to all four banks. A read with ``bist_cmp``
  high is compared in the collar against ``bist_exp`` replicated to 32 bits,
  and a mismatch sets that bank's fail flag until ``bist_clr``.
