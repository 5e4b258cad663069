Integration notes
=================

The node carries four copies of ``sbc``, one per return leg. Each copy is a flat hard block with its own clocks, resets, stream port and AHB-Lite slave. The ports and registers are given in :doc:`interface`, and the design in :doc:`specification`. The figures in these notes come from run r08 (``runs/r08-eco-fix.rst``), the layout that the sign-off command signed off (SIGNOFF PASS, ``runs/r08-signoff.txt``), and from the project's own checks on its final layout, unless a line names another run. The committed views are those of run r15 (``runs/r15-clean-signoff.rst``).

Views
-----

``make views`` builds every hand-off view from the final layout into ``build/sbc/views/``, and ``make signoff`` builds them too. The LEF, the four Liberty files and their four early views are small text views and are also committed under ``views/``, where the sign-off command's ``rebuilt`` check holds them equal to the ones just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - layout
     - ``sbc.gds``
     - merge into the node's GDS; the SRAMs are empty cells of the kit's abstracts
   * - abstract
     - ``sbc.lef``
     - placement and routing of the node
   * - timing, ``func``
     - ``sbc_func_ss.lib``, ``sbc_func_ff.lib``
     - the node's timing at SS and FF, read with ``read_liberty -max``
   * - timing, ``shift``
     - ``sbc_shift_ss.lib``, ``sbc_shift_ff.lib``
     - the node's scan shift timing at SS and FF, read with ``read_liberty -max``
   * - early timing
     - ``sbc_func_ss_early.lib``, ``sbc_func_ff_early.lib``, ``sbc_shift_ss_early.lib``, ``sbc_shift_ff_early.lib``
     - the same models for the node's hold checks, read with ``read_liberty -min`` beside the model of the same mode and corner
   * - netlist
     - ``sbc.v``, ``sbc_power.v``
     - the final netlist without and with supply pins, for equivalence, LVS and gate-level simulation
   * - parasitics
     - ``sbc_ss.spef``, ``sbc_tt.spef``, ``sbc_ff.spef``
     - flat timing of the node with the final netlist
   * - constraints
     - ``func_ss.sdc``, ``func_ff.sdc``, ``shift_ss.sdc``, ``shift_ff.sdc``
     - the block's own modes at SS and FF, as the block was closed against them, for flat timing of the node with the final netlist and the SPEF of the same corner

Each Liberty file is written from the extracted layout with one corner loaded, from the mode's SDC without its driving cells, so that an arc does not count the port's driver twice. The node's flat timing should read the netlist and the SPEF of the same corner. In the sign-off command's reading of r08, hold inside the block has +9.9 ps of slack at FF in ``func`` and +5.9 ps in ``shift`` (+33.9 and +19.2 ps at SS), and flat timing of a node can read a few ps worse than the block alone, so the node's flat timing should be read with the block's netlist and SPEF before the node's hold is signed off.

A Liberty arc has one delay table, and the model's clock-to-output tables come from the late analysis. Read alone, the model therefore gives a top the late delay at the block's outputs for its hold checks too: on r08's layout that was later than the layout's own early path by up to 17.4 ps at SS and 8.5 ps at FF in ``func`` (``ahb_hresp``, ``m_axis_tlast``) and 23.5 and 12.8 ps in ``shift`` (``scan_out[7]``), so a top's hold at those outputs would read that much better than it is (``runs/p02-views-early.rst``). Each model therefore has an early view, the same model whose clock-to-output delay tables are moved so that, at the pin's capacitance plus the mode's 4 fF output load, they give the layout's early arrival. The model's own tables are moved the same way to the layout's late arrival: OpenSTA's ``write_timing_model`` lumps the output net into the pin's capacitance, and its late tables came out up to 2.17 ps early against the layout at SS and 2.13 ps at FF on outputs whose net runs far from the pin (``m_axis_tdata[9]``, run r11). Both views keep the model's load dependence, so at an output load other than 4 fF they can differ from the layout by that dependence's own error, which has not been measured. A top reads both, one corner at a time::

   read_liberty -max views/sbc_func_ss.lib
   read_liberty -min views/sbc_func_ss_early.lib

Each corner's model and early view are written in a session with that corner alone, so that no view takes another corner's delays; the read-back below fails on an FF early view that carries the SS delays. The early views keep the late transition tables and the same setup and hold checks at the inputs.

