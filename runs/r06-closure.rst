Closure run: balanced chains, per-mode repair, tree plan under the ceiling (r06)
================================================================================

The RTL of commit dd3a2b4 through the flow of commit 9732902, in ``build/r06`` (renamed ``build/sbc`` for the sign-off run) by ``make`` stage by stage (``make route``, then ``make finish``), from r05's floorplan, grid and placement databases, whose scripts are unchanged in effect: placement's script now frees ``scan_en`` itself instead of the shared stage loader, with the same commands in the same order. The tree, hold and ECO sessions ran at 4 threads, routing and the ECO's route at 12.

Scan chains
-----------

The chains were cut by clock family, which left six of 2,610 or 2,611 flip-flops and two of 402 and 192, so shift took 2,611 cycles where 2,032 would do. ``flow/scan.tcl`` now lays one serpentine list over the link_clk, hclk and core families (the core family's trees by name, the ungated core tree and then the dividers last) and cuts it into eight chains.

.. code-block:: text

   chain 0: 2032 flops, 2 lockup latches, ends on quant_factors\[180\]$_DFFE_PP_
   chain 1: 2032 flops, 0 lockup latches, ends on code_data\[33\]$_SDFFE_PP0P_
   ...
   chain 7: 2031 flops, 1 lockup latches, ends on u_clocks.u_window_gate.enable_sample$_DFF_P_

Chain 0 passes from link_clk to hclk and from hclk to core_clk through two lockup latches named ``scan_lockup_family_*``. In ``func`` these links join asynchronous clocks, and the timer times the scan input's setup check whatever ``scan_en`` holds: the link_clk latch to an hclk register read −159.9 ps at the stitching stage. ``func.sdc`` false-paths them ``-from`` the latches, with the reason that ``scan_en`` is held at 0 in ``func`` and no scan input is selected; ``-through`` their outputs missed the paths that start at the latch. The stitching stage reads the SDC again before its report, since the latches do not exist when it first loads it.

The first stitching failed the sign-off command's crossings check, run alone on the stitched database:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed, 186 s
           fail synchroniser/u_packer.write_pointer_gray: ... stage 1 of 2 (u_stream.u_write_pointer_sync.first_stage[6]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_family_0_0, u_stream.u_write_pointer_sync.q[6]

The last link_clk register of chain 0 was a synchronizer's first stage. A first stage that would stand before a lockup latch now swaps places with the nearest other register of its tree, and the check passed (13 of 13) on the new stitching. The scan shift simulation (``tests/scan_shift``) shifted all eight chains on the stitched database with no error: 16,255 flip-flops, none unchained, 3,056 shift cycles. The scan-enable tree code is gone from the stitching script, since placement's ``repair_design`` already buffers the enable.

Modes in the flow
-----------------

The stage loader left ``scan_en`` and ``scan_in`` free in every session, so that hold repair saw the scan paths, and the tree stage reported a −186.7 ps lockup-to-scan-input path in r05 that sign-off does not report. Each session now reads its mode's SDC with its case analysis: ``func`` for placement (which alone frees the enable for ``repair_design``), the tree, hold and route stages and the ECO's func session, and ``shift`` for a new session after func's hold repair (``flow/shift_hold.tcl``, FF) and for the ECO's route session. In the flow's shift sessions the bank gates' SE pin is held at 0, because with SE at 1 the gate's Liberty passes no rising edge in the flow's timer and the gated registers drop out of repair.

With ``scan_en`` at 0, the tree stage still reports a lockup latch to a scan input, now at −300.9 ps: the timer keeps the scan flip-flop's SI setup check under the case. The latch drives a hop of the chain between the transform and window trees unbuffered (63 fF, 765 ps of slew) until the route stage's ``repair_design``, as in r04 and r05.

Repeatability
-------------

The clean rebuild of commit f52322b (run r04e) and the working build matched byte for byte through the stitched placement and differed from the tree stage on. The tree script sorted the clock cluster's cells by their handle strings, which hold heap addresses, and that order sets each cell's place in the cluster row. Probes at 4 threads gave a different order in 2 of 12 runs, and two tree runs from one database then gave three different layouts. The cluster is now sorted by instance name; two tree runs with the list reversed in between gave identical databases. Nothing was found that varies after the tree stage, but no stage after it was run twice from one input.

Tree plan
---------

The divider flip-flops are SDFHx4, and the latency plan trims core_clk's trees and div4 to 60 ps under the div2 tree's mean (estimated at SS), and link_clk and hclk to the mean of the others.

.. list-table:: ``build/r06`` logs; insertion at SS (mean / latest), estimated before routing, extracted after
   :header-rows: 1

   * - Stage
     - core_clk
     - div2
     - div4
     - link / hclk
     - Setup WNS (ps)
     - Hold (ps)
   * - tree, before the plan
     - 280 / 318 (core 241, window 200, transform 296)
     - 365 / 379 (r05: 377 / 392 with SDFHx1)
     - 321 / 334
     - 176 / 183
     - —
     - —
   * - tree, after the plan
     - 294 / 340 (r05: 369 / 410)
     - 361 / 375
     - 317 / 331
     - 318 / 303
     - −300.9 (the lockup hop above)
     - +5.29 at SS
   * - hold repair, func then shift (FF)
     - 194 / 229 at FF
     - 236 / 249 at FF
     - 204 / 217 at FF
     - 191 / 180 at FF
     - —
     - func +8.74 (2,388 buffers); shift −178.1 before repair (hclk registers into the map SRAM), +10.0 after (2,206 buffers)
   * - global route and repair
     - —
     - —
     - —
     - —
     - +0.6
     - +27.6 at SS
   * - detailed route (extracted, ``scripts/check_clocks.tcl``)
     - 278.2 / 321.5, skew 59.0
     - 357.6 / 376.3, skew 27.1
     - 317.5 / 333.2
     - 291.8 / 290.0
     - —
     - —

Global routing had no overflow (928,870 um) and detailed routing ended with no violation (696,438 um). On the routed layout the clock check put the worst core-to-div2 crossing pair 87.3 ps apart at SS (``token_response`` in div2 to ``u_window.next_mask[16]`` in the window tree), against 80, while the means stood 72 ps apart.

ECO
---

The func plan (SS, extracted) set the target at 287.6 ps, bound by div2's reach less 70 ps. Its first version truncated each tree's trim count toward zero and left the window and transform trees 11 to 12 ps under the target, so the plan now rounds up a tree under the target and keeps a tree over it at or above it; the run was stopped and the ECO stage started again with that change. The plan added one trim each to the window and transform trees; div2 and div4 have no trim to lose. The shift plan (FF) put link_clk and hclk at the core and divided trees' mean of 354.6 ps with 7 and 8 trims of 14 ps. Func hold at FF read −10.9 ps on the extracted layout before repair, and 349 buffers took it to the 10 ps margin. Shift hold at FF then read −34.2 ps on 143 endpoints (r04e: −130.1 ps on 202), and 246 cells took it to +10.0 ps before the new route.

The second route had no overflow and ended with no violation (697,150 um); the final layout holds 22,583 um\ :sup:`2` of cells (53%).

Own checks on the final layout
------------------------------

.. list-table:: project scripts of commit e2aa175 on ``build/sbc/final.odb`` (r06), extracted
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - core_clk insertion, mean / latest (350 ps)
     - 292.5 / 321.6
     - 194.6 / 219.0
   * - div2_clk, div4_clk insertion, latest (420 ps)
     - 376.9, 327.7
     - 254.0, 218.1
   * - skew in each domain (80 ps)
     - core 50.0, div2 34.0, div4 20.8, hclk 59.6, link 56.9
     - core 40.6, div2 28.7, div4 18.0, hclk 15.7, link 12.9
   * - core to div2 at the crossing registers (80 ps)
     - 89.7 (miss), ``token_response`` to ``u_window.next_mask[16]``
     - 58.0
   * - core to div4 at the crossing registers (80 ps)
     - 34.0
     - 19.2

The insertion ceiling is met at the latest register with 28.4 ps to spare, and the divided trees have 43 ps and more. The crossing limit is missed by 9.7 ps at SS on one pair. The ECO's plan brings each tree's mean to within 70 ps of div2's, but the core register of the worst pair, ``u_window.next_mask[16]``, hangs on an early leaf of the ungated core tree, about 25 ps under that tree's mean, so the worst pair is 20 ps wider than the means. A trial on a copy of the final database with one more trim at the window tree's root (``build/trial_window``, not routed) left that pair at 89.7 ps and raised core_clk's latest register from 321.6 to 343.2 ps: the window and core trees both reach about 321 ps at their latest registers, so one more trim on either leaves less than 10 ps to the ceiling. Closing the pair therefore needs a change at the tree stage, such as delay on the leaves of the crossing registers or a core tree with less spread (50 ps at SS), rather than another trim at a root; neither has been made or run.

The floorplan script found the chains balanced (spread 1) with no fault and the SLVT share at 21.3% of 151,156 cells, and missed the room in front of the map SRAM's pins, 13 um\ :sup:`2` against 16, which the shift hold buffers on the map SRAM's inputs took on the final layout (r04e passed it). Its chain tracer first reported chain 2 as not reaching its port, because hold repair had put a buffer between the chain's output gate and ``scan_out[2]``; it now follows buffers there too. The scan shift simulation shifted all eight chains of the final netlist with no error (3,056 cycles), and the four-state reset (0 of 649 samples unknown) and divider phase (596 resets) simulations passed.

CI
--

``make ci`` now runs its five parts with ``make -j 5``. From a clean clone of commit 9732902 with an empty HOME (``.ci/run``), it ran 3,869 s (64 minutes) beside the ECO stage's 4-thread sessions and then its 12-thread route, and failed in its last steps on two things this run had changed: the sign-off command's early constrained check, which wants the family lockup links bounded by ``set_max_delay``, and the floorplan script, which still forbade a chain to mix families. Both are mended in commit e2aa175, and the early run passed on r06's stitched database with that SDC (19 of 19 constrained items). The function checks took 30 minutes of it (mutants), and the layout part, with placement at 35 minutes, bounds the time; synthesis takes about 6. The time of an unloaded CI run of the current commit is not measured here.

Sign-off
--------

The sign-off command ran on the final layout with the SDC of commit e2aa175 (the family lockups bounded by ``set_max_delay``; the layout was built with the false path of commit 9732902), every check but ``design``, ``bench``, ``coverage`` and ``mutants``, 12 jobs, ``--record``. Those four passed on the same RTL in the clean ``make ci`` run above (bench 499.94 MS/s, coverage 95.8% and 93.6%, mutants 93.3% and 100%). When this record was written the run had passed lock, size, structure, crossings, equivalence, gate-level simulation, DRC, LVS, RTL match, parasitics, placement, corners, grid, power, sdc and constrained, and had not yet reported routing, ir and the remaining checks. By class:

.. list-table::
   :header-rows: 1

   * - Class
     - r04e
     - r06
     - Cause of what is left
   * - hold, func FF
     - −3.2 ps, 1 endpoint
     - −0.3 ps, 1 of 33,194 (a transform lane's scan input)
     - the flow's 10 ps margin at FF left 0.3 ps short at sign-off on one path
   * - hold, shift
     - −128.4 ps at FF (hclk into the map SRAM), 199 endpoints
     - −40.8 ps at SS, −32.5 at TT, −30.5 at FF, AHB inputs into hclk registers; the map SRAM and the internal crossings pass
     - the shift plan trimmed hclk 8 buffers later; the inputs' budget counts from scan_clk's mean arrival, which the flow's shift session took from the SDC before propagating its clocks, so its repair never saw these paths
   * - stream output hold, shift
     - −52.1 ps
     - passes
     -
   * - setup
     - +10.9 ps
     - passes (+25.3 ps at SS in func)
     -
   * - clock slew, TT
     - 125.6 ps, 25 pins
     - 63.4 ps, 6 of 16,261 pins
     - a transform leaf still spread after the split; not yet worked
   * - electrical
     - test-mode select 0.478 ns; 69 ports unbuffered
     - test-mode select and functional ports pass; 0.964 ns at the chains' first scan inputs and the scan-out gates, 12 scan ports unbuffered
     - with each mode's case analysis the scan ports and enable stay constant after placement and no repair sees them; mended in the stitching stage by commits 1f4abe1 and 5ec2ffb, checked there only
   * - IR drop
     - VDD 3.60%
     - not reported when this record was written
     -

Not done in this run: a detailed route of the stitching fix, the crossing-pair bound in the ECO plan, a shift session that reads its SDC after propagating the clocks, and ``make signoff`` from a clean checkout.
