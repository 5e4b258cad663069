Bench on the RTL as Yosys reads it
==================================

The first sign-off run of the mutant check stopped before it drew a mutant: with no mutant on, every bench run failed on the RTL as Yosys reads it, while the same runs passed on the RTL itself.

::

    ERROR mutants      0 of 1 items passed, 441 s
            error run: with no mutant on, run test=workload of sbc_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL workload at 23533.9 ns: 16 frames expected, 1 received

Cause
-----

Units were swapped one at a time between their own source and Yosys's reading of it, in four groups. Clocks and registers passed; the packer and stream, the div2 stages, and the core bank each failed alone. Each group held a register written through a variable part-select on the left (``frame_lengths[{pointer, 3'b000} +: 8] <= ...``, ``scale_factors[band * 6 +: 6] <= ...``, ``running_sums[33 * target +: 33] <= ...``). Yosys writes such a write as a part-select with a negative base (``value[$signed(-offset) +: 64]``), which Verilator reads as out of range, so the written bits are lost in simulation. The logic itself is the same.

Fix
---

The three writes were decoded per entry with a constant index. The same runs then passed on both readings, and the mutant check ran.

.. list-table::
   :header-rows: 1

   * - Run
     - bench
     - mutants
   * - before (``build/signoff/function-mutants``)
     - 12 of 12 runs pass on the RTL
     - error: 12 of 12 runs fail on the Yosys reading
   * - after (``build/signoff/function-mutants2``)
     - 12 of 12 runs pass
     - pass, 4 survivors within the bars

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Why no run sees it
   * - 8
     - ``sbc_clock_mux``, core test mux select stuck at 0
     - every run holds ``test_mode`` low
   * - 15
     - ``sbc_alloc_status``, ``swap_armed`` stuck at 1
     - the swap event only moves the hclk copy of the active set, which the swap acknowledge also sets
   * - 20
     - ``sbc_clocks_delay``, input of the div2 shift delay stuck at 0
     - every run holds ``test_mode`` low
   * - 26
     - ``sbc_scale``, bit 6 of the magnitude stuck at 1 in the comparator
     - no occupied band of any run has a peak below 64 or between 128 and 191

Each survivor then got a better test (sign-off run ``survivors``): a test-mode bench on ``scan_clk`` catches 8 and 20, a swap in the first pair after a core reset catches 15, and a click in ``gating`` that peaks four bands just below the step of scale factor 49 catches 26. Mutant 26 sits in the comparator of that one step only, so a silent band would not have found it. The test for 15 stops ``hclk`` and then ``core_clk`` for a while, because with both running the restored set is reported long before a swap can be taken, and it catches the mutant only when the core runs 9 to 14 cycles in its middle step. The result was 30 of 30 and 20 of 20 caught, and 28 of 30 without the test-mode bench, which the command does not count at a release.
