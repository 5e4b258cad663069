# Hailsham-SBC

Hailsham-SBC is the return-band sub-band compressor of a cable digital-return node. It takes 12-bit converter samples of one 5 to 204 MHz return leg at 409.6 MS/s, splits them into 32 bands of 6.4 MHz with a 512-tap polyphase filter bank, codes a 2.2 dB-step scale factor per band, drops the bands that the carrier map marks empty, quantizes the rest from a pooled bit budget steered by the output buffer's fill, and packs sync-word frames onto a 32-bit AXI4-Stream port. An AHB-Lite slave gives the registers, the carrier map and the prototype filter. The block is one flat level, `sbc`, in ASAP7: a 1.0 GHz core clock with on-block 2:1 and 4:1 clocks, an asynchronous 312.5 MHz stream clock and a 200 MHz AHB clock, and nine SRAMs.

![Final layout of run r15](runs/r15-final.png)

*Cells of the final layout of run r15 (`runs/r15-clean-signoff.rst`) by unit, drawn by `make picture` without filler, tap and decap cells: SRAMs near black, capture and history grey, window red, transform salmon, scale light blue, allocation blue, quantizer dark blue, packer green, stream dark green, AHB registers purple, clock unit black. A cell whose name gives no unit (synthesis numbers most gates, and the tree and repair name their buffers by kind) takes the unit of most of its neighbours on signal nets; the few left are light grey. The M7 reservation shows as pale blue stripes where no cell covers it.*

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), integration is described in [doc/integration.rst](doc/integration.rst), and the plan's review is [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.2 is signed off.** It is the design of commit b524ddf, with five repairs at its ports, laid out as run r15, with the views of commit 9087eb3; the sign-off command's release run (`signoff run signoff/sbc.toml --release --out build/signoff/release -j 12`) gave SIGNOFF PASS on r15 in a clean clone of commit e314cf7: 30 pass, frozen, antenna, levels and faults not applicable, nothing open, and its `record` check held all 16 figures equal to `runs/signoff.csv` (console `runs/r15-release.txt`). Before it, `make signoff` from a clean clone gave SIGNOFF PASS, and every own script and the views' read-back passed (`runs/r15-clean-signoff.rst`, console `runs/r15-signoff.txt`). Run r15 is the layout built by the committed flow (commit 735bd83, the chains cut to 2,034 and 2,035 flops) from an empty build folder; its views were built with the views' flow of commit f0047d0 and committed at commit 9087eb3, and `make signoff` ran in the clone at that commit. The repairs are the dropped swap request after `hresetn`, the core reset's run-out that gives every divided domain its reset after any power-up state, the overrun judged through each pair, `m_axis_tvalid` gated by `link_rst_n`, and map and coefficient writes that end OKAY when the far side made them as the core went down; each has a bench or simulation check that fails on release 1.1's RTL. Figures below are r15's. Release 1.1 (below) was signed off by its release run on r11.

| Closed | Open |
|---|---|
| sign-off command on r15 in `make signoff`: SIGNOFF PASS, 29 pass; `power_mw` 63.989 (68.0), setup +11.7 ps, hold +4.9 ps, coverage 96.3% and 93.9%, mutants 100% and 100% with the current bench (r14's run, before the bench's slowed core_clk part: 100% and 95.0%); the release run on r15: SIGNOFF PASS, 30 pass, nothing open, `record` 16 of 16 | register clock gating and threshold-voltage recovery are not built |
| own checks on r15: floorplan script with eight chains of 2,034 and 2,035 flops (spread 1), all shifted with no error in 3,059 cycles; clock script core_clk latest 318.9 ps at SS (350), div2 368.4 and div4 308.4 (420), core skew 53.3 ps at SS and 34.0 at FF; four-state reset 0 of 649 unknown; divider phase 570 resets | CI at commit e314cf7 passed in 2,454 s (41 minutes), against the aim of 20 minutes |
| crossing skew over every pair on r15: core to div2 70.2 ps at SS and 46.6 at FF (114 and 194 pairs), core to div4 14.4 and 3.4 ps | the AHB table's "about 5 to 40 hclk cycles" for a map or coefficient access, where 4 to 7 were measured |
| views: each register's clock-to-output table comes from register paths only, and the port-to-port arc from `link_rst_n` to `m_axis_tvalid` is anchored to the layout's late and early delays; the read-back compares every arc, that one included, and passes on r15 with every arc within 0.00 ps; it fails 12 lines on r14's first views, and the damaged-views test fails on each of its eight damaged copies | |
| specification, interface and integration notes state the repaired behaviour, the `link_rst_n` minimum of 16 ns, and the tone figures over every phase (`model/tone_phases.py`) | |

