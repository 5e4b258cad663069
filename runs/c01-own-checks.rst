Own checks against bad inputs
=============================

Each check that the project writes was run once on a deliberately broken input, to show that it fails. The broken copies live in the build folder and are not committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``model/check_model.py``
     - a copy of the model with σ = +1 for partial sums 49 to 63
     - exit 1, 5 passed and 3 failed (folded transform outside its rounding bound, full-scale tone leaking into band 1, case files differing from the generator)
   * - ``tests/divider_phase/run.sh``
     - a copy of ``sbc_clocks`` whose divider is reset asynchronously
     - exit 1: ``shortest divided pulse 0.000 ns, 258416 errors, first at 152.600 ns: div2_root and div4_root did not rise together after release: FAIL``
   * - ``tests/reset_x/run.sh``
     - a copy of ``sbc_regs`` whose AHB ready flop has no reset
     - exit 1: ``FIGURE reset_x_unknown 649 of 649 samples``, ``RESET X FAIL``
   * - ``scripts/check_floorplan.tcl``
     - a placed database with one SRAM mirrored, one M7 reservation stripe removed and one scan input cut
     - exit 1 with 7 misses
   * - ``flow/check_place.tcl``
     - the ``func`` constraints with one more bound on a pin that does not exist, on the placed database of run r02
     - exit 1: ``FAIL ... get_pins u_nowhere.first_stage*/D matches nothing``
   * - ``scripts/check_floorplan.tcl``, SLVT share
     - the final database of run r04 with two cells in five swapped to SLVT
     - exit 1: ``slvt share 53.0% of 147954 cells at most 35% MISS``
   * - ``scripts/check_clocks.tcl``
     - the extracted final database of run r04 at SS, a real miss
     - exit 1: ``core_clk skew 87.1 ps limit 80 MISS``
   * - ``tests/scan_shift/run.sh``
     - the stitched netlist of run r04 with one scan input cut, with one scan enable tied low, and with two scan inputs swapped
     - exit 1 each time: ``chain 2 not traced FAIL``; ``chain 3 ... 501 mismatches, 0 unknown of 1025 bits from cycle 2610 FAIL``; ``scan flops: 1 on no chain, 0 on two chains FAIL``

On the design itself each of them passes (run r02), but for the clock check at SS (run r04), whose miss is listed in ``signoff/pending``.
