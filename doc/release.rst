Releases
========

Release 1.3
-----------

Release 1.3 is commit 4fd9fa550b4c10b483d4844b95d8ba3c49d6f8f0. It repairs
a hang in the RTL: every earlier RTL hangs with an L2 that holds AWREADY
and WREADY while one of its reads is open, since a partition takes its fill
beats only once its dirty victim has left, and that waits on W. The AXI
arbiter sends a read only for a partition that already takes fill beats,
or with its one-line read hold buffer reserved for it, and ends the
reservation once that partition takes fill beats, so every read's data is
taken whatever the writes do. The BIST budget's worst case (42 beats
waiting in one partition and 24 in each of the others) takes 11,913 cycles
with the L2 giving the first R beat 140 cycles after AR and B 100 cycles
after the last W beat. The partition's RTL and layout are release 1.2's.
The top gives the foot's free registers a clock root of their own and puts
the trunk's nets at double spacing. Record 023 gives the figures.

Both release sign-offs passed, the partition's on release 1.2's partition
layout, the top's on a new layout. The build ran stage by stage over two
sessions, not as one ``make signoff`` run (record 023). Every step of
``make signoff`` passed on these databases, the clock report with the
trunk's budget included. The sign-off tool is ``signoff`` 1.6d.

======== ===================================================== ====== ============
Level    Release sign-off                                      Run    Final GDS
======== ===================================================== ====== ============
rop_part ``SIGNOFF PASS rop_part: 29 passed`` (commit 387a704) 85     ``77b6f04d``
rop_top  ``SIGNOFF PASS rop_top: 31 passed`` (commit 4fd9fa5)  90     ``0a768da7``
======== ===================================================== ====== ============

========================== ============================ ============================
Figure                     rop_part (run 85)            rop_top (run 90)
========================== ============================ ============================
Setup, SS                  +14.2 ps                     +38.4 ps
Hold, FF                   +10.5 ps                     +6.8 ps
Clock latency, SS          321.3 ps                     450.5 ps
IR drop, VDD               0.427%                       0.959% (sum 1.386%)
Power                      30.17 mW                     127.46 mW, whole unit
Mutants, all / control     29 of 30, 19 of 20           27 of 30, 14 of 20
========================== ============================ ============================

Flat timing (setup +14.2 ps at SS, hold +6.8 ps at FF), scan shift (20
chains, 37,998 flops), the BIST netlist simulation (2,618 cycles, the
fault on exactly its macro), the reset simulation, the hand-off views and
the floorplan, Vt, scan chain, macro slack and IR sum checks pass. The
clock report passes every check of the plan: the partitions' ``clk`` pins
arrive at 182.3 to 183.4 ps at SS against the trunk's budget of 210 ps.

Release 1.2
-----------

