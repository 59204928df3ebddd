# osoyoos-corr

osoyoos-corr is a 48-channel GPS L1 C/A vector-tracking correlator chip in IHP SG13G2. It takes 2-bit I and Q samples at 16.368 MS/s from an RF front-end, correlates 48 channels in four identical lanes of 12, closes the 1 ms vector tracking loop on chip, and gives a host MCU its epoch sums over SPI. The core clock is 133 MHz. The chip holds about 36,000 standard cells after synthesis, 11 SRAM macros, full scan in four chains and March C- memory BIST, in a 56-pad ring. The lane (`corr_lane`) is hardened once and placed four times.

<img src="doc/chip_layout.png" width="360" alt="osoyoos-corr routed chip: pad ring, four lanes at the south, three memories at the north-east">

Both levels were rebuilt and signed off from a clean clone for release 1.0 (below). The lane ends in SIGNOFF PASS. The chip's first whole run passed 29 groups, with no DRC violation and all LVS items, and failed only its record of figures, whose cell area had moved 4.5% with the scan-shift clock work; with the record renewed, its repeat ended in SIGNOFF PASS, 30 groups ([runs/release_1.0.rst](runs/release_1.0.rst)). The RTL is frozen (see below).

## Release 1.0

Release 1.0 is commit 3fff193. On a clean clone of that commit, with `build/` empty, `make signoff` rebuilt both levels to GDS, ran the whole sign-off of each and every own check with its failing case, and `make handoff` then packed the hand-off views ([runs/release_1.0.rst](runs/release_1.0.rst)). Both levels end in SIGNOFF PASS, the chip after its record of figures was renewed (see above). Every own check and case passes, and [signoff/pending](signoff/pending) is empty. What stays open is listed below the targets.

## Targets

Measured figures come from the release run at commit 3fff193 unless the last column names another run; `runs/` has their records and [runs/runs.csv](runs/runs.csv) the table of layout runs. Timing figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup uncertainty, unless a corner is named.

| target (specification) | limit | measured | from |
| --- | --- | --- | --- |
| core clock, lane | 133 MHz (7.518 ns) | +0.713 ns setup, +0.106 ns hold | lane sign-off |
| core clock, chip | 133 MHz (7.518 ns) | function and BIST +0.446 ns setup; shift +1.885 ns; hold +0.114 (shift, fast) ns | chip sign-off |
| flat timing, both levels | no failing path, every mode and corner | setup +0.339 ns, hold +0.086 (shift, fast) ns | `make flat-timing` |
| clock insertion, pad to any flop or macro | at most 3.5 ns | 2.820 ns in every mode | `make flat-timing` |
| clock skew over all flops and macros | at most 0.6 ns | 0.584 ns (0.297 ns fast) in every mode, scan shift included | `make flat-timing`, `runs/clock_skew.rst` |
| SRAM clocks ahead of their flops | about 0.4 ns | 0.33 to 0.45 ns at the top, 0.35 to 0.40 ns in the lanes | `make flat-timing` |
| macro paths keep 0.4 ns of setup slack | 0.4 ns | at least 0.703 ns | `make flat-timing` |
| lane block time | at most 120 core cycles | 110 cycles | bench run `test=workload`, in sign-off's bench and gate simulation |
| BIST, March C- over 11 macros | within 20,000 cycles, names a failing macro | 2,573 cycles on the routed netlist; a stuck bit in lane 2's accumulator memory is named, and since commit da10f6e stuck bits in lane 1's state memory and the second epoch memory together name both | sign-off `gatesim`, `runs/test_results.rst` |
| cells | about 31,000 at NUM_TAPS 5, about 25,900 corrected to NUM_TAPS 3 | 36,230 after synthesis (four lanes of 5,611 and a top of 13,786, whose vector engine with its two multipliers takes 8,862 cells against a planned 4,500); 49,575 in the final layouts with scan, trees and repair | `make cells-by-unit`, `make utilization`, `doc/specification.rst` (cells by unit), `runs/num_taps.rst` |
| starting utilization | 53%, square core | 52.85% with scan flops in the plan, 48.59% as synthesized; 57.55% at the end | `make utilization` |
| die and core | at most 5,726,000 um2 chip and 345,300 um2 lane (outline at RTL freeze) | die 2,392.74 um square (5,725,205 um2), core 1,666.98 um square; lane 1,404.96 x 245.70 um (345,199 um2) | sign-off `goals`, `build/osoyoos_corr/floorplan.rpt` |
| static IR drop | 1.0% lane, 2.0% chip | chip 0.37% (4.42 mV); lane 0.04% | sign-off `ir` |
| current density | the technology LEF's DC limits | worst 0.223 of the limit at the chip, 0.118 in the lane | `make current-density` |
| antennas across the lanes' edges | no marker | none with the stricter copy of the kit's deck (12.7 minutes) | `make antenna` |
| DRC and LVS | clean, no waiver | both levels clean, with the chip's seal ring and fill and the kit's extra and density rules; LVS 21 of 21 items at the chip | sign-off `drc`, `lvs` |
| power, workload at typical | none | 29.82 mW (each lane 6.21 mW) | sign-off `power` |
| scan | four chains, each shifts | 2,041, 2,041, 2,040 and 2,041 flops shift a pattern through on the routed netlists at 25 MHz | `make scan-sim`, `runs/test_results.rst` |
| pin order | the previous part's sides | kept: CORE_CLK at the lower-left corner of the west side, the north and east groups, supplies on every side | `make pads`, `doc/pads.rst` |
| flow against sign-off | within about 50 ps | worst slack within 25 ps in five of six mode and corner cases; 28 of the worst-ten endpoints differ by more than 50 ps, each explained | `make correlate`, `runs/flow_correlation.rst` (layout of commit 3c9f112) |

