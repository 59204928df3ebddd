Frame reset and MISO register
=============================

Two misses of the first chip sign-off runs needed changes to the RTL and
the scan stitch. Both were rebuilt by ``make chip`` at commit 0d682c3 and
judged by ``signoff run signoff/osoyoos_corr.toml --only
crossings,slack,clocks,routing``.

Frame reset
-----------

The crossings check failed the chip's reset entry::

    fail reset/RST_N: RST_N to u_core.u_spi_port.count_q[0]: stage 1 of 2
    (u_core.u_spi_port.count_q[0]) must feed one flip-flop of its own clock
    and nothing else, ... and 69 more

The SPI frame registers were cleared by ``RST_N && !CS_N``, so the raw chip
reset reached 76 registers of the SCLK domain without a synchronizer. The
SPI domain's own synchronized reset could not take its place, because it is
released by the first two SCLK edges of the first frame. The frame logic is
now cleared by CS_N alone, and the host must hold CS_N high while RST_N is
low (``doc/interface.rst``, Resets). The test-mode select is a kit mux
(``u_frame_reset_select``), since the first attempt with a plain
conditional was synthesized into an ``o21ai`` gate and the check still
followed RST_N through it. The RTL bench passes all 16 items with the change.

MISO register in scan
---------------------

``u_core.u_spi_port.miso_q`` takes the falling SCLK edge, which in scan
shift is the falling CORE_CLK edge. In a chain it missed shift-mode setup
from ``SCAN_EN`` by 1.114 ns at the slow corner, and it made chain 3 one
shift shorter than its flop count. The flow now keeps it out of scan
(``::scan(keep_out)`` in ``flow/osoyoos_corr/setup.tcl``); the floorplan
check counts it as a flop kept out by name. Its D input, ``out_q``, is still
on a chain.

With one flop fewer, the location split put the sample and SPI domains'
flops into one quarter, which the stitch refuses. Each clock root other
than the core clock now goes whole to one chain, the one where its median
lies or the nearest free one, and the core-clock flops fill each chain to
its quarter.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - crossings, reset/RST_N
     - fail, 76 frame registers
     - pass
   * - setup, shift mode, slow corner
     - -1.114 ns
     - +1.717 ns
   * - setup, func and BIST, slow corner
     - +0.809 ns
     - +0.221 ns
   * - hold, worst mode and corner
     - +0.073 ns
     - +0.034 ns (shift, fast)
   * - chains (top flops)
     - 664, 664, 664, 663
     - 664, 664, 663, 664
   * - ``make scan-sim`` on the routed chip
     - chain 3 one shift short
     - pass, every chain

The functional setup slack fell by 0.59 ns between the two layouts, with
the same constraints; its path was not yet read. The routing check also
passed its top-layer item, since the chip's signal ports now stand on the
Metal5 plate of their bond pads.
