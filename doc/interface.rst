osoyoos-corr interface
======================

This page gives what you see at the chip's pins and through its registers, fully enough to verify the chip from. The function behind it is in :doc:`specification`.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 8 16 60

   * - pin
     - dir
     - clock
     - function
   * - CORE_CLK
     - in
     -
     - core clock, 133 MHz; 25 MHz in scan shift
   * - RST_N
     - in
     - async
     - chip reset, active low
   * - SAMPLE_CLK
     - in
     -
     - sample clock forwarded by the front-end, 16.368 MHz
   * - I[1:0], Q[1:0]
     - in
     - SAMPLE_CLK
     - sample, sign (bit 1) and magnitude (bit 0), taken at the rising edge
   * - SCLK
     - in
     -
     - SPI clock, mode 0, at most 25 MHz
   * - CS_N
     - in
     - SCLK
     - SPI select, active low
   * - MOSI
     - in
     - SCLK
     - SPI data in, taken at the rising edge
   * - MISO
     - out
     - SCLK
     - SPI data out, changes at the falling edge; in a frame, from its first falling edge, 0 when no read data is shifted
   * - IRQ
     - out
     - CORE_CLK
     - interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero (POLARITY bit 0 inverts it)
   * - EPOCH
     - out
     - CORE_CLK
     - high for 64 core cycles from the issue of block 0 of each epoch (POLARITY bit 1 inverts it)
   * - TEST_MODE
     - in
     - static
     - 1 in scan test; 0 in the application
   * - SCAN_EN
     - in
     - CORE_CLK
     - scan shift enable
   * - SCAN_IN[3:0]
     - in
     - CORE_CLK
     - scan chain inputs
   * - SCAN_OUT[3:0]
     - out
     - CORE_CLK
     - scan chain outputs
   * - BIST_DONE
     - out
     - CORE_CLK
     - high once memory BIST has ended, until the next start or RST_N

SPI frames
----------

The port is an SPI mode 0 slave (SCLK low at rest, data taken at the rising edge and changed at the falling edge), most significant bit first. A frame starts when CS_N falls and ends when it rises. Every register and memory word is 64 bits wide and has a 16-bit word address.

.. list-table::
   :header-rows: 1

   * - bits
     - write frame
     - read frame
   * - 1 to 8
     - command 0x00
     - command 0x80
   * - 9 to 24
     - address
     - address
   * - 25 to 56
     - data bits 63 to 32
     - 32 dummy bits (MOSI ignored, MISO 0)
   * - 57 to 88
     - data bits 31 to 0
     - read data bits 63 to 32 on MISO
   * - 89 to 120
     -
     - read data bits 31 to 0 on MISO

A write frame has 88 bits and a read frame 120. A write takes effect when its 88th bit has been taken. A frame that ends earlier writes nothing. A frame with another command is ignored to its end. Bits after the 88th of a write frame are ignored, and MISO is 0 after the 120th of a read frame. In a read frame, MISO carries data bit 63 after the falling SCLK edge that follows the 56th rising edge, and the next bits after each following falling edge. The 32 dummy bits (1.28 us at 25 MHz) cover the longest wait for the parameter memory (about 100 core cycles during the rate broadcast) and both crossings.

Registers
---------

