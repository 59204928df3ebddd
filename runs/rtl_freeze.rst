RTL freeze
==========

The RTL in ``rtl/`` is frozen as it stands at commit 0d682c3. Its last
change cleared the SPI frame logic by CS_N alone and selected RST_N for it
only in test mode, through a kit mux, because sign-off's crossings check on
the routed chip failed ``reset/RST_N`` on 76 SCLK-domain registers
(``runs/frame_reset_and_miso.rst``).

At the freeze the RTL passes the chip bench's 11 runs (16 items), reaches
98.4% of lines and 98.2% of branches, and the mutant check catches 28 of 30
drawn mutants and 18 of 20 in control logic. Four survivors (12, 21, 100
and 108 of the draw after that commit) changed no output pin in any run,
and none was formally proved unobservable:

- 12: a dump beat in the same cycle as the issue of an epoch's last block,
  which needs a beat from a block that is neither first nor last;
- 21: ``u_spi_port.write_q`` without reset, which is read only when the
  request toggle changes, and every toggle change loads it;
- 100: ``u_mbist_ctrl.element_q`` ending a run at 1 instead of 5, which is
  read only in the run state and loaded with 0 on entry;
- 108: lane 2's sequencer counting on while idle, which no register takes
  while its clock gates stay closed.

The surviving mutant 97 (a set-up word lost while the previous one waits
for the rate bus) is caught only with CORE_CLK sixteen times slower than
133 MHz, since at the specified clocks two write frames are at least 473
core cycles apart. The interface gives 133 MHz as the core clock and no
lower limit.

Survivors after the freeze
--------------------------

A second look found no directed run that reaches any of the five at the
specified clocks, so no bench run was added. The bench's 11 runs pass in
Verilator and the mutant check is unchanged (``--only bench,coverage,mutants``
into ``build/signoff/m3``)::

    PASS  bench        16 of 16 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  mutants      2 of 2 items passed, 615 s

It still catches 28 of 30 and 18 of 20. The four survivors were taken to the
equivalence checker instead (``make mutant-equiv``, ``checks/mutants.mk``),
which compares the frozen RTL with a copy that carries the mutant from
``tests/mutants/``, from a reset and with SCAN_EN held at 0. The scopes are
in ``tests/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - mutant
     - outcome
     - run
   * - 100
     - proved
     - ``mbist_ctrl`` equivalent in 2 s (exit 0). ``make mutant-equiv-case``
       gives exit 1 on mutant 98 of the same module, which the bench catches.
   * - 21
     - undecided
     - ``corr_core`` with all but the SPI request path boxed, exit 2 after
       about 400 s, no relation and no difference found
   * - 108
     - undecided
     - ``corr_lane`` with its macros boxed, exit 2 after 541 s of search,
       no difference found
   * - 12
     - undecided
     - ``corr_core``, exit 2 after 523 s of search, no difference found
   * - 97
     - caught slowed only
     - not run, see below

Mutant 97 needs a second set-up word decoded while the first still waits.
A word waits at most through the broadcast (104 cycles) and the lane's 16
quiet cycles. Two write frames take effect at least 88 SCLK cycles and
one cycle with CS_N high apart, which is 3,560 ns or 473 core cycles at
25 MHz and 133 MHz, so no run at the specified clocks reaches the stall.
No proof was tried, because the checker takes the three clocks as
unrelated, and at other ratios the mutant does change the pins, as the
slowed ``setup`` run shows. It stays caught only there.

Proofs at smaller scopes
------------------------

Each remaining survivor was then taken to the smallest unit that decides
it, with the open tools (``make mutant-prove``, ``tests/mutants/prove.py``).
A unit in ``tests/mutants/`` places the mutated module as the enclosing
logic connects it, and states as assumptions the rules that this logic
keeps on the unit's inputs, or compares an output only in the cycles in
which the enclosing logic reads it. The frozen and the mutated copy of the
unit are compared in a miter (Yosys ``miter -equiv``), and SymbiYosys runs
ABC's property-directed reachability on it (``abc pdr``), 600 s at most.
Both copies start with RST_N low, SCAN_EN and TEST_MODE are 0, every other
input is free, and a register without reset starts alike in both copies
unless the mutant changed it, as in the equivalence checker's default.
Clock gates are read as enables where the unit has a single clock
(``formalff -declockgate``, which fails the run if a gate is left), and a
unit with two clocks or a falling edge runs with SymbiYosys' multiclock
model, in which the clocks are unrelated.

