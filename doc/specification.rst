osoyoos-corr specification
==========================

osoyoos-corr is a standalone GPS L1 C/A baseband for timing and space receivers in IHP SG13G2. It takes 2-bit I and Q samples at 16.368 MS/s from an RF front-end, correlates 48 channels in four identical lanes, closes the 1 ms vector tracking loop on chip, and gives a host MCU its epoch sums over SPI. The core clock is 133 MHz. This page is the specification that the RTL, the reference model and the testbench are written from. The ports, registers and host-visible ordering rules are in :doc:`interface`, and the faults found in the plan and their fixes are in :doc:`design_review`.

Function
--------

Samples are captured on SAMPLE_CLK and packed into blocks of 16. Each block crosses to the core clock and goes to all four lanes at once, with three tags from the epoch timer: first block of an epoch, last block of an epoch, and apply block. Each lane runs 12 channels one after another over the block. A channel removes the carrier with its carrier NCO, multiplies by its C/A code at ``NUM_TAPS`` code offsets and adds the products into 20-bit I and Q accumulators, one pair per tap. At the end of an epoch every channel's sums go to the epoch memory, and the vector engine forms new code and carrier rates for every tracked channel from them. The host reads the sums and loads the loop parameters over SPI.

``NUM_TAPS`` is 3 (early, prompt and late). The plan started from 5, and the first synthesis set it to 3 to bring the chip nearest its planned 31,000 cells (see ``runs/num_taps.rst``). The RTL accepts 3 to 7 (package ``corr_lane_pkg``), and every rule below is written for any value in that range.

Channel numbering
~~~~~~~~~~~~~~~~~

Global channel ``g`` (0 to 47) runs in lane ``k = g mod 4`` as local channel ``c = g div 4`` (0 to 11). A channel is called even or odd after its local number ``c``, so global channels 0 to 3, 8 to 11 and so on are even.

Sample format
~~~~~~~~~~~~~

I and Q are sign and magnitude. Bit 1 is the sign (1 is negative) and bit 0 the magnitude (1 is 3, 0 is 1), so each component takes the values -3, -1, +1 and +3. Sample ``n`` of a block (``n = 0`` is the earliest) occupies bits ``4n+3`` to ``4n`` of the 64-bit block word as ``{I[1], I[0], Q[1], Q[0]}``.

Channel state
~~~~~~~~~~~~~

Each channel keeps the following state.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - field
     - bits
     - meaning
   * - ``carrier_phase``
     - 32
     - carrier NCO phase, one turn is 2^32
   * - ``carrier_rate``
     - 32
     - carrier phase step per sample, modulo 2^32
   * - ``code_chip``
     - 10
     - chip index of the prompt replica, 0 to 1022
   * - ``code_fraction``
     - 32
     - fraction of a chip, one chip is 2^32
   * - ``code_rate``
     - 32
     - code phase step per sample in units of 2^-32 chip; bit 31 is ignored (taken as 0)
   * - ``g1``, ``g2``
     - 10 each
     - C/A generator registers, positioned at chip ``code_chip - 2``
   * - ``pending_rate``
     - 64
     - rate word that the next apply block copies into the current rates
   * - accumulators
     - 20 each
     - ``acc_i[t]`` and ``acc_q[t]`` for ``t = 0 .. NUM_TAPS-1``, two's complement, wrapping

The nominal code rate is 2^28 (1/16 chip per sample, 1.023 Mchip/s at 16.368 MS/s). One code rate step is 16.368e6 / 2^32 = 0.0038 chip/s.

Per-sample arithmetic
~~~~~~~~~~~~~~~~~~~~~

For each sample of a block, in order, with sample values ``si`` and ``sq``:

1. Look up ``cos`` and ``sin`` at index ``m = carrier_phase[31:28]`` in the table below.
2. Remove the carrier: ``wi = si*cos + sq*sin`` and ``wq = sq*cos - si*sin`` (range -36 to +36).
3. For each tap ``t``, take the offset ``d = PROMPT_TAP - t`` in half chips, where ``PROMPT_TAP = (NUM_TAPS-1) div 2``. The tap's chip is ``j = floor((code_fraction[31] + d) / 2) + 2``, a value from 0 to 4, and its code bit is ``x = g1[9-j] xor g2[9-j]``. Add ``wi`` to ``acc_i[t]`` and ``wq`` to ``acc_q[t]`` when ``x`` is 0, and subtract them when ``x`` is 1.
4. Advance the carrier: ``carrier_phase = carrier_phase + carrier_rate`` (modulo 2^32).
5. Advance the code: ``{carry, code_fraction} = code_fraction + code_rate[30:0]``. On a carry, ``code_chip`` steps to ``code_chip + 1`` (1022 steps to 0) and both generators step once.

Tap 0 is the earliest replica (the largest ``d``). Tap ``PROMPT_TAP - 1`` is early, ``PROMPT_TAP`` prompt and ``PROMPT_TAP + 1`` late, half a chip apart.

.. list-table:: Carrier table
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - cos
     - 6
     - 5
     - 3
     - 1
     - -1
     - -3
     - -5
     - -6
     - -6
     - -5
     - -3
     - -1
     - 1
     - 3
     - 5
     - 6
   * - sin
     - 1
     - 3
     - 5
     - 6
     - 6
     - 5
     - 3
     - 1
     - -1
     - -3
     - -5
     - -6
     - -6
     - -5
     - -3
     - -1

The generators step as in the GPS interface specification (IS-GPS-200, section 3.3.2.3): ``g1`` takes the feedback ``g1[2] xor g1[9]`` and ``g2`` takes ``g2[1] xor g2[2] xor g2[5] xor g2[7] xor g2[8] xor g2[9]``, each shifted in at bit 0 while bits 8 to 0 move up one place. Bit 9 is stage 10. Because the register shifts towards bit 9, the chip ``code_chip - 2 + j`` is already held in bit ``9 - j``, so no history of chips is kept. The host selects the satellite by the generator state that it loads. Since the two generators have period 1023 like the chip index, the index wraps with them.

