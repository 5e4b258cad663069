# Hailsham-SBC

Hailsham-SBC is the return-band sub-band compressor of a cable digital-return node. It takes 12-bit converter samples of one 5 to 204 MHz return leg at 409.6 MS/s, splits them into 32 bands of 6.4 MHz with a 512-tap polyphase filter bank, codes a 2.2 dB-step scale factor per band, drops the bands that the carrier map marks empty, quantizes the rest from a pooled bit budget steered by the output buffer's fill, and packs sync-word frames onto a 32-bit AXI4-Stream port. An AHB-Lite slave gives the registers, the carrier map and the prototype filter. The block is one flat level, `sbc`, in ASAP7: a 1.0 GHz core clock with on-block 2:1 and 4:1 clocks, an asynchronous 312.5 MHz stream clock and a 200 MHz AHB clock, and nine SRAMs.

![Final layout of run r08](runs/r08-final.png)

*Cells of the final layout of run r08 (`runs/r08-eco-fix.rst`) by unit, drawn by `make picture` without filler, tap and decap cells: SRAMs near black, capture and history grey, window red, transform salmon, scale light blue, allocation blue, quantizer dark blue, packer green, stream dark green, AHB registers purple, clock unit black. A cell whose name gives no unit (synthesis numbers most gates, and the tree and repair name their buffers by kind) takes the unit of most of its neighbours on signal nets; the few left are light grey. The M7 reservation shows as pale blue stripes where no cell covers it.*

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), integration is described in [doc/integration.rst](doc/integration.rst), and the plan's review is [doc/design_review.rst](doc/design_review.rst).

## Status

The block is not signed off. The RTL is frozen at commit dd3a2b4. The layout is run r08 (`runs/r08-eco-fix.rst`): run r07's routed database (`runs/r07-closure.rst`, `make finish` of the flow of commit 4d44a4f from an empty build folder) taken through the new stage `make eco_fix` (the last repairs on the routed layout: crossing-leaf buffers, scan-enable leaves and shift hold, then every net routed again from its guides) and `make finish`, with the views built again and committed. The sign-off command's last whole reading is of r07's final layout, in two runs (`build/signoff/sbc` and `build/signoff/rest`): it found three classes open, shift hold (−8.4 ps at FF), scan-enable slew (0.379 ns against 0.32) and clock slew at TT (64.3 ps against 60), and passed every other check that it judged, IR drop at 1.98% on VDD and 2.05% on VSS among them; goals and record are judged only in a whole run of one command, and neither r07 run was one. r08 was built for those three classes; its own report, which gives r07's figures on r07's layout, reads shift hold +5.9 ps at FF and +19.2 at SS, func hold +9.9 at FF, func setup +31.5 at SS and the worst scan-enable slew 244 ps at SS. The sign-off command's whole run on r08 (`signoff run signoff/sbc.toml --record`) was started when this file was written and had not reported; the pending list is empty for it, so each class that the command still finds open will fail that run. `runs/signoff.csv` still holds run r04e's layout figures.

| Closed | Open |
|---|---|
| specification, interface, review table (`doc/`), RTL freeze | SIGNOFF PASS: the command's whole run on r08 had not reported when this was written |
| bit-exact reference model and case files | `make signoff` as one command from a clean checkout: not run (about seven hours on this machine) |
| RTL of every unit, nine SRAMs behind wrappers | the release run of the sign-off command: not run on r08 |
| testbench: 12 runs pass, bank rate 499.94 MS/s; the main bench catches every mutant, the core test mux and div2 shift delay ones included | CI time: 71 minutes from a clean checkout (aim 20), bounded by placement |
| coverage 95.8% and 93.6%, mutants 30 of 30 and 20 of 20 by the design's own bench | shift hold, scan-enable slew and clock slew at TT, open on r07 in the command's reading: r08 meets them in the flow's reading (shift hold +5.9 ps at FF, scan-enable slew 244 ps at SS, clock slew 46.3 ps at TT, the last a diagnostic session), which the command has not yet confirmed |
| on r07, by the sign-off command: setup in both modes and func hold at every corner; gate-level simulation, equivalence, RTL match, structure, crossings, DRC, LVS, grid, placement, corners, parasitics, power, macros, rebuilt, routing, sdc, constrained, exceptions, and IR drop (1.98% VDD, 2.05% VSS) | |
| on r08, by the project's own checks: core_clk insertion at SS at its latest register 334.4 ps (350), div2 377.1 and div4 324.0 (420), skew in each domain at SS and FF (core 63.9 at SS), core to div2 skew at the crossing registers 57.4 ps at SS and 40.4 at FF (80) | |
| eight scan chains of 2,031 or 2,032 flip-flops, shift simulation through all eight, four-state reset and divider phase simulations; room in front of every SRAM's pins | |
| hand-off views built by `make views` from r08's final layout, committed LEF and Liberty, read back by `make check-views` (Liberty within 0.35 ps of the flat layout) | |

