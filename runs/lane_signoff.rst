Lane sign-off
=============

The first whole sign-off run of the lane was ``signoff run signoff/corr_lane.toml --record -j 8`` on the layout of commit e5bb1ec and the bench of commit 2467a0f. It wrote ``runs/signoff.csv``. The verdict was::

    SIGNOFF FAIL corr_lane (not signed off): 27 passed; failed: gatesim

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.734 ns
   * - hold slack
     - +0.121 ns
   * - cells
     - 5,611
   * - cell area
     - 145,710 um2
   * - core area
     - 338,030 um2
   * - power on the workload
     - 6.20 mW

Every layout, timing, deck and logic group passed, DRC and LVS among them. Gate simulation failed all 22 items. Each run stops at the first register read over SPI::

    ERROR 5281.0 ns (workload): ID reads 0000000000000000
    ERROR 15041.0 ns (workload): power-on: CHAN_ENABLE 00009e3de293cb84 after reset

The same compiled bench passes when it starts from zeros (``+verilator+rand+reset+0``) and fails from a random start, so the first access depends on state that the reset does not set in that simulation. An earlier run of the same check had RST_N low from time 0, so that it never fell and the SPI domain, whose clock does not run during reset, was never cleared; the bench now gives RST_N a falling edge at 1 ns, and the failure stayed. The cause is not found yet, and the row stands in ``signoff/pending``.
