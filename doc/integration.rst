Integration notes
=================

The node carries four copies of ``sbc``, one per return leg. Each copy is a flat hard block with its own clocks, resets, stream port and AHB-Lite slave. The ports and registers are given in :doc:`interface`, and the design in :doc:`specification`.

Clocks and resets
-----------------

``core_clk`` comes from the node PLL at 1.0 GHz and enters on the west edge beside the converter port. The block divides it by 2 and 4 itself, so no divided clock is supplied. ``link_clk`` (312.5 MHz, east) comes from the uplink SerDes and ``hclk`` (200 MHz, north) from the fabric. The three are asynchronous to one another, and every crossing between them is inside the block.

All resets are active low. ``core_rst_n`` and ``link_rst_n`` may assert and release at any time, because each passes a synchronizer inside. ``core_rst_n`` must stay low for at least 100 ns. ``hresetn`` must be released on an ``hclk`` edge, since the AHB slave takes it directly and it is timed as an AHB input with the 2.5 ns budget. The divided clocks leave every core reset in the same phase to ``core_clk``, so frame timing after a reset does not depend on where the reset's edges fall.

Bring-up
--------

After the three resets, software waits for ``STATUS.CORE_DOWN`` to clear, writes ``BUDGET``, ``RATE`` and ``CLASS_BIAS``, loads the carrier map through the map window (``MAP_CLASS`` first, then the mask of each entry), loads a prototype into the shadow coefficient set through the coefficient window (the low half of each word first), and requests a swap with ``CTRL.SWAP``. The swap is taken when the first pair of a frame starts, so the converter may be started at once. ``model/prototype.py`` writes the project's prototype as 128 words.

Software that changes a map entry while frames run sees the whole old or the whole new entry in each frame. A new prototype is loaded into the shadow and swapped in the same way. Coefficient writes while a swap is pending end with an AHB ERROR, and ``STATUS.SWAP_PENDING`` shows when the bus may write again.

Stream
------

The stream port sends whole frames, each starting with the sync word 0x7FFE8001 and carrying its length in its second word. When the receiver holds ``m_axis_tready`` low until the buffer of 256 words of 64 bits is full, whole frames are dropped, counted in ``DROPPED`` and flagged in the next frame, and the frame numbers show the gap. Rate control (``RATE.GAIN`` above 0) lowers the bit pool as the buffer fills, so that a shared uplink can be held at a budget.

Port timing
-----------

The block's budgets count from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget inside the block
   * - converter (``adc_data``, ``adc_valid``)
     - west
     - inputs arrive 450 ps after ``core_clk``
   * - stream (``m_axis_*``)
     - east
     - outputs and ``m_axis_tready`` 1.4 ns on ``link_clk``
   * - AHB-Lite and ``irq``
     - north
     - inputs and outputs 2.5 ns on ``hclk``
   * - scan
     - south
     - 40% of the ``scan_clk`` period each way, ``shift`` mode only

Each data port is characterized with a BUFx2_ASAP7_75t_R driver and a 4 fF load.

Physical
--------

The block uses M1 to M7 for signals. A third of the M7 tracks, in 43 stripes spread evenly across the block, carry routing blockages in the layout and are left free in the LEF, so that node buses can pass over the block on M7. Power is a mesh on M8 and M9 with the block's supply pins on M9. The outline is a rectangle 1.6 wide by 1 high; the core of run r02 is 261.8 by 162.0 um.

The hand-off views (GDS, LEF, Liberty for ``func`` and ``shift``, netlist, SPEF and SDC) are not yet built, because the block has not been routed.
