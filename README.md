# Khunjerab-ROP

Khunjerab-ROP is the blend unit of one GPU render backend. It takes a 128-bit stream of fragment pairs with their kill masks, blends every covered pixel with the destination held in a write-back cache of 4,096 pixels, and writes lines back to the L2 over a 256-bit AXI4 master. It runs the 16 blend modes of the W3C compositing model in 10-bit fixed point and blends two pixels per clock on hits. It is built in ASAP7 at 1.0 GHz as a top level (`rop_top`) holding four copies of one hardened partition (`rop_part`), each with four `fakeram7_256x32` banks, with full scan and March C- memory BIST.

![Final partition (left) and final top level (right)](runs/layout.png)

The picture shows release 1.1's candidate (commit 93a6635, record 021): the partition of its release sign-off run 74 and the top of run 75, whose release sign-off failed on slew at FF alone; cells colored by unit (blend datapath orange, input queue blue, tag store green, tracker magenta, collars purple, fill and evict yellow; at the top, fragment FIFO blue, kill FIFO cyan, distributor green, AXI arbiter yellow, APB magenta, BIST orange). Partitions are dark gray and the banks are outlined. It is drawn by `scripts/layout_picture.py` at 2 pixels per um from the two final databases.

## Status

Release 1.0 is signed off at both levels. It is commit ff286c126aba6b1d1b7d02badff387660cdbcfbf on `main`, and its release note is [doc/release.rst](doc/release.rst). From a clean clone of that commit with an empty build folder, `make signoff` built both levels from the RTL to GDS and ran everything in the table (exit 0), and the release sign-offs then ended `SIGNOFF PASS rop_part: 29 passed` (run 50) and `SIGNOFF PASS rop_top: 31 passed` (run 51), lock and record among them (record 017). At the top, setup is +16.3 ps at SS, hold +5.4 ps at FF, no slew pin is over the limit (worst 319.6 ps against 320 ps) and IR drop is 0.961% on VDD. Its weakest part is the clock: 774.7 ps of latency at SS at the top, and 13.9% of the top's cells were hold buffers after global routing.

