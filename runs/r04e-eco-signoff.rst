The ECO in the chain, the flow's parasitics, and make signoff from a clean checkout (r04e)
==========================================================================================

Run r04 with the ECO stage of ``flow/eco.tcl`` put into the chain (commit f52322b): ``flow/finish.tcl`` reads the ECO's database, and ``make signoff`` writes the run's figures to ``runs/signoff.csv``. In ``build/sbc``, ``make finish`` wrote the final database, DEF and GDS from the ECO database of the last round in ``r04-full-pass.rst``, and the sign-off command ran its timing, clock, electrical and drop checks on it (``signoff run signoff/sbc.toml --only slack,clocks,electrical,ir``, run ``eco``, 4 jobs). A fresh clone of commit f52322b then ran ``make signoff SIGNOFF_J=8`` from an empty build folder; its result is below.

Sign-off on the ECO's layout
----------------------------

.. list-table:: run ``eco``, the command's own lines (r04 in brackets)
   :header-rows: 1

   * - Item
     - Figure
   * - ``hold/func/FF``
     - −3.2 ps, 2 of 33,194 endpoints (``band_class[1]`` to ``u_scale.input_class[1]``) [−7.3 ps, 27]
   * - ``hold/shift``
     - −125.9 ps at SS, 131 endpoints (``length_read_gray[1]`` to ``u_packer.u_length_read_sync.first_stage[1]``); −130.1 ps at FF, 202 endpoints (``map_wdata[31]`` to the map SRAM) [−469 ps, 303]
   * - ``output_hold/shift``
     - −47.7 ps at SS, 33 of 77 stream outputs [−200 ps, 72]
   * - setup
     - passes, +15.6 ps [+24.9]
   * - ``clocks: slew/TT``
     - 124.3 ps against 60 on 25 register clock pins, worst ``u_window.coef_ram_address1[3]`` [184.9 ps, 180 pins]
   * - ``electrical: slew``
     - 0.464 ns against 0.32 at the input of a ``test_mode`` group buffer, 12 pins [1.18 ns, 15 pins]; fanout passes [46 leaf buffers at 33 or 34]
   * - ``electrical: port_buffers``
     - 69 ports meet logic with no buffer between. r04's run counted 13 failures in this check and printed 12, the last line reading "and 1 more in report.json", which was not read; the ports had no buffers in r04 either, and its record did not name the item.
   * - ``ir: drop/VDD``
     - 3.60% at ``u_history.u_hist_ram0`` (the grid is r04's)

The ECO took the func hold miss from −7.3 to −3.2 ps, the clock slew from 184.9 to 124.3 ps and the leaf fanout to the limit, and cut the shift misses to a quarter. What is left, and why:

- The ECO's hold repair ran on parasitics that the timer never saw (next section), so it repaired to +5 ps on wires of no delay.
- ``test_mode`` reached its group buffers east and north over one long wire from a buffer at the pin.
- In shift, scan_clk drives every tree through the test muxes, and its wires to the muxes differ: at FF the hclk registers that write the map SRAM were clocked at 270 ps and the SRAM at 404 ps. The ECO's eight trims on hclk and link had been sized by hand.
- The leaves that still break the clock slew spread over 60 to 96 um; upsizing their buffers did not reach the far registers.

The flow's extracted parasitics
-------------------------------

``flow/finish.tcl``, ``flow/eco.tcl`` and ``scripts/check_clocks.tcl`` extracted the layout with ``extract_parasitics`` and then timed it. The timer takes extracted parasitics only through a SPEF, so every wire there had no resistance or capacitance. The shift hold path above read −33.8 ps in the flow's session at FF, and −130.1 ps once the same session wrote and read a SPEF, which is the sign-off command's −130.12 ps. All figures that earlier records and the README called extracted were read so, among them the insertion delays and skews of r04's final layout, and the ECO's hold slack of +4.35 ps.

With the extraction mended (``extract_layout`` in ``flow/setup.tcl``: the cut resistances that sign-off gives its extractor, then a SPEF), ``scripts/check_clocks.tcl`` on r04e's final layout reads:

.. list-table:: ``scripts/check_clocks.tcl``, r04e final layout, ps (mean / latest / skew)
   :header-rows: 1

   * - Corner
     - core_clk
     - div2_clk
     - div4_clk
     - hclk / link skew
     - crossing skew core to div2 / div4
   * - SS
     - 357.1 / 400.4 / 67.8 (insertion miss)
     - 357.6 / 387.0 / 40.7
     - 348.3 / 368.7 / 24.3
     - 15.4 / 14.9
     - 28.1 / 0.6
   * - FF
     - 236.9 / 284.9 / 69.4
     - 235.1 / 258.7 / 31.7
     - 223.6 / 236.1 / 16.0
     - 11.4 / 10.0
     - 16.9 / 10.0

Skew now passes at SS (r04's 87.1 ps had been read without wires), and core_clk's insertion misses the 350 ps ceiling by 7 ps on its mean and 50 ps at its latest register. The placement estimates of the tree stage (core 365 ps mean at SS in r04) were close to these figures; the estimates were not too slow, as r04's record concluded, the extraction was empty.

The core trees are trimmed up to the div2 tree, which has no trim and reaches its registers at 357.6 ps at SS: the divider and its mux, a trunk of three buffers over 250 um from the clock cluster at the west edge, and a tree of five levels. The ECO of r05 plans the trims on the layout instead (``runs/r05-flow-fixes.rst``).

Drop on VDD
-----------

The first free M7 stripe at the west edge holds only a VSS strap, and the two west SRAMs and their rows drew VDD over M6 from the VDD strap 8 um east; the average drop over the block was 0.9 mV and the worst 22.7 mV. The sign-off command's own drop script, run again by hand on the final layout with one more VDD strap in that stripe (the grid rebuilt in a copy), read 12.5 mV (1.98%). That strap is in the flow for r05.

make signoff from a clean checkout
----------------------------------

A fresh clone of commit f52322b in a folder of its own, with an empty build folder, ran ``make signoff SIGNOFF_J=8``: synthesis 6 minutes, floorplan and grid 3, placement 35, scan stitching 5, the tree 5, hold repair 3 (4 threads), routing 57 and the ECO 54 (12 threads), finish 12, the sign-off run 112 minutes (8 jobs, routing the last check), then the own checks. The rebuild is close to ``build/sbc`` but not identical: its ECO added 383 cells where the round recorded in ``r04-full-pass.rst`` added 384.

.. list-table:: ``signoff run signoff/sbc.toml --record``, run ``sbc`` in the clone
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - size, design, structure, equiv, bench, coverage (95.8% of lines, 93.6% of branches), gatesim, mutants (93.3% of all, 100% of control), rtl, grid, placement, power (81.6 mW), crossings, lvs, parasitics, corners, drc, macros, exceptions, constrained, sdc, routing (718,697 um), goals
   * - open (a pending row names them)
     - slack: hold/func/FF −3.2 ps on 1 endpoint; hold/shift −110.9 ps at SS (134 endpoints), −118.3 at TT, −128.4 at FF (``map_wdata`` into the map SRAM); output_hold/shift −24.6, −41.6 and −52.1 ps; setup +10.9 ps. clocks: slew at TT 125.6 ps on 25 pins. electrical: slew 0.478 ns at a ``test_mode`` group buffer (11 pins), port_buffers 69 ports. ir: VDD 3.60%.
   * - fail
     - record: ``nothing fails under the pending row sbc:record: remove the row``. The run wrote ``runs/signoff.csv``, so the row that waited for it had nothing left to hold; it is removed in the next commit, with the file.
   * - not applicable
     - lock (the clone's folder has no lock beside it to compare with), frozen, antenna, rebuilt, levels, faults

Its figures: ``bench_bank_msps=499.94 synth_cells=145643 cell_area_um2=19391 wire_length_um=718697 power_mw=81.624 setup_slack_ns=0.010902 hold_slack_ns=-0.12844``. The own checks then ran: the floorplan check met every target (SLVT 21.7% of 148,304 cells, M7 reservation 33.1% in 43 even stripes, eight chains); the clock script of commit f52322b, which read the layout with no wire parasitics, reported core_clk's skew at SS as 95.1 ps (a miss) and passed FF; the figures of this record's clock table come from the mended script on the same final database (SS: core 356.8 / 400.4 / 67.4, div2 358.1 / 386.7 / 40.5, div4 344.9 / 363.7 / 22.8, crossings 30.3 and 4.8 ps; FF: core 236.9 / 284.5 / 67.8, crossings 19.6 and 14.7 ps). The scan shift simulation passed on all eight chains (3,635 shift cycles in 245 s), the four-state reset simulation found no unknown control output in 649 samples, and the divider phase simulation saw div2 and div4 rise together one core cycle after each of 596 releases. ``make signoff`` took 304 minutes and ended with an error, as it must while a check fails.
