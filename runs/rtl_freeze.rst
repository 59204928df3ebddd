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

A later RTL change needs a reason from a report, a review or a failing
test, named in its commit message.
