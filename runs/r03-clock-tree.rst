Clock tree to the latency plan, and the first global route
==========================================================

The placed database of run r02 taken through the rewritten ``flow/cts.tcl`` and ``flow/hold.tcl``, then ``flow/route.tcl`` as far as global routing (build folder ``build/sbc-pd``). The stage scripts were run by hand with the recipes' command lines at four threads; ``make`` will redo the cts and hold stages, whose stamps were not written.

Cause
-----

The first tree (r01) put insertion at SS near 795 ps on core_clk and 775 ps on the divided clocks. The clock muxes, the divider flops and the inverters behind them were placed apart by the placer, an unbuffered divider-to-mux net cost 465 ps, and the divider flop also drove ``div2_launch`` across the block.

Fix
---

The 18 clock-generation cells (test muxes and their select inverters, divider flops and inverters, delay cells, both clock gates and their enable flops) are moved beside the ``core_clk`` pin after placement and legalized, and put back there after the tree builder has moved them. Data loads are split off the divider flops and the gate enables with buffers. Each tree gets a BUFx12f trunk from the pin cluster to its top buffer, one buffer every 100 um. Each tree (ungated core, window, transform, div2, div4) is then trimmed with BUFx4 buffers ahead of it to one target.

.. list-table:: ``scripts/check_clocks.tcl``, placement parasitics, ps (mean / max / skew)
   :header-rows: 1

   * - Tree
     - core_clk
     - div2_clk
     - div4_clk
     - core to div2 / div4 at crossings
   * - before, SS (r01)
     - 795 / 826 / 98
     - 773 / 808 / 50
     - 776 / 815 / 43
     - 41.5 / 14.9
   * - after, SS
     - 480 / 532 / 88
     - 471 / 518 / 59
     - 477 / 495 / 27
     - 62.0 / 17.5
   * - after, FF
     - 281 / 311 / 51
     - 272 / 302 / 37
     - 271 / 283 / 18
     - 31.2 / 1.9

The check fails at SS with 7 misses (the insertion ceilings of 350 and 420 ps, and core skew of 88 ps) and passes at FF. The crossing registers meet within 40 ps at both corners, as the plan asks. What limits SS is the div2 path, which every other tree is trimmed up to: pin and core mux 50 to 60 ps, divider flop 63 to 78, inverter 23 to 29, div2 mux 35 to 44, the trunk of about 227 um to the div2 tree 90 to 120, and a five-level tree 150 to 190. Untrimmed, the core would average about 350 ps with 130 ps of skew at the core-to-div2 crossings, so the crossings were kept matched and the ceilings missed. A ``core_clk`` pin nearer the divided logic would shorten the trunks; that floorplan change was not tried. The core skew of 88 ps is the spread between the three core trees (470, 481 and 482 ps) and a lockup latch at the late end.

Timing and hold
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Area
   * - cts, SS
     - −4.0 / −4.0, 1 endpoint
     - +4.7
     - 22,083 um\ :sup:`2`, 52%
   * - hold, FF, 2,318 buffers
     - —
     - −34.5 to +6.7
     - 22,252 um\ :sup:`2`
   * - global route, SS
     - −30 / −1,586, 134 endpoints
     - +15.8
     - wire length 918,558 um

The setup miss after the tree is the transform clock gate's enable check (165 ps setup at SS): its enable flop sits on a leaf of the trimmed core tree while the gate is at the root.

Global route
------------

Global routing left 16 overflows on M4 in the top row over the map SRAM (x 138 to 147 um, y 162.5 um), where AHB inputs and a core clock branch cross. An M4 adjustment of 0.15 left 16, and clocks kept to M5 to M7 left 95. Two runs stayed in the router's third extra iteration for over 8 minutes and were stopped. Detailed routing was not started, so there is no DRC count, no ``route.odb`` and no GDS. ``flow/finish.tcl`` was tried only on an unrouted copy, where it wrote the database, DEF, netlist and a merged GDS.

``scripts/check_clocks.tcl`` was seen to fail on a bad input: on the r01 tree at SS it reported 7 misses and exited 1.
