# Hailsham-SBC

Hailsham-SBC is the return-band sub-band compressor of a cable digital-return node. It takes 12-bit converter samples of one 5 to 204 MHz return leg at 409.6 MS/s, splits them into 32 bands of 6.4 MHz with a 512-tap polyphase filter bank, codes a 2.2 dB-step scale factor per band, drops the bands that the carrier map marks empty, quantizes the rest from a pooled bit budget steered by the output buffer's fill, and packs sync-word frames onto a 32-bit AXI4-Stream port. An AHB-Lite slave gives the registers, the carrier map and the prototype filter. The block is one flat level, `sbc`, in ASAP7: a 1.0 GHz core clock with on-block 2:1 and 4:1 clocks, an asynchronous 312.5 MHz stream clock and a 200 MHz AHB clock, and nine SRAMs.

![Final layout of run r04](runs/r04-final.png)

*Cells of the routed and filled layout of run r04 by unit (`runs/r04-full-pass.rst`): SRAMs dark, window red, transform orange, div2 stages blue, packer and stream green, AHB registers purple, M7 reservation pale blue.*

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), integration is described in [doc/integration.rst](doc/integration.rst), and the plan's review is [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off. The RTL is frozen at commit dd3a2b4. The flow takes it to a routed, filled GDS with no router violation, and the whole sign-off run on that layout (run r04) passed 24 checks, among them the bench, coverage, mutants, gate-level simulation, equivalence, crossings, routing, DRC, LVS and power. It failed hold (27 SRAM inputs at FF in `func` by up to 7.3 ps, and scan-clock skew between trees in `shift`), clock slew on a few wide leaf nets, electrical limits on the test-mode select and on 46 leaf buffers, and static IR drop (3.60% against 3%). Each miss, its figure and its cause are in `signoff/pending` and `runs/r04-full-pass.rst`. An ECO stage for the timing, clock and electrical misses on the routed layout (`flow/eco.tcl`, `make eco`) is written but not yet in the chain to the final database. Its last round routed with no violation, and the flow's own extraction then read hold +4.35 ps at FF in `func` (−23.7 ps before); no GDS was written from it and it has not been through the sign-off command.

| Closed | Open |
|---|---|
| specification, interface, review table (`doc/`), RTL freeze | hold at FF (−7.3 ps, 27 SRAM inputs) and in `shift` (−469 ps, 303 endpoints; stream outputs −200 ps) |
| bit-exact reference model and case files | clock slew at TT on wide leaves (184.9 ps against 60) |
| RTL of every unit, nine SRAMs behind wrappers | test-mode select slew and leaf fanout (34 against 32) |
| testbench: 12 runs pass, bank rate 499.94 MS/s | static IR drop on VDD (3.60% against 3%) |
| coverage and mutants pass, no survivor; coverage in CI | core_clk skew at SS (87.1 ps against 80) |
| gate-level simulation, equivalence, RTL match, structure, crossings | the run record (`runs/signoff.csv`) |
| routing with no violation, DRC, LVS, grid, placement, macros, power | the ECO stage, and `make signoff` in one piece from a clean checkout |
| clock insertion within 350 and 420 ps, crossings within 40 ps | |
| scan shift simulation through all eight chains, four-state reset and divider phase simulations | |

## Targets and results

Figures come from the RTL of commit dd3a2b4 in run r04 (build folder `build/sbc`, flow of commit 84bf4e4, whose finish stage read the routed database), and the whole sign-off run `sbc` on it. Runs are described in `runs/`.

