# Khunjerab-ROP

Khunjerab-ROP is the blend unit of one GPU render backend. It takes a 128-bit stream of fragment pairs with their kill masks, blends every covered pixel with the destination held in a write-back cache of 4,096 pixels, and writes lines back to the L2 over a 256-bit AXI4 master. It runs the 16 blend modes of the W3C compositing model in 10-bit fixed point and blends two pixels per clock on hits. It is built in ASAP7 at 1.0 GHz as a top level (`rop_top`) holding four copies of one hardened partition (`rop_part`), each with four `fakeram7_256x32` banks, with full scan and March C- memory BIST.

![Final partition (left) and final top level (right)](runs/layout.png)

The picture shows the signed-off partition (run 39) and the signed-off top of the same build (run 46), cells colored by unit (blend datapath orange, input queue blue, tag store green, tracker magenta, collars purple, fill and evict yellow; at the top, fragment FIFO blue, kill FIFO cyan, distributor green, AXI arbiter yellow, APB magenta, BIST orange). Partitions are dark gray and the banks are outlined. It is drawn by `scripts/layout_picture.py` at 2 pixels per um from the two final databases.

## Status

Release 1.0 is signed off at both levels. Tag `v1.0` is on commit ff286c1, and its release note is [doc/release.rst](doc/release.rst). From a clean clone of that commit with an empty build folder, `make signoff` built both levels from the RTL to GDS and ran everything below (exit 0), and the release sign-offs then ended `SIGNOFF PASS rop_part: 29 passed` (run 50) and `SIGNOFF PASS rop_top: 31 passed` (run 51), lock and record among them (record 017). The build reproduced the final databases of the partition's run 39 and the top's run 46 (netlists and DEF byte for byte, SPEF but for its date line, GDS but for timestamps), so the figures below are those of runs 50 and 51 and equal those of runs 39 and 46. At the top, setup is +16.3 ps at SS, hold +5.4 ps at FF, no slew pin is over the limit (worst 319.6 ps against 320 ps) and IR drop is 0.961% on VDD. Two changes closed the top (runs/016). The partition's timing views no longer count each input's driver delay into its arcs, and the top's hold stage also reads flat timing with the partition's netlist and SPEF, since the views carry none of the partition's own on-chip variation. Chain 19's scan-out repeaters run down the spine and along the foot instead of 147 um over `u_part_sw`. Flat timing across both levels passes in every mode and corner (hold +5.4 ps at FF), and the clock report, the hand-off, the netlist simulations and the project checks pass on the release build. Two targets are still missed and stand in `signoff/pending` with their figures: the top's hold buffers (13.9% of its cells) and the top's mutants in CI. The RTL was changed after freeze for the rtl check (runs/014).

