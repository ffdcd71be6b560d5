Model checking
==============

Three mechanisms keep the unit's memory traffic in order. The tracker
keeps blends to one pixel in API order, the miss drain keeps a victim free
of blends in flight, and the arbiter's hazard table keeps a refill from
overtaking the write of its own evict. We checked them in two small Murphi
models before the tag store, tracker and arbiter RTL was written. One model
holds the messages between partitions, arbiter and L2. The other holds one
partition's pipeline, cycle by cycle. Both are in ``model/murphi`` and are
checked with Rumur.

Message model
-------------

``rop_messages.m`` has two partitions with one cached line each and two
lines of memory per partition, so each partition misses, evicts and refills
and both compete at the arbiter. A line holds one data bit. Every step is
one message sent or taken, and a message that arrives in a state which does
not expect it is an error (a fill beat with no fill outstanding, an R beat or
B response for an ID with nothing outstanding, an R beat for a full hold
buffer, an evict transfer out of sequence, a second fill request from one
partition).

======================  =====================================================
Part                    Contents
======================  =====================================================
Partition               Blends into its resident line, misses and sends
                        the fill request with the miss, sends the victim's
                        evict as a first and a last transfer, flushes, and
                        enters FILL and grants the fill once the evict is
                        sent
Links                   Evict link of one transfer and fill request link
                        per partition
Arbiter                 Hazard table of 2 entries, W burst lock, evict FIFO
                        of one line, one fill per ID, one R register for
                        all IDs, read hold buffer of one line, B retiring
                        the oldest evict of its ID
AXI and L2              AR and R per ID, an AW queue of 2, an L2 write
                        buffer of 2 that completes writes of one ID in order
                        and of different IDs in any order, and an L2 that
                        may hold AW and W while a read is open
======================  =====================================================

Every queue and channel may hold its message for any number of steps,
except two that never wait on anything. A partition grants fill beats only
in FILL, so it takes a beat in the step that the arbiter sends it. The
arbiter keeps BREADY high, so it takes B in the step that the L2 sends it.
A read is served from memory as it stands when the L2 takes the AR, and a
write reaches memory only when the L2 completes it and sends B.

