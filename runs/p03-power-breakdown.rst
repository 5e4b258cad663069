Power of release 1.0 at the workload, by group (p03)
=====================================================

Release 1.0 reads 82.24 mW at SS on the bench's ``workload`` run. This record splits that figure before any RTL is changed for release 1.1, and sizes the levers from it. It is a record, not a check.

How it was measured
-------------------

Release 1.0 was built again from an empty build folder at commit 68ceec6 (run r10, ``make -j 3 finish``), and the sign-off command's ``power`` check was run on its final layout alone (``signoff run signoff/sbc.toml --only power``). It gave ``power_mw=82.245``, the figure of runs r08 and r09. ``scripts/power_breakdown.tcl`` then reads that check's own folder (the layout, the SS parasitics, the libraries and the pin activity of the workload run on the final netlist) and computes each instance's power exactly as the check does. It computes each register's and SRAM's power a second time with every pin but the clock held still, which gives the internal power of the clock edges alone. ``scripts/power_breakdown.py`` sums the table:

::

    POWER_DIR=build/signoff/power POWER_OUT=build/breakdown.tsv openroad -exit scripts/power_breakdown.tcl
    scripts/power_breakdown.py build/breakdown.tsv --macro-mw 3.0 --window-ns 19732.37

The clocked time of a group is the transition density at its clock pins over the density that its clock's free-running tree has, which is the share of the run for which those pins see edges. ``tests/power_activity/run.sh`` counts the same edges in the RTL simulation of the locked bench, port by port.

By group
--------

.. list-table:: Release 1.0, run r10, SS, workload run of 19.73 us
   :header-rows: 1

   * - Group
     - mW
     - Share
     - Clocked
   * - SRAMs, fixed per macro (power settings, 9 x 3.0 mW)
     - 27.00
     - 32.8%
     -
   * - SRAM clock pins
     - 23.14
     - 28.1%
     - 100% (19.73 us)
   * - SRAM accesses (every other SRAM pin)
     - 0.07
     - 0.1%
     -
   * - clock network (tree, trunk, trim and crossing buffers, bank gates, test muxes)
     - 4.84
     - 5.9%
     -
   * - register clock pins
     - 6.82
     - 8.3%
     - 62.2% (12.28 us)
   * - register data
     - 3.84
     - 4.7%
     -
   * - combinational cells
     - 12.69
     - 15.4%
     -
   * - leakage, every cell
     - 3.86
     - 4.7%
     -
   * - total
     - 82.24
     -
     -

The kit's SRAM models charge 1.345 pJ on each edge of a clock pin, rising and falling, whatever the enables do, and nearly nothing on the other pins. The 13 SRAM clock pins therefore carry 23.14 mW at every edge of their clocks. Registers are clocked for 62.2% of the run because the bank gates stay closed through bring-up (the first frame pair starts at 7.69 us) and in frames without data.

.. list-table:: Register trees
   :header-rows: 1

   * - Tree
     - Registers
     - Clocked
   * - transform bank gate
     - 8,966
     - 51.2%
   * - div2
     - 3,591
     - 100%
   * - window bank gate
     - 1,209
     - 44.1%
   * - core, ungated
     - 1,061
     - 100%
   * - div4
     - 838
     - 100%
   * - hclk
     - 403
     - 100%
   * - link
     - 193
     - 100%

By unit
-------

Cells without a unit in their name take the unit of most of their neighbours, as in the layout picture. The clock network has no unit of its own, so its cells are counted on a row of their own.

.. list-table:: mW, SRAM fixed power left out
   :header-rows: 1

   * - Unit
     - Registers
     - Combinational
     - SRAMs
     - Total
   * - transform
     - 6.85
     - 10.81
     - 0
     - 17.66
   * - history
     - 0.01
     - 0.05
     - 11.03
     - 11.08
   * - window
     - 1.66
     - 2.49
     - 5.69
     - 9.83
   * - clock network (4.98 mW of clock cells) and cells left without a unit
     - 0
     - 0.09
     - 0
     - 5.07
   * - stream
     - 0.08
     - 0.05
     - 3.27
     - 3.40
   * - scale
     - 0.19
     - 0.08
     - 2.92
     - 3.19
   * - allocation
     - 1.00
     - 0.16
     - 1.46
     - 2.62
   * - quantizer
     - 0.73
     - 0.80
     - 0
     - 1.53
   * - capture, packer, registers, clocks
     - 0.53
     - 0.32
     - 0
     - 0.86

Levers
------

SRAM clock gating. With each SRAM clock pin gated by its own port's access enable, an SRAM sees only the edges at which it is read or written. ``tests/power_activity/run.sh`` counts 169,729 rising edges at the 13 pins over the run in release 1.0, and 34,293 enabled ones (20.2%). Every edge saved is 2 x 1.345 pJ:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Edges saved
     - mW saved
   * - history, write and read, 2 SRAMs (write 2.6% and read 41.5% of edges enabled)
     - 61,524
     - 8.39
   * - coefficients (the shadow set is never read in this run, the active one 42.2%)
     - 31,136
     - 4.24
   * - output buffer, write on div4 and read on link_clk
     - 19,712
     - 2.69
   * - band SRAMs (31.5%)
     - 13,354
     - 1.82
   * - map (0.4%)
     - 9,710
     - 1.32
   * - total
     - 135,436
     - 18.46

The 13 gates replace the 13 BUFx4 buffers that clocked the SRAMs (0.11 mW in all), and each gate's clock pin still sees every edge, so their cost is of that order. The lever alone gives about 82.24 − 18.46 = 63.8 mW, 4.2 mW under the target of 68.0 mW. The target is met as long as the saving is at least 14.3 mW, that is unless the estimate is more than 22% too high. The estimate rests on the edge counts and the model's own energy per edge, so only the standard cells that synthesis and the layout change again can move it.

Register clock gating. Register clock pins take 6.82 mW and the clock network 4.84 mW. The transform's even and odd sums and snapshot sit behind the transform gate, clocked 51.2% of the run. Gating the groups that load in at most half of their cycles is estimated by the power plan at 3 to 4.5 mW, time-weighted. That is the reserve if the SRAM lever falls short. It needs the tree walks, the scan stitching and the clock script to pass through leaf gates.

Threshold-voltage and drive recovery works on the 3.86 mW of leakage and part of the 12.69 mW of combinational power, on paths with slack.

Left unmeasured
---------------

The SRAM figures are the kit's typical-only model and the power settings' fixed 3 mW per SRAM, so they are estimates. The activity is from a run without cell delays, so glitch power is left out, as in the sign-off figure.
