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

Mutants 12, 21 and 108 stay survivors, and the reasons given above for
them are still unproved.

A later RTL change needs a reason from a report, a review or a failing
test, named in its commit message.