Release 1.1 is in progress on `main` and is not signed off. Its flow changes the clock and the partition's power grid, not the function (RTL and testbench as released): the partitions' `clk` pin stands alone at the channel end of their spine-facing edge, so all four meet near the die's centre; the top's tree hangs from a trunk of the flow's own, a repeated spine from the port straight to the partitions' pins with the top's roots fed from the nearest spine stage; balancing delay is shared where branches share a buffer; hold repair runs after global routing only and may use the kit's HB delay cells; the scan chains are re-stitched in a loop so that the last chain ends by its port; and the top is built on the final partition views. Judged after global routing (record 019), the partition's hold buffers fell from 2,608 to 1,082 (2.2%) and the top's from 3,465 to 768 (3.5%, run 60), and the top's registers came at 488.7 ps in the clock report against 691.8 ps for release 1.0 measured the same way. The first release build of this flow (record 020) finished the partition, whose release sign-off failed on IR drop alone (run 62: 0.59% on VDD against its 0.5% share, at clock buffers at the east end of the collars' channel, where the rows ran 5.1 um past the last M5 strap), with hold 0.8 ps under release 1.0's margin (+8.7 ps) and one gated branch 28.3 ps after the free registers against the plan's 25. Three changes followed, each measured on that partition: a pair of M5 straps at each end of the channel (0.43% on the same placement, run 63), a hold ECO that keeps release 1.0's margins, and a clock gate trim by flavour swap in the ECO stage (worst branch +19.7 ps, hold +10.2 ps in the flow's timer, run 65). A second release build from a clean clone with an empty build folder runs them, and its partition passed its release sign-off (`SIGNOFF PASS rop_part: 29 passed`, run 67: setup +12.1 ps, hold +12.0 ps, IR 0.43%, 30.0 mW). Its top (record 021) showed four faults of the flow, each mended by a commit that the build took before the stage that it changes: the clock trim stage stopped on the lookup of a buffer that it adds; the setup ECO had never acted, since it read the first path group's worst path (the `max_delay` group's, hundreds of ps) instead of the worst of all, which had left the first build's top at +6.1 ps where release 1.0 had +16.3 ps, and the top's ECO margins are now 20 ps of setup and 7 ps of hold; a path into a clock gate's enable that is SLVT throughout now moves the gate a flavour faster (`frag_valid` to the frag FIFO's beat gate, -7.8 to +20.9 ps); and the routed top's extraction finds 26 to 34 placement buffers over the 320 ps slew limit that global-route estimates kept under it, which a signal slew ECO now sizes up before the clock slew stage's reroute. Its final top has 926 hold buffers of 22,156 standard cells (4.2%, against 3,700 of 25,129, 14.7%, in release 1.0), and the figures recorded at the sign-off tool's timing (run 73) are setup +24.4 ps at SS and hold +6.1 ps at FF (release 1.0: +16.3 and +5.4) and 126.65 mW for the whole unit (129.42). The clock report on the final top puts its registers at 461.3 ps at SS (budget 490) and passes every check of the plan but the trunk's budget: the partitions' pins arrive at 216.7 to 218.7 ps against 210 (record 021), so `make clock-report` and `make signoff` end with exit 1. In that build's `make signoff SIGNOFF_FLAGS=--release` the partition's release sign-off passed (`SIGNOFF PASS rop_part: 29 passed`, run 74) and the top's failed on one check (`SIGNOFF FAIL rop_top (not signed off): 30 passed; failed: electrical`, run 75): 16 scan-enable pins of the frag FIFO at 321.2 to 331.6 ps of slew at FF against 320, on one buffer's net whose wire sets the slew, which the flow's timer did not see because it loads both corners in one session. Every other check of run 75 passed, with `clock_latency_ns` 0.470 at SS (target 0.550, release 1.0 0.775), IR 0.952% on VDD and mutants 28 of 30 and 16 of 20. So release 1.1 is not signed off; its candidate is commit 93a66353156ffff3c386ce84511cda8c87d933ef, and the fix (each corner judged in a session of its own, and a net split where no size mends it) is on `main` after it (commits 6a6460c and 881caf7); a rebuild of the top with it had begun in the same build folder when this was written. The release 1.1 figures here come from the first release build (commits e716a59 to 48be038) and the second (commits ddf806c to 93a6635, which it took by `git pull` while running, each before the first stage that the commit changes), as records 020 and 021 set out. The sign-off tool refuses `--record` in a `--release` run, so the figures that the record check compares are recorded in a run of their own (runs 72 and 73). Record 021 also reads why the inputs' hold need did not fall with the latency: an input's launch clock is the reference register's, with no reconvergence credit against the capture, so each input path pays 5% of both latencies plus the capture branch's lead over that register.
The clock plan was reviewed as the plan was (rows C1 to C10 of [doc/design_review.rst](doc/design_review.rst)).

The top's mutants now run in CI at every landing (see Use).

