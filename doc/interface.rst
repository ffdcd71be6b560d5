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
reach memory only by eviction, flush or surface command. After a flush the
surface in memory holds, for each pixel, the result of applying every
fragment accepted since the last invalidate or core reset to it, in the order
of acceptance, starting from the value read from memory when the line was
filled.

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
   * - Errors
     - BRESP or RRESP other than OKAY, and RLAST on any beat but the fourth or
       missing from it, set STATUS.axi_error. The data is used as returned and
       the line counts as written or filled

The L2 must complete writes with the same ID in order, which AXI requires
anyway. Read-after-write order for one line is kept by the unit itself. No
read address is issued for a line from the time its first evict transfer is
accepted by the arbiter until its B response has arrived.

APB registers
-------------

The slave answers without wait states. PREADY is high in the first cycle of
the access phase, with PRDATA and PSLVERR, except for the first transfer after
``presetn`` (see Ports in and after reset). Unused bits read 0 and ignore
writes. A write answered with PSLVERR changes nothing.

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
       clears it, other bits ignore writes)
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
     - ``[15:0]`` core cycles of the last BIST run, from the command's arrival
       in the core to its end, saturating at 0xFFFF

A transfer gets PSLVERR in these cases:

* a write to CMD with more than one of bits ``[3:0]`` set
* a write to CMD with a command bit set while STATUS.busy or STATUS.core in
  reset is 1
* a write to SURF_BASE_LO, SURF_BASE_HI, SURF_PITCH or TILE_MAP while
  STATUS.busy is 1, so that the core never reads a value that is changing
* a write to ID, BIST_RESULT or BIST_CYCLES
* any access to an offset not in the table

STATUS.busy is set by an accepted command and cleared when the core reports
it done. STATUS.core in reset is 1 while ``rst_n`` is low and for the 2
``pclk`` cycles of its release. An accepted BIST start clears bist_done and
bist_fail. When the BIST command completes, BIST_RESULT and BIST_CYCLES are
loaded, bist_done is set and bist_fail becomes the OR of BIST_RESULT. The
working values of the surface and the tile map change only at the end of a
surface command.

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
     - Same drain, flush, invalidate, then SURF_BASE, SURF_PITCH and TILE_MAP
       become the working values. Done when they have
   * - BIST start
     - Same drain, then ``kill_ready`` falls too, flush, March C- on all 16
       banks, invalidate, and both ports reopen. Done at the end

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
       ``rst_n``
   * - APB
     - No transfer completes while ``presetn`` is low. A transfer whose setup
       phase starts in the first ``pclk`` cycle after ``presetn`` rises is
       served, with PREADY delayed by at most 3 cycles. While only ``rst_n``
       is low, reads and register writes are served and commands get PSLVERR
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

Each link is registered at both ends, so every link runs on credits. A
one-cycle ready pulse grants exactly one transfer, and a one-cycle valid pulse
is one transfer. No transfer ever waits on a combinational ready.

Link beats
  The distributor holds 24 credits per partition after reset and sends a
  beat only with a credit. The partition pulses ``in_credit`` once for every
  queue entry it frees, which is when the beat's last covered pixel has been
  taken.

Fill requests
  The arbiter grants one request at a time with ``fill_req_ready``. The
  partition uses the grant when it has a miss to serve, and sends its request
  only after every transfer of the victim's evict has been sent.

Fill beats
  The partition grants beats one at a time with ``fill_ready``, and the
  arbiter answers each grant with one ``fill_valid`` pulse, tile rows 0 to 3
  in order. A beat puts pixel ``x`` of the row in bits ``[32x + 31 : 32x]``.
  The partition takes at most one beat every 2 cycles, because each beat
  writes two words into every bank.

Evict transfers
  A line goes as 8 transfers. Transfer ``k`` holds tile row ``k / 2``, pixels
  ``4 (k mod 2)`` to ``4 (k mod 2) + 3``, pixel ``i`` of the four in bits
  ``[32i + 31 : 32i]`` with its dirty bit in ``evict_mask[i]``. The arbiter
  gives each partition outside the line in service one credit in advance, so
  that partition's first transfer waits in the arbiter's port register and asks
  for the line. The partition in service gets the other seven as the arbiter's
  FIFO has room. The arbiter makes every W beat from transfers ``2r`` (low
  half) and ``2r + 1`` (high half).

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