AXI lets the L2 hold its write channels while one of its reads is open,
and expects the manager to take all read data without waiting on its
other transactions (AMBA AXI protocol specification, "Relationships
between the channels"). The model's L2 may therefore stop taking AW and W
while a read is open and a write is waiting, and it then takes no write
until every read has closed. A read is open from the AR handshake until
its beat has left the R register. The beat in the R register stands for
the first beat of its line, with the rest of the line still at the L2.

The arbiter admits a read for a partition in FILL, or else only if the
hold buffer is free, and the read then reserves the buffer. Beats of the
reserved ID go into the buffer, and any other beat goes to its partition,
which is in FILL. The reservation ends when the beat leaves the buffer for
its partition. It also ends as soon as the buffer is empty and the reserved
partition is in FILL, because that partition then takes the rest of its
line without waiting on W, and the next partition's read can go out during
this one's latency. The RTL clears the reservation a cycle after the grant,
so the model ends it in a step of its own. With ``HOLD_BUFFER`` set to false
the arbiter has the old rules, where any beat waits in the R register for
its partition's grant with RREADY low for every ID.

Pipeline model
--------------

``rop_pipeline.m`` fires one rule per clock cycle and computes the next
state of every register from the current one, as the RTL does. It holds the
queue head, the tag store (valid, tag, dirty bit per pixel), the tracker
with its one-cycle match on ``{slot, pixel}``, one single-port bank per pixel
with its input flop stage, a blend of fixed latency, the miss sequence and
the flush. Each cycle's inputs are the next queue beat, the flush command,
the victim choice and the evict, fill request and fill handshakes, and all
combinations are explored.

=====  ==============================================================
Cycle  Step
=====  ==============================================================
t      Even cycle, head hits, no tracker match, a free entry: the read
       loads the bank's input flop, the entry is allocated and the
       pixel's dirty bit set
t+1    Bank read, data into the first blend stage
t+3    Write-back loads the bank's input flop and frees the entry
t+4    Bank write
=====  ==============================================================

So the read-to-write latency L is 3 in the model against 23 in the design,
and both are odd. A beat to the same pixel can issue at t+4, the first even
cycle after the write-back. The only stalls are those of the specification:
the tracker match, a full tracker, the even read slot, the miss drain and the
flush drain. There is no bypass. On a miss the model stops issuing, waits
until the tracker is empty, takes any slot as the victim (which covers the
round-robin choice), reads it if dirty, sends the evict, requests the fill,
writes it into the banks, installs the tag and resumes with the beat that
missed. A flush drains the same way and writes back one dirty line at a
time.

The model runs in two sizes, because the full product did not finish.

========================  =====  =====  ==============  ===============  ============
Configuration             Lines  Slots  Pixels (banks)  Tracker entries  Blend stages
========================  =====  =====  ==============  ===============  ============
rop_pipeline              2      1      2               2                2
rop_pipeline_two_slots    3      2      1               2                2
========================  =====  =====  ==============  ===============  ============

The first has two banks and the pixels of one line in different banks. The
second has two resident lines sharing one bank, so it exercises the victim
choice and reads against write-backs of another line.

Checks
------

A blend changes the destination bit by its source bit, so a blend that
reads an old value leaves a different result. A ghost copy of the value
each line or pixel must hold is updated in API order and every check
compares against it.

======================================  ==================  ==================================
Property                                Model               Checked as
======================================  ==================  ==================================
A line read from L2 is the latest       messages            Fill data equals the ghost value
                                                            when the partition takes it
Each line held by its own partition     messages            Invariant on slots, requests,
                                                            R beats, the R register, the
                                                            hold buffer and hazard entries
No read waits on a write                messages            Invariant with the hold buffer on:
                                                            every open read belongs to a
                                                            partition in FILL or to the
                                                            buffer's reservation
Every write reaches memory              messages            Invariant: with all traffic gone,
                                                            memory equals the ghost values
API order per pixel                     pipeline            Read data equals the value left by
                                                            the previous blend of that pixel
No victim with a blend in flight        pipeline            Assertion at victim choice, and no
                                                            tracker entry on an invalid slot
No lost dirty data                      pipeline            Evict data, clean pixels and lines
                                                            outside the cache match the ghost
One access per bank and cycle           pipeline            Assertion when a bank flop is loaded
No deadlock                             both                Liveness: from every state the
                                                            traffic can drain (messages) and
                                                            the partition can go idle
                                                            (pipeline). The checker also stops
                                                            on a state with no rule enabled
======================================  ==================  ==================================

What the models leave out
-------------------------

The models are cut to the smallest size at which requests collide. An early
message model with links of two transfers and AXI queues of two needed 50.6
million states and 27 minutes, so the evict link was cut to one transfer.
With the L2 that may hold writes, the message model first needed 11.9
million states and 300 s. We then merged the fill beat and B into the steps
that send them, as described above, and sent the fill request of a clean
miss in the step of the miss. None of these steps can be refused. We also
let the L2 start holding writes only when a write is waiting, because a hold
has no effect before a write arrives. The merges drop only orderings of
steps and no behaviour of the design, and the model now needs 5.1 million
states. An early pipeline model with three lines, two slots and two banks
was stopped after 15 minutes and 21.8 million states, so it runs in the two
sizes above. The models leave out the following.

* The distributor, the credits and the depth of the input queue. The queue
  head is a fresh beat of one pixel, chosen freely.
* The stages in front of the tracker. Tag lookup, match and read issue take
  one cycle, as the one-cycle match allows, and earlier stages only delay a
  beat.
* The other two partitions. Partitions never share a line, so two show
  every collision at the arbiter.
* Data width, colors and blend modes. One bit per line or pixel stands for
  the data. The message model treats a line as one pixel with one dirty
  bit, so WSTRB is not modelled.
* Evicts of eight transfers and fills of four beats, with their pacing. The
  message model sends an evict as two transfers and a fill as one beat, and
  the pipeline model moves a line in one cycle. The hold buffer therefore
  holds one beat, and the order of the buffer and the R register on the
  fill bus, RREADY in every other cycle and the one grant at a time per
  partition are not modelled. A reservation that ends at the fill grant
  always ends before its beat arrives, so the model does not check the
  order of a line's later beats against beats still in the buffer.
* W beats of part of a line. The evict FIFO holds one whole line, and the
  L2 takes a line's AW and W in one step.
* The delay of a fill grant. The arbiter sees a partition's grant as soon as
  the partition is in FILL.
* Invalidate, BIST and the surface command. Invalidate drops dirty data by
  definition, and the others are built from the same drain and flush.
* Reset, AXI error responses and the APB side.
* Fairness. Free choice stands for the round-robin arbiter and victim
  pointer, which covers them but proves no bound on waiting.

The partition in the pipeline model accepts a flush in any cycle, even with
a beat waiting, although the top sends commands only to idle partitions.

Findings and decisions
----------------------

Each counterexample below came from the checker, all but the last on a
copy of a model with one rule removed or changed. Each has a directed test
under ``tests/cases/models``.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Counterexample
     - Rule kept in the design
     - Test
   * - Without the hazard check, a refill of X is read while the write of
       X's evict waits for B, and the fill returns the old data (24 steps)
     - No AR for a line in the hazard table, which the line leaves only at
       its B response
     - ``refill_waits_for_b.txt``
   * - With the line entered at the evict's last transfer, the last
       transfer waits at the arbiter while the fill request passes. The
       partition then misses on X, the clean line is dropped, and AR X
       reads the old data (25 steps)
     - The line enters the table with its first accepted transfer
     - ``evict_enters_hazard_at_first_transfer.txt``
   * - With a link that holds a whole evict, both transfers wait in the link
       while the fill request of the next line is served, and a refill of X
       overtakes its own evict (25 steps)
     - Fewer transfers than one evict may wait outside the hazard table.
       The arbiter gives a partition out of service one credit, and a
       partition's next miss, which may refill X, follows the eighth
       transfer
     - ``evict_waits_at_arbiter_port.txt``
   * - With an L2 that completes writes of one ID out of order, the B of
       the second evict retires the first, and the refill of the first line
       reads old data (32 steps)
     - B carries no address, so the arbiter retires the oldest evict of the
       ID. This relies on the L2 completing writes of one ID in order, as
       AXI requires
     - ``two_evicts_one_id.txt``
   * - Without the miss drain, a miss in the cycle after a hit picks the
       line whose blend is in flight (10 cycles). Without the victim check
       the write-back in flight meets the evict read in one bank, and
       without the bank check as well the evict writes the old value
     - A miss waits for an empty tracker before it picks the victim (R2)
     - ``miss_after_hit_in_flight.txt``
   * - Without the tracker match, a second beat to one pixel reads before
       the first write-back (12 cycles)
     - A read issues only with no entry matching its ``{slot, pixel}``
     - ``same_pixel_back_to_back.txt``
   * - With an even read-to-write latency (4) and three entries, a read of
       one line and the write-back of another meet in one bank (19 cycles).
       With two entries a full tracker hides it
     - Reads only in even cycles and L odd, with one register added after
       the bank mux when ``3 + BLEND_LATENCY`` is even
     - ``even_latency_bank_conflict.txt``
   * - With an L2 that holds AW and W while a read is open, the beat of a
       partition's fill waits in the R register for a grant. The partition
       cannot enter FILL, because its evict waits for room in the evict
       FIFO, which holds the W of an earlier evict or flush. The beat also
       keeps RREADY low for the other partition's fill, which is granted,
       and no rule is enabled (20 to 23 steps)
     - A read hold buffer of one line. A read is admitted only for a
       partition in FILL, or into the free buffer, which it reserves until
       its last beat leaves the buffer, or until the buffer is empty and
       its partition is in FILL. Beats of the reserved ID go into the
       buffer unless it is empty and their partition is in FILL
     - ``fill_behind_held_write.txt``
   * - The first full run of the pipeline model stopped on its own
       invariant. A flush clears the dirty mask when it reads a line, so the
       line is clean while its data is only in the evict buffer
     - Kept as designed. The flush holds the partition until the last
       transfer is accepted, and from then on the hazard table covers the
       line. The invariant allows for the evict buffer
     - ``flush_with_evict_held.txt``

The no-hazard, long-link, no-hold-buffer, no-drain and even-latency cases
are the targets of ``make model-faults``. The last-transfer entry, the
out-of-order L2 and the missing tracker match were edits of a scratch copy.
Two more scratch edits showed that the buffer needs both of its other rules.
Without the admission rule, a second read takes over the reservation and
leaves the first one waiting on a write, which fails "no read waits on a
write" (14 steps). With the reservation ended when the beat enters the
buffer, a second partition reserves the buffer while the first line is still
in it (16 steps). A third edit ended the reservation in FILL with the beat
still in the buffer. The other partition then reserves the buffer, and the
buffer's ID changes while the first line's beat is still inside, which
fails "line held by its own partition" (20 steps). With that check taken
out, the other partition's beat arrives at the full buffer (22 steps). The
step counts in the table are those of the runs that found each case, and
they change with the order in which the two threads meet the error. The
message model first carried a second guard that held a fill request while
its line waited in the partition's own evict link. The checker found no
case that needs it with a link shorter than one evict, so it was dropped. Two other stops were faults of the model itself (a read of
an undefined queue slot and a B counter range too small for two evicts) and
changed nothing in the design.

Running the models
------------------

``make model`` generates C with ``rumur --threads 2 --pack-state off``,
compiles it with ``cc -O2 -mcx16`` and runs every model under a limit of
300 s. A verifier error, a failed invariant or liveness property, a compile
error or a run over the limit fails the target. Outputs and logs go to
``build/model``. ``make model-faults`` builds copies with one rule taken out
or one size changed and fails unless each copy shows its violation. Neither
target runs in CI.

Run figures
-----------

These are from one run of ``make model`` and ``make model-faults`` with 2
threads. The times include the liveness proof, which takes more than half
of each run. Ending the reservation at the fill grant added rules fired but
no state to the message model, because the state it leaves is the one of a
read admitted after its partition entered FILL.

========================  ==========  ============  ================  ========
Model                     States      Rules fired   Time              Memory
========================  ==========  ============  ================  ========
rop_messages              5,089,361   22,454,420    112 s             341 MB
rop_pipeline              125,364     372,534       9 s               10 MB
rop_pipeline_two_slots    164,968     485,094       15 s              12 MB
========================  ==========  ============  ================  ========

Every fault copy reports its violation within one second. Steps are the
rules fired in the trace. The counts change from run to run with the order
in which the two threads meet the error.

===============================  ==============================  ======  ===========  =====
Fault copy                       First violation                 States  Rules fired  Steps
===============================  ==============================  ======  ===========  =====
rop_messages_no_hazard           fill returns stale data         4,938   12,794       17
rop_messages_long_link           fill returns stale data         4,574   11,741       16
rop_messages_no_hold_buffer      deadlock                        6,796   19,159       23
rop_pipeline_no_drain            victim has a blend in flight    168     310          10
rop_pipeline_even_latency        bank conflict                   2,336   4,333        19
===============================  ==============================  ======  ===========  =====
