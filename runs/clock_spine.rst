Core clock spine
================

The chip's core clock was first built by the tree builder from the
``CORE_CLK`` pad alone. It reached the lanes, the top's registers and the
memories with 1.73 ns of skew in the five-tap run, where the plan allows
0.6 ns, and the memories were not clocked ahead of their registers. The
clock step of the chip (``flow/osoyoos_corr/cts.tcl``) now builds the
structure of the plan, and this record gives its figures at three taps.

Structure
---------

The core clock net is split into the four lanes, the three memories, the two
test inputs of the clock muxes and the top's own sinks. A spine of
``sg13g2_buf_16`` cells is placed half way across the west channel
(x = 488.9 um), with one node at the height of each lane's clock pin and one
at the foot of the top region. Each lane node drives a ``sg13g2_buf_8`` tap
8 um west of the lane's ``clk`` pin. The top node drives the root of the
top's tree, the memories' tap and one tap for each clock mux. The spine and
tap nets get a rule of double width and spacing, and the chip's clock nets
above the leaves are routed on Metal4 and Metal5 (``set_routing_layers
-clock``), so the spine runs up Metal4 with Metal5 jogs and taps. The short
nets at the spine's top node stay on Metal2 and Metal3.

The tree builder is then given the top's nets, the nets behind its clock
gates, the nets behind the two muxes and the memories' net. It balances each
given net alone, so the registers behind a clock gate came one gate and one
subtree later than those on the free branches (0.94 ns apart). The step
therefore delays every branch that comes early, as high in the tree as all
its registers allow, and moves the registers that share a net with a later
gate onto a delayed net of their own. Then the taps are delayed until each
lane's ``clk`` pin arrives by the lane's insertion ahead of the top's mean.
The insertion is the middle of the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the lane's slow view (0.69 ns in the last
run). The memories' tap is delayed until it leads the top's mean by
0.4 ns. Each round measures what one delay buffer gave, and the next
corrects the guess.

Figures
-------

Arrivals at the slow corner on the routed chip, with extracted wires, from
the ``CORE_CLK`` port with its board driver (the flow's timer, after the last
run of ``make chip-route``):

.. list-table::
   :header-rows: 1

   * - sinks
     - least (ns)
     - median (ns)
     - largest (ns)
   * - top registers on ``core_clk`` (2,355)
     - 4.730
     - 4.823
     - 5.082
   * - lane ``clk`` pins, plus 0.69 ns of lane insertion
     - 4.796
     - 4.842
     - 4.897
   * - lead of the memory clocks on the median
     - 0.463
     - 0.466
     - 0.468
   * - ``sample_clk`` registers (140)
     - 3.573
     - 3.652
     - 3.672
   * - ``spi_clk`` registers on the rising edge (160)
     - 3.989
     - 4.083
     - 4.163

The build added 289 delay buffers inside the trees, 30 split nets, 52
buffers on the taps and 6 spine cells. The step writes the figures of its own
estimate to ``build/osoyoos_corr/clock.rpt``. The lane's two memories are
fed the same way inside the lane, from a tap at its clock port with three
delay buffers, and lead the lane's registers by 0.384 ns.

Sign-off (``signoff run signoff/osoyoos_corr.toml --only timing,layout``)
reads a clock latency of 2.884 ns, a clock skew of 1.324 ns and a largest
clock-pin slew of 127.2 ps at the typical corner, against 150 ps, and its
clocks group passes. Its skew figure was 0.782 ns on the layout before the
last change of the chain order, with the same tree builder settings. It was
not broken down here, so which pins set it is not known; it is well over
the plan's 0.6 ns. One run in between failed that slew limit at
``chain1_lane_lockup/GATE_N`` (162.5 ps), while the latch hung on the lane's
tap far from the tap itself; that latch is back on a top leaf now.

.. list-table:: Chip timing, slow corner
   :header-rows: 1

   * - stage
     - five taps, stock tree: WNS / TNS (ns)
     - three taps, spine: WNS / TNS (ns)
   * - placement, flow
     - -2.117 / -2.500
     - +0.251 / 0
   * - clock tree, flow
     - -1.582 / -1.582
     - +0.822 / 0
   * - routing, flow
     - -2.909 / -3.784
     - -0.294 / -0.649
   * - sign-off, functional and BIST
     - not run
     - +0.809 setup, +0.073 hold

Global routing left no edge over its full capacity. Against the adjusted
capacity (0.65 on Metal2, 0.5 on Metal3, 0.15 above) 561 gcell edges of the
chip were over by 1,061 tracks and 1,721 of the lane by 3,349, all with free
tracks, and detailed routing ended with no violation at either level.

The flow's routed figure is set by ``chain3_lane_lockup`` into lane 3
(-0.294 ns) and ``SCAN_OUT[1]`` against its 12 ns bound (-0.153 ns). Both
pass in sign-off. The flow's extraction puts 1.62 pF of wire on every pad's
input net, between the port on the bond pad and the pad cell, where sign-off
reads 0.2 pF in all. The ``CORE_CLK`` port then takes 2.1 ns to rise and
longer to fall in the flow, so every path that counts the clock's falling
edge or its latency against a fixed bound reads low there. The cause of the
1.62 pF was not found.

Scan shift
----------

In scan shift the sample and SPI registers run on ``CORE_CLK`` through the
muxes, so the crossings of the functional mode become paths of one clock. The
first sign-off run on the spine missed hold in shift on 36 paths, worst
-0.544 ns from ``u_core.u_reg_file.rsp_toggle_q`` into
``u_core.u_spi_port.u_rsp_sync.meta_q``. The test inputs of the muxes have
their own taps for that reason, and the clock step ends with a repair of
slew, load and hold under the shift constraints. Every later sign-off run had
no hold miss in shift. With the mux taps on the spine's top node the SPI
registers still come about 0.1 ns after the top's mean in shift (the step's
estimate, ``u_spi_clock_mux_shift_ns`` against ``top_mean_ns``), since no
tap is earlier.

The flow earlier freed ``SCAN_EN`` during the functional hold repair with an
input delay of 0 ns, which put six ``sg13g2_dlygate4sd3_1`` cells (3.8 ns)
behind its pad. The chip now repairs those paths under the shift
constraints only, where the tester holds ``SCAN_EN`` for a quarter period.
The one shift path that still misses, ``SCAN_EN`` into the scan enable of
the MISO register on the falling edge, is explained in ``signoff/pending``.

What was not done
-----------------

Flat timing of the chip with the lanes' netlists was not run, so the skew
and arrivals above count the lanes by their views, and the project's own
skew measurement on flat timing is still to be made. Sign-off's skew figure
was not broken down. The spine was not simulated.
