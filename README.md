# Khunjerab-ROP

Khunjerab-ROP is the blend unit of one GPU render backend. It takes a 128-bit stream of fragment pairs with their kill masks, blends every covered pixel with the destination held in a write-back cache of 4,096 pixels, and writes lines back to the L2 over a 256-bit AXI4 master. It runs the 16 blend modes of the W3C compositing model in 10-bit fixed point and blends two pixels per clock on hits. It is built in ASAP7 at 1.0 GHz as a top level (`rop_top`) holding four copies of one hardened partition (`rop_part`), each with four `fakeram7_256x32` banks, with full scan and March C- memory BIST.

![Routed partition (left) and top level with its clock tree (right)](runs/layout.png)

The picture shows the routed partition (run 10) and the top after its clock tree in trial run 9, cells colored by unit (blend datapath orange, input queue blue, tag store green, tracker magenta, collars purple, fill and evict yellow; at the top, fragment FIFO blue, kill FIFO cyan, distributor green, AXI arbiter yellow, APB magenta, BIST orange). Partitions are dark gray and the banks are outlined. It is drawn by `scripts/layout_picture.py` from `build/rop_part/6_final.odb` and the trial's `build/rop_top/4_cts.odb`.

## Status

The design is **not signed off**. The partition is routed to GDS and has had its first full `signoff` run (run 11): 21 checks pass, and setup (-0.9 ps at one endpoint), clock slew, routing, DRC, LVS and gate-level simulation failed. Gate-level simulation was a bench fault and passes since (all 24 items, `--only bench,gatesim`); the other five stand in `signoff/pending` with their figures. The top has been rebuilt from its floorplan on the routed partition's views and was in detailed routing when these figures were taken, so no GDS or full run of the top exists yet, nor flat timing on extracted parasitics or the summed IR drop.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Hit throughput, tile order | at least 2,000 pixels per 1,000 cycles | 2,000 | bench run `workload` (RTL) |
| Hit throughput, scanline order and 24-way share | 2,000 | 2,000 and 2,000 | bench runs `scanline`, `share` |
| Hit latency, north port to bank | at most 24 cycles | 11 | `tests/directed` latency |
| Read-to-write latency L | at most 32 cycles | 25 | `tests/directed` tracker |
| BIST, March C- on 16 macros, RTL | within 12,000 cycles | 3,866 (bench), 4,710 (all lines dirty) | bench run `bist`, `tests/top` |
| BIST on the assembled netlist, with one faulty macro | all pass, done within 12,000, the fault on exactly its macro | 2,645 cycles, fault reported on macro 6 only | `make bist-gate` on the clock tree netlists |
| Scan chains, 20, each at most 2,000 flops | shift clean through all 20 | 1,913 to 1,914 per partition chain, 1,572 to 1,573 at the top, all 20 shift clean | `make scan-sim`, `make check-scan-chains` on the clock tree netlists |
| Control outputs known after reset (four-state) | none X or Z | pass, six payload buses listed | `make reset-x` |
| Coverage, lines and branches | at least 90% | partition 99.74% / 99.07%, top 99.86% / 99.30% | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 17 of 20 (partition) | `signoff --only mutants` |
| Partition setup, sign-off, all modes | no negative slack | -0.9 ps at SS in func and mbist (one endpoint); shift +4,667 ps | run 11 |
| Partition hold, sign-off, SS / TT / FF | no negative slack | +26.8 / +20.7 / +9.7 ps | run 11 |
| Partition setup after the ECO stage | no negative slack | +14.4 ps at SS in the flow (two flavour swaps); the sign-off slack check passes every mode and corner | `flow/eco.tcl`, second sign-off run at commit 74af14b |
| Partition clock | latency, skew, slew limit 60 ps | 327.7 ps, 40.3 ps, slew 70.6 ps at TT on 28 pins | run 11 |
| Partition IR drop | 0.5% share of the 2% | 0.43% | run 11 |
| Partition power | | 30.3 mW (banks 17.3 mW) | run 11 |
| Partition routing and DRC | clean | 20,155 router markers, corner spacing and V1 enclosure in the deck | run 11 |
| Partition LVS | clean | 6 short M2 pieces missing from the GDS | run 11 |
| Top setup and hold after global routing, on the routed partition's views (flow timer) | no negative slack | +21.3 ps SS / +0.4 ps FF, no overflow | run 13 |
| SLVT share per level | at most 35% | partition 12.3% (routed), top 3.0% (clock tree) | `make check-vt` |
| Partition outline | 54% start, height 1.3 x width | 54%, 107.78 x 140.40 um core, 60.7% routed | `make check-final-part` |
| Channel between stacked partitions | at most 10 um | 9.96 um in both columns | `make check-floorplan-top` |
| Functional macro path slack | at least 50 ps | 607.5 ps setup at SS, 12.5 ps hold at FF (routed partition, flow extraction) | `make check-macro-slack` |
| Partition cells | 27,000 estimated | 45,844 synthesized, 55,995 after repair | runs 2 and 8 |
| Top: routing, GDS, full run; flat timing; IR sum | | not run | open |