| Target (specification) | Bar | Measured | Run |
|---|---|---|---|
| sustained bank rate | at least 499 MS/s (eight window units, 500 MS/s) | 499.94 MS/s | sign-off run `sbc` (bench) |
| setup, every mode and corner, extracted, OCV and uncertainty | no violation | +24.9 ps (`func`, SS) | r04, sign-off `slack` |
| hold, every mode and corner | no violation | −7.3 ps (`func`, FF, 27 endpoints), −469 ps (`shift`, SS, 303 endpoints) (miss) | r04, sign-off `slack` |
| clock slew | 60 ps | 184.9 ps at TT on 180 pins (miss) | r04, sign-off `clocks` |
| slew, capacitance, fanout | Liberty and SDC limits | 15 pins over slew, 46 over fanout (miss) | r04, sign-off `electrical` |
| insertion delay at SS | 350 ps core, 420 ps divided | 265.9 / 342.6 ps mean / max core, 243.0 / 270.1 div2, 254.2 / 269.8 div4; FF 168.6 / 197.1 core | r04, `scripts/check_clocks.tcl` |
| skew per domain | 80 ps | core 87.1 at SS (miss), 35.1 at FF; div2 28.5, div4 17.3, hclk 0.1, link 10.6 at SS | r04, `scripts/check_clocks.tcl` |
| skew core to divided at crossing registers | 80 ps at SS and FF (40 in the plan) | 30.0 and 3.1 ps at SS, 22.4 and 7.5 ps at FF | r04, `scripts/check_clocks.tcl` |
| static IR drop per rail, each SRAM at 3 mW | under 3% | VDD 3.60% (miss) | r04, sign-off `ir` |
| power at the workload, SS | report | 81.6 mW | r04, sign-off `power` |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass, 716,470 um of wire | r04, sign-off run `sbc` |
| outline | 1.6 by 1, 52% starting utilization | 261.8 by 162.0 um core, 1.60, 51.6%; 53% after routing | r04 |
| signal layers | M1 to M7, a third of M7 reserved evenly | M2 to M7, 33.1% in 43 stripes | r04 |
| power mesh | M8 and M9 | M8 and M9 straps, pins on M9 | r04 |
| SLVT share | at most 35% of cells | 21.7% of 147,954 cells | r04, `scripts/check_floorplan.tcl` |
| scan | eight chains, lockup latches, no chain ending on a synchronizer | 8 chains (2,610 to 2,611, 402, 192 flops), 4 lockup latches, shifted pass | r04, `tests/scan_shift` |
| planned size | about 50,000 cells, corrected to 140,000 | 145,652 cells | r02, sign-off `size` |
| coverage | 90% of lines and branches | pass (93.3% by the design's own bench) | sign-off run `sbc` |
| mutants | 26 of 30 and 14 of 20 caught | pass | sign-off run `sbc` |
| control outputs after reset (four-state) | none unknown | 0 of 649 samples | `tests/reset_x` |
| divided clocks after reset | same phase every time | 596 resets, rise together 1 core cycle after release | `tests/divider_phase` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the reference model and its case files, runs the sign-off command on the sources (`signoff run signoff/sbc.toml --only lock,design,bench,mutants,coverage`), the divider phase and four-state reset simulations, the flow through global placement and scan stitching with its own checks, `signoff run --early` on the placed database, and the floorplan and scan script. On this machine `make ci` took 67 minutes from a clean checkout with an empty HOME, well above the 20 minutes that CI aims at.

`make place`, `make cts`, `make route` and `make finish` build the layout stage by stage under `build/sbc/`, each from the previous stage's saved database, and a stage is redone when its inputs' content changes. `make eco` writes the ECO stage's database from the routed one, beside the chain. `make signoff` rebuilds everything from a clean checkout to GDS, runs the whole sign-off, and then `make own-checks`: the floorplan and clock scripts on the final database at SS and FF, the scan shift simulation, and the four-state reset and divider phase simulations. It takes several hours (synthesis through hold repair about 1 hour, routing 50 minutes at 12 threads, the sign-off run 96 minutes at 6 jobs) and has not been run from a clean checkout in one piece.

Tools the project needs, all used where they are installed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU Make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its LEF, Liberty and GDS are read in place and never copied).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, its reference model and the SRAM simulation models |
| `model/` | the bit-exact reference model, the prototype generator and the case generator |
| `tests/` | case files (`tests/cases/`), the scan shift, divider phase and four-state reset simulations |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow, one file per stage |
| `scripts/` | the project's own checks of the layout |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, run records and the layout picture |