## Release 1.1

Release 1.1 lowers the block's power at the `workload` run with the same function, outline rule, clocks, modes, ports and limits. Its target is `power_mw` of the sign-off command's `power` check at most 68.0 mW at SS, averaged over the whole run with the power settings of release 1.0, and every other figure of release 1.0 met in the same run. The plan and its review are in `doc/design_review.rst` (P1 to P6), and the breakdown that sizes each lever is `runs/p03-power-breakdown.rst`.

The SRAM models charge 1.345 pJ on every edge of every SRAM clock pin, whatever the enables do, so 23.14 mW of release 1.0's 82.24 mW went to 13 clock pins that see an enabled edge only 20.2% of the time. Gating each pin by its port's enable was estimated at 18.46 mW of saving; run r11 measured 18.47 mW.

| Target | Bar | Release 1.0 (r08, r09) | Release 1.1 (r11, r12) |
|---|---|---|---|
| power at the workload, SS | at most 68.0 mW (1.1) | 82.24 mW | 63.37 mW |
| SRAMs, fixed per macro (power settings) | estimate | 27.00 mW | 27.00 mW |
| SRAM clock pins | estimate | 23.14 mW, clocked 100% | 4.67 mW, clocked 20.2% |
| SRAM accesses | estimate | 0.07 mW | 0.06 mW |
| clock network | report | 4.84 mW | 4.72 mW |
| register clock pins | report | 6.82 mW, clocked 62.2% | 6.82 mW, clocked 62.2% |
| register data | report | 3.84 mW | 3.84 mW |
| combinational cells | report | 12.69 mW | 12.50 mW |
| leakage | report | 3.86 mW | 3.76 mW |
| sustained bank rate | at least 499 MS/s | 499.94 MS/s | 499.94 MS/s (sign-off `bench`) |
| setup, every mode and corner | no violation | `func` +31.5 ps at SS, +139.4 at TT, +193.6 at FF | `func` +5.6 ps at SS, +244.6 at TT, +340.3 at FF; `shift` +4.27 ns or more (sign-off `slack`) |
| hold, every mode and corner | no violation | `func` +33.9, +19.8, +9.9; `shift` +19.2, +13.0, +5.9 ps | `func` +33.9, +18.8, +9.4; `shift` +27.3, +14.4, +7.4 ps at SS, TT, FF (sign-off `slack`) |
| clock slew at TT | 60 ps | 46.3 ps | 50.6 ps, 0 of 16,261 register clock pins over (sign-off `clocks`) |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19, slew 0.286 ns | 19 of 19, slew 0.296 ns (0.32), capacitance 17.3 fF, fanout 32 (sign-off `electrical`) |
| static IR drop per rail | under 3% | 1.98% and 2.05% | 1.13% and 1.37% (sign-off `ir`) |
| routing, DRC, LVS | clean | clean, 698,396 um | clean, 692,360 um (sign-off `routing`, `drc`, `lvs`) |
| planned size | at most 280,000 cells | 145,643 after synthesis | 142,952 after synthesis (sign-off `size`) |
| coverage, locked bench | 90% of lines and branches | 95.8% and 93.6% | 95.8% and 93.6% (sign-off `coverage`) |
| mutants, locked bench | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20, one set aside (a gate's test enable, scan mode only) (sign-off `mutants`) |
| insertion delay at SS, latest register | 350 ps core, 420 ps divided | core 334.4, div2 377.1, div4 324.0 ps | core 331.6, div2 374.0, div4 317.0 ps |
| skew per domain | 80 ps | core 63.9 at SS, 51.8 at FF | core 63.1 at SS, 46.0 at FF; div2 31.0, div4 17.5, hclk 62.8, link 41.8 at SS |
| skew core to divided at crossing registers | 80 ps at SS and FF | div2 57.4 at SS, 40.4 at FF | div2 75.8 at SS, 48.4 at FF; div4 7.6 and 3.4 |
| outline | 1.6 by 1, 52% of the scan-swapped netlist, die at most 44,300 um2 | die 266.112 by 166.320 um, 44,259.7 um2, 51.6% | die 262.656 by 164.160 um, 43,117 um2, 52.5% |
| SLVT share | at most 35% | 20.7% of 156,255 cells | 19.5% of 153,901 cells |
| scan | eight balanced chains, lockup latches | 8 chains, 6 lockup latches, shifted | 8 chains (2,032 x 7, 2,031), 6 lockup latches, shifted in 3,056 cycles |
| control outputs after reset (four-state) | none unknown | 0 of 649 | 0 of 649 |
| divided clocks after reset | same phase every time | 596 resets, pass | 596 resets, pass |
| hand-off views | built and read back | pass (r09) | pass, every output arc within 0.00 ps at 4 fF (r12) |

Power figures rest on the SRAMs' typical-only Liberty and on the power settings' fixed 3 mW per SRAM, so they are estimates, as the sign-off command notes. The groups are `scripts/power_breakdown.tcl` and `scripts/power_breakdown.py` on the `power` check's own folder, as `runs/p03-power-breakdown.rst` describes.

Release 1.0 still builds from its commit: run r10, `make finish` at commit 68ceec6 from an empty build folder, gave a LEF and Liberty equal byte for byte to release 1.0's committed ones and `power_mw` 82.245 again (`runs/p03-power-breakdown.rst`). The views under `views/` are run r15's, release 1.2's (the LEF equal to release 1.1's); release 1.1's Liberty views are those of commit 3710791, and release 1.0's those of commit 68ceec6, and doc/integration.rst says what changed in the LEF.

