Release 1.0
===========

Release 1.0 was cut at commit 3fff193, but that commit did not pass in one
run: ``make signoff`` on a clean clone of it failed the chip's ``record``
group, and the chip passed only on a repeat after the record was renewed in
commit 3babc50, with the testbench changed again in commit da10f6e. The
first commit on which one ``make signoff`` from a clean clone gave SIGNOFF
PASS at both levels, with every own check and case passing, is e15903f (lane
30 groups, chip 31 with ``lock``, 133 minutes, of which the chip's DRC took
103, with the same figures as below). Release 1.0.1
(``runs/release_1.0.1.rst``) is the first release cut from one commit that
passed in one run.

The closure run of 3fff193 was made on a clean clone of that commit, with an
empty ``build/`` folder, on 2026-12-24 from 15:11 UTC::

    make signoff     # both levels to GDS, both whole sign-off runs, every own check and case
    make handoff     # the hand-off views into build/handoff/

``.ci/run`` ran on a second clean clone of the same commit at the same time
and passed in 14 minutes 24 seconds.

Times
-----

The times come from the run's log and the times of the files it wrote.
The continuous-integration run shared the machine during the first
quarter hour.

.. list-table::
   :header-rows: 1

   * - part
     - from (UTC)
     - minutes
     - result
   * - synthesis and layout of both levels, with the lane's views, the chip's seal ring and fill and the bond pad views (``make chip``)
     - 15:11
     - 9
     - built
   * - lane whole sign-off
     - 15:20
     - 11
     - SIGNOFF PASS, 29 groups
   * - chip whole sign-off (its DRC alone 63 minutes)
     - 15:31
     - 64
     - 29 groups passed, ``record`` failed (below)
   * - own checks and cases beside the chip's sign-off
     - 15:31
     - 15
     - all 12 pass
   * - own checks and cases after the chip's sign-off
     - 16:34
     - 5
     - all 4 pass
   * - ``make signoff`` in all
     - 15:11
     - 87.5
     - exit 2, from the chip's ``record`` group
   * - ``make handoff``
     - 16:38
     - 0.4
     - 29 views, 18 checks pass

Sign-off
--------

The lane ended::

    SIGNOFF PASS corr_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The chip passed 29 groups and failed one::

    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 3.3055e+05, recorded as 3.162e+05 (within 6.32e+03)
    SIGNOFF FAIL osoyoos_corr (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The chip's cell area had grown by 4.5% since the figure was recorded, from
the hold buffers of scan shift at 0.2 ns of margin and the delay cells of
the muxes' test clock taps (commit 3c9f112). The figure was renewed with
``signoff run signoff/osoyoos_corr.toml --only placement --record`` on the
same layout (commit 3babc50), and the chip's whole run was repeated on the
clone with the renewed record; its outcome is given below under Repeat.

The ``lock`` group is not applicable in a clone outside the project's work
area, where the locked limits are not beside it; ``signoff lock`` in the
working tree passes on the same limits files.

.. list-table:: Chip figures of the whole run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, function and BIST, slow / typical / fast
     - +0.446 / +1.566 / +2.244 ns
   * - setup slack, scan shift, slow
     - +1.885 ns
   * - hold slack, fast, function / shift / BIST
     - +0.127 / +0.114 / +0.169 ns
   * - static IR drop
     - 0.37% (4.42 mV)
   * - power, workload at typical
     - 29.82 mW
   * - DRC, main, extra and density rules
     - 0 violations
   * - LVS
     - 21 of 21 items
   * - cells after synthesis, top
     - 13,786
   * - die area
     - 5,725,205 um2, against at most 5,726,000 um2
   * - lines and branches reached by the bench
     - 98.4% and 98.2%
   * - mutants caught, all and in control logic
     - 93.3% and 90.0%

The lane read +0.713 ns of setup and +0.106 ns of hold, 0.04% of IR drop,
6.21 mW, no DRC violation and a die of 345,199 um2, against at most
345,300 um2.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim``
     - chains of 2,041, 2,041, 2,040 and 2,041 flops each shift their pattern through at 25 MHz
   * - ``xcheck``, ``xcheck-gates``
     - pass
   * - ``utilization``
     - 48.59% after synthesis, 57.55% in the final layouts
   * - ``antenna``
     - no marker of the stricter deck on the chip's GDS, in 12.7 minutes
   * - ``pads``
     - the pin order keeps the specified sides
   * - ``flat-timing``
     - insertion 2.820 ns, skew 0.584 ns at slow and 0.297 ns at fast in every mode; setup +0.339 ns, hold +0.086 ns (scan shift, fast); SRAM leads 0.33 to 0.45 ns at the top and 0.35 to 0.40 ns in the lanes; SRAM setup at least 0.703 ns
   * - ``current-density``
     - worst 0.223 of the limit at the chip, 0.118 in the lane
   * - each check's case
     - fails its bad input, as it must

Hand-off views
--------------

``make handoff`` wrote 29 views and ``manifest.json`` into
``build/handoff/``: both GDS files, the chip's and the lane's LEF, Liberty
views of both levels at the slow, typical and fast corners, the routed
netlists of both levels with and without supplies, SPEF of both levels at
each corner, the SDC files of each mode at both levels and the pad list. All
18 consistency checks passed, with the figures of
``doc/integration.rst``. The manifest names the commit as 3fff193 with
``-dirty``, because the renewed ``runs/signoff.csv`` stood in the clone
when it ran; no input of the views had changed.

Repeat
------

The chip's whole run was repeated on the same clone and layout with the
renewed record (``signoff run signoff/osoyoos_corr.toml -j 8 --out
build/signoff/osoyoos_corr.repeat``, 16:38 to 17:50 UTC, 72 minutes, its
DRC 72 minutes beside other jobs). It ended::

    PASS  drc          3 of 3 items passed, 4305 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS osoyoos_corr: 30 passed; not applicable: lock, frozen, rebuilt, faults

with the figures of the first run (setup +0.446 ns, hold +0.114 ns,
29.82 mW). Both levels of release 1.0 are therefore signed off.

After the release
-----------------

Later commits add records and documents, the mutant proofs
(``make mutant-equiv``), the flow-to-sign-off comparison (``make
correlate``) and a BIST run with stuck bits in two memories at once
(commit da10f6e). That run passed in sign-off's bench and gate simulation
on the chip (``signoff ... --only bench,gatesim``) and in the lane's bench,
but not in a whole run of the release.
