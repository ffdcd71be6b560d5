Releases
========

Release 1.1
-----------

Release 1.1 is not signed off yet. It changes the clock plan, the flow,
the partition's power grid and the CI script, and leaves the RTL and the
testbench as released: the partitions' ``clk`` pin alone at the channel end
of their edge, a trunk of the flow's own at the top, shared balancing
delay, hold repair after global routing only with the kit's HB delay cells
allowed, scan chains re-stitched in a loop, the top built on the final
partition views, and the top's mutants in CI. Record 019 judges these after
global routing.

Its first release build (a clean clone of commit e716a59, an empty build
folder, ``make -j2 signoff SIGNOFF_FLAGS="--release --record"``, taken on
to commits 59604b2 and 48be038 in the same folder) finished the partition,
and the partition's release sign-off on it failed on IR drop alone (run 62,
record 020). That build also showed the partition's hold 0.8 ps under
release 1.0's margin and one gated clock branch 3.3 ps outside the plan.
The partition's grid gained a pair of M5 straps at each end of the collars'
channel, its hold ECO a margin that keeps release 1.0's, and its ECO stage a
clock gate trim (commits ddf806c and 1d1e089). A second release build
started from a clean clone of commit ddf806c with an empty build folder,
and took the later commits of ``main`` by ``git pull`` while it ran: the
gate trim (1d1e089) while its partition was in global routing, the top's
stages on 12 threads (1c55ddd) and the clock report's lead check (ff6cb93)
while it was in detailed routing, each before the first stage or check
that it changes. Its partition passed its release sign-off, run as soon as
its views were written (run 67, ``SIGNOFF PASS rop_part: 29 passed``).
The sign-off tool refuses ``--record`` in a ``--release`` run, so the
build's make was stopped before its sign-off steps, the figures are
recorded in runs of their own (run 72 for the partition), and the release
sign-offs are to come from ``make signoff SIGNOFF_FLAGS=--release``. The
top took four more fixes to the flow on the way (record 021: the clock
trim's buffer lookup, the setup ECO's path choice and margins, the setup
ECO at a clock gate, and a signal slew ECO). The note gains its verdicts,
figures and commit once that build and its sign-offs have ended.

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