| Target | Specification | Release 1.0 | Release 1.1 | Where (release 1.0) |
|---|---|---|---|---|
| Hit throughput, tile order | at least 2,000 pixels per 1,000 cycles | 2,000 | unchanged RTL and bench | bench run `workload` (RTL) |
| Hit throughput, scanline order and 24-way share | 2,000 | 2,000 and 2,000 | unchanged RTL and bench | bench runs `scanline`, `share` |
| Hit latency, north port to bank | at most 24 cycles | 11 | unchanged RTL | `tests/directed` latency |
| Read-to-write latency L | at most 32 cycles | 25 | unchanged RTL | `tests/directed` tracker |
| BIST, March C- on 16 macros, RTL | within 12,000 cycles | 3,893 (bench), 4,710 (all lines dirty) | unchanged RTL | bench run `bist`, `tests/top` |
| Coverage, lines and branches | at least 90% | partition 100% / 99.38%, top 100% / 99.48% | partition 100% / 99.38% (run 74); top 100% / 99.48% (run 75) | runs 50, 51 (= 39, 46) |
| Mutants | 85% of 30, 70% of 20 control | partition 29 of 30 and 19 of 20, top 28 of 30 and 16 of 20 | partition 29 of 30 and 19 of 20 (run 74), top 28 of 30 and 16 of 20 (run 75), and the same in CI | runs 50, 51 (= 39, 46) |
| Partition setup and hold, sign-off | no negative slack | +6.1 ps at SS, +9.5 ps at FF | +12.1 ps at SS, +12.0 ps at FF (runs 67 and 74) | run 50 (= 39) |
| Partition clock slew at TT, skew, latency | at most 60 ps | 43.1 ps, 46.1 ps, 324.6 ps at SS, no clock slew ECO | 51.9 ps, 54.5 ps, 314.1 ps at SS, no clock slew ECO (runs 67 and 74) | run 50 (= 39) |
| Partition power, IR drop | share 0.5% | 30.2 mW, 0.43% | 30.0 mW, VDD 0.43%, VSS 0.39% (runs 67 and 74, with the channel straps) | run 50 (= 39) |
| Partition routing, DRC, LVS | clean | clean | clean (runs 67 and 74) | run 50 (= 39) |
| Partition outline | die at most 15,700 um2 | 109.944 x 142.56 um, 15,674 um2 | unchanged | run 50 (= 39) |
| Top outline | bounding box at most 80,600 um2 | 252.072 x 319.68 um, 80,582 um2 | unchanged (run 75) | run 51 (= 46) |
| Top setup, sign-off | no negative slack | +16.3 ps at SS | +24.4 ps at SS (run 75, not a passing sign-off) | run 51 (= 46) |
| Top hold, sign-off | no negative slack | +5.4 ps at FF, +14.2 ps at SS, every mode | +6.1 ps at FF, +10.4 ps at SS, every mode (run 75) | run 51 (= 46) |
| Top slew | at most 320 ps | worst 319.6 ps (`place4467/Y`), no pin over | **missed**: 16 scan-enable pins of the frag FIFO at 321.2 to 331.6 ps at FF (run 75, the one failed check); worst 319.8 ps at SS, 313.2 ps at TT | run 51 (= 46) |
| Top crossings, rtl comparison | bounded, equal | pass | pass (run 75) | run 51 (= 46) |
| Top IR drop with the partitions' power | share 1.5% | VDD 0.961%, VSS 0.799% | VDD 0.952%, VSS 0.793% (run 75) | run 51 (= 46) |
| Whole unit power |  | 129.4 mW | 126.65 mW (run 75; the top's own cells 6.72 mW) | run 51 (= 46) |
| IR drop, both levels added | 2% per rail | VDD 1.388%, VSS 1.190% | VDD 1.380%, VSS 1.183% (`make check-ir` in the release build) | `make check-ir` in the release build |
| BIST on the assembled netlist, one faulty macro | done within 12,000 cycles, the fault on exactly its macro | 2,645 cycles, `u_part_ne` bank 2 alone | 2,645 cycles, `u_part_ne` bank 2 alone (`make bist-gate`) | `make bist-gate` in the release build |
| Scan chains, 20, each at most 2,000 flops | shift clean | 36,957 flops through 20 chains | 36,957 flops through 20 chains, shift clean (`make scan-sim`, `make check-scan-chains`) | `make scan-sim`, `make check-scan-chains` in the release build |
| Top clock latency at SS, sign-off | at most 550 ps | 774.7 ps | 0.470 ns in run 75, whose clocks check passed but which failed on slew; top registers at 461.3 ps in the clock report on the final top | sign-off `clock_latency_ns`, `make clock-report` (record 019) |
| Top clock | skew at most 80 ps, gated branches within 25 ps | skew 43.2 ps, worst gated branch +16.9 ps at SS, +13.5 ps at FF | skew 74.2 ps, worst gated branch -24.9 ps at SS (clock report on the final top); the partitions' pins at 216.7 to 218.7 ps miss the trunk's 210 ps budget | `make clock-report` in the release build (record 017) |
| Flat timing, both levels | no negative slack | passes in func, shift and mbist at SS and FF: setup +6.1 ps at SS (inside a partition), hold +5.4 ps at FF | passes in func, shift and mbist at SS and FF: setup +12.1 ps at SS, hold +6.1 ps at FF (`make flat-timing` in the release build) | `make flat-timing` in the release build (record 017) |
| Partitions' registers against the top's | within 25 ps | +2.0 to +15.1 ps at SS, +3.1 to +16.6 ps at FF | +14.6 to +17.5 ps at SS, +16.8 to +19.2 ps at FF (`make clock-report` in the release build) | `make clock-report` in the release build (record 017) |
| Hold buffers | a few percent of cells | after global routing, partition 2,608 (5.2%), top 3,465 (13.9%), and 235 more at the top's hold stage; runs 29 and 31 had 15% and 29% | partition 1,076 of 48,237 (2.2%); top 771 (3.5%) after global routing and 926 of 22,156 (4.2%) after its final stage (record 021) | `scripts/hold_buffers.tcl`, records 015 and 016 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make handoff` built all in the release build; the six SDCs stand alone | `make handoff` built all in the release build (from the candidate that failed the top's sign-off) | records 016, 017 |

