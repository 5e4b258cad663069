Last repairs on the routed layout: scan-enable leaves, crossing leaves and shift hold (r08)
===========================================================================================

Run r08 is run r07's routed database (``build/sbc/eco.odb``, the flow of commit 4d44a4f) taken through a new stage, ``make eco_fix`` (``flow/eco_fix_extract.tcl``, ``flow/eco_fix.tcl``, ``flow/eco_fix_route.tcl`` and ``flow/eco_fix_report.tcl``), then ``make finish`` and the views. The stages before it were not run again: their inputs' content is unchanged, and the build folder kept r07's databases. The stage ran in a build folder of its own (``/var/cache/sbc-ecofix``, beside ``build/sbc``) while its scripts were settled, at 12 threads as ``ECO_THREADS`` sets it, and its files were then put in ``build/sbc`` with the stage's input stamp, so that ``make`` takes them as built from these scripts.

What r07's sign-off found, and the cause of each
--------------------------------------------------

The sign-off command's run on r07's final layout (``build/signoff/sbc`` and ``build/signoff/rest``, the latter for the checks that the first had not reached when r07's session ended) left three classes open:

- ``electrical``: slew at SS on 26 scan-enable pins in ``func`` and ``shift``, worst 0.379 ns against 0.32 at ``u_clocks.div2_clock$_SDFF_PP0_/SE``. A walk of the scan-enable buffer tree on the final layout found two leaves that run 229 and 198 um from their buffers (``net9773``, ``net9695``, BUFx3): the stitching stage hung the dividers, the transform gate's test enable and its enable sampler on leaves beside their first places, and the tree stage then moved them into the clock cluster at the west edge. Every register on those two leaves saw the long wire's slew, hence 26 pins over, 24 of them beside the buffer. Each mode's case analysis holds ``scan_en`` constant after placement, so no later repair looked at the net.
- ``clocks``: clock slew at TT 64.3 ps against 60 on 22 register clock pins, worst ``u_window.next_mask[3]$_DFFE_PP_/CLK``. All 22 sit on one leaf, ``net10245``, driven by ``clock_crossing_1010245``, a BUFx2 of the tree stage's crossing registers (the core registers that meet a divided clock early are put behind a small buffer of their own, whose delay brings them nearer the divided tree). It drives 22 registers; the next largest such leaf, 21 registers, read 56.4 ps.
- ``slack``: hold in ``shift`` −7.8 ps at SS, −8.1 at TT and −8.4 at FF on 1 to 3 endpoints, ``ahb_hwdata[18]`` into ``u_regs.gain[2]``. The ECO's shift repair (``flow/eco_route.tcl``) read a database on which every net that the func repair had touched had no wire, and the whole block was then routed again, so no session had read the layout that sign-off reads. On r07's routed layout, extracted and constrained as sign-off does it, the stage's own report read −7.63 ps at SS and −7.59 at FF on that endpoint before the repair.

``flow/eco_fix_report.tcl`` on r07's final layout gave the same figures as the command: scan-enable slew 379.2 ps at ``u_clocks.div2_clock$_SDFF_PP0_/SE`` in ``func`` at SS, and shift hold −8.4 ps on 3 endpoints at FF. It is the stage's check, seen to fail on that layout.

The stage
---------

``flow/eco_fix_extract.tcl`` extracts the routed layout and writes its SPEF; ``flow/eco_fix.tcl`` reads it onto an untouched copy of the database for SS and FF, reads the shift SDC after the parasitics, so that the port budgets' reference register is picked on extracted arrivals, and then:

1. Upsizes each crossing-register buffer that drives more than 20 registers from BUFx2 to BUFx3: two buffers, of 21 and 22 registers.
2. Moves each scan-enable load that lies more than 60 um from its leaf buffer to the nearest leaf of the same polarity whose buffer lies within 40 um and which has room under the fanout limit: 8 loads, the two dividers' SE pins (215 and 217 um away, moved to a leaf 30 and 32 um away), the transform gate's two (184 and 186 um, to 18 um) and four scan-out gates' enable inputs (65 to 138 um, to 3 to 9 um).
3. Repairs hold in ``shift`` at both corners to a 10 ps margin: 56 endpoints, 57 buffers. After the repair the worst read +12.4 ps at SS and +10.2 at FF.
4. Places the new cells with every other cell locked, and routes the changed nets globally in an incremental round.

``flow/eco_fix_route.tcl`` then routes every net again in detail from the guides in the database: attempts that kept the other nets' wires failed, as below.

Attempts at the detailed route
------------------------------

1. In the repair session, with every net's guides left in the database: the detailed router routed the whole block again over its own wires and stood at 3.2 million markers after 80% of its first pass. Stopped.
2. A session of its own, with guides on the changed nets only (119 then), on a database that the repair session had written after its own extraction: 1.5 million markers by 30% of the first pass, of patch size (0.018 by 0.036 um), on nets that no step had touched. Extraction drops the router's patches from the wires in the database; the repair session now reads a SPEF written by a session of its own (``flow/eco_fix_extract.tcl``). Stopped.
3. Guides on the 131 changed nets only, the patches kept: 291 markers after the first pass, 5 by the fourth, then 87 by the 35th, between the new cells and wires that the router could not move, since their nets had no guides. Stopped.
4. The nets whose pins' box came within 1 um of a cell on a changed net routed again as well (9,673 nets): 16,128 markers after the first pass, 617 after the second; the third stopped with DRT-1231, no access point on ``u_transform.g_lane[11].u_lane.sums[0]$_DFFE_PP_/SE``.
5. The same with a 2 um halo and each net's pins' box widened by 2 um (25,051 nets): 18,772 and 948 markers, then DRT-1231 on the same pin. That register has no cell of a changed net within 3 um; its SE net is a scan-enable leaf whose box is wide, so it was routed again among kept wires, which left the pin no access.
6. As committed: every wire destroyed and every net routed from the guides in the database, which are the ECO's global route with the incremental round for the changed nets: 30,234 markers after the first pass, then 3,460, 1,640, 83, 1, 1 and none after the seventh; 698,396 um of wire (r07: 699,064 um), 39 minutes at 12 threads, peak 22 GB.

Results
-------

``make finish`` then filled the block and wrote the final database, DEF and GDS (12 minutes); the cells cover 22,965 um\ :sup:`2` (54%; r07 22,961). ``flow/eco_fix_report.tcl`` read each mode at each corner on the routed database, extracted and constrained as sign-off does it, one corner a session:

.. list-table:: ``build/sbc/logs/eco_fix_MODE_CORNER.log``; r07's figures are the sign-off command's on r07's final layout
   :header-rows: 1

   * - Figure
     - r08 (flow's report)
     - r07 (sign-off)
   * - ``func`` setup, SS / FF
     - +31.5 / +193.6 ps
     - pass
   * - ``func`` hold, SS / FF
     - +33.9 / +9.9 ps
     - pass (+6.6 ps at FF)
   * - ``shift`` hold, SS / FF
     - +19.2 / +5.9 ps
     - −7.8 / −8.4 ps (−8.1 at TT)
   * - scan-enable slew at SS, worst SE pin
     - 244.2 ps, ``u_transform.g_lane[1].u_lane.running_sums[49]``
     - 379.2 ps, ``u_clocks.div2_clock``
   * - register clock slew at TT, worst
     - 46.3 ps, ``u_window.next_frame[5]`` (a diagnostic OpenSTA session on the views' TT SPEF, not a committed check)
     - 64.3 ps on 22 pins

The full detailed route took about 4 ps from the shift repair's +10.2 ps at FF; the flow's FF reading of r07's endpoint was 0.8 ps kinder than the command's (−7.59 against −8.37 ps), so about 5 ps is left at FF for the command to read.

Sign-off
--------

The pending list was emptied for r08: the row ``sbc:ir`` because r07's run read 1.98% and 2.05% against 3% and failed only on the row itself, and the rows ``sbc:slack``, ``sbc:electrical`` and ``sbc:clocks`` because the flow's readings above meet their limits. The layout picture ``runs/r08-final.png`` is ``make picture`` of r08's final layout.

``make signoff SIGNOFF_J=10`` then ran in a clean checkout of commit bdf66e2 with this build folder. Every stage's input stamp matched the committed scripts, so ``make`` rebuilt no database and no view, and ran the sign-off command (``signoff run signoff/sbc.toml --record --out build/signoff/sbc -j 10``, 7,203 s), ``make own-checks`` and ``make check-views``; the target ended with status 0. The command's console is ``runs/r08-signoff.txt``, and its figures are in ``runs/signoff.csv``.

.. list-table:: ``build/signoff/sbc/report.json``
   :header-rows: 1

   * - Check
     - r08 (sign-off)
     - r07 (sign-off)
   * - verdict
     - SIGNOFF PASS: 29 checks pass; frozen, antenna, levels, faults and record not applicable
     - three classes open
   * - ``slack``, setup
     - ``func`` +31.5 / +139.4 / +193.6 ps at SS / TT / FF; ``shift`` +4.26 ns or more
     - pass
   * - ``slack``, hold
     - ``func`` +33.9 / +19.8 / +9.9 ps; ``shift`` +19.2 / +13.0 / +5.9 ps, at FF on ``token_request_frame[15]`` into ``u_alloc.token_request_frame_sample[15]``, at TT on ``ahb_hwdata[18]`` into ``u_regs.gain[2]``
     - ``shift`` −7.8 / −8.1 / −8.4 ps
   * - ``electrical``
     - 19 of 19: worst slew 0.286 ns at SS (0.32), capacitance 16.0 fF, fanout 32 of 32, every port buffered
     - scan-enable slew 0.379 ns on 26 pins
   * - ``clocks``
     - 16 of 16: slew at TT 46.3 ps on ``u_window.next_frame[5]`` (60), port skew within each budget
     - slew at TT 64.3 ps on 22 pins
   * - ``ir``
     - VDD 1.98%, VSS 2.05% at ``u_history.u_hist_ram0`` (3%)
     - 1.98%, 2.05%
   * - ``power``
     - 82.24 mW at SS on the workload, 51.37 in the SRAMs
     - —
   * - ``routing``
     - no violation, open or short; 698,396 um
     - pass

The flow's own readings (``flow/eco_fix_report.tcl``) equal the command's to the 0.1 ps: setup +31.5 ps at SS in ``func``, hold +9.9 ps in ``func`` and +5.9 in ``shift`` at FF; the diagnostic clock slew reading of 46.3 ps at TT matches too. The own checks and the read-back passed in the same target: ``scripts/check_clocks.tcl`` at SS gives core_clk 310.1 / 334.4 ps (mean / latest; r07 310.1 / 334.2), div2 349.5 / 377.1, div4 310.1 / 324.0, skew 63.9, 40.1 and 22.7 ps, core to div2 at the crossing registers 57.4 ps (r07 55.7) and to div4 0.8; at FF core 206.3 / 230.2, crossings 40.4 and 1.1 ps; the floorplan script met every target (SLVT 20.7% of 156,255 cells); the scan shift, four-state reset and divider phase simulations passed; and each Liberty model came within 0.35 ps of the flat layout.

The release run (``signoff run signoff/sbc.toml --release --out build/signoff/release -j 4``) was started beside it and gave SIGNOFF PASS after 12,584 s at ``-j 4``, beside the probes of ``p01-repeatability.rst``: 30 checks pass, frozen, antenna, levels and faults not applicable, and its ``record`` check held all 14 figures equal to ``runs/signoff.csv`` (console in ``runs/r08-release.txt``).

Not done in this run: ``make signoff`` from an empty build folder (about eight hours). The stages from the tree to the finish were run again from their saved inputs and gave identical databases (``p01-repeatability.rst``).
