Flow and sign-off timing of the chip
====================================

Closure of the chip (``osoyoos_corr``) is judged on the route stage's own
timing report, ``build/osoyoos_corr/route_timing.rpt``, so that report must
read what sign-off reads on the same layout. ``make correlate`` compares the
two on the routed chip.

Running the comparison
----------------------

``make correlate`` reads the routed chip as it stands and never rebuilds
it. It runs ``flow/osoyoos_corr/correlate.tcl`` once for each mode and
corner, setup at the slow corner and hold at the fast corner in function,
scan shift and BIST mode. Each session holds one corner only. It reads the
routed database as the route stage does, with that corner's cell, memory
and I/O libraries, the lane's view of the corner and the bond pad view
(``build/osoyoos_corr/views/bondpad_70x70_<corner>.lib``), the mode's
constraints, propagated clocks, the extraction of ``extract_routed`` and the
stage reports' derate of 5% on cells and wires. It writes the worst path of
every endpoint, worst first, to
``build/osoyoos_corr/correlate/<mode>_<corner>_{setup,hold}.tsv``, and the
five worst paths of each path group, in the layout of sign-off's path
report, to the ``.rpt`` of the same name.

``flow/correlate.py`` then matches the flow's endpoints with sign-off's in
``build/signoff/osoyoos_corr/timing/<mode>/<corner>/``. Sign-off's
``setup.rpt`` and ``hold.rpt`` hold only five paths of each path group, so
the slack of any other endpoint is taken from the ``slack`` rows of
``sta.tsv`` in the same folder. Each table in
``build/osoyoos_corr/correlate/report.txt`` lists the worst ten endpoints of
the flow and of sign-off, with both slacks, their difference and the source
of sign-off's figure. It marks differences over 50 ps (``DIFF``), and
startpoints that differ by instance (``START``). The worst slack of each
side is given as well. A difference is reported and does not fail the
target. The target fails when a file is missing, a path report or table
cannot be parsed, or sign-off's reports are older than
``build/osoyoos_corr/final.def``. Each of these was seen to fail once: the
stale case on the layout of 14:57 before sign-off was refreshed, and a
missing ``hold.rpt``, a slack line without its value and a path of the
wrong type on copies of sign-off's reports.

Pad nets counted as wire
------------------------

Before the fix, the route stage read -0.69 ns at the slow corner in function
mode where sign-off read about +0.5 ns. The 24 signal ports reach their I/O
cells and bond pads by abutment, and these nets have no routed wire. The
extraction still counted the metal of the port, the I/O cell pin and the
bond pad pin as wire. From the flow's SPEF of the present layout
(``build/osoyoos_corr/extracted.spef``)::

    *D_NET *12 1.61992
    *CAP
    1 RST_N 0.379013
    2 *29793:pad 0.93321
    3 *30037:pad 0.307702

Each of the 24 pad nets carries the same 1.62 pF, ``CORE_CLK`` among them. The board
driver of the constraints (``sg13g2_buf_4``) then drove about 1.8 pF at the
``CORE_CLK`` port, with a slew of 2.83 ns rising and 2.35 ns falling. The
slow falling input cost the I/O cell 2.3 ns. The worst path launched from
the falling edge at a lockup latch and was captured on the rising edge at
the lane, so this delay came into the launch clock alone. A session set up
as the route stage was before the fix (both corners, plain extraction),
rerun on the present route database, gives::

    Startpoint: chain0_lane_lockup (negative level-sensitive latch clocked by core_clk)
    Endpoint: u_core.u_lane0 (rising edge-triggered flip-flop clocked by core_clk)
       1.853    2.349    1.815    5.574 v CORE_CLK (in)
       0.023    0.203    2.317    7.891 v u_pad_CORE_CLK/p2c (sg13g2_IOPadIn)
       1.815    2.827    1.883    9.401 ^ CORE_CLK (in)
       0.021    0.173    0.129    9.530 ^ u_pad_CORE_CLK/p2c (sg13g2_IOPadIn)
                             -0.691   slack (VIOLATED)

