Flow fixes for the misses of r04e, run to global route (r05)
===========================================================

The RTL of commit dd3a2b4 through the flow of this record's commit, in ``build/r05``, from r04's floorplan database (the floorplan stage is unchanged) at 4 threads: grid, placement, scan stitching, tree and hold repair, then a global route with repair (``flow/route.tcl`` up to its global-route database, 4 threads). Detailed routing, the ECO stage, the GDS and the sign-off run were not made in this session. The misses that each change answers are those of runs r04 and r04e (``r04e-eco-signoff.rst``).

Changes
-------

- Grid: one more VDD strap on M7 in the first free stripe at the west edge, where the first M7 pair put only VSS and the two west SRAMs drew VDD over M6 from a strap 8 um east. The sign-off command's own drop script (``ir/VDD.tcl`` of run r04's sign-off), run again by hand on r04's final layout with its grid rebuilt this way, read 12.5 mV (1.98%) where it had read 22.7 mV (3.60%); the worst points are then the SRAMs on both edges within 5 mV of each other. The strap lies outside the reserved M7 stripes.
- Placement: ``buffer_ports`` on inputs and outputs (74 and 69 buffers), for the sign-off item ``port_buffers`` (69 ports met logic directly in r04e).
- Tree stage: the select inverters of the link and hclk muxes stay beside their muxes; ``test_mode`` gets a buffer at each group of muxes, repeaters every 80 um from the pin, and a buffer at the pin; the shift delay cells hang at the core root with the dividers; each SRAM clock pin gets a buffer of its own on the net above the nearest leaf; leaves are clustered at 30 sinks; a leaf that spreads over more than 40 um is split in two, each half on its own buffer (36 leaves); the link and hclk trees get a head buffer and join the latency plan.
- ECO stage: the trims are planned on the routed layout, func at SS for the core and divided trees and shift at FF for the link and hclk trees (``flow/eco_plan.tcl``), func hold is repaired at FF with a 15 ps margin (``flow/eco.tcl``), then shift hold at FF and the new route (``flow/eco_route.tcl``). The moves that r04e's ECO made by hand (inverters, ``test_mode``, delay cells, eight trims each on link and hclk) are gone from it.
- Extraction: the flow reads its extracted parasitics through a SPEF, with the cut resistances that sign-off uses (``extract_layout`` in ``flow/setup.tcl``). Before, the timer never saw them (``r04e-eco-signoff.rst``).

Results
-------

.. list-table:: ``build/r05`` logs, SS with OCV and uncertainty, hold at FF, placement estimates before global route
   :header-rows: 1

   * - Stage
     - Setup WNS core (ps)
     - Hold (ps)
     - Area (um\ :sup:`2`)
     - Other
   * - placement
     - +46.3 (r04: +16.9)
     - —
     - 22,007 (52%)
     - 143 port buffers
   * - tree
     - −186.7 (the lockup-to-scan-input path that only the flow times, as in r04)
     - +2.1
     - —
     - core 369 / 410 ps mean / latest at SS, estimated (r04: 365 / 439); div2 374 / 389; 36 leaves split, leaf fanout at most 31; 7 test-mode repeaters
   * - hold repair
     - —
     - +9.50 (2,277 buffers)
     - 22,336
     -
   * - global route and repair
     - +2.3 (r04: +0.6)
     - +27.6 at SS
     - 22,353
     - no overflow, 923,515 um

A first tree trial of the same changes without the port buffers, the test-mode repeaters and the leaf splits (``build/r05a``, from r04's stitched placement) reached +1.3 ps of setup and +27.7 ps of hold at SS after global route and repair, with no overflow and 22,434 um\ :sup:`2`, against +0.6 ps in r04.

The ECO's scripts were run on r04e's routed layout (``build/r04e_test``) up to the new route, to try them, in three rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Plans
     - Func hold at FF
     - Shift hold at FF
   * - 1: func trims to the largest tree, 15 ps margin
     - none in func; link +8, hclk +4
     - −3.22 ps before repair (sign-off: −3.219 ps); 5,062 endpoints short of the margin, 5,093 buffers
     - −78.5 ps, 507 endpoints, 1,209 buffers, then +15 ps
   * - 2: the same with the func target lowered for the insertion ceiling
     - target 287.6 ps at SS (the divided trees' reach less 70 ps bound it; the ceiling alone asked 285.8): core −2, window −3, transform −3, div4 −2 trims (div2 has none); link +7, hclk +3
     - −29.45 ps after the trims; 579 endpoints short of a 10 ps margin, 899 buffers
     - not run
   * - setup at SS with round 2's trims
     - +9.2 ps worst, core_clk (``transform_step[1]`` into a transform lane), every clock positive; the changed nets kept their old parasitics
     -
     -

No detailed route was made of any round. The margin is now 10 ps; with round 2's target the core trees' latest register would stand near 340 ps at SS and the core-to-div2 crossing skew near 70 ps, within the specification's 80 but above the plan's 40.

Open
----

The core_clk insertion ceiling of 350 ps bounds the trees from below: the div2 tree has no trim and reaches its registers at 357.6 ps at SS on r04e's layout. The ECO's func plan now lowers the core trees until the latest core register stands 10 ps inside the ceiling, as long as core_clk and the divided clocks stay within 70 ps at the crossing registers, and leaves the hold that this costs in both modes to its repairs. That keeps the specification's 80 ps between them, not the plan's 40. On r05's tree (placement estimates at SS) the div2 path to a register is: core_clk pin and core mux 45 ps (the mux drives the whole root, 75 ps of slew), the divider scan flop 65 ps, an inverter and the div2 mux 45 ps, a trunk of three BUFx12f buffers over 250 um from the clock cluster at the west edge to the tree's top at (197, 74) um, 110 ps, then four levels and the leaf, 120 ps: 409 ps at that register. A tree-stage trial with a BUFx16f after the core mux and a trunk of BUFx16f every 150 um (``build/r05t``, not kept) moved the div2 tree's mean by 3 ps only (377 to 374 ps, estimated). A faster divider flop outside the chains is not tried.
