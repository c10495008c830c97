..
   ==========================================================================
   v01_bench_and_mutants.rst : testbench, mutants and the faults they found
   ==========================================================================

=========================================
V01: testbench runs, mutants and coverage
=========================================

1. Result
=========

The testbench has eleven runs, written from the specification and the block
interface. On the RTL of commit 65c4710 every run passes in both simulators,
at G = 4 and at G = 2 and 3, and the reset runs also pass from random start
states. The sign-off command's function group gives the figures below
(``signoff run signoff/snipefly.toml --only bench,coverage,mutants``).

==========================================  ============  ===============
Figure                                      Result        Bar
==========================================  ============  ===============
Runs passing                                11 of 11      all
Drain less 11,520 / G (cycles)              75            at most 220
Coefficient banks busy                      100%          at least 95%
Panel error                                 0 LSB         at most 1 LSB
Mutants caught, all modules                 28 of 30      26 of 30
Mutants caught, control logic               16 of 20      14 of 20
Line coverage                               99.8%         90%
Branch coverage                             98.5%         90%
Simulated time of all runs                  12.7 s        40 s
==========================================  ============  ===============

2. Faults found
===============

The reset runs failed first on three register-port faults. A request rising
as ``reg_rst_n`` was released was answered as aborted, because two samples
of ``rp_req`` did not cover the reset synchronizer's release. A request high
at a port reset could still be passed while the port was held in reset. A
coefficient write cut by ``rst_n`` was acknowledged one cycle before the bank
took it, and was lost. Commit b117ed2 fixed all three.

The first mutation run could not start: with no mutant on, eight runs failed
on the design as the mutation tool's front end reads it. That front end took
``lanes_low[lane*16 +: 16]``, with a two-bit ``lane``, as a select that
never left lane 0. The RTL now assembles the delta word by shifting (commit
f9017ef).

A run from a random start state then sent delta words after reset: a group
whose clock gate happened to be closed at power-up saw neither a clock nor a
reset edge. The gate enables now reset to 1 (commit 65c4710).

3. Survivors
============

The coverage figures come from the run before the datapath run was added.

The first mutation run caught 23 of 30 over all modules. The datapath run
(small coefficients at shifts 0 to 15, order tables that bring every buffer
entry to every tap position in both buffer halves, writes into sets in use),
baseline window accesses during updates and a check of the test-mode reset
bypass raised it to 28. Two survivors remain over all modules: the clearing
of a request's write flag while the core is down (``sf_reg_port.v``, no
visible effect found) and the crossing reset that never asserts
(``snipefly.v``, benign from any consistent start). Four control survivors
remain and are thought to be equivalent or invisible at the ports: see the
testbench notes.

4. On the RTL of run R08
========================

The whole sign-off run of R08 repeated these checks on the RTL of commit
a180c34: all eleven runs pass, 28 of 30 mutants over all modules and 16 of
20 in control logic are caught, with the same survivors, and line and
branch coverage are 99.8% and 99.1%.
