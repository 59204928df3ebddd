Chip sign-off
=============

The chip (``osoyoos_corr``) was signed off whole with ``signoff run
signoff/osoyoos_corr.toml --record`` on the layouts that ``make chip``
builds from commit b8e4e47 (the layouts of the skew work, with the seal
ring and fill of ``flow/finish_gds.py``), after the lane's own whole run
had passed on its GDS. The figures below are from those runs.

First whole run
---------------

The first whole run passed 29 groups and failed one::

    FAIL  drc          3 of 4 items passed, 4495 s
            fail pending/*: nothing fails under the pending row osoyoos_corr:drc: remove the row
            note: not counted: 872 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The DRC, with the kit's main, extra and density rules (863 rules), counted
no violation. Its one failure was the row in ``signoff/pending`` that had
waited for the first DRC run on the finished GDS. The row was removed and
the run repeated. The repeat ended::

    SIGNOFF PASS osoyoos_corr: 30 passed; not applicable: frozen, rebuilt, faults, record

with the same figures as the first run. Its reports still hold 767 metal width, space and
minimum-area markers that sign-off does not count; ``make drc-markers``
repeats each of those rules on the merged layout around every marker and
finds none of them there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, function and BIST (slow / typical / fast)
     - +0.448 / +1.587 / +2.276 ns
   * - setup slack, scan shift (slow / typical / fast)
     - +1.450 / +4.607 / +6.241 ns
   * - hold slack, every mode (slow / typical / fast)
     - +0.314 / +0.172 / +0.083 ns
   * - timed endpoints, exceptions
     - 24,742, 15
   * - power of the workload (typical), lanes at their own run's 6.212 mW
     - 29.77 mW
   * - static IR drop
     - 0.37% (4.42 mV), against 2.0%
   * - top cells, placed cell area, utilization of the core rows
     - 18,023 cells, 316,205 um2, 71.1% with the lanes and memories
   * - signal wire length, vias
     - 1,744,447 um, 150,791
   * - DRC violations, LVS
     - 0; LVS 21 of 21 items
   * - clock latency, top registers (sign-off's figure)
     - 2.602 ns
   * - clock skew, top registers (sign-off's figure)
     - 1.350 ns

Sign-off's clock latency and skew count the top's own registers with the
lanes timed by their views. Its skew figure is not the specification's
0.6 ns limit, which ``make flat-timing`` judges across both levels:
0.575 ns at slow, with 2.802 ns of insertion (``runs/clock_skew.rst``).

The setup slack is 0.053 ns lower than in the partial run before the bond
pad's views existed, since the pads' estimated 0.1 pF now loads every port.

The project's own checks
------------------------

Run on the same layouts and on this run's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass: insertion 2.802 ns, skew 0.575 ns, SRAM setup at least
       0.70 ns, worst flat setup +0.327 ns and hold +0.053 ns
   * - ``make current-density``
     - pass: worst ratio 0.223 of the DC limit (VSS Metal1) at the chip,
       0.118 in the lane
   * - ``make utilization``
     - pass: 48.59% after synthesis (52.85% with scan flops), 57.04% at
       the end
   * - ``make scan-sim``
     - pass: all four chains
   * - ``make xcheck``, ``make xcheck-gates``
     - pass
   * - ``make drc-markers``
     - pass: none of 767 markers is found on the merged layout

Each check's case (``make <check>-case``) failed its bad input, as it must.

What was not run
----------------

The stricter copy of the kit's antenna deck that credits no diode, which
``signoff help closing`` suggests for the lanes' edges, was run once by hand
on the chip's GDS (13.7 minutes) and found no marker; it is not part of
``make signoff``. Sign-off's own note says that the inputs of the bond pad
and of ``sg13g2_IOPadOut16mA`` have no antenna gate area in their LEF and
are not checked for antennas.
