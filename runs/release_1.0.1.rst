Release 1.0.1
=============

Release 1.0.1 is commit bbed889. One run was made on a clean clone of that
commit, with an empty ``build/`` folder and the locked limits beside it, on
2026-12-25 from 03:18 UTC (``/var/cache`` build folder, 8 sign-off
cores)::

    make signoff     # both levels to GDS, both whole sign-off runs, every own check and case
    make handoff     # the hand-off views into build/handoff/
    make handoff-case

Both levels end in SIGNOFF PASS, every own check and case passed, and
``make signoff`` ended with exit 0 after 92.0 minutes. ``make handoff`` wrote
29 views with a manifest of commit bbed889 that is not ``-dirty``, and
``make handoff-case`` failed each of its six spoilt copies as it must.

A first candidate, commit c3a92c4, was run the same way two hours earlier.
Its layouts and every sign-off figure were the same, but ``sdf-sim`` failed
on six timing-check violations that it could not place, so that run ended
with exit 2 and is not a release. The cause was found and the check
corrected (commit 92a5582, below and ``runs/test_results.rst``); bbed889
differs from c3a92c4 in that check, its case, the ECO's scripts and
configuration, which ``make signoff`` did not yet run, and records and
documents. ``.ci/run`` passed on clean clones of 3185155 (11 minutes
7 seconds) and 5a1dfb6 (10 minutes 31 seconds) before the candidate run.

Times
-----

.. list-table::
   :header-rows: 1

   * - part
     - minutes
     - result
   * - ``make chip`` and the lane's whole sign-off
     - about 10
     - lane SIGNOFF PASS, 30 groups
   * - chip whole sign-off, with the own checks and cases beside it
     - about 67
     - SIGNOFF PASS, 31 groups, ``lock`` and ``record`` among them
   * - own checks and cases after the chip's sign-off
     - about 15
     - flat timing, current density, ``sdf-sim`` and their cases pass
   * - ``make signoff`` in all
     - 92.0
     - exit 0
   * - ``make handoff``, ``make handoff-case``
     - 0.4, 0.7
     - 29 views, 30 checks pass, manifest of commit bbed889 (not ``-dirty``); six cases fail as they must

The candidate run of c3a92c4 took 75.2 minutes with 12 sign-off cores.

Sign-off
--------

The lane ended::

    SIGNOFF PASS corr_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS osoyoos_corr: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - chip
   * - setup slack, slow (function and BIST)
     - +0.537 ns
     - +0.389 ns
   * - setup slack, scan shift, slow
     - +13.419 ns
     - +1.856 ns
   * - hold slack
     - +0.098 ns
     - +0.080 ns
   * - static IR drop
     - 0.04% (0.49 mV)
     - 0.39% (4.66 mV)
   * - power, workload at typical
     - 6.56 mW
     - 31.37 mW, the four lanes included
   * - DRC violations, LVS
     - 0
     - 0, 21 of 21 items
   * - cells after synthesis, placed
     - 5,611, 7,840
     - 13,786, 19,855

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim``
     - pass: chains of 2,041, 2,041, 2,040 and 2,041 flops shift through
   * - ``xcheck``, ``xcheck-gates``
     - pass
   * - ``utilization``
     - pass: 48.59% at the start against 53%, 58.28% at the end
   * - ``antenna``
     - pass: no marker with the stricter deck (686 s)
   * - ``pads``
     - pass: pin order kept, every wire within 3.0 mm in the 7 x 7 mm QFN
   * - ``flat-timing``
     - pass: insertion 2.888 ns, skew 0.600 ns at slow and 0.314 ns at fast, setup +0.405 ns, hold +0.080 ns
   * - ``current-density``
     - pass: worst 0.221 of the limit at the chip, 0.113 in the lane
   * - ``sdf-sim``
     - pass: BIST done and passed twice and every chain shifts at both corners; all 212 timing-check violations at slow and 93 at fast placed, six of them at a flop held by its reset (below)
   * - every case (``*-case``)
     - each fails its bad input as it must

The six violations placed by the reset rule are setup checks at lane 0's
``u_sequencer.rate_shadow_load_q``, each 1 ps short of its 0.355 ns limit,
one at each write of TRACK_RESET in the six TEST_MODE sweep steps of the
BIST run (85,621 ns, 117,084 ns and every 31,463 ns after). TRACK_RESET
reaches the lane through two reset synchronizers, which assert at once, and
the flop's own reset pin had fallen 0.5 ns before the clock edge, so the edge
could not change it. Static timing follows no reset assertion through clear
arcs. These six failed the candidate run, before the check knew each flop's
reset intervals. From the run's log::

    sdf: bist slow: 6 a setup or hold check at a clock edge while the flop's RESET_B holds it, after an asynchronous reset assertion (6 setup)
    sdf: PASS, BIST and scan shift at the slow fast corners, every violation sorted
    sdf: case: the violation inside the reset was sorted as reset, the one outside left unexplained

Hand-off
--------

``make handoff`` wrote 29 views and ``build/handoff/manifest.json`` with the
commit bbed889dee7f. The SPEF totals against sign-off's files of the same
corner are +0.9% at the chip and +2.3% at the lane, and the typical and fast
files differ from the slow one in 45 to 70 lines near cell pins, besides
the capacitance unit.

Closed and open
---------------

Closed since release 1.0: one set of views for every step, the flow's
extraction scaled by corner with the vias' resistance, the bond pad view in
the flow, corner parasitics in the hand-off, the package chosen from
standard sizes, simulation with the layout's delays with every violation
placed, and mutants 12 and 21 decided at unit scope. Open: flat skew at the
0.6 ns limit with no margin. The 0.55 ns aimed at was reached on two
layouts, 0.536 ns before the vias' resistance entered the extraction and
0.458 ns after it on a lane that broke its load limits, not on the released
one (``runs/clock_skew.rst``); mutant 108 undecided; and seven slow-corner
endpoints of ``make correlate`` 61 to 77 ps pessimistic in the flow, each
explained (``runs/flow_correlation.rst``).
