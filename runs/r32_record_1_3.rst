..
   ==========================================================================
   r32_record_1_3.rst : record sign-off of release 1.3
   ==========================================================================

=======================================
R32: record sign-off of release 1.3
=======================================

1. Run
======

``make signoff-record SIGNOFF_JOBS=4`` ran the sign-off command with
``--record`` on release 1.3's layout (``signoff/snipefly_1_3.toml``), the
fourth trial of run R30 with the full routes of commit 3c5b44e, and ended
with SIGNOFF PASS after 46 minutes. It wrote 20 figures to
``runs/signoff.csv`` under the name ``snipefly-1.3``, beside release
1.2's rows. The extra-rule run R31 ran beside it. The lines below are
quoted from its log, with the run time of each check left out.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS snipefly-1.3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Figures
==========

The main figures of the run are listed below beside those of release 1.2
(runs R22, R28 and R29).

====================================  ===============  ===============
Figure                                Release 1.2      Release 1.3
====================================  ===============  ===============
Setup slack, slow corner              +0.139 ns        +0.165 ns
Hold slack, fast corner               +0.062 ns        +0.096 ns
Power over the workload window        190.94 mW        146.29 mW
Of it, SRAM macros                    48.25 mW         48.25 mW
clk latency, slow corner              1.760 ns         1.956 ns
clk skew, slow corner                 0.194 ns         0.201 ns
Port skew                             0.093 ns         0.083 ns
Cell area                             1,725,667 um2    1,702,976 um2
Utilization                           56.14%           55.76%
Synthesized cells                     94,113           93,877
Wire length                           7.684 m          7.646 m
Static IR drop, all TopMetal1 pins    0.17%            0.24%
Line / branch coverage                99.78 / 99.10%   99.78 / 97.90%
Mutants, default draw, all / control  29/30, 18/20     29/30, 18/20
====================================  ===============  ===============

Release 1.2's SRAM figure is that of run R29. Its IR drop was taken at the
whole-run power of 82.6 mW and release 1.3's at the window's 146.3 mW, so
release 1.3's drop is the larger although it draws less in the window.
Release 1.2's latency is the sign-off command's figure of run R22.

The window power is 76.6% of release 1.2's over the same window, within
the goal of 80% (152.75 mW), which the run's ``goals`` check judged.

3. Survivors
============

The default draw left three survivors. Each is the mutation of run V02 at
the same place, in a module that release 1.3 did not change, under another
number.

=======  ===================================================  =======
Mutant   Change                                               V02
=======  ===================================================  =======
6        ``u_reg_port.access_we`` cleared while the core      6
         side sees the core down
103      loader term of ``set_in_use`` stuck at 0             99
111      ``half_order`` of half 0 loaded on every cycle       106
=======  ===================================================  =======

They are answered in run V03.

4. Not covered
==============

The run's coverage figure came before the exclusions of commit a6f6e21;
run V03 gives it with them. The extra DRC rules are left to run R31, as
the configuration sets. The own checks of ``make signoff`` did not run
here; the release run R34 runs them.
