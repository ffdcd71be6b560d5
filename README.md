# Khunjerab-ROP

Khunjerab-ROP is the blend unit of one GPU render backend. It takes a 128-bit stream of fragment pairs with their kill masks, blends every covered pixel with the destination held in a write-back cache of 4,096 pixels, and writes lines back to the L2 over a 256-bit AXI4 master. It runs the 16 blend modes of the W3C compositing model in 10-bit fixed point and blends two pixels per clock on hits. It is built in ASAP7 at 1.0 GHz as a top level (`rop_top`) holding four copies of one hardened partition (`rop_part`), each with four `fakeram7_256x32` banks, with full scan and March C- memory BIST.

![Final partition (left) and final top level (right)](runs/layout.png)

The picture shows release 1.3 (record 023): the partition of runs 77 and 85 (unchanged since release 1.2) and the top of runs 89 and 90; cells colored by unit (blend datapath orange, input queue blue, tag store green, tracker magenta, collars purple, fill and evict yellow; at the top, fragment FIFO blue, kill FIFO cyan, distributor green, AXI arbiter yellow, APB magenta, BIST orange). Partitions are dark gray and the banks are outlined. It is drawn by `scripts/layout_picture.py` at 2 pixels per um from the two final databases.

## Status

Release 1.0 is signed off at both levels. It is commit ff286c126aba6b1d1b7d02badff387660cdbcfbf on `main`, and its release note is [doc/release.rst](doc/release.rst). From a clean clone of that commit with an empty build folder, `make signoff` built both levels from the RTL to GDS and ran everything in the table (exit 0), and the release sign-offs then ended `SIGNOFF PASS rop_part: 29 passed` (run 50) and `SIGNOFF PASS rop_top: 31 passed` (run 51), lock and record among them (record 017). At the top, setup is +16.3 ps at SS, hold +5.4 ps at FF, no slew pin is over the limit (worst 319.6 ps against 320 ps) and IR drop is 0.961% on VDD. Its weakest part is the clock: 774.7 ps of latency at SS at the top, and 13.9% of the top's cells were hold buffers after global routing.

Release 1.1 changed the clock and the partition's power grid, not the function: a trunk of the flow's own from the clock port to the partitions' `clk` pins, which meet near the die's centre, balancing that shares delay where branches share a buffer, hold repair after global routing with the kit's HB delay cells, scan chains re-stitched in a loop, and the top built on the final partition views (records 019 to 021). Its candidate, commit 93a66353156ffff3c386ce84511cda8c87d933ef, passed the partition's release sign-off (run 74) and failed the top's on one check, 16 scan-enable pins of the frag FIFO at up to 331.6 ps of slew at FF against 320 (run 75). It was never signed off, and [doc/release.rst](doc/release.rst) keeps its figures.

Release 1.2 repairs the completion and the length of the BIST command in the RTL (record 022): STATUS.busy now clears at the edge that loads the results, `rst_n` near the end of a run gives the run's own results or none (it could report a failing run as passing, with zeros), and the run with 128 dirty lines and 42 waiting beats that each miss onto a dirty victim in one partition takes 11,568 cycles with the L2 answering reads after 140 cycles, against 13,983 before (a miss now sends its fill request at once, so the L2's read runs beside the drain and the evict). New tests show each fault on the earlier RTL (`tests/top` bist_status, bist_reset and reset_split, `tests/directed` bist_time). Its build also takes the top's slew fixes that followed release 1.1's candidate and builds the trunk's last stage as one `BUFx16f` for each pair of partition pins (commit e81eebc), so that the clock slew stage split nothing and the top was routed once less. Both levels were built from this RTL in a new, empty build folder, and both release sign-offs passed: `SIGNOFF PASS rop_part: 29 passed` (run 77, commit fc0f5af) and `SIGNOFF PASS rop_top: 31 passed` (run 78, commit 4d11541), lock and record among them. At the top, setup is +35.7 ps at SS, hold +5.5 ps at FF, the worst slew 318.3 ps against 320, IR drop 0.962% on VDD, clock latency 0.473 ns at SS (target 0.550) and the unit takes 128.03 mW. Flat timing, scan shift, the BIST and reset netlist simulations, the hand-off views and the project checks pass on the same databases. One project check fails: the clock report puts the partitions' `clk` pins at 211.9 to 215.1 ps at SS against the trunk's budget of 210 ps (216.7 to 218.7 in release 1.1's candidate), so `make signoff` would end with exit 1 and release 1.2 is not signed off in the project's full sense. The build was not one `make signoff` run: its stages ran by `make final-part final-top`, three faults of the flow were mended between stages, two reroutes were started by hand with the mended recipes' fallback commands, and the sign-offs, checks and simulations ran one by one (record 022).

