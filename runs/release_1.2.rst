Release 1.2
===========

Release 1.2 is commit c5b65f4: the frozen RTL of release 1.1 with both
clock trees rebuilt to the skew and clock power budgets of the
specification (``runs/clock_tree.rst``), the lanes' reset and TEST_MODE pins
fed by trees of their own at the end of the chip's route stage
(``runs/test_release.rst``), and the SAMPLE_LOST ECO made again on the new
routed chip (``runs/eco_sample_lost.rst``). One run was made on a clean
clone of that commit, with an empty ``build/`` folder and the locked limits
beside it, on 2026-12-25 from 19:29 UTC (``/var/cache`` build folder, 8
sign-off cores for the released levels and 6 for the ECO chip)::

    make signoff       # both levels, the ECO chip beside the chip, every own check and case
    make handoff       # the release's views into build/handoff/
    make handoff-case
    make eco-handoff   # the ECO chip's views

``make signoff`` ended with exit 0 after 87.1 minutes, at 20:56 UTC. ``make handoff`` ended
with exit 0, ``make handoff-case`` with exit 0 (its cases failing as they
must) and ``make eco-handoff`` with exit 0; the last ended at 20:57 UTC.

Sign-off
--------

From the run's log::

    SIGNOFF PASS corr_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS osoyoos_corr: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS osoyoos_corr_eco: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - chip
     - ECO chip
   * - setup slack, slow (function and BIST)
     - +0.462 ns
     - +0.358 ns
     - +0.358 ns
   * - setup slack, scan shift, slow
     - +15.834 ns
     - +1.917 ns
     - +1.917 ns
   * - hold slack
     - +0.100 ns
     - +0.019 ns
     - +0.019 ns
   * - static IR drop
     - 0.04%
     - 0.37%
     - 0.37%
   * - power, workload at typical
     - 6.34 mW
     - 29.54 mW
     - 29.65 mW
   * - clock power (``clock_power_mw``)
     - 1.04 mW
     - 2.28 mW
     - 2.30 mW
   * - cells after synthesis, placed
     - 5,611, 7,647
     - 13,786, 20,109
     - 13,869, 20,243

The record of ``runs/signoff.csv`` was renewed for the clock trees' layouts
(the candidate below, commit 74e4d1c) and holds on the release's: the reset
feeds add six buffers and remove two, and move the chip's setup slack from
+0.370 to +0.358 ns, within the record's 2% of the period.

Own checks
----------

From the run's log::

    own: PASS scan-sim (19 s)
    own: PASS xcheck (1 s)
    own: PASS xcheck-gates (1 s)
    own: PASS utilization (2 s)
    own: PASS antenna (547 s)
    own: PASS pads (2 s)
    own: PASS scan-sim-case (19 s)
    own: PASS xcheck-case (1 s)
    own: PASS xcheck-gates-case (1 s)
    own: PASS utilization-case (1 s)
    own: PASS antenna-case (2 s)
    own: PASS pads-case (3 s)
    own: PASS flat-timing (115 s)
    own: PASS current-density (15 s)
    own: PASS sdf-sim (319 s)
    own: PASS test-release (19 s)
    own: PASS flat-timing-case (21 s)
    own: PASS flat-timing-round-case (1 s)
    own: PASS current-density-case (0 s)
    own: PASS sdf-sim-case (111 s)
    own: PASS test-release-case (10 s)
    own: PASS eco scan-sim (17 s)
    own: PASS eco xcheck (1 s)
    own: PASS eco xcheck-gates (4 s)
    own: PASS eco flat-timing (116 s)
    own: PASS eco current-density (15 s)
    own: PASS eco sdf-sim (325 s)
    own: PASS eco test-release (20 s)
    own: PASS eco antenna (513 s)
    own: PASS eco-mutants
    own: PASS eco-mutants-case

``make test-release`` on the release's chip::

    test-release: slow: PASS u_core.u_lane0: 215 registers, recovery 0.163 ns, removal 1.450 ns
    test-release: slow: PASS u_core.u_lane1: 215 registers, recovery 0.180 ns, removal 1.435 ns
    test-release: slow: PASS u_core.u_lane2: 215 registers, recovery 0.193 ns, removal 1.419 ns
    test-release: slow: PASS u_core.u_lane3: 215 registers, recovery 0.166 ns, removal 1.443 ns
    test-release: slow: PASS top: 425 registers, recovery 0.853 ns, removal 0.645 ns
    test-release: fast: PASS u_core.u_lane0: 215 registers, recovery 2.149 ns, removal 1.708 ns
    test-release: fast: PASS u_core.u_lane1: 215 registers, recovery 2.164 ns, removal 1.696 ns
    test-release: fast: PASS u_core.u_lane2: 215 registers, recovery 2.169 ns, removal 1.688 ns
    test-release: fast: PASS u_core.u_lane3: 215 registers, recovery 2.147 ns, removal 1.707 ns
    test-release: fast: PASS top: 425 registers, recovery 2.516 ns, removal 1.339 ns