Block processing
~~~~~~~~~~~~~~~~

Every accepted block carries an effective channel enable vector (see `Channel enable`_). For each channel that is enabled in the block, in this order:

1. If the block is the first of an epoch and the channel is odd, the channel dumps its accumulators and its code phase as they stand before the block.
2. If the block is the first of an epoch, or the channel was not enabled in the previous accepted block, the accumulators are cleared.
3. If the block is the apply block, ``carrier_rate`` and ``code_rate`` are loaded from ``pending_rate``.
4. The 16 samples are processed.
5. If the block is the last of an epoch and the channel is even, the channel dumps its accumulators and its code phase as they stand after the block.

A channel that is not enabled in a block makes no memory access and no dump, and its state does not change. Both kinds of dump therefore hold exactly the samples of one epoch, and both carry the code phase at the first sample of the next epoch.

Dump format
~~~~~~~~~~~

A dump is ``BEATS = (NUM_TAPS + 2) div 2`` words of 64 bits (2 at 3 taps, 3 at 5). Field ``f`` of a dump is the 16-bit value at bits ``16(f mod 4)+15`` to ``16(f mod 4)`` of beat ``f div 4``. Field ``2t`` holds ``acc_i[t]`` and field ``2t+1`` holds ``acc_q[t]``, each saturated to signed 16 bits. Bits 63 to 32 of the last beat hold the code phase ``{code_chip, code_fraction[31:10]}``. Fields between the last sum and the code phase are zero.

Epoch timer
~~~~~~~~~~~

The epoch timer counts accepted blocks only, so a dropped block does not exist for the lanes, the engine or the model. An epoch is ``EPOCH_BLOCKS`` accepted blocks (8 to 1023, reset value 1023), numbered 0 to ``EPOCH_BLOCKS - 1``. Block 0 is tagged first, block ``EPOCH_BLOCKS - 1`` last and block 3 apply. A new ``EPOCH_BLOCKS`` value takes effect at the next epoch boundary. Epochs are numbered from 0 after a tracking reset, and block 0 of epoch 0 is the first accepted block after it. The EPOCH pin goes high when block 0 of an epoch is issued to the lanes and stays high for 64 core cycles.

Channel enable
~~~~~~~~~~~~~~

The lanes do not read the host's CHAN_ENABLE register directly. At each accepted block the top copies CHAN_ENABLE into the effective enable vector, which goes with the block to the lanes and the vector engine. At block 0 of an epoch the copy is skipped and the previous effective vector is kept, so every enable change takes effect at a block other than the first of an epoch. Without this, an odd channel disabled at the boundary would lose its dump, and one enabled there would dump sums of an epoch in which it never ran. After a tracking reset the effective vector is zero.

Vector update
~~~~~~~~~~~~~

The vector engine takes each dump as it is written to the epoch memory. All arithmetic is two's complement integer arithmetic with the stated widths. ``sat_n(x)`` clamps ``x`` to the signed ``n``-bit range, and ``>>>`` is an arithmetic shift to the right (it rounds towards minus infinity).

For a dump of channel ``g``, with early, prompt and late sums ``(ei, eq)``, ``(pi, pq)`` and ``(li, lq)`` from taps ``PROMPT_TAP - 1``, ``PROMPT_TAP`` and ``PROMPT_TAP + 1``:

- ``mag(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 1)``, 17 bits unsigned
- ``code_error = mag(ei, eq) - mag(li, lq)``, 18 bits
- ``cross = prev_i * pq - prev_q * pi``, where ``(prev_i, prev_q)`` is the prompt of the channel's previous dump, read from the parameter memory
- ``freq_error = cross >>> 15``, 18 bits
- ``residual = sat_24(code_error * KC + freq_error * KF)``, with the signed 8-bit gains KC and KF from LOOP_GAINS

Then ``(pi, pq)`` is written to the parameter memory as the new previous prompt. This happens for every dump.

A channel is included in the sums if its age is 2 (see below). For each included channel, with line-of-sight components ``ux``, ``uy`` and ``uz`` (signed 16 bits, one is 2^15):

- ``sum_x += ux * residual``, and ``sum_y``, ``sum_z`` likewise, in 48-bit accumulators
- ``sum_b += residual``

The sums start from zero at each epoch. When the epoch's dumps are in, the engine forms the corrections ``vx = sat_24(sum_x >>> 15)``, ``vy`` and ``vz`` likewise, and ``vb = sat_24(sum_b)``. Then for each included channel, in increasing ``g``:

- ``doppler = sat_24(((ux*vx + uy*vy + uz*vz) >>> 15) + vb)``
- ``carrier_rate = base_carrier_rate + doppler`` (modulo 2^32, ``doppler`` sign-extended)
- ``code_rate = base_code_rate + ((doppler * KCODE) >>> 24)`` (modulo 2^32), with the signed 16-bit KCODE from LOOP_GAINS (reset value 10894, about 2^24 / 1540)

The pair is sent to the channel's lane as its pending rate word and takes effect at the apply block of the following epoch.

**Age.** Each channel has an age from 0 to 2. It is cleared at every accepted block in which the channel is not effectively enabled. Each dump of the channel raises it by one, up to 2, after the dump has been judged. A channel is therefore held out of the sums, and sent no rates, for its first two dumps, and keeps its set-up rates for two full epochs after it is enabled. Its first dump has no previous prompt, and its second uses a prompt from a partial epoch.

**Results.** The results of epoch ``e`` are complete about 250 core cycles after block 0 of epoch ``e+1``. The engine then writes the result words and the trailer into the bank, and swaps the banks unless FREEZE is set (see :doc:`interface`). No results are written for the epoch before epoch 0.

Throughput and schedule
-----------------------

A block of 16 samples arrives every 130.0 core cycles at the nominal rates. Each lane processes its 12 channels one after another, two samples per cycle, in 8-cycle slots. The state of the next channel is read while the current one runs, and the state of the previous one is written back, so a lane needs 12 x 8 cycles plus a pipeline fill. Lane ``k`` starts a block ``k x BEATS`` cycles after it arrives, so that the four lanes' dump beats interleave. The lane reports the cycles from the block's arrival to its last write-back, and the register file keeps the largest value in BLOCK_CYCLES. The specification's limit is 120 cycles in every lane.