Release 1.3 repairs a hang in the RTL (record 023). Every earlier RTL hangs with an L2 that holds AWREADY and WREADY while one of its reads is open, which AXI allows: a partition takes its fill beats only once its dirty victim has left over the evict link, and that waits on W. The AXI arbiter now sends a read only for a partition that already takes fill beats, or with its new one-line read hold buffer (4 x 256 flops) reserved for it, and the reservation ends as soon as that partition takes fill beats, so every read's data is taken whatever the writes do (commits 7a38281 and 5389097). `tests/directed` write_hold and write_hold_random fail on release 1.2's RTL (no R beat taken for 2,000 cycles) and pass, and bist_spread (beats waiting in every partition) failed on the first version of the repair (12,504 cycles). The message model has an L2 that holds writes, and it reports the deadlock without the hold buffer. The BIST budget's worst case, 42 beats waiting in one partition and 24 in each of the others, takes 11,913 cycles with the L2 giving the first R beat 140 cycles after AR and B 100 cycles after the last W beat (11,718 with B after 10). The partition's RTL and layout are release 1.2's, and its release sign-off passed again on this RTL: `SIGNOFF PASS rop_part: 29 passed` (run 85, commit 387a704). The top was laid out again, with a clock root of its own for the foot's free registers and the trunk's nets at double spacing (commits 19ae4a7 and 77de300), and its release sign-off passed: `SIGNOFF PASS rop_top: 31 passed` (run 90, commit 4fd9fa550b4c10b483d4844b95d8ba3c49d6f8f0), lock and record among them. At the top, setup is +38.4 ps at SS, hold +6.8 ps at FF, the worst slew 319.7 ps against 320, IR drop 0.959% on VDD, clock latency 0.450 ns at SS (target 0.550), and the unit takes 127.46 mW. On the same databases the hand-off views, the project checks, flat timing, scan shift and the BIST and reset netlist simulations pass, and the clock report passes every check of the plan, the trunk's budget included: the partitions' `clk` pins arrive at 182.3 to 183.4 ps at SS against 210 ps, which releases 1.1 and 1.2 missed. Release 1.3 is commit 4fd9fa550b4c10b483d4844b95d8ba3c49d6f8f0 on `main`; the commits after it change documents and the pending list only, and the table's release 1.3 column comes from it. Every step of `make signoff` has passed on its databases, but not as one run: the partition's stages were not rerun (their inputs are unchanged since release 1.2's build), the top's stages ran by `make` over two sessions (synthesis to the clock trim, then the hold stage to GDS, resumed on matching stage stamps), and the sign-offs, checks and simulations ran one by one (record 023). A `make signoff` run from a clean clone of it has not been made.

The clock plan was reviewed as the plan was (rows C1 to C10 of [doc/design_review.rst](doc/design_review.rst)).

The top's mutants run in CI at every landing (see Use).

