# Khunjerab-ROP

Khunjerab-ROP is the blend unit of one GPU render backend. It takes a 128-bit stream of fragment pairs with their kill masks, blends every covered pixel with the destination held in a write-back cache of 4,096 pixels, and writes lines back to the L2 over a 256-bit AXI4 master. It runs the 16 blend modes of the W3C compositing model in 10-bit fixed point and blends two pixels per clock on hits. It is built in ASAP7 at 1.0 GHz as a top level (`rop_top`) holding four copies of one hardened partition (`rop_part`), each with four `fakeram7_256x32` banks, with full scan and March C- memory BIST.

![Final partition (left) and final top level (right)](runs/layout.png)

The picture shows the signed-off partition (run 39) and the top of the same build (partial sign-off run 44), cells colored by unit (blend datapath orange, input queue blue, tag store green, tracker magenta, collars purple, fill and evict yellow; at the top, fragment FIFO blue, kill FIFO cyan, distributor green, AXI arbiter yellow, APB magenta, BIST orange). Partitions are dark gray and the banks are outlined. It is drawn by `scripts/layout_picture.py` at 2 pixels per um from the two final databases.

## Status

The design is **not signed off** as a whole. The partition is: run 39, a build from its clock stage with the scan chains re-stitched by clock leaf (flow of commit 60c400c), ended `SIGNOFF PASS rop_part: 28 passed` with setup +6.1 ps and hold +9.5 ps. The top of the same build reached GDS, but only a partial sign-off run (run 44, `--only slack,ir,electrical,constrained`) was made on it before the session ended, so it has no sign-off verdict. In that run hold passes at last (+4.3 ps at FF, setup +12.4 ps at SS), the top's IR drop passes with the new grid and bumps (VDD 0.961%, VSS 0.799% against 1.5%; both levels added 1.388% and 1.190% against 2%), constrained passes, and one pin misses the slew limit (`wire5449/A`, 354.6 ps against 320 ps, at the end of 147 um of M7 over `u_part_sw`, where no repeater can stand). The top's clock report passes its plan (skew 43.4 ps, worst gated branch +16.5 ps at SS) after the new clock trim stage. Flat timing on the flow's final netlists and SPEFs misses hold by 5.8 ps at FF on two BIST address links from the top into `u_part_nw`, which the top's sign-off, on the partition's timing views, does not see. The rest of the top's sign-off (rtl, bench, coverage, mutants, DRC, LVS and the others), the netlist simulations and the hand-off were not run on this build; the top rows below that name run 37 come from the previous build. Every open item stands in `signoff/pending` with its figure. The RTL was changed after freeze for the rtl check (runs/014).