The release 1.0 figures come from the release build of commit ff286c1 (record 017): the release sign-off runs 50 and 51, and the project checks, netlist simulations, flat timing and clock report that `make signoff` ran in the same build folder. Its stages gave the same databases as the builds of records 015 (partition) and 016 (top). Runs are listed in [runs/](runs/README.rst). The SRAM has a typical timing view only, so every timing figure that involves a bank is an estimate. In the release build, `make scan-sim bist-gate reset-x` passed (20 chains and 36,957 flops shift clean; BIST done 2,645 core cycles after the start write, with the controller's own count, read over APB, at 2,618, and the stuck bit reported on `u_part_ne` bank 2 alone; every control output known after reset), and `make -k checks` passed the floorplan, SLVT share, scan chain, macro slack and IR sum checks.

Known weaknesses of release 1.0:

- The partition's timing views carry no on-chip variation, since OpenROAD's `write_timing_model` leaves the derates out, so the top's sign-off reads hold at the partition's inputs about 10 ps too well at FF. The top's hold stage closes these links against flat timing instead, and flat timing is the check that shows them. This holds for release 1.1 too.
- Margins are thin: top hold +5.4 ps at FF, the worst slew 0.4 ps inside its limit, the partition's setup +6.1 ps.
- The top's tree matched the partitions' inner latency with a separate string of 8 to 17 delay buffers in each branch, straight from the clock port, so two branches shared only the port and got no reconvergence credit (records 017, 018). Release 1.1 replaces it with the trunk.
- The scan re-stitch ended chain 19 at the north end of the spine, and a stage after routing placed its scan-out repeaters by the spine. Release 1.1 re-stitches in a loop of strips instead, which has not been through routing yet.
- The ir run places a partition's whole current on its M6 straps at the partition's centre line, and the grid was sized against that placement. Neither that nor the partition's own analysis is the real spread. This holds for release 1.1 too.

Known weaknesses of the release 1.1 flow so far (records 019 to 021):

- The flow's timer loads the slow and fast corners in one session, and there its fast corner's slews came out wrong: it found no violation at FF where a session of the fast corner alone, like sign-off, finds 16 scan-enable pins of the frag FIFO at up to 331.6 ps (run 75). The slew ECO and the final slew pass now judge each corner in a session of their own (commits 6a6460c and 881caf7, after the candidate); the ECOs' setup and hold decisions still run with both corners loaded; the final stage's flow report (setup +17.7 ps at SS, hold +6.8 ps at FF) differs from sign-off's (+24.4 and +6.1 ps), and whether the two-corner session misleads those decisions too was not read path by path.
- An input's hold need is 5% of both the reference register's and the capturing register's latency plus the capture branch's lead over that register, since the timer gives no reconvergence credit between an input's launch clock and its capture (record 021). The reference register is the one nearest the mean arrival, so it moves with the tree: in the candidate the frag FIFO's beat gate, made SLVT by the setup ECO, leads the free registers by 24.9 ps, at the plan's edge.
- The top's trunk misses its budget by 7 to 9 ps after routing (a balancing `BUFx4` on the trunk ahead of the pins' driver, loaded by the clock slew stage's second driver; record 021).
- An input's hold need follows the top's whole latency (reference register early, capturing register late, no reconvergence credit), so the delay that hold repair adds stayed at about 33 ns after global routing, two thirds of it on `axi_rdata`, `frag_data` and `kill_mask`. The count of hold buffers fell mostly because each `HB4xp67` gives about 2.6 times a `BUFx2`'s delay. Capture branches aimed 15 ps early did not help and were taken out.
- Balancing lets the latency creep up: the latest branch rose 7 to 17 ps over its rounds at the top's clock stage, since a round's buffers load each other's drivers. The step is now taken no lower than 25 ps, which reduced it.
- The trunk to the partitions' pins read 211.5 ps after global routing on early views (run 60) against its budget of 210 ps. On the final views (run 66) the partition's insertion is 23.6 ps lower (276.2 against 299.8 ps in the slow view), the top is balanced to it, and the pins read 196.6 to 198.4 ps and the top's registers 439.7 ps; neither is a sign-off figure yet. The budget was derived first with a light pins' stage (170 and 480 ps); the pins' stage drives four pins of 23.6 fF and takes about 60 ps (record 019). `make clock-report` checks both figures.
- The clock balancing works in whole 25 ps buffers on placement estimates and rounds down, and the top's hold stage routes every wire again after the clock trim stage has judged the branches, so a gated branch can end more than 25 ps from the free registers (+28.3 ps in the first build's partition, -32.6 ps at its top). Each level's ECO stage now trims such a branch by the flavour of its gate or of the clock buffers below it (runs 65 and 68), which moves a branch by about 5 to 15 ps per step; it has not yet run in a top's ECO stage of a build.
- The trunk's last stage, one `BUFx16f` for the four partition pins, gives 69 to 73 ps of slew at TT on global-route estimates and 74 ps after routing (limit 60), so the top's clock slew stage splits it and routes the whole top again (record 020). Two drivers, one for each pair of pins, at the trunk's build would avoid that reroute; the trunk is unchanged in release 1.1's build.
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

