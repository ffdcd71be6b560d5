Design review
=============

The plan was reviewed before any design work, by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults they could show
with a failing case. Rows R1 to R15 are that review. Rows S1 to S4 come from a
second review of the revised plan. The plan was fixed as shown, and the
specification describes the fixed design. Tests are named by bench run
(``+test=NAME`` of the top-level testbench in ``tb/rop_tb.sv``), by directory
and test name for the unit and directed tests (``tests/part``, ``tests/top``,
``tests/directed``), and by make target. A row whose check has not been run
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - High
     - In tile order a partition receives 16 beats of one tile but drains one
       every 4 cycles. With a 4-beat queue the in-order distributor blocks the
       other three partitions and the unit runs near 0.7 pixels per clock.
     - Credit links and a queue of a tile's worth of beats per partition, so
       a waiting partition never blocks the others (now 24 beats, see S3).
     - ``+test=workload``, ``+test=scanline``, ``tests/part`` sustained,
       ``tests/top`` tb_distributor stall and throughput
   * - R2
     - High
     - A miss picks a victim whose blend is still in flight. The evict reads
       the old value, or the fill overwrites the result, or the result lands
       in the new line.
     - A miss waits until nothing is pending or in flight before choosing the
       victim. Flush, invalidate and BIST start wait the same way.
     - ``tests/part`` miss_after_hit, ``+test=hazard``, ``+test=random``,
       ``make model`` (pipeline model) and ``make model-faults``
   * - R3
     - High
     - Resetting one side of the toggle handshake makes a false edge.
       ``presetn`` alone reloads reset values mid-traffic, and ``rst_n`` alone
       replays the last command, a BIST start for example.
     - Either reset clears the handshake on both sides (see S2),
       configuration is taken only by a command, and commands get PSLVERR
       while the core is in reset.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``,
       ``tests/top`` tb_top handshake and apb
   * - R4
     - High
     - ``rst_n`` alone with the fragment FIFO 6 beats ahead of the kill FIFO.
       The depth unit, not reset, sends 6 kill beats for discarded fragments,
       and every later fragment gets the wrong mask. A beat taken on the reset
       edge shifts the streams by one.
     - ``rst_n`` is shared with the fragment source and the depth unit's kill
       output, and the ready outputs are gated by the synchronized reset.
     - ``+test=reset_core`` (each FIFO ahead in turn), ``tests/top``
       tb_distributor pairing. The four-state reset simulation has not been
       written
   * - R5
     - High
     - ``rst_n`` alone with reads and writes outstanding. Late R beats are
       written in as the next line, and a late B releases the read-after-write
       guard early.
     - ``rst_n`` is the L2 port's ARESETn.
     - ``+test=reset_core`` (memory latency 30 to 60 cycles),
       ``+test=reset_both``
   * - R6
     - High
     - The partition grid had M5 straps only over the banks. M2 rails and M6
       pins both run horizontally, so the logic rows never reach the pins.
     - M5 straps over the whole partition core.
     - Partition grid and ir checks, not run yet
   * - R7
     - High
     - A 20 um spine carries about 850 vertical signals near the foot against
       about 920 usable tracks, before its own registers and repeaters.
     - Spine widened to 30 um, outline recomputed to about 212 x 266 um
       (252.07 x 319.68 um in the current floorplan).
     - Top global route congestion, not run yet
   * - R8
     - Medium
     - The L2 returns a fill's four beats back to back, but each beat needs
       two cycles in the single-port banks, so beats are lost.
     - Fill link on credits, one beat per partition grant.
     - ``tests/part`` fill_pacing, ``+test=backpressure`` (back-to-back
       read bursts), ``tests/top`` tb_arbiter bursts
   * - R9
     - Medium
     - An evict of line X waits for AWREADY while another fill completes. The
       partition misses on X again and the read of X overtakes the write.
     - The evicted line enters the hazard table with its first accepted
       transfer and leaves at its B response, and no read of a line in the
       table is issued.
     - ``tests/top`` tb_arbiter hazard, ``make model`` (message model) and
       ``make model-faults``, ``+test=backpressure`` (AWREADY and BVALID
       held) and ``+test=hazard``, which cannot reach the table (see below)
   * - R10
     - Medium
     - BIST starts with fragments arriving and dirty lines present. A fragment
       hits a bank that BIST owns, and dirty lines are dropped without
       write-back.
     - BIST start closes the ports, drains, flushes, runs, invalidates and
       reopens.
     - ``+test=bist``, ``tests/top`` tb_top bist (every line dirty),
       bist_fault, bist_status and bist_reset, ``tests/top`` tb_mbist
       sequence and faults, ``tests/part`` bist, ``tests/directed``
       bist_fault and bist_time (cycle counts in the specification, Memory
       BIST)
   * - R11
     - Medium
     - The partition's scan enable, registered like its other ports, becomes a
       scan flop that loads chain data on the first shift cycle, and every
       chain captures instead of shifting.
     - Scan enable and test mode are never registered, and the scan ports are
       exempt from the port flop rule.
     - Scan shift simulation through all 20 chains, not run yet
   * - R12
     - Medium
     - With one feed point per bump the top drops 2.7% at 1.6 W/mm2 and 50 um
       bumps, above the whole 2% budget.
     - Bump pitch of 40 um derived from a power estimate, each bump spread over
       its 16 um pad footprint.
     - Top ir check with those sources, not run yet
   * - R13
     - Medium
     - A 14 um bank channel leaves 10 um rows beside the 2 um macro halos.
       Such rows get no taps, so the collars fail the tap rule.
     - Channel of at least 18 um.
     - ``make check-floorplan-part`` (18.05 um collar channel) and ``make
       check-floorplan-top`` (taps in every row). The check on a routed
       block has not been run
   * - R14
     - Medium
     - 16 tracker entries bound a partition to 16/L pixels per cycle. At
       BLEND_SLICES 3 that needs L of 16, which the datapath cannot reach.
     - L at most 32 at BLEND_SLICES 2 (25 as built), and at 3 a partition runs
       at one pixel every 2 cycles while the unit holds 2 pixels per clock.
     - Derivation in the specification, ``tests/directed`` tracker
       (L = 25), ``tests/part`` hit_writeback and hazard, ``+test=workload``
       (2 pixels per clock)
   * - R15
     - Medium
     - About 7,400 partition flops and 5,300 top flops on three chains leave
       little margin against 4 chains of 2,000.
     - Flop plan of 7,600 per level, balanced chains, a lockup latch where a
       top chain passes from ``pclk`` to ``clk`` flops.
     - Flop count at synthesis (partition 7,653, top 6,299). Chain lengths
       not run yet, because the chains are not stitched
   * - S1
     - High
     - Flush was reported done while accepted fragments were still queued, so
       their results were not in memory.
     - Flush closes ``frag_ready``, keeps ``kill_ready`` open, waits until the
       FIFOs, links, queues and trackers are empty, and is done after the last
       B. Invalidate and surface drain the same way.
     - ``+test=flush``, ``+test=commands``, ``tests/part`` flush and
       invalidate, ``tests/top`` tb_top flush
   * - S2
     - High
     - A side in reset loaded its toggles from the other side's synchronized
       level, which is two stages old. A command toggle still in flight when
       ``rst_n`` ended then arrived as a new command that the reset should
       have discarded.
     - Either reset, synchronized into each domain, clears the toggles, their
       copies and the synchronizers on both sides, and commands are refused
       until both sides are out of reset. Reset lengths derived from it.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``,
       ``tests/top`` tb_top handshake
   * - S3
     - Medium
     - With 16-beat queues, a rectangle 4 tiles wide stalls at every tile-row
       change, because row 1 starts at p2 while p2 still holds half of its row
       0 tile. The unit then gives at most 1,662 pixels per 1,000 cycles.
     - Queues of 24 beats with 24 credits. Flop budget and chain lengths
       recomputed.
     - ``+test=workload`` (rows of 16 tiles), ``tests/part`` sustained.
       The 4-tile rectangle run has not been written
   * - S4
     - Medium
     - With tiles shared along a row by 24 backends, a unit sees tiles
       ``r + 24k``, which all map to one partition, so three sit idle.
     - TILE_MAP shifts the tile number before the partition is taken, XSHIFT 3
       for the 24-way share, agreed with chip integration.
     - ``+test=share``, ``tests/top`` tb_distributor tile_map

