Hailsham-SBC specification
==========================

Hailsham-SBC is the return-band sub-band compressor of the cable digital-return node. It takes 12-bit converter samples of one 5 to 204 MHz return leg at 409.6 MS/s, splits them into 32 bands of 6.4 MHz, codes a scale factor for each band, drops the bands that the carrier map marks empty, quantizes the rest from a pooled bit budget and packs sync-word frames onto a 32-bit AXI4-Stream port. Registers, the carrier map and the prototype filter are reached over an AHB-Lite slave. The node carries four copies, one per leg.

The block is one flat level, ``sbc``, in ASAP7, with nine SRAMs. The core clock runs at 1.0 GHz. The slow stages run on clocks divided by 2 and 4 on the block. Ports and registers are specified in :doc:`interface`, and the review of this plan is kept in :doc:`design_review`.

The filter bank, the scale-factor table, the pooled bit allocation and the sync-word frame layout follow the reference documents: *An Overview of the Coherent Acoustics Coding System* (sections "Filtering the input audio signal", "Transient analysis and scale factor calculation", "Global bit management" and "Bit-stream multiplexer and syntax"), the *DTS Coherent Acoustics encoder* project page (sections "The Quadrature Mirror Filter (QMF)", "Quantization" and "Frame structure"), and the *DTS stream format overview* (section "Structure"). The arithmetic below is the block's own and is exact. The reference model in ``model/`` implements it bit for bit.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``sbc_capture``
     - core_clk
     - registers ``adc_data``, packs four samples per history word, counts samples, flags overrun
   * - ``sbc_history``
     - core_clk
     - 1,024-sample circular history in two 128x64 two-port SRAMs
   * - ``sbc_window``
     - window clock (gated core_clk) and core_clk
     - pair schedule, map token request, coefficient access and swap, eight window units
   * - ``sbc_transform``
     - transform clock (gated core_clk)
     - 64-to-32 cosine modulation with an even and odd split, 24-bit sub-band samples
   * - ``sbc_scale``
     - div2_clk
     - packed band RAM write, per-band peak over eight samples, 6-bit scale factor
   * - ``sbc_alloc``
     - div2_clk
     - carrier map, band drop, bit pool, 4-bit allocation per band, side information, rate control
   * - ``sbc_quant``
     - div2_clk
     - two quantizer lanes, codes concatenated into 32-bit words
   * - ``sbc_packer``
     - div4_clk
     - header, side information and codes into the output buffer, whole-frame drop when full
   * - ``sbc_stream``
     - link_clk
     - output buffer read, AXI4-Stream master, whole frames only
   * - ``sbc_regs``
     - hclk
     - AHB-Lite slave, registers, map and coefficient access, interrupt
   * - ``sbc_clocks``
     - all
     - test clock muxes, dividers and phase signals, bank clock gates, reset synchronizers

SRAMs, clock gates, clock muxes and synchronizers are instantiated through wrappers (``sbc_ram_*``, ``sbc_clock_gate``, ``sbc_clock_mux``, ``sbc_sync``).

Frames and rates
----------------

A block is 32 input samples and gives one sample in each of the 32 bands. Block *t* holds samples 32\ *t* to 32\ *t* + 31, and its newest sample is *n*\ :sub:`t` = 32\ *t* + 31. A pair is two blocks, A = 2\ *p* and B = 2\ *p* + 1. A frame is eight blocks (four pairs, 256 input samples), so each band has eight sub-band samples per frame. Sample numbers count from the release of the core reset.

.. list-table::
   :header-rows: 1

   * - Rate
     - Frame period
     - core cycles
     - div2 cycles
     - div4 cycles
   * - converter, 409.6 MS/s
     - 625 ns
     - 625
     - 312.5
     - 156.25
   * - bank limit, 500 MS/s
     - 512 ns
     - 512
     - 256
     - 128

A pair takes 128 core cycles in the window array, so the bank sustains 64 samples per 128 cycles, 500 MS/s. Every later stage sustains that rate, so the block's rate is the bank's.

``WINDOW_UNITS`` is 8. The specification accepts 7 to 10 units, but a coefficient word holds four taps and the two history SRAMs give one word each per cycle, so exactly eight units (two blocks of four lanes) are fed. The parameter documents that choice and is not a size setting.

Input capture and history
-------------------------

``adc_data`` is a two's complement sample, taken when ``adc_valid`` is high on a core_clk edge. Samples are numbered from 0 after the core reset, from the first cycle in which ``core_reset`` is low (about 19 core cycles after ``core_rst_n`` rises). Sample *s* is stored in history SRAM *s*\ [5], word {*s*\ [9:6], *s*\ [4:2]}, 16-bit lane *s*\ [1:0], sign-extended to 16 bits. One word is written for every four samples, when lane 3 arrives.

History that precedes sample 0 reads as zero. A read of a word whose samples all have negative numbers returns zero to the window units, so the first frames after a reset are exact.

The backlog at the start of a pair is the number of samples written after sample *n*\ :sub:`B`. A pair reads samples *n*\ :sub:`A` − 511 to *n*\ :sub:`B`, 544 samples, and reads its oldest word in its last cycle. Sample *n*\ :sub:`B` + 484 completes the word that overwrites that oldest word. A pair is an overrun if sample *n*\ :sub:`B` + 480 has been written into the history when the pair's second-to-last cycle begins, so a pair that is not an overrun reads an intact history. At the bank's rate at most 64 samples arrive during a pair's 128 cycles, so only a pair that starts with a backlog above 415 can be an overrun. Above the bank's rate up to 128 samples arrive during a pair.

