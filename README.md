# osoyoos-corr

osoyoos-corr is a 48-channel GPS L1 C/A vector-tracking correlator chip in IHP SG13G2. It takes 2-bit I and Q samples at 16.368 MS/s from an RF front-end, correlates 48 channels in four identical lanes of 12, closes the 1 ms vector tracking loop on chip, and gives a host MCU its epoch sums over SPI. The core clock is 133 MHz. The chip holds about 36,000 standard cells after synthesis, 11 SRAM macros, full scan in four chains and March C- memory BIST, in a 56-pad ring. The lane (`corr_lane`) is hardened once and placed four times.

<img src="doc/chip_layout.png" width="360" alt="osoyoos-corr routed chip: pad ring, four lanes at the south, three memories at the north-east">

On a clean clone of the release commit, one `make signoff` ended in SIGNOFF PASS at the lane, the chip and the ECO chip, and every own check and case passed, with the open items of `signoff/pending` reported as open (release 1.2, below). The RTL is frozen (see below); release 1.1 added an interrupt as an ECO on the routed chip, and release 1.2 rebuilds the clock trees.

## Release 1.3, in work

Release 1.3 is not cut yet, and release 1.2 stays the signed-off state. The layouts of this state carry spare cells in both levels ([doc/specification.rst](doc/specification.rst), Spare cells; [runs/spare_cells.rst](runs/spare_cells.rst)), build the lanes' reset feeds at the clock stage, tap the top memories from buffers, and give the lane a power grid of TopMetal1 straps joined straight to its Metal1 rails, with Metal5 only over its memories ([runs/lane_grid.rst](runs/lane_grid.rst)). The lane's scan-shift constraints bound its share of TEST_MODE's release, and its clock stage builds its reset tree in three levels; the chip's clock stage builds the trees behind the top memories' read-data gates in three levels ([runs/reset_and_express_trees.rst](runs/reset_and_express_trees.rst)). The clock muxes' test inputs are fed from the entry through a NAND with TEST_MODE, which stops the feeds in function mode, and an inverter that drives the long wire, with each mux's tap at the mux ([runs/mux_feeds.rst](runs/mux_feeds.rst)). Every chip build measures its clock offsets on its own route stage, and a trim stage sizes the clock cells on the routed chip against sign-off's parasitics and then repairs setup and hold ([runs/grid_clock_trees.rst](runs/grid_clock_trees.rst)). On the ECO chip made on them, the POLARITY register and ID revision 0x0002 are made on metal and via layers alone (`make metal-chip`, [runs/metal_polarity.rst](runs/metal_polarity.rst)). Whole sign-off runs of these layouts end in SIGNOFF PASS at the lane, the chip and the ECO chip; the metal-only chip, which now meets setup and its goal of rerouted nets, ends OPEN on one cell added in sign-off's count that its own instance lists do not show (a `tool:` row in `signoff/pending`). Flat timing puts the registers behind the clock muxes 0.004 ns from the levels' mean and TEST_MODE's release passes in every lane, and the chip's clock power is 7.021 mW, under its budget; but the budget's skew of 0.50 ns is missed in scan shift (0.538 ns, 0.466 ns in function and BIST), where the SPI domain stands 0.038 ns early with no cell left to trim, and the three top memories' fast-corner leads are short of their share; the targets table gives every figure. No release run has been made.

## Release 1.2

