First full pass to GDS and the whole sign-off run
================================================

The RTL of commit dd3a2b4 taken from synthesis to a routed, filled GDS in ``build/sbc`` with ``make`` and the flow of commit 84bf4e4, then through ``signoff run signoff/sbc.toml`` in full (run ``sbc``, 6 jobs). Placement, scan and the tree ran at 4 threads, routing at 12. The final database of this run was written by ``flow/finish.tcl`` straight from the routed database; the ECO stage that follows it is recorded below as run r04e.

Changes from run r03
--------------------

Global routing in r03 overflowed on M4 at the map SRAM's pin corner, flush with the north edge under the AHB pins. The map SRAM now stands 21.6 um below that edge, and no port pin lies within 5 um of an SRAM on its edge. Global routing then had no overflow.

The clock path was LVT in r03. Every cell from the test muxes through the dividers, gates, trunks, trims and tree buffers is now SLVT. The flops that resample the two bank gates' enables are clocked at the root beside their gates, which removed the gate enable miss of r03 (165 ps of setup lost to a leaf-clocked enable flop).

The flow used to hold ``scan_en`` at 0 by case analysis, as ``func`` does, so no repair saw its 16,266 loads and no hold repair saw the scan paths. The flow's stages now leave ``scan_en`` and ``scan_in`` free: placement repair built an enable tree of 803 buffers (fanout at most 32), and hold repair covered the scan paths (1,228 of the 2,332 hold buffers sit on them). The route stage cuts setup on the scan inputs, which shift times at 10 ns.

Results
-------

.. list-table:: ``flow/`` logs, SS, OCV and uncertainty; hold at FF
   :header-rows: 1

   * - Stage
     - Setup WNS core (ps)
     - Hold (ps)
     - Area (um\ :sup:`2`)
     - Other
   * - placement
     - +16.9
     - —
     - 22,026 (52%)
     -
   * - scan stitching
     - −127.2 (13 lockup-to-scan-input paths, timed because ``scan_en`` is free)
     - —
     -
     - 8 chains, 2,610 to 2,611 flops on the core chains, 402 on hclk, 192 on link, 4 lockup latches
   * - clock tree
     - −189.0 (one such path)
     - +5.0
     - 22,180
     -
   * - hold repair
     - —
     - +8.45 (2,332 buffers)
     - 22,350
     -
   * - global route and repair
     - +0.6
     - +25.3 at SS
     - 22,426
     - no overflow, 947,134 um
   * - detailed route
     - —
     - —
     - 22,426
     - 0 violations after 7 iterations, 716,473 um, 1,405,016 vias, 50 minutes at 12 threads
   * - finish, extracted, SS and FF in one session
     - +178.8
     - −46.9
     - 22,426
     - GDS 215 MB

The tree and hold stages judged the clocks with placement estimates, with clock wires set to M5's resistance. Extraction of the routed layout gave much faster clock wires, and the trees moved apart.

Correction (run r04e, ``r04e-eco-signoff.rst``): the figures below marked extracted, and every other figure of this record read after ``extract_parasitics`` in the flow's own sessions, had no wire parasitics in the timer, which takes them only through a SPEF. Read so, the clocks were faster than they are; sign-off's own figures in this record are not affected.

.. list-table:: ``scripts/check_clocks.tcl``, SS, ps (mean / max / skew)
   :header-rows: 1

   * - Database
     - core_clk
     - div2_clk
     - div4_clk
     - crossing skew core to div2 / div4
   * - hold stage, estimated
     - 364.9 / 438.9 / 89.0
     - 367.5 / 397.9 / 38.0
     - 366.6 / 387.9 / 28.1
     - 19.8 / 3.5
   * - final, extracted
     - 265.9 / 342.6 / 87.1
     - 243.0 / 270.1 / 28.5
     - 254.2 / 269.8 / 17.3
     - 30.0 / 3.1

On the extracted layout every insertion ceiling is met at SS and FF. Core skew at SS (87.1 ps) is the one miss: the latest sink is a lockup latch (``scan_lockup_5_1``, 342.6 ps), and the latest registers hang on a few leaf nets whose sinks spread over 60 to 90 um. At FF the check passes (core 168.6 / 197.1 / 35.1 ps).

Sign-off run
------------

.. list-table:: ``signoff run signoff/sbc.toml``, run ``sbc``
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals
   * - not applicable
     - rebuilt, frozen, levels, faults, antenna (the kit has no antenna rules)
   * - fail
     - slack, clocks, electrical, ir, record (``runs/signoff.csv has no row for sbc``)

The run took 96 minutes, routing (5,736 s) the longest. Its figures: ``bench_bank_msps=499.94 synth_cells=1.4564e+05 core_area_um2=42410 cell_area_um2=19363 wire_length_um=7.1647e+05 power_mw=81.594 setup_slack_ns=0.024894 hold_slack_ns=-0.46894``. Setup at SS in ``func`` is +24.9 ps (``u_transform.g_lane[0].u_lane.accumulate_first`` to ``u_transform.g_lane[9].u_lane.running_sums[31]``), where the flow's own extraction read +178.8 ps.