| Target | Specification | Release 1.0 | Release 1.3 (record 023) | Where (release 1.0) |
|---|---|---|---|---|
| Hit throughput, tile order | at least 2,000 pixels per 1,000 cycles | 2,000 | 2,000 (bench run `workload`, runs 85, 90) | bench run `workload` (RTL) |
| Hit throughput, scanline order and 24-way share | 2,000 | 2,000 and 2,000 | 2,000 and 2,000 (runs 85, 90) | bench runs `scanline`, `share` |
| Hit latency, north port to bank | at most 24 cycles | 11 | 11 (`tests/directed` latency) | `tests/directed` latency |
| Read-to-write latency L | at most 32 cycles | 25 | 25 (`tests/directed` tracker) | `tests/directed` tracker |
| BIST, March C- on 16 macros, RTL | within 12,000 cycles | 3,893 (bench), 4,710 (all lines dirty) | 3,904 (bench), 4,583 (all lines dirty); the specification's worst case 11,913 with the L2 giving the first R beat 140 cycles after AR and B 100 cycles after the last W beat (`tests/directed` bist_spread; 12,015 at `BLEND_SLICES` = 1, see Open items) | bench run `bist`, `tests/top` |
| Coverage, lines and branches | at least 90% | partition 100% / 99.38%, top 100% / 99.48% | partition 100% / 99.38% (run 85); top 100% / 99.50% (run 90) | runs 50, 51 (= 39, 46) |
| Mutants | 85% of 30, 70% of 20 control | partition 29 of 30 and 19 of 20, top 28 of 30 and 16 of 20 | partition 29 of 30 and 19 of 20 (run 85); top 27 of 30 and 14 of 20 (run 90), at the control bar | runs 50, 51 (= 39, 46) |
| Partition setup and hold, sign-off | no negative slack | +6.1 ps at SS, +9.5 ps at FF | +14.2 ps at SS, +10.5 ps at FF (run 85) | run 50 (= 39) |
| Partition clock slew at TT, skew, latency | at most 60 ps | 43.1 ps, 46.1 ps, 324.6 ps at SS, no clock slew ECO | 37.4 ps, 39.7 ps, 321.3 ps at SS, no clock slew ECO (run 85) | run 50 (= 39) |
| Partition power, IR drop | share 0.5% | 30.2 mW, 0.43% | 30.17 mW, VDD 0.427%, VSS 0.390% (run 85) | run 50 (= 39) |
| Partition routing, DRC, LVS | clean | clean | clean (run 85) | run 50 (= 39) |
| Partition outline | die at most 15,700 um2 | 109.944 x 142.56 um, 15,674 um2 | unchanged (run 85) | run 50 (= 39) |
| Top outline | bounding box at most 80,600 um2 | 252.072 x 319.68 um, 80,582 um2 | unchanged (run 90) | run 51 (= 46) |
| Top setup, sign-off | no negative slack | +16.3 ps at SS | +38.4 ps at SS (run 90) | run 51 (= 46) |
| Top hold, sign-off | no negative slack | +5.4 ps at FF, +14.2 ps at SS, every mode | +6.8 ps at FF, +8.5 ps at SS, every mode (run 90) | run 51 (= 46) |
| Top slew | at most 320 ps | worst 319.6 ps (`place4467/Y`), no pin over | no pin over; worst 319.7 ps at SS (`place4385/Y`), 256.6 ps at FF (run 90) | run 51 (= 46) |
| Top crossings, rtl comparison | bounded, equal | pass | pass (run 90) | run 51 (= 46) |
| Top IR drop with the partitions' power | share 1.5% | VDD 0.961%, VSS 0.799% | VDD 0.959%, VSS 0.798% (run 90) | run 51 (= 46) |
| Whole unit power |  | 129.4 mW | 127.46 mW (run 90) | run 51 (= 46) |
| IR drop, both levels added | 2% per rail | VDD 1.388%, VSS 1.190% | VDD 1.386%, VSS 1.188% (`make check-ir`) | `make check-ir` in the release build |
| BIST on the assembled netlist, one faulty macro | done within 12,000 cycles, the fault on exactly its macro | 2,645 cycles, `u_part_ne` bank 2 alone | BIST_CYCLES 2,618, done 2,655 cycles after the start write, `u_part_ne` bank 2 alone (`make bist-gate`) | `make bist-gate` in the release build |
| Scan chains, 20, each at most 2,000 flops | shift clean | 36,957 flops through 20 chains | 37,998 flops through 20 chains, shift clean (`make scan-sim`, `make check-scan-chains`) | `make scan-sim`, `make check-scan-chains` in the release build |
| Top clock latency at SS, sign-off | at most 550 ps | 774.7 ps | 0.450 ns (run 90); top registers at 441.7 ps mean in the clock report on the final top (budget 490) | sign-off `clock_latency_ns`, `make clock-report` (record 019) |
| Top clock | skew at most 80 ps, gated branches within 25 ps | skew 43.2 ps, worst gated branch +16.9 ps at SS, +13.5 ps at FF | skew 52.8 ps, worst gated branch +15.2 ps at SS; the partitions' pins at 182.3 to 183.4 ps, within the trunk's 210 ps budget (clock report on the final top) | `make clock-report` in the release build (record 017) |
| Flat timing, both levels | no negative slack | passes in func, shift and mbist at SS and FF: setup +6.1 ps at SS (inside a partition), hold +5.4 ps at FF | passes in func, shift and mbist at SS and FF: setup +14.2 ps at SS, hold +6.8 ps at FF (`make flat-timing`) | `make flat-timing` in the release build (record 017) |
| Partitions' registers against the top's | within 25 ps | +2.0 to +15.1 ps at SS, +3.1 to +16.6 ps at FF | +7.5 to +9.9 ps at SS, +13.5 to +15.6 ps at FF (`make clock-report`) | `make clock-report` in the release build (record 017) |
| Hold buffers | a few percent of cells | after global routing, partition 2,608 (5.2%), top 3,465 (13.9%), and 235 more at the top's hold stage; runs 29 and 31 had 15% and 29% | partition 1,104 of 48,028 (2.3%); top 1,331 of 25,549 (5.2%) on the final databases (`scripts/hold_buffers.tcl`) | `scripts/hold_buffers.tcl`, records 015 and 016 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make handoff` built all in the release build; the six SDCs stand alone | `make handoff` built all, the six SDCs stand alone | records 016, 017 |