`make test` prints one line per suite and closes with `N passed, N failed`. Each stage writes a database and a report to `build/LEVEL/` and is redone only when the content of its inputs changes. The continuous integration script `.ci/run` runs the tests, the function checks and coverage of both levels with mutants at both levels, the partition through placement with its floorplan check and the check's fault case, and `signoff run --early` on both levels. The top's mutant check starts first and the rest runs beside it. It sets CI's time, about 25 minutes, above the aim of 20, because the sign-off tool prepares the proof of equivalent mutants in two single-core Yosys steps of about 21 minutes and 15 GB each. The other jobs are sized to fit beside them on 15 cores and 48 GB: a whole CI run from a fresh clone with an empty HOME and build folder, of commit f72bb68 with this `.ci/run` and nothing else changed, passed in 25 min 1 s, beside other runs on the machine, with a peak of about 32.5 GB in its own processes (35.4 GB on the machine).

## Open items

- Release 1.1 is not signed off. Its release build (a clean clone with an empty build folder under `/var/cache`, records 020 and 021, candidate commit 93a6635) signed off the partition (run 74), but the top's release sign-off failed on slew at FF at 16 scan-enable pins of the frag FIFO (worst 331.6 ps against 320, run 75). The top is to be built again in the same folder with commits 6a6460c and 881caf7 (slew judged at each corner in a session of its own on the stage's own extraction, a net split where no size mends it); since the slew ECO before the clock slew stage changes, the top runs again from there: about 1 h 30 min of stages with one reroute of the level, then `make signoff SIGNOFF_FLAGS=--release` (about 2 h).
- The top's clock trunk misses its budget: the partitions' `clk` pins arrive at 216.7 to 218.7 ps at SS on the final top against 210 ps (191.8 to 193.7 ps after global routing), because after routing the balancing `BUFx4` on the trunk ahead of the pins' driver takes 79 ps with the clock slew stage's second `BUFx16f` as load, and the second repeater 55 ps (record 021). The top's registers (461.3 ps, budget 490) and the pins' lead over them are within the plan. `make clock-report` fails on these four checks, so `make signoff` ends with exit 1.
- The top's clock latency at SS meets its target in run 75 (`clock_latency_ns` 0.470 against 0.550), but run 75 failed on slew, so the figure is not from a passing sign-off yet.
- The top's signal slew ECO before the clock slew stage reads the hold stage's extraction, which is written before that stage's hold buffers, so it missed one driver (`place5050`, 93 scan-enable pins), which the second slew ECO after the hold ECO then sized up at the cost of another reroute of the whole level (record 021). The stage should extract its own database; the release build's flow does not.