## Release 1.0

Release 1.0 was declared with run r07's layout and views (commit d292d64), and **is not signed off**. The views committed now are r08's, built by `make views` from r08's final layout; the release run of the sign-off command (`signoff run signoff/sbc.toml --release`) has not been run on r08, and on r07 it was stopped unfinished after 12 passes. A release needs every check to pass with nothing open.

- Signed off by the sign-off command: no whole run has given SIGNOFF PASS. On r07 every check passed except slack (shift hold), electrical (scan-enable slew) and clocks (slew at TT); the function checks (lock, design, bench, coverage, mutants) passed.
- Met by the project's own checks on r08's final layout (`make own-checks`): insertion delay at SS at the latest register (core_clk 334.4 ps against 350, div2_clk 377.1 and div4_clk 324.0 against 420), skew within 80 ps in every domain at SS and FF, core to divided skew at the crossing registers (57.4 ps at SS and 40.4 at FF for div2, 0.8 and 1.1 for div4), SLVT share 20.7% of 156,255 cells, utilization, SLVT share, the M7 reservation, the room in front of each SRAM's pins, eight balanced chains shifted with no error, the four-state reset and the divider phase simulations.
- Open, with the best figure and its cause: the command's reading of r08 (its three classes read +5.9 ps, 244 ps and 46.3 ps in the flow); `make signoff` from a clean checkout; CI at 71 minutes against 20, bounded by placement at 4 threads (45 minutes).
- Views delivered, built by `make views` from r08's final layout into `build/sbc/views/`: the GDS (`sbc.gds`), the LEF abstract (`sbc.lef`, M7 reserved stripes open, VDD and VSS on M8 and M9), Liberty for `func` and `shift` at SS and FF (`sbc_func_ss.lib`, `sbc_func_ff.lib`, `sbc_shift_ss.lib`, `sbc_shift_ff.lib`), the netlist without and with supply pins (`sbc.v`, `sbc_power.v`), SPEF at SS, TT and FF, and the SDC of each mode. The LEF and the Liberty files are committed under `views/`. On r08's views, `make check-views` read every view back with no failure, each Liberty model within 0.35 ps (r07: 0.36) of the flat layout's slack on its worst port paths (tolerance 2 ps), and `tests/views_damaged` shows it failing on a damaged LEF, GDS and Liberty model. How to use them is in `doc/integration.rst`.

## Targets and results

Figures come from run r07 on the RTL of commit dd3a2b4 (`runs/r07-closure.rst`): the sign-off command's checks on its final layout (`build/signoff/sbc`, `build/signoff/rest` and, for the function checks, `build/signoff/function`), and the project's own scripts on the same layout; where r08 changed a figure, its flow report (`runs/r08-eco-fix.rst`, not the sign-off command) is given beside it. Runs are described in `runs/`.

