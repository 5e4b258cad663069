Port repairs and crossing skew over every pair (r13, r14)
=========================================================

Run r14 is the layout of the RTL of commit b524ddf, which repairs five faults at the block's ports, with a tree stage that judges the skew between core_clk and the divided clocks over every pair of crossing registers. Run r13 is release 1.1 (commit 3710791) built again on this machine, from an empty build folder, to measure its crossings the new way. It was stopped during the ECO's routing, once its tree, hold and routed databases had been measured.

What changed
------------

The RTL repairs are these. Each has a testbench check that fails on release 1.1's RTL and passes on b524ddf (``tb/README.rst``).

.. list-table::
   :header-rows: 1

   * - Fault on release 1.1
     - Repair
     - Check
   * - A swap request abandoned by ``hresetn`` stayed pending in the core and was made at the next frame, into the set that software was rewriting.
     - The core drops a request whose synchronized level falls before the swap is taken, and takes a swap only while the level is high. After ``hresetn`` the bus side takes the active set from the second status transfer, not the first, which can predate a swap made as the request fell.
     - bench ``ahb_reset``
   * - After a power-up state with the core reset and its 16-cycle thermometer already set, the dividers were held from the first edge, ``div4_reset`` was a single 4 ns pulse after release, and ``CORE_DOWN`` never cleared.
     - After the synchronized reset falls, the dividers stop for one cycle and run 16 core cycles with the core reset held, then the core reset releases. Each divided domain takes its reset after any power-up state, and ``div4_reset`` is a level of at least 16 core cycles.
     - ``tests/reset_x`` (power-up states), ``tests/divider_phase``
   * - A pair whose backlog was under 416 at its start, followed by samples above the bank rate, read overwritten history with no overrun flag.
     - A pair is judged through its 128 cycles: it is an overrun if sample *n*\ :sub:`B` + 480 is in the history when its second-to-last cycle begins. It is counted as its last cycle ends.
     - bench ``overrun``
   * - ``m_axis_tvalid`` stayed high for two or three link_clk edges after ``link_rst_n`` fell.
     - ``link_rst_n`` gates ``m_axis_tvalid`` at the port, bounded by ``set_max_delay`` at a link_clk period. ``link_rst_n`` must stay low for at least 16 ns.
     - bench ``link_reset``
   * - A map or coefficient write in flight as ``core_rst_n`` fell could be made and still end with ERROR.
     - The far side's request synchronizer and acknowledge run through its reset, and the bus side waits up to 8 hclk cycles after ``CORE_DOWN`` rises for an acknowledge already due.
     - bench ``core_reset``

The synthesized netlist has 143,520 cells (142,952 in release 1.1).

The clock check (``scripts/check_clocks.tcl``) and the tree stage (``flow/cts.tcl``) now find every register that starts the fan-in of a crossing register's data inputs, both ways between core_clk and each divided clock. Before, each took only the worst-slack path into a capture register, so a register loaded from two div2 registers was set against one of them. The tree stage puts a core register behind a buffer on its leaf only where one of its pairs stands more than 72 ps apart, and only if the buffer keeps it under 335 ps and within 80 ps of its earliest partner.

Release 1.1 measured the new way (r13)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Database of r13, core to div2 at SS
     - Worst-slack path per register
     - Every pair
   * - tree (estimated wires)
     - 68.3 ps, 113 and 143 pairs
     - 74.8 ps, 114 and 194 pairs (``token_mask[14]`` to ``next_mask[14]``)
   * - after hold repair (estimated)
     - 71.8 ps
     - 78.3 ps
   * - routed (extracted)
     - 70.9 ps
     - 76.3 ps

The final layout of release 1.1 read 75.8 ps the old way (r12), so it stood within 80 ps only by a few picoseconds over every pair.

The tree of r14
---------------

The first tree of r14, with release 1.1's rule of buffering every crossing register 5 ps beyond the clocks' means, put 93 registers behind buffers. Its latest core register stood at 348.1 ps at SS after hold repair, against 350, and the core skew at 75.2 ps. The buffers did not cause that: 30 registers on one leaf stood 50 ps behind the core mean, because the branch above their leaf spread over 62 by 88 um and its far leaf buffers took 80 to 165 ps of input slew. The tree stage now splits a branch wider than 100 um in two, as it splits wide leaves, and buffers only the crossing registers that need it. The second tree, which the layout kept:

