Hailsham-SBC interface
======================

This chapter gives what is seen at the ports and registers of ``sbc``, fully enough to verify the block from. The arithmetic and the frame layout are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     - west
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - 1
     - in
     - async
     - west
     - core reset, active low, for core, div2, div4 and the dividers
   * - ``adc_data``
     - 12
     - in
     - core_clk
     - west
     - converter sample, two's complement
   * - ``adc_valid``
     - 1
     - in
     - core_clk
     - west
     - ``adc_data`` holds a sample
   * - ``link_clk``
     - 1
     - in
     -
     - east
     - 312.5 MHz stream clock
   * - ``link_rst_n``
     - 1
     - in
     - async
     - east
     - stream reset, active low
   * - ``m_axis_tdata``
     - 32
     - out
     - link_clk
     - east
     - frame word
   * - ``m_axis_tvalid``
     - 1
     - out
     - link_clk
     - east
     - word valid
   * - ``m_axis_tlast``
     - 1
     - out
     - link_clk
     - east
     - last word of a frame
   * - ``m_axis_tready``
     - 1
     - in
     - link_clk
     - east
     - receiver takes the word
   * - ``hclk``
     - 1
     - in
     -
     - north
     - 200 MHz AHB clock
   * - ``hresetn``
     - 1
     - in
     - hclk
     - north
     - AHB reset, active low, released on an hclk edge
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     -
     - in
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     -
     - out
     - hclk
     - north
     - AHB-Lite slave outputs
   * - ``irq``
     - 1
     - out
     - hclk
     - north
     - interrupt, level, active high
   * - ``scan_clk``
     - 1
     - in
     -
     - south
     - 100 MHz shift clock
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - selects ``scan_clk`` on every root and bypasses the dividers
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - south
     - shift enable, also the test enable of the clock gates
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 8 + 8
     - in, out
     - scan_clk
     - south
     - scan chains; ``scan_out`` is driven low until the chains are stitched

In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are held low.

Converter port
--------------

A sample is taken on every core_clk edge where ``adc_valid`` is high, with no back-pressure. The converter runs at 409.6 MS/s, and the long-run rate must stay at or below the bank's 500 MS/s. Samples offered while ``core_rst_n`` is low, or in the first 24 core cycles after it rises, may be dropped. Every later sample is taken and numbered from 0. Above the bank's rate the schedule skips no sample, and the bank catches up at its own rate. Each pair that is an overrun by the rule of the specification (Input capture and history) is flagged in its frame's header and counted in ``OVERRUNS``. Only a frame that carries the overrun flag can differ from the exact result.

Stream port
-----------

The port is an AXI4-Stream master with 32-bit ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tready``. A word moves on a link_clk edge where ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the word moves, except when ``link_rst_n`` asserts. Only whole frames are sent. A frame begins only when all its words are in the buffer, and its words follow one another as fast as ``m_axis_tready`` allows. ``m_axis_tlast`` marks the word whose count equals the length in word 1.