Sign-off's own `clock_skew_ns` figure for the chip (0.951 ns) counts only the top's registers with the lanes as timing views, and is not the limit above; the limit is judged on flat timing, as the specification asks.

## Open items

- The surviving mutants 12, 21 and 108 of the draw after RTL freeze change no output in any bench run, and their equivalence proofs ended undecided within 600 s each (`make mutant-equiv` fails on them); mutant 100 is proved equivalent. Mutant 97 is caught only with CORE_CLK slowed sixteen-fold, since at the specified clocks two set-up words never meet (`runs/rtl_freeze.rst`).
- The flow's routed chip report reads within 25 ps of sign-off's worst slack in five of six mode and corner cases, but single endpoints differ by up to 0.35 ns: the flow reads the kit's cell library where sign-off reads the platform's, and extracts without sign-off's corner scaling (`runs/flow_correlation.rst`).
- The bond pad's 0.1 pF is an estimate from its plate, and the package's body and lead sizes in `doc/pads.rst` are assumed.
- No simulation with delays from the layout, no at-speed capture and no ATPG patterns were run (`runs/test_results.rst`). The hand-off SPEF is the flow's nominal extraction.
- The BIST run with stuck bits in two memories at once came after the release commit and passed sign-off's bench and gate simulation, not a whole run.

## RTL freeze

The RTL (`rtl/`) is frozen as it stands at commit 0d682c3, its last change. The last changes came from sign-off reports: the SPI frame logic is cleared by CS_N alone, because sign-off's crossings check found RST_N reaching 76 SCLK-domain registers without a synchronizer (`runs/frame_reset_and_miso.rst`). Any later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Building

You need the installed sign-off command `signoff` (it judges the design; the project configures it in `signoff/`), the four tools of the flow listed in [tools/README.rst](tools/README.rst), and OpenROAD, KLayout and Verilator. All output goes to `build/`.

| command | what it does |
| --- | --- |
| `make test` | the continuous-integration test: sign-off's lock, design, bench, coverage and mutant checks on both levels, the flow through global placement of both levels, the floorplan check, equivalence of the placed lane and the synthesized chip with their RTL, the four-state check, and sign-off's early checks on both placed levels |
| `make synth` | synthesis of the lane and the chip |
| `make chip` | both levels to GDS, with the lane's LEF and Liberty views |
| `make signoff` | both levels to GDS, the whole sign-off of each, then the project's own checks, each with the bad input that it must fail: `scan-sim`, `xcheck`, `xcheck-gates`, `utilization`, `antenna` and `pads` beside the chip's sign-off, `flat-timing` and `current-density` after it |
| `make handoff` | the hand-off views of both routed levels into `build/handoff/`, with a manifest and consistency checks ([doc/integration.rst](doc/integration.rst)) |
| `make docs` | the chip and lane pictures, the pad list and the bond diagram, from the routed layouts |
| `make correlate` | the flow's routed chip timing against sign-off's, endpoint by endpoint in each mode |
| `make cells-by-unit`, `make mutant-equiv` | standard cells by unit from synthesis; the equivalence proofs of surviving mutants |
| `make xcheck`, `make scan-sim`, `make equiv-lane`, `make flat-timing`, `make antenna`, `make pads`, ... | the project's own checks, one at a time (see [tests/README.rst](tests/README.rst)) |

`.ci/run` installs what the build needs and runs `make test`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): pins, SPI frames, registers, resets and the outcome of requests that meet
- [doc/integration.rst](doc/integration.rst) and [doc/pads.rst](doc/pads.rst): hand-off views, supplies, reset, clocks, modes and scan test timing; the pad list, bond table and bond diagram
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan, their fixes and the tests that cover them
- `runs/`: records of the runs that decided something