The open items of flat timing on the release's chip::

    flat: OPEN u_core.u_epoch_ram0.u_macro.clock_lead func slow: 0.278 ns against 0.3 within 0.02 (A_CLK 2.457 ns, register median of top 2.734 ns), listed in signoff/pending
    flat: OPEN u_core.u_param_ram.u_macro.clock_lead func slow: 0.267 ns against 0.3 within 0.02 (A_CLK 2.467 ns, register median of top 2.734 ns), listed in signoff/pending
    flat: OPEN behind_mux.median_offset shift slow: -0.021 ns against within 0.02 (median 2.714 ns), listed in signoff/pending
    flat: OPEN u_core.u_epoch_ram0.u_macro.clock_lead shift slow: 0.277 ns against 0.3 within 0.02 (A_CLK 2.457 ns, register median of top 2.734 ns), listed in signoff/pending
    flat: OPEN u_core.u_param_ram.u_macro.clock_lead shift slow: 0.267 ns against 0.3 within 0.02 (A_CLK 2.467 ns, register median of top 2.734 ns), listed in signoff/pending
    flat: OPEN u_core.u_epoch_ram0.u_macro.clock_lead bist slow: 0.278 ns against 0.3 within 0.02 (A_CLK 2.457 ns, register median of top 2.734 ns), listed in signoff/pending
    flat: OPEN u_core.u_param_ram.u_macro.clock_lead bist slow: 0.267 ns against 0.3 within 0.02 (A_CLK 2.467 ns, register median of top 2.734 ns), listed in signoff/pending

Targets against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1
     - release 1.2
   * - flat skew, slow and fast, every mode, at most 0.50 ns
     - 0.600 / 0.314 ns
     - 0.415 / 0.227 ns
   * - clock power of the chip, at least 20% below 8.21 mW
     - 8.21 mW
     - 6.45 mW (21.4% less)
   * - workload power, below release 1.1's
     - 31.37 mW
     - 29.54 mW
   * - insertion, at most 3.5 ns
     - 2.888 ns
     - 2.825 ns
   * - every SRAM path keeps 0.4 ns of setup slack
     - 0.553 ns
     - 0.487 ns
   * - setup and hold, every mode and corner, both levels and flat
     - pass
     - pass; flat setup +0.405 ns, hold +0.019 ns
   * - slew, load, fanout, IR drop, current density, antennas, DRC, LVS
     - pass
     - pass
   * - TEST_MODE's release of the tracking reset on one edge
     - not timed; the simulation with delays passed
     - recovery slack of the lanes +0.163 ns, the top +0.853 ns at slow

The trim tolerance of the memories' clock leads named above and of the shift
group's median stays open (``signoff/pending``, ``runs/clock_tree.rst``,
``runs/test_release.rst``).

Hand-off
--------

From ``make handoff``::

    handoff: wrote build/handoff/manifest.json: 29 views, 30 checks, commit c5b65f4b67935c4a31b9deafb561fda5be939201

From ``make eco-handoff``::

    handoff: wrote build/handoff_eco/manifest.json: 29 views, 30 checks, commit c5b65f4b67935c4a31b9deafb561fda5be939201

First candidate, commit 74e4d1c
-------------------------------

Commit 74e4d1c had the same clock trees and the same renewed record, but no
reset feeds. One run on a clean clone of it, on 2026-12-25 from 16:31 UTC,
ended with exit 2: all three levels ended in SIGNOFF PASS (the lane with 30
groups, the chip with 31, ``record`` 17 of 17 items, and the ECO chip with
32), every other own check and case passed, but ``make sdf-sim`` failed on
the chip and on the ECO chip::

    own: FAIL sdf-sim
    own: FAIL eco sdf-sim
    make: ECO chip own checks exit code 2

The simulation with the layout's delays sweeps TEST_MODE raised in
successive cycles of the BIST while TRACK_RESET holds the lanes; at the
slow corner, at cycle 1671, lane 0's two memories failed where the other
lanes' passed::

    132.8 us TEST_MODE released TRACK_RESET at cycle 1670 of BIST: fail map 00000000000
    164.2 us TEST_MODE released TRACK_RESET at cycle 1671 of BIST: fail map 00000000011
    ERROR 164218.8 ns (bist): lanes disagree with TEST_MODE raised at cycle 1671 of BIST: fail map 00000000011
    195.7 us TEST_MODE released TRACK_RESET at cycle 1672 of BIST: fail map 00011111111

The cause, traced in ``runs/test_release.rst``: the lanes' ``rst_n`` and
``test_mode`` pins hung on chains of buffers from lane 3 to lane 0, so that
lane 0's registers left reset up to 1.7 ns after lane 3's, and its BIST
collar a clock edge after the others. No mode timed that path. The release
commit feeds those pins by trees of their own and times the release with
``make test-release``, which fails on this candidate's layouts (lanes
-2.598 to -0.789 ns of recovery slack at slow). ``make handoff`` and ``make
handoff-case`` ended with exit 0 on this candidate; ``make eco-handoff``
was not run.