The failures, from the command's own lines:

- ``hold/func/FF: -0.0073 ns ... u_window.coef_ram_address0[6]$_DFF_P_/QN to u_window.u_coef_ram0.u_macro/addr_in[6]; 27 of 33194 endpoints miss``. The SRAMs' clock pins hang on leaf nets with 32 registers, which made them later than the registers that drive them, and the hold stage had not seen it with estimated parasitics.
- ``hold/shift/SS: -0.46894 ns ... map_wdata[19]$_DFFE_PP_/QN to u_alloc.u_map_ram.u_macro/wd_in[19]; 303 of 33238 endpoints miss`` and ``output_hold/shift/SS: -0.20001 ns ... m_axis_tdata[6]; 72 of 77 endpoints miss``. In shift, scan_clk drives every tree. The delay cells that feed the divided muxes in shift were hung by the tree builder on a core tree buffer behind the core trims and trunk, so the div2 tree arrived at 809 ps against 269 ps for hclk. The hclk and link trees (95 and 91 ps) are also far ahead of the core trees, which sets the stream outputs ahead of the mean arrival that the port budgets count from.
- ``clocks: slew/func/TT: 184.89 ps (at most 60), u_window.coef_ram_address1[3]$_DFF_P_/CLK; 180 of 16259 pins over``, on the wide leaf nets named above.
- ``electrical: slew/func/SS: 15 pins over; worst u_clocks.u_link_mux.u_mux/B2 1.179 ns (at most 0.32)``. The tree stage moved every test mux's select inverter to the clock cluster at the west edge, including those of the link and hclk muxes, which stand east and north, and ``test_mode`` (constant in both modes) was never buffered. ``fanout: 46 pins over; worst clkbuf_leaf_110_div2_root/Y 34 (at most 32)``: leaves clustered at 32 sinks took the tree builder's dummy loads and the SRAM clock pins on top.
- ``ir: drop/VDD: 3.596 % (at most 3), 22.7 mV at u_history.u_hist_ram0.u_macro``, with each SRAM at 3 mW and the block fed over its M9 pins. The flow's own analysis, which has no SRAM power, read 2.28% on VDD and 2.50% on VSS.

ECO on the routed layout (r04e)
-------------------------------

``flow/eco.tcl`` (``make eco``) reads the routed database, extracts it, loads the fast corner alone, and then:

- moves the link and hclk select inverters beside their muxes and buffers ``test_mode`` at its pin and at each group of muxes,
- removes the tree builder's dummy loads from leaves over 32 and moves each SRAM clock pin on such a leaf to a buffer of its own on the net above,
- upsizes the buffers of leaves that spread over more than 50 um (16 of them) to BUFx16f,
- reconnects both shift delay cells to the core root, where the divider flops are, and removes the tree buffers that fed only them,
- trims the hclk and link trees with eight buffers each, up to the core trees' arrival,
- repairs hold with a 5 ps margin, and routes the layout again.

It is not yet in the chain to the final database. Its rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Result
   * - hold repair with SS and FF loaded together
     - 1,021 hold misses down to −46.9 ps, where FF alone has 223 down to −23.7 ps: with both corners loaded the divided clocks took the slow latency up to their dividers at FF too. Stopped.
   * - FF alone, hold only, incremental routing
     - 34 buffers; incremental global routing stopped with ``GRT-0116 Global routing finished with congestion`` and no overflow listed. Stopped for the other repairs.
   * - all repairs, incremental routing with congestion allowed
     - 354 hold buffers, 384 cells added, 16 resized, 769 nets touched; detailed routing stood at 3,202,664 markers at 80% of its first iteration, 12 minutes in. Stopped.
   * - all repairs, every wire destroyed and the block routed again
     - ``DRT-0222 Pin clkbuf_1_0__f_core_root/Y is not visited by any guide``: the tree buffers that had fed only the shift delay cells were left without loads. They are now removed.
   * - the same with those buffers removed
     - 384 cells added (354 hold buffers), 16 resized, three tree buffers removed; detailed routing went from 31,068 markers after its first iteration to 0, as the first route did, in about 50 minutes at 12 threads; 718,640 um of wire, 22,452 um\ :sup:`2`. ``eco.odb`` was written. The flow's own extraction of it, one corner a session in ``func``, reads hold +4.35 ps at FF (−23.7 ps before) and +22.3 ps at SS, and setup +178.4 ps at SS (+178.8 before). No final database, GDS or sign-off run was made from it.

What was not checked
--------------------

The insertion delay and skew of this run were judged with the project's script on the extracted final layout at SS and FF only. A trial of the tree with the sink cluster diameter halved to 30 um (tree stage only, ``build/sbc-r05``) brought the latest core register at the tree stage from 439 to 421 ps. It was not routed.