Sign-off's extraction leaves these nets out of its SPEF, so only the pins'
own capacitance (0.29 to 0.34 pF with the bond pad view) loads the port.

Fix
---

The route stage now calls ``extract_routed`` (``flow/common.tcl``). It
extracts as before, writes the SPEF, sets every capacitance of a net
without wires to zero and reads the file back, so that the pads' Liberty
pins alone load those nets. The session note reads ``24 nets without wires
keep no extracted capacitance``.

.. list-table::
   :header-rows: 1

   * - timing, function mode, slow corner
     - worst setup slack (ns)
     - path
   * - flow before the fix (rerun on the present route database)
     - -0.691
     - ``chain0_lane_lockup`` to ``u_lane0/scan_in``
   * - route stage after the fix (``route_timing.rpt``)
     - +0.498
     - the same
   * - ``make correlate`` session
     - +0.445
     - the same
   * - sign-off (``signoff run ... --only slack,clocks``, 15:08)
     - +0.446
     - ``chain1_lane_lockup`` to ``u_lane1/scan_in``

The route stage reads 53 ps more than the correlation session on this
path because it does not read the bond pad view. Its 0.1 pF adds to the
load on the ``CORE_CLK`` port. The correlation session without that view
gives +0.498 ns, exactly the stage's figure.

Worst ten endpoints
-------------------

From ``make correlate`` on the layout of 14:57, against sign-off's refresh
of 15:08. Each table holds the worst ten endpoints of the flow and the
worst ten of sign-off, ordered by sign-off's slack. A difference over 50 ps
is marked (1).

Setup at the slow corner, function mode. BIST mode gives the same twelve
endpoints with the same figures:

====================================================  =========  =============  =======================
endpoint                                              flow (ns)  sign-off (ns)  flow less sign-off (ns)
====================================================  =========  =============  =======================
``u_lane1/scan_in``                                   +0.482     +0.446         +0.036
``u_lane0/scan_in``                                   +0.445     +0.460         -0.015
``u_epoch_timer.pin_q$_DFFE_PN0P_/D``                 +0.963     +0.659         +0.304 (1)
``u_epoch_timer.pin_count_q[1]$_DFFE_PN0P_/D``        +1.007     +0.702         +0.305 (1)
``u_epoch_timer.pin_count_q[0]$_DFFE_PN0P_/D``        +1.015     +0.711         +0.305 (1)
``u_epoch_timer.u_length_gate.u_cell/GATE``           +1.007     +0.714         +0.293 (1)
``u_lane2/scan_in``                                   +0.763     +0.735         +0.029
``u_lane3/scan_in``                                   +0.787     +0.781         +0.006
``discriminator.abs_quadrature_q[12]$_DFF_P_/D``      +0.962     +0.834         +0.128 (1)
``discriminator.g_entry[2].prompt_q_q[3]$_DFF_P_/D``  +1.201     +0.852         +0.350 (1)
``discriminator.g_entry[0].error_q[16]$_DFF_P_/D``    +1.008     +1.222         -0.214 (1)
``discriminator.g_entry[0].error_q[15]$_DFF_P_/D``    +1.015     +1.230         -0.215 (1)
====================================================  =========  =============  =======================

Setup at the slow corner, scan shift:

=================================================  =========  =============  =======================
endpoint                                           flow (ns)  sign-off (ns)  flow less sign-off (ns)
=================================================  =========  =============  =======================
``MISO``                                           +2.014     +1.885         +0.129 (1)
``u_dump_stage.g_lane[0].u_gate.u_cell/SCE``       +15.240    +15.260        -0.021
``u_dump_stage.g_lane[0].data_q[59]$_DFF_P_/SCE``  +15.366    +15.422        -0.057 (1)
``u_dump_stage.g_lane[0].data_q[22]$_DFF_P_/SCE``  +15.366    +15.423        -0.057 (1)
``u_dump_stage.g_lane[0].data_q[53]$_DFF_P_/SCE``  +15.366    +15.423        -0.057 (1)
``u_dump_stage.g_lane[0].data_q[23]$_DFF_P_/SCE``  +15.368    +15.424        -0.057 (1)
``u_dump_stage.g_lane[0].data_q[63]$_DFF_P_/SCE``  +15.368    +15.424        -0.057 (1)
``u_dump_stage.g_lane[0].data_q[2]$_DFF_P_/SCE``   +15.368    +15.425        -0.057 (1)
``u_dump_stage.g_lane[1].data_q[29]$_DFF_P_/SCE``  +15.577    +15.641        -0.064 (1)
``u_dump_stage.g_lane[1].data_q[35]$_DFF_P_/SCE``  +15.577    +15.641        -0.064 (1)
=================================================  =========  =============  =======================

Hold at the fast corner, function mode:

==================================  =========  =============  =======================
endpoint                            flow (ns)  sign-off (ns)  flow less sign-off (ns)
==================================  =========  =============  =======================
``u_epoch_ram0.u_macro/A_DIN[28]``  +0.106     +0.127         -0.021
``u_epoch_ram0.u_macro/A_DIN[11]``  +0.144     +0.128         +0.016
``u_epoch_ram1.u_macro/A_DIN[11]``  +0.145     +0.129         +0.016
``u_epoch_ram1.u_macro/A_DIN[28]``  +0.108     +0.130         -0.022
``u_epoch_ram0.u_macro/A_DIN[8]``   +0.145     +0.142         +0.004
``u_epoch_ram1.u_macro/A_DIN[8]``   +0.146     +0.143         +0.003
``u_epoch_ram0.u_macro/A_DIN[7]``   +0.151     +0.147         +0.004
``u_epoch_ram0.u_macro/A_DIN[4]``   +0.155     +0.147         +0.008
``u_epoch_ram1.u_macro/A_DIN[7]``   +0.152     +0.148         +0.004
``u_epoch_ram1.u_macro/A_DIN[4]``   +0.157     +0.149         +0.008
``u_epoch_ram0.u_macro/A_DIN[30]``  +0.157     +0.153         +0.003
==================================  =========  =============  =======================

Hold at the fast corner, scan shift:

=========================================  =========  =============  =======================
endpoint                                   flow (ns)  sign-off (ns)  flow less sign-off (ns)
=========================================  =========  =============  =======================
``u_reg_file.cmd_addr_q[10]$_DFF_PN0_/D``  +0.113     +0.114         -0.001
``u_reg_file.cmd_addr_q[5]$_DFF_PN0_/D``   +0.111     +0.114         -0.003
``u_block_receiver.data_q[9]$_DFF_P_/D``   +0.169     +0.117         +0.053 (1)
``u_block_receiver.data_q[5]$_DFF_P_/D``   +0.171     +0.122         +0.049
``u_block_receiver.data_q[18]$_DFF_P_/D``  +0.171     +0.123         +0.048
``u_block_receiver.data_q[26]$_DFF_P_/D``  +0.174     +0.124         +0.051 (1)
``u_block_receiver.data_q[23]$_DFF_P_/D``  +0.172     +0.124         +0.048
``u_block_receiver.data_q[14]$_DFF_P_/D``  +0.173     +0.124         +0.049
``u_reg_file.cmd_addr_q[3]$_DFF_PN0_/D``   +0.120     +0.124         -0.004
``u_block_receiver.data_q[24]$_DFF_P_/D``  +0.176     +0.125         +0.052 (1)
``u_reg_file.cmd_addr_q[2]$_DFF_PN0_/D``   +0.124     +0.126         -0.002
``u_epoch_ram0.u_macro/A_DIN[28]``         +0.106     +0.127         -0.021
``u_epoch_ram0.u_macro/A_DIN[11]``         +0.144     +0.128         +0.016
``u_epoch_ram1.u_macro/A_DIN[28]``         +0.108     +0.130         -0.022
``u_reg_file.cmd_addr_q[15]$_DFF_PN0_/D``  +0.133     +0.132         +0.000
``u_reg_file.cmd_addr_q[1]$_DFF_PN0_/D``   +0.145     +0.144         +0.001
``u_reg_file.cmd_addr_q[8]$_DFF_PN0_/D``   +0.145     +0.148         -0.004
=========================================  =========  =============  =======================

