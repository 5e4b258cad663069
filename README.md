# Hailsham-SBC

Hailsham-SBC is the return-band sub-band compressor of a cable digital-return node. It takes 12-bit converter samples of one 5 to 204 MHz return leg at 409.6 MS/s, splits them into 32 bands of 6.4 MHz with a 512-tap polyphase filter bank, codes a 2.2 dB-step scale factor per band, drops the bands that the carrier map marks empty, quantizes the rest from a pooled bit budget steered by the output buffer's fill, and packs sync-word frames onto a 32-bit AXI4-Stream port. An AHB-Lite slave gives the registers, the carrier map and the prototype filter. The block is one flat level, `sbc`, in ASAP7: a 1.0 GHz core clock with on-block 2:1 and 4:1 clocks, an asynchronous 312.5 MHz stream clock and a 200 MHz AHB clock, and nine SRAMs.

![Final layout of run r04](runs/r04-final.png)

*Cells of the routed and filled layout of run r04 by unit (`runs/r04-full-pass.rst`), before its ECO: SRAMs dark, window red, transform orange, div2 stages blue, packer and stream green, AHB registers purple, M7 reservation pale blue.*

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), integration is described in [doc/integration.rst](doc/integration.rst), and the plan's review is [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off. The RTL is frozen at commit dd3a2b4. `make signoff` has run from a clean checkout of commit f52322b (run r04e): it rebuilt the block from synthesis through routing, an ECO stage on the routed layout and a second route to a filled GDS with no router violation, ran the whole sign-off and then the project's own checks. The sign-off command passed 23 checks, among them the bench, coverage, mutants, gate-level simulation, equivalence, crossings, routing, DRC, LVS and power, and failed hold in `func` at FF (−3.2 ps on one endpoint) and in `shift` (−128.4 ps), stream output hold in `shift`, clock slew at TT on wide leaves, the slew of the test-mode select and the buffers at the ports, and static IR drop on VDD (3.60%); its record check failed only on a pending row that the run itself made stale, removed since. The project's clock check, with the flow's extraction mended for run r05, reads core_clk's insertion at SS at 356.8 ps mean and 400.4 ps at its latest register, against 350. Each miss, its figure and its cause are in `signoff/pending` and `runs/r04e-eco-signoff.rst`.

The flow of this commit (run r05) carries a fix for each of those misses, the insertion ceiling by the ECO's trim plan, and has been run through placement, the tree, hold repair and global routing only (`runs/r05-flow-fixes.rst`); its ECO scripts were tried on r04e's routed layout without a new route. Its detailed route, ECO, GDS and sign-off run are still to be made. Until then the figures below are r04e's.

