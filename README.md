# osoyoos-corr

osoyoos-corr is a 48-channel GPS L1 C/A vector-tracking correlator chip in IHP SG13G2. It takes 2-bit I and Q samples at 16.368 MS/s from an RF front-end, correlates 48 channels in four identical lanes of 12, closes the 1 ms vector tracking loop on chip, and gives a host MCU its epoch sums over SPI. The core clock is 133 MHz. The chip holds about 36,000 standard cells, 11 SRAM macros, full scan in four chains and March C- memory BIST, in a 56-pad ring. The lane (`corr_lane`) is hardened once and placed four times.

<img src="doc/chip_layout.png" width="360" alt="osoyoos-corr placed chip: pad ring, four lanes at the south, three memories at the north-east">

The design is **not signed off**, and the RTL is not frozen. Both levels reach GDS from committed files; no whole sign-off run has been made yet, and the open items stand in [signoff/pending](signoff/pending) with their figures and causes.

## Targets

Measured figures come from the runs named in the last column; `runs/` has their records and [runs/runs.csv](runs/runs.csv) the table of layout runs. Timing figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 225 ps setup uncertainty.

| target (specification) | limit | measured | from |
| --- | --- | --- | --- |
| core clock, lane | 133 MHz (7.518 ns) | +0.734 ns setup, +0.121 ns hold | lane sign-off timing group, `runs/signoff_readback.rst` |
| core clock, chip | 133 MHz (7.518 ns) | func and bist +0.809 ns setup, +0.073 ns hold; shift -1.114 ns on one path into the falling-edge MISO register (open) | chip sign-off timing group, `runs/scan_paths.rst` |
| lane block time | at most 120 core cycles | 110 cycles | `FIGURE lane_block_cycles`, bench run `test=workload` |
| BIST, March C- over 11 macros | within 20,000 cycles, names a failing macro | 2,573 cycles; a stuck bit in lane 2's accumulator memory is named as macro 5 | bench runs `test=bist`, `test=bist +stuck=...` |
| cells | about 31,000 | 35,903 (four lanes of 5,611 and the top), NUM_TAPS 3 | `build/osoyoos_corr/plan.rpt`, `runs/num_taps.rst` |
| starting utilization | 53%, square core | 53%; core 1,663.2 um, die 2,388.96 um | `build/osoyoos_corr/plan.rpt` |
| clock insertion, pad to any flop or macro | at most 3.5 ns | 4.35 to 4.56 ns to the top registers in the flow's timer (open) | `runs/clock_spine.rst` |
| clock skew | at most 0.6 ns | 1.324 ns by sign-off's skew figure (open) | chip sign-off timing group |
| SRAM clocks ahead of their flops | about 0.4 ns | 0.46 ns at the top, 0.384 ns in the lane | `runs/clock_spine.rst` |
| macro paths keep 0.4 ns of setup slack | 0.4 ns | not measured yet | - |
| static IR drop | 1.0% lane, 2.0% chip | chip 0.13%; the lane passes | sign-off layout groups |
| global route | no overflow | 0 at both levels | `runs/runs.csv` |
| DRC and LVS | clean, no waiver | lane clean; chip not run yet (no seal ring or fill yet) | lane sign-off decks |

The lane's first whole sign-off run passed 27 groups and failed gate simulation from random starts, which two bench fixes then cleared (`runs/lane_signoff.rst`); the chip has had its timing, layout and crossings groups only. The figures are from the layouts of commit e5bb1ec. The lane's sign-off groups ran on a copy of its configuration that already held the pad views that `signoff/corr_lane.toml` now names.

## Building

You need the installed sign-off command `signoff` (it judges the design; the project configures it in `signoff/`), the four tools of the flow listed in [tools/README.rst](tools/README.rst), and OpenROAD, KLayout and Verilator. All output goes to `build/`.

| command | what it does |
| --- | --- |
| `make test` | the continuous-integration test: sign-off's lock, design, bench, coverage and mutant checks on both levels, the flow through global placement of both levels, the floorplan check, equivalence of the placed lane and the synthesized chip with their RTL, the four-state check, and sign-off's early checks on both placed levels |
| `make synth` | synthesis of the lane and the chip |
| `make chip` | both levels to GDS, with the lane's LEF and Liberty views |
| `make signoff` | both levels to GDS, then the whole sign-off of each |
| `make xcheck`, `make scan-sim`, `make equiv-lane` | the project's own checks (see [tests/README.rst](tests/README.rst)) |

`.ci/run` installs what the build needs and runs `make test`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): pins, SPI frames, registers, resets and the outcome of requests that meet
- [doc/integration.rst](doc/integration.rst) and [doc/pads.rst](doc/pads.rst): hand-off views, modes and the pad list
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan, their fixes and the tests that cover them
- `runs/`: records of the runs that decided something
