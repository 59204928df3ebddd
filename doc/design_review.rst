Design review
=============

The plan was reviewed before design work against the requirements alone. Each case below was worked through the plan step by step and shown to fail. The table gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. Runs named ``test=...`` are testbench runs (see ``tb/runs.txt``). Rows whose covering run belongs to a later stage say so, and their misses stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At 7 taps a channel needs 5 accumulator words, so 10 accesses in an 8-cycle slot on one port; the slot stretches to 10 cycles and a block takes 128 cycles against 120.
     - serious
     - Rates are read-only in a normal slot, so the state memory uses 6 of 8 cycles; at 7 taps the fifth accumulator word moves to the state memory (8 of 8).
     - assertion in every SRAM wrapper that a read and a write never meet in one cycle, in every run; ``FIGURE lane_block_cycles`` at most 120 in ``test=workload``
   * - DR-2
     - All lanes on one slot schedule send channel c's dump beats in the same cycles: 12 beats in 3 cycles at a single-port memory with no back-pressure.
     - serious
     - Lane k starts k x BEATS cycles after the block arrives; even channels dump in the last block and odd ones in the first block of the next epoch; a one-entry skid register.
     - assertion in the dump writer that no beat is dropped or waits over one cycle; every epoch memory word against the model in ``test=workload``
   * - DR-3
     - Sent lane by lane, 12 rates reach one lane in 12 cycles while it has one free state-memory cycle per slot; paced to one per slot, lane 3's last rate arrives after the switch.
     - serious
     - Rates go out in global channel order with the lanes interleaved, one word every 2 cycles, into a one-entry holding register per lane; the switch is at block 3, 390 cycles after the epoch.
     - assertion that the holding register never overflows; every dump against the model, which switches all channels at one sample
   * - DR-4
     - A host set-up word for a channel in flight is overwritten by its write-back; a set-up word after an epoch is replaced by stale pending rates; a channel's first epoch has no previous prompt, and the unknown value reaches all 48 channels.
     - serious
     - Set-up only while a channel is disabled; enables change at block boundaries; a disabled slot makes no memory access; set-up words for enabled channels are dropped and flagged; a new channel is held out of the sums for two dumps.
     - ``test=setup``; ``make xcheck`` and ``make xcheck-gates``, four-state runs in which no pin and no epoch word read back is unknown after reset and set-up
   * - DR-5
     - The host needs each channel's code phase at the epoch for pseudoranges, and no window reaches it.
     - serious
     - The last dump beat carries the code phase (10-bit chip, upper 22 bits of the fraction).
     - code phase words against the model in ``test=workload``
   * - DR-6
     - The SPI reset releases on SCLK, which runs only in frames; CS_N clearing a held request loses a write in flight; a capture reset that clears a toggle at 1 creates a phantom block; a tracking reset can take a torn block.
     - serious
     - CS_N resets only the frame logic; crossing toggles and held data are reset by RST_N alone; receivers load their last-toggle register from the synchronizer during reset; the capture reset also clears the core-side receiver.
     - ``test=reset_*`` runs: each reset alone, at its minimum length, at each cycle of a block crossing and of an SPI request, with an access in the first cycle after it
   * - DR-7
     - Reset synchronizer stages and soft-reset bits are scan flops, so shifting resets domains mid-shift; with SCAN_EN held at 1, no mode times capture.
     - serious
     - In TEST_MODE every reset synchronizer and soft reset is bypassed to RST_N; the shift mode holds TEST_MODE at 1 and leaves SCAN_EN free.
     - ``make scan-sim`` through all four chains on the routed netlists, which found this fault left in two soft resets and led to the clear select in ``reset_sync``; shift-mode setup and hold at every corner in sign-off; ``test=bist``, in which TEST_MODE lifts TRACK_RESET during a BIST run and all four lanes must leave reset in the same cycle
   * - DR-8
     - EPOCH_BLOCKS has no range; a write mid-epoch can run the counter past its new end; a host read of a bank crosses a swap in 37 to 49% of cases.
     - serious
     - EPOCH_BLOCKS is 8 to 1023 and is loaded at the epoch boundary; the swap follows the epoch's last write; each bank holds its epoch number in its first and last word; FREEZE holds the host bank.
     - ``test=epoch`` (8, mid-epoch write), ``test=workload`` (1023), ``test=swap`` (read across a swap with and without FREEZE)
   * - DR-9
     - The west channel carries about 430 lane wires and had 374 usable tracks at 150 um; the lane's ports fitted only between its macros; the clock spine was on a horizontal layer.
     - serious
     - The channel is 250 um wide (about 620 tracks); lane macros sit 40 um from the lane's west edge; the spine runs on Metal4.
     - chip global route with no overflow (``runs/runs.csv``); the floorplan check in CI holds pin sides and macro positions
   * - DR-10
     - Four 250 um lanes and a 556 um top region need W of at least 1,586 um, while 31,000 cells give 1,547 to 1,690 um.
     - serious
     - The lane height follows from its area; the top region keeps at least 560 um; the plan holds from W = 1,500 um.
     - the floorplan script derives W and the region heights from the synthesized area and stops when a region does not fit
   * - DR-11
     - The SRAM inputs need 0.85 to 1.08 ns of hold at the slow corner, and every address, data and enable pin misses hold by 0.2 to 0.75 ns.
     - serious
     - SRAM clock pins lead their flops by about 0.4 ns within the skew target; hold repair at both corners; delay cells in the area estimate.
     - sign-off hold at every corner in every mode; memory clock lead in ``runs/clock_spine.rst``; skew on flat timing (planned)
   * - DR-12
     - A lane that overruns alone loses its block tags and misses its dump or its rate switch.
     - serious
     - A late block is dropped for all four lanes together and an overrun status raises IRQ.
     - ``test=overrun``
   * - DR-13
     - The macros' Liberty has no arc on A_BIST_EN and times A_DOUT from A_CLK only, so BIST reads on a separate BIST clock are untimed.
     - minor
     - A_BIST_CLK shares A_CLK's net in every wrapper.
     - sign-off timing in the bist mode
   * - DR-14
     - A 10-bit chip index with a 22-bit fraction gives a code-rate step of 3.9 chip/s, larger than half the code Doppler range; a satellite at +1.9 chip/s rounds to zero offset and slips half a chip in 0.26 s.
     - serious
     - The code fraction and code rate have 32 bits (0.0038 chip/s a step); the chip index moves to the generator word; the dump carries the upper 22 fraction bits.
     - ``test=workload`` with satellites at fractional code Doppler, compared with the model
   * - DR-15
     - A channel disabled in the last block of an epoch stops before its odd dump in the first block of the next, and one enabled there dumps old sums.
     - serious
     - An enable change that would take effect at the first block of an epoch waits one block; newly enabled channels clear their sums.
     - ``test=epoch``
   * - DR-16
     - The apply block copies stale pending rates over a new channel's set-up rates, because only the engine holds the age.
     - serious
     - A set-up rate word is written to both the current and the pending rates; the engine sends no rates to disabled or held-out channels.
     - ``test=setup``
   * - DR-17
     - During the rate broadcast the parameter memory is read every cycle for 96 cycles, and a host read that arrives then would return stale data on MISO.
     - serious
     - The engine has priority and a host request waits; a read frame has 32 dummy bits (1.28 us), more than the longest wait and both crossings.
     - ``test=swap`` (a PARAM read timed into the broadcast)
   * - DR-18
     - Dropping the last block of an epoch puts the last and first tags on one block: even channels dump 16 samples, and 24 beats in 16 cycles overflow the skid register.
     - serious
     - The epoch timer counts accepted blocks only, so the next block takes the dropped block's tags in place of its own.
     - ``test=overrun`` (a drop of an epoch's last block)

The rows below come from a review of the SAMPLE_LOST change of release 1.1 against its change request, made by a reviewer who had no part in the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-ECO-1
     - SAMPLE_CLK stops after a block with CAPTURE_EN at 1, and SAMPLE_LOST is set 512 cycles after that block's strobe. The host clears the bit and writes CONTROL 0 and then 1, or CAPTURE_RESET 1 and then 0, while SAMPLE_CLK is still missing. The bit is set again 512 cycles after each write that enables capture, with no block in between, so one loss sets it three times. The change request says that the bit is set again only after blocks have arrived and stopped again.
     - note
     - None in the RTL. The request's two rules disagree in this case. The RTL follows the rule that counts 512 cycles with capture enabled, and the interface notes (Sample loss) state that outcome. A host that restarts the capture during a loss must expect the bit again.
     - ``test=overrun``, its SAMPLE_LOST part. The checks "CAPTURE_EN = 1 with SAMPLE_CLK stopped, from the 88th bit" and "CAPTURE_RESET released with SAMPLE_CLK stopped, from the 88th bit" show the set after capture is enabled again during a stop. The sweeps "CAPTURE_EN = 0 step" and "CAPTURE_RESET = 1 step" keep SAMPLE_CLK stopped throughout and see the bit set four times in that one stop, each time 512 cycles after a write that enables capture again. In that stop the bit is not first set by the last block's strobe, because CAPTURE_EN = 0 is written 250 edges into it.
   * - DR-ECO-2
     - ID reads 0x4F53_4F59_0001_0003 in release 1.0.1 and in release 1.1, so a host driver cannot tell whether SAMPLE_LOST exists. On release 1.0.1 a write of 0x20 to IRQ_ENABLE reads back 0, and a lost SAMPLE_CLK raises no interrupt until an epoch fails to arrive.
     - minor
     - A new ID would widen the ECO. The interface notes (Sample loss) now tell you to detect release 1.1 by IRQ_ENABLE bit 5, which reads back as written only from release 1.1.
     - ``test=overrun``, its SAMPLE_LOST part, check "IRQ_ENABLE with SAMPLE_LOST" (bit 5 read back against the model). The read of 0 on release 1.0.1 is not covered.
   * - DR-ECO-3
     - The interface notes put the rise of IRQ at the 517th or 518th CORE_CLK edge after the toggle's SAMPLE_CLK edge plus the output pad's delay. At the pins the delay also holds the core clock insertion and the flop's clock-to-output time. The insertion alone is 2.226 to 2.802 ns at the slow corner on the released layout (``runs/clock_skew.rst``), so IRQ rises later than the text allows.
     - note
     - Text in the interface notes (Sample loss): the IRQ pin follows the edge by at most 12 ns, the output budget of the integration notes (Clocks and port timing).
     - not covered, because the bench runs the RTL without delays
   * - DR-ECO-4
     - Two rules of the interface notes have no check. With ``!block_arrival`` taken out of the set condition in ``reg_file.sv``, a block whose strobe ends the 512th cycle still sets SAMPLE_LOST, against the row for an arrival in the 512th cycle under Requests that meet. With ``capture_enabled`` taken out instead, a CONTROL write that disables capture at the edge that leaves the count at 511 still sets the bit one edge later, against the table's row for capture not enabled. Both RTL mutants pass all 12 runs of ``tb/runs.txt`` and ``test=sample_lost`` with ``eco/sample_lost/rtl.patch`` of commit 024aeab and the model and bench patches of that time beside it. Directed runs outside the bench fail on both mutants and pass on the patch. In those runs SAMPLE_CLK restarts so that the next strobe ends 509 to 515 cycles after the last, and a CONTROL write is swept over the set edge.
     - minor
     - Add both sweeps to ``test=sample_lost``, each paired by edges as its sweep of a write of 1 is: no set while two strobes are at most 512 cycles apart and a set otherwise, and no set from a CONTROL write that ends capture one edge before the set edge.
     - ``test=overrun``, its SAMPLE_LOST part. Sweep "arrival step": two block toggles 509 to 515 CORE_CLK edges apart, each 0.4 of a cycle after an edge, must give one rise of IRQ, 517 or 518 edges after the first toggle where they are more than 512 apart and after the second otherwise, with the same latency in every step. Sweeps "CAPTURE_EN = 0 step" and "CAPTURE_RESET = 1 step": a write that enables capture and a write that ends it 509 to 513 edges later, both with their 88th bit 0.4 of a cycle after an edge, must set the bit only where the gap is 512 or more. The mutants ``07_set_ignores_arrival`` and ``08_set_ignores_capture`` of ``eco/sample_lost/mutants`` fail these sweeps.

The rows below come from a review of the clock skew budget and the clock tree plan of release 1.2, before layout, by a reviewer who had no part in the plan and read only the requirements and the plan. The figures in "covered by" come from ``make flat-timing`` and sign-off's timing, electrical and power groups on the layouts of release 1.2 (``runs/clock_tree.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-CLK-1
     - The plan gave the lane's SRAMs no structure that makes them lead. Built as one tree from the lane's clock port with no skew on purpose, the SRAM clock pins arrive with the registers, and the state memory's read path keeps 0.553 - 0.411 = 0.142 ns against 0.4 ns.
     - serious
     - Each lane memory hangs on a tap of its own at the clock port, delayed and trimmed to its lead (the plan's text now says so; the flow had it).
     - ``make flat-timing``: every lane memory's lead against its lane's register median within 0.30 +- 0.02 ns, and every SRAM path's setup slack of at least 0.4 ns
   * - DR-CLK-2
     - The plan had no clock power budget, and several of its steps add power (larger leaves, buffers only in the top, double-width wires, delay chains).
     - serious
     - A clock power budget by level in the specification (Clock power budget): 2.40 mW at the top and 1.04 mW a lane, 6.57 mW in all.
     - sign-off's ``clock_power_mw`` of each level, and the cells by kind and size in ``make flat-timing``'s report
   * - DR-CLK-3
     - The chain added the nominal lead, 0.30 ns, where 0.32 ns is allowed, so the worst case is 0.44 ns, not 0.42 ns. The lead was measured from the registers around the SRAM while the next link uses the level's median, which leaves their difference out of the chain.
     - moderate
     - The lead is now measured against the level's register median, and the table gives the worst case of every link (0.44 ns).
     - ``make flat-timing``: ``*.clock_lead`` against the level's median, and the registers-around figure listed beside it
   * - DR-CLK-4
     - At the lead's lower tolerance the state memory keeps about 0.42 ns of read slack, and the slack follows the capture register's own arrival, which a median does not bound.
     - moderate
     - None in the budget. The 0.4 ns of every SRAM path is checked directly.
     - ``make flat-timing``: ``*.setup_out`` and ``*.setup_in`` at least 0.4 ns in function and BIST at both corners
   * - DR-CLK-5
     - The registers behind the clock muxes were not judged in scan shift, and the target was defined two ways. Landing 0.11 ns late, they give a shift skew of 0.53 ns.
     - moderate
     - The group has its own figure in scan shift at both corners and is judged against the common target within 0.02 ns. Its undelayed arrival bounds the target in the flow.
     - ``make flat-timing``: ``behind_mux.median_offset`` in shift at the slow corner
   * - DR-CLK-6
     - All shares are set once at placement with offsets from a layout of other tree settings, whose estimates were off by 0.02 to 0.13 ns, and no step re-trims after routing.
     - moderate
     - The offsets are measured on each routed build by ``flow/clock_offsets.py`` and the settings re-trimmed from them; the record gives each build's residuals.
     - ``runs/clock_tree.rst`` (offsets by build); ``make flat-timing`` on the released layouts
   * - DR-CLK-7
     - Leaves built full leave the ECO script no free slot on a leaf's parent, and 12 new registers need two.
     - moderate
     - The top's trees are built to seven loads a node, one under the fanout limit.
     - the ECO stage on every candidate chip (``make eco-chip``), and the ECO chip's sign-off
   * - DR-CLK-8
     - The four lanes match only if the clock port sits at the lane's mid-height; otherwise the two pairs are unequally far from the root point.
     - minor
     - None needed: the port is at the middle of the west edge and the root point at the mean height of the four pins, as the plan now states.
     - ``make flat-timing``: each lane's median within 0.02 ns of the target
   * - DR-CLK-9
     - Six tree settings were named by options of one router, against the rule that layout settings keep to OpenROAD's commands.
     - minor
     - The router's own options stand in its hook in ``tools/``; the specification names the settings by what they do.
     - review of ``flow/`` for router-only options
   * - DR-CLK-10
     - Two budget lines did not add up: EPOCH used 2.9 ns of insertion where the insertion line gave 3.0 ns, and the SRAM read line left out the lead and the uncertainty.
     - minor
     - Both lines corrected in the specification's budget table.
     - the budget table

The rows below come from a review of the change to the ECO script of release 1.2 (a reset or scan-enable tap may hang on a tap of a full parent, and the chain trace passes inverters), by a reviewer who had no part in the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-ECO-5
     - The run log given with the change held only the stage's first line, so neither new path was seen to run.
     - moderate
     - The record keeps the stage's notes of a run on the released layout, in which a reset net and its parent were both full and the tap hung on a tap of the parent.
     - ``runs/eco_sample_lost.rst`` (release 1.2), and the ECO chip's sign-off
   * - DR-ECO-6
     - The comment gave the tree's depth as the reason to stop at a full clock parent, but a tap on a tap keeps the number of stages.
     - minor
     - The comment now gives the clock tree's balance as the reason.
     - none (text)
   * - DR-ECO-7
     - The release 1.1 record counts two taps, and with the change the number of taps is no longer fixed.
     - minor
     - The record of release 1.2 gives the taps of its run, and the except list covers any number of them (``eco_tap*``).
     - ``runs/eco_sample_lost.rst``

The row below comes from a failure of the project's gate-level simulation with the layout's delays (``make sdf-sim``) on the candidate of release 1.2 (commit 74e4d1c), not from a review.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-TST-1
     - TEST_MODE raised while TRACK_RESET holds the lanes released lane 0 a clock edge after lanes 1 to 3 at the slow corner, so the lanes' BIST results disagreed: the lanes' ``rst_n`` and ``test_mode`` pins hung on chains of buffers that the repair had strung from lane 3 to lane 0, and no mode timed the path, since every mode holds TEST_MODE by case analysis.
     - serious
     - The specification (Test, "TEST_MODE and the resets") asks that every register behind the tracking reset's bypass leaves reset on one edge for a change within the tester's budget; the route stage feeds both lane pins by trees of their own (``flow/osoyoos_corr/reset_feed.tcl``), and ``make test-release`` times the release at both corners.
     - ``make test-release`` and ``make sdf-sim`` in the release 1.2 run (``runs/test_release.rst``)

The rows below come from the plan of release 1.3 (spare cells in both levels and the POLARITY register as a metal-only change). DR-SPR-1 to DR-SPR-5 were found in the plan before it was taken up; the SP and PC rows come from a review of the spare-cell plan and the change's plan against the requirements, by a reviewer who had no part in either, before layout.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-SPR-1
     - A spare flop with its clock, scan input or scan enable tied fails sign-off's endpoint, constrained and floorplan checks, and a dont_touch flop stops the tree builder.
     - serious
     - Spare flops are added after the first global placement and before stitching with only D tied; the stitcher chains them, repair puts them on the reset and scan-enable trees and the tree builder gives them a leaf; they carry no dont_touch.
     - ``make flow-check`` and sign-off (constrained, clocks) on the layouts with spares (``runs/spare_cells.rst``)
   * - DR-SPR-2
     - Routing a change on the routed database rewires unchanged nets on every layer: release 1.2's SAMPLE_LOST stage rerouted 123 nets that it had not changed, six clock nets among them.
     - serious
     - The metal-only stage routes the changed nets in a session of their own, from a DEF in which every other net is held as special wiring (``flow/def_hold.py``), and splices their wiring into the patched DEF (``flow/def_splice.py``), which fails where any other net differs.
     - sign-off's frozen check (``nets_rerouted``) and ``make metal-xor`` on the metal-only chip
   * - DR-SPR-3
     - A netlist mapped by copying the cones of the changed registers asks for kinds that the spare mix lacks and copies the existing address decode.
     - serious
     - The patched RTL is synthesized again with every kind outside the mix set dont_use, and ``flow/metal_patch.py`` reuses every net of the product chip that equals a net of the patch (by simulation, and exhaustively where the support has at most 22 inputs); only the rest is mapped onto spares.
     - ``build/metal/osoyoos_corr/patch.rpt``, ``make metal-equiv``
   * - DR-SPR-4
     - A thirteenth bench run fails sign-off's limit of twelve.
     - moderate
     - The POLARITY part is a third part of ``+test=overrun`` after a new power-on, as SAMPLE_LOST's is.
     - sign-off's bench group on the metal-only chip
   * - DR-SPR-5
     - Polarity bits in CONTROL are cleared by every whole CONTROL write (the integration notes' BIST exit and capture restart), and a polarity folded into EPOCH's pin register, which is on the tracking reset, drives EPOCH active through every TRACK_RESET.
     - serious
     - POLARITY is a register of its own at 0x000B on the core reset, and EPOCH_LOW is applied after the pin register.
     - ``+test=overrun`` (POLARITY part: TRACK_RESET and CAPTURE_RESET pulses with both bits set); mutants 05 and 11 of ``make metal-mutants``
   * - SP-1
     - The clusters did not stay at their points: placed before the timing-driven placement and held only after legalization, the cells of a top register cluster ended at a median of 391 um from its point, and a grid cluster's flop 608 um away.
     - serious
     - Every spare is legalized at its point as soon as it is added and held there; the placement stage fails where a cluster reaches beyond 60 um (50 um in the lane), and ``spares.rpt`` gives each cluster's spread on the placed layout.
     - ``build/*/spares.rpt`` of the layouts in ``runs/spare_cells.rst``
   * - SP-2
     - The grid left the gaps between the top memories and the band under the parameter memory without a cluster, 534 um from the nearest one.
     - moderate
     - An anchored cluster at each memory's read registers, a 6 x 6 grid at the top and a 30 um margin around every macro. Every row is not yet within a set distance of a cluster; this is listed in ``runs/spare_cells.rst``.
     - ``build/osoyoos_corr/spares.rpt``
   * - SP-3
     - Every top spare flop is on the core clock and the core reset, so no spare flop serves the tracking reset, SCLK or SAMPLE_CLK.
     - moderate
     - The EPOCH pin register's cluster takes the tracking reset. SCLK and SAMPLE_CLK get none, because a chain takes only one root besides the core clock; the specification says so.
     - ``build/osoyoos_corr/spares.rpt``, sign-off crossings
   * - SP-4
     - The clock power of the spare flops was estimated at an even share and left out the leaves that serve only spares; the lane's first sign-off with spares rose from 6.34 to 6.49 mW.
     - moderate
     - The spare flops' share is measured on the layouts and named in the record.
     - ``runs/spare_cells.rst``
   * - SP-5
     - The lane's clock leaves are at the fanout limit of 8, so a lane change cannot tap a leaf.
     - minor
     - The specification says that a lane change takes a clock pin one level above the leaves; the top keeps a free slot at every leaf.
     - none (text)
   * - SP-6
     - A spare flop's tie ran to wherever the flop ended, up to 666 um on Metal4 and Metal5.
     - minor
     - The spares are held at their cluster's point from the start, so each tie net stays inside its cluster.
     - ``build/*/spares.rpt``
   * - SP-7
     - The plan gave 20 gates for a general cluster (19), 17,101 um2 of area (17,099) and 48.59% as the starting utilization with scan flops (52.85%).
     - minor
     - The figures were corrected with the plan's new clusters.
     - none (text)
   * - PC-1
     - EPOCH (the pin register XOR EPOCH_LOW) can glitch when a POLARITY write loads at the edge where the pin register changes, and the load edge follows the frame by several core cycles, so the host cannot see EPOCH inactive beforehand.
     - moderate
     - The form that the plan asks for is kept, and ``doc/interface.rst`` tells the host to write POLARITY while TRACK_RESET is 1, when the pin register cannot change.
     - none (text); no simulation with delays was run on the write
   * - PC-2
     - On an active-low board IRQ and EPOCH are active from every RST_N until the host writes POLARITY.
     - moderate
     - No fix within the change (the pads have no enable, and no pin is free for a strap); ``doc/interface.rst`` and ``doc/integration.rst`` state it.
     - ``+test=overrun`` checks both pins low after RST_N
   * - PC-3
     - TRACK_RESET with a SETUP word waiting raises SETUP_DROPPED, which moves IRQ when its enable is set, so "neither reset moves a pin" is too broad.
     - minor
     - ``doc/interface.rst`` says that neither reset moves a pin through POLARITY, while events that the reset raises still do.
     - none (text)
   * - PC-4
     - ``doc/interface.rst`` was written for active-high pins and one ID.
     - minor
     - The register, the pins' polarity, the ID's revision by chip and two rows of "Requests that meet" were added.
     - ``+test=overrun`` (POLARITY part)

Results of the first full pass
------------------------------

The rows whose covering run needed a routed chip were run on the layouts
of commit df748d8 (both levels built by ``make chip``). Figures are at the
slow corner unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - id
     - run
     - result
   * - DR-7
     - ``make scan-sim`` on the routed chip and lane netlists; sign-off's
       shift-mode timing at every corner
     - all four chains shift a random pattern through 2,041, 2,041, 2,040
       and 2,041 flops; shift-mode hold +0.314 ns (slow), +0.172 ns
       (typical), +0.083 ns (fast), setup at least +1.637 ns
   * - DR-9
     - global route of the chip (``build/osoyoos_corr/logs/route.log``)
     - no gcell edge over its full capacity; 643 edges over the adjusted
       capacity (0.65 on Metal2, 0.5 on Metal3, 0.15 above), about 45 of
       them in the west channel beside the lanes, each by at most 2 tracks,
       all with free tracks; detailed routing ended with no violation
   * - DR-10
     - the floorplan script's report (``build/osoyoos_corr/floorplan.rpt``)
       and ``make utilization``
     - core 1,666.98 um square, lanes 245.70 um tall at a pitch of
       255.78 um, top region 643.86 um (at least 560 um); 53% starting
       utilization with every flop at its scan twin's area, 48.59% with the
       synthesized flops
   * - DR-11
     - sign-off hold in every mode at every corner; ``make flat-timing``
     - hold at least +0.083 ns (fast) and +0.314 ns (slow) in sign-off;
       on flat timing the SRAM clocks lead the registers around them by
       0.32 to 0.39 ns at the top and 0.35 to 0.40 ns in the lanes, the
       skew over all 7,880 core clock sinks is 0.575 ns (0.287 ns fast),
       and the least hold slack into an SRAM input is 0.053 ns at fast
       (``runs/clock_skew.rst``)
   * - DR-13
     - sign-off timing in the bist mode
     - setup +0.501 ns (slow), hold +0.099 ns (fast); on flat timing in
       the bist mode every path into and out of an SRAM keeps at least
       0.70 ns of setup slack