An overrun pair sets the ``OVERRUN`` status bit and is counted in ``OVERRUNS`` as its last cycle ends, and the frame that holds it carries the overrun flag in its header. Only a frame with the overrun flag can differ from the exact result. Every sample is taken. The schedule skips none, and the bank catches up at its own rate.

Analysis bank
-------------

Window
^^^^^^

The prototype *h* has 512 taps of 16 bits, two's complement. The partial sums of block *b* are

.. math::

   a_b[j] = \sum_{k=0}^{7} h[64k + j]\, x[n_b - 64k - j], \qquad j = 0 \ldots 63,

exact in 31 bits, and *u*\ :sub:`b`\ [*j*] = *a*\ :sub:`b`\ [*j*] >>> 7 (arithmetic shift, rounding toward minus infinity), a 24-bit value.

The array works on the two blocks of a pair at once, four tap lanes each. In cycle *c* = 8\ *g* + *k* of a pair (*g* = 0 to 15, *k* = 0 to 7) lane *l* of each block works on tap 64\ *k* + 4\ *g* + *l*. Each unit accumulates eight products in eight consecutive cycles and then gives *u*\ :sub:`b`\ [4\ *g* + *l*]. Coefficient word 16\ *k* + *g* holds taps 64\ *k* + 4\ *g* + *l* in lane *l* (bits 16\ *l* + 15 to 16\ *l*), so one coefficient read per cycle serves both blocks. Samples *n*\ :sub:`b` − 64\ *k* − 4\ *g* − 3 to *n*\ :sub:`b` − 64\ *k* − 4\ *g* form one history word, and window lane *l* takes its lane 3 − *l*. Block B's samples lie 32 after block A's, always in the other SRAM, so each SRAM gives one word per cycle.

The 16x12 product is pipelined ahead of the accumulator: SRAM output register, two multiplier stages, then the accumulate stage, which holds only the adder and the clear on *k* = 0.

Pair schedule
^^^^^^^^^^^^^

Pair *p* starts when sample *n*\ :sub:`B` = 64\ *p* + 63 has been written, the previous pair's 128 cycles have ended, and the core has received its configuration after reset. Pairs run back to back when samples are waiting. The schedule, the history read pointer, the frame count, the map token request and the coefficient swap run on the free-running core_clk, outside the bank clock gates, so an empty frame still advances them by exactly one frame.

Transform
^^^^^^^^^

The 64 partial sums of a block are folded into 32 terms and split into even and odd halves, which halves the multiplications of a direct 32 by 64 product. With the constant

.. math::

   C(n) = \mathrm{round}(16384 \cos(\pi n / 64)),

for the term index *m* of partial sum *i* and its sign σ:

.. list-table::
   :header-rows: 1

   * - *i*
     - *m*
     - σ
   * - 0 to 15
     - 16 − *i*
     - +1
   * - 16 to 47
     - *i* − 16
     - +1
   * - 48
     - none (the term is zero)
     -
   * - 49 to 63
     - 80 − *i*
     - −1

For *k* = 0 to 15, with *c*\ :sub:`k,m` = *C*\ ((2\ *k* + 1)\ *m*) taken with the cosine's period and symmetry (the value for the index reduced modulo 128, negated between 32 and 96 as the cosine is),

.. math::

   E[k] = \sum_{i:\ m\ \mathrm{even}} (\sigma\, c_{k,m}\, u[i]) >>> 10, \qquad
   O[k] = \sum_{i:\ m\ \mathrm{odd}} (\sigma\, c_{k,m}\, u[i]) >>> 10,

each product shifted before it is added. E and O are exact in 33 bits. The sub-band samples are

.. math::

   y[k] = \mathrm{sat}_{24}((E[k] + O[k]) >>> 5), \qquad
   y[31 - k] = \mathrm{sat}_{24}((E[k] - O[k]) >>> 5),

where sat\ :sub:`24` clamps to −2\ :sup:`23` to 2\ :sup:`23` − 1. Band *k* covers 6.4\ *k* to 6.4(*k* + 1) MHz at 409.6 MS/s. A full-scale tone (amplitude 2,047, rounded to whole samples) at a band centre gives a sinusoid at a quarter of the sub-band sample rate, so a frame's eight-sample peak falls by up to 3 dB with the tone's phase. Over every phase, the project's prototype and arithmetic give peaks of 2\ :sup:`22.43` to 2\ :sup:`22.93`, at worst 0.45 dB below saturation, and another band as little as 74.7 dB below the tone (band 12 with the tone at band 11's centre). ``model/tone_phases.py`` computes these figures.

The transform emits a pair's 64 samples, block A's bands 0 to 31 and then block B's, one per div2 cycle, so a pair's output takes 64 div2 cycles, the length of the next pair.

Prototype
^^^^^^^^^

The project's prototype is a 512-tap low-pass filter with its cut-off at half a band (1/128 of the sample rate), a sinc windowed by a symmetric Kaiser window of β = 9, scaled so that its largest tap is 0.95 of full scale and rounded half away from zero. The window units apply the same modulation row to every 64-tap segment, while the cosine modulation changes sign from one segment to the next, so the stored taps have every odd segment negated (taps 64 to 127, 192 to 255, and so on). ``model/prototype.py`` writes the coefficient image. Software loads any 512 taps through the coefficient window.