| Target | Specification | Measured | Where |
|---|---|---|---|
| Hit throughput, tile order | at least 2,000 pixels per 1,000 cycles | 2,000 | bench run `workload` (RTL) |
| Hit throughput, scanline order and 24-way share | 2,000 | 2,000 and 2,000 | bench runs `scanline`, `share` |
| Hit latency, north port to bank | at most 24 cycles | 11 | `tests/directed` latency |
| Read-to-write latency L | at most 32 cycles | 25 | `tests/directed` tracker |
| BIST, March C- on 16 macros, RTL | within 12,000 cycles | 3,893 (bench), 4,710 (all lines dirty) | bench run `bist`, `tests/top` |
| Coverage, lines and branches | at least 90% | partition 100% / 99.38%, top 100% / 99.48% | runs 50, 51 (= 39, 46) |
| Mutants | 85% of 30, 70% of 20 control | partition 29 of 30 and 19 of 20, top 28 of 30 and 16 of 20 | runs 50, 51 (= 39, 46) |
| Partition setup and hold, sign-off | no negative slack | +6.1 ps at SS, +9.5 ps at FF | run 50 (= 39) |
| Partition clock slew at TT, skew, latency | at most 60 ps | 43.1 ps, 46.1 ps, 324.6 ps at SS, no clock slew ECO | run 50 (= 39) |
| Partition power, IR drop | share 0.5% | 30.2 mW, 0.43% | run 50 (= 39) |
| Partition routing, DRC, LVS | clean | clean | run 50 (= 39) |
| Partition outline | die at most 15,700 um2 | 109.944 x 142.56 um, 15,674 um2 | run 50 (= 39) |
| Top outline | bounding box at most 80,600 um2 | 252.072 x 319.68 um, 80,582 um2 | run 51 (= 46) |
| Top setup, sign-off | no negative slack | +16.3 ps at SS | run 51 (= 46) |
| Top hold, sign-off | no negative slack | +5.4 ps at FF, +14.2 ps at SS, every mode | run 51 (= 46) |
| Top slew | at most 320 ps | worst 319.6 ps (`place4467/Y`), no pin over | run 51 (= 46) |
| Top crossings, rtl comparison | bounded, equal | pass | run 51 (= 46) |
| Top IR drop with the partitions' power | share 1.5% | VDD 0.961%, VSS 0.799% | run 51 (= 46) |
| Whole unit power | | 129.4 mW | run 51 (= 46) |
| IR drop, both levels added | 2% per rail | VDD 1.388%, VSS 1.190% | `make check-ir` in the release build |
| BIST on the assembled netlist, one faulty macro | done within 12,000 cycles, the fault on exactly its macro | 2,645 cycles, `u_part_ne` bank 2 alone | `make bist-gate` in the release build |
| Scan chains, 20, each at most 2,000 flops | shift clean | 36,957 flops through 20 chains | `make scan-sim`, `make check-scan-chains` in the release build |
| Top clock | skew at most 80 ps, gated branches within 25 ps | skew 43.2 ps, worst gated branch +16.9 ps at SS, +13.5 ps at FF | `make clock-report` in the release build (record 017) |
| Flat timing, both levels | no negative slack | passes in func, shift and mbist at SS and FF: setup +6.1 ps at SS (inside a partition), hold +5.4 ps at FF | `make flat-timing` in the release build (record 017) |
| Partitions' registers against the top's | within 25 ps | +2.0 to +15.1 ps at SS, +3.1 to +16.6 ps at FF | `make clock-report` in the release build (record 017) |
| Hold buffers | a few percent of cells | after global routing, partition 2,608 (5.2%), top 3,465 (13.9%), and 235 more at the top's hold stage; runs 29 and 31 had 15% and 29% | `scripts/hold_buffers.tcl`, records 015 and 016 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make handoff` built all in the release build; the six SDCs stand alone | records 016, 017 |

