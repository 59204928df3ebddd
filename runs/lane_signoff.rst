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

The same compiled bench passed from a zero start (``+verilator+rand+reset+0``) and failed from a random one. Two faults of the bench were behind it, and both are mended:

- A simulation from a random start clears an asynchronous reset only on an edge, and a reset synchronizer that starts low gives its domain none. RST_N also started low, and SCLK does not run during reset, so the SPI domain and every gated register kept their power-up values. The bench now pulses RST_N once, lets every synchronizer release (clocking SCLK with CS_N high, which starts no frame), and then gives the reset that counts.
- The stuck-bit run places its fault by the memory's instance name, which the flattened netlist prefixes (``u_u_acc_ram.u_macro``), so no fault was placed there. The memory models now match each dot-separated part of the name in order.

With both, ``signoff run signoff/corr_lane.toml --only bench,gatesim`` passed all 22 gate-simulation items on the synthesized and the final lane netlist. A whole run has not been repeated since.