Release 1.2 is commit c5b65f4. It rebuilds both clock trees on the frozen RTL to a skew budget and a clock power budget ([doc/specification.rst](doc/specification.rst), Floorplan and clocking): one root point feeds the four lanes at equal depth and wire length, the top's trees are balanced a branch at a time with delay cells, and every share is trimmed to its target less the offset between the placement estimate and the routed layout ([runs/clock_tree.rst](runs/clock_tree.rst)). The flat clock skew fell from 0.600 to 0.415 ns at the slow corner (0.227 ns fast) in every mode, and the clock networks' power from 8.21 to 6.45 mW. The route stage now ends by feeding the lanes' `rst_n` and `test_mode` pins by trees of their own, so that TEST_MODE releases every lane on one clock edge, and `make test-release` times that release on the layout ([runs/test_release.rst](runs/test_release.rst)); a first candidate, 74e4d1c, failed the simulation with the layout's delays there and is not a release. The SAMPLE_LOST ECO of release 1.1 was made again with the same script, extended for full reset and scan-enable nets, on the new routed chip. On a clean clone of c5b65f4, with `build/` empty and the locked limits beside it, one `make signoff` ended with exit 0 after 87.1 minutes: SIGNOFF PASS at the lane (30 groups), the chip (31) and the ECO chip (32), every own check and case passing, and the items that `signoff/pending` lists (memory clock leads and the shift group's median, 1 to 13 ps outside their 20 ps trim tolerance) reported open; `make handoff` and `make eco-handoff` then packed the views with manifests of that commit ([runs/release_1.2.rst](runs/release_1.2.rst)).

## Release 1.1

Release 1.1 is commit 5aeb0bc. It adds the SAMPLE_LOST interrupt (IRQ_STATUS and IRQ_ENABLE bit 5, [doc/interface.rst](doc/interface.rst), Sample loss) to the routed chip of release 1.0.1 as an ECO. The frozen RTL and flow scripts are unchanged, so `make chip` still rebuilds release 1.0.1; the change is three patches in [eco/sample_lost/](eco/sample_lost), and `flow/osoyoos_corr/eco.tcl` takes it into the released routed database, adding 141 cells and removing 12, with no kept cell moved or resized and the lanes untouched ([runs/eco_sample_lost.rst](runs/eco_sample_lost.rst)). The ECO chip has its own sign-off configuration, [signoff/osoyoos_corr_eco.toml](signoff/osoyoos_corr_eco.toml), with the chip's locked limits and a [frozen] table against the released layout. On a clean clone of that commit, with `build/` empty and the locked limits beside it, one `make signoff` built both released levels and the ECO chip and ended with exit 0: SIGNOFF PASS at the lane (30 groups), the chip (31) and the ECO chip (32, with `frozen`, `goals` and `record`), and every own check and case passed, those run again on the ECO chip and its mutant check included; `make handoff` and `make eco-handoff` then packed the views with manifests of that commit ([runs/release_1.1.rst](runs/release_1.1.rst)).

## Release 1.0.1

Release 1.0.1 is commit bbed889. On a clean clone of that commit, with `build/` empty and the locked limits beside it, one `make signoff` rebuilt both levels to GDS, ran the whole sign-off of each and every own check with its failing case, and ended with exit 0 after 92 minutes; `make handoff` then packed the hand-off views with a manifest of that commit that is not `-dirty` ([runs/release_1.0.1.rst](runs/release_1.0.1.rst)). Both levels end in SIGNOFF PASS, the chip with 31 groups including `lock` and `record`. A first candidate, c3a92c4, gave the same layouts and sign-off figures, but its simulation with the layout's delays failed on six violations at a flop held by its reset, which the check then learnt to place; it is not a release.

Since release 1.0, every step that times the design or writes a view reads one set of Liberty files, the kit's own, which sign-off now reads too; the flow extracts as sign-off does (corner scaling of capacitance, the technology LEF's via resistance) and reads the bond pad view from placement on; the hand-off SPEF of each corner is the one that the views were written from; the chip's clock taps are trimmed to their targets; and `make sdf-sim` simulates the BIST and the scan shift with the layout's delays. Release 1.0 (commit 3fff193) did not pass in one run: its chip failed the record of figures, and passed only on a repeat after the record was renewed in a later commit. The first commit that passed in one `make signoff` before this release was e15903f ([runs/release_1.0.rst](runs/release_1.0.rst)).

## Targets

Measured figures come from whole sign-off runs with `--record` of the layouts of this state (release 1.3 in work, not a release), made on 2026-12-27 with the flow at commit 66c299b, and from the project's own checks on them ([runs/mux_feeds.rst](runs/mux_feeds.rst)); the release 1.2 figure stands beside a changed one where it helps. `runs/` has the records and [runs/runs.csv](runs/runs.csv) the table of layout runs. Timing figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup uncertainty, unless a corner is named.