The carrier phase advances by two rate steps per cycle. The loop is a 32-bit add with reload from the state memory at a channel switch, and the two samples of a cycle use the phase and the phase plus one rate. The sine and cosine lookups are registered after it.

.. list-table:: Memory accesses in one 8-cycle slot, 5 taps (at 3 taps the accumulator memory uses 4 of 8)
   :header-rows: 1

   * - memory
     - reads
     - writes
     - used
   * - state
     - phase, generator, current rates (apply block: pending rates)
     - phase, generator (apply block: current rates), at most one held rate or set-up word
     - 6 of 8
   * - accumulator
     - 4 words
     - 4 words
     - 8 of 8

At 7 taps the fifth accumulator word is kept in the state memory, which then uses all 8 cycles. The apply block then has no free state-memory cycle, so a held word waits for a disabled slot or the end of the block, and a second word to the same lane in that time would overflow the holding register. A 7-tap build must therefore keep set-up words out of the apply block, which the top does not do at the chosen ``NUM_TAPS``.

**Overrun.** Each lane holds one further block while it works. If a block arrives while any lane still holds one, the top drops it for all four lanes together, counts it in OVERRUN and raises the overrun interrupt. The epoch timer does not count it, so the next accepted block takes its tags.

**Dump traffic.** Even channels dump during the last block of an epoch and odd channels during the first block of the next. With the lane start offsets, each 16-cycle pair of slots carries 4 x BEATS beats (8 at 3 taps, 12 at 5, 16 at 7), which go straight to the epoch memory at one write per cycle through a one-entry skid register.

**Rate broadcast.** The engine sends the rate words in increasing global channel order, which interleaves the lanes, one word every 2 cycles. Each lane keeps a word in a one-entry holding register until a state-memory cycle is free and then writes it as the channel's pending rate. The broadcast ends by about cycle 250 after block 0, and the apply block (block 3) begins at cycle 390 at the nominal rates.

Memories
--------

All 11 memories are single-port, behind the wrappers ``sram_64x64`` and ``sram_256x64``. The read data is captured in a register at the macro's pin edge, so a read returns two cycles after it is issued.

