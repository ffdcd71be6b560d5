# Khunjerab-ROP

Khunjerab-ROP is the blend unit of one GPU render backend. It takes a 128-bit stream of fragment pairs with their kill masks, blends every covered pixel with the destination held in a write-back cache of 4,096 pixels, and writes lines back to the L2 over a 256-bit AXI4 master. It runs the 16 blend modes of the W3C compositing model in 10-bit fixed point and blends two pixels per clock on hits. It is built in ASAP7 at 1.0 GHz as a top level (`rop_top`) holding four copies of one hardened partition (`rop_part`), each with four `fakeram7_256x32` banks, with full scan and March C- memory BIST.

![Routed partition (left) and routed top level (right)](runs/layout.png)

The picture shows the routed partition after its clock slew ECO (run 15) and the top after detailed routing (run 17), cells colored by unit (blend datapath orange, input queue blue, tag store green, tracker magenta, collars purple, fill and evict yellow; at the top, fragment FIFO blue, kill FIFO cyan, distributor green, AXI arbiter yellow, APB magenta, BIST orange). Partitions are dark gray and the banks are outlined. It is drawn by `scripts/layout_picture.py` at 2 pixels per um from `build/rop_part/6_final.odb` and `build/rop_top/5_route.odb`.

## Status

The design is **not signed off** as a whole. The partition is: run 19 (its hold ECO after run 16) ended `SIGNOFF PASS rop_part: 27 passed` with no pending row for the partition. The top has been routed clean (run 17), but that top's clock slew ECO stopped twice in the router, and the flat timing of run 18 showed why its tree needed it: the partitions' clock pins were left out of the branch balancing, so their registers were clocked 115 to 130 ps ahead of the top's. With the pins balanced (runs 20 and 21, a trial from run 13's placement) the top reached global routing without overflow at +9.9 ps setup and +4.0 ps hold, with 34 to 36 ps of slew at the partitions' pins. The whole unit is being built again from the sources with that fix, both levels side by side (the top on views of the partition's clock tree); until that build ends the top has no GDS, no full `signoff` run, no flat timing on its final parasitics and no summed IR drop, so those items stay open in `signoff/pending`.

Run 19 (the partition of run 15 with two hold swaps, 69 minutes): setup +5.3 ps at SS, hold +6.3 ps at FF, power 30.3 mW; run 16 on the same routing: clock slew 47.4 ps at TT, skew 37.7 ps, latency 328.8 ps at SS, no router or judged DRC marker, LVS clean, IR drop 0.43%, mutants 29 of 30 and 19 of 20.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Hit throughput, tile order | at least 2,000 pixels per 1,000 cycles | 2,000 | bench run `workload` (RTL) |
| Hit throughput, scanline order and 24-way share | 2,000 | 2,000 and 2,000 | bench runs `scanline`, `share` |
| Hit latency, north port to bank | at most 24 cycles | 11 | `tests/directed` latency |
| Read-to-write latency L | at most 32 cycles | 25 | `tests/directed` tracker |
| BIST, March C- on 16 macros, RTL | within 12,000 cycles | 3,893 (bench), 4,710 (all lines dirty) | bench run `bist`, `tests/top` |
| BIST on the assembled netlist, with one faulty macro | all pass, done within 12,000, the fault on exactly its macro | 2,645 cycles, fault reported on macro 6 only | `make bist-gate` on the clock tree netlists |
| Scan chains, 20, each at most 2,000 flops | shift clean through all 20 | 1,913 to 1,914 per partition chain, 1,572 to 1,573 at the top, all 20 shift clean | `make scan-sim` on the clock tree netlists; `make check-scan-chains-part` on run 15 |
| Control outputs known after reset (four-state) | none X or Z | pass, six payload buses listed | `make reset-x` |
| Coverage, lines and branches | at least 90% | partition 99.74% / 99.07%, top 99.86% / 99.30% | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 control | 29 of 30, 19 of 20 (partition); the two survivors are equivalent (doc/design_review.rst) | `signoff --only mutants,bench` |
| Partition setup, sign-off, all modes | no negative slack | +5.3 ps at SS in func and mbist; shift above +4.6 ns | runs 15, 16 |
| Partition hold, sign-off | no negative slack | +6.3 ps at FF after the hold ECO (+0.1 ps before it, runs 15, 16) | run 19 |
| Partition clock slew at TT | at most 60 ps | 47.4 ps (clock slew ECO, 9 leaves split) | run 16 |
| Partition IR drop | 0.5% share of the 2% | 0.43% | runs 14, 15 |
| Partition power | | 30.3 mW (banks 17.3 mW) | runs 14, 15 |
| Partition routing, DRC, LVS | clean | 0 router markers, 0 judged DRC markers, LVS clean | runs 14, 15 |
| Top routing | clean | detailed routing clean (0 violations, 361,270 um) before the clock fix | run 17 |
| Top clock slew at TT | at most 60 ps | 271.9 ps at three partition clock pins (run 17); 33.7 to 35.8 ps at the pins and 45.8 ps worst with the pins balanced, global routing estimate | runs 17, 21 |
| Top setup and hold after global routing (flow timer) | no negative slack | +9.9 ps SS / +4.0 ps FF, no overflow, with the pins balanced | run 21 |
| SLVT share per level | at most 35% | partition 12.3% (run 15), top 3.0% (clock tree) | `make check-vt` |
| Partition outline | 54% start, height 1.3 x width | 54%, 107.78 x 140.40 um core, 60.7% routed | `make check-final-part` |
| Channel between stacked partitions | at most 10 um | 9.96 um in both columns | `make check-floorplan-top` |
| Functional macro path slack | at least 50 ps | 604.6 ps setup at SS, 11.7 ps hold at FF | `make check-macro-slack` on run 15 |
| Partition cells | 27,000 estimated | 45,844 synthesized, 56,004 routed | run 15 |
| Top: GDS, full run; flat timing; IR sum | | not run | open |