Hold at the fast corner, BIST mode:

=============================================  =========  =============  =======================
endpoint                                       flow (ns)  sign-off (ns)  flow less sign-off (ns)
=============================================  =========  =============  =======================
``u_epoch_ram0.u_macro/A_BIST_ADDR[0]``        +0.190     +0.169         +0.022
``u_param_ram.u_macro/A_BIST_ADDR[2]``         +0.188     +0.169         +0.019
``u_epoch_ram1.u_macro/A_BIST_ADDR[0]``        +0.192     +0.170         +0.021
``u_reg_file.xfer_q[34]$_DFF_PN0_/SCD``        +0.182     +0.179         +0.003
``u_vector_engine.sum_x_q[7]$_DFF_P_/SCD``     +0.176     +0.181         -0.005
``u_epoch_ram0.u_macro/A_BIST_ADDR[4]``        +0.197     +0.181         +0.016
``u_epoch_ram0.u_macro/A_BIST_ADDR[2]``        +0.204     +0.182         +0.022
``u_reg_file.xfer_q[62]$_DFF_PN0_/SCD``        +0.184     +0.182         +0.001
``u_epoch_ram1.u_macro/A_BIST_ADDR[4]``        +0.198     +0.183         +0.016
``u_epoch_ram1.u_macro/A_BIST_ADDR[2]``        +0.206     +0.184         +0.022
``u_reg_file.xfer_q[41]$_DFF_PN0_/D``          +0.185     +0.185         -0.001
``u_epoch_ram1.rdata_q[55]$_DFF_P_/SCD``       +0.188     +0.187         +0.002
``u_reg_file.xfer_q[22]$_DFF_PN0_/D``          +0.186     +0.187         -0.001
``u_epoch_timer.enable_q[22]$_DFF_PN0_/D``     +0.189     +0.202         -0.013
``u_epoch_timer.enable_q[21]$_DFF_PN0_/D``     +0.188     +0.202         -0.014
``u_vector_engine.age_q[69]$_DFFE_PN0P_/SCD``  +0.185     +0.205         -0.020
=============================================  =========  =============  =======================

The worst slack of the flow and of sign-off agree within 25 ps in five of
the six cases: setup +0.445 against +0.446 ns in function and BIST mode, and
hold +0.106 against +0.127 ns in function mode, +0.106 against +0.114 ns in
scan shift and +0.176 against +0.169 ns in BIST mode. Setup in scan shift
reads +2.014 against +1.885 ns (``MISO``), 129 ps apart and 1.9 ns clear of
the limit. At every endpoint of these tables the startpoint is the same
instance on both sides.

Differences over 50 ps
----------------------

Sign-off's path reports differ from the flow's in three inputs: the
standard-cell library, the parasitics and the timer. Sign-off reads the
platform's copy of the standard-cell Liberty (revision 0.1.3), while the
flow reads the kit's (revision 0.1.4), whose tables and pin capacitances
differ. Sign-off extracts with the kit's rule file and its own via
resistances and scales every capacitance by the corner (``*C_UNIT`` of
1.12 pF at slow, 1 pF at typical, 0.88 pF at fast). Over the nets above
5 fF, its slow-corner net capacitance is a median 1.094 times the flow's
(1.04 to 1.12 between the 10th and 90th percentiles). Sign-off times with
OpenROAD's OpenSTA, the flow with the router's timer. The derate (5% on
cells and wires), CRPR mode (``same_pin``), uncertainty, lane view, I/O
library and bond pad view are the same on both sides, and the slews at the
``CORE_CLK`` port agree within 6 ps in the paths that both path reports
hold.

