Test results of the release
===========================

The chip tests its 11 SRAM macros with one March C- controller
(``u_mbist_ctrl``), which the host starts over SPI, and it shifts its flops
through four scan chains, each through a quarter of the top's flops and one
lane. The release was built and signed off with ``make signoff`` on a clean
clone at commit 3fff193, in a build folder of its own (``build/`` below).
The scan bench (``tests/scan/``), ``rtl/`` and ``signoff/`` have not changed
since that commit. The bench (``tb/``) has changed only by the two-fault run
of the stuck-bit section, which was run apart from the release.

The results come from two sources. BIST and the bench's other runs are from
sign-off's gate simulation (the gatesim group of ``signoff run
signoff/osoyoos_corr.toml -j $(SIGNOFF_CORES)`` and of the same command on
``signoff/corr_lane.toml``, both started by ``make signoff``). The scan shift
is from the project's ``make scan-sim``, which ``make signoff`` runs beside
the chip's sign-off. The runs with the layout's delays come from ``make
sdf-sim``, which runs apart from both, after the release, on a copy of its
layouts.

Memory BIST on the final netlists
---------------------------------

Sign-off runs each of the 11 bench runs that ``design.json`` lists on the
synthesized and on the final netlist of each level. The final netlist is
``build/signoff/<level>/layout/final.v``, which sign-off writes from
``build/<level>/final.def``. Every run starts four times, from three random
flop states and from all ones. The chip's group ended::

    PASS  gatesim      22 of 22 items passed, 451 s

and the lane's group passed its 22 items too, each of them from ``seed1``,
``seed2``, ``seed3`` and ``ones``. Note that neither run has both levels as
gates. In the chip's run the lanes are black boxes in the chip's netlist and
are simulated from ``rtl/corr_lane.sv``. In the lane's run all four lanes are
the lane's final netlist inside the chip's RTL. The controller and the top
memories' wrappers are therefore gates only in the first run, and the lane
collars only in the second. The macros themselves are the behavioural models
in ``tb/models/`` in both.

``test=bist`` writes 1 to the BIST register (0x0009) over SPI and counts core
cycles from the edge after the frame's 88th SCLK edge until BIST_DONE rises.
It then reads the BIST register, starts BIST a second time, sweeps a TEST_MODE
release over the lanes' write of w1 at address 63 (``run_test_release``),
pulses RST_N and runs the chip on CORE_CLK alone (``run_test_mode``). On the chip's
final netlist the first random start printed
(``build/signoff/osoyoos_corr/gatesim/final/run.test=bist.seed1.log``)::

    37.2 us BIST done after 2573 core cycles, BIST register 0000000000000006
    FIGURE bist_cycles 2573
    73.4 us BIST done after 2573 core cycles, BIST register 0000000000000006
    101.2 us TEST_MODE released TRACK_RESET at cycle 1668 of BIST: fail map 00000000000
    132.5 us TEST_MODE released TRACK_RESET at cycle 1669 of BIST: fail map 00000000000
    163.9 us TEST_MODE released TRACK_RESET at cycle 1670 of BIST: fail map 00000000000
    195.2 us TEST_MODE released TRACK_RESET at cycle 1671 of BIST: fail map 00000000000
    226.6 us TEST_MODE released TRACK_RESET at cycle 1672 of BIST: fail map 00011111111
    257.9 us TEST_MODE released TRACK_RESET at cycle 1673 of BIST: fail map 00011111111
    305.4 us TEST_MODE capture: 4 EPOCH pulses, 139 blocks dropped
    run bist: 8 words and 0 dumps compared, 0 model blocks, 0 results, 4 EPOCH pulses, 337.2 us
    BENCH PASS

The other three starts printed the same lines, as did the synthesized netlist
and both netlists of the lane. A BIST register of 0x6 is done (bit 1) and
pass (bit 2) with an empty fail map (bits 26..16). The sweep straddles the
write, as the bench requires. A late release fails all eight lane memories
at once and never the top memories.

The bench checks more than it prints. The reads and pins below are compared
in every run, and a mismatch would print an ``ERROR`` line and end in
``BENCH FAIL``. None of the runs printed one.

