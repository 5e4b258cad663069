# Hailsham-SBC

Hailsham-SBC is the return-band sub-band compressor of a cable digital-return node. It takes 12-bit converter samples of one 5 to 204 MHz return leg at 409.6 MS/s, splits them into 32 bands of 6.4 MHz with a 512-tap polyphase filter bank, codes a 2.2 dB-step scale factor per band, drops the bands that the carrier map marks empty, quantizes the rest from a pooled bit budget steered by the output buffer's fill, and packs sync-word frames onto a 32-bit AXI4-Stream port. An AHB-Lite slave gives the registers, the carrier map and the prototype filter. The block is one flat level, `sbc`, in ASAP7: a 1.0 GHz core clock with on-block 2:1 and 4:1 clocks, an asynchronous 312.5 MHz stream clock and a 200 MHz AHB clock, and nine SRAMs.

![Placement of run r02](runs/r02-place.png)

*Placement after scan stitching, run r02 (`runs/r02-final-rtl-placement.rst`): SRAMs dark, window red, transform orange, div2 stages blue, packer and stream green, AHB registers purple, M7 reservation pale blue.*

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), integration is described in [doc/integration.rst](doc/integration.rst), and the plan's review is [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off. The specification, reference model, RTL and testbench are complete, and the RTL passes the sign-off command's design, bench, coverage and mutant checks, with no surviving mutant. The flow reaches placement and scan stitching with every clock's setup slack within 5% of its period, and its constraints pass the command's early checks. The clock tree is built with the core and divided clocks matched at the crossing registers, but insertion at SS (about 480 ps) is above the 350 and 420 ps ceilings. Global routing left 16 overflows and nothing has been detail-routed, so routing, the GDS, DRC, LVS, power, IR drop, gate-level simulation, equivalence, crossings and sign-off timing are still open. RTL freeze has not been declared.

| Closed | Open |
|---|---|
| specification, interface, review table (`doc/`) | clock insertion at SS (480 ps against 350 ps, run r03) and core skew (88 ps) |
| bit-exact reference model and case files | global route overflow over the map SRAM |
| RTL of every unit, nine SRAMs behind wrappers | routing, fill, GDS and the hand-off views |
| testbench: 12 runs pass, bank rate 499.94 MS/s | whole sign-off run, `make signoff` end to end |
| coverage and mutants pass, no survivor | |
| divider phase and four-state reset simulations | scan shift simulation through every chain |
| constraints for `func` and `shift`, early sign-off pass | IR drop, power, SLVT share on the final layout |
| floorplan, power grid, placement, 8 scan chains, clock tree, own clock check | RTL freeze |

Open items with their figures are in `signoff/pending`.

## Targets and results

Figures come from the RTL of commit dd3a2b4, placed in run r02 and taken through the tree in run r03 with the flow of this commit; runs are described in `runs/`.

| Target (specification) | Bar | Measured | Run |
|---|---|---|---|
| sustained bank rate | at least 499 MS/s (eight window units, 500 MS/s) | 499.94 MS/s | bench `sustained`, sign-off run lead-mutants2 |
| core_clk setup at SS, placed, with scan, gates, OCV and uncertainty | within 5% of the period (−50 ps) on the way to sign-off | −33.0 ps, TNS −1,107 ps | r02 |
| div2_clk, div4_clk, link_clk, hclk setup at SS, placed | within 5% | +664.6, +697.7, +1,088.8, +1,583.3 ps | r02 |
| hold at FF | no violation | +6.7 ps after the tree and hold repair (2,318 buffers) | r03 |
| setup uncertainty 3% of each period, hold 10 ps, port budgets, 5% OCV | in the SDC | pass (sign-off early run, sdc 23 of 23) | r02 |
| outline | 1.6 by 1, 52% starting utilization | 261.8 by 162.0 um core, 1.60, 51.6% | r02 |
| signal layers | M1 to M7, a third of M7 reserved evenly | M2 to M7, 33.1% in 43 stripes | r02 |
| power mesh | M8 and M9 | M8 and M9 straps, pins on M9 | r02 |
| SLVT share | at most 35% of cells | 23.9% (synthesis) | r02 |
| insertion delay at SS | 350 ps core, 420 ps divided | 480, 471, 477 ps mean (miss); FF 281, 272, 271 ps | r03 |
| skew per domain at SS | 80 ps | core 88 (miss), div2 59, div4 27, hclk 9, link 20 ps | r03 |
| skew core to divided at crossing registers | 80 ps at SS and FF | 62 and 17.5 ps at SS, 31 and 2 ps at FF | r03 |
| global route | no overflow | 16 overflows on M4 over the map SRAM (stopped) | r03 |
| static IR drop per rail, each SRAM at 3 mW | under 3% | not run | open |
| planned size | about 50,000 cells, corrected to 140,000 | 145,652 cells | r02 |
| coverage | 90% of lines and branches | pass | sign-off run lead-mutants |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 (28 of 30 without the test-mode bench, which does not count at a release) | sign-off run survivors |
| control outputs after reset (four-state) | none unknown | 0 of 649 samples | `tests/reset_x` |
| divided clocks after reset | same phase every time | 596 resets, rise together 1 core cycle after release | `tests/divider_phase` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the reference model and its case files, runs the sign-off command on the sources (`signoff run signoff/sbc.toml --only lock,design,bench,mutants,coverage`), the divider phase and four-state reset simulations, the flow through global placement and scan stitching with its own checks, `signoff run --early` on the placed database, and the floorplan and scan script. `make place`, `make cts`, `make route` and `make finish` build the layout stage by stage under `build/sbc/`, each from the previous stage's saved database, and `make signoff` rebuilds everything from a clean checkout and runs the whole sign-off; it does not yet complete, because the route stage stops on global overflow. On this machine `make ci` took 67 minutes from a clean checkout with an empty HOME (the function checks about 20, synthesis through scan stitching of 145,652 cells and its checks about 40, the early run about 5), well above the 20 minutes that CI aims at.

Tools the project needs, all used where they are installed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU Make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its LEF, Liberty and GDS are read in place and never copied).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, its reference model and the SRAM simulation models |
| `model/` | the bit-exact reference model, the prototype generator and the case generator |
| `tests/` | case files (`tests/cases/`), the divider phase and four-state reset simulations |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow, one file per stage |
| `scripts/` | the project's own checks of the layout |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, run records and the layout picture |