.. list-table::
   :header-rows: 1

   * - Figure of the project's prototype
     - Value
   * - passband ripple, 0 to 1/512 of the sample rate
     - 0.00051 dB peak to peak
   * - stopband attenuation, 1/64 to 1/2 of the sample rate
     - 90.1 dB
   * - half-power point (−3.01 dB) at 409.6 MS/s
     - 2.778 MHz
   * - half-amplitude point (−6.02 dB) at 409.6 MS/s, 1/128 of the sample rate
     - 3.200 MHz
   * - sum of the taps
     - 1,992,528

Coefficient sets and swap
^^^^^^^^^^^^^^^^^^^^^^^^^

``u_coef_ram0`` and ``u_coef_ram1`` hold the active prototype and its shadow. AHB accesses reach only the shadow. ``CTRL.SWAP`` requests a swap. The request crosses to the core by a four-phase handshake, and the core takes it as the next frame's first pair starts, in the ungated schedule, only while the synchronized request is high. A swap is taken within one frame while samples flow. A request that falls before it is taken, as when ``hresetn`` abandons it on the hclk side, is dropped by the core. While a swap is pending, ``STATUS.SWAP_PENDING`` is set and coefficient writes end with an AHB ERROR, so the bus never waits on a frame boundary that may not come. A second request while one is pending joins it.

The active-set selection is kept in the core and copied to hclk. After a core reset, the hclk side sends the copy with its registers, and the core restores it before the first pair. When ``hresetn`` falls while the core is in reset, or after a core reset before the hclk side has sent its configuration, the copy restarts at 0 and ``u_coef_ram0`` becomes active. After ``hresetn``, the hclk side takes the copy from the core by the status handshake, not from the first transfer but from the next, and only then sends its configuration and accepts coefficient accesses. A swap that the core made as the request was dropped therefore shows in ``ACTIVE_SET`` by the time ``CORE_DOWN`` clears. The active set changes only by a swap that ``STATUS`` showed as pending, or before ``CORE_DOWN`` clears after ``hresetn``.

Bank clock gates
^^^^^^^^^^^^^^^^

Two clock gates idle the bank during frames that the carrier map marks empty. The window gate covers the window units and the transform gate covers ``sbc_transform``. Each gate is closed only while no pair of an occupied frame is in that unit, from the cycle after the last such pair has drained to the cycle before the first data of the next occupied frame enters. The ungated schedule keeps, for every pair in flight, its occupied bit and its position, and derives each enable one cycle early. The enable is then resampled by a core_clk flop beside the gate, clocked at the root with the gate, so that the gate's enable check sees a short path and the full period lies on the path into the resampling flop. Capture, history, the schedule and the output strobes keep running, so an empty frame still delivers 256 sample strobes downstream, whose values are not used.

Carrier map and frame token
---------------------------

The map has 256 entries of 34 bits: a 32-bit occupancy mask (bit *b* is band *b*) and a 2-bit class. Frame *f* uses entry *f* mod 256. The entry for frame *f* + 1 is read once, when the first pair of frame *f* starts (for frame 0, when the core leaves reset), and travels with the frame as a token (frame number, mask, class, empty flag) through the hand-off to scale, allocation, quantizer and packer. A map write reaches frame *f* + 1 only if it completes before that read. When a map write and a frame read fall in the same div2 cycle, the read is done first.

A map entry is written whole. The AHB write of a mask stores the mask and the class staged in ``MAP_CLASS`` in one 34-bit SRAM write, so a frame sees the old entry or the new one, never a mixture.

Scale factors
-------------

Scale factors use 64 steps of 2.2 dB:

.. math::

   T[i] = \mathrm{round}(10^{0.11 i}), \qquad i = 0 \ldots 63,

from 1 to 8,511,380, which covers the 24-bit range. The peak of band *b* is the largest magnitude of its eight samples in the frame, and its scale factor is the smallest *i* with peak ≤ *T*\ [*i*].

``sbc_scale`` writes each frame into one of the two band SRAMs, alternately. The 256 samples, in arrival order (block, then band), are packed four 24-bit samples to three 32-bit words, most significant bits first, 192 words in all. The scale factors of a frame are ready with its last sample.

Allocation and rate control
---------------------------

Pool
^^^^

The pool *P* is the number of code bits allowed for a frame. With ``BUDGET`` *B*, ``TARGET`` *F*\ :sub:`t`, ``GAIN`` *G* and the output buffer fill *F* in 64-bit words, both sampled when the frame's allocation starts,

.. math::

   P = B \quad (G = 0), \qquad
   P = \mathrm{clamp}(B + (F_t - F) \cdot 2^{G-1},\ 0,\ 8191) \quad (G = 1 \ldots 7).

A fuller buffer therefore shrinks the pool, and an emptier one lets it grow above the budget, so that the frame rate of code bits settles at the budget. *G* = 0 turns rate control off.

Threshold search
^^^^^^^^^^^^^^^^

For a threshold *T*, an occupied band *b* gets allocation

.. math::

   a_b(T) = \mathrm{clamp}(\mathit{sf}_b + \mathit{bias}[\mathit{class}] - T,\ 0,\ 15),

