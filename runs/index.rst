Runs
====

Layout runs in order. Times are at SS after the stage named, with 5% OCV, 10% on the SRAMs and the uncertainties; hold at FF. A dash is a figure the run did not reach. Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS core (ps)
     - TNS core (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Record
   * - r01
     - snapshot before the Yosys and power-up fixes
     - scan stitching
     - −6.8
     - −11.0
     - —
     - —
     - —
     - 21,666 at 52%
     - ``r01-first-placement.rst``
   * - r01
     - same
     - clock tree and hold repair
     - +9.0
     - 0
     - +8.76 (2,588 hold buffers)
     - —
     - —
     - —
     - ``r01-first-placement.rst``
   * - r02
     - landing commit
     - scan stitching
     - −33.0
     - −1,107
     - —
     - —
     - —
     - 21,929 at 51.7%
     - ``r02-final-rtl-placement.rst``
   * - r03
     - landing commit
     - clock tree and hold repair
     - −4.0
     - −4.0
     - +6.7 (2,318 hold buffers)
     - —
     - —
     - 22,252
     - ``r03-clock-tree.rst``
   * - r03
     - same
     - global route (stopped)
     - −30
     - −1,586
     - +15.8 at SS
     - 16 on M4
     - —
     - —
     - ``r03-clock-tree.rst``

   * - r04
     - landing commit
     - placement
     - +16.9
     - 0
     - —
     - —
     - —
     - 22,026 at 52%
     - ``r04-full-pass.rst``
   * - r04
     - same
     - clock tree and hold repair
     - −189.0 (a scan path that only the flow times)
     - −189.0
     - +8.45 (2,332 hold buffers)
     - —
     - —
     - 22,350
     - ``r04-full-pass.rst``
   * - r04
     - same
     - detailed route and finish, extracted
     - +178.8
     - 0
     - −7.3 (sign-off, 27 endpoints)
     - 0
     - 0 (router), pass (DRC deck)
     - 22,426 at 53%
     - ``r04-full-pass.rst``
   * - r04e
     - same
     - ECO on the routed layout, routed again, finish; sign-off timing, clock, electrical and drop checks
     - +15.6 (sign-off)
     - 0
     - −3.2 (sign-off, 2 endpoints)
     - 0
     - 0 (router)
     - 22,452 at 53%
     - ``r04e-eco-signoff.rst``
   * - r05
     - same
     - placement
     - +46.3
     - 0
     - —
     - —
     - —
     - 22,007 at 52%
     - ``r05-flow-fixes.rst``
   * - r05
     - same
     - clock tree and hold repair
     - −186.7 (the scan path that only the flow times)
     - −186.7
     - +9.50 (2,277 hold buffers)
     - —
     - —
     - 22,336
     - ``r05-flow-fixes.rst``
   * - r05
     - same
     - global route and repair
     - +2.3
     - 0
     - +27.6 at SS
     - 0
     - —
     - 22,353
     - ``r05-flow-fixes.rst``
   * - r06
     - same
     - scan stitching (eight chains of 2,031 or 2,032)
     - −210.0 (a scan hop, repaired at route)
     - −210.0
     - —
     - —
     - —
     - 22,007 at 52%
     - ``r06-closure.rst``
   * - r06
     - same
     - clock tree, hold repair in func and in shift
     - −300.9 (the same hop)
     - −300.9
     - func +8.74 (2,388 buffers), shift +10.0 (2,206)
     - —
     - —
     - 22,523
     - ``r06-closure.rst``
   * - r06
     - same
     - global route and repair, detailed route
     - +0.6
     - 0
     - +27.6 at SS
     - 0
     - 0
     - 22,536 at 53%
     - ``r06-closure.rst``
   * - r06
     - same
     - ECO (plans, func and shift hold repair), routed again, finish
     - +30.1 (flow, two corners)
     - 0
     - +10.0 in func and in shift before the new route (flow)
     - 0
     - 0
     - 22,583 at 53%
     - ``r06-closure.rst``
   * - r07
     - same
     - from an empty build folder: placement, scan stitching, tree with the crossing registers buffered, hold repair in func and in shift
     - +1.6 at the tree
     - 0
     - func +9.0 (2,462 buffers), shift +10.0 (2,020)
     - —
     - —
     - 22,522 at 53%
     - ``r07-closure.rst``
   * - r07
     - same
     - global route and repair, detailed route
     - +2.0
     - 0
     - +27.6 at SS
     - 0
     - 0
     - 22,530 at 53%
     - ``r07-closure.rst``
   * - r07
     - same
     - ECO (plans, func and shift hold repair to 15 ps), routed again, finish
     - +30.5 (flow, two corners)
     - 0
     - +15.0 in shift before the new route (flow); func repaired to 15 ps (5,197 buffers)
     - 0
     - 0
     - 22,961 at 54%
     - ``r07-closure.rst``
   * - r08
     - same
     - r07's routed database through ``make eco_fix`` (crossing-leaf buffers, scan-enable leaves, shift hold repair at SS and FF to 10 ps, every net routed again from its guides), finish
     - +31.5 (flow, SS alone)
     - 0
     - shift +5.9, func +9.9 (flow, FF alone; 57 buffers in shift)
     - —
     - 0
     - 22,965 at 54%
     - ``r08-eco-fix.rst``
   * - r09
     - same
     - every stage from an empty build folder on a replaced machine (``make finish``, 113 minutes), the views, ``make signoff``
     - +31.5 (flow, SS alone)
     - 0
     - shift +5.9, func +9.9 (flow, FF alone)
     - —
     - 0
     - 22,965 at 54%
     - ``r09-from-empty.rst``
   * - r10
     - release 1.0 (commit 68ceec6)
     - every stage from an empty build folder, the ``power`` check
     - equal to r08 (LEF and Liberty equal byte for byte)
     - 0
     - —
     - —
     - 0
     - —
     - ``p03-power-breakdown.rst``
   * - r11
     - SRAM clock gating (commit 7330fa4)
     - every stage from an empty build folder, the views, the sign-off steps
     - +5.6 (flow, SS alone)
     - 0
     - shift +7.4, func +9.4 (flow, FF alone)
     - —
     - 0
     - 22,779 at 55%
     - ``r11-sram-gating.rst``
   * - r12
     - release 1.1 (commit 7cfe141)
     - clean clone, ``make finish`` then ``make signoff``
     - equal to r11 (DEF, netlist and GDS equal)
     - 0
     - shift +7.4, func +9.4
     - —
     - 0
     - 22,779 at 55%
     - ``r12-clean-checkout.rst``
   * - r13
     - release 1.1 (commit 3710791), rebuilt on this machine
     - stopped in the ECO's routing; tree, hold and routed databases measured over every crossing pair
     - —
     - —
     - —
     - —
     - —
     - —
     - ``r14-port-repairs.rst``
   * - r14
     - port repairs (commit b524ddf), flow of ed86bee
     - final layout, views, sign-off
     - +13.5 (sign-off)
     - 0
     - shift +4.3, func +9.6
     - —
     - 0
     - 22,847 at 55%
     - ``r14-port-repairs.rst``
   * - r15
     - port repairs (commit b524ddf), flow of 735bd83 (balanced chains), views of f0047d0; clean clone, empty build folder
     - final layout, views, ``make signoff``
     - +11.7 (sign-off)
     - 0
     - shift +4.9, func +9.9
     - —
     - 0
     - 22,851 at 55%
     - ``r15-clean-signoff.rst``

Function runs of the sign-off command:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
     - Record
   * - function-bench
     - lock, design, bench
     - pass, ``bank_msps`` 499.48
     -
   * - function-mutants
     - coverage, mutants
     - coverage pass; mutants error, the bench failed on Yosys's reading of the RTL
     - ``b01-bench-after-yosys.rst``
   * - function-mutants2
     - bench, mutants
     - pass, ``bank_msps`` 499.94, 4 survivors
     - ``b01-bench-after-yosys.rst``
   * - survivors
     - bench, mutants, with the test-mode bench
     - pass, 30 of 30 and 20 of 20 caught
     - ``b01-bench-after-yosys.rst``
   * - random starts
     - bench from zeros, all ones and random states
     - all ones failed, then passed after the fixes
     - ``b02-random-start.rst``
   * - sbc (r04)
     - every check, on the final layout of run r04
     - fail: 24 pass, slack, clocks, electrical, ir and record fail
     - ``r04-full-pass.rst``
   * - eco (r04e)
     - slack, clocks, electrical, ir, on the final layout of run r04e
     - fail: all four open
     - ``r04e-eco-signoff.rst``
   * - sbc (r04e, clean checkout)
     - every check, from ``make signoff`` in a clone of commit f52322b
     - fail: 23 pass; slack, clocks, electrical and ir open; record failed on the stale pending row ``sbc:record``
     - ``r04e-eco-signoff.rst``
   * - function (r07)
     - lock, design, bench, coverage, mutants, ``--record``, beside the layout
     - pass: 499.94 MS/s, 95.8% and 93.6%, 30 of 30 and 20 of 20 by the design's own bench
     - ``r07-closure.rst``
   * - sbc (r07)
     - every other check on the final layout of run r07, ``--record``
     - stopped at the session's end: 15 pass; slack (shift hold −8.4 ps) and electrical (scan-enable slew) open; clocks, routing, ir, sdc, constrained, exceptions, levels, goals and record unreported
     - ``r07-closure.rst``
   * - release (r07)
     - ``--release``, every check
     - stopped at the session's end after 12 passes
     - ``r07-closure.rst``
   * - rest (r07)
     - clocks, routing, ir, sdc, constrained, exceptions, levels, goals, on the final layout of run r07
     - routing, sdc, constrained, exceptions pass; ir passes its figure (1.98% and 2.05%) and failed on the stale pending row; clocks open (slew 64.3 ps at TT); goals error in a run of some checks
     - ``r07-closure.rst``
   * - sbc (r08)
     - every check, ``--record``, in ``make signoff`` from a clean checkout of commit bdf66e2 with r08's build folder
     - SIGNOFF PASS: 29 pass, five not applicable; setup +31.5 ps, hold +5.9 ps, clock slew 46.3 ps at TT, IR 2.05%
     - ``r08-eco-fix.rst``, ``r08-signoff.txt``
   * - release (r08)
     - ``--release``, every check, on the final layout of run r08
     - SIGNOFF PASS: 30 pass, four not applicable, record equal to ``runs/signoff.csv``
     - ``r08-eco-fix.rst``, ``r08-release.txt``
   * - sbc (r09)
     - every check, ``--record``, in ``make signoff`` at commit 75927ec with a build folder begun empty
     - SIGNOFF PASS: 29 pass, five not applicable, ``rebuilt`` 9 of 9; ``runs/signoff.csv`` written equal to r08's
     - ``r09-from-empty.rst``, ``r09-signoff.txt``
   * - sbc (r11)
     - every check, ``--record``, on run r11's final layout at commit c38b3a5
     - SIGNOFF PASS: 29 pass, five not applicable, ``power_mw`` 63.371, setup +5.6 ps, hold +7.4 ps
     - ``r11-sram-gating.rst``, ``r11-signoff.txt``
   * - sbc (r12)
     - every check, ``--record``, in ``make signoff`` on a clean clone at commit 7cfe141
     - SIGNOFF PASS: 29 pass, five not applicable, ``power_mw`` 63.371; ``runs/signoff.csv`` written with no change
     - ``r12-clean-checkout.rst``, ``r12-signoff.txt``
   * - release (r11)
     - ``--release`` on r11's final layout at commit 7cfe141, ``-j 6``
     - SIGNOFF PASS: 30 pass, four not applicable, nothing open, ``record`` 16 of 16
     - ``r12-clean-checkout.rst``, ``r11-release.txt``
   * - sbc (r14)
     - every check, ``--record``, on run r14's final layout, ``-j 12``, beside ``make own-checks`` and ``make check-views``
     - SIGNOFF PASS: 29 pass, five not applicable, ``power_mw`` 63.987, setup +13.5 ps, hold +4.3 ps; own checks miss the chain spread (4 against 1) and the read-back misses ``m_axis_tvalid`` in ``shift``
     - ``r14-port-repairs.rst``, ``r14-signoff.txt``
   * - sbc (r15)
     - every check, ``--record``, in ``make signoff`` on a clean clone at commit 9087eb3, ``-j 12``
     - SIGNOFF PASS: 29 pass, five not applicable, ``power_mw`` 63.989, setup +11.7 ps, hold +4.9 ps, mutants 100% and 100%; own checks and the read-back pass
     - ``r15-clean-signoff.rst``, ``r15-signoff.txt``
   * - release (r15)
     - ``--release`` on r15's final layout in a clean clone at commit e314cf7, ``-j 12``
     - SIGNOFF PASS: 30 pass, four not applicable, nothing open, ``rebuilt`` 9 of 9, ``record`` 16 of 16
     - ``r15-clean-signoff.rst``, ``r15-release.txt``

Probes:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
     - Record
   * - p01
     - each stage from the tree to the finish run again from its saved input; placement at 8 threads, timed
     - identical databases at every stage run, the three detailed routes at 12 threads included; placement 32 minutes at 8 threads, 31 of them in global placement, 24 of those for timing driving
     - ``p01-repeatability.rst``
   * - p02
     - hold paths in the views' read-back; an early view of each Liberty model for ``read_liberty -min``
     - the models alone were up to 23.5 ps late on output hold (``scan_out[7]``, ``shift`` SS); with the early views every hold line within 0.45 ps; the damaged-views test fails on an FF early view with SS delays
     - ``p02-views-early.rst``
   * - p03
     - release 1.0 built again from an empty build folder at commit 68ceec6 (run r10), the sign-off command's ``power`` check on it, and its power split by group, unit and tree
     - r10's LEF and Liberty equal the committed ones and ``power_mw`` is 82.245 again; SRAM clock pins 23.14 mW at every edge, register clock pins 6.82 mW, clock network 4.84 mW; SRAM clock gating estimated at 18.46 mW
     - ``p03-power-breakdown.rst``
   * - p04
     - the early views' miss on r11 traced; each clock-to-output table moved to the layout's late or early arrival at the 4 fF budget, measured with the load set before the first timing update; setup compared at every output
     - the late model lay up to 2.17 ps early on outputs with long nets (``m_axis_tdata[9]``); after the fix every output's setup and hold within 0.00 ps on r11; seven damaged views fail
     - ``p04-views-anchored.rst``