Release 1.2 repairs the completion and the length of the BIST command in
the RTL: STATUS.busy clears at the edge that loads the results, ``rst_n``
near the end of a run leaves the run's own results or none, and a miss
sends its fill request at once, so the run with 42 waiting beats in one
partition takes 11,568 cycles with the L2 answering reads after 140 cycles (13,983
in release 1.0's RTL). It also builds the top's trunk with a driver for
each pair of partition pins, and takes release 1.1's flow with the slew
fixes that followed its candidate and three more flow fixes met in its
build. Record 022 gives the figures.

Both release sign-offs passed on one build from an empty build folder.
The build ran stage by stage with hand steps (record 022), not as one
``make signoff`` run, and the clock report fails the trunk's plan budget,
so ``make signoff`` would end with exit 1. The sign-off tool is
``signoff`` 1.6d.

======== ===================================================== ====== ============
Level    Release sign-off                                      Run    Final GDS
======== ===================================================== ====== ============
rop_part ``SIGNOFF PASS rop_part: 29 passed`` (commit fc0f5af) 77     ``77b6f04d``
rop_top  ``SIGNOFF PASS rop_top: 31 passed`` (commit 4d11541)  78     ``8eb22e4b``
======== ===================================================== ====== ============

========================== ============================ ============================
Figure                     rop_part (run 77)            rop_top (run 78)
========================== ============================ ============================
Setup, SS                  +14.2 ps                     +35.7 ps
Hold, FF                   +10.5 ps                     +5.5 ps
Clock latency, SS          321.3 ps                     473.4 ps
IR drop, VDD               0.427%                       0.962% (sum 1.389%)
Power                      30.28 mW                     128.03 mW, whole unit
Mutants, all / control     29 of 30, 19 of 20           28 of 30, 14 of 20
========================== ============================ ============================

Flat timing (setup +14.2 ps at SS, hold +5.5 ps at FF), scan shift (20
chains, 36,962 flops), the BIST netlist simulation (2,618 cycles, the
fault on exactly its macro), the reset simulation, the hand-off views and
the floorplan, Vt, scan chain, macro slack and IR sum checks pass. The
clock report fails four checks: the partitions' ``clk`` pins at 211.9 to
215.1 ps at SS against the trunk's budget of 210 ps.

Release 1.1
-----------

Release 1.1 is not signed off. Its candidate, commit
93a66353156ffff3c386ce84511cda8c87d933ef, passed the partition's release
sign-off and failed the top's on one check, slew at the fast corner. It
changes the clock plan, the flow, the partition's power grid and the CI
script, and leaves the RTL and the testbench as released: the partitions'
``clk`` pin alone at the channel end of their edge, a trunk of the flow's
own at the top, shared balancing delay, hold repair after global routing
only with the kit's HB delay cells allowed, scan chains re-stitched in a
loop, the top built on the final partition views, a pair of M5 straps at
each end of the partition's collars' channel, a clock gate trim, setup and
hold ECOs that act and keep release 1.0's margins, a signal slew ECO at the
top, and the top's mutants in CI. Records 019 to 021 give the figures.

How the candidate was built
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ddf806c with an empty build folder under
``/var/cache`` began the build with ``make -j2 signoff``, and took the
later commits of ``main`` by ``git pull`` while it ran, each before the
first stage that the commit changes, up to 93a6635; a stage is redone when
the content of its inputs changes, and the two stages that ran again for
changed scripts gave the same database byte for byte (record 021 lists
the pulls). The sign-off tool refuses ``--record`` in a ``--release`` run,
so the figures that the record check compares were recorded in runs of
their own (runs 72 and 73), and then
``make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran both
release sign-offs, the hand-off views, the project checks, flat timing,
the netlist simulations and the clock report. The sign-off tool is
``signoff`` 1.6d.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

======== ===================================================== ====== ============
Level    Release sign-off                                      Run    Final GDS
======== ===================================================== ====== ============
rop_part ``SIGNOFF PASS rop_part: 29 passed``                  74     ``92d222f8``
rop_top  ``SIGNOFF FAIL rop_top (not signed off): 30 passed;   75     ``b2c06102``
         failed: electrical``
======== ===================================================== ====== ============

The top's failed check: 16 scan-enable pins of the frag FIFO at 321.2 to
331.6 ps of slew at FF against 320 ps, in every mode, on one ``BUFx24``'s
net whose wire sets the slew. The flow's timer loads both corners in one
session and found no violation there at FF. The fix (commits 6a6460c and 881caf7, after
the candidate) judges slew at each corner in a session of its own and
splits such a net; the top has not been built with it yet.

Main figures of the candidate's release runs, against release 1.0's:

========================== ============================ ============================
Figure                     rop_part (run 74; 1.0)       rop_top (run 75; 1.0)
========================== ============================ ============================
Setup, worst               +12.1 ps at SS (+6.1)        +24.4 ps at SS (+16.3)
Hold, worst                +12.0 ps at FF (+9.5)        +6.1 ps at FF (+5.4)
Slew                       no pin over                  16 pins over at FF (none)
Power                      29.98 mW (30.2)              126.65 mW, the whole unit
                                                        (129.4)
IR drop                    0.43% VDD, 0.39% VSS         0.952% VDD, 0.793% VSS
                           (0.43%)                      (0.961%)
Clock latency at SS        314.1 ps (324.6)             469.7 ps (774.7)
Clock skew                 54.5 ps (46.1)               74.2 ps (43.7)
Placed cells               48,237 (50,179)              22,156 (25,129)
Hold buffers               1,076, 2.2% (2,608, 5.2%)    926, 4.2% (3,700, 14.7%)
Mutants, all / control     29 of 30, 19 of 20           28 of 30, 16 of 20
========================== ============================ ============================

Placed cells count every standard cell of the final layout but fill, decap
and tap cells; the partitions are macros at the top. The whole unit holds
4 x 48,237 + 22,156 = 215,104 placed cells (release 1.0: 225,845); the
synthesized logic cells at all levels are unchanged at 186,572. Hold
buffers are the cells that repair named ``hold*`` (``scripts/hold_buffers.tcl``).

Beside them, from the same build: flat timing with both levels' netlists
and extracted parasitics passes in func, shift and mbist at SS and FF
(setup +12.1 ps at SS, hold +6.1 ps at FF); scan shifts through all 20
chains (36,957 flops); March C- on all 16 macros ends 2,645 core cycles
after the start write and reports an injected stuck bit on ``u_part_ne``
bank 2 alone; every control output is known after reset; the floorplan,
SLVT share, scan chain, macro slack and IR sum checks pass (1.380% on VDD
and 1.183% on VSS, both levels added); the hand-off views were built and
the kill-mask pin order matches. The clock report passes everywhere but at
the top at SS, where the partitions' pins arrive at 216.7 to 218.7 ps
against the trunk's budget of 210 ps, so ``make signoff`` ended with exit
1 (on that and the top's sign-off). Both misses stand in
``signoff/pending``.

Release 1.0
-----------

Release 1.0 is commit ff286c126aba6b1d1b7d02badff387660cdbcfbf on branch
``main``. This note was written after both release sign-offs below had
passed, so it is not in that commit, whose flow, constraints and RTL it
describes. A release is named by its full commit hash, since only ``main``
is kept.

How it was built
~~~~~~~~~~~~~~~~

From a clean clone of that commit with an empty build folder::

    make -j2 signoff
    signoff run signoff/rop_part.toml --release -j 5 --out build/signoff-release/rop_part
    signoff run signoff/rop_top.toml --release -j 8 --out build/signoff-release/rop_top

``make signoff`` built both levels from the RTL to GDS, ran both levels'
sign-off, the hand-off views, flat timing across both levels, the netlist
simulations, the project checks and the clock report, and ended with exit
0 after about seven and a quarter hours. Both levels' final databases came
out the same as those of runs 39 and 46 (netlists and DEF byte for byte,
SPEF but for its date line, GDS but for its timestamp records). The
sign-off tool is ``signoff`` 1.6d. Record 017 in ``runs/`` gives the
figures.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

======== ================================================ ====== =====================================
Level    Release sign-off                                 Run    Final GDS (SHA-256, first 8)
======== ================================================ ====== =====================================
rop_part ``SIGNOFF PASS rop_part: 29 passed``             50     ``bd7339b6``
rop_top  ``SIGNOFF PASS rop_top: 31 passed``              51     ``3c3e5b9d``
======== ================================================ ====== =====================================

Both ran with ``--release``, and both passed lock (the specification's
limits unchanged) and record. At the partition frozen, antenna, rebuilt,
levels and faults had nothing to judge; at the top frozen, antenna and
faults. Both levels are therefore signed off.

Main figures of the release runs:

========================== ============================ ============================
Figure                     rop_part (run 50)            rop_top (run 51)
========================== ============================ ============================
Setup, worst               +6.1 ps at SS                +16.3 ps at SS
Hold, worst                +9.5 ps at FF                +5.4 ps at FF
Die                        109.944 x 142.56 um          252.072 x 319.68 um
Power                      30.2 mW                      129.4 mW, the whole unit
IR drop                    0.43%                        VDD 0.961%
Clock latency, skew        324.6 ps at SS, 46.1 ps      774.7 ps at SS, 43.7 ps
Placed cells               50,179                       25,129
Synthesized logic cells    42,344                       17,196 (186,572 at all levels)
Mutants, all / control     29 of 30, 19 of 20           28 of 30, 16 of 20
========================== ============================ ============================

The cell figures are the sign-off tool's. Placed cells count every
standard cell of the final layout but fill, decap and tap cells, so they
include the scan flops, the clock tree and its balancing buffers, and the
repair and hold buffers. At the top the four partitions are macros and not
counted, so the whole unit holds 4 x 50,179 + 25,129 = 225,845 placed cells.
The figure at all levels (``all_levels_cells``) is the synthesized logic
cells instead, buffers and ties aside, of each level's netlist, with every
partition copy counted: 4 x 42,344 + 17,196 = 186,572. Counting every cell
of synthesis, the unit has 4 x 45,844 + 18,385 = 201,761. The hold buffers
after global routing (2,608 in the partition, 3,465 at the top, and 235
more at the top's hold stage) are among the placed cells.

Beside them, from the same build: flat timing with both levels' netlists
and extracted parasitics passes in func, shift and mbist at SS and FF
(setup +6.1 ps at SS, hold +5.4 ps at FF); scan shifts through all 20 chains
(36,957 flops); March C- on all 16 macros, started over APB, ends 2,645 core
cycles after the start write and reports an injected stuck bit on
``u_part_ne`` bank 2 alone; every control output is known after reset; the
floorplan, SLVT share, scan chain, macro slack and IR sum checks pass, and
the clock report finds no check outside the clock plan.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL (``rtl/``), the testbench and models (``tb/``, ``model/``), the
  constraints per level and mode (``constraints/``), the flow (``flow/``,
  ``Makefile``, ``mk/``) and the sign-off configurations (``signoff/``).
- ``make handoff``: both levels' GDS; the partition's LEF abstract, Liberty
  at SS, TT and FF and its budgets as an SDC per mode; the top's netlist,
  SPEF per extraction corner, LEF abstract, Liberty of the whole unit and an
  SDC per mode, every SDC standing alone.
- The kill-mask pin order for the depth unit (``doc/kill_pins.txt``, built
  from the final top database and compared by the top's sign-off).
- The integration notes (``doc/integration.rst``) and the run records
  (``runs/``).

Still listed as misses
~~~~~~~~~~~~~~~~~~~~~~

These stand in ``signoff/pending`` with their figures; neither is a sign-off
check.

- Hold buffers: after global routing, 2,608 in the partition (5.2% of its
  cells) and 3,465 at the top (13.9%), against a goal of a few percent. At
  the top two thirds of the delay that hold repair adds is on input port
  paths, whose hold follows the top's whole clock latency (about 775 ps at
  SS). Three trials on the top's clock stage reached 11.1% at best
  (record 017), and two more, made after the release on a trial branch,
  10.0% and 8.2% (record 018); none of them is in the release.
- The top's mutants are not in CI: in the top's sign-off they took 47
  minutes in run 46 and 44 in run 51, of which the sign-off tool's
  preparation of the equivalence proof took 23 and 18, against a CI run of
  about 20 minutes. They run in every top sign-off.

Margins are thin: hold +5.4 ps at the top at FF and +9.5 ps in the
partition, setup +6.1 ps in the partition. Every timing figure that involves
an SRAM bank rests on its typical-only view with 10% derates either way.
