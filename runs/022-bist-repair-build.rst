BIST repair: completion on the APB side, the run's worst case, and a new build of both levels
============================================================================================

What was run
------------

- On the RTL of commit 42cf85a (release 1.1's RTL), at the top ports:
  polling STATUS back to back at the end of a BIST run from 16 clock phases
  (``tests/top`` bist_status, new), ``rst_n`` swept over 72 offsets around
  the acknowledge of a run with a stuck bit in bank 1 of ``u_part_ne``
  (bist_reset, new), a split acknowledge and error pair (reset_split, new),
  and the worst case of the BIST run (``tests/directed`` bist_time, new).
  Each new test failed there and passes on the repaired RTL.
- ``make test``, the 12 runs of the released testbench
  (``tests/bench/run.sh``), ``make model`` and ``make model-faults``, and
  the function checks that CI runs (``signoff run --only
  lock,design,bench,mutants,coverage`` on the partition, ``--only
  lock,design,bench,coverage`` and ``--only mutants`` on the top, and
  ``--early`` on both levels), on the repaired RTL.
- A trial of the top's floorplan, placement, clock and global-route stages
  on the partition's early views (``TOP_VIEWS=build/rop_part/early``), with
  the trunk's two pair drivers, to read the new arbiter's paths before the
  partition's final views exist.
- A build of both levels from the repaired RTL in a new, empty build folder
  under ``/var/cache`` (the machine had been replaced, and no earlier
  build folder was left).

BIST completion
---------------

The APB side took busy from the acknowledge's first synchronized flop and
loaded bist_done and the copies one ``pclk`` edge later, so in 7 of 16 runs
the first read with busy 0 returned 0::

    ERROR 2914070: bist_status: run 0: first STATUS read with busy 0 is 00000000 (read 13), expected 04

``rst_n`` cleared the core's BIST length and result at its first ``clk``
edge, while the APB side could still copy them at its next ``pclk`` edge,
so a failing run was reported as passing with zeros::

    ERROR 201583700: bist_reset: rst_n at 0.03 ns: STATUS 00000004, BIST_RESULT 00000000, BIST_CYCLES 0, pins 10, expected the run's own 00000020 and 2618

Commit f355ad8: one flop (``bist_load``) decides whether a finished run is
reported and the status loads from it a cycle later, busy stays set until
then, both events are ignored while the handshake reset is low, and
``rst_n`` no longer clears the two result registers in the core. After it
``bist_reset`` reads ``72 offsets, 19 runs reported (from 10.53 ns), 53
stopped (up to 9.83 ns)``, each with the run's own results or none.

The run's worst case
--------------------

With 128 dirty lines and 42 waiting beats that each miss onto a dirty
victim in one partition, the run took 13,983 cycles at an L2 read latency
of 140 (the report's 13,998 on its own bench). Each miss waited for the
drain and the whole evict before its AR (69 cycles from the last R beat to
the next AR), and the flush wrote a line every 16 cycles. Commit 36eff1c
sends the fill request with the miss, uses fill and evict credits in the
cycle they arrive, and grants the next evict line as the last transfer of
the line in service moves:

================================  ==========  ==========
Figure                            Before      After
================================  ==========  ==========
BIST_CYCLES, L = 100              12,303      9,888
BIST_CYCLES, L = 140              13,983      11,568
Last R beat to next AR            69          25
Cycles a miss, beyond L           83          32
Flush, cycles a line              16          14
Bench run bist                    3,893       3,924
``tests/top`` bist                4,710       4,583
================================  ==========  ==========

At L = 150 the run takes 11,988 cycles and at 151 12,072; with B after 100
cycles it takes 11,763 at L = 140. With ``BLEND_SLICES`` = 1 (a copy of the
RTL with the package parameter changed, outside the repository) it takes
11,656 at L = 140. The specification's budget is now these
measured figures (section Memory BIST). A second fill grant in flight
would take the R beats faster, but the released testbench's L2 model
holds RREADY low for 4 edges after two quick beats of one ID, so that
change was taken out again. The message model now sends the fill request
with the miss (commit 9250c2f): 11,639,377 states, no error, 274 s.

The build
---------

The machine had been replaced, so the build began in a new, empty folder
with ``make final-part`` at 00:21, on the repaired partition RTL (commit
36eff1c's content; the later commits change no partition input). The
partition went from synthesis to GDS in 77 minutes on 8 threads: detailed
routing ended with 0 violations in 54 minutes, the clock slew stage found
no leaf to split, and the ECO stage made 181 gate-trim swaps and 8 hold
swaps (setup +14.2 ps at SS, hold +10.0 ps at FF in the flow's timer).

Run 77, the partition's release sign-off (``signoff run
signoff/rop_part.toml --release -j 4``, commit fc0f5af, after the record
runs below)::

    SIGNOFF PASS rop_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================  ==============  ==============
Figure                            Run 74          Run 77
================================  ==============  ==============
Setup, SS                         +12.1 ps        +14.2 ps
Hold, FF                          +12.0 ps        +10.5 ps
Clock latency, SS                 314.1 ps        321.3 ps
Clock skew                        54.5 ps         39.7 ps
Clock slew, TT                    51.9 ps         37.4 ps
IR drop, VDD                      0.428%          0.427%
Power                             29.98 mW        30.28 mW
Placed cells                      48,237          48,028
Mutants                           29/30, 19/20    29/30, 19/20
GDS (sha256, first 8)             92d222f8        77b6f04d
================================  ==============  ==============

Before it, ``signoff run --record --only
placement,routing,power,slack,exceptions,constrained,size,sdc`` on the
partition and ``--record --only bench`` on both levels wrote the new
figures to ``runs/signoff.csv`` (the bench's figures follow the RTL:
bench run bist 3,924 cycles, the workload's window 8,082 to 12,177 ns).

The top was started on the partition's final views as soon as they were
written. After global routing its flow timer read setup +12.7 ps at SS
and hold +6.8 ps at SS and +3.8 ps at FF, and the clock report (placement
estimates) passed all 13 checks of the plan::

    clk   rop_top      6219 registers  insertion min  425.9  mean  452.8  max  472.5  skew  46.6
    block u_part_ne  clk pin  194.8,  258.0 ahead of the top's registers
    PASS clocks rop_top SS: 0 of 13 checks outside the plan

The pins' arrival (192.6 to 195.0 ps) is within the trunk's budget of
210 ps with both pair drivers in the balanced tree. The early-view trial
of the top put the arbiter's worst endpoints at about 80 ps of setup
slack at SS with ideal clocks, so the new arbiter logic is not on the
critical paths.

After routing, the top's clock trim stage took 4 delay buffers out and
put 3 in on 7 branches (free registers at 503.9 ps at SS on the routed
top's extraction), and the hold stage put 125 buffers at 122 pins from
256 flat paths under 6 ps and routed the level again. Three faults of the
flow then stopped the build, each mended before the stage ran again:

- The signal slew ECO stopped with ``invalid command name "NULL"``: it
  looked up a driver's net by the name that the timer gives, which for a
  hierarchical net can be another alias (commit dd4c20a takes the
  database net from the timer's object). It then resized 40 drivers and
  inserted 2 buffers.
- The clock slew stage found no clock pin over its aim (worst 52.1 ps at
  TT) and split nothing, the first top build of this flow to need no
  reroute there, since the trunk's pins now have a driver for each pair.
  The incremental route of the 84 nets that the slew ECO had left without
  wires stopped after 20 minutes with DRT-1231 on two scan-enable pins of
  the arbiter's FIFO, beside buffers that the ECO had sized up. The stage
  now routes every signal wire again on its guides when that happens, and
  ``make`` deletes a target whose recipe failed, since this one had left
  its database from the first command (commit 3a8e558). That reroute of
  22,765 nets ended with 0 violations.
- The ECO stage (setup +23.3 ps at SS, hold +7.0 ps at FF in the flow's
  timer, 17 setup and 60 hold flavour swaps) ended in a slew pass that
  inserted 2 buffers on ``wire5451`` and ``wire5461``, whose incremental
  route of 4 nets stopped with DRT-1231 on two pins of the distributor
  and the arbiter. The pass now makes its edits again and routes the
  whole level on its guides in that case (commit 20ea29f).

In this build the two reroutes after DRT-1231 were started by hand with
the same commands that the mended recipes run on the fallback
(``ROUTE_OPEN_ALL=1`` and ``SLEW_ROUTE_ALL=1``), to save the 20 and 10
minutes of the incremental attempts, which stop at the same pins on the
same databases. The change to the slew ECO's scripts (commit 20ea29f, a
path taken only when a route stops) also changed the stamp of the top's
first slew stage, whose database had been made without routing; a make
began to run that stage again and was stopped, the stamps were brought up
to date with ``make -o`` and that database's date set after its stamp, so
that the build went on from the ECO stage.

The top's final stage and sign-off
----------------------------------

The ECO stage's slew pass routed the whole level again on its guides with
0 violations, and the final stage swapped one buffer's flavour for slew
(``place4510``, at SS). The flow's timer then read setup +30.6 ps at SS
and hold +5.5 ps at FF, each corner in a session of its own.
``signoff run signoff/rop_top.toml --record --only
placement,routing,power,slack,exceptions,constrained,size,sdc`` wrote the
top's figures (commit 4d11541), ``make handoff`` built the views, and
run 78 is the top's release sign-off (``signoff run signoff/rop_top.toml
--release -j 12``, on the partition's run 77 copied to
``build/signoff/rop_part``, where the levels check reads it)::

    SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, antenna, faults

================================  ==============  ==============
Figure                            Run 75          Run 78
================================  ==============  ==============
Verdict                           FAIL (slew)     PASS
Setup, SS                         +24.4 ps        +35.7 ps
Hold, FF                          +6.1 ps         +5.5 ps
Worst slew                        331.6 ps (FF)   318.3 ps (SS)
Clock latency, SS                 0.470 ns        0.473 ns
Clock skew                        n/r             46.5 ps
Clock slew, TT                    39.4 ps         52.5 ps
Port skew                         49.4 ps         26.2 ps
IR drop, VDD / VSS                0.952 / 0.793%  0.962 / 0.801%
Power, whole unit                 126.65 mW       128.03 mW
Mutants, all / control            28/30, 16/20    28/30, 14/20
Coverage, lines / branches        100 / 99.48%    100 / 99.48%
Placed cells                      22,156          22,029
GDS (sha256, first 8)             b2c06102        8eb22e4b
================================  ==============  ==============

The two new control survivors are in ``request_due`` of ``rop_fill_evict``
(``state == SELECT`` stuck at 0, ``state == IDLE`` stuck at 1). Reading
the design: the request credit returns when the previous read's AR is
admitted, long before the next miss, so the request always leaves in
``IDLE`` or ``MISS_DRAIN`` and the later states' terms never act; and a
beat only misses while no command runs, since every command drains the
partitions first. No test can tell these mutants apart, but the tool did
not prove it (the design is too large for its equivalence search), so they
stay survivors. The control bar (14 of 20) is met exactly.

The rest of ``make signoff``'s steps, run one by one on the same
databases:

- ``make -k checks``: floorplan, Vt, scan chain and macro slack checks of
  both levels pass; ``make check-ir``: VDD 0.427% + 0.962% = 1.389%,
  VSS 0.390% + 0.801% = 1.191% (at most 2%), pass.
- ``make flat-timing``: passes in func, shift and mbist at SS and FF,
  setup +14.2 ps at SS (inside a partition), hold +5.5 ps at FF.
- ``make scan-sim``: 20 chains, 36,962 flops, shift clean;
  ``make bist-gate``: BIST_CYCLES 2,618, done 2,655 cycles after the start
  write, the stuck bit on ``u_part_ne`` bank 2 alone; ``make reset-x``:
  20 outputs known after reset.
- ``make clock-report CLOCK_STAGE=6_final``: the partition and the flat
  tree pass every check (the partitions' registers +14.3 to +18.0 ps after
  the top's at SS, +18.1 to +21.4 ps at FF, plan 25), and the top fails
  four, the pins' arrival against the trunk's budget::

      block u_part_ne  clk pin  214.8,  250.0 ahead of the top's registers
      FAIL u_part_ne clk pin arrival 214.8 ps, plan at most 210.0
      FAIL clocks rop_top SS: 4 of 13 checks outside the plan

  The pair drivers took 2 to 7 ps off the candidate's miss (216.7 to
  218.7 ps) but not all of it. After global routing the pins read 192.6
  to 195.0 ps; routing adds about 20 ps on the trunk.

Hold buffers on the final databases (``scripts/hold_buffers.tcl``): the
partition 1,104 of 48,028 standard cells (2.3%), the top 942 of 22,029
(4.3%: 396 scan hop, 546 functional).

The verdict lines of runs 77 and 78, flat timing and the clock report are
in ``runs/022-signoff-excerpt.txt``.

What was not run
----------------

One ``make signoff`` run from a clean clone of the final commit: this
build's stages ran as described above, in one build folder, with the hand
steps listed. The top's mutants ran only inside run 78.