and an empty band gets 0. Allocation *a* selects the mid-tread quantizer of width *w*\ (0) = 0 and *w*\ (*a*) = *a* + 1 bits, with 2\ :sup:`w` − 1 levels. The frame needs 8 Σ\ *w*\ (*a*\ :sub:`b`) code bits. The threshold is the smallest *T* in 0 to 127 whose frame fits in *P*. It is found by a seven-step binary search (starting from *T* = 0, for each step *s* = 64, 32, ..., 1, *T* grows by *s* when *T* + *s* − 1 does not fit); *T* = 127 always fits. The allocation ends at most 64 div2 cycles after the frame's last sample is written, so the quantizer, which reads for 192 cycles, finishes before the next frame but one starts to overwrite its band SRAM (64 + 192 = 256 div2 cycles at the bank rate).

Quantizer
---------

Band *b* with *a*\ :sub:`b` ≥ 1 is quantized with *w* = *a*\ :sub:`b` + 1, *L* = 2\ :sup:`w−1` − 1 and its scale factor *i*:

.. math::

   e[i] = \lceil \log_2 T[i] \rceil, \qquad R[i] = \mathrm{round}(2^{15 + e[i]} / T[i]),

so that *R* lies in 32,768 to 65,471, and for each sample *s*

.. math::

   q = (s \cdot R[i] \cdot L + 2^{14 + e[i]}) >>> (15 + e[i]), \qquad \mathit{code} = \mathrm{clamp}(q, -L, L),

written as a *w*-bit two's complement number. Two lanes read the band SRAM at one word a cycle and quantize up to two samples a cycle, so a frame takes 192 div2 cycles. Codes are concatenated in block order, bands in ascending order, most significant bit first, into 32-bit words. Bands with *a* = 0 and empty bands give no codes.

Frame layout
------------

Every frame is a whole number of 32-bit words, sent most significant bit first.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - sync word 0x7FFE8001
   * - 1
     - 31:16
     - frame number (16 bits, from 0 after the core reset)
   * - 1
     - 15:0
     - frame length in 32-bit words, sync word included
   * - 2
     - 31:0
     - occupancy mask
   * - 3
     - 31:30
     - class
   * - 3
     - 29:24
     - occupied bands *N* (0 to 32)
   * - 3
     - 23:17
     - threshold *T*
   * - 3
     - 16:4
     - pool *P*
   * - 3
     - 3:2
     - zero
   * - 3
     - 1
     - a frame was dropped since the last frame written
   * - 3
     - 0
     - overrun in this frame
   * - 4 on
     -
     - side information, ⌈10\ *N* / 32⌉ words: for each occupied band in ascending order, scale factor (6 bits) and allocation (4 bits), zero padded
   * - then
     -
     - codes, ⌈8 Σ\ *w* / 32⌉ words, zero padded