.. list-table::
   :header-rows: 1

   * - read or pin
     - when
     - required
     - printed
   * - STATUS (0x0007) bit 1
     - after the start
     - 1 (BIST running)
     - no
   * - BIST register bits 1..0
     - after the start
     - running 1, done 0
     - no
   * - BIST_DONE
     - end of the run
     - rises within 40,000 cycles; the count is taken at its rise
     - as the cycle count
   * - cycle count
     - end of each run
     - 2,560 to 3,000, below the specification's 20,000; the second run within 2 cycles of the first
     - 2573 both times
   * - BIST register
     - after BIST_DONE
     - done 1, running 0, pass 1, fail map 0
     - 0000000000000006
   * - IRQ, IRQ_STATUS (0x0005)
     - after BIST_DONE, and after bit 3 is cleared
     - IRQ high and IRQ_STATUS as the model, then IRQ low
     - no
   * - BIST_DONE, BIST register bits 1..0
     - after RST_N
     - BIST_DONE low, bits 0
     - no

``test=bist_track`` starts BIST while five channels track, and writes a second
start while it runs. It requires STATUS bits 2..1 at 11 after the start, BIST
register bits 2..0 at 110 with an empty fail map after BIST_DONE, no new run
from a start while TRACK_RESET is 1, and tracking that matches the model after
the reload. It passed from all four starts on both netlists of both levels.
It prints no BIST figure.

Stuck bit
---------

At commit 3fff193 the bench had one stuck-bit run, ``+test=bist
+stuck=u_lane2.u_acc_ram +stuck_addr=37 +stuck_bit=41 +stuck_value=1``. It
places one fault, in one lane memory. No run of the release placed a fault in
a top memory (``u_param_ram``, ``u_epoch_ram0``, ``u_epoch_ram1``, fail map
bits 8 to 10) or two faults at once, because the bench expected a single fail
map bit for the macro that ``+stuck`` names (``fault_index``).

On the chip's final netlist the run printed (``seed1`` log in
``build/signoff/osoyoos_corr/gatesim/final/``)::

    SRAM osoyoos_corr_tb.dut.u_u_core.u_lane2.u_acc_ram.u_macro.unnamedblk4: bit 41 of word 37 stuck at 1
    37.2 us BIST done after 2573 core cycles, BIST register 0000000000200002
    FIGURE bist_cycles 2573
    73.4 us BIST done after 2573 core cycles, BIST register 0000000000200002
    run bist: 1 words and 0 dumps compared, 0 model blocks, 0 results, 0 EPOCH pulses, 78.6 us
    BENCH PASS

The register reads done, not pass, and fail map 0x020, which is bit 5, lane
2's accumulator memory (``2k+1``). The same lines came from all four starts,
and from the lane's final netlist, where the fault sits in
``u_core.u_lane2.u_u_acc_ram.u_macro``. The stuck run skips the TEST_MODE
sweep and the CORE_CLK run.

A run with two faults, one in a lane memory and one in a top memory, was added
after release 1.0's commit (3fff193), in the commit that adds it. The memory
models take the second fault from ``+stuck2``, ``+stuck2_addr``,
``+stuck2_bit`` and ``+stuck2_value``, which work as the ``+stuck`` arguments
do. The bench expects exactly the OR of the two macros' fail map bits, and
after each BIST run it prints one line for every set bit of the fail map that
it read, with the macro's name. The run is listed after the first stuck run
in ``design.json``, ``designs/corr_lane.json`` and ``tb/runs.txt``::

    +test=bist +stuck=u_lane1.u_state_ram +stuck_addr=12 +stuck_bit=3 +stuck_value=0
        +stuck2=u_epoch_ram1 +stuck2_addr=200 +stuck2_bit=58 +stuck2_value=1