Each marked endpoint was timed again by a probe session with sign-off's
inputs put in one at a time (scripts and outputs in
``build/correlate_probe``, not kept in the repository). The columns give
the slack after each step. The last matches sign-off's figure within 1 ps
at every endpoint.

==========================================  =========  =======================  ==================  =============
endpoint (mode, corner)                     flow (ns)  with sign-off's library  and its parasitics  and its timer
==========================================  =========  =======================  ==================  =============
``u_epoch_timer.pin_q`` (func, slow)        +0.963     +1.030                   +0.659              +0.659
``abs_quadrature_q[12]`` (func, slow)       +0.962     +1.120                   +0.832              +0.834
``prompt_q_q[3]`` (func, slow)              +1.201     +1.299                   +0.850              +0.852
``error_q[16]`` (func, slow)                +1.008     +1.239                   +1.221              +1.222
``u_lane1/scan_in`` (func, slow)            +0.482     +0.536                   +0.385              +0.446
``u_lane0/scan_in`` (func, slow)            +0.445     +0.481                   +0.402              +0.460
``MISO`` (shift, slow)                      +2.014     +2.038                   +1.886              +1.885
``g_lane[0].data_q[59]/SCE`` (shift, slow)  +15.366    +15.544                  +15.423             +15.422
``g_lane[1].data_q[29]/SCE`` (shift, slow)  +15.577    +15.744                  +15.642             +15.641
``data_q[9]`` hold (shift, fast)            +0.169     +0.193                   +0.118              +0.117
``data_q[26]`` hold (shift, fast)           +0.174     +0.198                   +0.125              +0.124
``data_q[24]`` hold (shift, fast)           +0.176     +0.200                   +0.125              +0.125
==========================================  =========  =======================  ==================  =============

The differences are explained as follows.

- ``u_epoch_timer`` from ``u_lane0/stat_overrun`` (+0.29 to +0.31 ns) and
  ``prompt_q_q[3]`` and ``abs_quadrature_q[12]`` from
  ``u_dump_stage.valid_q[1]`` (+0.13 and +0.35 ns). These paths run through
  weak gates into long nets. On ``pin_q`` the lane output drives 225 fF in
  sign-off against 203 fF in the flow, and the ``sg13g2_nor3_1`` and
  ``sg13g2_nor2b_1`` after it drive 75 to 76 fF against 67 to 69 fF, with
  slews of 0.9 to 1.5 ns. Sign-off's larger capacitance alone costs 0.29 to 0.45 ns.
  Its library gives back 0.07 to 0.16 ns, and the timers agree.
- ``g_entry[0].error_q[15]`` and ``[16]`` (-0.21 ns, the flow pessimistic).
  Nearly all of this is the library (+0.231 ns). The parasitics and the
  timer change it by 20 ps.
- ``MISO`` in scan shift (+0.129 ns). Sign-off's larger capacitance takes
  0.15 ns, and its library gives back 0.02 ns.
- ``SCE`` of the dump stage registers in scan shift (-0.06 ns). Sign-off's
  library gives these paths 0.17 to 0.18 ns, and its capacitance takes 0.10
  to 0.12 ns of it back. These endpoints keep 15 ns of slack.
- Hold at ``u_block_receiver.data_q`` in scan shift (+0.05 ns). Sign-off's
  fast-corner capacitance, scaled by 0.88, takes 0.07 to 0.08 ns of hold
  slack from the paths from ``u_sample_capture.block_q``, and its library
  gives back 0.02 ns.
- The lockup latch paths into ``u_lane0`` and ``u_lane1`` (within 50 ps on
  the whole). These are the one place where the timers differ: the router's
  timer credits 57 ps less clock reconvergence pessimism (0.085 against
  0.143 ns at ``u_lane1``, 0.072 against 0.130 ns at ``u_lane0``) on a path
  launched on the falling edge and captured on the rising edge. The library
  (+0.04 to +0.05 ns) and the parasitics (-0.08 to -0.15 ns) move these
  paths as well, and the three nearly cancel.

