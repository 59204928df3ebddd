# osoyoos-corr

osoyoos-corr is a 48-channel GPS L1 C/A vector-tracking correlator chip in IHP SG13G2. It takes 2-bit I and Q samples at 16.368 MS/s from an RF front-end, correlates 48 channels in four identical lanes of 12, closes the 1 ms vector tracking loop on chip, and gives a host MCU its epoch sums over SPI. The core clock is 133 MHz. The chip holds about 36,000 standard cells after synthesis, 11 SRAM macros, full scan in four chains and March C- memory BIST, in a 56-pad ring. The lane (`corr_lane`) is hardened once and placed four times.

<img src="doc/chip_layout.png" width="360" alt="osoyoos-corr routed chip: pad ring, four lanes at the south, three memories at the north-east">

Both levels are signed off: the lane's whole sign-off run and the chip's each end in SIGNOFF PASS ([runs/chip_signoff.rst](runs/chip_signoff.rst)), and [signoff/pending](signoff/pending) is empty. The RTL is frozen (see below).

## Targets

Measured figures come from the runs named in the last column; `runs/` has their records and [runs/runs.csv](runs/runs.csv) the table of layout runs. Timing figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup uncertainty, unless a corner is named. The layouts are those of commit df748d8 and later, which `make chip` rebuilds.

| target (specification) | limit | measured | from |
| --- | --- | --- | --- |
| core clock, lane | 133 MHz (7.518 ns) | +0.713 ns setup, +0.106 ns hold | lane whole sign-off run, `runs/signoff.csv` |
| core clock, chip | 133 MHz (7.518 ns) | function and BIST +0.448 ns setup; shift +1.450 ns; hold +0.083 ns (fast) | chip whole sign-off run, `runs/chip_signoff.rst` |
| flat timing, both levels | no failing path | setup +0.327 ns, hold +0.053 ns (fast), every mode | `make flat-timing`, `runs/clock_skew.rst` |
| lane block time | at most 120 core cycles | 110 cycles | `FIGURE lane_block_cycles`, bench run `test=workload` |
| BIST, March C- over 11 macros | within 20,000 cycles, names a failing macro | 2,573 cycles; a stuck bit in lane 2's accumulator memory is named | bench runs `test=bist`, `test=bist +stuck=...` |
| cells | about 31,000 | 36,230 after synthesis (four lanes of 5,611 and the top), 48,239 placed with scan, trees and repair; NUM_TAPS 3 | `make utilization`, `runs/num_taps.rst` |
| starting utilization | 53%, square core | 52.85% with scan flops in the plan, 48.59% as synthesized; 57.04% at the end | `make utilization` |
| die and core | from the floorplan script | die 2,392.74 um, core 1,666.98 um square; lane 1,404.96 x 245.70 um | `build/osoyoos_corr/floorplan.rpt` |
| clock insertion, pad to any flop or macro | at most 3.5 ns | 2.802 ns (3.183 ns in scan shift) | `make flat-timing` |
| clock skew over all flops and macros | at most 0.6 ns | 0.575 ns (0.287 ns fast) in function and BIST mode | `make flat-timing`, `runs/clock_skew.rst` |
| SRAM clocks ahead of their flops | about 0.4 ns | 0.32 to 0.39 ns at the top, 0.35 to 0.40 ns in the lanes | `make flat-timing` |
| macro paths keep 0.4 ns of setup slack | 0.4 ns | at least 0.70 ns | `make flat-timing` |
| static IR drop | 1.0% lane, 2.0% chip | chip 0.37% (4.42 mV); the lane passes | sign-off `ir`, `runs/chip_signoff.rst` |
| current density | the technology LEF's DC limits | worst 0.223 of the limit at the chip, 0.118 in the lane | `make current-density` |
| global route | no overflow | none over full capacity at both levels | `build/*/logs/route.log`, `doc/design_review.rst` (DR-9) |
| DRC and LVS | clean, no waiver | both levels clean, with the chip's seal ring and fill and the kit's extra and density rules | sign-off `drc`, `lvs`, `runs/chip_decks.rst` |
| power, workload at typical | none | 29.77 mW (each lane 6.21 mW) | sign-off `power` |
| scan | four chains, each shifts | 2,041, 2,041, 2,040 and 2,041 flops shift a pattern through on the routed netlists | `make scan-sim` |

Sign-off's own `clock_skew_ns` figure for the chip (1.299 ns) counts only the top's registers and is not the limit above; the limit is judged on flat timing, as the specification asks. The flat-timing check holds skew to 0.6 ns in function and BIST mode only; in scan shift, where the SPI and sample registers run on `CORE_CLK` through the clock muxes, it reports 0.957 ns without a limit.

## RTL freeze

The RTL (`rtl/`) is frozen as it stands at commit 0d682c3, its last change. The last changes came from sign-off reports: the SPI frame logic is cleared by CS_N alone, because sign-off's crossings check found RST_N reaching 76 SCLK-domain registers without a synchronizer (`runs/frame_reset_and_miso.rst`). Any later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Building

You need the installed sign-off command `signoff` (it judges the design; the project configures it in `signoff/`), the four tools of the flow listed in [tools/README.rst](tools/README.rst), and OpenROAD, KLayout and Verilator. All output goes to `build/`.

| command | what it does |
| --- | --- |
| `make test` | the continuous-integration test: sign-off's lock, design, bench, coverage and mutant checks on both levels, the flow through global placement of both levels, the floorplan check, equivalence of the placed lane and the synthesized chip with their RTL, the four-state check, and sign-off's early checks on both placed levels |
| `make synth` | synthesis of the lane and the chip |
| `make chip` | both levels to GDS, with the lane's LEF and Liberty views |
| `make signoff` | both levels to GDS, the whole sign-off of each, then the project's own checks (`scan-sim`, `xcheck`, `xcheck-gates`, `flat-timing`, `utilization`, `current-density`, `antenna`), each with the bad input that it must fail |
| `make xcheck`, `make scan-sim`, `make equiv-lane`, `make flat-timing`, ... | the project's own checks, one at a time (see [tests/README.rst](tests/README.rst)) |

`.ci/run` installs what the build needs and runs `make test`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): pins, SPI frames, registers, resets and the outcome of requests that meet
- [doc/integration.rst](doc/integration.rst) and [doc/pads.rst](doc/pads.rst): hand-off views, modes and the pad list
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan, their fixes and the tests that cover them
- `runs/`: records of the runs that decided something
