Fill path repair: reads taken whatever the writes do, and the top built again
===========================================================================

What was run
------------

- On the RTL of commit 19fc390 (release 1.2's RTL), of commit 7a38281 (the
  first version of the repair) and of commit 5389097: ``tests/directed``
  write_hold, write_hold_random and bist_spread (new), with the released
  testbench's L2 model holding AWREADY and WREADY low while any read is
  open in the first two, and bist_time at several L2 latencies.
- ``make test``, the 12 runs of the released testbench
  (``tests/bench/run.sh``, on 7a38281), ``make model`` and
  ``make model-faults`` on the repaired RTL.
- A review of the hold buffer by a reviewer with no part in it (rows H1 to
  H3 of the design review), whose first finding led to commit 5389097.
- ``signoff run --only mutants`` on the top (run 82 on 7a38281, run 87 on
  5389097), ``--record --only bench`` on both levels, the partition's
  release sign-off (run 83 on a8e4481, run 85 on 387a704), and the top
  built again from synthesis on the unchanged partition (runs 79 to 81, 84
  and 86).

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

The first version kept a reservation from its read address until its
fourth beat left the buffer. A review of the change (rows H1 to H3 of the
design review) found that with beats waiting in every partition the BIST
run then took 12,504 cycles against an L2 that never holds a channel
(11,670 before the hold buffer), because every other partition's read
waited about 150 cycles for the buffer::

    FIGURE bist_cycles_spread 12504 (L2 read latency 140, write latency 10)
    FAIL BIST_CYCLES 12504 at a read latency of 140, budget 12000

Commit 5389097 also ends the reservation once the buffer is empty and the
reserved partition holds a fill grant, since that partition has read out
its victim and takes the rest of its beats without waiting on W. The
directed bench now checks in every test that an R beat waits in the
arbiter only for a partition in FILL; on release 1.2's arbiter that check
fires at once (``FAIL R beat of partition 0 waits at edge 844 while that
partition is not filling``).

=============================================  ==========  ==========  ==========
Figure                                         Release     7a38281     5389097
                                               1.2 RTL