Three changes would bring the flow closer, and none of them is made here,
because each changes the stage inputs and needs a rebuild with ``make
chip``: read the standard-cell library that sign-off reads (or have
sign-off read the kit's), extract with the rule file and corner scaling
of sign-off, and read the bond pad view in the route stage.

Not checked
-----------

The comparison covers setup at the slow corner and hold at the fast corner.
Setup at the fast and typical corners and hold at the slow and typical
corners are not compared. Sign-off's figures for endpoints beyond its path
report come from its ``sta.tsv``, without a path to read beside the flow's.
The split into library, parasitics and timer was made only for the twelve
endpoints in the last table, in probe sessions that are not part of
``make correlate``. The before figure is from a session that reproduces the
route stage's set-up before the fix on the present route database. The
figure of the route run that first showed the gap is not kept.

One set of views, corner extraction, bond pad and vias
------------------------------------------------------

The three causes found above were removed, and a fourth was found on the
way:

1. Every step now reads the kit's own Liberty, and sign-off reads the same
   files through ``[[corner]]`` and the memories' ``[[macro]]`` entries
   (``flow/views.mk``).
2. The route stages, the lane's views, the hand-off and the correlation
   read each corner's copy of one extraction with its capacitance scaled as
   sign-off scales it (1.12 at slow, 0.88 at fast).
3. The chip's placement, tree and route stages read the bond pad view.
4. The flow's extraction left the vias out. Sign-off sets each via layer's
   resistance from the technology LEF before it extracts. The database read
   back from a stage holds none, and the flow's SPEF carried a third to a
   fifth of sign-off's wire resistance at equal capacitance (signal nets,
   median 3.2 times; clock nets 5.1 times; ``core_clk_top`` 576 against
   1,065 ohm). ``extract_routed`` now sets the LEF's cut resistances (22 ohm
   a contact, 20 a via, 4 and 2.2 on the top vias) before it extracts, and
   the resistances then agree within 0.5%. The placement estimates take the
   same via resistance.

Results on the layout of commit f1a0bed (``make correlate`` after
``signoff run ... --only slack,clocks,electrical``; the same layout is
release 1.0.1's):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst slack, flow / sign-off (ns)
     - of the worst ten, endpoints over 50 ps apart
   * - function, slow, setup
     - +0.318 / +0.389
     - 7
   * - scan shift, slow, setup
     - +1.854 / +1.856
     - 0
   * - BIST, slow, setup
     - +0.318 / +0.389
     - 7
   * - function, fast, hold
     - +0.111 / +0.116
     - 0
   * - scan shift, fast, hold
     - +0.074 / +0.080
     - 0
   * - BIST, fast, hold
     - +0.155 / +0.154
     - 0

Before, 28 endpoints of the worst ten lists differed by more than 50 ps
(tables above). Every hold and scan-shift endpoint of the worst ten now
lies within 50 ps of sign-off. Seven of the worst ten at the slow corner in function and
BIST mode do not, and in each the flow reads 61 to 77 ps less slack than
sign-off, so the flow errs on the safe side:

- The four lockup-latch paths into the lanes' ``scan_in`` (-0.061 to
  -0.077 ns). They launch on the falling edge and are captured on the
  rising edge. The data arrivals agree within 19 ps (8.343 against 8.324 ns
  at ``u_lane2/scan_in``), and the difference is the clock reconvergence
  pessimism that each timer removes on the shared clock path of opposite
  edges: 0.098 ns in the flow against 0.167 ns in sign-off.
- Three multiplier paths from ``u_multiplier0.a_q[1]`` (-0.072 to -0.077 ns).
  They are not among either side's five worst path reports, so their stages
  were not compared on this layout. On the layout of the run before, the same
  kind of path (``u_multiplier1.a_q[1]`` to ``product_q[29]``) read 0.091 ns
  later data arrival in the flow over its 30 stages, with the launch clock
  0.018 ns later, so the router's timer reads about 3 ps a stage more than
  sign-off's on such long logic paths.

Both are differences of the two timers on the same parasitics and the same
views, and neither is corrected in the flow.
