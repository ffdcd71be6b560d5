# Khunjerab-ROP

Khunjerab-ROP is the blend unit of one GPU render backend. It takes a 128-bit stream of fragment pairs with their kill masks, blends every covered pixel with the destination held in a write-back cache of 4,096 pixels, and writes lines back to the L2 over a 256-bit AXI4 master. It runs the 16 blend modes of the W3C compositing model in 10-bit fixed point and blends two pixels per clock on hits. It is built in ASAP7 at 1.0 GHz as a top level (`rop_top`) holding four copies of one hardened partition (`rop_part`), each with four `fakeram7_256x32` banks, with full scan and March C- memory BIST.

![Placed partition (left) and top level (right)](runs/layout.png)

The picture shows both levels after global and detailed placement, cells colored by unit (blend datapath orange, input queue blue, tag store green, tracker magenta, collars purple, fill and evict yellow; at the top, fragment FIFO blue, kill FIFO cyan, distributor green, AXI arbiter yellow, APB magenta, BIST orange). Partitions and banks are dark gray. It comes from placement runs 2 and 5 recorded in [runs/](runs/README.rst).

## Status

The design is **not signed off**. Its RTL, testbench, models, constraints and flow are complete to placement and clock tree at both levels. Routing, GDS, the partition views from a routed block, scan stitching, flat timing and the full `signoff` runs have not been done yet, so every layout, decks and most timing checks are open.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Hit throughput, tile order | at least 2,000 pixels per 1,000 cycles | 2,000 | bench run `workload` (RTL) |
| Hit throughput, scanline order and 24-way share | 2,000 | 2,000 and 2,000 | bench runs `scanline`, `share` |
| Hit latency, north port to bank | at most 24 cycles | 11 | `tests/directed` latency |
| Read-to-write latency L | at most 32 cycles | 25 | `tests/directed` tracker |
| BIST, March C- on 16 macros | within 12,000 cycles | 3,866 (bench), 4,710 (all lines dirty) | bench run `bist`, `tests/top` |
| Scan flops per level | at most 8,000 (7,600 planned) | partition 7,653, top 6,299 | placement reports |
| Partition setup at SS, placed | WNS no worse than -50 ps | +18.4 ps | partition placement run 2 |
| Setup and hold at SS and FF after the clock tree (flow timer) | no negative slack | partition +12.3 / +12.6 ps, top +1.9 / +14.0 ps | runs 4 and 6 |
| Top setup at SS, placed | WNS no worse than -50 ps | +52.8 ps | top placement run 5 |
| Partition cells | 27,000 estimated | 45,844 synthesized | partition synthesis |
| Top cells (own logic) | 15,000 estimated | 18,198 synthesized | top synthesis |
| SLVT share per level | at most 35% | partition 14.8%, top 3.7% (placed) | runs 2 and 5 |
| Partition outline | 54% start, height 1.3 x width | 54%, 108.2 x 140.9 um core | `make check-floorplan-part` |
| Channel between stacked partitions | at most 10 um | 9.96 um | `make check-floorplan-top` |
| Setup and hold at SS and FF, routed, all modes | no negative slack | not run | open |
| Static IR drop | 2% per rail | not run | open |
| DRC, LVS, antennas | clean | not run | open |

Figures are from commit 2455427 and the runs named in [runs/](runs/README.rst), which were made on the same flow and RTL files. The SRAM has a typical timing view only, so every timing figure that involves a bank is an estimate.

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
| `scripts/` | test runner, floorplan and scan check, layout picture |
| `runs/` | run table, run records and the layout picture |

## Tools

The flow needs OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, rumur for `make model`, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

## Use

    make test                       # unit and directed tests (the test command)
    make model                      # Murphi models, outside CI, about 3 minutes
    make place                      # both levels through placement
    make check-floorplan-part       # floorplan and scan targets of the placed partition
    signoff run signoff/rop_part.toml --only lock,design,bench,mutants

`make test` prints one line per suite and closes with `N passed, N failed`. The continuous integration script `.ci/run` runs the tests, the function checks of both levels with mutants on the partition, the partition through placement with its floorplan check, and `signoff run --early` on both levels. A trial run from a fresh clone of commit 2455427 took about 25 minutes, most of it the partition's mutants (11 minutes) beside its placement; the tests, the function checks of both levels, the partition's mutants and floorplan check, and both early runs passed there. The floorplan check's fault case could not run in that trial, because the flow locks the banks it turns; after the fix in commit 0d37a2a it ran in the same clone and the check failed on the turned bank as it should.

## Open items

- Routing, GDS and the hand-off views (GDS, routed LEF, Liberty per corner, SPEF, netlist) at both levels.
- Scan chain stitching (four chains per partition, four at the top, lockup latch at the pclk to clk change), the scan shift simulation through all 20 chains, and the four-state reset simulation.
- Full `signoff` runs of both levels, flat timing across the levels in all three modes, static IR drop, the 50 ps macro path margin, BIST on the assembled netlist.
- Coverage in CI and RTL freeze.