| Target (specification) | Bar | Measured | Run |
|---|---|---|---|
| sustained bank rate | at least 499 MS/s (eight window units, 500 MS/s) | 499.94 MS/s | r07, sign-off `bench` |
| setup, every mode and corner, extracted, OCV and uncertainty | no violation | pass in `func` and `shift` at SS, TT and FF | r07, sign-off `slack` |
| hold, every mode and corner | no violation | r07: `func` passes at every corner; `shift` −7.8 ps at SS, −8.1 at TT, −8.4 at FF on 1 to 3 of 33,240 endpoints, AHB inputs into hclk registers (miss). r08, flow report: `shift` +19.2 ps at SS and +5.9 at FF, `func` +9.9 at FF | r07 sign-off `slack`; r08 `flow/eco_fix_report.tcl` |
| clock slew | 60 ps | r07: 64.3 ps at TT on 22 register clock pins of one crossing leaf (miss). r08: 46.3 ps at TT, a diagnostic OpenSTA reading on the views' TT SPEF | r07 sign-off `clocks`; r08 diagnostic |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | r07: 17 of 19 items pass; slew 0.379 ns at SS on 26 scan-enable pins (miss). r08, flow report: worst scan-enable slew 244.2 ps at SS | r07 sign-off `electrical`; r08 `flow/eco_fix_report.tcl` |
| insertion delay at SS, latest register | 350 ps core, 420 ps divided | core 310.1 / 334.2 ps mean / latest, div2 348.0 / 374.1, div4 309.3 / 323.4; FF core 206.1 / 229.4 | r07, `scripts/check_clocks.tcl` |
| skew per domain | 80 ps | core 63.1 at SS, 50.2 at FF; div2 38.7, div4 23.0, hclk 55.4, link 49.1 at SS | r07, `scripts/check_clocks.tcl` |
| skew core to divided at crossing registers | 80 ps at SS and FF | div2 55.7 ps at SS, 38.9 at FF (r06: 89.7 at SS); div4 1.4 and 2.7 | r07, `scripts/check_clocks.tcl` |
| static IR drop per rail, each SRAM at 3 mW | under 3% | VDD 1.98%, VSS 2.05% | r07, sign-off `ir` |
| power at the workload, SS | report | pass | r07, sign-off `power` |
| routing, DRC, LVS | clean | r07: routing, DRC and LVS pass. r08: no router violation after the stage's full detailed route (698,396 um) | r07 sign-off `routing`, `drc`, `lvs`; r08 |
| outline | 1.6 by 1, 52% starting utilization, die at most 44,300 um2 | 261.8 by 162.0 um core, 1.60, 51.6%; die 266.112 by 166.320 um, 44,259.7 um2; 54% after the ECO (r08: 22,965 um2 of cells) | r07, r08 |
| signal layers | M1 to M7, a third of M7 reserved evenly | M2 to M7, 33.1% in 43 stripes, no strap inside | r07, `scripts/check_floorplan.tcl` |
| power mesh | M8 and M9 | M8 and M9 straps, pins on M9 | r07, sign-off `grid`, `views/sbc.lef` |
| SLVT share | at most 35% of cells | 20.7% of 156,197 cells | r07, `scripts/check_floorplan.tcl` |
| scan | eight balanced chains, lockup latches, no chain ending on a synchronizer | 8 chains (2,032 x 7, 2,031), 6 lockup latches (2 between clock families), all eight shifted with no error in 3,056 cycles | r07, `scripts/check_floorplan.tcl`, `tests/scan_shift` |
| planned size | about 50,000 cells, corrected to 140,000 (at most 280,000 in the limits) | pass | r07, sign-off `size` |
| coverage | 90% of lines and branches | pass (95.8% of lines and 93.6% of branches by the design's own bench) | r07, sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | pass (30 of 30 and 20 of 20 caught by the design's own bench alone) | r07, sign-off `mutants` |
| control outputs after reset (four-state) | none unknown | 0 of 649 samples | r07, `tests/reset_x` |
| divided clocks after reset | same phase every time | 596 resets, rise together 1 core cycle after release, 8 of 8 start phases | r07, `tests/divider_phase` |
| hand-off views | LEF, Liberty per mode and corner, GDS, netlists, SPEF, SDC | built from r08's final layout; on r07's, read back with the Liberty models within 0.36 ps of the flat layout | r08 `make views`; r07 `make check-views` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the reference model and its case files, runs the sign-off command on the sources (`signoff run signoff/sbc.toml --only lock,design,bench,coverage,mutants`, at `-j 8`), the divider phase and four-state reset simulations, the flow through global placement and scan stitching with its own checks, `signoff run --early` on the placed database, and the floorplan and scan script. The parts run side by side (`make -j 5`). A clean clone of commit 6ad397f with this commit's Makefile ran `.ci/run` with an empty HOME in 4,283 s (71 minutes) and passed, beside r08's ECO stage on this machine. With the function checks at `-j 8` the mutants took 2,247 s (3,580 at `-j 4` in r07's CI); the layout part now bounds CI: synthesis 5 minutes, floorplan and grid 4, placement 45 at 4 threads, stitching 8 and its checks 9. The aim of 20 minutes is not met; nothing that would shorten placement in CI has been tried.

`make place`, `make cts`, `make route`, `make eco`, `make eco_fix` and `make finish` build the layout stage by stage under `build/sbc/`, each from the previous stage's saved database, and a stage is redone when its inputs' content changes. The ECO stage plans the tree trims on the routed layout in a session for each mode, repairs hold in `func` and then in `shift` at FF to a 15 ps margin, and routes the block again. The `eco_fix` stage extracts that layout in a session of its own, upsizes crossing-leaf buffers of more than 20 registers, moves scan-enable loads that lie more than 60 um from their leaf buffer to a near leaf, repairs `shift` hold at SS and FF to a 10 ps margin, routes every net again in detail from its guides, and reports each mode at SS and FF as the sign-off command reads them. `make finish` fills the block and writes the final database, DEF and GDS. `make views` builds the hand-off views from the final database and reads them back (`make check-views`; `make check-views-damaged` shows the read-back failing on damaged copies). `make signoff` rebuilds everything from a clean checkout to the views, runs the whole sign-off with `--record`, then `make own-checks` (the floorplan and clock scripts on the final database at SS and FF, the scan shift simulation, and the four-state reset and divider phase simulations) and `make check-views`. In run r07, `make finish` took 233 minutes from an empty build folder (placement 41, routing 64 and the ECO 80 at 12 threads), the views 10 at `make -j 8`, the function checks of the sign-off command 64 at `-j 3` beside the layout, and the own checks about 20; in run r08 the `eco_fix` stage took about 70 minutes (extraction 10, repair 17, detailed route 39 with its pin access) and the finish 12.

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
| `views/` | the committed hand-off views (LEF, Liberty), generated by `flow/views.tcl` |