| target (specification) | limit | measured | from |
| --- | --- | --- | --- |
| core clock, lane | 133 MHz (7.518 ns) | +0.613 ns setup (TEST_MODE's release path in scan shift), +0.107 ns hold (release 1.2: +0.462, +0.100) | lane sign-off |
| core clock, chip | 133 MHz (7.518 ns) | +0.362 ns setup, +0.140 ns hold at the fast corner (release 1.2: +0.358, +0.019) | chip sign-off |
| flat timing, both levels | no failing path, every mode and corner | setup +0.386 ns, hold +0.112 ns (fast corner) | `make flat-timing` |
| clock insertion, pad to any flop or macro | at most 3.5 ns | 2.886 ns in every mode | `make flat-timing` |
| clock skew over all flops and macros | at most 0.6 ns; 0.50 ns in the budget | 0.466 ns in function and BIST (0.243 ns fast); **the budget not met in scan shift**, 0.538 ns, where the SPI domain's earliest register is the least sink (the domain's median 0.038 ns before the levels' mean, with no cell left to trim; 0.487 ns before); open in `signoff/pending`; the level medians within 0.008 ns of their mean; the registers behind the SPI and sample clock muxes +0.004 ns from it in scan shift (+0.044 ns before) | `make flat-timing`, `runs/mux_feeds.rst` |
| SRAM clocks ahead of their level's registers | 0.30 ns within 0.02 ns | 0.298 to 0.307 ns (lanes' accumulator memories 0.300 and 0.302, state memories 0.305 and 0.307, epoch memories 0.298 and 0.307, parameter memory 0.300); at the fast corner **the three top memories not met**, 0.109, 0.111 and 0.106 ns against 0.449 of their slow lead within 0.02 ns, 0.025 to 0.028 ns short (the parameter memory's 0.003 ns shorter than the 0.109 ns before); open in `signoff/pending` | `make flat-timing` |
| macro paths keep 0.4 ns of setup slack | 0.4 ns | at least 0.545 ns (the parameter memory's read path; the lanes' accumulator read paths 0.728 ns) | `make flat-timing` |
| lane block time | at most 120 core cycles | 110 cycles | bench run `test=workload`, in sign-off's bench and gate simulation |
| BIST, March C- over 11 macros | within 20,000 cycles, names a failing macro | 2,573 cycles on the routed netlist, also with the layout's delays at both corners on the chip, the ECO chip and the metal-only chip | sign-off `gatesim`, `make sdf-sim`, `runs/test_results.rst` |
| cells | about 31,000 at NUM_TAPS 5, about 25,900 corrected to NUM_TAPS 3 | 36,230 after synthesis (four lanes of 5,611 and a top of 13,786); 35,097 counted over the levels by sign-off | `make cells-by-unit`, sign-off `size` and `levels`, `runs/num_taps.rst` |
| starting utilization | 53%, square core | 53.56% in the plan with the spares (52.85% without), from which the outline was derived | `make utilization`, `runs/spare_cells.rst` |
| die and core | at most 5,726,000 um2 chip and 345,300 um2 lane | die 2,392.74 um square (5,725,205 um2); lane 1,404.96 x 245.70 um (345,199 um2) | sign-off `goals` |
| signal and grid layers | signals on Metal1 to Metal5; grid on TopMetal1 and TopMetal2, plus Metal5 over macros | lane: Metal1 rails joined to TopMetal1 straps, Metal5 straps over its two memories only; chip: TopMetal1 and TopMetal2 mesh and ring, Metal5 over its three memories; no supply strap elsewhere; signals routed on Metal2 to Metal5 (the metal-only change also on Metal1) | `make flow-check` (supply straps, failing on the lane's former grid in `flow-check-case`) |
| static IR drop | 1.0% lane, 2.0% chip | chip 0.38% (4.60 mV); lane 0.03% (0.31 mV) | sign-off `ir` |
| current density | the technology LEF's DC limits | worst 0.193 of the limit at the chip, 0.134 in the lane | `make current-density` |
| antennas across the lanes' edges | no marker | none with the stricter copy of the kit's deck | `make antenna` |
| DRC and LVS | clean, no waiver | both levels and the ECO and metal-only chips clean with the chip's seal ring and fill; LVS 21 of 21 items at the chip, the ECO chip and the metal-only chip | sign-off `drc`, `lvs` |
| power, workload at typical | below release 1.1's 31.37 mW | 30.52 mW (each lane 6.48 mW); ECO chip 30.62 mW | sign-off `power` |
| clock power, top and four lanes | release 1.2's 6.45 mW plus the spare flops' share (0.59 mW), at most 0.05 mW over | 7.021 mW (top 2.537, each lane 1.121), under the 7.04 mW of the budget (7.117 mW before); the clock muxes' feeds stand still in function mode | sign-off `clock_power_mw`, `runs/mux_feeds.rst` |
| scan | four chains, each shifts | 2,058, 2,057, 2,058 and 2,057 flops shift a pattern through, also with the layout's delays on the chip, the ECO chip and the metal-only chip | `make scan-sim`, `make sdf-sim` |
| TEST_MODE's release of the tracking reset | every register on one clock edge | recovery of the four lanes +1.257 to +1.514 ns at slow and +2.560 to +2.711 ns at fast, the top +0.813 and +2.526 ns | `make test-release`, `runs/test_release.rst` |
| interrupt on a lost sample clock (release 1.1) | within a few microseconds, made as an ECO on the routed chip | IRQ at the 517th core edge (3.9 us) after the last block's toggle; made again on this chip: 144 cells added, 12 removed, no kept cell moved or resized; ECO chip setup +0.362 ns, hold +0.090 ns, clock power 7.041 mW (top 2.556) | ECO sign-off, `test=overrun` (its SAMPLE_LOST part), `runs/eco_sample_lost.rst` |
| POLARITY on metal and via layers alone (release 1.3, in work) | no base layer changed, signs off | 48 spares used, 150 nets routed again on Metal1 to Metal5 (goal 151), base layers and TopMetal1 and TopMetal2 unchanged; setup +0.041 ns, hold +0.104 ns; sign-off OPEN on the `tool:` row `cells_added` alone (-0.061 ns of setup and 152 nets before) | metal-only sign-off, `make metal-xor`, `runs/mux_feeds.rst` |
| pin order and package | the previous part's sides | kept; 7 x 7 mm 56-lead QFN, wires 2.01 to 2.70 mm under an assumed 3.0 mm limit | `make pads`, `doc/pads.rst` |
| flow against sign-off | within 50 ps | every hold and scan-shift endpoint of the worst ten within 50 ps; seven slow-corner setup endpoints 61 to 77 ps pessimistic in the flow, each explained | `make correlate`, `runs/flow_correlation.rst` (layout of f1a0bed) |

Sign-off's own `clock_skew_ns` figure for the chip counts only the top's registers with the lanes as timing views, and is not the limit above; the limit is judged on flat timing, as the specification asks.

## Open items

- Flat timing on this state's layouts (`runs/mux_feeds.rst`): the budget's skew is 0.538 ns in scan shift on the chip and the ECO chip and 0.537 ns on the metal-only chip, against 0.50 ns (0.487 ns before; 0.466 ns in function and BIST; the 0.6 ns limit is met). Its least sink is the SPI domain's earliest register: that domain's median stands 0.038 ns before the levels' mean, since its tap hangs on its gated feed with no delay cell that the routed trim could resize, and the clock stage's steps (a delay buffer is 0.13 ns on the layout) do not reach it; a landing buffer, a buffer ahead of the tap and smaller taps behind the mux left it 0.06 to 0.14 ns late, while the two domains' joint median, which flat timing judges, is within 0.004 ns. At the fast corner the three top memories lead their registers by 0.106 to 0.112 ns, 0.025 to 0.029 ns short of 0.449 of their slow lead; the parameter memory's 0.106 ns on the chip is 0.003 ns short of the 0.109 ns before, and on the metal-only chip epoch memory 0 and the parameter memory come 0.004 and 0.007 ns short of the figures before. Both stand in `signoff/pending` with their figures and causes, for each of the three chips.
- The metal-only chip meets setup now (+0.041 ns, hold +0.104 ns) and routes 150 nets again against its goal of 151. Sign-off's `goals` counts one cell added on it that its own instance lists of the start and final layouts do not show (a `tool:` row in `signoff/pending`, tried again in this state's whole run), with the flow's own count (nothing added, removed, moved or resized) and `make metal-xor` standing in. Its hand-off was run only on a stand-in layout. Two attempts to keep the changed nets at the clock rule's spacing from the held clock wires (widening the held wires in the routing session) left violations among the held wires and were not kept (`runs/mux_feeds.rst`).
- The four levels were signed off by whole runs started by hand, and the own checks ran by their own targets, not by one `make signoff`; no release run was made.
- The lane's equivalence job lets off logic that can pulse a clock or reset alike in both designs (a key of the job that the reset synchronizer's clear select with equal arms needs), so an AND-OR TEST_MODE bypass with a static hazard passes it (`tools/README.rst`).
- A trunk along the lane was weighed only at the placement estimate, as a first cut without repeaters, and not routed.
- Mutant 108 stays undecided at every scope tried; 12 and 21 are proved at unit scope under written input rules, and the rule of 12 rests on the specification and a monitor over the bench runs. Mutant 97 is caught only with CORE_CLK slowed sixteen-fold (`runs/rtl_freeze.rst`).
- The bond pad's 0.1 pF is an estimate from its plate, and the package sizes and 3.0 mm wire limit in `doc/pads.rst` are assumed.
- The SAMPLE_LOST latency's 518-edge branch (a synchronizer that takes three edges) is reached by no simulation without delays, and the own checks' failing cases were not repeated on the ECO chip (`runs/eco_sample_lost.rst`).
- No at-speed capture and no ATPG patterns were run; the functional bench runs are simulated without delays (`runs/test_results.rst`).

