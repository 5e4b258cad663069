# Hailsham-SBC

Hailsham-SBC is the return-band sub-band compressor of a cable digital-return node. It takes 12-bit converter samples of one 5 to 204 MHz return leg at 409.6 MS/s, splits them into 32 bands of 6.4 MHz with a 512-tap polyphase filter bank, codes a 2.2 dB-step scale factor per band, drops the bands that the carrier map marks empty, quantizes the rest from a pooled bit budget steered by the output buffer's fill, and packs sync-word frames onto a 32-bit AXI4-Stream port. An AHB-Lite slave gives the registers, the carrier map and the prototype filter. The block is one flat level, `sbc`, in ASAP7: a 1.0 GHz core clock with on-block 2:1 and 4:1 clocks, an asynchronous 312.5 MHz stream clock and a 200 MHz AHB clock, and nine SRAMs.

![Final layout of run r06](runs/r06-final.png)

*Cells of the routed and filled layout of run r06 by unit (`runs/r06-closure.rst`), after its ECO: SRAMs dark, window red, transform orange, div2 stages blue, packer and stream green, AHB registers purple, M7 reservation pale blue; grey cells belong to no unit (clock, hold and repair buffers, fill).*

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), integration is described in [doc/integration.rst](doc/integration.rst), and the plan's review is [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off. The RTL is frozen at commit dd3a2b4. The figures below come from run r06 (`runs/r06-closure.rst`): the flow of commit 9732902 (ECO plan of commit e2aa175) built stage by stage in the working build folder from r05's floorplan, grid and placement, through scan stitching, the tree, hold repair in both modes, routing, the ECO and a second route to a filled GDS with no router violation. The sign-off command then ran on it with the SDC of commit e2aa175, every check but the four function checks (`lock,design,bench,coverage,mutants`, which passed on the same RTL in a clean checkout's `make ci` of commit 9732902), and the project's own checks ran beside it. This is not yet the `make signoff` from a clean checkout that sign-off asks for. When this file was written, the sign-off run had passed 16 checks (lock, size, structure, crossings, equivalence, gate-level simulation, DRC, LVS, RTL match, parasitics, placement, corners, grid, power, sdc, constrained), found open items in slack, electrical and clocks, and not yet reported routing, ir and the rest; the project's clock script missed the core-to-div2 crossing skew at SS, and its floorplan script the room in front of the map SRAM. Each open item, its figure and its cause are in `signoff/pending` and `runs/r06-closure.rst`. Commits after 9732902 mend the scan-port repair that the electrical check found (tried at the stitching stage only) and are not in r06's layout.

| Closed | Open |
|---|---|
| specification, interface, review table (`doc/`), RTL freeze | hold in `func` at FF (−0.3 ps, 1 endpoint) and in `shift` (−40.8 ps at SS, AHB inputs into hclk registers); clock slew at TT (63.4 ps on 6 pins); scan-port slew and buffers (electrical); IR drop and routing not yet reported |
| bit-exact reference model and case files | core_clk to div2_clk skew at the crossing registers at SS (89.7 ps against 80; 58.0 at FF) |
| RTL of every unit, nine SRAMs behind wrappers | room in front of the map SRAM's pins on the final layout (13 um2 against 16), taken by shift hold buffers |
| testbench: 12 runs pass, bank rate 499.94 MS/s | `make signoff` from a clean checkout of the current commit, and SIGNOFF PASS |
| coverage and mutants pass, no survivor; coverage in CI | CI time: 64 minutes from a clean checkout beside a routing run (aim 20), bounded by placement (35 minutes) |
| gate-level simulation, equivalence, RTL match, structure, crossings, DRC, LVS, grid, placement, power, corners, parasitics, sdc and constrained in run r06 | |
| core_clk insertion at SS at its latest register (321.6 ps against 350), divided trees (376.9 and 327.7 against 420), skew in each domain at SS and FF | |
| eight scan chains of 2,031 or 2,032 flip-flops, shift simulation through all eight, four-state reset and divider phase simulations | |
| the flow repairs and reports each mode under its own case analysis; the tree stage repeats (the clock cluster is placed in name order) | |

## Targets and results

Figures come from run r06 on the RTL of commit dd3a2b4: the sign-off command's checks on its final layout, the function checks from `make ci` in a clean checkout of commit 9732902, and the project's own scripts of commit e2aa175 on the final layout. Runs are described in `runs/`.

| Target (specification) | Bar | Measured | Run |
|---|---|---|---|
| sustained bank rate | at least 499 MS/s (eight window units, 500 MS/s) | 499.94 MS/s | clean `make ci` of 9732902, sign-off `bench` |
| setup, every mode and corner, extracted, OCV and uncertainty | no violation | pass (func +25.3 ps at SS) | r06, sign-off `slack` |
| hold, every mode and corner | no violation | −0.3 ps (`func`, FF, 1 endpoint), −40.8 ps (`shift`, SS, 76 endpoints, AHB inputs into hclk registers) (miss); stream output hold passes | r06, sign-off `slack` |
| clock slew | 60 ps | 63.4 ps at TT on 6 pins (miss; r04e 125.6 on 25) | r06, sign-off `clocks` |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 12 of 19 items pass; slew 0.964 ns at the chains' first scan inputs and scan-out gates, 12 scan ports without a buffer (miss); the test-mode select and the functional ports pass | r06, sign-off `electrical` |
| insertion delay at SS, latest register | 350 ps core, 420 ps divided | core 292.5 / 321.6 ps mean / latest, div2 351.8 / 376.9, div4 313.7 / 327.7; FF core 194.6 / 219.0 | r06, `scripts/check_clocks.tcl` |
| skew per domain | 80 ps | core 50.0 at SS, 40.6 at FF; div2 34.0, div4 20.8, hclk 59.6, link 56.9 at SS | r06, `scripts/check_clocks.tcl` |
| skew core to divided at crossing registers | 80 ps at SS and FF | div2 89.7 ps at SS (miss), 58.0 at FF; div4 34.0 and 19.2 | r06, `scripts/check_clocks.tcl` |
| static IR drop per rail, each SRAM at 3 mW | under 3% | not reported when this was written (r04e: VDD 3.60%) | r06, sign-off `ir` |
| power at the workload, SS | report | pass | r06, sign-off `power` |
| routing, DRC, LVS | clean | DRC and LVS pass; routing not reported when this was written; no router violation after the second route (697,150 um) | r06, sign-off `routing`, `drc`, `lvs` |
| outline | 1.6 by 1, 52% starting utilization, die at most 44,300 um2 | 261.8 by 162.0 um core, 1.60, 51.6%; die 44,259.7 um2; 53% after routing | r06 |
| signal layers | M1 to M7, a third of M7 reserved evenly | M2 to M7, 33.1% in 43 stripes | r04 (floorplan unchanged) |
| power mesh | M8 and M9 | M8 and M9 straps, pins on M9 | r04 (floorplan unchanged) |
| SLVT share | at most 35% of cells | 21.3% of 151,156 cells | r06, `scripts/check_floorplan.tcl` |
| scan | eight balanced chains, lockup latches, no chain ending on a synchronizer | 8 chains (2,032 x 7, 2,031), 6 lockup latches (2 between clock families), all eight shifted with no error | r06, `scripts/check_floorplan.tcl`, `tests/scan_shift` |
| planned size | about 50,000 cells, corrected to 140,000 (at most 280,000 in the limits) | pass | r06, sign-off `size` |
| coverage | 90% of lines and branches | pass (95.8% of lines and 93.6% of branches by the design's own bench) | clean `make ci` of 9732902, sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | pass (93.3% of all and 100% of control mutants caught by the design's own bench) | clean `make ci` of 9732902, sign-off `mutants` |
| control outputs after reset (four-state) | none unknown | 0 of 649 samples | `tests/reset_x` |
| divided clocks after reset | same phase every time | 596 resets, rise together 1 core cycle after release | `tests/divider_phase` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the reference model and its case files, runs the sign-off command on the sources (`signoff run signoff/sbc.toml --only lock,design,bench,mutants,coverage`), the divider phase and four-state reset simulations, the flow through global placement and scan stitching with its own checks, `signoff run --early` on the placed database, and the floorplan and scan script. The parts run side by side (`make -j 5`), since the function checks and the layout part are independent; the layout part, with placement at 35 minutes, bounds the time, and synthesis takes about 6. CI took 85 minutes at the last landing with the parts in series, against the 20 minutes that CI aims at. With the parts side by side, a clean checkout of commit 9732902 ran `.ci/run` with an empty HOME in 64 minutes beside a 12-thread routing run on this machine, and failed at its end on the early constrained check and the floorplan script, both mended in commit e2aa175 (`runs/r06-closure.rst`); the function checks took 30 minutes of it. An unloaded run of the current commit has not been timed, so CI stays open.

`make place`, `make cts`, `make route`, `make eco` and `make finish` build the layout stage by stage under `build/sbc/`, each from the previous stage's saved database, and a stage is redone when its inputs' content changes. The ECO stage plans the tree trims on the routed layout in a session for each mode, repairs hold in `func` and then in `shift` at FF, and routes the block again; `make finish` fills it and writes the final database, DEF and GDS. `make signoff` rebuilds everything from a clean checkout to GDS, runs the whole sign-off with `--record`, and then `make own-checks`: the floorplan and clock scripts on the final database at SS and FF, the scan shift simulation, and the four-state reset and divider phase simulations. From a clean checkout of commit f52322b on this machine it took 304 minutes with `SIGNOFF_J=8`: 3 hours to the GDS (placement 35 minutes, routing 57 and the ECO 54 at 12 threads), the sign-off run 112 minutes, the own checks about 15 (`runs/r04e-eco-signoff.rst`). In run r06 (`make route`, then `make finish`, from r05's placement) the scan stitching took 7 minutes, the tree 10, hold repair in both modes 6, routing 60 at 12 threads, the ECO stage 72 (its plans 7, func repair 6, shift repair and the new route 59) and the finish 13.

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
