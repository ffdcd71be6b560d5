# Khunjerab-ROP

Khunjerab-ROP is the blend unit of one GPU render backend. It takes a 128-bit stream of fragment pairs with their kill masks, blends every covered pixel with the destination held in a write-back cache of 4,096 pixels, and writes lines back to the L2 over a 256-bit AXI4 master. It runs the 16 blend modes of the W3C compositing model in 10-bit fixed point and blends two pixels per clock on hits. It is built in ASAP7 at 1.0 GHz as a top level (`rop_top`) holding four copies of one hardened partition (`rop_part`), each with four `fakeram7_256x32` banks, with full scan and March C- memory BIST.

![Final partition (left) and final top level (right)](runs/layout.png)

The picture shows the signed-off partition (run 25) and the top as taken to GDS for run 26, cells colored by unit (blend datapath orange, input queue blue, tag store green, tracker magenta, collars purple, fill and evict yellow; at the top, fragment FIFO blue, kill FIFO cyan, distributor green, AXI arbiter yellow, APB magenta, BIST orange). Partitions are dark gray and the banks are outlined. It is drawn by `scripts/layout_picture.py` at 2 pixels per um from `build/rop_part/6_final.odb` and `build/rop_top/6_final.odb`.

## Status

The design is **not signed off** as a whole. Both levels were built again from the sources, side by side, and both have GDS. The partition is signed off: run 25 ended `SIGNOFF PASS rop_part: 27 passed` with the same figures as run 19, which it repeats exactly. The top's first full `signoff` run (run 26) fails on hold, slew, one unbounded scan crossing and the rtl comparison, besides three items that have since been mended (two gaps in the configuration, and levels, which the partition's run had not yet given), and flat timing across both levels (run 27) misses hold at FF by 4.7 ps on partition-to-top links. Every miss stands in `signoff/pending` with its figure. The RTL is frozen at commit 59991c6 (section "RTL freeze" of `doc/spec.rst`); no report, review or test has called for a change since.

Run 25 (partition): setup +5.3 ps at SS, hold +6.3 ps at FF, power 30.3 mW, no judged DRC marker, LVS clean, IR drop within its 0.5%, mutants 29 of 30 and 19 of 20. Run 26 (top, `SIGNOFF FAIL rop_top: 22 passed`) passed lock, design, bench, placement, size, grid, macros, routing, parasitics, corners, lvs, drc, power, ir, coverage, equiv, clocks, exceptions, sdc, gatesim, mutants and goals, and failed the following.

| Check | Run 26 | State |
|---|---|---|
| structure | 17 reserved fragment bits unread, 40 fixed AXI burst fields constant, not listed | listed under `[[allow]]` with reasons, structure alone passes 7 of 7 |
| crossings | 49 crossings unlisted (scan data into the partitions outside shift, the error echo, the BIST result), two entries matching nothing | entries written, crossings alone passes 8 of 8 |
| constrained | the clk-to-pclk scan hop into `u_apb/cycles_copy[6]` SI has no bound in func and mbist | open |
| levels | the partition's run had not yet judged its GDS when the top's run started beside it | passes alone (1 of 1) now that run 25 has ended |
| rtl | final netlist against the RTL: 24 outputs (`axi_wstrb`), 1,624 register next states and 62 inputs of `u_part_sw` differ; equiv and gatesim pass | open, not analysed |
| electrical | 35 pins over the 320 ps slew limit at SS, worst 370.9 ps | open; the setup ECO's new slew pass cleared all 35 on a copy (not built yet) |
| slack, hold | -2.3 ps at FF in func and mbist (one scan hop), -107.1 ps at SS in shift (port `tst_scan_in[17]`) | open; the hold buffer stage, now in the flow, gave +1.6 ps at FF in trial run 24 |