## RTL freeze

The RTL (`rtl/`) is frozen as it stands at commit 0d682c3, its last change. The last changes came from sign-off reports: the SPI frame logic is cleared by CS_N alone, because sign-off's crossings check found RST_N reaching 76 SCLK-domain registers without a synchronizer (`runs/frame_reset_and_miso.rst`). Any later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Building

You need the installed sign-off command `signoff` (it judges the design; the project configures it in `signoff/`), the four tools of the flow listed in [tools/README.rst](tools/README.rst), and OpenROAD, KLayout and Verilator. All output goes to `build/`.

| command | what it does |
| --- | --- |
| `make test` | the continuous-integration test: sign-off's lock, design, bench, coverage and mutant checks on both levels, the flow through global placement of both levels, the floorplan check (supply straps included) with its cases, equivalence of the placed lane (the guard against pulses on, spare flops checked and taken out) and the synthesized chip with their RTL, with the lane's cases, the four-state check, and sign-off's early checks on both placed levels |
| `make synth` | synthesis of the lane and the chip |
| `make chip` | both levels to GDS, with the lane's LEF and Liberty views |
| `make signoff` | both levels to GDS, the whole sign-off of each, then the project's own checks, each with the bad input that it must fail: `scan-sim`, `xcheck`, `xcheck-gates`, `utilization`, `antenna` and `pads` beside the chip's sign-off, `flat-timing`, `current-density`, `sdf-sim` and `test-release` after it; then the ECO chip of release 1.1, built and signed off beside the chip, with its own checks and mutants, and the metal-only chip made on it, with its own |
| `make handoff` | the hand-off views of both routed levels into `build/handoff/`, with a manifest and consistency checks ([doc/integration.rst](doc/integration.rst)) |
| `make eco-chip`, `make eco-signoff`, `make eco-handoff` | the ECO chip from the released routed chip, its sign-off and own checks, and its hand-off views into `build/handoff_eco/` |
| `make metal-chip`, `make metal-signoff`, `make metal-handoff` | the metal-only chip (POLARITY on the ECO chip's spares), its sign-off and own checks (those of the ECO chip, `metal-mutants`, `metal-xor`, `metal-equiv` and their cases), and its hand-off views with the mask list into `build/handoff_metal/` |
| `make docs` | the chip and lane pictures, the pad list and the bond diagram, from the routed layouts |
| `make correlate` | the flow's routed chip timing against sign-off's, endpoint by endpoint in each mode |
| `make cells-by-unit`, `make mutant-equiv`, `make mutant-prove` | standard cells by unit from synthesis; the proofs of surviving mutants |
| `make sdf-sim` | the BIST over SPI and the scan shift on the routed netlists with the layout's delays at the slow and fast corners |
| `make test-release` | flat timing of TEST_MODE's release of the tracking reset: every register behind its bypass leaves reset on one edge at the slow and fast corners |
| `make xcheck`, `make scan-sim`, `make equiv-lane`, `make flat-timing`, `make antenna`, `make pads`, ... | the project's own checks, one at a time (see [tests/README.rst](tests/README.rst)) |

`.ci/run` installs what the build needs and runs `make test`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): pins, SPI frames, registers, resets and the outcome of requests that meet
- [doc/integration.rst](doc/integration.rst) and [doc/pads.rst](doc/pads.rst): hand-off views, supplies, reset, clocks, modes and scan test timing; the pad list, bond table and bond diagram
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan, their fixes and the tests that cover them
- `runs/`: records of the runs that decided something
