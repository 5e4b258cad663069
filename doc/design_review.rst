Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who worked from the requirements and the plan alone. Each worked concrete cases through the plan and reported only faults that could be shown with a failing case. A second review of the plan added cases S1 to S6. The plan and :doc:`specification` were fixed as the table says, and each row names the testbench run or flow run that covers it. The runs are described in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 500 MS/s a frame is 256 div2 cycles. A quantizer that read one sample a cycle and started after allocation overlapped the next frame but one, and 256 codes at two a div4 cycle left no room in the packer's 128 cycles for the header and side information.
     - serious
     - Band SRAM packed four samples to three words (192 words), two quantizer lanes, allocation within 64 div2 cycles, codes concatenated into 32-bit words, header and side information on their own path.
     - bench ``sustained`` (``bank_msps``)
   * - R2
     - A write pointer committed a frame at a time jumped several Gray bits in one edge, and a 64-bit pointer could not mark a frame ending on an odd 32-bit word.
     - serious
     - Gray write pointer stepping by one 64-bit word, frame lengths in 32-bit words through a length FIFO with its own Gray pointer, ``m_axis_tlast`` from the length.
     - bench ``backpressure``; sign-off crossings check
   * - R3
     - One gate over window and transform cut the previous frame's last blocks or froze the next frame's first pair, and a gated schedule put every later frame one frame late.
     - serious
     - Separate window and transform gates; schedule, read pointer, frame count and swap boundary on the free-running core_clk; enables resampled beside each gate.
     - bench ``gating``
   * - R4
     - The map was read by allocation long after the gate needed it, and a second early read could disagree with it after an AHB write.
     - serious
     - One map read per frame before its first pair; the entry travels with the frame as a token.
     - bench ``map_race``
   * - R5
     - A reset of one side moved a Gray pointer by many bits in one step, and a core reset during a stalled frame destroyed words still owed to the port.
     - serious
     - Either reset starts a four-phase flush; pointers, length FIFO and synchronizers clear together; a core reset alone lets the port finish its frame.
     - bench ``core_reset`` and ``link_reset``
   * - R6
     - ``hresetn`` alone after an odd number of toggle transfers looked like a new request, and a core reset during a map write held ``ahb_hreadyout`` low through the reset.
     - serious
     - Four-phase level handshakes; an hclk flag from ``core_rst_n`` ends map, coefficient and swap accesses with ERROR until div4 leaves reset; registers sent again.
     - bench ``ahb_reset`` and ``core_reset``
   * - R7
     - A synchronizer on ``hresetn`` held the slave in reset one edge too long, so a write in the first cycle after reset was dropped with OKAY.
     - serious
     - The slave takes ``hresetn`` directly, timed as an AHB input.
     - bench ``first_access``
   * - R8
     - Coefficient writes after a swap request landed in the set about to go active, and a boundary counted in gated logic never came during empty frames.
     - serious
     - Swap boundary in ungated logic; status bit while pending; a second request joins the first. Writes while pending end with ERROR (S1).
     - bench ``swap``
   * - R9
     - A pair spans 544 samples, so a backlog threshold of 448 let 417 to 448 samples overwrite live taps without a flag.
     - minor
     - A pair is an overrun when sample *n*\ :sub:`B` + 480 is in the history as its second-to-last cycle begins, judged through the pair, so that a burst above the bank rate during the pair is flagged too (Specification, Input capture and history).
     - bench ``overrun``
   * - R10
     - An asynchronous divider reset made a runt pulse, and a two-bit counter made div4 rise on div2's falling edges.
     - minor
     - Dividers held by a reset synchronous to core_clk; div4 rises with div2.
     - ``tests/divider_phase``
   * - R11
     - Core at 350 ps against divided at 420 ps left 10 ps of the 80 ps crossing skew for both trees' spread.
     - serious
     - One latency target of about 330 ps at both ends of every crossing, at most 40 ps apart at SS and FF; 350 and 420 ps stay as ceilings.
     - own skew script after the tree and after routing
   * - R12
     - A delay stage on the core branch made of a register cannot pass 1 GHz, and a buffer equivalent pushed core insertion past 350 ps.
     - serious
     - No stage on the core branch; divided trees built shallower; the earlier root trimmed with buffers after the tree.
     - own insertion-delay script after the tree
   * - R13
     - The bank gate enable came from div2 straight into a gate high in the core tree, with 150 to 250 ps of skew at that endpoint.
     - minor
     - Enable resampled by a core_clk flop beside each gate.
     - timing report of the gate enable paths
   * - R14
     - In ``shift`` the divided roots skipped the divider's delay, so every divided-to-core bit needed about 57 ps of hold delay at FF.
     - minor
     - The divided test muxes take the core root through a delay matching the divider's clock-to-output.
     - sign-off hold in ``shift`` at FF; hold buffer count in the run record
   * - R15
     - 52% utilization counted before the scan swap read about 55% afterwards.
     - minor
     - Utilization counted on the scan-swapped netlist.
     - CI floorplan script
   * - S1
     - With the converter off, a coefficient write after a swap request waited for a frame boundary that never came, and held the bus.
     - serious
     - Coefficient writes while a swap is pending end with ERROR; software polls ``SWAP_PENDING``.
     - bench ``swap`` with ``adc_valid`` low
   * - S2
     - Nothing said what a full output buffer does to a frame; waiting stalled the quantizer past its band SRAM, and dropping mid-frame could not step a pointer back.
     - serious
     - Room for the whole frame and a length FIFO entry is checked before its first word, else the whole frame is dropped and counted, and frame numbers advance.
     - bench ``backpressure``
   * - S3
     - The transform gate stayed closed while the next occupied frame's first partial sums arrived, and the window gate froze the previous frame's last products.
     - serious
     - Each gate closes only after the previous occupied frame has drained from its unit and opens before the next one's first data.
     - bench ``gating`` at 409.6 MS/s and at the bank rate
   * - S4
     - An asynchronously asserted core reset could make a runt on div2_clk; a synchronous one stopped div4_clk before its domain had seen the reset.
     - serious
     - Reset asserted and released on core_clk edges; the dividers are held only 16 core cycles later, after both divided domains have clocked their reset.
     - ``tests/divider_phase``; bench ``core_reset``
   * - S5
     - A core reset alone returned the bank to the never-written coefficient SRAM after an odd number of swaps.
     - serious
     - The active set is copied to hclk and restored before the first pair after a core reset; after ``hresetn`` alone the copy is read back.
     - bench ``core_reset`` and ``ahb_reset``
   * - S6
     - A 34-bit map entry written as two AHB transfers could be read by a frame between them, giving a new mask with the old class.
     - serious
     - The class is staged in ``MAP_CLASS`` and stored with the mask in one SRAM write.
     - bench ``map_race``

