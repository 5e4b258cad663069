# Hailsham-SBC

Hailsham-SBC is the return-band sub-band compressor of a cable digital-return node. It takes 12-bit converter samples of one 5 to 204 MHz return leg at 409.6 MS/s, splits them into 32 bands of 6.4 MHz with a 512-tap polyphase filter bank, codes a 2.2 dB-step scale factor per band, drops the bands that the carrier map marks empty, quantizes the rest from a pooled bit budget steered by the output buffer's fill, and packs sync-word frames onto a 32-bit AXI4-Stream port. An AHB-Lite slave gives the registers, the carrier map and the prototype filter. The block is one flat level, `sbc`, in ASAP7: a 1.0 GHz core clock with on-block 2:1 and 4:1 clocks, an asynchronous 312.5 MHz stream clock and a 200 MHz AHB clock, and nine SRAMs.

LAYOUT

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the plan's review is [doc/design_review.rst](doc/design_review.rst).

## Status

STATUS

## Targets and results

TARGETS

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the reference model and its case files, runs the sign-off command on the sources (`signoff run signoff/sbc.toml --only lock,design,bench,mutants,coverage`), the divider phase and four-state reset simulations, the flow through global placement and scan stitching with its own checks, `signoff run --early` on the placed database, and the floorplan and scan script. `make place`, `make cts`, `make route` and `make finish` build the layout stage by stage under `build/sbc/`, each from the previous stage's saved database, and `make signoff` rebuilds everything from a clean checkout and runs the whole sign-off.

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
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs, run records and the layout picture |