The release 1.0 figures come from the release build of commit ff286c1 (record 017): the release sign-off runs 50 and 51, and the project checks, netlist simulations, flat timing and clock report that `make signoff` ran in the same build folder. Its stages gave the same databases as the builds of records 015 (partition) and 016 (top). Runs are listed in [runs/](runs/README.rst). The SRAM has a typical timing view only, so every timing figure that involves a bank is an estimate. In the release build, `make scan-sim bist-gate reset-x` passed (20 chains and 36,957 flops shift clean; BIST done 2,645 core cycles after the start write, with the controller's own count, read over APB, at 2,618, and the stuck bit reported on `u_part_ne` bank 2 alone; every control output known after reset), and `make -k checks` passed the floorplan, SLVT share, scan chain, macro slack and IR sum checks.

Known weaknesses of release 1.0:

- Its RTL has the three BIST faults that record 022 repairs: STATUS.busy can read 0 one `pclk` cycle before bist_done is set, `rst_n` in the last cycle of a run can report a failing run as passing with zeros, and the run's worst case takes 13,983 cycles at an L2 read latency of 140.
- The partition's timing views carry no on-chip variation, since OpenROAD's `write_timing_model` leaves the derates out, so the top's sign-off reads hold at the partition's inputs about 10 ps too well at FF. The top's hold stage closes these links against flat timing instead, and flat timing is the check that shows them. This holds for release 1.1 too.
- Margins are thin: top hold +5.4 ps at FF, the worst slew 0.4 ps inside its limit, the partition's setup +6.1 ps.
- The top's tree matched the partitions' inner latency with a separate string of 8 to 17 delay buffers in each branch, straight from the clock port, so two branches shared only the port and got no reconvergence credit (records 017, 018). Release 1.1 replaces it with the trunk.
- The scan re-stitch ended chain 19 at the north end of the spine, and a stage after routing placed its scan-out repeaters by the spine. Release 1.1 re-stitches in a loop of strips instead, which has not been through routing yet.
- The ir run places a partition's whole current on its M6 straps at the partition's centre line, and the grid was sized against that placement. Neither that nor the partition's own analysis is the real spread. This holds for release 1.1 too.

Known weaknesses of the release 1.1 flow so far (records 019 to 021):

- The flow's timer loads the slow and fast corners in one session, and there its fast corner's slews came out wrong: it found no violation at FF where a session of the fast corner alone, like sign-off, finds 16 scan-enable pins of the frag FIFO at up to 331.6 ps (run 75). The slew ECO and the final slew pass now judge each corner in a session of their own (commits 6a6460c and 881caf7, after the candidate); the ECOs' setup and hold decisions still run with both corners loaded; the final stage's flow report (setup +17.7 ps at SS, hold +6.8 ps at FF) differs from sign-off's (+24.4 and +6.1 ps), and whether the two-corner session misleads those decisions too was not read path by path.
- An input's hold need is 5% of both the reference register's and the capturing register's latency plus the capture branch's lead over that register, since the timer gives no reconvergence credit between an input's launch clock and its capture (record 021). The reference register is the one nearest the mean arrival, so it moves with the tree: in the candidate the frag FIFO's beat gate, made SLVT by the setup ECO, leads the free registers by 24.9 ps, at the plan's edge.
- In the candidate the top's trunk missed its budget by 7 to 9 ps after routing (a balancing `BUFx4` on the trunk ahead of the pins' driver, loaded by the clock slew stage's second driver; record 021). The trunk now ends in a driver for each pair of pins (commit e81eebc); after global routing in record 022's build the pins read 192.6 to 195.0 ps.
- An input's hold need follows the top's whole latency (reference register early, capturing register late, no reconvergence credit), so the delay that hold repair adds stayed at about 33 ns after global routing, two thirds of it on `axi_rdata`, `frag_data` and `kill_mask`. The count of hold buffers fell mostly because each `HB4xp67` gives about 2.6 times a `BUFx2`'s delay. Capture branches aimed 15 ps early did not help and were taken out.
- Balancing lets the latency creep up: the latest branch rose 7 to 17 ps over its rounds at the top's clock stage, since a round's buffers load each other's drivers. The step is now taken no lower than 25 ps, which reduced it.
- The trunk to the partitions' pins read 211.5 ps after global routing on early views (run 60) against its budget of 210 ps. On the final views (run 66) the partition's insertion is 23.6 ps lower (276.2 against 299.8 ps in the slow view), the top is balanced to it, and the pins read 196.6 to 198.4 ps and the top's registers 439.7 ps; neither is a sign-off figure yet. The budget was derived first with a light pins' stage (170 and 480 ps); the pins' stage drives four pins of 23.6 fF and takes about 60 ps (record 019). `make clock-report` checks both figures.
- The clock balancing works in whole 25 ps buffers on placement estimates and rounds down, and the top's hold stage routes every wire again after the clock trim stage has judged the branches, so a gated branch can end more than 25 ps from the free registers (+28.3 ps in the first build's partition, -32.6 ps at its top). Each level's ECO stage now trims such a branch by the flavour of its gate or of the clock buffers below it (runs 65 and 68), which moves a branch by about 5 to 15 ps per step; it has not yet run in a top's ECO stage of a build.
- The trunk's last stage, one `BUFx16f` for the four partition pins, gives 69 to 73 ps of slew at TT on global-route estimates and 74 ps after routing (limit 60), so the candidate's clock slew stage split it and routed the whole top again (record 020). The trunk is now built with two drivers, one for each pair of pins (commit e81eebc).
- The branches are balanced on global-route parasitics, but the clock report with placement estimates (which matched the final extraction within 1% on release 1.0) puts the partitions' registers 22.6 ps behind the top's in run 60 and 28.5 ps in run 59, against the plan's 25 ps, and the two measures rank runs 59 and 60 the opposite way (record 019). Flat timing after routing is the check for the links.
- A partition input keeps a minimum delay of 0, so about half the partition's hold cells sit on inputs. The top's fastest flop (an `SDFHx4` in SLVT, 25.4 ps at FF) and the plan's 25 ps between levels leave no room for a larger minimum (design review row C5).

