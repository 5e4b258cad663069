First synthesis and placement
=============================

The first synthesis of the whole RTL at the slow corner, followed by the floorplan, the power grid, global and detailed placement with repair, the scan swap and the stitching of eight chains, made with ``make scan`` (build folder ``build/sbc``, RTL of the commit that added the top level).

Size
----

::

    140188 1.73E+04 cells
    Chip area for module '\sbc': 17331.843780
    scan flops swapped: 16254
    cell area 18695.0 um2, macro area 2923.2 um2, core 258.336 x 159.840 um, utilization 52.4%

The requirements estimate about 50,000 cells. The synthesis gave 2.8 times that, so the specification's planned size was corrected to 140,000 cells and the core sized from the scan-swapped netlist, as the plan asks, with no padding and no cut. The transform holds about 62,800 of the cells (16 multipliers and about 9,000 flip-flops for the even and odd sums of both blocks and their snapshot). A transform with a few time-shared multipliers would change the arithmetic and needs a review first, so it was not attempted. SLVT cells are 33,389 of 142,274 (23.5%), within the 35% target.

Timing at SS after placement
----------------------------

With scan flip-flops, clock gates, 5% OCV (10% on the SRAMs), the uncertainties and ideal clocks, from ``build/sbc/logs/scan.log``:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - core_clk
     - −6.8
     - −11.0
     - ``transform_emit_index[0]`` to ``u_transform.odd_sum[8]``
   * - div2_clk
     - −2.1
     - −2.1
     - lockup latch to ``u_quant.sample1[11]`` (scan input)
   * - div4_clk
     - +667.0
     - 0
     - lockup latch to ``obuf_write_data[44]`` (scan input)
   * - hclk
     - +1668.2
     - 0
     - ``u_regs.address[3]`` to ``ahb_hrdata[9]``
   * - link_clk
     - +1108.6
     - 0
     - ``m_axis_tready`` to ``u_stream.read_word[36]``

Every clock is within 5% of its period (core_clk within −50 ps), so no RTL change was needed for timing at this stage. The worst core path is the transform's output select, a net of about 2,000 loads that repair buffers. The placement checks of the flow found no unconstrained endpoint and bounds on all 325 crossing endpoints, and the floorplan script met every target (macro sides and orientations, keep-outs, pin sides, M2 to M7, 33.5% of the M7 tracks reserved in 43 even stripes, eight chains over all 16,254 flip-flops).
