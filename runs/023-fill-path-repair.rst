Fill path repair: reads taken whatever the writes do, and the top built again
===========================================================================

What was run
------------

- On the RTL of commit 19fc390 (release 1.2's RTL) and on the repaired
  RTL: ``tests/directed`` write_hold and write_hold_random (new), with the
  released testbench's L2 model holding AWREADY and WREADY low while any
  read is open, and bist_time at several L2 latencies.
- ``make test``, the 12 runs of the released testbench
  (``tests/bench/run.sh``), ``make model`` and ``make model-faults`` on the
  repaired RTL.
- ``signoff run --only mutants`` on the top (run 82), and the top built
  again from synthesis to GDS on the unchanged partition.

The hang
--------

A partition sends its fill request as soon as the miss is seen, but grants
fill beats only once its dirty victim has been read out over the evict
link. The victim's transfers need room in the arbiter's 8-entry evict FIFO,
and that needs the L2 to take W beats. The arbiter's single R register kept
a beat until its partition granted it, with RREADY low for every ID. An L2
that holds AW and W while one of its reads is open, which AXI allows
(AMBA AXI protocol specification, Relationships between the channels), then
stops the unit. On release 1.2's RTL::

    FAIL no R beat taken for 2000 cycles with 1 reads open, RREADY last high at edge 2626, now 4626
    RVALID 1 RID 1 AWVALID 1 WVALID 1
    write_hold: FAIL
    FAIL no R beat taken for 2000 cycles with 4 reads open, RREADY last high at edge 3410, now 5410
    write_hold_random: FAIL

Sending the request only after the victim has left, as release 1.1's RTL
did, would remove the hang but put the drain and the evict in front of
every read again (13,983 cycles for the BIST worst case on that RTL,
record 022). A line buffer in the partition would not fit its scan
budget (7,654 of 8,000 flops), and the top has room (6,346).

Commit 7a38281 gives the arbiter a hold buffer of one line (4 x 256 flops)
and a rule for read addresses: a read goes out only for a partition that
already holds a fill grant, which it sends only once its victim is out, or
with the hold buffer free, which the read then reserves. Beats of the
reserved read go into the buffer unless it is empty and the partition has a
grant, and the buffer's head goes to the fill bus first. A beat waiting in
the R register therefore waits only for a partition that is already taking
fill beats. The message model got an L2 that holds writes while a read is
open and the hold buffer, and without the buffer it reports a deadlock
(``make model-faults``, case ``rop_messages_no_hold_buffer``).

========================================  ==========  ==========
Figure                                    Before      After
========================================  ==========  ==========
write_hold, write_hold_random             hang        pass
BIST_CYCLES, L = 140, B after 10          11,568      11,648
BIST_CYCLES, L = 140, B after 100         11,763      11,843
BIST_CYCLES, L = 150                      11,988      12,068
BIST_CYCLES, L = 100                      9,888       9,968
BIST_CYCLES, L = 140, ``BLEND_SLICES`` 1  11,656      11,655
Cycles a miss, L = 140                    172         174
Bench run bist                            3,924       3,896
Top scan flops                            6,346       7,382
========================================  ==========  ==========

A miss takes 2 cycles more than before. Traces of the arbiter in bist_time
show the first R beat taken one cycle later after the read address, since
RREADY now runs every other cycle without a pause, and the next fill
request one cycle later after the last beat. The ``BLEND_SLICES`` = 1
figure comes from a copy of the RTL with the package parameter changed,
outside the repository. In the cold start of bist_time, where all four
partitions miss at once, read addresses now go out 20 cycles apart instead
of 14, because only one read at a time can hold the buffer and the others
wait until their partition grants.

Top mutants (run 82, ``--only mutants``)::

    PASS  mutants      2 of 2 items passed, 920 s

27 of 30 and 14 of 20 control mutants are caught. The new survivor is the
clock of hold buffer entry 2 inverted at its clock gate: the entry then
loads at the falling edge, in the middle of a cycle in which
``r_data_q`` does not change, so no simulation at the RTL can tell it
apart.