=============================================  ==========  ==========  ==========
write_hold, write_hold_random                  hang        pass        pass
bist_time, L = 140, B after 10                 11,568      11,648      11,568
bist_time, L = 140, B after 100                11,763      11,843      11,763
bist_time, L = 150                             11,988      12,068      11,988
bist_time, L = 100                             9,888       9,968       9,888
bist_spread, L = 140, B after 10               11,670      12,504      11,718
bist_spread, L = 140, B after 100              11,865      12,699      11,913
bist_spread, L = 150                           n/r         n/r         11,926
Bench run bist (sign-off's bench)              3,924       3,862       3,904
Top scan flops                                 6,346       7,382       7,382
=============================================  ==========  ==========  ==========

The release 1.2 and 7a38281 figures of bist_spread are the review's, from
its copy of the test; the others were run here. With the early end, bist_time
is cycle for cycle what it was before the hold buffer. With
``BLEND_SLICES`` = 1 (a copy of the RTL with the package parameter
changed, outside the repository) 7a38281 gave 11,655 cycles in bist_time,
and 5389097 gives 11,657 in bist_time and 11,820 in bist_spread, with
write_hold and write_hold_random passing. An L2 that holds its write channels while
any read is open is served correctly but slowly: with beats in all four
partitions the run took 12,629 to 14,465 cycles on 5389097 (the review's
variant of bist_spread), so the budget's L2 condition now says that the L2
takes W beats without waiting for its reads.

The top's clock tree
--------------------

The first top build with the hold buffer (run 79) came out of the clock
stage with hold at -141.5 ps at FF. The tree builder had built one H-tree
for the free registers of both arms of the L, and four of its level-4
buffers stood 120 to 150 um up the spine from their leaves in the foot::

    clkbuf_4_1_0_clk_regs  at (111.0, 160.1), leaves at x 42 to 47, y 5 to 12
    clkbuf_leaf_113_clk_regs/Y   149.9 ps at FF, fanout 9

Moving every tree buffer to the middle of its loads after the tree was
built (run 80) left 153.5 ps of skew among the free registers after global
routing, so that was taken out again. Commit 19ae4a7 gives the free
registers below the partitions a root of their own (``clk_regs_foot``),
which the top's balancing treats as a branch like ``clk_regs``. After
global routing the clock report then passed all 13 checks of the plan
(run 81: clk skew 45.2 ps, free registers 36.3 ps, the partitions' pins at
179.7 to 180.1 ps).

The same commit put the trunk's nets (port root to the pair drivers) on a
rule of double width and spacing, the third attempt at the trunk's budget
of 210 ps, which release 1.2 missed by up to 5 ps after routing. In the
build of commit 5389097's RTL (run 84) detailed routing then stalled on
Rect Only violations of the wide wires on M4 and M5::

    violation type: Rect Only  srcs: net:clk_part_rep_net_2  bbox = (115.5840, 170.1010) - (115.6080, 170.1280) on Layer M5
    [INFO DRT-0199]   Number of violations = 27.

27 were left after 11 iterations, all on the trunk's nets and the
balancing buffers' nets that took the rule from them. The route was
stopped, and commit 77de300 keeps double spacing only, as the tree
builder's own root rule has, and the build began again from the clock
stage.

In the build that followed (run 86) the partitions' pins sat at 194.1 to
194.3 ps after global routing, as in release 1.2, since the estimate no
longer counts the wider wire. Setup was +10.3 ps at SS and hold +0.9 ps at
FF after global routing, and the clock report passed all 13 checks on
placement estimates. Detailed routing then ended with 0 violations (run
88), and the clock report on the routed top with the clock trim stage's
extraction (``CLOCK_STAGE=5_route CLOCK_SPEF=build/rop_top/5_trim.spef``)
puts the pins well inside the trunk's budget::

    block u_part_ne  clk pin  183.7,  252.4 ahead of the top's registers
    PASS u_part_ne clk pin arrival 183.7 ps, plan at most 210.0
    PASS clocks rop_top SS: 0 of 13 checks outside the plan

The pins arrive at 182.6 to 183.7 ps against 211.9 to 215.1 ps on release
1.2's final top. The clock skew is 59.8 ps and the worst gated branch 19.1
ps from the free registers. The later stages (hold, slew, clock slew, ECO)
had not run on this build when this record was written, so the final
figure is still to come.

Mutants and the partition's sign-off
------------------------------------

Both mutant runs of the top passed with the same survivors, 27 of 30 and
14 of 20 control mutants caught (run 87)::

    PASS  mutants      2 of 2 items passed, 1159 s

The new survivor is the clock of hold buffer entry 2 inverted at its clock
gate. The entry then loads at the falling edge, in the middle of a cycle in
which ``r_data_q`` does not change, so no RTL simulation can tell it
apart. The partition's RTL did not change, and its release sign-off passed
on the repaired RTL with the bench's new figures (run 85)::

    SIGNOFF PASS rop_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's final layout
----------------------

The build of commit 77de300's flow went on from the hold stage in the next
session (``make build/rop_top/6_final.gds``; the stages up to the clock
trim were not rerun, since their stamps matched). The hold stage inserted
518 buffers at 301 pins, against 704 flat paths under 6 ps, and routed
again with 0 violations. The slew stage resized 54 drivers (setup +0.4 ps
at SS in the flow's timer after it). The clock slew stage split one leaf
buffer with a register pin at 58.5 ps at TT, against 55 ps, and routed
every signal net again on its guides (0 violations). The ECO stage made
three rounds of flavour swaps, with the worst setup path at +1.1, +11.1
and +19.3 ps ahead of each, and six slew swaps; the gate trim found the worst gated branch at +15.2 ps and moved
nothing, and the hold ECO made 43 swaps. The final report reads setup
+26.1 ps at SS and hold +5.8 ps at FF, no slew or capacitance violation,
25,549 cells, 7,391 flops and 67,357 um2.

The record run (run 89, ``--record --only
placement,routing,power,slack,exceptions,constrained,size,sdc``) passed all
eight checks and wrote the top's figures, which were committed (4fd9fa5)
ahead of the release sign-off. The release sign-off then passed (run 90)::

    SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, antenna, faults

==========================================  ===============  ===============
Figure                                      Release 1.2      Run 90
==========================================  ===============  ===============
Setup, SS                                   +35.7 ps         +38.4 ps
Hold, FF / SS                               +5.5 / +11.2 ps  +6.8 / +8.5 ps
Worst slew, SS                              318.3 ps         319.7 ps
IR drop VDD / VSS                           0.962 / 0.801%   0.959 / 0.798%
Whole unit power                            128.03 mW        127.46 mW
Clock latency, SS (sign-off)                473.4 ps         450.5 ps
Synthesized cells, top                      18,303           21,223
Placed cells, top                           22,029           25,549
Hold buffers, top                           942 (4.3%)       1,331 (5.2%)
Mutants, all / control                      28 / 14          27 / 14
Coverage, lines / branches                  100 / 99.48%     100 / 99.50%
==========================================  ===============  ===============

On the same databases ``make handoff`` built every view, and ``make -k
checks flat-timing scan-sim bist-gate reset-x`` passed: the floorplan, Vt
(top SLVT 3.3% of cells), scan chain, macro slack and IR sum checks (VDD
0.427% + 0.959% = 1.386%), flat timing in func, shift and mbist at SS and
FF (setup +14.2 ps at SS, inside a partition; hold +6.8 ps at FF), scan
shift of 37,998 flops through 20 chains, the BIST netlist simulation
(BIST_CYCLES 2,618, the stuck bit on ``u_part_ne`` bank 2 alone) and the
reset simulation. The top's chains hold 1,845 to 1,846 flops each (chain
16: 136 ``pclk`` flops, the lockup latch, then ``clk`` flops).

``make clock-report CLOCK_STAGE=6_final`` passes every check of the plan at
both levels and flat::

    PASS u_part_ne clk pin arrival 183.4 ps, plan at most 210.0
    PASS clk rop_top mean latency 441.7 ps, plan at most 490.0
    PASS clocks rop_top SS: 0 of 13 checks outside the plan
    PASS clocks flat SS: 0 of 29 checks outside the plan
    PASS clocks flat FF: 0 of 28 checks outside the plan

The partitions' pins arrive at 182.3 to 183.4 ps at SS, so the third
attempt meets the trunk's budget after routing and every later stage; the
top's clock skew is 52.8 ps, and the partitions' registers sit 7.5 to 9.9
ps behind the top's at SS and 13.5 to 15.6 ps at FF (plan 25). The first
run of the clock report in this session came before the release sign-off,
and its flat level read release 1.2's top netlist from the sign-off tool's
folder (6,219 top registers) without noticing; the figures above are from
a second run after the release sign-off had written the new netlist.

What was not run
----------------

``make signoff`` was not run as one command: the partition's stages were
not rerun (their inputs are release 1.2's), the top's ran over two
sessions, and the sign-offs, checks and simulations ran one by one. The
mutants of the release run are its own (27 of 30, 14 of 20, the same
survivors as run 87).
