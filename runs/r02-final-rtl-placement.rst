Placement of the landing RTL
============================

The RTL after the fixes of records b01 and b02 (decoded indexed writes, the core's fresh ``config_valid``, the settled status after ``hresetn``), taken through ``make BUILD_DIR=build/sbc-r02 scan``, then ``ci-place``, ``ci-early`` and ``picture``.

Size
----

::

    145652 1.78E+04 cells
    scan flops swapped: 16255
    cell area 18976.3 um2, macro area 2923.2 um2, core 261.792 x 162.000 um, utilization 51.6%

The decoded writes added about 5,500 cells against r01, mostly the transform lanes' sum selects. SLVT cells are 34,742 of 145,652 (23.9%).

Timing at SS after scan stitching
---------------------------------

With ideal clocks, placement parasitics, 5% OCV, 10% on the SRAMs and the uncertainties (``build/sbc-r02/logs/scan.log``):

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Worst path
   * - core_clk
     - −33.0
     - −1,107.4
     - 51
     - ``u_window.coef_read_address[5]`` to ``u_window.coef_ram_data[44]``
   * - div2_clk
     - +664.6
     - 0
     - 0
     - ``band_mask[5]`` to ``u_scale.input_mask[5]``
   * - div4_clk
     - +697.7
     - 0
     - 0
     - lockup latch to ``obuf_write_data[15]`` (scan input)
   * - hclk
     - +1,583.3
     - 0
     - 0
     - ``u_regs.address[3]`` to ``ahb_hrdata[9]``
   * - link_clk
     - +1,088.8
     - 0
     - 0
     - ``m_axis_tready`` to ``m_axis_tdata[27]``

Every clock is within 5% of its period (core_clk at −33 ps against −50 ps). Against r01 (−6.8 ps) the core moved by 26 ps, and the 51 failing endpoints sit behind the coefficient SRAMs. The path has not been taken apart yet; the SRAM read, at 218 ps typical and 240 ps with the 10% derate, leaves the least room of any core path.

Checks
------

::

    constraints/func.sdc: 0 unconstrained endpoints
    core_clk div2_clk div4_clk to link_clk hclk: 139 crossing endpoints, 0 unbounded
    link_clk hclk to core_clk div2_clk div4_clk: 186 crossing endpoints, 0 unbounded
    constraints/shift.sdc: 0 unconstrained endpoints
    placement checks passed
    starting utilization               51.6%                  52 +- 1%                   ok
    m7 tracks reserved                 33.1%                  33.3 +- 2%                 ok
    scan chains                        8 (2610/2610/2610/2610/2610/2611/402/192) 8       ok
    floorplan check: all targets met

The first floorplan check on this database missed: it counted the starting area from the cells that still carried synthesis names after placement, 50.7%, while placement repair had resized and removed buffers since. The floorplan stage now writes its scan-swapped cell and macro area, and the check reads that (51.6%).

The sign-off command's early run on ``scan.odb`` passed lock, taps, constrained, exceptions and sdc (23 of 23 items, after the ``[[timing.port]]`` entries for ``hresetn``, the clock and reset drivers and the ``shift`` mode were added; the run before them failed sdc on those items).

Picture
-------

``r02-place.png``: macros dark, window units red, transform orange, scale and allocation light blue, quantizer dark blue, packer and stream green, AHB registers purple, clock cells black, cells without a unit name grey, and the M7 reservation stripes pale blue. The placer kept the data flow of the floorplan: window west beside the history SRAMs, transform in the centre, the div2 stages south-east beside the band SRAMs, packer and stream north-east beside the output buffer.