``link_rst_n`` gates ``m_axis_tvalid`` at the port, so ``m_axis_tvalid`` is low at every link_clk edge while ``link_rst_n`` is low. ``link_rst_n`` must stay low for at least 16 ns (five link_clk periods). The frame on the port is then cut, no word of it is sent after ``link_rst_n`` rises, and the next frame starts with its sync word.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[15:0]`` when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Only word transfers (``ahb_hsize`` = 2) at word-aligned addresses are supported, and size and alignment are checked at every address. IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are not used. An ERROR response takes two cycles, as AHB-Lite requires: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - register access, any time, except a write of ``CTRL`` while ``CORE_DOWN`` is set
     - OKAY, no wait state
   * - map or coefficient access while the core is up
     - OKAY after wait states, about 5 to 40 hclk cycles
   * - map, coefficient or swap access while the core is in reset or not yet configured
     - ERROR
   * - coefficient write, or a swap request, while a swap is pending
     - ERROR for the write; a second swap request joins the pending one with OKAY
   * - byte or halfword size, or unaligned address, at any address including unmapped ones
     - ERROR
   * - word access to an unmapped address
     - OKAY, reads zero, writes are ignored

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x53420001
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ``SWAP``, write 1 to request a coefficient swap, reads 0; [8] ``IRQ_DROP``, [9] ``IRQ_OVERRUN``, [10] ``IRQ_SWAP``: interrupt enables
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0x4
     - [0] ``SWAP_PENDING``; [1] ``ACTIVE_SET``, the coefficient SRAM in use; [2] ``CORE_DOWN``, the core is in reset or not yet configured; [8] ``DROP``, [9] ``OVERRUN``, [10] ``SWAP_DONE``: sticky, cleared by writing 1
   * - 0x000C
     - ``BUDGET``
     - RW
     - 2048
     - [12:0] code bits per frame
   * - 0x0010
     - ``RATE``
     - RW
     - 0
     - [8:0] ``TARGET``, fill target in 64-bit words; [18:16] ``GAIN``, 0 turns rate control off
   * - 0x0014
     - ``CLASS_BIAS``
     - RW
     - 0
     - [5:0], [13:8], [21:16], [29:24]: bias of classes 0 to 3, each unsigned, 0 to 63
   * - 0x0018
     - ``MAP_CLASS``
     - RW
     - 0
     - [1:0] class stored with the next map write
   * - 0x001C
     - ``MAP_READ_CLASS``
     - RO
     - 0
     - [1:0] class of the last map entry read
   * - 0x0020
     - ``FRAMES``
     - RO
     - 0
     - [15:0] frames written to the output buffer
   * - 0x0024
     - ``DROPPED``
     - RO
     - 0
     - [15:0] frames dropped because the buffer was full
   * - 0x0028
     - ``OVERRUNS``
     - RO
     - 0
     - [15:0] pairs that were overruns (see Converter port), each counted as its last cycle ends
   * - 0x002C
     - ``FILL``
     - RO
     - 0
     - [8:0] output buffer fill in 64-bit words, the words written and not yet read by the stream side, which reads up to two words ahead of the word on the port
   * - 0x0400 to 0x07FC
     - map window
     - RW
     -
     - entry (offset − 0x400) / 4: a write stores {``MAP_CLASS``, data} in one SRAM write; a read returns the mask and loads ``MAP_READ_CLASS``
   * - 0x1000 to 0x13FC
     - coefficient window
     - RW
     -
     - shadow word (offset − 0x1000) / 8; offset + 0 holds lanes 0 and 1, offset + 4 lanes 2 and 3, lane 0 in bits 15:0. A write at + 0 is staged; a write at + 4 stores the whole 64-bit word. A read returns the half from the SRAM.

Bits outside the listed fields read as zero and ignore writes.

``CORE_DOWN`` is set while the core is in reset and until the core has taken its configuration after a core reset or after ``hresetn``, which takes a few hundred nanoseconds. A write of ``CTRL`` while it is set takes one wait state and then ends OKAY, or, if it requests a swap, with the two-cycle ERROR after that wait state, writing nothing. The counters and ``FILL`` are copies refreshed by the status handshake every few hundred nanoseconds and wrap at 2\ :sup:`16`. They restart at zero after a core reset. A write of ``BUDGET``, ``RATE`` or ``CLASS_BIAS`` reaches the allocation within 50 ns, so every frame whose allocation starts 50 ns or more after the write uses it, at the latest the second frame whose allocation starts after the write. ``irq`` is high while any sticky bit is set together with its enable.

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - map write and the frame's map read of the same entry
     - the write reaches frame *f* + 1 only if it completes before the read at the start of frame *f*'s first pair; in the same div2 cycle the read goes first; the frame sees the whole old or whole new entry
   * - mask write between two class settings
     - the entry holds the class in ``MAP_CLASS`` at the time of the mask write
   * - coefficient write (either half) while a swap is pending
     - ERROR, the shadow and the staged low half are unchanged, and software polls ``SWAP_PENDING``
   * - coefficient read while a swap is pending
     - OKAY, the shadow word is returned
   * - second swap request while one is pending
     - joins the pending one; one swap is made
   * - swap request with no samples arriving
     - stays pending until a frame starts; the bus is never held
   * - any map, coefficient or swap access that starts while the core is in reset
     - ERROR, nothing is written
   * - map or coefficient access whose request is already raised when ``CORE_DOWN`` rises
     - the bus side waits up to 8 more hclk cycles for the acknowledge. An acknowledged access ends OKAY, and if it is a write, the write was made. Otherwise the access ends with ERROR and writes nothing. The access takes at most 15 wait states. This holds while ``core_clk`` has a period of 5.7 ns or less as ``core_rst_n`` falls.
   * - register writes during a core reset
     - taken; sent to the core when it leaves reset
   * - output buffer full at a frame's first word
     - the whole frame is dropped and counted; the next frame written carries the drop flag
   * - samples above the bank rate
     - every sample is taken and the schedule skips none. The bank catches up at its own rate, and each pair that is an overrun is flagged in its frame and counted in ``OVERRUNS``.
   * - ``hresetn`` alone while a map or coefficient access is in flight
     - the access is completed or not, as the core side had reached, and the AHB slave restarts idle
   * - ``hresetn`` alone while a swap is pending
     - the swap is made only if the core takes it before the request's fall reaches it, and ``ACTIVE_SET`` shows the outcome by the time ``CORE_DOWN`` clears