The partition's figures come from runs 7 to 11, built by the flow of commit 44a4a7b and signed off at commit 1675cfd; the ECO stage came after (commit 0f843ad), and a second full run on the partition rebuilt with it (`make final-part`, setup +14.4 ps and hold +7.8 ps in the flow) had passed its slack check and the checks before it when this was written. The top's come from runs 12 and 13 (flow of commit 0f843ad on the routed partition's views), and its picture and SLVT share from trial run 9 (commit a18d539, previous partition views). The netlist simulations ran on the clock tree databases of runs 7 and 9. Function figures are from the RTL of commit 7f64a67. Runs are listed in [runs/](runs/README.rst). The SRAM has a typical timing view only, so every timing figure that involves a bank is an estimate.

Known weaknesses of this pass:

- Hold repair adds about 8,900 buffers in the partition and 9,000 at the top. Each scan hop runs straight from one flop's QN to the next SI, which leaves about 16 ps of hold slack at FF with no skew, below the partition flow's 15 ps margin plus the spread between gate branches. A chain order that keeps each gate's registers together would remove most of them; it is not made yet (runs/004).
- The partition's detailed routing starts from 15,967 violations, mostly M2 end-of-line keep-outs, and took 2 h 23 min on 8 threads. The sign-off router check then finds corner spacing markers that the flow's router did not report; the cause is not known.
- Gate-level simulation failed in run 11 because the bench held both resets high for the first 10 ns, when a random start let the unit issue an AXI write. The bench now asserts both resets from power-up and leaves the first clock edge unjudged, and all 24 gate-level items pass on the partition (commit 72f663f); the top's gate-level run has not been made.
- Four partitions at 30.3 mW each already exceed the 100 mW the top's grid and bumps were sized for.
- The top's free registers spread about 50 ps at FF over the L, and the trial's flat timing put the partitions' registers 33 to 125 ps after the top's (with the previous partition views). The routed views and the partitions' measured latency are meant to remove the offset; `make clock-report` will show whether they do.
- The hand-off SDCs source the sign-off tool's `sdc.tcl` for their port budgets.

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
    make handoff                    # GDS, LEF, Liberty per corner, netlists, SPEF and SDC of the top
    make -k checks                  # project checks on the final databases
    make scan-sim bist-gate reset-x # netlist simulations of the assembled unit
    make flat-timing clock-report   # flat timing across both levels, clock figures against the plan
    signoff run signoff/rop_part.toml
    signoff run signoff/rop_top.toml

`make test` prints one line per suite and closes with `N passed, N failed`. Each stage writes a database and a report to `build/LEVEL/` and is redone only when the content of its inputs changes. The continuous integration script `.ci/run` runs the tests, the function checks and coverage of both levels with mutants on the partition, the partition through placement with its floorplan check and the check's fault case, and `signoff run --early` on both levels. A trial run from a fresh clone of commit 2455427 took about 25 minutes; coverage has been added since, which adds about 5 minutes at two jobs, so CI is now expected near 30 minutes and has not been timed again.

## Open items

- Detailed routing, fill, GDS and the routed partition views; then the top rebuilt on those views, routed, and the hand-off views.
- Full `signoff` runs of both levels, flat timing on extracted parasitics in all three modes, the IR sum, and the project checks on the final databases.
- The hold-buffer count (chain order by gate branch), and any misses the full runs find.
- RTL freeze, which waits for the full runs.
- CI duration, now above the 20 minutes aimed at.