.. code-block:: text

   wide branch clkbuf_2_0_0_core_root: 61.8 by 87.7 um, 18 sinks
   crossing pairs: 310 over 256 core registers
   crossing registers round 0: 256 core registers, 75 more than 72 ps from a partner on 11 leaves, 0 held back
   crossing registers round 1: 256 core registers, 9 more than 72 ps from a partner on 1 leaves, 0 held back
   latency core_clk  ss registers  11252  min   41  mean  294  max  325 ps

How it was built
----------------

``make scan`` from an empty build folder at commit b524ddf, then ``make finish`` from the tree stage at commit ed86bee, after the two tree-stage changes above (04:54 to 07:08). The views were built with ``make views`` and committed, and the sign-off command (``signoff run signoff/sbc.toml --record -j 12``), ``make own-checks`` and ``make check-views`` were run side by side by hand, which is what ``make signoff`` runs. The build folder was not begun empty at the final commit, but every stage whose inputs changed after it was redone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After hold repair (estimated)
     - Final layout (extracted)
     - Limit
   * - core_clk latest register at SS
     - 325.5 ps
     - 320.3 ps
     - 350
   * - div2_clk and div4_clk latest at SS
     - 374.2 and 323.6 ps
     - 366.8 and 308.7 ps
     - 420
   * - core_clk skew at SS and FF
     - 52.3 and 39.3 ps
     - 56.1 and 34.8 ps
     - 80
   * - core to div2 crossing skew, every pair, SS and FF
     - 72.3 and 46.6 ps
     - 72.4 and 47.9 ps (114 and 194 pairs, ``config_valid`` to ``u_window.access_pending``)
     - 80
   * - core to div4 crossing skew, SS and FF
     - 19.7 and 8.9 ps
     - 12.7 and 2.3 ps
     - 80

The sign-off command on r14's final layout (``r14-signoff.txt``) gave SIGNOFF PASS: 29 pass, frozen, antenna, levels, faults and record not applicable. ``power_mw`` 63.987 (release 1.1: 63.371, target 68.0), setup +13.5 ps and hold +4.3 ps over every mode and corner, 143,510 cells after synthesis, 688,470 um of wire, coverage 96.3% of lines and 93.9% of branches, mutants 100% and 95.0% by the design's own bench. It wrote ``runs/signoff.csv``.

The own checks passed except one. The clock script passed at SS and FF, and the scan shift simulation, the four-state reset simulation with its eleven power-up states and the divider phase simulation (570 resets) passed. The floorplan script missed on the chain length spread: 2035 x 7 and 2031, a spread of 4 against 1. The stitching had cut the chains at ceil(16,276 / 8). ``flow/scan.tcl`` now cuts them at 2,034 and 2,035, which a scratch run of the stitching on r14's placement confirmed, but r14's layout was not built again, so the miss stands in ``signoff/pending``.

The views' read-back (``make check-views``) fails four lines, on one port. In ``shift``, ``link_rst_n`` reaches ``m_axis_tvalid`` through its gate under the tester's 4 ns input budget, and the arrival step of ``flow/views.tcl`` moved the register arc's clock-to-output table of ``m_axis_tvalid`` to that port path's arrival, so the model's setup slack from ``scan_clk`` is 1,173.9 ps against the layout's 5,424.4 ps at SS (5,574.5 at FF), 4.25 ns pessimistic. Every other output's setup and hold and every input's hold are within 0.00 ps, in ``func`` too. The read-back itself was changed for r14 so that it compares only clock-to-output paths at outputs. The views' fix, arrivals taken from register paths only, has not been run, so the miss stands in ``signoff/pending``.

Not done here
-------------

The layout was not built again with the balanced chains. The sign-off command's release run was not made on r14. In r14's sign-off run one mutant of the bus side's wait after ``CORE_DOWN`` survived (a bit of ``u_regs.abandon_wait`` stuck at 0, which shortens the wait to 4 hclk cycles), because at the 1 GHz core clock the acknowledge always arrives within about 3 hclk cycles. The ``core_reset`` run now repeats its sweep with core_clk at 4 ns for map writes and 8 ns for coefficient writes, two thirds of the slowest periods at which the rule holds by simulation (5.7 and 11.9 ns). The mutant fails it with 11 errors, also as the sign-off command's own mutated netlist, and the bench passes 18 of 18 in a clone. The sign-off run above was made before this check and was not repeated. ``make check-views-damaged`` was not run after the read-back's change. CI on this commit was not timed in this run.