The partition's figures come from runs 14 to 16: the flow of commit 64ebfd1 on the detailed routing of run 10 (flow of commit 44a4a7b), with run 16 on commit 9f24b88 and the partition's last pending row removed (committed with these figures). Run 19 is the flow of commit 2bb38c4 (the hold ECO) from the partition's ECO stage. The top's routing figures come from run 17 (flow of commit 64a9a58, constraints of the same commit), its flat timing from run 18 on that routing, its clock and global routing figures from runs 20 and 21 (the clock stage that commit 692d6b6 carries, on the flow of commit 29d17ef) and its SLVT share from trial run 9. The netlist simulations ran on the clock tree databases of runs 7 and 9. Function figures are from the RTL of commit 7f64a67 and the bench of commit bbb48af. Runs are listed in [runs/](runs/README.rst). The SRAM has a typical timing view only, so every timing figure that involves a bank is an estimate.

Known weaknesses of this pass:

- The partition's hold margin at FF is 6.3 ps in sign-off, reached by two flavour swaps after the clock slew ECO moved two held-entry branches 38 ps apart (runs/012). The clock stage should split leaves that straddle a bank, and give each bank its own buffer at its clock pin; a trial of that, outside the flow, brought the worst clock pin to 32.9 ps at global route, but needs a new detailed routing of the partition (runs/009).
- The top's own gated branches end 34.1 ps from its free registers at SS against a plan of 25 ps (run 20, `make clock-report`).
- The top is placed, clocked and routed on the partition's clock-tree views, whose mean register latency (304.1 ps at SS, placement parasitics) is above the routed partition's (291.4 ps in run 19), so the partitions' registers sit about 13 ps ahead of where the top's balancing put them at SS.
- The partition's leaf clock nets are routed on M2 and M3 where their sinks lie on both sides of a bank, although the clock layers are M4 to M6 (runs/009).
- Hold repair adds about 8,900 buffers in the partition and 9,000 at the top, mostly on direct scan hops, which leave about 16 ps of hold slack at FF without skew, below the partition flow's 15 ps margin plus the spread between gate branches (runs/004).
- Detailed routing is slow: 2 h 23 min for the partition, 2 h 06 min for the top, and each clock slew ECO reroutes the whole die incrementally (1 h 35 min for the partition).
- Four partitions at 30.3 mW each already exceed the 100 mW the top's grid and bumps were sized for.
- The top's free registers spread about 50 ps at FF over the L.
- The hand-off SDCs source the sign-off tool's `sdc.tcl` for their port budgets.
- Gate-level simulation of the assembled top and the netlist simulations on the final databases have not been run.

The partition is 1.7 times its cell estimate at `BLEND_SLICES = 2`. The blend datapath alone is about 26,000 cells (unpremultiply by table, two channel slices with division and square-root tables, the non-separable unit with two reciprocal tables, and two recombine multipliers), and the 24-beat queue and fully associative tag store add about 14,000. One slice would bring the partition near 40,000 cells but lowers the unit to 4/3 pixels per clock, below the locked throughput goal, so the parameter stays at 2 and nothing was cut or padded.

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
    make handoff                    # GDS, LEF, Liberty per corner, netlists, SPEF and SDC of the top
    make -k checks                  # project checks on the final databases
    make scan-sim bist-gate reset-x # netlist simulations of the assembled unit
    make flat-timing clock-report   # flat timing across both levels, clock figures against the plan
    signoff run signoff/rop_part.toml
    signoff run signoff/rop_top.toml

`make test` prints one line per suite and closes with `N passed, N failed`. Each stage writes a database and a report to `build/LEVEL/` and is redone only when the content of its inputs changes. The continuous integration script `.ci/run` runs the tests, the function checks and coverage of both levels with mutants on the partition, the partition through placement with its floorplan check and the check's fault case, and `signoff run --early` on both levels. The last whole CI run on this machine passed in 1,154 s (about 19 minutes).

## Open items

- The top: its clock slew ECO, ECO, fill and GDS, the hand-off views, its full `signoff` run, flat timing on extracted parasitics in all three modes, the clock report against the plan, the IR sum, and the project checks and netlist simulations on the final databases.
- The partition's clock stage: split leaves that straddle a bank and a buffer at each bank's clock pin, so that the clock slew ECO is not needed and hold keeps its margin; then a new detailed routing.
- The hold-buffer count (chain order by gate branch).
- RTL freeze, which waits for the top's full run.
