Release 1.1
===========

Release 1.1 is commit 5aeb0bc: release 1.0.1 with the SAMPLE_LOST interrupt
made as an ECO on its routed chip (``runs/eco_sample_lost.rst``). One run
was made on a clean clone of that commit, with an empty ``build/`` folder
and the locked limits beside it, on 2026-12-25 from 06:56 UTC
(``/var/cache`` build folder, 8 sign-off cores for the released levels and 6
for the ECO chip)::

    make signoff       # both released levels, the ECO chip beside the chip, every own check and case
    make handoff       # the release's views into build/handoff/
    make handoff-case
    make eco-handoff   # the ECO chip's views into build/handoff_eco/

All three levels end in SIGNOFF PASS: the lane with 30 groups, the chip
with 31 and the ECO chip with 32, ``frozen``, ``goals`` and ``record``
among them. Every own check and case passed, the checks run again on the ECO
chip and its mutant check included, and ``make signoff`` ended with exit 0
after 98.9 minutes. ``make handoff`` and ``make eco-handoff`` each wrote 29
views with 30 passing checks and a manifest of commit 5aeb0bc that is not
``-dirty``, and ``make handoff-case`` failed its six spoilt copies as it
must.

Candidates
----------

Two earlier commits were run the same way and are not releases. Commit
db88b6f stopped at the ECO's cone rule, because the shell expanded the
``$_DFF`` suffix of the changed registers' names to nothing. Commit 9d70c7e
ran until the chip's and the ECO's DRC and was then stopped: the lane and 30
of the chip's groups had passed, and the ECO chip had passed 26 groups
(frozen, equivalence, slack, electrical, LVS and gate simulation among
them) but failed ``design``, because its bench had thirteen runs where
sign-off allows twelve. The SAMPLE_LOST checks then moved into the second
part of ``test=overrun`` (commit ec32c8a).

Times
-----

.. list-table::
   :header-rows: 1

   * - part
     - minutes
     - result
   * - ``make chip`` and the lane's whole sign-off
     - about 13
     - lane SIGNOFF PASS, 30 groups
   * - chip whole sign-off, beside it the ECO chip (synthesis, ECO stage,
       GDS, whole sign-off) and the own checks and cases
     - about 69
     - chip SIGNOFF PASS, 31 groups; ECO chip SIGNOFF PASS, 32 groups (its
       DRC alone 60 minutes)
   * - the release's last own checks and cases, beside the ECO chip's own
       checks and mutant check
     - about 17
     - all pass
   * - ``make signoff`` in all
     - 98.9
     - exit 0
   * - ``make handoff``, ``make handoff-case``, ``make eco-handoff``
     - 0.4, 0.7, 0.3
     - 29 views and 30 checks each, manifests of 5aeb0bc (not ``-dirty``); six cases fail as they must

Sign-off
--------

From the run's logs::

    SIGNOFF PASS corr_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS osoyoos_corr: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  frozen       7 of 7 items passed, 482 s
    PASS  drc          3 of 3 items passed, 3612 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS osoyoos_corr_eco: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - chip (release 1.0.1)
     - ECO chip
   * - setup slack, slow (function and BIST)
     - +0.537 ns
     - +0.389 ns
     - +0.390 ns
   * - setup slack, scan shift, slow
     - +13.419 ns
     - +1.856 ns
     - +1.849 ns
   * - hold slack
     - +0.098 ns
     - +0.080 ns
     - +0.084 ns
   * - static IR drop
     - 0.04% (0.49 mV)
     - 0.39% (4.66 mV)
     - 0.39% (4.67 mV)
   * - power, workload at typical
     - 6.56 mW
     - 31.37 mW
     - 31.49 mW
   * - DRC violations, LVS
     - 0
     - 0, 21 of 21 items
     - 0, 21 of 21 items
   * - cells after synthesis, placed
     - 5,611, 7,840
     - 13,786, 19,855
     - 13,869, 19,984
   * - frozen check: cells added, removed, moved, resized; nets rerouted
     - 
     - 
     - 141, 12, 0, 0; 310
   * - coverage (lines, branches); mutants caught (all, control)
     - 99.7%, 98.5%; 26 of 30, 17 of 20
     - 98.4%, 98.2%; 28 of 30, 18 of 20
     - 98.4%, 98.2%; 28 of 30, 18 of 20

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release levels
     - ECO chip
   * - ``scan-sim``
     - pass: 2,041, 2,041, 2,040 and 2,041 flops
     - pass: 2,041, 2,053, 2,040 and 2,041 flops
   * - ``xcheck``, ``xcheck-gates``
     - pass
     - pass, on the patched RTL and on the routed netlists (SCAN_OUT left out)
   * - ``flat-timing``
     - pass
     - pass: insertion 2.888 ns, skew 0.600 / 0.313 ns over 7,892 sinks
   * - ``current-density``, ``sdf-sim``, ``antenna``
     - pass
     - pass
   * - ``utilization``, ``pads``
     - pass
     - not run (pads, pins and outline held by the frozen check)
   * - ``eco-mutants``, ``eco-mutants-case``
     -
     - pass: all 14 mutants caught by ``test=overrun``; the comment-only patch survives
   * - every case (``*-case``)
     - each fails its bad input as it must
     - not repeated

Hand-off
--------

``make handoff`` wrote ``build/handoff/`` with the release 1.0.1 chip and
the lane. ``make eco-handoff`` wrote ``build/handoff_eco/`` with the ECO
chip's GDS, netlists, abstract, timing views and corner SPEF taken from
``build/eco/osoyoos_corr/`` and checked against the ECO's sign-off
parasitics, and the same lane views. Both manifests name commit
5aeb0bc and are not ``-dirty``.

Closed and open
---------------

Closed: the SAMPLE_LOST interrupt as an ECO on the routed chip, with its
patches, bench run, mutants, review, ECO stage, sign-off configuration and
[frozen] table. Open: what release 1.0.1 left open (flat skew at the limit
with no margin, mutant 108, the correlation's seven pessimistic endpoints),
the 518-edge branch of the sample-loss latency, which no simulation without
delays reaches, and the own checks' cases, which were not repeated on the
ECO chip.