Unmapped addresses read as 0 and ignore writes. Bits that are not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x4F53_4F59_0000_0000 plus the revision in bits 31..16 and NUM_TAPS in bits 3..0
   * - 0x0001
     - CONTROL
     - RW
     - bit 0 CAPTURE_EN, bit 1 FREEZE, bit 4 TRACK_RESET, bit 5 CAPTURE_RESET; reset 0. Clearing CAPTURE_EN drops a partly captured block.
   * - 0x0002
     - CHAN_ENABLE
     - RW
     - bits 47..0, one per global channel; reset 0
   * - 0x0003
     - EPOCH_BLOCKS
     - RW
     - bits 9..0, reset 1023; a value below 8 is stored as 8
   * - 0x0004
     - LOOP_GAINS
     - RW
     - KC bits 7..0, KF bits 15..8 (signed); KCODE bits 31..16 (signed, reset 10894); KC and KF reset 0
   * - 0x0005
     - IRQ_STATUS
     - R/W1C
     - bit 0 RESULTS, bit 1 OVERRUN, bit 2 SETUP_DROPPED, bit 3 BIST_DONE, bit 4 EPOCH_MISSED (set only when FREEZE stops a swap), bit 5 SAMPLE_LOST (release 1.1)
   * - 0x0006
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS; reset 0
   * - 0x0007
     - STATUS
     - RO
     - bit 0 host bank (0: u_epoch_ram0; 1 after RST_N and TRACK_RESET, so epoch 0 goes to u_epoch_ram0), bit 1 BIST running, bit 2 tracking halted, bits 47..16 epoch number of the host bank (all ones until the first swap)
   * - 0x0008
     - OVERRUN
     - RO
     - bits 31..0 dropped blocks, bits 63..32 capture index of the last dropped block
   * - 0x0009
     - BIST
     - RW
     - write bit 0 = 1 to start; read: bit 0 running, bit 1 done, bit 2 pass (set with done when the fail map is 0), bits 26..16 fail map
   * - 0x000A
     - BLOCK_CYCLES
     - RO, write clears
     - bits 7..0, largest lane block time in core cycles since the last write or reset
   * - 0x000B
     - POLARITY
     - RW
     - bit 0 IRQ_LOW, bit 1 EPOCH_LOW; reset 0 (release 1.3's metal-only chip)
   * - 0x1000 + a
     - PARAM
     - RW
     - parameter memory word ``a`` (0 to 255)
   * - 0x2000 + a
     - EPOCH
     - RO
     - word ``a`` of the host bank
   * - 0x3000 + 4g + n
     - SETUP
     - WO
     - set-up word ``n`` of channel ``g``: 1 phase word, 2 generator word, 3 rate word; ``n = 0`` is ignored

The revision field of ID reads as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - release
     - revision (ID bits 31..16)
   * - 1.0
     - 0x0001
   * - 1.0.1
     - 0x0001
   * - 1.1
     - 0x0001
   * - 1.2
     - 0x0001
   * - 1.3, product chip
     - 0x0001
   * - 1.3, metal-only chip with POLARITY
     - 0x0002

The capture index counts the blocks that the capture has handed to the core since CAPTURE_RESET or RST_N, from 0. The set-up words have the formats of the state memory words in :doc:`specification`. A rate word is written to both the current and the pending rates, so that the next apply block keeps it.

Normal operation
----------------

After RST_N you load the parameter memory, set up each channel through the SETUP window, write LOOP_GAINS and IRQ_ENABLE, enable the channels, and set CAPTURE_EN. The capture starts with the sample taken at the third rising SAMPLE_CLK edge after CAPTURE_EN has reached the register file, when SAMPLE_CLK is stopped during the write (with a running clock, the second or third edge). From then on, each epoch's results raise RESULTS. You then read the host bank through the EPOCH window, check that its words 0 and 255 hold the same epoch number, and clear RESULTS.

An enable change takes effect at the first block issued to the lanes after the write, or at the block after it when that block is the first of an epoch. A block is issued shortly after its last sample has been captured. A write whose 88th bit is taken between 200 ns after the first sample of block n and the last sample of block n therefore takes effect at block n, or at block n+1 when block n is the first of an epoch. An EPOCH_BLOCKS write is taken with block 0 in the same band, so a write in block 0's band sets the length of the epoch that block 0 starts. A write that sets or releases TRACK_RESET or starts BIST acts at block n when its 88th bit is taken between 200 ns after the first sample of block n and 150 ns before its last sample (after a release, block n is block 0 of epoch 0). Those two pass a synchronizer, which is why their band ends earlier: a release needs its 88th bit about 3 core cycles before the block's last sample.

Sample loss
-----------

From release 1.1, SAMPLE_LOST (IRQ_STATUS bit 5) tells you within about 4 us that blocks have stopped reaching the core, for example because the front-end's SAMPLE_CLK has stopped. ID is the same as in earlier releases. To find out whether a chip has SAMPLE_LOST, write 1 to IRQ_ENABLE bit 5 and read it back, because earlier releases read that bit as 0. The register file watches the blocks that reach the core-side block receiver. Every block counts, whether it is then issued to the lanes, discarded (TRACK_RESET, halted tracking) or dropped as an overrun. Capture is enabled for the watch while CONTROL holds CAPTURE_EN = 1 and CAPTURE_RESET = 0.

The watch is a count of core cycles, updated at every rising CORE_CLK edge by the first rule that applies:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - in the cycle that ends at the edge
     - count after the edge
     - SAMPLE_LOST
   * - RST_N (the core's reset) is asserted
     - 0
     - cleared with IRQ_STATUS
   * - capture is not enabled
     - 0
     - unchanged
   * - a block reaches the receiver (its one-cycle arrival strobe)
     - 0
     - unchanged
   * - the count is below 511
     - count + 1
     - unchanged
   * - the count is 511
     - 512
     - set at this edge
   * - the count is 512
     - 512
     - unchanged

SAMPLE_LOST is therefore set at the edge that ends the 512th consecutive cycle with capture enabled and no arrival, and one stop sets it once. It is set again only after blocks have arrived and stopped again, or after capture has been disabled or reset and enabled again without blocks following. The count starts when capture is enabled, so a SAMPLE_CLK that is missing at CAPTURE_EN also sets the bit, 512 cycles after the write takes effect. The first block normally arrives about 160 cycles after it.

At the pins, a block arrives when the block toggle has crossed into the core domain. The toggle moves at the SAMPLE_CLK rising edge after the one that takes the block's 16th sample. The synchronizer passes it at the second or third CORE_CLK rising edge after that, the receiver registers the arrival at the next edge, and its strobe is high in the cycle that ends at the edge after, which leaves the count at 0 (the fourth or fifth edge). SAMPLE_LOST is then set at the 516th or 517th CORE_CLK rising edge after the toggle's SAMPLE_CLK edge, and IRQ, with IRQ_ENABLE bit 5 set, rises after the next edge (the 517th or 518th, about 3.9 us). The IRQ pin follows that edge at the CORE_CLK pad by the clock insertion, the flop's clock-to-output time and the pad, at most 12 ns in all (:doc:`integration`, Clocks and port timing). The bit is cleared by writing 1 to it, and an event in the same cycle as that write leaves it set, as for every bit of IRQ_STATUS.

The watch runs in every mode on CORE_CLK. TRACK_RESET, a BIST run and FREEZE leave it unchanged, because blocks keep reaching the receiver while tracking is reset or halted. CAPTURE_RESET and CAPTURE_EN = 0 hold the count at 0. In scan shift its count and status bits are chain registers like any other, so apply RST_N after a scan test.

Pin polarity
------------

From release 1.3's metal-only chip, POLARITY (0x000B) sets the active level of the IRQ and EPOCH pins, so that you can connect them to a board that expects active-low signals. With IRQ_LOW (bit 0) set, IRQ rests high and goes low while any enabled IRQ_STATUS bit is set. With EPOCH_LOW (bit 1) set, EPOCH rests high and goes low for the 64-cycle pulse from block 0 of each epoch. Both bits reset to 0, which gives the active-high pins of every earlier release. The other bits read 0 and ignore writes.

RST_N clears POLARITY, so IRQ and EPOCH are low during RST_N and after it until you write POLARITY. On a board with active-low pins this is the active level, so ignore IRQ and EPOCH from RST_N until you have written POLARITY. Any other device on the board that takes EPOCH or IRQ sees them active over that time too, and the chip cannot prevent it (the output pads have no enable), so the board must gate them there if that matters. Write it once after RST_N, before you set CAPTURE_EN. No other register write changes it. In particular the CONTROL writes of the BIST exit and the capture restart (:doc:`integration`) leave it alone.

IRQ comes from a register, and IRQ_LOW is taken into that register's next state, so IRQ follows a POLARITY write at the CORE_CLK rising edge after the one that loads POLARITY. EPOCH_LOW is applied after the pin register of the epoch timer, so EPOCH follows at the edge that loads POLARITY itself. A write that changes a bit moves its pin even while the pin's source is inactive, and an edge-triggered input on the board sees that as an edge.

TRACK_RESET, CAPTURE_RESET, a BIST run and FREEZE leave POLARITY unchanged. TRACK_RESET clears the epoch timer, and EPOCH then stays at its inactive level for the whole reset, whichever level that is. Pulsing TRACK_RESET or CAPTURE_RESET while both bits are set and the pins are at rest therefore moves neither pin through POLARITY. An event that the reset itself raises still moves IRQ as usual, for example SETUP_DROPPED when TRACK_RESET meets a waiting SETUP word. In scan shift the two bits are chain registers like any other, so apply RST_N after a scan test.

To find out whether a chip has POLARITY, read ID. Its revision is 0x0002 on the chip with POLARITY and 0x0001 on every other chip, as the table under Registers gives. On those chips 0x000B is unmapped, so a write there does nothing and the address reads 0.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset
     - clears
     - minimum length
     - ports during and after
   * - RST_N low
     - the whole chip; register values return to their reset values; the memories keep their contents; a write not yet done when RST_N falls is lost
     - 4 SAMPLE_CLK cycles (245 ns), with CORE_CLK and SAMPLE_CLK running and CS_N high; SCLK may run
     - MISO and BIST_DONE low; IRQ and EPOCH low, as POLARITY's reset value 0 gives; frames are ignored until RST_N is high; the first frame after it works
   * - CS_N high
     - the SPI frame logic only (bit count, command and shift register); RST_N does not clear it, so CS_N must be high during RST_N
     - one SCLK cycle (40 ns)
     - an unfinished write is not done; a request already made completes; MISO is free while CS_N is high and up to the first falling SCLK edge of the next frame
   * - TRACK_RESET = 1
     - lanes, vector engine, epoch timer, effective enables, ages, bank select; the tracking halt
     - held until written to 0; any SPI frame is longer than the 4 core cycles needed
     - blocks are discarded (not counted as overrun); SETUP words are dropped and flagged; the PARAM and EPOCH windows read 0 and ignore writes; registers and memories keep their contents; after release the next accepted block is block 0 of epoch 0
   * - CAPTURE_RESET = 1
     - sample capture, core-side block receiver, capture index
     - held until written to 0; any SPI frame is longer than the 4 SAMPLE_CLK cycles needed
     - no block reaches the core; after release the capture restarts as after CAPTURE_EN is set

A reset that ends while a block or an SPI request is crossing never creates a transfer, so no phantom block or register write follows it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - host SETUP word and engine rate word
     - The engine has priority on the rate bus; the SETUP word waits until the broadcast is idle. A SETUP word for a channel whose bit is set in CHAN_ENABLE or in the effective enables is dropped and sets SETUP_DROPPED. The engine sends rate words only to channels included at their dump, so never to a channel that was disabled or held out then. A channel disabled after its dump still receives its word as its pending rate.
   * - host PARAM access and engine access
     - The engine has priority; the host request waits (at most about 100 core cycles). A host write and an engine write of the same previous-prompt word in one epoch leave the later one, and the order is free while the channel is being dumped. A host write of a base rate, a line of sight or LOOP_GAINS during the update (from block ``EPOCH_BLOCKS-1`` to block 2) may be used for part of that update, since the engine reads KC and KF at each dump and KCODE at each rate; write them outside it.
   * - host EPOCH read and bank swap
     - The window always reads the bank that is the host bank at the moment of the access, so a read across a swap mixes two epochs, which words 0 and 255 show. With FREEZE set no swap happens: the engine writes the next epoch into the same active bank and sets EPOCH_MISSED instead of RESULTS.
   * - BIST start while tracking
     - BIST starts at once and halts tracking: from then on blocks are discarded, the engine stops, and functional accesses to the memories are blocked. The memory contents afterwards are undefined. SETUP words are dropped and flagged while tracking is halted. Tracking stays halted until TRACK_RESET is pulsed, after which you must load the parameter memory and set up the channels again. A start while BIST runs or while TRACK_RESET is 1 is ignored.
   * - block arrival while a lane holds a block (overrun)
     - The block is dropped for all four lanes, OVERRUN counts it and records its capture index, and the OVERRUN interrupt is raised. The epoch timer does not count it.
   * - EPOCH_BLOCKS write
     - The new value takes effect at the next epoch boundary, and the epoch in progress keeps its length.
   * - CHAN_ENABLE write
     - Taken at block granularity as given under Normal operation.
   * - IRQ_STATUS write and a new event
     - An event in the same cycle as a write of 1 to its bit leaves the bit set. This holds for SAMPLE_LOST too.
   * - block arrival and the 512th cycle of the sample-loss watch
     - An arrival in the cycle that would end the 512th restarts the watch, and SAMPLE_LOST is not set.
   * - POLARITY write and an IRQ event
     - When the edge that loads POLARITY also sets an enabled IRQ_STATUS bit, IRQ takes, one edge later, the level that the new status and the new IRQ_LOW give together. The pin moves at most once and never shows the event with the old polarity after the load.
   * - POLARITY write and an EPOCH edge
     - When POLARITY loads at the edge where an EPOCH pulse starts or ends, the pin takes the level that both new values give after that edge. The two registers change at slightly different times, so the pin can show a short glitch at that edge; its width was not simulated. The load edge follows the frame by several core cycles, so to avoid it write POLARITY while TRACK_RESET is 1 or before CAPTURE_EN is first set, when no pulse can start or end.
   * - BLOCK_CYCLES write and lane reports
     - The write clears the register; lane figures are taken again from 128 cycles after the next block issue.