Release 1.1 power plan
----------------------

The power plan of release 1.1 was reviewed once by a reader who had no part in it, with the requirements, the plan and the released design to read. The findings were checked against the design and the plan was fixed before any RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tree stage takes a gate's clock pin as a sink, so a gate hangs below a leaf buffer and adds a stage (about 50 ps at SS for an ICGx4 SLVT, 190 ps for the RTL's ICGx1 RVT), with 15.6 ps of room under the 350 ps core_clk ceiling. The tree walks and the trim plan stop at any gate.
     - serious
     - A gate takes a leaf buffer's place and is swapped to a drive that matches a leaf buffer at its load; tree walks, trim plan and own clock script go through leaf gates; enables and ``scan_en`` are buffered again after the gates move.
     - ``scripts/check_clocks.tcl`` at SS and FF after the tree stage and on the final layout; sign-off ``clocks``. The SRAM gates stand in their SRAMs' leaf buffer places (``ram gate`` lines of the tree stage's log). No register gate is in the design yet, so the walks through leaf gates are not built.
   * - P2
     - Scan stitching keys a flop's tree by the driver of its clock net, so every register gate would become a tree of its own with a lockup latch, and a full gate of 32 registers would carry 33 loads.
     - serious
     - Stitching, the floorplan and scan script and the scan shift simulation find a register's tree through leaf gates; no new lockup latch; at most 31 registers a gate.
     - ``tests/scan_shift`` on all chains, ``scripts/check_floorplan.tcl``, sign-off ``electrical``. Open while no register gate is in the design: the SRAM gates clock no flip-flop, and the chains keep 6 lockup latches.
   * - P3
     - The first target assumed 13 mW of register clock power; time-weighted, register gating gives about 4 mW. The largest group, the SRAM models' charge on every clock edge (about 23 mW), was left out.
     - serious
     - SRAM clocks gated by each port's own access enables, the gate where the SRAM's clock buffer stood; target 68.0 mW from the sign-off command's per-instance power; the breakdown measured first.
     - ``runs/p03-power-breakdown.rst`` (SRAM clock pins 23.14 mW in release 1.0, 18.46 mW saving estimated); sign-off ``power`` on the workload run
   * - P4
     - The own clock script left out every flop that drives a gate's enable through buffers and inverters, so registers that feed a same-cycle enable would drop out of every figure.
     - minor
     - Only the two bank gates' enable sampling flops are left out, by name.
     - the ``gate enable flops left out`` line of ``scripts/check_clocks.tcl``, which fails unless each is found once
   * - P5
     - At a release only the locked bench counts for mutants, so a survivor answered by another bench does not count, with 4 and 6 mutants of room in release 1.0.
     - minor
     - A survivor in new enable logic gets a better test in a bench of the project's own, listed with what it leaves to the locked bench.
     - ``signoff run --release``, mutants: 30 of 30 and 20 of 20 caught by the locked bench on release 1.1's layout (``runs/r11-release.txt``), one set aside by rule (a gate's test enable, scan mode only). No survivor, so no own bench was needed.
   * - P6
     - Threshold-voltage recovery on paths with slack would reach the divider flop and other clock cells, whose delays are in every div2 latency and the crossing skew.
     - minor
     - Cells on clock nets and the tree stage's clock cluster are left out of the recovery.
     - ``scripts/check_clocks.tcl`` at SS and FF after recovery; ``shift`` hold at FF. Open: no recovery stage is built yet.