| Target | Specification | Measured | Where |
|---|---|---|---|
| Hit throughput, tile order | at least 2,000 pixels per 1,000 cycles | 2,000 | bench run `workload` (RTL) |
| Hit throughput, scanline order and 24-way share | 2,000 | 2,000 and 2,000 | bench runs `scanline`, `share` |
| Hit latency, north port to bank | at most 24 cycles | 11 | `tests/directed` latency |
| Read-to-write latency L | at most 32 cycles | 25 | `tests/directed` tracker |
| BIST, March C- on 16 macros, RTL | within 12,000 cycles | 3,893 (bench), 4,710 (all lines dirty) | bench run `bist`, `tests/top` |
| Coverage, lines and branches | at least 90% | partition 100% / 99.38%, top 100% / 99.48% | runs 39, 37 |
| Mutants | 85% of 30, 70% of 20 control | partition 29 of 30 and 19 of 20, top 28 of 30 and 16 of 20 | runs 39, 37 |
| Partition setup and hold, sign-off | no negative slack | +6.1 ps at SS, +9.5 ps at FF | run 39 |
| Partition clock slew at TT, skew, latency | at most 60 ps | 43.1 ps, 46.1 ps, 324.6 ps at SS, no clock slew ECO | run 39 |
| Partition power, IR drop | share 0.5% | 30.2 mW, 0.43% | run 39 |
| Partition routing, DRC, LVS | clean | clean | run 39 |
| Partition outline | die at most 15,700 um2 | 109.944 x 142.56 um, 15,674 um2 | run 39 |
| Top outline | bounding box at most 80,600 um2 | 252.072 x 319.68 um, 80,582 um2 | run 37 |
| Top setup, sign-off | no negative slack | +12.4 ps at SS | run 44 (partial) |
| Top hold, sign-off | no negative slack | +4.3 ps at FF, +14.8 ps at SS, every mode | run 44 (partial) |
| Top slew | at most 320 ps | one pin at 354.6 ps (`wire5449/A`) | run 44 (partial) |
| Top crossings, rtl comparison | bounded, equal | pass | run 37 |
| Top IR drop with the partitions' power | share 1.5% | VDD 0.961%, VSS 0.799% | run 44 (partial) |
| Whole unit power | | 129.7 mW | run 37 |
| IR drop, both levels added | 2% per rail | VDD 1.388%, VSS 1.190% | `make check-ir` on runs 39, 44 |
| BIST on the assembled netlist, one faulty macro | done within 12,000 cycles, the fault on exactly its macro | 2,645 cycles, `u_part_ne` bank 2 alone | `make bist-gate` on runs 34, 37 |
| Scan chains, 20, each at most 2,000 flops | shift clean | 36,957 flops through 20 chains | `make scan-sim`, `make check-scan-chains` |
| Top clock | skew at most 80 ps, gated branches within 25 ps | skew 43.4 ps, worst gated branch +16.5 ps at SS, +13.4 ps at FF | `make clock-report` on the flow's final databases of record 015 |
| Flat timing, both levels | no negative slack | every mode passes at SS (func setup +6.1 ps); hold -5.8 ps at FF in func, shift and mbist on 2 BIST address links into `u_part_nw` (the top's sign-off gives +4.3 ps on its partition views) | `make flat-timing FLAT_SOURCE=flow` on the final databases of record 015 |
| Partitions' registers against the top's | within 25 ps | +1.9 to +14.6 ps at SS | `make clock-report FLAT_SOURCE=flow` on the final databases of record 015 |
| Hold buffers | a few percent of cells | after global routing, partition 2,608 (5.2%), top 3,465 (13.9%); runs 29 and 31 had 15% and 29% | `scripts/hold_buffers.tcl`, record 015 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make handoff` built all on runs 34 and 37; the six SDCs stand alone | runs/014 |

The partition's figures and the top's run 44 come from the flow of commit 60c400c (record 015). The top's rows that name run 37 come from the flow of commit 34fcff1 without the hold buffer stage (record 014). Runs are listed in [runs/](runs/README.rst). The SRAM has a typical timing view only, so every timing figure that involves a bank is an estimate. On runs 34 and 37, `make scan-sim bist-gate reset-x` passed (20 chains and 36,957 flops shift clean; BIST done 2,645 core cycles after the start write, the stuck bit reported on `u_part_ne` bank 2 alone; every control output known after reset), and `make -k checks` passed the floorplan, Vt, scan chain and macro slack checks and failed the IR sum (VDD 0.456% + 1.848% = 2.303%, VSS 2.101%, limit 2%). These have not been run on the build of record 015.

Known weaknesses of this pass:

- After routing, extraction speeds the top's free registers (mostly wire) more than its gated branches (mostly balancing buffers), so the gated branches came out up to 37 ps late although global-route parasitics held them within 18 ps. The new trim stage corrects this by whole buffers of about 23 ps, so a branch can stay up to about 12 ps off (+16.5 ps worst after it).
- The top's hold margin at FF is thin (+4.3 ps), and flat timing, which found hold 4 to 6 ps worse inside a block than alone in other designs, has not been run on this build.
- The top's tree matches the partitions' 300 ps of inner latency with strings of delay buffers in every branch, so its branches share only the clock port and clock reconvergence pessimism removal gets nothing back. The top's 2,748 functional hold buffers sit mostly at the AXI and link port flops.
- The ir run places a partition's whole current on its M6 straps at the partition's centre line, and the new grid was sized against that placement. The partition's own analysis feeds the same straps as ideal sources. Neither is the real spread.
- The partition's setup margin fell from +9.1 to +6.1 ps in this build.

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
| `scripts/` | test runner, project checks (floorplan, scan chains, Vt, macro slack, IR sum), flat timing, clock report, bump feed points, layout picture |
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

`make test` prints one line per suite and closes with `N passed, N failed`. Each stage writes a database and a report to `build/LEVEL/` and is redone only when the content of its inputs changes. The continuous integration script `.ci/run` runs the tests, the function checks and coverage of both levels with mutants on the partition, the partition through placement with its floorplan check and the check's fault case, and `signoff run --early` on both levels. The last whole CI run, from a fresh clone of commit 54673a0 with an empty HOME and build folder, passed in 20 min 58 s.

## Open items

- The top's hold: a build with the hold buffer stage (1,478 buffers and a full reroute, about an hour at 14 threads) and with the chains re-stitched by leaf.
- The top's grid and bumps over the partitions, for the measured pin currents (a pitch near 35 um or less, specification section "Measured power and the bumps again"), then the top rebuilt from its floorplan.
- The top's gated branches after routing (plan 25 ps), and a tree whose branches share more than the clock port.
- The top's mutants in CI: the mutant analysis of the top needs about 14 GB a proof job, which the CI machine cannot run six at a time beside placement.