.. list-table:: State memory (u_state_ram, per lane)
   :header-rows: 1

   * - address
     - bits 63..32
     - bits 31..0
   * - 4c + 0
     - carrier_phase
     - code_fraction
   * - 4c + 1
     - zero
     - ``{2'b0, code_chip, g2, g1}`` (bits 29..20, 19..10, 9..0)
   * - 4c + 2
     - carrier_rate
     - code_rate
   * - 4c + 3
     - pending carrier_rate
     - pending code_rate
   * - 48 + c
     - fifth accumulator word (7 taps only)
     -

The accumulator memory (u_acc_ram, per lane) holds word ``w`` of channel ``c`` at address ``4c + w``. Word ``w`` holds accumulators ``3w``, ``3w+1`` and ``3w+2`` at bits 19..0, 39..20 and 59..40, where accumulator ``2t`` is ``acc_i[t]`` and ``2t+1`` is ``acc_q[t]``. Bits 63..60 are zero, and so are fields beyond the last accumulator.

.. list-table:: Parameter memory (u_param_ram)
   :header-rows: 1

   * - address
     - contents
     - written by
   * - 0x00 + g
     - base rates ``{base_carrier_rate, base_code_rate}``
     - host
   * - 0x40 + g
     - line of sight ``{ux, uy, uz, 16'b0}`` (bits 63..48, 47..32, 31..16)
     - host
   * - 0x80 + g
     - previous prompt ``{prev_i, prev_q, 32'b0}`` (bits 63..48, 47..32)
     - engine (host may preset it)
   * - others
     - unused
     -

.. list-table:: Epoch memory bank (u_epoch_ram0, u_epoch_ram1)
   :header-rows: 1

   * - address
     - contents
   * - 0
     - epoch number (bits 31..0)
   * - 1 + g x BEATS + b
     - beat ``b`` of channel ``g``'s dump
   * - R = 1 + 48 x BEATS
     - dump mask: bit ``g`` set if channel ``g`` dumped in the epoch (bits 47..0), EPOCH_BLOCKS of the epoch (bits 57..48)
   * - R + 1
     - included mask: bit ``g`` set if channel ``g`` was included and sent rates (bits 47..0)
   * - R + 2
     - ``{sext32(vx), sext32(vy)}``
   * - R + 3
     - ``{sext32(vz), sext32(vb)}``
   * - 255
     - epoch number (bits 31..0)

Words of channels that did not dump keep whatever the bank held before. Unused words are not written. The engine writes word 0 before the epoch's first dump beat and word 255 after all other words, so a host that reads a bank across a swap sees two different epoch numbers.

``R`` is 97 at 3 taps and 145 at 5.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - CORE_CLK
     - 7.518 ns (133.0 MHz), 40 ns in scan shift
     - lanes, vector engine, epoch timer, register file, BIST, memories
   * - ``sample_clk``
     - SAMPLE_CLK
     - 61.095 ns (16.368 MHz)
     - sample capture
   * - ``spi_clk``
     - SCLK
     - 40 ns (25 MHz) at most
     - SPI frame logic

The three clocks are asynchronous to each other.

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - scheme
   * - sample block, sample to core
     - 64-bit block held for 16 sample cycles, toggle synchronized by ``sync_2ff``, data taken when the toggle changes
   * - SPI request, SPI to core
     - command, address and data held, toggle synchronized, data taken when the toggle changes
   * - SPI response, core to SPI
     - read data held, toggle synchronized
   * - capture enable, core to sample
     - ``sync_2ff`` (quasi-static control)
   * - RST_N to every domain
     - ``reset_sync``: asserted at once, released on the domain's clock

**Resets.** RST_N resets the whole chip. CS_N high holds only the SPI frame logic (bit counter and shift register) in reset, and its release is timed against SCLK like MOSI. The toggles, held data and synchronizers of every crossing are reset by RST_N alone, and each receiver loads its last-toggle register from its synchronizer while it is in reset, so that no phantom transfer follows a reset on one side. The SPI domain's reset synchronizer releases on the first SCLK edges of a frame, long before the request toggle moves at the 24th. TRACK_RESET in the CONTROL register resets the lanes, the vector engine and the epoch timer. CAPTURE_RESET resets the sample capture and the core-side block receiver. In TEST_MODE every reset synchronizer and soft reset is bypassed to the raw RST_N, so that shifting a chain never resets a domain. The effect of each reset at the ports and its minimum length are in :doc:`interface`.

Test
----

**Scan.** The chip has full scan in four chains of about equal length. Chain ``k`` runs from SCAN_IN[k] through a quarter of the top's flops and through lane ``k``'s own chain (``scan_in`` to ``scan_out``) to SCAN_OUT[k]. Every register group has a clock gate with a test enable (``clock_gate``, an sg13g2_slgcp_1). Scan flops are swapped in after the floorplan and stitched by location after a first placement. In scan shift CORE_CLK runs at 25 MHz, TEST_MODE is 1 and SCAN_EN is free, and the sample and SPI domains are clocked from CORE_CLK through a ``clock_mux`` at each domain root.

**TEST_MODE and the resets.** TEST_MODE is a static test pin that every mode holds by case analysis. Where it changes while the chip runs, it takes effect on one clock edge: while TRACK_RESET holds the lanes, the vector engine and the epoch timer, raising TEST_MODE bypasses the tracking reset's synchronizer and releases them through its bypass mux (``u_core.u_track_reset_sync.u_bypass``) and each lane's own, and every one of those registers leaves reset on the same rising edge of CORE_CLK, so that the four lanes never leave reset a cycle apart. This holds for a change within the tester's budget of the other test pins, a quarter to a half period after CORE_CLK rises, at the slow and fast corners with sign-off's derates and uncertainty: ``make test-release`` times the release from TEST_MODE changed at the falling edge (recovery before the next rising edge) and a quarter period earlier (removal after the edge before) on flat timing of the routed layout. The lanes' ``rst_n`` and ``test_mode`` pins are fed by trees of their own after routing (``flow/osoyoos_corr/reset_feed.tcl``), since the repair on the placement had strung them along chains of buffers that released lane 0 up to 1.7 ns after lane 3 (``runs/test_release.rst``). The release shares the half period between the levels: the lane's scan-shift constraints bound its own path, from ``rst_n`` through its reset bypass to the reset pin of its latest register, to 2.80 ns at the slow corner with the recovery time (``constraints/corr_lane.sdc``), the chip's reset feeds are built to the rest (``::reset_feed(lane_release_path)``), and the lane's clock stage takes out the chain of eight levels that repair by fanout and load gave its reset net and builds a tree of three levels from the bypass in its place, leaf buffers over groups of at most 16 registers split by place (``flow/corr_lane/reset_tree.tcl``), which the later repair sizes within the bound.

**Memory BIST.** The host starts BIST over SPI. The controller runs March C- (``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0``, 10 operations an address) over all 11 macros at once, one operation a cycle. The top memories see addresses 0 to 255. The lane collars receive a narrow command (address, read and write strobes, one data bit and one expected bit repeated over the word, and a clear) and act only on addresses 0 to 63, which they see in the same order. Each collar compares the 64-bit read data with the expected word after the read-data register and keeps a sticky fail bit per macro. The run takes about 2,600 cycles against the specification's limit of 20,000, and BIST_DONE rises when it ends. The fail map names each failing macro by its index: state and accumulator memories of lanes 0 to 3 are 0 to 7 (state ``2k``, accumulator ``2k+1``), the parameter memory is 8, and the epoch memories 9 and 10.

Floorplan and clocking
----------------------

The core is square and its side ``W`` follows from the 53% starting utilization, ``W = sqrt((A_cells + 683,450 um2) / 0.53)``, where ``A_cells`` is the standard-cell area of all levels and 683,450 um2 is the area of the 11 macros. The floorplan script derives ``W`` and the region heights from the synthesized area and stops when a region does not fit. The die adds the ring gap, the 180 um I/O cells, the 70 um bond pads and the seal ring, about ``W + 720`` um.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - west channel
     - x 0 to 250 um, up to the top region
     - capture, block broadcast, clock distribution, port registers of the top, bus repeaters
   * - lanes 0 to 3
     - x 250 um to 10 um from the east edge, stacked from the south, 10 um apart
     - one ``corr_lane`` each, macros 40 um from its west edge facing across a memory band of at least 100 um, all ports on its west edge
   * - top region
     - above the lanes, at least 560 um
     - vector engine, register file, SPI (north) and BIST controller in the west part; the three 256x64 macros against the east edge

.. figure:: lane_layout.png
   :width: 640
   :alt: corr_lane routed

   The routed lane: its two memories at the west, the logic at the east and the clock port on the west edge (``make docs``).

The lane height follows from its area at 70% final row density. The west channel is 250 um wide because the 430 lane wires need about 620 usable vertical tracks below the top region. No lane bus crosses a macro. The macros are 784 um strips with their pins on one long edge and stay in R0 or MX, because their supply pins run up Metal4 and are joined by Metal5 straps.

CORE_CLK enters at the lower-left corner. An entry buffer at the pad drives one wire up the west channel to the root point, at the mean height of the four lanes' clock pins. The root point drives two pair buffers, each half way between two lanes' clock pins, and each pair drives the taps of its two lanes, so that the four lanes hang at equal depth and equal wire length from one point and match at every corner without delay chains. The lane's clock port sits at the middle of its west edge, so the lanes' pins are one lane pitch apart and the two pairs are equally far from the root point. The same point drives the top's branch, which runs up the channel to the top region. There it feeds the top's tree and a feed that carries the clock across the top region to a tap at each of the three top memories' clock pins, so that the small cells that trim a memory's lead drive no long wire. These distribution wires run on Metal4 and Metal5 at double width and spacing. The test inputs of the sample and SPI clock muxes are fed from the entry, because in scan shift the registers behind the muxes sit behind the mux and a tree of their own and can only be delayed. Each feed starts at the entry with a NAND of the clock and TEST_MODE (the muxes' own select, brought by a buffer from the select of the mux nearest the entry) and an inverter that drives the long wire to the mux on the distribution's rule; the mux's delay cells and tap stand at its test input, as at the memories, so that no cell that the routed trim resizes drives the long wire. In function mode TEST_MODE is 0, the muxes select their functional clocks and the feeds stand still: running, they cost 0.11 mW of the top's clock power. The mux passes A1 only while its select is 1, where the NAND and the inverter pass the clock, so every mode sees the same clocks. The repairs leave the gates, the feeds and the enable buffer alone (``dont_touch``).

Below its tap the top's clock is split three ways: the clock gates, the free registers, and the read-data gates of the three top memories, each on a tap of its own. The read-data registers stretch along the 784 um pin edge of their macro, and behind the gates' tree they came 0.15 to 0.3 ns after the top's median, so their gates take the shorter path, and the clock stage builds each of their trees again in three levels, a root buffer at the gate, branch buffers and leaf buffers over groups of at most seven registers cut by place (the builder had given six), so that the gate itself can be delayed to the top's median. The domains behind the two clock muxes are split into gates and free registers the same way. Each lane's two memories hang on taps of their own at the lane's clock port.

.. figure:: chip_clock.png
   :width: 640
   :alt: the chip's clock wires

   The chip's clock wires, without the grid and signal wires: the distribution up the west channel and the top's trees over the top region, with the feed to the three memories at the east edge (``make docs``). The lanes' own trees lie inside their views.

Every SRAM clock pin leads the registers of its level, because the SRAM inputs need 0.85 to 1.08 ns of hold at the slow corner. The lead is taken from the skew budget below, and hold repair at both corners covers the rest of the need.

Clock skew budget
~~~~~~~~~~~~~~~~~

The skew is the largest less the least clock arrival over every flop, lockup latch and SRAM clock pin that ``CORE_CLK`` reaches, on flat timing of the routed layout, at the slow and fast corners and in function, BIST and scan shift. The least sink is an SRAM and the largest a register, so the skew is the chain below. Every register median of the top and the lanes, and in scan shift the median of the registers behind the clock muxes, is aimed at one target arrival, the mean of the five level medians.

.. list-table::
   :header-rows: 1

   * - link
     - share at the slow corner (ns)
     - worst case (ns)
     - bound
   * - SRAM lead below its level's register median
     - 0.30
     - 0.32
     - at least 0.26, from the state memory's read path
   * - that level's median to the latest level's median
     - 0
     - 0.04
     - each median within 0.02 of the target
   * - latest register above its level's median
     - 0.08
     - 0.08
     - the builder's spread with no skew on purpose
   * - skew
     - 0.38
     - 0.44
     - at most 0.50, which leaves 0.10 under the 0.6 ns limit

The lower bound of the lead comes from the SRAM read paths, which must keep 0.4 ns of setup slack. A shorter lead costs read slack one for one. On the layout of release 1.1 the lanes' state memory led the registers around it by 0.411 ns and its read path (``A_DOUT[27]`` to ``rdata_q[27]``) kept 0.553 ns, so 0.4 ns is kept down to a lead of 0.26 ns. The lanes' accumulator memory needs 0.15 ns and the top's memories need none, because their read slack exceeds their lead. The read slack depends on the capture register's own arrival, not on a median, so ``make flat-timing`` checks the 0.4 ns of every SRAM path directly as well. The upper bound of the lead is what the budget leaves after the other links, 0.38 ns. The top's memories take the same 0.30 ns, so that hold repair on their inputs stays what it was. Hold repair on the SRAM inputs covers the need less the lead at both corners, and its cells are counted in the power figures.

At the fast corner every link is shorter (0.36 to 0.52 of its slow figure on release 1.1), and the same target and trims hold. In scan shift the registers behind the clock muxes form a group of their own: their undelayed arrival is a lower bound on the target, and the registers behind each mux are then delayed to the target by their own median, within the same 0.02 ns. Of a mux domain's two clock gates, the later one sets the domain's target.

Each share is set in the flow at the placement estimate, less that item's measured offset between the estimate and flat timing of the routed layout with sign-off's parasitics: ``::clock(offsets)`` in the chip's settings (each lane, the top, each memory, each clock-mux domain and each branch of the top's tree) and ``::clock(memory_offsets)`` in the lane's settings. Every chip build measures them on its own routed layout before the trim changes a cell: the trim stage times the route stage flat with sign-off's parasitics in function and scan shift at the slow corner, and ``flow/clock_offsets.py`` writes the settings that this layout gives to ``build/osoyoos_corr/clock_offsets.rpt``. The chip's settings hold the offsets measured on build 1 of ``runs/mux_feeds.rst``; the lane's stand within the trim's resolution of what the chip of this state measures for its memories (0.089 and 0.086 ns against 0.091 and 0.091 ns), and the lane was not built again for them. The offsets follow the cells ahead of each branch, and a build taken on the offsets of another moved the branches whose trees changed between the two by up to 0.14 ns (``runs/mux_feeds.rst``), so the tree stage sizes the memories' and the clock muxes' taps alone and leaves their chains of ``sg13g2_buf_2``, which keeps the chains alike from build to build.

The trim stage then sizes cells on the routed chip against flat timing with sign-off's parasitics, in two rounds: the buffers between the pair buffers' delay cells and the pair buffers, to bring the five register medians together; each top memory's tap and the three buffers ahead of it, to hold its lead within 0.01 ns of 0.30 ns and bring its fast lead nearest the lanes' proportion; and each clock mux's tap and the buffers and delay cells of its chain, to bring the registers behind that mux to the target. It resizes a cell only where each of its nets joins it to one other cell and none of them is a feed's long wire, because it routes a resized cell's nets again: a shared distribution net that was routed again moved every arrival behind it (the top memories' by 0.14 ns), and a clock mux's tap that drove its long wire moved its domain by up to 0.04 ns after the trim. A mux domain with no such cell ahead of its mux is kept as the tree stage built it, and the other mux brings the two domains' joint median to the target. The stage ends with a repair of setup and hold on the routed wires, because the trim moves the memories' clocks after the route stage's hold repair. ``make flat-timing`` judges each lane's and the top's register median against the target, each SRAM's lead against 0.30 ns, within 0.02 ns at the slow corner, and the skew against 0.50 ns as well as the 0.6 ns limit.

Clock power budget
~~~~~~~~~~~~~~~~~~

Sign-off's ``clock_power_mw`` over the workload run was 3.21 mW at the top and 1.25 mW in each lane in release 1.1, 8.21 mW in all. The tree plan aims at 20% less, 6.57 mW: the top at 2.40 mW and each lane at 1.04 mW. The savings come from the trees themselves, not from the sinks' pins: no purposeful skew and leaves sized to the slew limit in the lane (1.25 to 1.04 mW), and in the top smaller leaves (``sg13g2_buf_2``), one delay chain for a whole branch in place of a chain at every early leaf, long delay cells in place of runs of buffers, and no padding of the top's tree to the lanes' insertion (3.21 to 2.28 mW on the released layout). Each item of the budget is measured by ``make flat-timing``, which lists each level's clock cells by kind and size beside sign-off's figure.

Clock tree settings
~~~~~~~~~~~~~~~~~~~

Both levels build their trees with the router's tree builder. The lane's tree starts at its clock port. The top's trees are built on the nets below the top's tap and below each clock mux, and the builder builds each net alone, so the flow then lifts the latest gates a level up and delays each early gate and each free-register tap, a branch at a time, to the gates' 90th percentile median. The router's own options stand in its hook in ``tools/``. The settings and their reasons:

.. list-table::
   :header-rows: 1

   * - setting
     - lane
     - top
     - reason
   * - skew on purpose
     - none
     - none
     - the budget gives 0.08 ns above the median, and the builder's planned useful skew alone was 0.124 ns
   * - sink cluster size
     - 8
     - 7
     - the cells' fanout limit of 8; the top keeps one slot at every tree node for the ECO script's leaf taps
   * - slew aim
     - 0.95 of the libraries' limit
     - 0.9 of the libraries' limit
     - sizes the leaves for 134 ps of clock slew at the slow corner in the lane, under the 150 ps limit and not far below it; with its grid on TopMetal1 the lane's leaves came to 128 ps at 0.9, and 1.0 gave 153 ps on the earlier lane
   * - cells
     - buffers and inverters
     - buffers only, ``sg13g2_buf_2`` at the leaves
     - inverters cost the lane least; the top keeps buffers for the ECO script, which taps a leaf from its buffer, and ``sg13g2_buf_2`` leaves cost least while meeting the slew aim
   * - trees waiting for one another
     - not asked
     - none
     - the top's nets are balanced by the flow after the builder
   * - cluster diameter and buffer distance
     - stock
     - stock
     - 100 um clusters in the lane added 69 buffers and left the spread as it was
   * - non-default rules
     - stock (upper half of the levels)
     - stock (upper half of the levels)
     - the upper levels get double spacing; the distribution has its own double width and spacing rule
   * - latency waits, useful skew
     - stock (none)
     - stock (none)
     - no skew or wait is spent on data paths
   * - gate copies, sinks' insertion
     - stock
     - stock
     - no clock gate is copied, so equivalence and the scan plan stay as synthesized; the builder counts the time behind gates
   * - delay cells
     - ``sg13g2_dlygate4sd3_1``, ``sd2_1``, ``sd1_1``, then ``sg13g2_buf_2``
     - the same
     - a delay cell costs about twice the clock energy of a ``sg13g2_buf_2`` for five times its delay; 0.15 ns is left to buffers, whose size the trim can change

.. list-table:: Budgets
   :header-rows: 1

   * - budget
     - figure
   * - SRAM read
     - period 7.52 + lead 0.30 - uncertainty 0.23 - access 5.2 = 2.4 ns at the slow corner for the wire to the read-data register, its setup, the derate and the 0.4 ns margin
   * - clock insertion, pad to any flop or macro
     - pad 0.4 + distribution 0.9 + lane tap and tree 1.7 = 3.0 ns, against 3.5 ns
   * - EPOCH and IRQ, pad to pad
     - insertion 3.0 + clock to output 0.5 + wire 0.5 + output pad 4.2 = 8.2 ns, against 12 ns
   * - MISO
     - launched on the falling SCLK edge, 20 ns less about 6 ns of pads and tree, against 8 ns of output delay
   * - static IR drop
     - 1.0% in the lane and 2.0% from the pads to the lane pins and top cells, 3% in all

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a small functional change after the base masks are made can be wired on metal and via layers alone. The mix is taken from the change that each level is likely to take. At the top this is a register or an interrupt source in the register file, of the size of SAMPLE_LOST (release 1.1). In a lane it is a change to the sequencer or the dump, a quarter of that size.

SAMPLE_LOST added 12 registers, and the cones that the release 1.1 ECO copied held 120 gates of 18 kinds. Of these, 44 gates only rebuild the address decode and the write strobe from the command registers, which a metal-only change takes from the existing nets. The change as it would be mapped onto spares therefore needs 12 flops with reset and 76 gates. A register cluster holds a quarter of the whole 120-gate change kind by kind, so that four of them also take a change that cannot reuse the decode.

.. list-table:: SAMPLE_LOST's gates by kind against the clusters
   :header-rows: 1

   * - kind
     - SAMPLE_LOST's cones
     - without the decode copies
     - register cluster
     - general cluster
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 12
     - 12
     - 3
     - 1
   * - ``inv_1``
     - 26
     - 10
     - 7
     - 2
   * - ``nor2_1``, ``nand2_1``
     - 18, 11
     - 10, 2
     - 5, 3
     - 1, 1
   * - ``nor2b_1``, ``nand2b_1``
     - 5, 5
     - 2, 3
     - 2, 2
     - 1, 1
   * - ``and2_1``, ``or2_1``
     - 8, 1
     - 6, 1
     - 2, 1
     - 1, 1
   * - ``nor3_1``, ``nand3_1``, ``nand3b_1``, ``or3_1``
     - 8, 3, 1, 2
     - 7, 3, 1, 1
     - 2, 1, 1, 1
     - 1, 1, 0, 0
   * - ``nand4_1``, ``nor4_1``, ``and4_1``
     - 3, 1, 2
     - 3, 0, 1
     - 1, 1, 1
     - 0
   * - ``a21oi_1``, ``o21ai_1``, ``a22oi_1``
     - 0, 2, 12
     - 0, 2, 12
     - 1, 1, 3
     - 1, 1, 1
   * - ``mux2_1``, ``xor2_1``, ``xnor2_1``
     - 0, 0, 3
     - 0, 0, 3
     - 1, 1, 1
     - 1, 1, 1
   * - ``buf_2``, ``buf_8`` (drives a clock leaf)
     - 9, 0
     - 9, 0
     - 3, 1
     - 1, 1
   * - ``dlygate4sd3_1`` (hold), ``antennanp``, ``tiehi``
     - 0
     - 0
     - 1, 2, 1
     - 1, 1, 1
   * - gates, without diodes and ties
     - 120
     - 76
     - 43
     - 19

Each cluster also holds the ``sg13g2_tielo`` cells that tie its inputs low, one for every 8 input pins (the cells' fanout limit), so a register cluster has 62 cells and a general one 28.

.. list-table:: Clusters by level
   :header-rows: 1

   * - level
     - clusters
     - cells (flops)
     - area (um2)
     - leakage, typ / slow (nW)
   * - top
     - 4 register clusters over the register file, split by x; one general cluster each at the SPI port, the IRQ register, the EPOCH pin register and the read registers of each of the three memories; 12 general clusters on the open points of a 6 x 6 grid over the core (the west channel and the top region)
     - 780 (31)
     - 9,038
     - 115 / 469
   * - each lane
     - 1 register cluster at the sequencer; 2 general clusters over the dump, split by x; 4 general clusters on the open points of a 6 x 2 grid over the lane's rows
     - 230 (9)
     - 2,665
     - 34 / 139
   * - chip
     - 23 + 4 x 7
     - 1,700 (67)
     - 19,699
     - 251 / 1,025

The clusters are placed by query after the first global placement. An anchored cluster sits at the center of its anchor's placed registers, and a grid point counts as open where it lies 30 um (10 um in the lane) from every macro and partition. Every spare is legalized at its point at once and held there from then on, so that each cluster stays within 60 um of its point (50 um in the lane), which the placement stage checks. ``build/<level>/spares.rpt`` lists each cluster with its point and the mean and largest distance of its cells from it.

The spare flops join the clock and reset nets of a nearby register and the scan enable, with only D tied low: the register file's ``irq_q`` at the top (the core clock and the core reset), the EPOCH pin register for its own cluster (the core clock and the tracking reset), and the sequencer's ``running_q`` in a lane. They are added before the scan chains are stitched, so that the stitcher chains them, repair puts them on their region's reset and scan-enable trees and the tree builder gives them a leaf. They carry no dont_touch, because a dont_touch flop stops the tree builder and the floorplan check wants every scan flop in a chain and on SCAN_EN's tree. No spare flop is on the SPI's SCLK or the capture's SAMPLE_CLK, because a chain takes only one root besides the core clock; a change in those domains needs new base layers. Every other spare is dont_touch, its inputs tied to the tie cells of its cluster and its output open, so that neither repair nor the SAMPLE_LOST stage's sweep of dead gates removes it. Every spare is named ``spare_c<cluster>_<kind>_<n>``.

The top keeps a free slot at every clock leaf (cluster size 7), so a change there can tap a leaf. The lane's leaves are built in clusters of 8, the cells' fanout limit, so a lane change that needs a new clock pin takes it one level above the leaves.

The spares take 0.71% of the core (19,699 of 2,778,822 um2). The plan's starting utilization with every flop at its scan flop's area is 52.85% without them and 53.56% with them. The floorplan is sized before the spares are added, and the 0.56 points over the 53% target are accepted, since the utilization check allows 54%. The 67 spare flops are 0.8% of the chip's 8,230 chained flops, and the spares leak 1.0 uW at the slow corner, which is below the power figure's resolution. Their clock power and the layouts' figures are measured in ``runs/spare_cells.rst``.

A metal-only change alters Metal1 to Metal5 and Via1 to Via4, with the metal fill of Metal1 to Metal5. A spare's input pin leaves its tie on Metal1 and Via1, and its new wiring runs on the signal layers. Existing nets that gain a load are routed again whole on Metal1 to Metal5, and their old wiring ran on Metal2 to Metal5, so those layers change where it lay; on Metal2 and Metal3 alone the register file's region overflowed at global route, and without Metal1 the held wiring can wall in a rerouted net's pins. Every other layer stays as the base: the front-end layers, Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2.

Timing views and corners
~~~~~~~~~~~~~~~~~~~~~~~~

Every step that times the design or writes a view reads one set of Liberty files for each corner: the kit's own views of the standard cells, the SRAMs and the I/O cells in ``libs.ref`` of the IHP SG13G2 PDK. Synthesis, placement, the clock tree, every repair, the route stage's reports, the lane's and the chip's timing views, flat timing and sign-off all read them. ``flow/views.mk`` names the files for the flow and the project's scripts, and the ``[[corner]]`` and memory ``[[macro]]`` entries of ``signoff/*.toml`` name the same files for sign-off. The kit's views are chosen because they are the PDK's released characterization (standard cells 0.1.4), which the flow had closed on from its first synthesis. The flow platform carries an older copy (0.1.3), whose pin capacitances and tables differ, and it is no longer read for timing. The flow platform still gives the technology, cell and SRAM LEF, because the kit's technology LEF names its top via rules differently and a layout made with it does not read back.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells and I/O
     - SRAMs
     - extracted capacitance
   * - slow
     - ``slow_1p08V_125C``, I/O ``slow_1p08V_3p0V_125C``
     - ``slow_1p08V_125C``
     - 1.12 times nominal
   * - typical
     - ``typ_1p20V_25C``, I/O ``typ_1p2V_3p3V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``fast_1p32V_m40C``, I/O ``fast_1p32V_3p6V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 times nominal

The routed levels are extracted once with the platform's OpenRCX rules, the same rules file that sign-off reads, and each corner reads that extraction with its capacitance scaled as sign-off scales its corners (maximum RC at slow, minimum at fast, resistance nominal). Nets without wires, the pad nets that abut, keep no extracted capacitance. The route stages time both corners on these files, the lane's timing views are written one corner a session from them, and the hand-off SPEF of each corner is the same file. The bond pad's generated view (0.1 pF) is read from placement on, so the clock and port paths through the pads carry its load in the flow as in sign-off.

Signals use Metal1 to Metal5. Each lane has Metal1 rails joined straight to TopMetal1 straps, which are its supply pins, and Metal5 straps over its memories alone, which join their Metal4 supply pins to TopMetal1; Metal2 to Metal5 carry no supply strap over the logic. The chip has a TopMetal1 and TopMetal2 mesh with a core ring fed by the 20 core supply pads, and TopMetal2 joins each lane's TopMetal1 pins.

Cells by unit
~~~~~~~~~~~~~

The chip synthesizes to 36,230 standard cells and 666,555 um2 before scan, without pads and SRAM macros. The table below shares them out by unit. It was made by ``make cells-by-unit`` at commit 0b2706f, which writes ``build/cells_by_unit/cells.tsv``. The target synthesizes each level twice with the settings of ``make synth``: once flat, and once with every module kept as an instance while logic is still optimized across the module borders. Both runs give the same cells without buffers and ties (13,189 at the top and 5,477 in a lane), so a unit's row counts these cells as the second run places them. Buffers and ties follow the kept borders (the second run has 97 more at the top and 64 more in a lane), so they are one row taken from the flat run, and the rows add up to the flat total. The unit areas come from the second run and add up to the flat area within 10 um2, because a few cells are sized differently.

.. list-table:: Standard cells of the chip after synthesis, NUM_TAPS 3
   :header-rows: 1

   * - unit
     - cells
     - share
     - area (um2)
   * - lanes (4 x ``corr_lane``)
     - 21,908
     - 60.5%
     - 426,633
   * - ``u_vector_engine``
     - 8,862
     - 24.5%
     - 134,122
   * - ``u_reg_file``
     - 1,199
     - 3.3%
     - 23,535
   * - ``corr_core``, between the units
     - 1,018
     - 2.8%
     - 8,916
   * - ``u_mbist_ctrl``
     - 420
     - 1.2%
     - 6,105
   * - memory wrappers (``u_param_ram``, ``u_epoch_ram0``, ``u_epoch_ram1``)
     - 378
     - 1.0%
     - 11,202
   * - ``u_spi_port``
     - 340
     - 0.9%
     - 9,345
   * - ``u_dump_stage``
     - 288
     - 0.8%
     - 14,036
   * - ``u_block_receiver``
     - 198
     - 0.5%
     - 5,817
   * - ``u_epoch_timer``
     - 177
     - 0.5%
     - 4,931
   * - ``u_sample_capture``
     - 150
     - 0.4%
     - 6,837
   * - ``u_block_issue``
     - 135
     - 0.4%
     - 4,131
   * - reset synchronizers (5)
     - 22
     - 0.1%
     - 711
   * - clock muxes (2)
     - 2
     - 0.0%
     - 40
   * - buffers and ties
     - 1,133
     - 3.1%
     - 10,191
   * - total
     - 36,230
     - 100%
     - 666,555

A unit's row holds its submodules and clock gates. ``corr_core`` holds only wiring and a few gates in the RTL, so its row is logic that optimization merged across the borders of the units around it. The vector engine is about twice its planned 4,500 cells, and its two multipliers take 1,724 (``u_multiplier0``) and 1,865 (``u_multiplier1``) of its cells. The lane's 5,611 cells divide as follows.

.. list-table:: Standard cells of one lane after synthesis, NUM_TAPS 3
   :header-rows: 1

   * - unit
     - cells
     - share
     - area (um2)
   * - ``u_correlator``
     - 2,069
     - 36.9%
     - 32,049
   * - ``u_carrier_nco``
     - 951
     - 16.9%
     - 16,581
   * - ``u_code_nco``
     - 776
     - 13.8%
     - 16,259
   * - ``u_dump``
     - 476
     - 8.5%
     - 9,028
   * - ``u_state_port``
     - 287
     - 5.1%
     - 5,070
   * - ``corr_lane`` itself (sample registers, clock gates, glue)
     - 278
     - 5.0%
     - 8,652
   * - ``u_sequencer``
     - 276
     - 4.9%
     - 6,645
   * - memory wrappers (``u_state_ram``, ``u_acc_ram``)
     - 140
     - 2.5%
     - 6,503
   * - ``u_bist_collar``
     - 139
     - 2.5%
     - 2,090
   * - ``u_rate_hold``
     - 81
     - 1.4%
     - 3,643
   * - ``u_reset_sync``
     - 4
     - 0.1%
     - 138
   * - buffers and ties
     - 134
     - 2.4%
     - 1,214
   * - total
     - 5,611
     - 100%
     - 107,872

References
----------

- IS-GPS-200, *Navstar GPS Space Segment / Navigation User Interfaces*, section 3.3.2.3 (C/A code generation).
- *Y86-64*, sections "SEQ: sequential implementation" and "PIPE: pipelined implementation". The reference model is to the lanes as the sequential implementation is to the pipelined one.
- *Five-stage RISC-V pipeline on an FPGA*, section "Hardware design", on hazards in a pipeline that reads and writes one state array.