## Release 1.0

**Release 1.0 is signed off.** It is the design of commit bdf66e2 (the RTL of dd3a2b4, the flow, the constraints and the committed views; later commits change records and documents, and 75927ec adds the early Liberty views and the read-back's hold paths without changing the layout or any other view), with run r08's layout and views. The sign-off command's release run (`signoff run signoff/sbc.toml --release --out build/signoff/release -j 4`, console in `runs/r08-release.txt`) gave SIGNOFF PASS on r08: 30 checks pass, frozen, antenna, levels and faults are not applicable, nothing is open, and its `record` check held all 14 figures equal to `runs/signoff.csv`. Release 1.0 was first declared on run r07 (commit d292d64), which was not signed off.

- Signed off by the sign-off command on r08: every check (29 pass; frozen, antenna, levels, faults and record not applicable), with nothing pending.
- Met by the project's own checks on r08's final layout (`make own-checks`): insertion delay at SS at the latest register (core_clk 334.4 ps against 350, div2_clk 377.1 and div4_clk 324.0 against 420), skew within 80 ps in every domain at SS and FF, core to divided skew at the crossing registers (57.4 ps at SS and 40.4 at FF for div2, 0.8 and 1.1 for div4), utilization, SLVT share 20.7% of 156,255 cells, the M7 reservation, the room in front of each SRAM's pins, eight balanced chains shifted with no error, the four-state reset and the divider phase simulations.
- Open: CI at 59 minutes against an aim of 20, bounded by timing-driven global placement and by the mutants. `make signoff` from an empty build folder, open at the release, has since passed (run r09). After the release, commit 75927ec added an early view of each Liberty model (below); the release run was not repeated on it.
- Views delivered, built by `make views` from r08's final layout into `build/sbc/views/`: the GDS (`sbc.gds`), the LEF abstract (`sbc.lef`, M7 reserved stripes open, VDD and VSS on M8 and M9), Liberty for `func` and `shift` at SS and FF (`sbc_func_ss.lib`, `sbc_func_ff.lib`, `sbc_shift_ss.lib`, `sbc_shift_ff.lib`) and, since commit 75927ec, an early view of each for a top's hold checks (`sbc_*_early.lib`, read with `read_liberty -min`), the netlist without and with supply pins (`sbc.v`, `sbc_power.v`), SPEF at SS, TT and FF, and the SDC of each mode. The LEF and the Liberty files are committed under `views/`, and the sign-off command's `rebuilt` check held them equal to the ones built. `make check-views` read every view back with no failure, each Liberty model with its early view within 0.45 ps of the flat layout's slack on its worst setup and hold port paths (tolerance 2 ps, run r09), and `tests/views_damaged` shows it failing on a damaged LEF, GDS and Liberty model and on an FF early view with the SS delays. Without the early views a top would see hold at the block's outputs up to 23.5 ps better than the layout (`scan_out[7]` in `shift` at SS, `runs/p02-views-early.rst`). How to use them is in `doc/integration.rst`.

## Release 1.0 targets and results

Figures come from run r08 on the RTL of commit dd3a2b4 and the flow of commit bdf66e2 (`runs/r08-eco-fix.rst`), and run r09 (commit 75927ec, build folder begun empty, `runs/r09-from-empty.rst`) gave the same layout and the same sign-off figures: the sign-off command's whole run on its final layout (`build/signoff/sbc`, console in `runs/r08-signoff.txt`, figures in `runs/signoff.csv`), and the project's own scripts on the same layout in the same `make signoff`. Runs are described in `runs/`.

| Target (specification) | Bar | Measured | Run |
|---|---|---|---|
| sustained bank rate | at least 499 MS/s (eight window units, 500 MS/s) | 499.94 MS/s | r08, sign-off `bench` |
| setup, every mode and corner, extracted, OCV and uncertainty | no violation | `func` +31.5 ps at SS, +139.4 at TT, +193.6 at FF; `shift` +4.26 ns or more | r08, sign-off `slack` |
| hold, every mode and corner | no violation | `func` +33.9 ps at SS, +19.8 at TT, +9.9 at FF; `shift` +19.2, +13.0 and +5.9 | r08, sign-off `slack` |
| clock slew | 60 ps | 46.3 ps at TT, 0 of 16,261 register clock pins over | r08, sign-off `clocks` |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 19 of 19 items pass: slew 0.286 ns at SS (0.32), capacitance 16.0 fF (23.04), fanout 32 (32), no port without a buffer | r08, sign-off `electrical` |
| insertion delay at SS, latest register | 350 ps core, 420 ps divided | core 310.1 / 334.4 ps mean / latest, div2 349.5 / 377.1, div4 310.1 / 324.0; FF core 206.3 / 230.2 | r08, `scripts/check_clocks.tcl` |
| skew per domain | 80 ps | core 63.9 at SS, 51.8 at FF; div2 40.1, div4 22.7, hclk 56.4, link 49.5 at SS | r08, `scripts/check_clocks.tcl` |
| skew core to divided at crossing registers | 80 ps at SS and FF | div2 57.4 ps at SS, 40.4 at FF (r06: 89.7 at SS); div4 0.8 and 1.1 | r08, `scripts/check_clocks.tcl` |
| static IR drop per rail, each SRAM at 3 mW | under 3% | VDD 1.98%, VSS 2.05%, at the west history SRAM | r08, sign-off `ir` |
| power at the workload, SS | report | 82.24 mW, 51.4 of it in the SRAMs' typical view | r08, sign-off `power` |
| routing, DRC, LVS | clean | no router violation, no open or short, 698,396 um; DRC and LVS pass | r08, sign-off `routing`, `drc`, `lvs` |
| outline | 1.6 by 1, 52% starting utilization, die at most 44,300 um2 | 261.8 by 162.0 um core, 1.60, 51.6%; die 266.112 by 166.320 um, 44,259.7 um2; 54.1% after the ECOs | r08, sign-off `goals`, `scripts/check_floorplan.tcl` |
| signal layers | M1 to M7, a third of M7 reserved evenly | M2 to M7, 33.1% in 43 stripes, no strap inside | r08, `scripts/check_floorplan.tcl` |
| power mesh | M8 and M9 | M8 and M9 straps, pins on M9 | r08, sign-off `grid`, `views/sbc.lef` |
| SLVT share | at most 35% of cells | 20.7% of 156,255 cells | r08, `scripts/check_floorplan.tcl` |
| scan | eight balanced chains, lockup latches, no chain ending on a synchronizer | 8 chains (2,032 x 7, 2,031), 6 lockup latches (2 between clock families), all eight shifted with no error in 3,056 cycles | r08, `scripts/check_floorplan.tcl`, `tests/scan_shift` |
| planned size | about 50,000 cells, corrected to 140,000 (at most 280,000 in the limits) | 145,643 cells after synthesis | r08, sign-off `size` |
| coverage | 90% of lines and branches | 95.8% of lines and 93.6% of branches by the design's own bench | r08, sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 caught by the design's own bench alone | r08, sign-off `mutants` |
| control outputs after reset (four-state) | none unknown | 0 of 649 samples | r08, `tests/reset_x` |
| divided clocks after reset | same phase every time | 596 resets, rise together 1 core cycle after release, 8 of 8 start phases | r08, `tests/divider_phase` |
| hand-off views | LEF, Liberty per mode and corner, GDS, netlists, SPEF, SDC | built from the final layout and read back, the Liberty models' clock-to-output tables moved to the layout's arrivals at the 4 fF output load, every output's setup and hold and every input's hold within 0.00 ps of the flat layout (tolerance 2 ps) | r12, `make views`, `make check-views`, `runs/p04-views-anchored.rst` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the reference model and its case files, runs the sign-off command on the sources (`signoff run signoff/sbc.toml --only lock,design,bench,coverage,mutants`, at `-j 8`), the divider phase and four-state reset simulations, the flow through global placement and scan stitching with its own checks, `signoff run --early` on the placed database, and the floorplan and scan script. The parts run side by side (`make -j 5`). CI on a clean checkout of commit e314cf7 passed in 2,454 s (41 minutes), at commit bba9f59 in 2,248 s (37 minutes), and at commit 68ceec6, the last commit of release 1.0's records, in 2,120 s (35 minutes), and the landing before it in 3,512 s (59 minutes); a clean clone of commit 6ad397f with the same Makefile had run `.ci/run` with an empty HOME in 4,283 s beside r08's ECO stage on this machine. With the function checks at `-j 8` the mutants took 2,247 s (3,580 at `-j 4` in r07's CI); the layout part bounds CI: synthesis 5 minutes, floorplan and grid 4, placement 45 at 4 threads, stitching 8 and its checks 9. The aim of 20 minutes is not met. Placement at 8 threads took 32 minutes, nearly all of it in global placement at 1.4 cores on average, so threads do not shorten it, and its timing-driven mode takes about 24 of its 30 minutes; without it the placement missed the clock by 879 ps (`runs/p01-repeatability.rst`); the mutants alone take about 300 core-minutes. Neither has been cut, since that would weaken a check or check a placement that the flow does not build.

`make place`, `make cts`, `make route`, `make eco`, `make eco_fix` and `make finish` build the layout stage by stage under `build/sbc/`, each from the previous stage's saved database, and a stage is redone when its inputs' content changes. The ECO stage plans the tree trims on the routed layout in a session for each mode, repairs hold in `func` and then in `shift` at FF to a 15 ps margin, and routes the block again. The `eco_fix` stage extracts that layout in a session of its own, upsizes crossing-leaf buffers of more than 20 registers, moves scan-enable loads that lie more than 60 um from their leaf buffer to a near leaf, repairs `shift` hold at SS and FF to a 10 ps margin, routes every net again in detail from its guides, and reports each mode at SS and FF as the sign-off command reads them. `make finish` fills the block and writes the final database, DEF and GDS. `make views` builds the hand-off views from the final database, among them a self-contained SDC for each mode and corner (`func_ss.sdc`, `func_ff.sdc`, `shift_ss.sdc`, `shift_ff.sdc`) written from the extracted layout's timing session, and reads them back (`make check-views`; `make check-views-damaged` shows the read-back failing on damaged copies). `make signoff` rebuilds everything from a clean checkout to the views, runs the whole sign-off with `--record`, then `make own-checks` (the floorplan and clock scripts on the final database at SS and FF, the scan shift simulation, and the four-state reset and divider phase simulations) and `make check-views`. In run r15, from a clean clone with an empty build folder, `make finish` took 169 minutes, the views 22 at `make -j 10`, and `make -j 5 signoff SIGNOFF_J=12` then ran the sign-off command in about 90 minutes, then the own checks and the read-back, 115 minutes in all, and `make` exited 0. The release run on r15 took 97 minutes at `-j 12`. In run r12, from a clean clone, `make finish` took 133 minutes and `make -j 5 signoff SIGNOFF_J=8` then took 106 minutes (the views, the sign-off command, the own checks and the read-back), and the release run took 68 minutes at `-j 6`. In run r09, `make signoff` from an empty build folder took about 3 hours 20 minutes on this machine: `make finish` 113 minutes, the views about 9 at `make -j 5`, the sign-off command 69 at `-j 10`, the own checks and the read-back 11. In run r08, `make signoff` with the layout already built took 140 minutes: the sign-off command 120 at `-j 10`, then the own checks and the views' read-back 20. In run r07, `make finish` took 233 minutes from an empty build folder (placement 41, routing 64 and the ECO 80 at 12 threads), the views 10 at `make -j 8`, the function checks of the sign-off command 64 at `-j 3` beside the layout, and the own checks about 20; in run r08 the `eco_fix` stage took about 70 minutes (extraction 10, repair 17, detailed route 39 with its pin access) and the finish 12.

Tools the project needs, all used where they are installed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU Make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (its LEF, Liberty and GDS are read in place and never copied).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, its reference model and the SRAM simulation models |
| `model/` | the bit-exact reference model, the prototype generator, the case generator and the band-centre tone's leakage and peaks over every phase (`tone_phases.py`) |
| `tests/` | case files (`tests/cases/`), the scan shift, divider phase and four-state reset simulations, the damaged-views test, and the workload clock-activity probe (`tests/power_activity/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow, one file per stage |
| `scripts/` | the project's own checks of the layout and the views, the layout picture, and the power breakdown record (`power_breakdown.tcl`, `power_breakdown.py`) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, run records and the layout picture |
| `views/` | the committed hand-off views (LEF, Liberty), generated by `flow/views.tcl` |
