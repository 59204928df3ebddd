Layouts that sign-off could not read
====================================

The first sign-off runs of the layout group on the three-taps layouts
stopped before any check of the lane and failed the chip's power, drop and
antenna checks. This record gives the causes and what the flow does now.

Technology view
---------------

Sign-off reads the platform's technology view, and the flow read the kit's.
The two name their top via rules differently, so the lane's DEF did not
read back::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The kit's view has ``viaTop1Array`` and ``viaTop2Array`` where the platform's
has ``viagen56`` and ``viagen67``, and the two also differ in a TopMetal
pitch, a spacing table and a wire extension. The flow now reads the
platform's technology, cell and memory views at every stage and in the GDS
merge and the pictures, as sign-off does. The pads and their views stay the
kit's.

Names shared by a net and an instance
-------------------------------------

The chip's netlist did not build for the power run::

    ERROR: Cannot add cell `\chain0_lane_out' because a signal with the same
    name was already created

The clock step and the scan output buffers had named a new buffer and its
output net alike, and 469 nets then also read as unextracted. Every net that
the flow makes now ends in ``_net``, or has a name of its own.

Antenna at a lane input
-----------------------

::

    fail nets: 1 nets break an antenna rule: u_core.u_block_receiver.data_q[35]
    on Metal3 at u_core.u_lane3/smp_data[35] (ratio 274.89, at most 200.00)

The lane's abstract gives no gate area, so the router's own antenna repair
could not see this net. The chip's routing step now puts a
``sg13g2_antennanp`` beside each lane input (684 in all) ahead of global
routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - group
     - before
     - after
   * - corr_lane
     - timing, layout
     - no check could run
     - 15 of 15 groups pass
   * - osoyoos_corr
     - antenna
     - 1 net at ratio 274.89
     - pass
   * - osoyoos_corr
     - power, ir
     - netlist did not build
     - pass
   * - osoyoos_corr
     - parasitics
     - 469 nets without parasitics
     - pass

The lane's configuration names the pad cells of the chip bench with a model
only, and sign-off stops on it (``macro sg13g2_IOPadIn: there is no file (no
lef given)``). The lane was therefore run on a copy of
``signoff/corr_lane.toml`` outside the repository in which the six pad
entries also name the kit's LEF, GDS and Liberty, as the chip's do. Nothing
else in the copy differed.

The lane's DRC and LVS groups (``--only drc,lvs`` on the same copy) pass, on
a ``final.def`` whose SHA-256 equals that of the last lane build. The GDS was
written again since from that DEF. The chip's DRC and LVS were not run.