.. list-table::
   :header-rows: 1
   :widths: 9 27 16 48

   * - mutant
     - scope
     - verdict, time
     - rule and reason
   * - 12
     - ``engine_dump_writer`` (``unit_12.sv``)
     - equivalent, 1 s
     - No dump beat reaches the writer in a cycle with ``word_urgent``. See
       below.
   * - 21
     - ``spi_port`` with its reset synchronizer (``unit_21.sv``)
     - equivalent, 93 s
     - CS_N is high whenever RST_N is low (``doc/interface.rst``, Resets),
       because RST_N does not clear the frame logic. ``req_write`` is
       compared from the first rise of ``req_toggle`` after the reset, the
       other outputs in every cycle.
   * - 21
     - ``spi_port`` and ``reg_file`` with both reset synchronizers, frozen
       RTL only (``unit_21_take.sv``)
     - proved, 1 s
     - The register file takes a request (``take``) only once
       ``req_toggle`` has risen since the reset, so it never reads the
       unreset ``write_q`` before its first load. SCLK and CORE_CLK are
       unrelated. The same CS_N rule holds.
   * - 108
     - ``lane_sequencer`` (``unit_108.sv``)
     - undecided, 601 s
     - Each control that the mutant changes while the lane is idle is
       compared only where the lane reads it: ``nco_pair`` under
       ``nco_run`` (the carrier oscillator's gate), ``arrive_word``,
       ``arrive_bank`` and ``arrive_clear`` under ``arrive``,
       ``window_bank`` under ``window`` or ``acc_wdata_load``,
       ``acc_wdata_bank`` under ``acc_wdata_load`` and ``stream_index`` and
       ``stream_channel`` under ``stream_valid``. ``window_first`` and
       ``extra_bank`` reach no register at 3 taps.
   * - 108
     - ``corr_lane`` without its memories, code oscillator and rate holding
       register (``unit_108_lane.sv``)
     - undecided, 602 s
     - No rule. The cut units' outputs are inputs shared by both copies and
       their inputs are compared, memory write data only where it is
       written. With the code oscillator and rate hold kept in, the run was
       also undecided after 601 s.

Mutant 100 was run through the same script as a check of the method
(``unit_bist.sv``, ``mbist_ctrl`` with no rule): equivalent after 89 s, as
the equivalence checker found.

The two proofs of 21 together give the claim. Every output of the SPI port
that the core reads is equal in both copies, ``req_write`` once a request
has been raised, and the register file reads ``req_write`` only after
that, so the core sees the same inputs in both. The combined unit of port
and register file pairs, compared at once with both clocks, was still
searching when it was stopped at 576 s.

Mutant 12 cannot be reached in normal operation. It changes the writer
only when ``word_urgent`` and a lane's beat come in one cycle with the skid
empty, and ``word_urgent`` is the issue of an epoch's last block. The
specification excludes a beat in that cycle. The lanes dump only during the
first and the last block of an epoch (Block processing, and Dump traffic in
Throughput and schedule), an epoch has at least 8 blocks (Epoch timer; the
register file writes 8 for a smaller EPOCH_BLOCKS), and a lane holds at
most one further block, a block that arrives meanwhile being dropped
(Overrun). When block ``EPOCH_BLOCKS - 1`` is issued, the lanes therefore
work on block ``EPOCH_BLOCKS - 2`` at the latest, which makes no dump, and
the last block's own beats pass the edge register, the start offset and the
dump stage after its issue. The rule is not proved at the core's scope. A
monitor checks it instead: it counts each issue of a last block and fails on
a beat at the engine in the same cycle. Over the 12 runs of
``tb/runs.txt`` it saw 586 issues and no beat (``make mutant-bench-12``,
53 s in the simulator). The monitor was first written into the bench and
also passed there in Verilator (``signoff run signoff/osoyoos_corr.toml
--only bench``, 17 of 17 items, 76 s). Because the bench also runs on the
netlists, which have no ``vector_engine``, the monitor now stands in
``tests/mutants/epoch_end_monitor.sv`` and is bound into the RTL by
``make mutant-bench-12`` alone. ``make mutant-bench-12-case`` triggers it on
every dump beat, and the run fails with its message as it must. No dump
beat met any block issue at all in the workload run, so a trigger on every
issue could not serve as that case.

Each proof has a case that must fail (``make mutant-prove-case``), and all
fail as required:

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - case
     - input
     - result
   * - ``12-free``
     - ``unit_12.sv`` without its rule
     - not equivalent, 1 s
   * - ``21-port``
     - ``unit_21.sv`` with ``req_write`` compared from the reset
     - not equivalent, 1 s
   * - ``21-take-sampled``
     - ``unit_21_take.sv`` with the registered flag alone, which the core
       can take a request ahead of
     - disproved, 2 s
   * - ``108-port``
     - ``unit_108.sv`` with every output compared in every cycle
     - not equivalent, 1 s
   * - ``98``
     - the caught BIST mutant 98 in ``unit_bist.sv``
     - not equivalent, 93 s

The figures come from ``make mutant-prove-<name>`` and ``make
mutant-prove-case-<name>`` with the units and the script of commit 505e712,
one run at a time beside at most one other job. ``make mutant-equiv`` is
unchanged, and still ends undecided on 12, 21 and 108 at the wider scopes
of the table above. A bounded search of ``unit_108.sv`` (SymbiYosys ``smtbmc``, 40 cycles from
the reset) found no difference, which is shorter than one block and proves
nothing.

Mutants 12 and 21 are proved unobservable under the rules above. The rule
of 12 rests on the specification and the bench, not on a proof. Mutant 108
stays a listed survivor, with the reason given at the top still unproved.

A later RTL change needs a reason from a report, a review or a failing
test, named in its commit message.