Clock plan review
-----------------

The clock plan of release 1.1 (the partitions' ``clk`` pins at the channel
end, the top's trunk, the latency budget) was reviewed the same way by a
reviewer who had no part in it and saw only the requirements and the
specification. Rows C1 to C10 are that review. Figures in the failing cases
are the reviewer's, worked from the kit's libraries.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - C1
     - Medium
     - Capture branches for the inputs balanced 15 ps early gain 15.8 ps at
       SS against an input's need of 0.1 x 480 + 23 = 71 ps less its 53 ps
       of path, so every input still needs a cell, and each port register
       that loads a FIFO entry clocked at the mean now needs 74 ps of hold
       against 71 ps of clock to output.
     - The early capture branches were taken out. In the trial with them the
       inputs' total hold shortfall was 24.0 ns, against 22.8 ns in run 53
       without them. Hold repair adds the inputs' delay, with the ``HB``
       delay cells allowed.
     - Runs 56 and 58, ``scripts/hold_causes.tcl`` by class (record 019)
   * - C2
     - Medium
     - One balancing buffer (about 24 ps) is larger than the 10 ps window,
       so a branch can overshoot the latest by up to half a step and the
       next pass aims at the new latest. The latency then rises pass by
       pass.
     - Seen in runs 54 and 56 (the latest branch rose from 404 to 419 ps in
       the partition and from 543 to 573 ps at the top). Buffer counts now
       round down unless a branch is short by three quarters of a step. The
       latest branch still rose by 9 ps in the partition in run 57, so the
       fault is only reduced.
     - ``FLW-0140`` lines of the clock stage, runs 54 to 58 (record 019)
   * - C3
     - Medium
     - A hop between two gated branches, or from a gated branch to a free
       register, shares only the trunk. With 330 to 360 ps unshared it needs
       about 77 ps of hold at SS against 71 ps of clock to output, so scan
       hops and FIFO loads between branches need buffers.
     - No change to the tree. The scan chains are stitched by clock leaf, so
       most hops stay inside one branch. The remaining gated-to-gated and
       scan-hop buffers are counted by class.
     - ``scripts/hold_causes.tcl`` classes in record 019
   * - C4
     - Medium
     - Branches are balanced at SS only. A branch padded with buffers and
       one delayed by wire match at SS and part by about 20 ps at FF, and
       the partition pins' branch carries more wire than the top's
       registers.
     - The clock report measures every figure at SS and FF against the
       plan, and flat timing checks the links at FF. Balancing at FF as a
       second goal was not done.
     - ``make clock-report`` at SS and FF, ``make flat-timing``
   * - C5
     - Medium
     - A partition input's minimum delay of 0 makes each of its 383 inputs
       take hold cells (1,627 of the partition's 2,897 in run 54), though
       the top drives each from a flop with at least 38 ps of clock to
       output at FF.
     - No change. The fastest flop that the top may use, an ``SDFHx4`` in
       SLVT, gives 25.4 ps at FF, and the plan allows the partitions'
       registers 25 ps from the top's, which leaves no margin for a larger
       minimum. The ``HB`` delay cells cut the count instead.
     - Hold buffer counts of runs 54 and 57 (record 019)
   * - C6
     - Medium
     - "Every top port has a flop directly behind it" cannot hold for the
       AXI ready inputs, or a beat would be taken twice.
     - The specification was wrong, not the RTL. The ready inputs reach the
       load enables through logic, and the text now says so.
     - ``+test=workload`` and ``+test=random`` against ``tb/axi_memory.sv``,
       whose ready inputs vary
   * - C7
     - Low
     - At the limits of the plan (350 ps of insertion, 25 ps between the
       levels) the top's registers would sit at 545 ps and sign-off at
       about 603 ps.
     - The clock report now checks the trunk (210 ps to each pin) and the
       top's mean latency (490 ps) directly, so the sum is held by
       measurement and not by the windows.
     - ``make clock-report``
   * - C8
     - Low
     - The port's ``BUFx2`` cannot take 15 ps at SS. Its smallest table
       entry is 24.4 ps and about 29 ps into the root buffer.
     - Figure corrected, and the budget derived again with it and the pins'
       load: 60 ps for that line, 490 ps for the top's registers, 210 ps
       for the trunk, still 550 ps in all.
     - Sign-off latency less the clock report's, record 019
   * - C9
     - Low
     - In shift a chain into a partition takes 5 ns at the tester pin plus
       0.15 to 0.3 ns of the top's wire, against the partition's own 5 ns
       input budget.
     - No change. Shift runs at 10 ns and flat timing in shift passes with
       the real wire. A 4 ns partition scan budget would make that visible
       at the partition too.
     - ``make flat-timing`` in shift
   * - C10
     - Low
     - The clock section used the first plan's outline, in which
       (126, 0) lies east of the spine, and put the four pins within 20 um
       of each other, though the east and west pins face each other across
       the 30 um spine.
     - The clock section now gives the frozen outline's figures: the spine's
       centre at 126.0 um, the pins at x = 111.0 and 141.05 um, within
       22 um of their middle.
     - ``FLW-0232`` in the top's clock stage
       log, ``make check-floorplan-top``

Read hold buffer review
-----------------------

The arbiter's read hold buffer, which lets the unit take every read's data
while the L2 holds its write channels, was reviewed the same way by a
reviewer who had no part in it and saw the requirements and the
specification, then the RTL. Rows H1 to H3 are that review. Figures are
from the reviewer's simulations of the whole unit.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - H1
     - High
     - All 128 lines dirty, then 24 waiting beats in each of partitions 1 to
       3 and 42 in partition 0, each onto a dirty victim, with an L2 that
       answers reads after 140 cycles and writes after 10 and never holds a
       channel. One reservation lasted from its read address to its fourth
       beat, and the other partitions' reads waited until their own victims
       were out. BIST took 12,504 cycles (11,670 before the hold buffer).
     - The reservation also ends once the buffer is empty and the reserved
       partition holds a fill grant (commit 5389097). The case now takes
       11,718 cycles.
     - ``tests/directed`` bist_spread
   * - H2
     - Medium
     - The same case with an L2 that holds AWREADY and WREADY while any read
       is open took 17,627 to 18,707 cycles. The specification's budget
       condition did not bound when W beats are taken, and the integration
       notes allowed such an L2 while promising the budget.
     - With the early end of the reservation the case takes 12,629 to
       14,465 cycles. The budget's L2 condition now also says that the L2
       takes W beats without waiting for its reads. Such an L2 is served
       correctly, but the budget does not hold for it.
     - Specification, Memory BIST; the figures are from the reviewer's
       variant of bist_spread, which is not in the repository
   * - H3
     - Low
     - The interface said RREADY stays low only while a beat waits for its
       partition's next grant. It also stays low for one cycle when the
       beat's partition holds a grant but the buffer's head takes the fill
       bus.
     - The interface now says so.
     - Interface, Partition links

A few checks of the architecture have no row of their own. The 24-cycle hit
latency is measured by ``tests/directed`` latency (11 cycles). The arbiter's
turn order and its error reporting are covered by ``tests/top`` tb_arbiter
round_robin and errors, and the pairing of the two input streams through the
whole top by ``tests/top`` tb_top stream.

Known weaknesses of the testbench
---------------------------------

These are the places where the top-level testbench cannot see a fault, found
while writing it and from the mutants that survived it.

* The arbiter's hazard table cannot be reached from the top-level ports. A
  partition never requests a line again before the B response of its own
  evict of that line has returned, so no read is ever held back by the table
  in a bench run, ``+test=hazard`` included. Only ``tests/top`` tb_arbiter
  hazard, which drives the arbiter's partition ports directly, covers it.
* ``kill_ready`` closing during BIST cannot be observed at the ports, because
  the drain has already taken every kill beat that an accepted fragment
  needs.
* Inverting the BIST write enable in ``rop_part`` turns off every March
  compare, and losing ``bist_en`` in one collar's compare turns off that
  bank's, so both only show with a memory fault. The bench's ``bist`` run
  sticks one read bit in one bank of each partition through the SRAM
  model's fault package (no reference into the design) and expects exactly
  those four banks to fail. A second faulty run does the same with the
  other twelve banks, so every bank must report a fault once, and the run
  after it must pass.
* The order of the read addresses was not checked, so an arbiter that
  started every turn after partition 0 passed every run. The
  ``backpressure`` run now holds ARREADY low while one partition's read
  waits at the port and the other three partitions miss, then expects the
  four reads in round-robin order from the waiting one. Each partition
  waits first once, and a flush before these rounds leaves no other miss
  behind.
* Inverting ``fill_ready`` in ``rop_fill_evict`` only changes the timing of
  ``axi_rready`` at the ports. The bench's AXI memory now fails RREADY high
  within four edges of a beat when the next beat of the same ID still waits
  for its fill grant (the R port register, the link registers at both ends
  and the partition's grant register lie between them).
* The ClipColor reciprocal width for divisors 2 to 7 was reached by no
  random pixel; eight opaque pixel pairs found with the Python reference
  (``NARROW_SOURCE`` and ``NARROW_BACKDROP`` in the bench package) reach it.
* Five mutants cannot change any output, and stay listed as survivors:

  - bit 1 of red held at 1 in the non-separable unit's comparison
    ``base[0] <= base[1]``, which finds the minimum of the SetSat base
    color. The comparison changes only when green equals red, or when green
    is red plus one and red's bit 1 is clear. Equal channels then swap the
    minimum and middle indices of two equal values, and both channels get 0
    either way. Green one above red never occurs, because all three
    channels come from one unpremultiply with one alpha (the source for hue,
    the destination for saturation). Every alpha and channel value run
    through ``rop_blend_front`` gives distinct results at least 4 apart, the
    1,023 clamp included.
  - the inverted load condition of ``arrived <= issued`` in
    ``rop_dest_cache``. Reads go out only in the tracker's read slots, at
    least two cycles apart, so the mutant loads a read's payload one cycle
    after its issue instead of two and holds it through the cycle of
    ``blend_valid`` (``DST_STAGES`` is 0 at two slices). ``arrived`` differs
    only in cycles when ``blend_valid`` is low, and every register of the
    blend unit that takes ``in_src``, ``in_dst``, ``in_count``, ``in_mode``
    or ``in_tag`` loads only with ``in_valid``.
  - bit 0 of the mode held at 1 in the compare ``in_mode == 4'd3`` that
    selects ``pivot`` in ``rop_blend_slice``. The compare then also holds
    for mode 2 (screen), but only modes 3, 8 and 9 use ``pivot`` or
    ``twice``, and for them the compare is unchanged.
  - the MARCH case label read as IDLE in the load of ``settle_count`` in
    ``rop_mbist_ctrl``, so the count is cleared in IDLE and held in MARCH.
    Reset clears it, and SETTLE ends only as the count wraps from 31 to 0,
    so it is 0 in every other state of both designs and the two never
    differ.
  - the MISS_DRAIN case label read as IDLE in the load of ``line_slot`` in
    ``rop_fill_evict``. The mutant loads ``victim_slot`` in every drained
    IDLE cycle instead of at the end of MISS_DRAIN. ``victim_slot`` follows
    only the valid bits and the round-robin pointer, which change only with
    an install at the end of FILL or an invalidate at the end of
    COMMAND_DRAIN, and the first IDLE cycle after either is drained because
    no pixel can enter the tracker outside IDLE. Reset clears the register
    to slot 0, which is then also the victim. So both designs hold the
    same slot whenever SELECT starts (after FLUSH_SCAN both hold
    ``flush_slot``), and the slot is read only between SELECT and the
    return to IDLE. In IDLE and MISS_DRAIN it reaches only the bank address
    pins while the banks are idle.
* Three mutants take the reset away from a register that its own inputs
  clear while the reset is held. They can only show after a reset shorter
  than the specification's minimum of 80 ``clk`` cycles, which the bench
  never applies, and they stay listed as survivors:

  - ``valid`` of the non-separable unit, a 12-stage shift register behind
    the front's reset valid, which is clear 13 edges into the partition's
    reset.
  - ``line_pipe`` in ``rop_dest_cache``, 3 stages behind line accesses that
    the reset of ``rop_fill_evict`` stops after one edge, clear after 4.
  - ``en_q`` in ``rop_mbist_ctrl``, which follows ``state != IDLE`` and is
    clear after 2 edges. In functional mode the core reset synchronizer
    holds the core in reset for at least 2 edges after any low pulse on
    ``rst_n``, and ``bist_en``, its only load, is reset itself.

  While the reset is held, stray ones in the first two can still open clock
  gates, so the mutant may load the data registers of the blend stages from
  the non-separable unit on, or the partition's ``evict_data`` register,
  where the original holds them. These registers have no reset and keep
  arbitrary values through any reset of the original too. Each is loaded
  again before anything reads it. A stage register is read only for the
  pixel that loaded it, in the cycles after that pixel's valid, and
  ``evict_data`` loads at the same edge as every ``evict_valid``. The arbiter's evict port
  registers load only with ``evict_valid``, so an old ``evict_data`` never
  reaches the AXI port.