| Closed | Open |
|---|---|
| specification, interface, review table (`doc/`), RTL freeze | hold in `func` at FF (−3.2 ps, 1 endpoint) and in `shift` (−128.4 ps; stream outputs −52.1 ps) |
| bit-exact reference model and case files | clock slew at TT on wide leaves (125.6 ps against 60) |
| RTL of every unit, nine SRAMs behind wrappers | test-mode select slew (0.478 ns against 0.32) and port buffers (69 ports) |
| testbench: 12 runs pass, bank rate 499.94 MS/s | static IR drop on VDD (3.60% against 3%) |
| coverage and mutants pass, no survivor; coverage in CI | core_clk insertion at SS (356.8 ps mean, 400.4 latest, against 350) |
| gate-level simulation, equivalence, RTL match, structure, crossings | run r05 through detailed routing, the ECO and the sign-off run |
| routing with no violation, DRC, LVS, grid, placement, macros, power | |
| skew per domain and between core and divided clocks at SS and FF | |
| scan shift simulation through all eight chains, four-state reset and divider phase simulations | |
| `make signoff` from a clean checkout (commit f52322b), and its run record `runs/signoff.csv` (written by the sign-off command's `--record`) | |

## Targets and results

Figures come from the RTL of commit dd3a2b4 in run r04e: `make signoff` in a clean checkout of commit f52322b (r04 with the ECO stage in the chain), with the whole sign-off run `sbc` on its final layout, and the project's clock check of this commit on that layout. Runs are described in `runs/`.

| Target (specification) | Bar | Measured | Run |
|---|---|---|---|
| sustained bank rate | at least 499 MS/s (eight window units, 500 MS/s) | 499.94 MS/s | r04e, sign-off `bench` |
| setup, every mode and corner, extracted, OCV and uncertainty | no violation | +10.9 ps | r04e, sign-off `slack` |
| hold, every mode and corner | no violation | −3.2 ps (`func`, FF, 1 endpoint), −128.4 ps (`shift`, FF, 199 endpoints), stream outputs −52.1 ps (`shift`, FF) (miss) | r04e, sign-off `slack` |
| clock slew | 60 ps | 125.6 ps at TT on 25 pins (miss) | r04e, sign-off `clocks` |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 11 pins over slew (test-mode select), 69 ports without a buffer (miss); fanout passes | r04e, sign-off `electrical` |
| insertion delay at SS | 350 ps core, 420 ps divided | core 356.8 / 400.4 ps mean / latest (miss), div2 358.1 / 386.7, div4 344.9 / 363.7; FF core 236.9 / 284.5 | r04e, `scripts/check_clocks.tcl` |
| skew per domain | 80 ps | core 67.4 at SS, 67.8 at FF; div2 40.5, div4 22.8, hclk 16.5, link 14.9 at SS | r04e, `scripts/check_clocks.tcl` |
| skew core to divided at crossing registers | 80 ps at SS and FF (40 in the plan) | 30.3 and 4.8 ps at SS, 19.6 and 14.7 ps at FF | r04e, `scripts/check_clocks.tcl` |
| static IR drop per rail, each SRAM at 3 mW | under 3% | VDD 3.60% (miss); 1.98% with r05's grid on r04's layout, by the command's drop script run by hand | r04e, sign-off `ir` |
| power at the workload, SS | report | 81.6 mW | r04e, sign-off `power` |
| routing, DRC, LVS | clean | routing check passes (no router marker, open or short), DRC and LVS pass; 718,697 um of wire | r04e, sign-off run `sbc` |
| outline | 1.6 by 1, 52% starting utilization | 261.8 by 162.0 um core, 1.60, 51.6%; 53% after routing | r04 |
| signal layers | M1 to M7, a third of M7 reserved evenly | M2 to M7, 33.1% in 43 stripes | r04 |
| power mesh | M8 and M9 | M8 and M9 straps, pins on M9 | r04 |
| SLVT share | at most 35% of cells | 21.7% of 148,304 cells | r04e, `scripts/check_floorplan.tcl` |
| scan | eight chains, lockup latches, no chain ending on a synchronizer | 8 chains (2,610 to 2,611, 402, 192 flops), 4 lockup latches, all eight shifted with no error | r04e, `tests/scan_shift` |
| planned size | about 50,000 cells, corrected to 140,000 | 145,643 cells | r04e, sign-off `size` |
| coverage | 90% of lines and branches | pass (95.8% of lines and 93.6% of branches by the design's own bench) | r04e, sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | pass (93.3% of all and 100% of control mutants caught by the design's own bench) | r04e, sign-off `mutants` |
| control outputs after reset (four-state) | none unknown | 0 of 649 samples | `tests/reset_x` |
| divided clocks after reset | same phase every time | 596 resets, rise together 1 core cycle after release | `tests/divider_phase` |

Figures that earlier versions of this file gave for insertion delay and skew on an extracted layout were read with no wire parasitics in the timer (`runs/r04e-eco-signoff.rst`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the reference model and its case files, runs the sign-off command on the sources (`signoff run signoff/sbc.toml --only lock,design,bench,mutants,coverage`), the divider phase and four-state reset simulations, the flow through global placement and scan stitching with its own checks, `signoff run --early` on the placed database, and the floorplan and scan script. On this machine `make ci` took 67 minutes from a clean checkout with an empty HOME, and 85 minutes in CI at the last landing, well above the 20 minutes that CI aims at.

`make place`, `make cts`, `make route`, `make eco` and `make finish` build the layout stage by stage under `build/sbc/`, each from the previous stage's saved database, and a stage is redone when its inputs' content changes. The ECO stage plans the tree trims on the routed layout in a session for each mode, repairs hold in `func` and then in `shift` at FF, and routes the block again; `make finish` fills it and writes the final database, DEF and GDS. `make signoff` rebuilds everything from a clean checkout to GDS, runs the whole sign-off with `--record`, and then `make own-checks`: the floorplan and clock scripts on the final database at SS and FF, the scan shift simulation, and the four-state reset and divider phase simulations. From a clean checkout of commit f52322b on this machine it took 304 minutes with `SIGNOFF_J=8`: 3 hours to the GDS (placement 35 minutes, routing 57 and the ECO 54 at 12 threads), the sign-off run 112 minutes, the own checks about 15 (`runs/r04e-eco-signoff.rst`). The ECO stage of this commit has four more sessions and has not yet run in one piece.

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
