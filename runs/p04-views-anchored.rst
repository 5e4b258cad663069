Clock-to-output tables moved to the layout's arrivals (p04)
============================================================

What failed
-----------

On run r11's layout, ``make check-views`` failed four lines, all on one port at FF::

   FAIL func ff hold_output link_clk flat     79.24 ps  model     77.21 ps  difference  -2.02  m_axis_tdata[9]$_DFFE_PP_/QN -> m_axis_tdata[9]
   FAIL shift ff hold_output scan_clk flat     86.18 ps  model     84.16 ps  difference  -2.02  m_axis_tdata[9]$_DFFE_PP_/QN -> m_axis_tdata[9]

The largest difference of each port clock was pessimistic in every case, −1.31 to −2.02 ps on ``m_axis_tdata[8]``, ``m_axis_tdata[9]`` and ``ahb_hrdata[26]`` at SS and FF, where r10 had been within 0.92 ps.

Cause
-----

The net from ``m_axis_tdata[9]``'s output buffer runs far to its pin on r11 (7.5 fF, 10.5 ps of wire delay at FF, against about 0.7 fF on most outputs). ``write_timing_model`` lumps that net into the pin's capacitance (``capacitance : 7.5121``) and its late table at 11.5 fF gave 320.93 ps for the falling output, where the layout's late arrival at the SDC's 4 fF is 323.05 ps. The early view was the late table less the gap between the late and the early analysis, so it carried the same 2.1 ps into the hold check.

The gap itself was measured with a ``set_load`` on each port at each load index, after the session's first timing update. In OpenROAD such a load leaves the reduced parasitics of the port's net as they were while it stays below the extracted net's capacitance, and drops the net once it is above it. On ``m_axis_tdata[9]`` at FF the early arrival read 313.67 ps at 0, 4 and 8 fF and 309.45 ps at 12 fF with no wire delay. The gaps in the early views were therefore all taken at one load, which is why they did not vary along a table.

Fix
---

``flow/views.tcl`` has a new step, ``arrivals``, in a session of its own for each mode and corner. It reads the mode's SDC without its driving cells and with its output load, so the load is in place before the first timing update (the port budgets' reference registers are picked while the SDC is read), and writes each output's late and early arrival from each port clock at no derate (``build/sbc/views-work/sbc_<mode>_<corner>.arrivals``). The model step then moves each clock-to-output table so that, at the pin's capacitance plus the 4 fF budget, it gives the layout's late arrival, and moves the early view's tables to the layout's early arrival. Each view keeps the model's own load dependence. A bus group's own capacitance line is skipped: the first build read ``m_axis_tdata[0]``'s capacitance as 0 from the ``scan_in`` bus after it, which the new output setup comparison caught (2.42 ps).

``scripts/check_views.py`` now compares the setup slack at every output arc as well as the hold slack, and ``tests/views_damaged`` has a seventh damaged copy, the func FF model with ``m_axis_tdata[9]``'s clock-to-output tables 5 ps earlier.

Result on r11
-------------

.. list-table:: ``make check-views`` on r11's final layout, largest difference at the outputs (model minus layout)
   :header-rows: 1

   * - Case
     - Before
     - After
   * - ``func`` SS hold
     - −1.63 ps (``m_axis_tdata[8]``)
     - +0.00 ps
   * - ``func`` FF hold
     - −2.02 ps (``m_axis_tdata[9]``), fails
     - +0.00 ps
   * - ``shift`` SS hold
     - −1.63 ps
     - −0.00 ps
   * - ``shift`` FF hold
     - −2.02 ps, fails
     - −0.00 ps
   * - setup at every output
     - not compared
     - within 0.00 ps

From the ``views:`` lines, the late tables moved by +0.23 to +2.17 ps at SS and +0.22 to +2.13 ps at FF, and the early views' tables lie 17.80 to 560.61 ps (``func`` SS), 8.18 to 272.34 ps (``func`` FF), 21.24 to 565.31 ps (``shift`` SS) and 10.46 to 274.85 ps (``shift`` FF) below them. ``make check-views`` passed with 185 lines, and the input checks and the delivered SDCs read as before.

Not checked
-----------

The views equal the layout at the 4 fF budget by construction, and the read-back sets the same load, so it shows that the arrivals reach the views and the top's reading intact, not how well the model's slope follows the layout at another load. A second load would need a flat session of its own, for the reason above, and has not been run.
