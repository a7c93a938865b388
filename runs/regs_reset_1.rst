==========================================================================
regs_reset_1: register port acknowledge across a core reset
==========================================================================

1. Cause
========

This is an RTL change after freeze (Specification, section 6.2). Its reason
is a failing test.

The specification (sections 2.4 and 2.5) says that csr_ack is not given
while rst_n is low, and that an access not yet acknowledged is performed
once the core is out of reset. In the frozen RTL the reg_clk side of
hiz_regs took any acknowledge that its synchronizer delivered. An
acknowledge that the clk side raised in the two or three reg_clk periods
before the core reset still arrived after the reset had cleared the
access's effect, so csr_ack rose some 30 clk cycles into the reset, the
request level fell and the access was never made again. A write was lost,
and a read returned reset values.

A new part of the testbench's resets run (access_before_reset) places the
access edge of a write, then of a read, at each clk edge from 0 to 40 before
rst_n falls, with the core reset at its minimum of 64 cycles and reg_clk
moved to a random phase before each access. A check that stays armed in
every run fails when csr_ack rises while rst_n is low. An access
acknowledged before rst_n fell must find its effect undone, and any other
one must be performed after the reset.

2. Change
=========

- ``rtl/hiz_sync.sv``: hiz_sync_clear, the two-flop synchronizer with both
  stages cleared asynchronously.
- ``rtl/hiz_regs.sv``, ``rtl/hiz_top.sv``: the acknowledge synchronizer is
  hiz_sync_clear, cleared by rst_n from its pin (core_clear_n). It is
  cleared as soon as rst_n falls and held clear until rst_n rises, by which
  time the core reset has cleared ack_level_q, so the release changes no
  stage. The request level stays high, and the clk side performs the
  access again once the core is out of reset.
- ``signoff/hiz_top.toml``: the reset crossing of rst_n names the two
  stages.
- Specification, sections 2.3 and 2.5, and Interface Specification,
  section 10.4: the acknowledge synchronizer's clear and its effect. The
  core reset's minimum length no longer rests on the register port.

3. Results
==========

The resets run was built with Verilator as ``scripts/bench_seeds.sh``
builds it and run alone, on the frozen RTL and on the changed one:

============  ==================================  ==========================================
RTL           Resets run, Verilator seed 1        Seeds 2 and 3
============  ==================================  ==========================================
frozen        fails: "csr_ack rose while rst_n    not run
              was low", 20 errors by cycle
              45,025
changed       passes, 14 writes and 14 reads of   pass, 14 and 14, then 13 and 13
              41 acknowledged before rst_n fell
============  ==================================  ==========================================

``signoff run signoff/hiz_top.toml --only lock,design,bench`` passed on the
changed RTL (bench 16 of 16). The layout that holds the change is recorded
with the run that builds it.

4. Open
=======

The reg_clk side's state machine samples the acknowledge synchronizer's
output, which now falls asynchronously when rst_n falls. If rst_n falls
inside the setup or hold window of the reg_clk edge at which an
acknowledge would be taken, the state machine's registers can resolve
differently from one another. This was found by reasoning and has no
test, since the testbench's simulators have no metastability.