A frame is 4 to 142 words long. A frame whose map entry is all empty is the four header words, with threshold 0 (the search's result when no band is occupied). An occupied band whose allocation is 0 still sends its scale factor.

Output buffer and stream
------------------------

The output buffer is 256 words of 64 bits in two 128x64 two-port SRAMs (address bit 7 selects the SRAM), written on div4_clk and read on link_clk. A frame starts on a 64-bit word, its first 32-bit word in bits 63:32. A frame of odd length leaves the low half of its last word unused.

Before a frame's first word is written, ``sbc_packer`` checks that the buffer has room for all ⌈length / 2⌉ of its words and that the length FIFO has a free entry. If not, the whole frame is discarded, ``DROPPED`` counts it, ``STATUS.DROP`` is set, and the next frame written carries the drop flag. Frame numbers keep advancing, so the receiver sees the gap. The quantizer and packer never stall.

The write pointer counts 64-bit words and crosses to link_clk in Gray code, one step per word. After a frame's last word, its length in 32-bit words enters an eight-entry length FIFO with its own Gray pointer. ``sbc_stream`` starts a frame only when its length has crossed, sends exactly that many 32-bit words, and asserts ``m_axis_tlast`` on the last one. A length FIFO entry is freed when the stream side starts its frame. The stream side reads the buffer up to two 64-bit words ahead of the word on the port. Its read pointer counts the words that it has read, crosses back in Gray code and gives the fill, in 64-bit words, to the packer and to rate control, so the fill and the room check do not count words that have been read but not yet sent.

The buffer is flushed by a four-phase level handshake, ``flush_req`` from the packer and ``flush_ack`` from the stream side, each through ``sbc_sync``. A core reset raises ``flush_req`` directly. A link reset raises ``link_flush_req``, which the packer answers by raising ``flush_req``. While ``flush_req`` is high the packer writes nothing, drops its partial frame and holds its read-pointer synchronizers in clear. On seeing ``flush_req``, the stream side first finishes the frame already started on the port, waiting for ``m_axis_tready`` if it must (after a link reset there is none). It then clears its read pointers, holds its write-pointer synchronizers in clear, drops ``link_flush_req`` and raises ``flush_ack``. On seeing ``flush_ack`` the packer clears its write pointers and drops ``flush_req``. The stream side then drops ``flush_ack`` and releases its synchronizers, and the packer resumes at the next frame's sync word once it sees ``flush_ack`` low. The pointers are cleared only by this handshake, never by the domain resets, so neither side samples a Gray pointer while it jumps. The frame that the packer is writing when a link reset's flush starts, and every frame that arrives during a flush, count in ``DROPPED``, and the next frame written carries the drop flag. Whole frames already in the buffer that a flush discards stay counted in ``FRAMES``.

The link of 10 Gb/s (32 bits at 312.5 MHz) sends a 142-word frame in 454.4 ns. When the next frame is already in the buffer, frames on the port are separated by four idle link cycles, so a 142-word frame and its gap take 146 cycles, 467.2 ns, within the 512 ns frame period at the bank rate. The buffer therefore fills only while the receiver holds ``m_axis_tready`` low. It holds 16,384 bits, eight frames of 2,048 bits.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic
   * - ``core_clk``
     - 1.0 ns
     - node PLL, port
     - capture, history, window, transform
   * - ``div2_clk``
     - 2.0 ns
     - divided on the block, synchronous
     - scale, allocation, quantizer, map SRAM, band SRAMs
   * - ``div4_clk``
     - 4.0 ns
     - divided on the block, synchronous
     - packer, output buffer write
   * - ``link_clk``
     - 3.2 ns
     - uplink SerDes, asynchronous
     - stream port, output buffer read
   * - ``hclk``
     - 5.0 ns
     - fabric, asynchronous
     - AHB-Lite slave and registers
   * - ``scan_clk``
     - 10 ns
     - tester, ``shift`` mode only
     - every register

The slow stages run on divided clocks rather than enables, to hold power in a fanless outdoor housing.

Dividers and phase
^^^^^^^^^^^^^^^^^^

``core_clk`` passes a test clock mux and becomes the core root. The divide-by-2 and divide-by-4 registers sit at the root. div2 toggles on every core edge, and div4 toggles on the core edges where div2 rises, so div4 rises together with div2. Each divided clock passes its own test clock mux, and the SDC creates it on that mux's output with ``-divide_by`` from core_clk.

The dividers are held only by a reset that asserts and releases on core_clk edges. The core reset asserts with the synchronized reset, and the dividers run for 16 core cycles of reset, so that the div2 and div4 registers clock it, and then stop low while the synchronized reset lasts. When it releases, they stop for one more cycle, then run for 16 core cycles with the core reset still asserted, and the core reset then releases. div2 and div4 rise together one core cycle after that release, so both divided clocks leave every reset in the same phase to core_clk, without a runt pulse, wherever the reset port's edges fall. Every divided domain takes its reset after any power-up state of the clock unit, and ``div4_reset`` is a level of at least 16 core cycles, which hclk samples. ``core_rst_n`` must stay low for at least 100 ns, so that hclk sees every core reset. The divider gives core-side phase signals, so that core logic launches each hand-off on the core edge just before a divided edge and holds it for a whole divided period.

Modes
^^^^^

In ``func`` the test muxes pass the functional clocks. In ``shift``, with ``test_mode`` and ``scan_en`` high, every root (core, div2, div4, link, hclk) selects ``scan_clk`` and the dividers are bypassed. The scan input of each divided test mux is taken from the core root through a delay cell that matches the divider's clock-to-output, so that shift keeps the offsets between trees that ``func`` has.

Clock gating
^^^^^^^^^^^^

Two kinds of clock gate are used, both built on the kit's ICG cell with ``scan_en`` as the test enable, so that every register and every SRAM clock runs in ``shift``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Place in the tree
   * - bank gates (window, transform)
     - frame occupancy from the schedule, resampled by a core_clk flop beside the gate
     - at the core root, each driving a tree of its own
   * - SRAM clock gates, one per SRAM port (13)
     - that port's own access enable: ``enable`` of a single-port SRAM, ``write_enable`` and ``read_enable`` of a two-port register file
     - in the place of a leaf buffer beside the SRAM, driven from the net above the nearest leaf

The SRAM clock gates take their enable in the cycle before the edge that they pass, from the same registers that drive the SRAM's enable pins, with no resampling flop. A port whose enable is low at an edge ignores that edge, so the gate changes no read or write. The kit's SRAM models charge energy on every clock edge whatever the enables do, which is why the gates are there. The gate is the RTL's ``sbc_leaf_gate`` (ICGx1 RVT), and the tree stage swaps each to the SLVT drive whose clock-to-output delay at its load is nearest that of a BUFx4 SLVT leaf buffer, so that each SRAM keeps the clock arrival that its input hold repair assumes.

Latency plan
^^^^^^^^^^^^

Latency is planned, not left to the tree builder. The ceilings are 350 ps on core_clk and 420 ps on the divided clocks at their latest register at SS, 80 ps of skew in each domain, and 80 ps between core_clk and each divided clock at the crossing registers, at SS and FF. Every cell on the clock path, from the test muxes and dividers to the tree buffers, is SLVT.

SRAM clocks are no sinks of the plan. Each SRAM gate stands where a leaf buffer of its domain's tree would, so its SRAM is clocked at about the time of that leaf's registers, which its input hold repair allows for.

The div2 tree is the latest and bounds the plan. Its path from the core root passes the core test mux, the divider flip-flop (SDFHx4, the strongest scan flip-flop), an inverter, the div2 test mux, a trunk from the clock cells at the west edge to the top of its tree, and the tree. It has no trim. With *D* the mean insertion delay of its registers, *s* the largest spread of a core_clk tree from its mean to its latest register, and a trim of one BUFx4 (about 26 ps at SS), every core_clk tree (the ungated tree and the window and transform trees behind their bank gates) and the div4 tree are trimmed to one target *T*:

.. list-table::
   :header-rows: 1

   * - Rule
     - Bound
     - Reason
   * - *T* ≥ *D* − 50 ps
     - crossing skew
     - 30 ps inside the 80 ps limit between core_clk and div2, since the crossing pairs spread about 20 ps wider than the trees' means (run r06: 89.7 ps at SS with *T* = *D* − 70)
   * - *T* + *s* ≤ 340 ps
     - core_clk ceiling
     - 10 ps inside the 350 ps ceiling
   * - *T* ≤ mean of the largest core_clk tree
     - trims add delay only
     - a tree cannot lose trims that it does not have

The tree stage aims at *T* = *D* − 55 ps on estimated wires, and the ECO plans *T* again on the extracted layout as the larger of *D* − 50 ps and the mean of the largest core_clk tree, capped at 340 − *s*. The window is therefore *D* − 50 ≤ *T* ≤ 340 − *s*, which is open while *D* + *s* ≤ 390 ps (run r07: *D* 352.2 ps, *s* 29.5 ps, *T* 302.2 ps). Where the trims leave less than 10 ps to a limit, the tree structure is changed instead: the tree stage puts every core register that stands more than 5 ps further from its div2 or div4 partners than the clocks' means behind a buffer on its own leaf, so that the crossing pairs follow the means (run r07: 168 of 254 such registers, crossing skew 55.7 ps at SS).

link_clk and hclk are asynchronous in ``func``, but in ``shift`` ``scan_clk`` drives every tree through the test muxes, and their registers meet core and divided registers (the map SRAM's write port, and the stream outputs against the scan budgets). Their trees are trimmed to the mean of the core_clk, div2 and div4 registers, so that ``shift`` keeps the offsets that ``func`` has. Hold repair in ``shift`` takes only what is left.

Crossings
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
     - Scheme
   * - core_clk
     - div2_clk, div4_clk, and back
     - synchronous
     - timed at the real edges, no exception, one core period
   * - div4_clk
     - link_clk
     - asynchronous
     - buffer data through the two-port SRAM, Gray write pointer stepping by one, length FIFO with its own Gray pointer
   * - link_clk
     - div4_clk
     - asynchronous
     - Gray read pointer, giving the fill
   * - hclk
     - core_clk, div2_clk
     - asynchronous
     - held registers and map and coefficient accesses by four-phase level handshakes (qualified)
   * - core_clk, div2_clk
     - hclk
     - asynchronous
     - status and counters by four-phase handshake
   * - reset ports
     - their domains
     - asynchronous
     - ``core_rst_n`` and ``link_rst_n`` through reset synchronizers, and ``link_rst_n`` also through the gate of ``m_axis_tvalid``, bounded at one link_clk period. ``hresetn`` is released on an hclk edge by the system and is timed as an AHB input.

Crossings are bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``: Gray pointers at the faster clock's period, held buses at the destination period.

Resets
------

All resets are active low. Datapath registers use synchronous reset from the synchronizers, because the kit's scan flip-flop has no asynchronous reset. ``core_rst_n`` resets the core, div2 and div4 domains and the dividers, ``link_rst_n`` the stream port, and ``hresetn`` the AHB slave and registers. ``link_rst_n`` gates ``m_axis_tvalid`` at the port, and the stream logic takes it through its synchronizer. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Sample count, frame number, schedule, pools and counters restart at zero. Samples are not taken while the core is in reset. The packer discards its partial frame without counting it. ``DROPPED`` restarts at zero, and the first frame written carries the drop flag only if a frame is dropped during the flush. The output buffer is flushed by a four-phase request to the link side, which first finishes the frame that is on the port. In hclk, a flag is set by the third hclk edge after ``core_rst_n`` falls and cleared when div4 leaves reset. While it is set, map, coefficient and swap accesses end with an AHB ERROR. A swap that is pending when the flag is set, including one requested after ``core_rst_n`` fell, is dropped. ``SWAP_PENDING`` clears, and ``SWAP_DONE`` is not set. The hclk side then sends its registers and the active-set copy again.
   * - ``link_rst_n``
     - ``m_axis_tvalid`` is low while ``link_rst_n`` is low. The frame on the port is cut, and no word of it is sent after ``link_rst_n`` rises. The output buffer is flushed: both pointers, the length FIFO and every synchronizer chain clear together, and the packer drops its partial frame and restarts at a sync word. The next frame on the port starts with its sync word.
   * - ``hresetn``
     - Registers return to their reset values, and the staged low coefficient half is kept. Pending handshakes are abandoned by the hclk side and completed and cleared by the other side, and the status copies are refreshed. The slave's address and response logic takes ``hresetn`` directly, so a transfer in the first cycle after reset is taken.

Floorplan
---------

The outline is a rectangle 1.6 wide by 1 high at 52% starting utilization, counted as the cell area of the synthesized netlist with its scan flip-flops swapped in, plus the macro area, over the core area. Data flows west to east. The history SRAMs stand on the west edge with their pins facing east, the window array east of them, and the coefficient SRAMs on its east side at the north and south edges, pins facing west. The transform sits in the centre. The band SRAMs stand on the south edge and the map SRAM near the north edge beside the AHB slave, with scale, allocation and quantizer between them. The packer lies east of these, and the output buffer SRAMs stand on the east edge, pins facing west, beside the stream port. Macros are placed flush with the edges in orientation R0 or MY, with room for about five hold buffers per SRAM input. The map SRAM is the exception: it stands 21.6 um below the north edge, because flush with it its pin corner overflowed M4 in global routing (run r03). No port pin lies within 5 um of an SRAM on the same edge.

Size
^^^^

The requirements estimate about 50,000 cells. The first synthesis (run r01 in ``runs/``) gave 140,188 cells with 17,332 um\ :sup:`2` of cell area and 16,254 flip-flops, 2.8 times the estimate, so the planned size is corrected to 140,000 cells. The transform alone is about 62,800 cells (its 16 multipliers, the even and odd sums of both blocks and their snapshot, about 9,000 flip-flops), the window array and schedule about 14,100, allocation and quantizer about 20,000 together. The RTL as it stands (run r02) gives 145,652 cells. With the scan flip-flops swapped in, 18,976 um\ :sup:`2` of cells and 2,923 um\ :sup:`2` of macros give a core of 261.8 by 162.0 um (42,410 um\ :sup:`2`) at 51.6%, inside a die of 1.6 to 1. A transform factored further, as a recursive fast cosine transform over buffered partial sums, would need a few multipliers instead of 16, but it changes the arithmetic and the architecture and has not been reviewed.

Signal routing uses M1 to M7. A third of the M7 tracks, evenly spread across the block, carry routing blockages that are left free in the LEF for node buses. M8 and M9 carry the power mesh, fed at the block's M9 pins. Static IR drop stays under 3% per rail with each SRAM at 3 mW, and SLVT cells are at most 35% of all cells.

Power
-----

The block's power is read at SS on the bench's ``workload`` run (409.6 MS/s, 16 frames, the case files' carrier map), averaged over the whole run of 19.73 us, of which the first 7.69 us are bring-up before the first frame pair. The SRAMs are counted at 3 mW each as fixed power, plus what their typical-only Liberty models charge, so SRAM figures are estimates. Release 1.1's target is 68.0 mW.

.. list-table:: Power by group (runs r10 and r11)
   :header-rows: 1

   * - Group
     - Release 1.0
     - With SRAM clock gating
   * - SRAMs, fixed
     - 27.00 mW
     - 27.00 mW
   * - SRAM clock pins
     - 23.14 mW
     - 4.67 mW
   * - clock network
     - 4.84 mW
     - 4.72 mW
   * - register clock pins and data
     - 10.66 mW
     - 10.66 mW
   * - combinational cells and SRAM accesses
     - 12.76 mW
     - 12.56 mW
   * - leakage
     - 3.86 mW
     - 3.76 mW
   * - total
     - 82.24 mW
     - 63.37 mW

The SRAM models charge 1.345 pJ on each edge of a clock pin and almost nothing on the others, so an SRAM's power follows the edges that reach its clock pin. Each SRAM port is therefore clocked through its own gate (see Clock gating), and its pins see an edge only when the port is read or written, 20.2% of the edges over the workload run. The registers behind the bank gates are clocked 51.2% (transform) and 44.1% (window) of the run, and the registers as a whole 62.2%.

Scan
----

Full scan, eight chains of 2,031 or 2,032 flip-flops (16,255 in all), stitched by location after global placement, family by family (link_clk, hclk, then the core_clk, div2 and div4 trees, the dividers last). A chain changes clock tree only through a lockup latch, and no chain ends on a synchronizer's first stage. The latches where a chain passes from one clock family to another are excepted in ``func``, where ``scan_en`` is held at 0 and no scan input is selected. Shift runs at 100 MHz on ``scan_clk`` with ``test_mode`` and ``scan_en`` held by case analysis.

Unit boundaries
---------------

Internal resets are active high and synchronous: ``core_reset``, ``div2_reset``, ``div4_reset`` and ``link_reset`` come from ``sbc_clocks``; the hclk logic uses ``hresetn`` directly. A signal that crosses between core_clk, div2_clk and div4_clk is launched from a register and held for a whole period of the slower clock. Its source loads it only when the matching launch signal is high (``if (div2_launch) band_sample <= ...``), so it changes on the faster edge just before a slower edge and is stable across the slower edge that samples it. Pulses between these clocks are sent as toggles.

Clocks and resets
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``core_root``, ``div2_root``, ``div4_root``, ``link_root``, ``hclk_root``
     - ``sbc_clocks``
     - clock roots after the test muxes
   * - ``window_clk``, ``transform_clk``
     - ``sbc_clocks``
     - gated core_clk for ``sbc_window``'s units and for ``sbc_transform``
   * - ``window_enable``, ``transform_enable``
     - ``sbc_window``
     - gate enables, core_clk, one cycle early; each is resampled beside its gate
   * - ``div2_launch``
     - ``sbc_clocks``
     - core_clk: high in each core cycle that begins with a div2 rising edge
   * - ``div4_launch``
     - ``sbc_clocks``
     - core_clk: high in each core cycle that begins with a div4 rising edge
   * - ``div4_launch_div2``
     - ``sbc_clocks``
     - div2_clk: high in each div2 cycle that begins with a div4 rising edge
   * - ``core_reset``, ``div2_reset``, ``div4_reset``, ``link_reset``
     - ``sbc_clocks``
     - synchronous resets of each domain

Handshakes to hclk
^^^^^^^^^^^^^^^^^^

Every hclk crossing is a four-phase level handshake. The source loads its held bus and raises ``req``. The destination synchronizes ``req`` through ``sbc_sync``, acts once on its rising edge, and raises ``ack`` with any response held. The source synchronizes ``ack``, takes the response and drops ``req``; the destination then drops ``ack``, and the source starts again only when it sees ``ack`` low. A reset of either side clears its own end, and the four phases then finish by themselves. The core reset does not clear the request synchronizer or the acknowledge of the map and coefficient handshakes, so a write that the core side made as its reset asserted is still acknowledged. The held bus is stable from the rise of ``req`` to the fall of ``ack``, which the crossing bounds rely on.

.. list-table::
   :header-rows: 1

   * - Channel
     - Source, destination
     - Request bus
     - Response bus
   * - configuration
     - ``sbc_regs`` to ``sbc_alloc`` (div2)
     - ``cfg_req``, ``cfg_budget[12:0]``, ``cfg_target[8:0]``, ``cfg_gain[2:0]``, ``cfg_bias[23:0]``, ``cfg_active_set``
     - ``cfg_ack``
   * - map
     - ``sbc_regs`` to ``sbc_alloc`` (div2)
     - ``map_req``, ``map_write``, ``map_addr[7:0]``, ``map_wdata[33:0]``
     - ``map_ack``, ``map_rdata[33:0]``
   * - coefficient
     - ``sbc_regs`` to ``sbc_window`` (core)
     - ``coef_req``, ``coef_write``, ``coef_addr[6:0]``, ``coef_wdata[63:0]``
     - ``coef_ack``, ``coef_rdata[63:0]``
   * - swap
     - ``sbc_regs`` to ``sbc_window`` (core)
     - ``swap_req``
     - ``swap_ack``, raised when the swap is taken
   * - status
     - ``sbc_alloc`` (div2) to ``sbc_regs``
     - ``status_req``, ``status_frames[15:0]``, ``status_dropped[15:0]``, ``status_overruns[15:0]``, ``status_fill[8:0]``, ``status_active_set``, ``status_events[2:0]`` (drop, overrun, swap done since the last transfer)
     - ``status_ack``

The configuration is sent after each register write that changes it, whenever the hclk flag of a core reset clears, and after ``hresetn`` once the active set has been read back. ``sbc_alloc`` gives the core ``config_valid`` and ``config_active_set`` (div2 to core), and the first pair after a core reset waits for ``config_valid``. The status source starts a new transfer as soon as the previous one ends.

Core to div2
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``token_request``, ``token_request_frame[15:0]``
     - ``sbc_window`` to ``sbc_alloc``
     - toggle: read the map entry of this frame number
   * - ``token_response``, ``token_frame[15:0]``, ``token_mask[31:0]``, ``token_class[1:0]``
     - ``sbc_alloc`` to ``sbc_window``
     - toggle and held entry, in answer to each request
   * - ``band_valid``, ``band_sample[23:0]``, ``band_first``, ``band_frame[15:0]``, ``band_mask[31:0]``, ``band_class[1:0]``, ``band_overrun``
     - ``sbc_transform`` (strobes and token from the ungated schedule) to ``sbc_scale``
     - one sample per div2 cycle while valid; ``band_first`` marks a frame's first sample and carries its token, held with it
   * - ``overrun_count[15:0]``, ``active_set``
     - ``sbc_window`` to ``sbc_alloc``
     - status, held

The sub-band stream carries exactly 256 samples per frame, in order, for empty frames too. Its data is not used when the mask is zero. The strobes and the token come from the ungated schedule in ``sbc_window``, and only ``band_sample`` comes from ``sbc_transform``. ``band_overrun`` is collected over the frame's pairs as they are emitted, so ``sbc_scale`` takes it over every sample of the frame.

In the configuration bus, ``cfg_bias[6c+5:6c]`` is the bias of class *c*. ``status_events`` bit 0 is drop and bit 1 is overrun, as in ``STATUS``; bit 2 (swap done) is carried for the record, and ``STATUS.SWAP_DONE`` is set by the swap acknowledge in hclk, so that it is set no later than ``SWAP_PENDING`` falls. ``swap_ack`` rises when the first pair of the frame that takes the swap starts. ``config_active_set`` is taken from the first configuration after a core reset only.

Div2 to div4
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``frame_toggle`` and the held descriptor: ``frame_number[15:0]``, ``frame_length[15:0]``, ``frame_mask[31:0]``, ``frame_class[1:0]``, ``frame_bands[5:0]``, ``frame_threshold[6:0]``, ``frame_pool[12:0]``, ``frame_overrun``, ``side_words[319:0]`` (word 0 in bits 319:288), ``side_count[3:0]``, ``code_count[7:0]``
     - ``sbc_alloc`` to ``sbc_packer``
     - toggle per frame; the descriptor is held until the next toggle, at least 128 div2 cycles
   * - ``code_data[63:0]``, ``code_words[1:0]``, ``code_end``
     - ``sbc_quant`` to ``sbc_packer``
     - updated once per div4 cycle: zero, one or two code words (the first in bits 63:32); ``code_end`` marks the frame's last update, which may hold no word

A frame's codes start no earlier than its descriptor toggle. The packer writes the header and side information first and keeps up to 16 code words in its own queue meanwhile. The quantizer gives at most 43 code bits per div4 cycle on average over any 8 div4 cycles, below the packer's 64.

Div4 to div2
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``buffer_fill[8:0]``, ``frames_written[15:0]``, ``frames_dropped[15:0]``
     - ``sbc_packer`` to ``sbc_alloc``
     - held values, div4_clk

RTL freeze
----------

The RTL is frozen at commit b524ddf, from which layout run r14 was built. A later change to ``rtl/`` must name in its commit message the run report, review finding or failing test that calls for it.