Word 200 lies above the 64 words that the lane collars test, so the fault is
reached only by the top memories' address range. The run was made with
``signoff run signoff/osoyoos_corr.toml -j 4 --only bench,gatesim --out
build/signoff/h_stuck`` on the netlists in the working build folder. On the
chip's final netlist it printed (``seed1`` log in
``build/signoff/h_stuck/gatesim/final/``)::

    SRAM osoyoos_corr_tb.dut.u_u_core.u_epoch_ram1.u_macro.unnamedblk4: bit 58 of word 200 stuck at 1
    SRAM osoyoos_corr_tb.dut.u_u_core.u_lane1.u_state_ram.u_macro.unnamedblk4: bit 3 of word 12 stuck at 0
    37.2 us BIST done after 2573 core cycles, BIST register 0000000004040002
    BIST fail map bit 2: u_lane1.u_state_ram failed
    BIST fail map bit 10: u_epoch_ram1 failed
    FIGURE bist_cycles 2573
    73.4 us BIST done after 2573 core cycles, BIST register 0000000004040002
    BIST fail map bit 2: u_lane1.u_state_ram failed
    BIST fail map bit 10: u_epoch_ram1 failed
    BENCH PASS

The fail map reads 0x404, which is bit 2 (lane 1's state memory, ``2k``) and
bit 10 (``u_epoch_ram1``). The same lines came from all four starts on both
netlists.

.. list-table::
   :header-rows: 1

   * - run
     - group
     - result
   * - ``signoff/osoyoos_corr.toml``, ``build/signoff/h_stuck``
     - bench
     - 17 of 17 items passed, 174 s
   * - ``signoff/osoyoos_corr.toml``, ``build/signoff/h_stuck``
     - gatesim
     - 24 of 24 items passed, 282 s
   * - ``signoff/corr_lane.toml``, ``build/signoff/h_stuck_lane``
     - bench
     - 15 of 15 items passed, 85 s

The earlier runs kept their arguments and passed in the same groups. The
lane's gate simulation was not run with the new run.

The check was seen to fail on two bad inputs, both run in the simulator
(``sim_command``) on the RTL and neither listed. In a scratch copy of the
bench that swaps the fail map indices of ``u_epoch_ram0`` and
``u_epoch_ram1``, the run expected bit 9 where the controller set bit 10::

    ERROR 37188.6 ns (bist): BIST fail map 10000000100, expected 01000000100
    ERROR 73417.8 ns (bist): second BIST fail map 10000000100, expected 01000000100
    BENCH FAIL bist: 2 errors

With ``+stuck2_addr=300`` the unchanged bench expected bit 10, but the model
placed no fault, because word 300 does not exist::

    ERROR 37188.6 ns (bist): BIST fail map 00000000100, expected 10000000100
    BENCH FAIL bist: 2 errors

Note that the models accept an address beyond their last word and print
their placement line for it without placing a fault. Only the fail map
comparison catches such a run.

Scan shift on the routed netlists
---------------------------------

``make scan-sim`` writes the netlists of ``build/corr_lane/route.odb`` and
``build/osoyoos_corr/route.odb``, takes the chain lengths from the two scan
reports (``tests/scan/chain_lengths.py``), and shifts all four chains at once
through both netlists with the kit's cell models, in the four-state
simulator. TEST_MODE and SCAN_EN are held at 1. Each chain gets its own
random pattern (``$urandom`` from seed 1, the bench's default), 2,169 bits
long, which is the longest chain plus 128. A bit counts only after it has
passed the whole chain, and an unknown bit fails the chain as a wrong one
does.

.. list-table::
   :header-rows: 1

   * - chain
     - pads
     - top flops
     - lockup latches
     - lane flops
     - length
     - bits through, wrong, unknown
   * - 0
     - SCAN_IN[0] to SCAN_OUT[0]
     - 664
     - 3
     - 1,377
     - 2,041
     - 129, 0, 0
   * - 1
     - SCAN_IN[1] to SCAN_OUT[1]
     - 664
     - 1
     - 1,377
     - 2,041
     - 129, 0, 0
   * - 2
     - SCAN_IN[2] to SCAN_OUT[2]
     - 663
     - 3
     - 1,377
     - 2,040
     - 130, 0, 0
   * - 3
     - SCAN_IN[3] to SCAN_OUT[3]
     - 664
     - 1
     - 1,377
     - 2,041
     - 129, 0, 0

The shift clock is CORE_CLK at 40 ns (25 MHz, half high). SCAN_IN changes at
the falling edge and SCAN_OUT is taken 1 ns before it. The lockup latches add
no cycle. From ``build/checks/scan/scan.log``::

    scan: chains of 2041, 2041, 2040 and 2041 flops, 2169 shift cycles at 25.0 MHz
    scan: chain 0: 129 bits came out after 2041 flops
    scan: chain 1: 129 bits came out after 2041 flops
    scan: chain 2: 130 bits came out after 2040 flops
    scan: chain 3: 129 bits came out after 2041 flops
    scan: PASS, every chain shifts its pattern through

``make scan-sim-case`` gave chain 1 one flop more than the reports, and the
check failed it, as it must::

    scan: chain 1: 62 wrong and 0 unknown bits after 2042 flops; the pattern came out after 2041
    scan: the check failed chain 1, as it must

Simulation with the layout's delays
-----------------------------------

``make sdf-sim`` simulates both routed netlists together, with the delays of
the layout. ``checks/sdf_write.tcl`` links the chip's final netlist
(``build/signoff/osoyoos_corr/layout/final.v``) with the lane's final netlist
under each of the four lane instances, reads the corner's Liberty of the
standard cells, SRAMs, pads and bond pads, and sign-off's parasitics of both
levels (each lane's with ``read_spef -path``). It gives the ports the
board's drive and 10 pF load and writes one SDF file of the corner with
OpenSTA. The slow corner (1.08 V, 125 C) is simulated with the largest value
of each SDF triple and the fast corner (1.32 V, -40 C, SRAMs at -55 C) with
the smallest.

The simulator of the team annotated these files, so no other simulator was
used. It matched every cell of the SDF and applied every cell delay and
every check of the standard cells. It left out 32 wire delays, fewer than
the 40 at the chip's ports, and the SRAMs' conditional checks (see below). The standard cells run on the kit's Verilog models
with their specify blocks, with negative limits acting, and a violation
makes the cell's state unknown. The SRAMs are the models in ``tb/models/``
and take their clock-to-output delay from the SDF at their pins (about
5.2 ns at the slow corner). The pads are the kit's models.

The runs below were made with ``make sdf-sim BUILD=/var/cache/osoyoos/s3/build``
at commit 79cc5d8, on a copy of the layouts of release 1.0 (commit 3fff193)
and their sign-off folders. Both corners took about a minute and a half
together.

Release candidate c3a92c4 ran ``make sdf-sim`` inside ``make signoff``.
On its layouts the BIST was done and passed twice at both corners (2,574
cycles seen by the bench at slow, 2,573 at fast), every chain shifted at
both corners with no violation, and the fast BIST run's 93 violations were
all placed. The slow BIST run gave 212 violations, of which 206 were placed
(136 before the first release of RST_N, 56 in the windows after a change of
TEST_MODE or RST_N, 14 at sample registers in TEST_MODE) and six were not:
setup checks at lane 0's ``u_sequencer.rate_shadow_load_q``, each 1 ps short
of its 0.355 ns limit, one in each TEST_MODE sweep step. ``make sdf-sim``
therefore failed (``runs/release_1.0.1.rst``).

**Cause of the six.** Each came 3.88 us before TEST_MODE rose, at the write
of TRACK_RESET that the sweep makes about 1,150 cycles into each BIST run.
TRACK_RESET reaches the lanes through the core's track reset synchronizer
and the lane's own, both of which assert at once, and the lane's flops then
clear at any time in the cycle. A probe of the slow run on the same SDF read,
for the first step::

    probe lane_rst 0 at 85619.535        (lane's u_reset_sync output)
    probe valid_rst 0 at 85620.396       (reset pin of smp_valid_q)
    probe flop_rst 0 at 85620.987        (reset pin of rate_shadow_load_q)
    probe flop_clk rise at 85621.511     (its clock leaf)

The data pin moved at 85621.172 ns because ``smp_valid_q`` and its
neighbours, which feed it, had just been cleared, and the flop itself had
been held by its reset since 85620.987 ns, so the edge could not change it.
Static timing does not follow a reset's assertion through the clear arcs,
and its one timed path into this pin starts at ``smp_valid_q`` with 5.504 ns
of slack (flat timing, ``bist`` mode, slow corner, on the same layout). The
kit's flop models check setup and hold at every edge whatever the reset pin
holds. ``make sdf-sim`` now binds a watcher into every flop with a reset pin,
which writes the intervals in which that pin is 0, and accepts a setup or
hold violation at an edge inside such an interval. With the code of commit
92a5582 on the layouts of c3a92c4 (``make sdf-sim sdf-sim-case``, the reset
part of the case repeated by its own commands after the case's choice of
interval was corrected), the six were placed so and nothing else changed,
both corners passed, and the case that adds one violation inside a reset
interval and one 100 ns before it failed on the second, as it must::

    sdf: bist slow: 6 a setup or hold check at a clock edge while the flop's RESET_B holds it, after an asynchronous reset assertion (6 setup)
    sdf: PASS, BIST and scan shift at the slow fast corners, every violation sorted
    sdf: reset case: unexplained setup at 85520.691 ns on osoyoos_corr_tb.dut.u_core.u_lane0.u_sequencer.rate_shadow_load_q$_DFF_PN0_
    sdf: case: the violation inside the reset was sorted as reset, the one outside left unexplained

Release 1.0.1 (commit bbed889) ran ``make sdf-sim`` and ``make sdf-sim-case``
inside ``make signoff`` on the same layouts with the same result: both passed
(522 s and 160 s).

.. list-table::
   :header-rows: 1

   * - item
     - slow
     - fast
   * - SDF entries: instances, wires, timing checks
     - 47,448, 126,921, 152,350
     - the same
   * - annotated cells, cell delays
     - 47,449 of 47,449, 175,759 of 175,759
     - the same
   * - annotated wires, timing checks
     - 126,889 of 126,921, 140,334 of 152,350
     - the same
   * - BIST: cycles counted by the bench, BIST register
     - 2574 twice, 0x6 twice
     - 2573 twice, 0x6 twice
   * - BIST: TEST_MODE sweep, fail map
     - cycles 1669 to 1671 pass, 1672 to 1674 fail all 8 lane memories
     - cycles 1668 to 1671 pass, 1672 and 1673 fail all 8 lane memories
   * - BIST: simulated time, violations
     - 267.4 us (about 35,600 CORE_CLK cycles), 190
     - 267.4 us, 11
   * - scan shift: cycles, chains through
     - 2,169 at 40 ns, 4 of 4
     - 2,169 at 40 ns, 4 of 4
   * - scan shift: violations
     - 0
     - 0
   * - result
     - PASS
     - PASS

BIST runs twice over SPI at 7.518 ns, as the bench's ``+test=bist`` run
does in sign-off's gate simulation, then the TEST_MODE sweep and an RST_N
pulse. Both starts read the BIST register as 0x6 (done and pass, empty fail
map) on both corners, and the bench passed. From ``build/checks/sdf/slow/bist.log``::

    37.2 us BIST done after 2574 core cycles, BIST register 0000000000000006
    73.4 us BIST done after 2574 core cycles, BIST register 0000000000000006
    BENCH PASS

At the slow corner the bench counts one cycle more than the chip runs
(2573), because it counts to the CORE_CLK edge at which it sees BIST_DONE,
and BIST_DONE reaches the pin more than one period after its flop's clock
edge (the output pad alone takes 4.55 ns into the 10 pF load). The
constraints allow 12 ns for it. The sweep moves with the count, and it
still straddles the lanes' write of w1 at address 63.

The scan run is ``make scan-sim``'s bench on the same netlists, with all four
chains shifted at once at 40 ns. From ``build/checks/sdf/fast/scan.log``::

    scan: chains of 2041, 2041, 2040 and 2041 flops, 2169 shift cycles at 25.0 MHz
    scan: chain 0: 129 bits came out after 2041 flops
    scan: chain 1: 129 bits came out after 2041 flops
    scan: chain 2: 130 bits came out after 2040 flops
    scan: chain 3: 129 bits came out after 2041 flops
    scan: PASS, every chain shifts its pattern through

Bench changes
~~~~~~~~~~~~~

The first run failed six reads in the TEST_MODE sweep at the slow corner,
each of which read the BIST register as 0. The bench started each read at
the instant at which it lowered TEST_MODE. With the delays, CS_N's fall then
reaches the SPI logic before TEST_MODE has returned the SPI domain to SCLK and
to its CS_N reset, so the frame logic is not cleared from the count that it
took on CORE_CLK. The bench now keeps CS_N high for 100 ns after TEST_MODE
falls (commit 0b8485d). The sweep then gave the same pattern as without
delays, and the bench and gate simulation without delays are unchanged
(checked with the simulator on the RTL and on both netlists, not yet in
sign-off's gate simulation).

The run on CORE_CLK alone (``run_test_mode``) is left out with
``+no_test_mode_run``. It read the ID one bit late (``27a9a7ac80008001``
for ``4f534f5900010003``) and counted 63 core cycles of EPOCH instead of 64,
because it samples MISO and EPOCH at the CORE_CLK edge itself, and their
paths from the CORE_CLK pin through the output pads are longer than one
7.518 ns period at the slow corner. That run was not simulated with delays.

Timing-check violations
~~~~~~~~~~~~~~~~~~~~~~~

Every violation is counted and kept (``build/checks/sdf/<corner>/bist_causes.tsv``).
``checks/sdf_checks.py`` sorts each by the changes of TEST_MODE and RST_N
at the pins, which ``tests/sdf/pin_events.sv`` prints, and fails a run with
any violation that fits no cause. None did.

.. list-table::
   :header-rows: 1

   * - cause
     - slow
     - fast
   * - before the first release of RST_N (101 ns), from the unknown start
     - 105 setup, 17 recovery
     - 0
   * - RST_N rising at 101 ns with TEST_MODE high
     - 3 recovery
     - 4 recovery
   * - TEST_MODE falling at the end of each of the six sweep steps
     - 51 setup
     - 0
   * - RST_N falling at the end of the run
     - 0
     - 4 setup
   * - sample registers (``u_sample_capture.iq_q``) while TEST_MODE is high
     - 14 setup
     - 3 setup
   * - none of these
     - 0
     - 0

None of these is a path that static timing times, and none is on a path
that sign-off reports as failing. Sign-off's worst slacks in the ``bist``
mode are 0.446 ns (setup) and 0.521 ns (hold) at the slow corner and
2.244 ns and 0.169 ns at the fast corner, and no timed path failed in
simulation.

* The first reset step of the bench holds TEST_MODE high and releases RST_N
  at 101 ns, unaligned to CORE_CLK, straight to the flops (integration
  notes, Power-up and reset). Every register is unknown before it. The board
  never releases RST_N with TEST_MODE high. With TEST_MODE low, each domain
  releases its reset through its synchronizer, whose recovery paths sign-off
  times.
* TEST_MODE is held at a constant by ``set_case_analysis`` in every mode, so
  no path from it is timed. At the slow corner its fall reaches the lanes'
  reset bypass 6 ns after the falling CORE_CLK edge at which the bench drives
  it, and eight or nine lane registers (``u_sequencer.acc_addr_q[5]``,
  ``u_sequencer.wait_q[1]``, ``u_bist_collar.addr_q[4]`` and others) see their
  inputs move inside the setup window, as the fall puts the lanes back into
  the reset that TRACK_RESET holds. Their own timed paths meet: the same
  script's ``report_checks`` in the ``bist`` mode gives 1.821 ns of setup and
  0.771 ns of hold slack into ``u_core.u_lane1/u_sequencer.acc_addr_q[5]``,
  and 4.352 ns and 0.792 ns into ``u_core.u_lane2/u_sequencer.wait_q[1]``.
  The integration notes ask for an RST_N pulse after every change of
  TEST_MODE. The sweep cannot give one, since it would clear the result.
* RST_N's fall asserts every reset at once and unaligned. The lane registers
  whose inputs move inside the setup window are themselves held in reset by
  it. Sign-off times only the assertion's delay (``set_max_delay`` of one
  core period from RST_N).
* With TEST_MODE high the sample domain runs on CORE_CLK, while the bench
  keeps driving I and Q on SAMPLE_CLK, so they arrive at any phase. Sign-off
  times I and Q against CORE_CLK only in the ``shift`` mode, at 40 ns and with
  the tester's input budget.

The scan runs had no violation at either corner.

What was not checked
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - SRAM input checks
     - Not applied: 12,016 of the SRAMs' 12,126 checks, the conditional
       ones (address, data, mask, read and write enables). The 110 that were
       applied only report, and none fired. Flat timing's memory margins
       cover these paths statically.
   * - port wires
     - 32 wire delays were not applied, 24 of them reported unresolved. The
       check accepts up to the 40 at the chip's ports (port to pad, port to
       bond pad, pad to output port), but does not prove that the 32 are
       among them. An input may therefore lack the board driver's delay into
       its pad (0.34 to 0.39 ns at the slow corner), which is the same on
       every input.
   * - the run on CORE_CLK alone
     - Not simulated with delays (``+no_test_mode_run``), as above.
   * - typical corner, other benches
     - Not simulated. Only ``+test=bist`` and the scan shift were run, at the
       slow and fast corners.
   * - random start states
     - Not run. The simulator starts every register unknown, and the bench's
       first reset clears it.
   * - ``make sdf-sim-case``
     - A flop of lane 1 (``u_sequencer.wait_q[1]``) given 45 ns from clock to
       output in the slow corner's SDF failed chain 1, as it must::

           scan: chain 1: 44 wrong and 1 unknown bits after 2041 flops; the pattern never came out whole
           sdf: the check failed chain 1, as it must

Commands
--------

All results are from ``make signoff`` at commit 3fff193. The bench commands
are those of the ``.cmd`` file beside each log, run in the clone's top folder.

.. list-table::
   :header-rows: 1

   * - result
     - source
     - command
   * - BIST, stuck bit and the other bench runs, chip
     - sign-off, gatesim of ``signoff/osoyoos_corr.toml``
     - ``build/signoff/osoyoos_corr/gatesim/final/obj/bench +verilator+seed+1
       +test=bist +period_ns=7.518`` with ``+verilator+rand+reset+2
       +verilator+seed+N`` for ``seedN`` and ``+verilator+rand+reset+1``
       for ``ones``; the stuck run adds its ``+stuck`` arguments after
       ``+test=bist``
   * - the same, lane
     - sign-off, gatesim of ``signoff/corr_lane.toml``
     - the same arguments to ``build/signoff/corr_lane/gatesim/final/obj/bench``
   * - scan shift
     - ``make scan-sim`` (``tests/tests.mk``)
     - ``sim_sdf_command`` on ``build/checks/scan/files.f``, top ``scan_tb``,
       with ``tests/scan/shift_delays.sdf`` and ``+chain0=2041 +chain1=2041
       +chain2=2040 +chain3=2041``
   * - scan check of a wrong length
     - ``make scan-sim-case``
     - the same with ``--adjust 1=1`` (``tests/cases/scan/chain1_long.args``)
   * - BIST and scan shift with the layout's delays
     - ``make sdf-sim BUILD=/var/cache/osoyoos/s3/build`` at commit 79cc5d8
       (``checks/sdf_sim.mk``)
     - the simulator's ``sim_sdf_checks_command`` on
       ``build/checks/sdf/<corner>/bist.f`` with ``+test=bist
       +period_ns=7.518 +no_test_mode_run``, and on ``scan.f`` with the
       chain lengths, each with ``osoyoos_corr.sdf`` of the corner

What was not simulated
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - delays from the layout
     - Not simulated in the release run. Sign-off's gate simulation has no
       cell or wire delays, and ``make scan-sim`` gives the 8,163 scan flops
       and 8 lockup latches a flat 1 ns (``tests/scan/shift_delays.sdf``)
       and every other cell none. BIST and the scan shift were simulated
       with the layout's delays afterwards (see the section on the layout's
       delays).
   * - capture cycles
     - Not simulated. The scan bench keeps SCAN_EN at 1 throughout.
   * - at-speed capture
     - Neither simulated nor constrained. The ``shift`` constraints time
       capture at 40 ns only.
   * - ATPG patterns, fault coverage
     - None. No test patterns were generated and no coverage figure exists.
   * - both levels as gates in one BIST run
     - Not run in sign-off's gate simulation, where the chip's run has the
       lanes as RTL and the lane's has the top as RTL. ``make sdf-sim`` runs
       BIST on both final netlists together.
   * - a stuck bit in a top memory, or two faults in one run
     - Not run in the release. The two-fault run was added and run
       afterwards (see the stuck-bit section), on the chip's netlists and
       in the lane's bench, but not in the lane's gate simulation.
   * - the macros' own netlists
     - Not simulated. Every run uses the behavioural models in
       ``tb/models/``.

This record covers the gatesim groups and ``make scan-sim`` of the release
run. The other groups of the chip's sign-off are not reported here.