Each model also has one arc with no clock, a combinational arc from ``link_rst_n`` to ``m_axis_tvalid`` through the gate that holds ``m_axis_tvalid`` low while ``link_rst_n`` is low (positive unate). Its delay tables are moved the same way, in the model to the layout's late delay from the input to the output and in the early view to the early delay, which at SS lies about 15 ps below the late one (285.5 and 270.4 ps at the output's rise on r14's layout, at no derate). The clock-to-output tables of ``m_axis_tvalid`` come from its register's paths alone, not from this one. In ``shift`` the tester's 4 ns input budget on ``link_rst_n`` makes this path the latest one at the output, and views that took it for the register's arc gave a top 4.25 ns less setup slack at ``m_axis_tvalid`` than the layout has (run r14's first views).

The delivered SDC is the project's own SDC of the mode as the block's timing reads it, written out by OpenSTA's ``write_sdc`` from the extracted final layout with one corner loaded, and it reads no other file. The project's SDC in ``constraints/`` counts each port budget from the mean clock arrival at the block's registers, through a procedure of the sign-off installation that gives the clock pin of the register nearest that mean as the delay's ``-reference_pin``. The delivered file names that pin, so each port delay is the budget as a plain number against a pin of ``sbc.v``, and the node's flat timing counts it from the same clock arrival as the block's own timing. The register nearest the mean at SS is not the one nearest it at FF, so each corner has its own file, to be read with the SPEF of that corner::

   read_verilog views/sbc.v
   link_design sbc
   read_sdc views/func_ss.sdc
   read_spef views/sbc_ss.spef

Everything else is as in the project's SDC, with every object named in full and the units given as ps and fF; in ``shift`` every clock gate's test enable is held at 0, as the block's own timing holds it, since with the enable at 1 the gates' timing model passes no clock edge. The SDC names pins inside the block and serves flat timing only; a node that reads the Liberty models sets its own budgets at the block's ports.

The views are read back by ``make check-views``. The LEF's and the GDS's pin names equal the final netlist's ports, every pin lies on the block's edge, and the LEF leaves the reserved M7 stripes open. Each Liberty model with its early view, instanced alone in OpenSTA with the mode's clocks and budgets, gives each port clock's worst port-to-register and register-to-port setup path, the setup and the hold slack at every output arc and the hold slack at every input hold check of the model, within 2 ps of the block's own extracted timing of the same port. A port with an arc in the model that is not compared fails the check. Each combinational arc is read from an input arrival of 0, late from the model and early from the early view, at the output's rise and fall, and must lie within 2 ps of the layout's delay between the same ports, measured with that pair's own exceptions unset (``func`` declares its hold false); the pairs of ports that a path joins without a register in the layout must be the combinational arcs of the model and of the early view, no more and no fewer.

The read-back reads each delivered SDC in plain OpenSTA with ``sbc.v``, the kit's and the SRAMs' Liberty of its corner and the SPEF of that corner. It fails on any warning while the SDC and the SPEF are read, on a command that differs from what the layout's own timing session writes from the project's SDC, and on any port or clock whose worst setup or hold slack is more than 2 ps from the flat layout's, extracted and timed with the project's SDC in OpenROAD.

Clocks and latencies
--------------------

``core_clk`` comes from the node PLL at 1.0 GHz and enters on the west edge beside the converter port. The block divides it by 2 and 4 itself, so no divided clock is supplied. ``link_clk`` (312.5 MHz, east) comes from the uplink SerDes and ``hclk`` (200 MHz, north) from the fabric. The three are asynchronous to one another, and every crossing between them is inside the block. In ``shift``, ``scan_clk`` (south) drives every tree through the test muxes.

The insertion delays below run from each clock port to the register clock pins of the final layout, extracted. The node's tree should treat the mean as the block's clock latency. The Liberty models carry the same latency in their port-to-register and register-to-port arcs.

.. list-table:: Insertion delay, mean / latest register (ps), run r08, ``scripts/check_clocks.tcl`` (``make own-checks``)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``core_clk``
     - 310.1 / 334.4
     - 206.3 / 230.2
   * - ``div2_clk`` (from ``core_clk``)
     - 349.5 / 377.1
     - 230.6 / 255.9
   * - ``div4_clk`` (from ``core_clk``)
     - 310.1 / 324.0
     - 201.8 / 214.7
   * - ``link_clk``
     - 399.1 / 444.5
     - 247.2 / 255.6
   * - ``hclk``
     - 440.4 / 489.0
     - 270.5 / 279.6

``link_clk`` and ``hclk`` carry the trims that bring their registers level with the core and divided trees when ``scan_clk`` drives them all in ``shift``, so in ``func`` their means stand 89 and 130 ps after ``core_clk``'s at SS. They are asynchronous to ``core_clk``, so this costs no timing inside the block, and the node's tree should balance against these figures, not against ``core_clk``'s.

Port timing
-----------

The block's budgets count from the mean clock arrival at its registers, so a node that balances its own registers to that mean can use the budgets as they stand.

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
   * - AHB-Lite, ``hresetn`` and ``irq``
     - north
     - inputs and outputs 2.5 ns on ``hclk``
   * - scan (``scan_in``, ``scan_out``), and every port in ``shift``
     - south
     - 40% of the ``scan_clk`` period each way

Each data port is characterized with a BUFx2_ASAP7_75t_R driver and a 4 fF load. ``core_rst_n``, ``link_rst_n``, ``test_mode`` and ``scan_en`` are static or asynchronous and have no budget.

Resets and bring-up
-------------------

All resets are active low. ``core_rst_n`` and ``link_rst_n`` may assert and release at any time, because each passes a synchronizer inside. ``core_rst_n`` must stay low for at least 100 ns, and ``link_rst_n`` for at least 16 ns (five ``link_clk`` periods). ``hresetn`` must be released on an ``hclk`` edge, since the AHB slave takes it directly and it is timed as an AHB input with the 2.5 ns budget. Each reset may be applied alone and in any order, with the effects given in the specification's reset table.

div2 and div4 rise together one core cycle after the core reset releases, so the divided clocks leave every core reset in the same phase to ``core_clk``, without a runt pulse. Frame timing after a reset relies on this. The evidence is the divider phase simulation of ``sbc_clocks`` with the kit's cell models, which pulses ``core_rst_n`` at random lengths and gaps and checks the divided clocks' first edges after each release:

.. code-block:: text

   $ tests/divider_phase/run.sh build/divider_phase 1
   divider_phase: seed 1, 601 pulses (139 of 100 ns, 162 over 1 us, 69 under 16 ns, 35 after a gap under 21 ns), 570 core resets, 570 releases, div2 and div4 rise together 1 core cycle after every release, shortest divided pulse 1.000 ns, 8/8 start phases: PASS

After the three resets, software waits for ``STATUS.CORE_DOWN`` to clear, writes ``BUDGET``, ``RATE`` and ``CLASS_BIAS``, loads the carrier map through the map window (``MAP_CLASS`` first, then the mask of each entry), loads a prototype into the shadow coefficient set through the coefficient window (the low half of each word first), and requests a swap with ``CTRL.SWAP``. The swap is taken when the first pair of a frame starts, so the converter may be started at once. ``model/prototype.py`` writes the project's prototype as 128 words.

Software that changes a map entry while frames run sees the whole old or the whole new entry in each frame. A new prototype is loaded into the shadow and swapped in the same way. Coefficient writes while a swap is pending end with an AHB ERROR, and ``STATUS.SWAP_PENDING`` shows when the bus may write again.

Stream
------

The stream port sends whole frames, each starting with the sync word 0x7FFE8001 and carrying its length in its second word. When the receiver holds ``m_axis_tready`` low until the buffer of 256 words of 64 bits is full, whole frames are dropped, counted in ``DROPPED`` and flagged in the next frame, and the frame numbers show the gap. Rate control (``RATE.GAIN`` above 0) lowers the bit pool as the buffer fills, so that a shared uplink can be held at a budget.

Physical
--------

The block is 262.656 by 164.160 um (LEF ``SIZE``), a rectangle of 1.6 to 1 around a core of 258.3 by 159.8 um. Signal pins are on M4 on the west and east edges and on M5 on the north and south edges, grouped by interface as in the port timing table, and none lies within 5 um of an SRAM.

Release 1.1 changes the LEF against release 1.0's (266.112 by 166.320 um). The outline follows the netlist by the same rule, 52% of the scan-swapped netlist at 1.6 to 1, and the 1.1 netlist is smaller. Every one of the 171 signal pins keeps its layer and edge, and every interface keeps its place on its edge, but the flow places the pins within each group again, so pins moved by up to 82 um (the stream port on the east edge) and their order within a group changed. The node must take the pin positions, the M7 stripes and the supply straps from the 1.1 LEF.

Power is a mesh on M8 and M9 over M1, M2, M5, M6 and M7 straps inside the block. The supply pins are ``VDD`` and ``VSS`` on the M9 straps, which run north to south, 1.6 um wide, with the straps of each net 10.8 um apart and the two nets interleaved. The LEF gives the M8 straps in the same pins. The node's grid should connect to the M9 straps over their whole length. The sign-off command measures the block's static drop with each SRAM at 3 mW and its sources on the M9 straps; on r08 it read 1.98% on VDD and 2.05% on VSS against 3%, both worst at the west history SRAM ``u_history.u_hist_ram0``.

Signals use M2 to M7. A third of the M7 tracks are left to the node's buses: 43 stripes of 32 tracks (2.048 um) every 96 tracks (6.144 um), from x = 2.032 um, run the block's full height. The layout has routing blockages on them, and the LEF's M7 obstruction leaves them open, so the node's router sees them as free. The block's own M7 supply straps stand between the stripes.

Open items
----------

The block's sign-off status, with each open item, its figure and its cause, is in the README. The sign-off command's whole run on r08 gave SIGNOFF PASS: setup has +31.5 ps at SS in ``func``, hold +5.9 ps at FF in ``shift`` (AHB and scan inputs and the core-to-div2 crossing registers are among the closest endpoints), clock slew at TT is 46.3 ps against 60, and the worst data slew 0.286 ns against 0.32. The AHB and scan inputs have only those few ps of hold in hand at FF in ``shift``, so the node's flat timing of those ports should be read before the node's hold is signed off.
