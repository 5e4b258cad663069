Hold at the block's outputs in the Liberty models, and the early views (p02)
===========================================================================

What the read-back missed
-------------------------

``scripts/check_views.py`` held each Liberty model to the flat layout on the worst setup (max) paths of each port clock only. Run on the same views with hold (min) paths as well, each model instanced alone with the mode's clocks and with its budgets set so that the required time is the layout's own, the input hold paths agreed (0.00 ps), but the register-to-port hold paths did not. On run r08's views (the committed ones) the model's hold slack at the outputs was larger than the layout's:

.. list-table:: Hold slack at the outputs, model alone against the flat layout, r08's views
   :header-rows: 1

   * - Mode, corner
     - Port
     - Model minus layout (ps)
   * - ``func`` SS
     - ``ahb_hresp``, ``m_axis_tlast``
     - +17.4, +18.0
   * - ``func`` FF
     - ``ahb_hresp``, ``m_axis_tlast``
     - +7.9, +8.5
   * - ``shift`` SS
     - ``scan_out[7]``
     - +23.5
   * - ``shift`` FF
     - ``scan_out[7]``
     - +12.8

Cause: a Liberty timing arc has one delay table per edge, and ``write_timing_model`` fills the clock-to-output tables from the late analysis. A top that reads only the model times its hold checks at the block's outputs with those late delays, so its hold there reads up to 23.5 ps better than the layout gives. The models were each written in a session with one corner alone, so no model carries another corner's delays; the miss is in the single table, not in the corners.

The fix
-------

``flow/views.tcl`` now measures, for every clock-to-output arc of the model and at each of its load indices, the late and the early arrival at the port on the layout (``find_timing_paths -path_delay max`` and ``min`` from the port clock to the port's rising and falling edge, at no derate, as the model is written), and writes beside each model an early view, ``sbc_<mode>_<corner>_early.lib``: the same model, its library named ``sbc_<mode>_<corner>_early``, with each clock-to-output delay table moved earlier by the late-to-early gap at that load. The transition tables and the checks at the inputs are the model's. The script stops on a negative gap, a table whose value count differs from the loads, an arc that is not a rising edge, or a count of replaced tables other than two per arc. A first try held the model's late table itself to the late measurement and failed by 7 to 15 ps at the smallest loads on ``irq``: OpenSTA's port load and the extracted net's capacitance combine differently in the model and on the layout, and moving the table by the gap keeps the model's own load dependence. The gaps, from the ``views:`` lines of ``make views`` in run r09 (equal to those on r08's layout):

- ``func`` FF: 138 tables moved by 6.87 to 308.52 ps; ``func`` SS: 14.08 to 604.22 ps
- ``shift`` FF: 154 tables, 9.72 to 311.38 ps; ``shift`` SS: 19.11 to 609.25 ps

The largest gaps are on outputs with a long and a short path from their registers, such as ``ahb_hrdata`` through the register read mux.

``scripts/check_views.py`` reads the model with ``read_liberty -max`` and the early view with ``read_liberty -min``, sets each port's max and min budgets apart, and compares four kinds of path per port clock: setup and hold at the inputs and at the outputs. A case that lacks any of the four fails. ``flow/views.mk`` builds each model and its early view in one session, and ``signoff/sbc.toml`` has a ``rebuilt`` entry for each early view.

Result
------

``make check-views`` in run r09 (``build/sbc/views-work/check.log``), every line within the 2 ps tolerance:

.. code-block:: text

   ok   func ss hold_input  hclk     flat     54.17 ps  model     54.17 ps  difference  +0.00  ahb_hwdata[11] -> u_regs.budget[11]$_SDFFE_PN1P_/D
   ok   func ss hold_output hclk     flat    134.44 ps  model    134.19 ps  difference  -0.25  ahb_hresp$_SDFFE_PN0P_/QN -> ahb_hresp
   ok   func ss hold_output link_clk flat    195.57 ps  model    195.15 ps  difference  -0.41  m_axis_tlast$_SDFFE_PP0P_/QN -> m_axis_tlast
   ok   func ff hold_output hclk     flat     60.97 ps  model     60.71 ps  difference  -0.26  ahb_hresp$_SDFFE_PN0P_/QN -> ahb_hresp
   ok   func ff hold_output link_clk flat     97.15 ps  model     96.70 ps  difference  -0.45  m_axis_tlast$_SDFFE_PP0P_/QN -> m_axis_tlast
   ok   shift ss hold_input  scan_clk flat      5.39 ps  model      5.39 ps  difference  +0.00  ahb_hwdata[11] -> u_regs.budget[11]$_SDFFE_PN1P_/D
   ok   shift ss hold_output scan_clk flat     67.22 ps  model     66.94 ps  difference  -0.28  u_clocks.u_window_gate.enable_sample$_DFF_P_/QN -> scan_out[7]
   ok   shift ff hold_input  scan_clk flat      0.33 ps  model      0.33 ps  difference  +0.00  ahb_hwdata[18] -> u_regs.gain[2]$_SDFFE_PN0P_/D
   ok   shift ff hold_output scan_clk flat     10.43 ps  model     10.13 ps  difference  -0.30  u_clocks.u_window_gate.enable_sample$_DFF_P_/QN -> scan_out[7]
   check_views: pass

With the early views the model is 0.25 to 0.45 ps pessimistic on output hold; the setup lines are as before (within +0.35 ps). Without the early views, the same check on r08's views failed on 6 lines, the four outputs above among them.

The check seen failing
----------------------

``tests/views_damaged/run.sh`` (``make check-views-damaged``) now also replaces the ``func`` FF early view with the ``func`` SS early view under the FF name, a fast view with the slow delays, and runs the read-back on ``func`` SS and FF. On r09's views it failed 11 lines and nothing else: the renamed LEF pin 2 (port match and edge), the moved GDS label 1, the ``func`` SS setup checks 3, and the FF early view 5, among them both output hold lines (``ahb_hresp`` +208.86 ps and ``m_axis_tlast`` +219.26 ps model against layout) and all three input hold lines. The first run of the new test failed by its own count: it had not counted the edge line that the renamed LEF pin also fails, which the test now counts with the LEF.

Left open
---------

The early views are the model with moved delay tables, checked on each port clock's worst hold path, not on every output. The transition tables of the early view are the late ones.