The figures come from the release build of commit ff286c1 (tag `v1.0`, record 017): the release sign-off runs 50 and 51, and the project checks, netlist simulations, flat timing and clock report that `make signoff` ran in the same build folder. Its stages gave the same databases as the builds of records 015 (partition) and 016 (top). Runs are listed in [runs/](runs/README.rst). The SRAM has a typical timing view only, so every timing figure that involves a bank is an estimate. In the release build, `make scan-sim bist-gate reset-x` passed (20 chains and 36,957 flops shift clean; BIST done 2,645 core cycles after the start write, with the controller's own count, read over APB, at 2,618, and the stuck bit reported on `u_part_ne` bank 2 alone; every control output known after reset), and `make -k checks` passed the floorplan, SLVT share, scan chain, macro slack and IR sum checks.

Known weaknesses of this pass:

- The partition's timing views carry no on-chip variation, since OpenROAD's `write_timing_model` leaves the derates out, so the top's sign-off reads hold at the partition's inputs about 10 ps too well at FF. The top's hold stage closes these links against flat timing instead, and flat timing is the check that shows them.
- The early views, on which the top was floorplanned, placed, clocked and routed, still count the inputs' driver delays. Only the final views, read from the clock trim stage on, were written again.
- Margins are thin: top hold +5.4 ps at FF, the worst slew 0.4 ps inside its limit, the partition's setup +6.1 ps, and the flow's own timer gave +2.0 ps of setup at the top on `frag_ready`'s port budget.
- After routing, extraction speeds the top's free registers (mostly wire) more than its gated branches (mostly balancing buffers). The trim stage corrects this by whole buffers of about 23 ps, so a branch can stay up to about 12 ps off (+16.9 ps worst after it).
- The top's tree matches the partitions' inner latency with a separate string of 8 to 17 delay buffers in each branch, straight from the clock port, so two branches share only the port and the flow's timer credits no clock reconvergence pessimism between them (0.0 ps on the paths read in record 017). The strings are the tree builder's own latency balancing (95 delay buffers), and they overshoot: right after the tree the latest branch stood 100 to 135 ps behind the partitions' registers, and the flow's balancing then raised every branch to it (record 018). With 700 to 870 ps of latency at SS on global-route parasitics, the 5% derates alone spread two branches' arrivals by 70 to 85 ps. Input port paths get no reconvergence credit even where their reference register shares the clock path (trial run 49). This sets most of the top's hold buffers: two thirds of the delay that repair adds is on input port paths, the rest mostly between branches (record 017).
- The scan re-stitch ends chain 19 at the north end of the spine, far from its port, and a stage after routing places its scan-out repeaters by the spine. The re-stitch itself was not changed, since that rebuilds the top from its clock tree.
- The ir run places a partition's whole current on its M6 straps at the partition's centre line, and the grid was sized against that placement. The partition's own analysis feeds the same straps as ideal sources. Neither is the real spread.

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
    make handoff                    # hand-off views of both levels in build/handoff (doc/integration.rst)
    make -k checks                  # project checks on the final databases
    make scan-sim bist-gate reset-x # netlist simulations of the assembled unit
    make flat-timing clock-report   # flat timing across both levels, clock figures against the plan
    signoff run signoff/rop_part.toml
    signoff run signoff/rop_top.toml

`make test` prints one line per suite and closes with `N passed, N failed`. Each stage writes a database and a report to `build/LEVEL/` and is redone only when the content of its inputs changes. The continuous integration script `.ci/run` runs the tests, the function checks and coverage of both levels with mutants at both levels, the partition through placement with its floorplan check and the check's fault case, and `signoff run --early` on both levels. The top's mutant check starts first and the rest runs beside it. It sets CI's time, about 25 minutes, above the aim of 20, because the sign-off tool prepares the proof of equivalent mutants in two single-core Yosys steps of about 21 minutes and 15 GB each. The other jobs are sized to fit beside them on 15 cores and 48 GB: a whole CI run from a fresh clone with an empty HOME and build folder, of commit f72bb68 with this `.ci/run` and nothing else changed, passed in 25 min 1 s, beside other runs on the machine, with a peak of about 32.5 GB in its own processes (35.4 GB on the machine).

## Open items

- Hold buffers at the top: 13.9% of its cells after global routing in the release flow, above a few percent. Two thirds of the delay that repair adds is on input port paths, whose hold follows the top's whole clock latency (record 017). Three trials on the clock stage (no hold repair there, a shared trunk, shared balancing delay; runs 47 to 49, branch `trial/top-clock-trunk`) reached 11.1% at best, a fourth (run 52, branch `trial/top-clock-center`: a repeated spine from the clock port to the die's centre and the partitions', the gates' and the free registers' roots side by side there) reached 10.0%, and a fifth (run 53, the partitions' pins on repeater chains of the flow's own, since the tree builder moves a net's driver to the root it picks) 8.2%, with the free registers at 625 ps at SS after global routing against 699 ps in run 52 (record 018). What limits it is the input budgets: with a minimum delay of 0 from a register's clock, no reconvergence credit on those paths and 5% derates each way, a path from an input needs about a tenth of the latency plus 23 ps, and the top's latency cannot fall much below about 550 ps at SS, since its registers are balanced to the partitions' registers, 304 ps behind their clock pins, which lie up to 290 um from the clock port. Run 53's clock stage is not in the release flow: it needs the top rebuilt from its clock stage and signed off again (about 5.5 hours).
