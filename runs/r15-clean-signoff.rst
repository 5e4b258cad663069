The port repairs laid out by the committed flow, signed off from a clean clone (r15)
===================================================================================

Run r15 is the design of commit b524ddf (the five port repairs) laid out by the committed flow from an empty build folder in a clean clone, with the scan stitching of commit 735bd83, which cuts balanced chains, and the views' flow of commit f0047d0, which builds each register's clock-to-output table from register paths only and anchors the port-to-port arc from ``link_rst_n`` to ``m_axis_tvalid`` to the layout. Run r14's layout of the same RTL had unbalanced chains and views with a wrong arc at ``m_axis_tvalid``.

How it was built
----------------

- A clone of commit 735bd83 with a build folder begun empty ran ``make finish`` from 14:44 to 17:33 (169 minutes: synthesis 2, floorplan and grid 2, placement 26, stitching 2, tree 26, hold 3, routing about 26, ECO 39, last repairs 28, finish 15, each at the flow's pinned thread counts).
- The clone was moved to commit f0047d0 during the layout. That commit changes only ``flow/views.tcl``, ``scripts/check_views.py``, ``tests/views_damaged/run.sh``, documents and the committed Liberty views, none of them an input of a layout stage.
- The views were built in the clone (``make -j 10`` of every view file) and committed as commit 9087eb3 (the LEF unchanged, the eight Liberty files new).
- The clone was moved to 9087eb3, then moved within the machine's file system to sit beside the project's lock, since the sign-off command's ``lock`` check found no lock from its first folder. ``make -j 5 signoff SIGNOFF_J=12`` then ran the sign-off command with ``--record``, ``make own-checks`` and ``make check-views``; no stage and no view was redone.
- ``make check-views-damaged`` ran in the same clone beside the sign-off command.
- ``make signoff`` took 115 minutes and exited 0.

The layout
----------

The synthesized netlist has 143,520 cells, and 16,276 flops were swapped for scan flops. The stitching cut eight chains of 2,034 and 2,035 flops (four of each), with 6 lockup latches. The tree stage and hold repair printed the same figures as r14's (core_clk latest 325 ps at SS after the tree, 310 crossing pairs over 256 core registers, 9 registers buffered in the last round, hold at the estimated stage 10.00 ps), since only the chains' order changed; from routing on they differ by a few picoseconds (routed hold 29.06 ps against r14's 28.86). The last repairs' reports read setup +11.7 ps in ``func`` at SS and +330.6 at FF, hold +35.5 and +9.9 ps, and in ``shift`` setup +1,392.6 and +1,551.5 ps and hold +25.5 and +4.9 ps.

Results
-------

The sign-off command (``r15-signoff.txt``) gave SIGNOFF PASS: 29 pass, frozen, antenna, levels, faults and record not applicable, ``lock`` comparing the project with the lock. ``power_mw`` 63.989 (target 68.0), setup +11.7 ps and hold +4.9 ps over every mode and corner, 688,483 um of wire, coverage 96.3% of lines and 93.9% of branches, and mutants 100.0% overall and 100.0% of the control set by the design's own bench, with the bench that slows core_clk during the core reset (r14's run, made before that part: 100% and 95.0%). It wrote ``runs/signoff.csv``.

The own checks (``make own-checks`` in the same ``make signoff``) passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15, final layout (extracted)
     - r14
     - Limit
   * - scan chains
     - 2,034 x 4 and 2,035 x 4, spread 1, 6 lockup latches, all shifted with no error in 3,059 cycles
     - 2,035 x 7 and 2,031, spread 4
     - eight balanced chains
   * - core_clk latest register at SS, FF
     - 318.9 and 208.6 ps
     - 320.3 ps at SS
     - 350
   * - div2_clk and div4_clk latest at SS
     - 368.4 and 308.4 ps
     - 366.8 and 308.7 ps
     - 420
   * - core_clk skew at SS and FF
     - 53.3 and 34.0 ps
     - 56.1 and 34.8 ps
     - 80
   * - core to div2 crossing skew, every pair, SS and FF
     - 70.2 and 46.6 ps (114 and 194 pairs, ``config_valid`` to ``u_window.access_pending``)
     - 72.4 and 47.9 ps
     - 80
   * - core to div4 crossing skew, SS and FF
     - 14.4 and 3.4 ps
     - 12.7 and 2.3 ps
     - 80
   * - four-state reset, divider phase
     - 0 of 649 samples unknown; 570 core resets, the divided clocks rise together 1 core cycle after every release
     - the same
     - none unknown; same phase

The views' read-back passed on r15's views (``check_views: pass``), every output's setup and hold, every input's hold and the port-to-port arc within 0.00 ps at SS and FF in both modes. The arc reads, with the sign-off derates, 276.02 ps late and 236.20 ps early at the output's rise at SS, and 141.53 and 121.56 ps at FF. The read-back ran once by hand in the clone beside the own checks, and once more in ``make signoff``.

The views' read-back on r14 and r15
-----------------------------------

With the read-back of commit f0047d0, which compares every combinational arc of each model and early view against the layout's delay between the same ports, r14's first views (commit 735bd83) fail 12 lines of the Liberty part:

.. code-block:: text

   FAIL shift ss setup_output scan_clk flat   5424.36 ps  model   1173.94 ps  difference -4250.42  stream_valid$_SDFFE_PP0P_/QN -> m_axis_tvalid
   FAIL shift ff setup_output scan_clk flat   5574.45 ps  model   1343.00 ps  difference -4231.45  stream_valid$_SDFFE_PP0P_/QN -> m_axis_tvalid
   FAIL func ss through     min rise link_rst_n -> m_axis_tvalid: flat    256.88 ps  model    270.93 ps  difference +14.04
   FAIL func ff through     min rise link_rst_n -> m_axis_tvalid: flat    132.07 ps  model    138.58 ps  difference  +6.52

and the same for the fall edge and for ``shift``, with the two summary lines of the setup misses. The first two are the register arc whose table took the arrival of ``link_rst_n``'s path (the tester's 4 ns budget). The others are the port-to-port arc's early delay: ``write_timing_model`` fills it from the late analysis, so the early views gave a top a delay 14.0 ps later than the layout's early one at SS and 6.5 ps at FF. Views of r14's layout rebuilt with ``flow/views.tcl`` of f0047d0 passed the Liberty part of the read-back, every arc within 0.00 ps. The port-to-port arc then reads, at the output's rise, with the sign-off derates:

.. code-block:: text

   ok   func ss through     max rise link_rst_n -> m_axis_tvalid: flat    299.75 ps  model    299.75 ps  difference +0.00
   ok   func ss through     min rise link_rst_n -> m_axis_tvalid: flat    256.88 ps  model    256.88 ps  difference +0.00

Before the read-back compared combinational arcs, its first version on r14 had compared the setup and hold of clock-to-output paths only, and skipped every path from a port, so the arc went unread.

The damaged-views test on r15's views failed each of its eight damaged copies with no other failure:

.. code-block:: text

   views_damaged: check_views exit 1, 199 failed lines; lef 2, gds 1, func ss model 3, func ss port-to-port arc 2, func ff model at outputs 2 (1 at m_axis_tdata[9]), func ff early view 146 (71 at outputs), func ss sdc 4 (1 at adc_valid), func ff sdc 39 (34 at stream outputs), other 0
   views_damaged: PASS, the read-back failed on each damaged view

The FF early view with the SS delays also fails the port-to-port arc's early delay (132.07 ps in the layout, 256.88 in the damaged view at the rise).

The release run
---------------

The sign-off command's release run, ``signoff run signoff/sbc.toml --release --out build/signoff/release -j 12``, ran on r15's build folder in a clean clone of commit e314cf7, which holds r15's records and changes no input of the layout or the views. It took 97 minutes (5,803 s) and gave SIGNOFF PASS: 30 pass, frozen, antenna, levels and faults not applicable, nothing open, ``rebuilt`` 9 of 9 (the committed views equal to the ones built), and ``record`` 16 of 16 (every figure equal to ``runs/signoff.csv``). Its figures equal those of the sign-off command in ``make signoff``: ``power_mw`` 63.989, setup +11.7 ps, hold +4.9 ps, 688,483 um of wire (``runs/signoff.csv``). Console: ``r15-release.txt``.

Not done here
-------------

CI on commit e314cf7 passed in 2,454 s (41 minutes), against the aim of 20 minutes; it was not timed on the later commit that adds the release run's records. The read-back compares the views at the mode's 4 fF output load only.
