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

The ECO's scripts were run on r04e's routed layout (``build/r04e_test``) up to the new route, to try them: the func plan at SS asked for one trim more on the core tree, the shift plan at FF for nine on link and four on hclk, and shift hold repair at FF found 430 endpoints down to −62.2 ps and left them at +15 ps with 1,225 buffers, in a round whose func plan had still pulled the core trees down by three trims (see ``r04e-eco-signoff.rst``). No detailed route was made of it.

Open
----

The core_clk insertion ceiling of 350 ps cannot be met by trims: the div2 tree has none, reaches its registers at 357.6 ps at SS on r04e's layout, and core_clk's paths into the divided domains are timed with the full latency difference. The divided trees themselves must get faster (a shorter trunk from the clock cluster, a shallower tree); that is not yet tried.
