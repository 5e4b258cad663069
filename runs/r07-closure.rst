Closure run: crossing registers at the tree stage, sessions on real arrivals, 15 ps hold margin (r07)
=====================================================================================================

The RTL of commit dd3a2b4 through the flow of commit 4d44a4f, built by ``make finish`` from an empty build folder (``build/sbc``) on this machine, synthesis to the filled GDS, with nothing carried over from an earlier run. Commits after 4d44a4f up to the one that records this run change the bench, the views and the documents, not the flow. The tree, hold and ECO sessions ran at 4 threads, routing and the ECO's route at 12. An earlier build of the same flow, seeded from r06's placement in another build folder, was lost with its machine before its ECO route ended; the figures it had printed at the tree, hold, route and ECO plan stages are the same as those below.

Changes from r06 and why
------------------------

- Shift hold at the AHB inputs (r06: −40.8 ps at SS). The flow's shift sessions read the SDC before the clocks were propagated, so the port budgets' reference register was picked on ideal arrivals. Every shift and ECO session now loads extracted parasitics (or, at the hold stage, func's placement estimate written as SPEF) and holds the bank gates' test enable at 0 before it reads the mode's SDC (``flow/sessions.tcl``). The shift ECO plan counts the gated trees in its target.
- Core to div2 at the crossing registers (r06: 89.7 ps at SS against 80). The worst pairs were core registers on early leaves of the ungated core tree, about 25 ps under that tree's mean, so a trim at a root could not close them without taking core_clk's latest register within 10 ps of the 350 ps ceiling. The tree stage now finds every core register that stands more than 5 ps further from its div2 or div4 partners than the clocks' means and puts it behind a buffer on its own leaf, and the plan aims the core trees 55 ps under div2.
- ECO plan: the core trees are aimed 50 ps under the divided trees' reach, with each tree's latest register held 10 ps under the ceiling, and trims rounded to the nearest.
- Hold margin 15 ps in both modes at the ECO (r06: an endpoint repaired to 10 ps read −0.3 ps after the new route).
- Clock slew at TT (r06: 63.4 ps on a 30-register leaf of 38 um on a BUFx8): full leaves over 30 um and every leaf over 50 um are upsized to BUFx16f at the ECO.
- Electrical (r06: 0.964 ns at the chains' first scan inputs, 12 scan ports unbuffered): the stitching stage buffers the scan inputs and the scan-out ports itself (commits 1f4abe1 and 5ec2ffb); r07 is the first routed layout with it.

Stages
------

.. list-table:: ``build/sbc`` logs; insertion at SS (mean / latest), estimated before routing, extracted after
   :header-rows: 1

   * - Stage
     - core_clk
     - div2
     - div4
     - link / hclk
     - Setup WNS core (ps)
     - Hold (ps)
   * - placement
     - —
     - —
     - —
     - —
     - +46.3
     - —
   * - tree, before the plan
     - 280 / 318 (core 241, window 200, transform 296)
     - 365 / 379
     - 321 / 334
     - 176 / 183
     - —
     - —
   * - tree, after the plan and the crossing registers
     - 308 / 340
     - 361 / 376
     - 317 / 330
     - 318 / 324
     - +1.6
     - +4.89 at SS
   * - hold repair, func then shift (FF)
     - 203 / 229 at FF
     - 236 / 249 at FF
     - 204 / 217 at FF
     - 190 / 193 at FF
     - —
     - func −27.87 before, +9.0 after (2,462 buffers); shift −164.96 before, +10.0 after (2,020 buffers)
   * - global route and repair
     - —
     - —
     - —
     - —
     - +2.0
     - +27.6 at SS
   * - detailed route, extracted (ECO plan)
     - core 300.0 / 329.5, window 298.0 / 319.5, transform 288.9 / 312.3
     - 352.2 / 374.5
     - 322.7 / 339.2
     - 294.3 / 310.5
     - —
     - —

Crossing registers at the tree stage: round 0 found 164 of the 254 core registers that meet div2 or div4 more than 5 ps early, on 20 leaves, and round 1 four more on two leaves. Global routing had no overflow (928,920 um), and detailed routing ended with no violation (696,442 um, 51 minutes).

ECO
---

The func plan (SS, extracted) set the target at 302.2 ps, bound by the divided trees' reach less 50 ps; the ceiling less 10 ps and the core trees' spread of 29.5 ps allowed 310.5. It added one trim to the transform tree; div2 and div4 have no trim to lose. The shift plan (FF) put link_clk and hclk at the mean of the other registers, 347.3 ps, with 5 and 6 trims of 14 ps. The ECO upsized 48 leaf buffers (full leaves of 30 to 40 um and wide leaves up to 63 um). Func hold at FF read +2.72 ps on the extracted layout before the trims and −0.48 ps after them, and the repair to the 15 ps margin inserted 5,197 buffers on 5,212 endpoints (r06: 349 buffers to 10 ps): most endpoints stood between 10 and 15 ps. Shift hold at FF then read −39.53 ps on 580 endpoints, and 594 buffers took it to +15.0 ps. The new route ended with no violation (699,064 um, 49 minutes); the final layout holds 22,961 um\ :sup:`2` of cells (54%).

By the logs' times, the ECO stage took 80 minutes (plans 9, func repair 7, shift repair and the new route 63), and the whole ``make finish`` 233 minutes from an empty build folder: synthesis 7, floorplan and grid 4, placement 41, stitching 8, tree 10, hold repair 7, routing 64, ECO 80, finish 14.

Own checks on the final layout
------------------------------

.. list-table:: project scripts on ``build/sbc/final.odb`` (r07), extracted
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - core_clk insertion, mean / latest (350 ps)
     - 310.1 / 334.2
     - 206.1 / 229.4
   * - div2_clk, div4_clk insertion, mean / latest (420 ps)
     - 348.0 / 374.1, 309.3 / 323.4
     - 229.6 / 253.1, 201.5 / 214.5
   * - skew in each domain (80 ps)
     - core 63.1, div2 38.7, div4 23.0, hclk 55.4, link 49.1
     - core 50.2, div2 32.0, div4 18.6, hclk 15.9, link 11.3
   * - core to div2 at the crossing registers (80 ps)
     - 55.7 (r06: 89.7), ``token_request_frame[5]`` to ``u_alloc.token_request_frame_sample[5]``
     - 38.9
   * - core to div4 at the crossing registers (80 ps)
     - 1.4
     - 2.7
   * - link_clk, hclk insertion, mean / latest (no limit)
     - 398.2 / 443.3, 443.2 / 491.2
     - 246.9 / 254.8, 271.5 / 281.1

Every limit of the clock script is met at both corners. core_clk's latest register is 15.8 ps under the ceiling, and the crossing pairs are 24 ps inside the limit; the buffers that the tree stage put in front of the early crossing registers closed r06's miss without a trim at a root. The core tree's spread at SS grew from 50.0 to 63.1 ps, since those registers now sit late on their leaves. link_clk and hclk carry the shift plan's trims, so in func their means stand 88 and 133 ps after core_clk's at SS; they are asynchronous to it.

The floorplan script met every target: utilization 51.6% at the start, SLVT share 20.7% of 156,197 cells, eight chains of 2,032 and 2,031 flip-flops with no fault, the M7 reservation (33.1% in 43 stripes, no strap inside), and room in front of every SRAM's pins, the map SRAM's at 24 um\ :sup:`2` against 16 (r06: 13). Since commit 4d44a4f the script counts hold repair's buffers in that band as room, because the band is held for them; r06's figure counted them as taken. The scan shift simulation shifted all eight chains of the final netlist with no error (16,255 flip-flops, none unchained, 3,056 cycles), the four-state reset simulation passed (``RESET X PASS``), and the divider phase simulation passed (596 core resets, 8 of 8 start phases).

Views
-----

``make views`` (``flow/views.mk``) built the GDS, the LEF abstract, the four Liberty models, both netlists, SPEF at SS, TT and FF and both SDC files from the final database in 10 minutes at ``make -j 8``, each Liberty model in a session of its own with one corner loaded. The committed LEF and Liberty files under ``views/`` are these. The read-back (``scripts/check_views.py``) passed: 171 signal pins in the LEF and 171 labels in the GDS against the netlist's 171 port bits, each on its group's edge; VDD and VSS with 15 M8 and 24 or 25 M9 shapes; M1 to M6 obstructed, M7 obstructed between the 43 reserved stripes (88.064 of 266.112 um open, 33.1%), no GDS M7 shape inside them. Each Liberty model, instanced alone in OpenSTA with the mode's clocks and the flat layout's arrival on the worst input and output of each port clock, gave the flat layout's slack within 0.36 ps (tolerance 2 ps): for example ``func`` SS, adc_valid into ``u_capture.sample[4]`` at +122.15 ps in both, ``ahb_hrdata[0]`` at +1,490.59 flat and +1,490.94 in the model.

``tests/views_damaged/run.sh`` renamed the LEF pin ``adc_valid``, moved its GDS label 20 um into the block and added 20 ps to every setup check of the ``func`` SS model; the read-back then failed six lines, among them::

   FAIL 171 signal pins against 171 netlist ports; not in the netlist: adc_valid_damaged; not in the lef: adc_valid
   FAIL each label on a pin shape of its group's edge; not: adc_valid (no pin shape under the label)
   FAIL func ss input  core_clk flat    122.15 ps  model    102.15 ps  difference -20.00  adc_valid -> u_capture.sample[4]$_DFFE_PP_/D

CI
--

``.ci/run`` in a clean clone of commit 92f7b8b with an empty HOME passed in 4,022 s (67 minutes), beside this run's placement, stitching and tree stages at 4 threads. Its function checks ran at ``-j 4``: the bench 2,112 s, coverage 2,129 s and the mutants 3,580 s (30 of 30 and 20 of 20 caught by the design's own bench alone). The mutants now bound CI, since the main bench's reset_phase run goes on into test mode; the layout part (synthesis, placement, stitching and its checks) took about 55 minutes of it. The aim of 20 minutes is not met.

Sign-off
--------

The sign-off command ran in two parts, both with ``--record``: the function checks (``--only lock,design,bench,coverage,mutants``, ``build/signoff/function``, ``-j 3``, 64 minutes beside the routing and ECO stages) and, once the views were built and copied under ``views/``, every other check (``build/signoff/sbc``, ``-j 8``). A second run of ``slack,clocks,electrical`` alone (``build/signoff/timing``, ``-j 3``) was started 43 minutes later so that the timing figures would come in before the session's end, and the release run (``--release``, ``build/signoff/release``, ``-j 5``) beside them. When this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - r07
     - r06
   * - lock, design, bench, coverage, mutants
     - pass: bench 499.94 MS/s, coverage 95.8% and 93.6%, mutants 30 of 30 and 20 of 20 by the design's own bench alone
     - pass (in ``make ci``)
   * - rebuilt
     - pass, 5 of 5: the committed LEF and Liberty equal the built ones
     - (no views)
   * - size, structure, grid, equiv, crossings, placement, lvs, gatesim, drc, rtl, parasitics, corners, power, macros
     - pass
     - pass
   * - slack
     - open, 33 of 36: setup passes in both modes at every corner and func hold at every corner (+6.6 ps at FF after the ECO's 15 ps margin); shift hold −7.8 ps at SS, −8.1 at TT, −8.4 at FF on 1 to 3 of 33,240 endpoints, ``ahb_hwdata[18]`` into ``u_regs.gain[2]``
     - func hold −0.3 ps on 1 endpoint; shift hold −40.8 ps on 76 to 148
   * - electrical
     - open, 17 of 19: slew at SS in func and shift on 26 scan-enable pins, worst 0.379 ns at the divider flip-flops' SE against 0.32; the scan ports now pass
     - 0.964 ns at the chains' first scan inputs; 12 scan ports without a buffer
   * - clocks, routing, ir, sdc, constrained, exceptions, levels, goals, record
     - not reported when this record was written; the session's end stops the runs
     - clocks 63.4 ps at TT; the rest unreported

The shift hold miss: the command budgets the AHB inputs from a reference register it picks on scan_clk (``u_transform.g_lane[1].u_lane.operand[7]``, clocked at 481 ps at SS), and the hclk register ``u_regs.gain[2]`` is clocked at 588 ps behind hclk's 14 trim buffers, 8 from the tree stage and 6 from the ECO's shift plan. The flow's shift session had repaired these endpoints to +15 ps at FF before the new route, and the command reads −8.4 ps at FF; the 23 ps between the two readings has not been traced. Either a shift plan that balances hclk at SS as well as FF or a shift repair against the command's reference would address it; neither has been made.

The scan-enable slew: each mode's case analysis holds ``scan_en`` constant after placement, so only the stitching stage repairs its net, and the tree, hold, route and ECO stages, which move and add cells around its loads, do not. The 26 pins over the limit are SE pins of the clock unit's dividers and reset counter, the transform gate and a few registers elsewhere, and ``place9772``'s input.

The release run had passed lock, rebuilt, size, structure, design, equivalence, LVS, bench, grid, crossings, coverage and gate-level simulation when this record was written, and was stopped unfinished with the session. A release needs every check to pass with nothing open, so with slack and electrical open it cannot pass on this layout.

``runs/signoff.csv`` still holds run r04e's layout figures: the function part's ``--record`` rewrote the bench figure with the same value (499.94), and the layout part had not reached its record step.

The remaining checks, run in the next session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks that had not reported were run on the same final layout with ``--only clocks,routing,ir,sdc,constrained,exceptions,levels,goals`` (``build/signoff/rest``, ``-j 6``, 1 hour 55 minutes, without ``--record``):

- exceptions, constrained, sdc and routing pass; levels is not applicable (no hardened block).
- ir: the drop is 1.98% on VDD and 2.05% on VSS against 3%; the check failed only because the pending row ``sbc:ir`` (r04e's 3.60%) had nothing left to cover, and the row is removed.
- clocks: open, 14 of 16 items; clock slew at TT 64.3 ps against 60 on 22 register clock pins in ``func`` and ``shift``, worst ``u_window.next_mask[3]$_DFFE_PP_/CLK``. All 22 sit on one leaf driven by a crossing-register buffer (``clock_crossing_1010245``, BUFx2, 22 registers); see ``r08-eco-fix.rst``.
- goals: error, since a run of some checks measures neither ``bench_bank_msps`` nor ``die_area_um2``; it is judged only in a whole run.
