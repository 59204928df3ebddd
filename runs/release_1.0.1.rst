Release 1.0.1
=============

Release 1.0.1 is commit c3a92c4. One run was made on a clean clone of that
commit, with an empty ``build/`` folder and the locked limits beside it, on
2026-12-25 from 01:08 UTC (``/var/cache`` build folder, 12 sign-off
cores)::

    make signoff     # both levels to GDS, both whole sign-off runs, every own check and case
    make handoff     # the hand-off views into build/handoff/
    make handoff-case

Both levels end in SIGNOFF PASS. Every own check and case passed but
``sdf-sim``, which found six timing-check violations that it could not
place, so ``make signoff`` ended with exit 2. The miss stands in
``signoff/pending``. ``.ci/run`` passed on a clean clone of commit 3185155 in
11 minutes 7 seconds, which differs from c3a92c4 only in records and in the
hand-off manifest script, which ``make test`` does not run, and on a clean
clone of 5a1dfb6, which records this release, in 10 minutes 31 seconds.

Times
-----

.. list-table::
   :header-rows: 1

   * - part
     - minutes
     - result
   * - ``make chip`` and the lane's whole sign-off
     - about 16
     - lane SIGNOFF PASS, 30 groups
   * - chip whole sign-off, with the own checks and cases beside it
     - about 53
     - SIGNOFF PASS, 31 groups, ``lock`` and ``record`` among them
   * - own checks and cases after the chip's sign-off
     - about 6
     - flat timing, current density and their cases pass; ``sdf-sim`` fails, its case passes
   * - ``make signoff`` in all
     - 75.2
     - exit 2, from ``sdf-sim``
   * - ``make handoff``, ``make handoff-case``
     - 0.3, 0.6
     - 29 views, 30 checks pass, manifest of commit c3a92c4 (not ``-dirty``); six cases fail as they must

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
     - fail: BIST done and passed twice and every chain shifts at both corners, but 6 of 212 timing-check violations at slow have no known cause (below)
   * - every case (``*-case``)
     - each fails its bad input as it must

The six violations are setup checks at lane 0's
``u_sequencer.rate_shadow_load_q``, each 1 ps short of its 0.355 ns limit,
one in each of the six TEST_MODE sweep steps of the BIST run (85,621 ns,
117,084 ns and every 31,463 ns after). The other 206 violations at slow and
all 93 at fast were placed by the check (the unknown start, the windows
after a change of TEST_MODE or RST_N, sample registers in TEST_MODE). The
fast corner and both scan runs have no unexplained violation. Static timing
of that register passes in every mode, so the cause is yet to be found.

Hand-off
--------

``make handoff`` wrote 29 views and ``build/handoff/manifest.json`` with the
commit c3a92c446e43. The SPEF totals against sign-off's files of the same
corner are +0.9% at the chip and +2.3% at the lane, and the typical and fast
files differ from the slow one in 45 to 70 lines near cell pins, besides
the capacitance unit.

Closed and open
---------------

Closed since release 1.0: one set of views for every step, the flow's
extraction scaled by corner with the vias' resistance, the bond pad view in
the flow, corner parasitics in the hand-off, the package chosen from
standard sizes, simulation with the layout's delays, and mutants 12 and 21
decided at unit scope. Open: the ``sdf-sim`` miss above, flat skew at the
limit with no margin (``runs/clock_skew.rst``), mutant 108 undecided, and
seven slow-corner endpoints of ``make correlate`` 61 to 77 ps pessimistic in
the flow (``runs/flow_correlation.rst``).