The partition is 1.7 times its cell estimate at `BLEND_SLICES = 2`. The blend datapath alone is about 26,000 cells, and the 24-beat queue and fully associative tag store add about 14,000. One slice would lower the unit to 4/3 pixels per clock, below the locked throughput goal, so the parameter stays at 2 and nothing was cut or padded.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `rop_pkg` |
| `tb/` | self-checking top-level testbench and the SRAM simulation model |
| `model/` | bit-accurate blend reference (`blend.py`) and the Murphi ordering models |
| `doc/` | specification, interface, blend arithmetic, model checking, design review, integration notes |
| `constraints/` | SDC per level and mode (`func`, `shift`, `mbist`) |
| `flow/` | Tcl flow on Yosys and OpenROAD, per-level setup, floorplan and clock scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the locked limits |
| `tests/` | unit and directed tests; `tests/cases/` holds inputs the project writes |
| `scripts/` | test runner, project checks (floorplan, scan chains, Vt, macro slack, IR sum), flat timing, clock report, hold buffer counts and causes, clock paths and a tree builder probe, bump feed points, layout picture |
| `runs/` | run table, run records and the layout picture |

## Tools

The flow needs OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, rumur for `make model`, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

## Use

    make test                       # unit, directed and netlist-checker tests (the test command)
    make model                      # Murphi models, outside CI, about 3 minutes
    make final-part final-top       # both levels to GDS (build/LEVEL/6_final.*)
    make signoff                    # all of the below from the sources, both levels, hours
    make signoff SIGNOFF_FLAGS=--release  # the same with both sign-offs at the release bars
    make handoff                    # hand-off views of both levels in build/handoff (doc/integration.rst)
    make -k checks                  # project checks on the final databases
    make scan-sim bist-gate reset-x # netlist simulations of the assembled unit
    make flat-timing clock-report   # flat timing across both levels, clock figures against the plan
    signoff run signoff/rop_part.toml
    signoff run signoff/rop_top.toml