| Target | Specification | Measured | Where |
|---|---|---|---|
| Hit throughput, tile order | at least 2,000 pixels per 1,000 cycles | 2,000 | bench run `workload` (RTL) |
| Hit throughput, scanline order and 24-way share | 2,000 | 2,000 and 2,000 | bench runs `scanline`, `share` |
| Hit latency, north port to bank | at most 24 cycles | 11 | `tests/directed` latency |
| Read-to-write latency L | at most 32 cycles | 25 | `tests/directed` tracker |
| BIST, March C- on 16 macros, RTL | within 12,000 cycles | 3,893 (bench), 4,710 (all lines dirty) | bench run `bist`, `tests/top` |
| BIST on the assembled netlist, with one faulty macro | all pass, done within 12,000, the fault on exactly its macro | 2,645 cycles, the stuck bit reported on `u_part_ne` bank 2 alone | `make bist-gate` on the final netlists of runs 25 and 26 |
| Scan chains, 20, each at most 2,000 flops | shift clean through all 20 | 1,913 to 1,914 per partition chain, 1,572 to 1,573 at the top; 36,903 flops shift clean through all 20 | `make check-scan-chains`, `make scan-sim` on runs 25 and 26 |
| Control outputs known after reset (four-state) | none X or Z | pass, six payload buses listed | `make reset-x` |
| Coverage, lines and branches | at least 90% | partition 99.74% / 99.07%, top 99.86% / 99.30% | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 control | partition 29 of 30 and 19 of 20, top 28 of 30 and 16 of 20; survivors argued in doc/design_review.rst | runs 25, `signoff --only mutants` |
| Partition setup, sign-off, all modes | no negative slack | +5.3 ps at SS in func and mbist | run 25 |
| Partition hold, sign-off | no negative slack | +6.3 ps at FF after the hold ECO | run 25 |
| Partition clock slew at TT | at most 60 ps | 47.4 ps (clock slew ECO, 9 leaves split) | run 16, same routing as run 25 |
| Partition power | | 30.3 mW (banks 17.3 mW) | run 25 |
| Partition routing, DRC, LVS | clean | 0 router markers, 0 judged DRC markers, LVS clean | run 25 |
| Top routing | clean | detailed routing clean (0 violations) in 1 h 36 min at 7 threads | run 22 |
| Top clock slew at TT | at most 60 ps | 40.7 ps worst register clock pin, no leaf split | run 26 (flow's clock slew stage) |
| Top setup, sign-off | no negative slack | +34.7 ps, every mode and corner | run 26 |
| Top routing, DRC, LVS, power | clean | 0 judged DRC markers, LVS clean, 8.0 mW without the partitions | run 26 |
| Top hold, sign-off | no negative slack | -2.3 ps at FF (func, mbist), -107.1 ps at SS (shift) | run 26 |
| Flat timing, both levels, three modes | no negative slack | setup +5.3 ps at SS; hold -4.7 ps at FF (func, mbist), -107.1 ps at SS and -46.0 ps at FF (shift) | run 27, `make flat-timing FLAT_SOURCE=flow` |
| Clock plan, both levels | skew, insertion, gated branches, partition pin lead | partition within plan; top clk skew 118.0 ps at SS (plan 80), gated branches up to 92.7 ps from the free registers (plan 25); partitions' registers -13.2 to +6.0 ps from the top's (plan met) | `make clock-report CLOCK_STAGE=6_final FLAT_SOURCE=flow` |
| SLVT share per level | at most 35% | partition 12.3%, top 2.8% | `make check-vt` on runs 25, 26 |
| Partition outline | 54% start, height 1.3 x width | 54%, 107.78 x 140.40 um core, 60.2% routed | `make check-final-part` |
| Channel between stacked partitions | at most 10 um | 9.96 um in both columns | `make check-final-top` |
| Functional macro path slack | at least 50 ps | 604.6 ps setup at SS, 11.7 ps hold at FF | `make check-macro-slack` on run 25 |
| Partition cells | 27,000 estimated | 45,844 synthesized, 56,004 routed | run 25 |
| IR drop, both levels added | 2% per rail | VDD 0.427% + 0.574% = 1.001%, VSS 0.390% + 0.645% = 1.035% | `make check-ir` on runs 25 and 26 |

The figures come from the flow of commit b08073d (the top's sign-off configuration of run 26 is the one before it, f6e4b98), on the RTL frozen at commit 59991c6 and the bench of commit 6988072. The scan and BIST netlist simulations ran on the final netlists of runs 25 and 26. Runs are listed in [runs/](runs/README.rst). The SRAM has a typical timing view only, so every timing figure that involves a bank is an estimate.

Known weaknesses of this pass:

- The top's tree ends its branches up to 90 ps apart at FF, so scan hops between branches need long strings of hold buffers, and after routing 188 endpoints were under 4 ps. Flavour swaps brought the worst from -12.6 ps to -2.3 ps. The hold buffer stage (`flow/rop_top/hold_fix.tcl`) stopped on a pin without access point in its incremental route (run 23); with a full reroute on the guides it routed clean and brought hold to +1.6 ps at FF before any swap (run 24, a trial on a copy of the build). It is in the flow from commit 0ceef43, and the top has not been built with it yet.
- The scan input `tst_scan_in[17]` reaches its first flop 107 ps short of hold at SS in shift, against the port budget.
- The top is placed, clocked and routed on the partition's clock-tree views, whose mean register latency (304.1 ps at SS, placement parasitics) is above the routed partition's (291.4 ps), so the partitions' registers sit about 13 ps ahead of where the top's balancing put them, and flat timing finds partition-to-top links 4.7 ps short of hold at FF that the top's sign-off, on the routed partition's views, passes.
- The top's gated branches were balanced to within 23 ps on placement parasitics, but after routing the worst (the arbiter's fill gate) ends 92.7 ps from the free registers at SS, which sets the 118 ps skew and the scan-hop hold misses. The balancing should be repeated on global-route parasitics, or checked after routing.
- The partition's hold margin at FF is 6.3 ps, reached by two flavour swaps after its clock slew ECO moved two held-entry branches 38 ps apart (runs/012). Its leaf clock nets are routed on M2 and M3 where their sinks lie on both sides of a bank (runs/009).
- Hold repair adds about 8,900 buffers in the partition and 8,800 at the top, mostly on direct scan hops.
- Detailed routing is slow: 1 h 52 min for the partition and 1 h 36 min for the top, and the partition's clock slew ECO reroutes the whole die incrementally (1 h 15 min).
- Four partitions at 30.3 mW each already exceed the 100 mW the top's grid and bumps were sized for.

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
    make handoff                    # hand-off views of both levels in build/handoff (doc/integration.rst)
    make -k checks                  # project checks on the final databases
    make scan-sim bist-gate reset-x # netlist simulations of the assembled unit
    make flat-timing clock-report   # flat timing across both levels, clock figures against the plan
    signoff run signoff/rop_part.toml
    signoff run signoff/rop_top.toml

`make test` prints one line per suite and closes with `N passed, N failed`. Each stage writes a database and a report to `build/LEVEL/` and is redone only when the content of its inputs changes. The continuous integration script `.ci/run` runs the tests, the function checks and coverage of both levels with mutants on the partition, the partition through placement with its floorplan check and the check's fault case, and `signoff run --early` on both levels. The last whole CI run, from a fresh clone of commit 91ec3de with an empty HOME and build folder, passed in 17 min 43 s.

## Open items

- The top's hold: a build with the hold buffer stage in the flow (trial run 24), then the scan input of chain 17.
- The top's slew at SS after routing (35 pins, worst 370.9 ps): one flavour swap of each of the 35 drivers clears them all on the flow's timer without moving setup or hold; the setup ECO has that pass from commit 47d3370 (trial on a copy of run 26's database, runs/013), and no build has used it yet.
- The top's rtl check (final netlist against the RTL), not analysed yet.
- A whole `signoff run signoff/rop_top.toml` with the mended configuration, after the partition's.
- The partition's clock stage: split leaves that straddle a bank and a buffer at each bank's clock pin, so that the clock slew ECO is not needed.
- The hold-buffer count (chain order by gate branch).