The sign-off tool refuses `--record` in a `--release` run, since a release compares its figures with the record. After a change that moves the figures, record them first in a run of their own, `signoff run signoff/LEVEL.toml --record --only placement,routing,power,slack,exceptions,constrained,size,sdc` (the bench's figures follow the RTL alone), and commit `runs/signoff.csv`; then `make signoff SIGNOFF_FLAGS=--release`.

`make test` prints one line per suite and closes with `N passed, N failed`. Each stage writes a database and a report to `build/LEVEL/` and is redone only when the content of its inputs changes. The continuous integration script `.ci/run` runs the tests, the function checks and coverage of both levels with mutants at both levels, the partition through placement with its floorplan check and the check's fault case, and `signoff run --early` on both levels. The top's mutant check starts first and the rest runs beside it, and it sets CI's time. A whole CI run from a fresh clone with an empty HOME and build folder, of commit 39bc77a with this `.ci/run`, passed in 10 min 56 s on an otherwise idle machine (15 cores, 48 GB), the top's mutant check taking 653 s of it; earlier runs beside other work on the machine took up to 25 minutes, above the aim of 20. The other jobs are sized to fit beside the top's mutant check, whose proof preparation was seen to hold about 30 GB in earlier runs.

## Open items

- Reads of partitions that miss together now go out one at a time until each partition takes fill beats, since only one read can hold the hold buffer. Hit throughput is unchanged (2,000 pixels per 1,000 cycles), but the bench's workload reaches its measuring window later (8,260 ns against 8,082 ns on release 1.2's RTL), and in the cold start of bist_time read addresses went out 20 cycles apart instead of 14 (measured on commit 7a38281).
- One new top mutant survives: the clock of hold buffer entry 2 inverted at its clock gate. The entry then loads at the falling edge of a cycle in which its data does not change, which no RTL simulation can tell apart.
- `make clock-report` reads the flat netlists and parasitics from the sign-off tool's folders (`build/signoff/LEVEL/`) and does not check that they come from the current final databases. Run before the top's release sign-off in record 023, its flat level read release 1.2's top netlist and passed on it; the figures in the table are from a run after the sign-off.
- Neither release 1.2 nor release 1.3 was built by one `make signoff` run from a clean clone (records 022 and 023 list the steps). Such a run of release 1.3's commit has not been made.
- The top's control mutants pass at the bar, 14 of 20 (release 1.1's candidate: 16). Two of the six survivors are in the new fill request logic of `rop_fill_evict` (`state == SELECT` stuck at 0 and `state == IDLE` stuck at 1 in `request_due`), which no input sequence of the whole unit reaches: the request credit is always back before a miss leaves the drain, and no beat waits at a partition while a command runs. The tool could not prove them equivalent (the design is too large), and no test was added for them.
- The BIST budget's worst case, all 128 lines dirty with 42 beats waiting in one partition and 24 in each of the others (`tests/directed` bist_spread), takes 11,913 cycles at `BLEND_SLICES` = 2 with the L2 giving the first R beat 140 cycles after AR and B 100 cycles after the last W beat, 87 under the budget (specification, Memory BIST). Each further cycle of read latency costs 42 cycles on the longest chain; the chain alone exceeds 12,000 cycles above 150 (12,072 at 151). At `BLEND_SLICES` = 1, a size that the package allows but that was not built, the worst case takes 12,015 cycles under the same L2 conditions, over the budget (11,820 with writes answered after 10 cycles); at 3 slices it takes 11,877. The budget also needs an L2 that takes W beats without waiting for its reads: one that holds its write channels while any read is open is served correctly, but the run then took 12,629 to 14,465 cycles with beats waiting in all four partitions. A faster fill (two fill grants in flight) would take the R beats faster. It was taken out in release 1.2 because the released testbench's L2 model then failed an arbiter that took a beat of an ID within 4 edges of two quick ones. The model no longer has that check, and the faster fill has not been tried again.
- `tests/directed` tracker checks that the read-to-write latency L is odd, which the specification requires at 2 and 3 slices only. At 1 slice L = 26 is right (slots 3 cycles apart), and the test fails there on a copy of the RTL with the parameter changed.
- Margins at the top are thin: hold +6.8 ps at FF and the worst slew 319.7 ps against 320 ps (`place4385/Y` at SS, run 90).
- Release 1.0's RTL, and so release 1.0 and release 1.1's candidate, carry the three BIST faults that release 1.2 repairs.
- Releases 1.0 to 1.2 hang with an L2 that holds AWREADY and WREADY while one of its reads is open; release 1.3 repairs it.
